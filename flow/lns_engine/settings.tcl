# lns_engine layout settings

set design lns_engine

# outline
set aspect_ratio 1.2
set die_margin 2.16
set outline_step 0.432
set slice_channel 11.664
set min_spine_height 140.0

# macros
set macro_halo 2.0
set pool_channel 18.0
set egress_room 40.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# ports
set ingress_layers {M4 M6}
set egress_layers {M4 M6}
set north_layers {M5 M7}
set pin_pitch_tracks 2

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set grid_top_layer M9
set max_routing_layer M7

# placement
set place_density 0.60
set setup_margin 0

# The platform gives M8 and M9 no resistance, which stops power analysis, so
# they take the extraction rules' values.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
