# lns_engine global and detailed routing, fill, parasitics and final reports

set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/../common/procs.tcl
source $block_dir/settings.tcl
source $block_dir/procs.tcl

read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
source $block_dir/routing.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* TAPCELL* FILLER* DECAP*}
# Repair may size a scan flop up within its own family once the tree is
# routed. A late path into the pool's comparators started at an x1 flop that
# drove its net with 158 ps of slew.
unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}

# Settings that only a given place-and-route tool knows come from the tools'
# make include.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]
set report_dir [file normalize $::env(BUILD_DIR)/reports]
file mkdir $report_dir

# global route
global_route -congestion_report_file $report_dir/route_congestion.rpt

# repair on the router's wiring
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_on_global_routes route $repair_passes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} > $report_dir/route_global_setup.rpt
puts "timing: global route, corners $corner_names"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
stage_summary "global route"

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
  -droute_end_iter $detailed_route_iterations -verbose 1
# When the router stops with violations left, further calls go on from its
# wires, as long as they clear some.
set violations [detailed_route_num_drvs]
for {set pass 2} {$violations > 0 && $pass <= 4} {incr pass} {
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
    -droute_end_iter $detailed_route_iterations -verbose 1
  set before $violations
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after pass $pass"
  if {$violations >= $before} {
    break
  }
}
for {set retry 1} {$violations > 0 && $retry <= 3} {incr retry} {
  puts "route: [reroute_violating_nets $report_dir/route_drc.rpt] nets with violations routed anew"
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
    -droute_end_iter $detailed_route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after routing them anew"
}
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "route: $markers router violations"

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
report_utilization route

save_stage route
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# parasitics and final timing
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# ASAP7 has one set of extraction rules, so every corner reads the same
# parasitics.
foreach corner $corner_names {
  write_spef $::env(BUILD_DIR)/final_$corner.spef
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
puts "timing: route, extracted, corners $corner_names"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_sinks "route" [slice_tree_path [lindex $corner_names 0]]
stage_summary "route, extracted"
