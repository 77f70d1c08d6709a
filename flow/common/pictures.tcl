# Layout picture of a placed level, drawn from its DEF

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set image_dir $::env(IMAGE_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $build_dir/$stage.def

# Supply wires are left out, since they hide the cells.
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $image_dir/${level}_$stage.png
