# Global and detailed routing of a level with its clock tree, timing repair
# on the global routes, and fillers

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/procs.tcl
source $::env(BLOCK_SETTINGS)

read_db $::env(BUILD_DIR)/cts.odb
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* TAPCELL* FILLER* DECAP*}
set flow_sdc [filtered_sdc $::env(SDC_FILE) $::env(BUILD_DIR)/flow.sdc set_case_analysis $flow_free_ports]
estimate_parasitics -placement
read_flow_sdc $flow_sdc 1
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# global route
# The first route knows slacks only from the placement's estimates, so a
# long net that is late on its real route, such as SRAM read data that the
# crowded band pushes aside, is routed like any other. The second route sees
# the slacks of the first and gives such nets the short ways.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
puts "timing: global route, before repair"
report_worst_slack -max
report_worst_slack -min

# repair on the global routes
# Each setup pass is legalized and routed again before the next one reads
# the slacks, as long as a pass gains.
# A pass that loses ground to the router's new detours is taken back where
# the tools' settings define repair_trial_begin and repair_trial_end, the
# first pass too: one kept at the slice of 4a26bb3 took it from -271.9 ps to
# -304.5 ps and the next to -481.5 ps. The settings also give setup repair
# more room, as at the top.
repair_design
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
if {[info commands repair_trial_begin] eq ""} {
  proc repair_trial_begin {} {}
  proc repair_trial_end {keep} {}
}
estimate_parasitics -global_routing
set worst [sta::worst_slack -max]
for {set pass 1} {$pass <= 3} {incr pass} {
  repair_trial_begin
  global_route -start_incremental -allow_congestion
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set slack [sta::worst_slack -max]
  set gained [expr {$slack >= $worst + 1.0}]
  repair_trial_end $gained
  puts [format "timing: global route, setup pass %d, worst slack %.1f ps%s" $pass $slack \
    [expr {$gained ? "" : ", taken back"}]]
  if {!$gained || $slack >= 0} {
    break
  }
  set worst $slack
}
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts "timing: global route, corners $corner_names"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/groute_hold.rpt
write_guides $::env(BUILD_DIR)/route.guide

# detailed route
# When the router stops with violations left, further calls go on from its
# wires, as long as they clear some.
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
for {set pass 2} {$violations > 0 && $pass <= $route_passes} {incr pass} {
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  set before $violations
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after pass $pass"
  if {$violations >= $before} {
    break
  }
}

# fillers
# The blockages that kept cells out of the macro channels go first, so that
# fillers join the wells of the channel clock buffers to the taps at the row
# ends.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_masters
check_placement -verbose
report_utilization route

global_connect

save_stage route
