# Placement steps shared by both levels
#
# The caller has read the libraries and its settings and loaded floorplan.odb.
# Placement runs with the slow corner alone: setup is repaired there, and hold
# waits for the clock tree.

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* TAPCELL* FILLER* DECAP*}

# global placement
global_placement -timing_driven -density $place_density
report_utilization global_placement

# Density caps only shape the global placement. Taps lie under them, which the
# legality check would count against the layout.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

if {[llength [info procs post_global_placement]]} {
  post_global_placement
}

# electrical repair
# Each input port drives a buffer beside its pin, so the logic behind a port
# sees one known driver, as the level above assumes.
buffer_ports -inputs
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
puts "timing: place, corners $corner_names"
report_worst_slack -max
report_tns -max
report_utilization place

save_stage place
