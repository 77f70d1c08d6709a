# lns_slice pins, all on the spine-facing edge

set_routing_layers -signal $signal_layers -clock $clock_layers

# The pins go to the bottom edge only, which is the edge that faces the spine
# in both the R0 and the MX copies.
place_pins -hor_layers M4 -ver_layers $pin_layer \
  -min_distance $pin_pitch_tracks -min_distance_in_tracks \
  -corner_avoidance 1.0 \
  -exclude top:* -exclude left:* -exclude right:*
