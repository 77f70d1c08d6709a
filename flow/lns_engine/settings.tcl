# lns_engine layout settings

set design lns_engine

# outline
set aspect_ratio 1.2
set die_margin 2.16
set outline_step 0.432
set slice_channel 11.664
set min_spine_height 140.0
# how far along the ends beside the slices, from the spine, cells may stand
set end_reach 60.0

# macros
set macro_halo 2.0
# At 24 um the router left 70 violations at the read-data pins of banks 2
# and 3, once a multiplexer of the egress skid buffer stood behind each bit.
# At 30 um some builds still left 16 to 18 shorts on M6 beside the pins of a
# bank's high SRAM.
set pool_channel 36.0
set egress_room 50.0
set pool_columns {{2} {0} {1} {3}}
set egress_order {1 0 2 3}
set egress_edge_gap 1.0
set egress_row_step 2
set egress_column_pitch 5.4
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# ports
set ingress_layers {M4 M6}
set egress_layers {M4 M6}
set north_layers {M5 M7}
set pin_pitch_tracks 2
set port_buffer BUFx2_ASAP7_75t_R
# the port buffer of an input that reaches a clock gate's enable, in the ECO
set port_buffer_strong BUFx6f_ASAP7_75t_R
# logic cells between a port buffer and the clock gate enable that it reaches
set port_gate_depth 2

# scan chains of the top's own flops, by clock port
set scan_domains {clk_core {16 17 18} clk_reg {19}}
set asynchronous_inputs {rst_core_n rst_reg_n}
set scan_column_width 6.0

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set grid_top_layer M9
set max_routing_layer M7

# placement
set place_density 0.40
set setup_margin 0
set repair_passes 6

# clock tree
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_balance_tolerance 60
set trunk_corridor_depth 35.6
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_balance_tolerance 10
set clock_balance_share 0.99
set clock_balance_margin 10
set clock_chain_limit 40
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_estimate_layer M5
set sram_twin_tolerance 15
set hold_margin 5

# The platform gives M8 and M9 no resistance, which stops power analysis, so
# they take the extraction rules' values.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# global route
set global_route_adjustment 0.25

# timing repair on the routed top
# One round: a second one on the build with 36 um pool channels left 55 to 58
# router violations beside the SRAM pins that rerouting did not clear.
set eco_rounds 1
# Pins this close to missing setup lose the hold buffers that they no longer
# need. The sign-off timed the routed top up to 7 ps later than the layout.
set spare_hold_setup_target 15
# Faster scan cells tried at the start of the paths that still miss
set late_start_cells {SDFHx1_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL}

# detailed route and fill
set detailed_route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# views
set supply_piece_length 10.8
set supply_piece_overlap 1.0
