# lns_slice views for the top: abstract LEF, or one corner's timing model

set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/../common/procs.tcl
source $block_dir/settings.tcl

read_db $::env(BUILD_DIR)/place.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$design.lef
  exit
}

# The model is timed from an SDC without set_driving_cell, because a driver on
# the clock port would be counted into every arc of the view.
set view_sdc $::env(BUILD_DIR)/views.sdc
set source [open $::env(SDC_FILE)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

read_sdc $view_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set corner [lindex $corner_names 0]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  $::env(BUILD_DIR)/${design}_$corner.lib
