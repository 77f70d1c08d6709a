# Views of a routed level for the level above: abstract LEF, or one corner's timing model

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/procs.tcl
source $::env(BLOCK_SETTINGS)

set build_dir $::env(BUILD_DIR)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
read_db $build_dir/$::env(STAGE).odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.full
  split_supply_pins $view_dir/$design.lef.full $view_dir/$design.lef $supply_piece_length $supply_piece_overlap
  file delete $view_dir/$design.lef.full
  exit
}

# The model is timed from an SDC without set_driving_cell, because a driver on
# the clock port would be counted into every arc of the view.
set corner [lindex $corner_names 0]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set view_sdc [filtered_sdc $::env(SDC_FILE) $view_dir/${design}_views_$corner.sdc set_driving_cell]
read_flow_sdc $view_sdc [expr {$::env(STAGE) ne "place"}]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  $view_dir/${design}_$corner.lib
