# lns_engine pins: ingress west and egress east on the spine, the rest north
# above the channel between the two north slices

set_routing_layers -signal $signal_layers -clock $clock_layers

set spine_range [format "%.3f-%.3f" $spine_bottom $spine_top]
set channel_range [format "%.3f-%.3f" [expr {$west_slice_x + $slice_width}] $east_slice_x]

set ingress_ports [get_ports {ing*}]
set north_ports [get_ports {clk_core clk_reg rst_core_n rst_reg_n reg_* scan_* test_mode}]
set_io_pin_constraint -pin_names $ingress_ports -region left:$spine_range

# Each egress channel takes a quarter of the east edge, beside its stage box.
foreach channel $egress_order {
  set low [expr {$spine_top - ([lsearch $egress_order $channel] + 1) * $quarter}]
  set_io_pin_constraint -pin_names [get_ports egr${channel}_*] \
    -region right:[format "%.3f-%.3f" $low [expr {$low + $quarter}]]
}
set_io_pin_constraint -pin_names $north_ports -region top:$channel_range

# Ingress and egress use both horizontal pin layers; two tracks apart they give
# about 18 pins per um of edge.
place_pins -hor_layers [lsort -unique [concat $ingress_layers $egress_layers]] -ver_layers $north_layers \
  -min_distance $pin_pitch_tracks -min_distance_in_tracks
