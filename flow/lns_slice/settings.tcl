# lns_slice layout settings

set design lns_slice

# outline
set target_utilization 62.0
set repair_allowance 0.05
# The counter macro stands 4.32 um (90 M4 tracks) below its context macro.
# Abutting, the router could not leave the counter's top pin on M4 beside the
# context macro's edge. At 0.96 um the gap carried the read data of the
# context ways that cross a column to their way multiplexer and overflowed
# there by 217 tracks in the trial global route; at 4.32 um it carries them
# with 2 tracks over. The die stays as it was: the band gives up what the
# gap takes. The gap is a whole number of M4 tracks.
set column_height 130.32
set min_channel_width 18.0

# The band holds nearly all the logic and all horizontal wiring. At 40.5 um
# the first route overflowed by 12,000 tracks along the lanes' datapaths and
# the router left 123 violations there. At 50 um the channels narrow to about
# 20 um, and the top widens its spine's ends to keep 1.2:1. With the
# column 3.36 um taller for the wider gap, the band is 47.8 um.
set port_band_height 47.8

set die_margin_bottom 1.08

# The columns reach the die's top edge, so no route can cross over them there.
set die_margin_top 0.0
set die_margin_side 0.432

# Rows and M4 tracks share a 2.16 um step, so the macro columns hung from the
# core's top edge keep their M4 pins on track.
set outline_step_y 2.16
set outline_step_x 0.432

# Tap area per um2 of free row area, measured on the first floorplan.
set tap_share 0.0064

# macros
set macro_halo 2.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R
set channel_buffer_master BUFx4_ASAP7_75t_R

# ports
set pin_layer M5
set pin_pitch_tracks 3
set pin_edge bottom

# layers
set signal_layers M2-M5
set clock_layers M4-M5
set grid_top_layer M6
set max_routing_layer M5

# placement
set place_density 0.60
set eco_room_density 50
set eco_room_size {24.0 8.0}
# width and height of the cell-free corner at a datapath channel's mouth;
# at 8 x 5 um the trial global route of the wider gap still overflowed by 14
# tracks in the channels where the gaps open into them
set mouth_keepout {12.0 8.0}
set setup_margin 0
set upper_layer_resistance {}

# clock tree
# Strong LVT buffers build the tree, and M5 carries its wires.
set clock_wire_layer M5
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_cluster_size 24
set cts_cluster_diameter 20
# The macros that face each other across a channel share a clock buffer in
# it, and a buffer at the channel's floor drives the wire up to it.
set cts_macro_buffer BUFx12f_ASAP7_75t_L
set cts_floor_buffer BUFx12f_ASAP7_75t_L
# Clock gates behind an input port are split so that each drives at most
# this many registers, at the leaves of the tree.
set cts_gate_master ICGx4_ASAP7_75t_L
set cts_gate_sinks 24
set hold_margin 8
# Registers clocked later than the registers' mean, by ps. The context
# macros' read data comes down the channel from the top of its column, and
# the sequence distance computed from it has room in the next cycle. The
# result register takes the lanes' merge and res_ready late in the cycle and
# drives only the port.
set late_registers {
  distance_clock {\.l2_distance\[} 35
  result_clock {^u_result\.(out_data|out_valid|spare_valid|in_ready)} 25
}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_chain_limit 8

# In the layout steps the scan enable is left free, so that hold repair also
# sees the shift paths from QN to SI.
set flow_free_ports {scan_en}

# routing
set global_route_adjustment 0.25
set route_passes 4
# repair rounds on the routed slice's extraction
# Rerouting a round's repairs cost up to 7 ps on the next extraction, so the
# rounds repair setup to a margin above zero.
set eco_rounds 4
set eco_setup_margin 8
# Each threshold flavour needs fillers of its own implant.
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# final netlist
set physical_masters {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# views
# Supply pins go into the LEF in pieces of one M7 strap pitch of the top,
# overlapping by more than a strap's width.
set supply_piece_length 10.8
set supply_piece_overlap 1.0
