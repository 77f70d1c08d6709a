# lns_engine timing repair on the routed database, from its extracted parasitics

set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/../common/procs.tcl
source $block_dir/settings.tcl
source $block_dir/procs.tcl

read_db $::env(BUILD_DIR)/route.odb
set ::clock_tree_built 1
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read once on the routed
# database before any extraction, they picked a register whose arrival on
# the extraction lay well before the mean, so the ECO of 82a2261 saw the
# input paths into the ports' clock gates with room, where sign-off read
# -0.8 ps. They are therefore read again after each extraction, as sign-off
# reads them. Sign-off extracts the top on its own, and the register it
# picks may lie a few picoseconds from the flow's.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}
read_constraints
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
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]
set report_dir [file normalize $::env(BUILD_DIR)/reports]

# repair rounds
# Each round times the routed top on its extraction, repairs setup, then
# hold, then setup again where hold buffers cost it, and routes the nets whose
# pins changed or moved. Rounds stop once one gains less than a picosecond.
# Fillers come out first, so that new and resized cells find room.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
remove_fillers
set previous -1e9
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_as_signoff $::env(BUILD_DIR)/eco.spef
  foreach corner $corner_names {
    read_spef -corner $corner $::env(BUILD_DIR)/eco.spef
  }
  read_constraints
  set slack [sta::worst_slack -max]
  puts [format "timing: eco round %d, extracted, worst slack %.1f ps, total %.0f ps, hold %.1f ps" \
    $round $slack [sta::total_negative_slack -max] [sta::worst_slack -min]]
  if {$slack < $previous + 1.0} {
    break
  }
  set previous $slack

  array unset before
  foreach net [signal_nets $block] {
    set before([$net getName]) [net_signature $net]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $setup_margin
  drop_spare_hold_buffers $spare_hold_setup_target $hold_margin
  drop_path_hold_buffers $spare_hold_setup_target $hold_margin
  swap_late_start_flops $late_start_cells $hold_margin
  restore_port_buffers $port_buffer
  strengthen_port_buffers $port_buffer_strong
  # The buffers of this round, port buffers included, can leave long wires
  # behind them: the scan outputs' new buffers beside the slice pins drove
  # the wire to the north edge at up to 596 ps of slew, over the 320 ps limit.
  repair_design
  detailed_placement

  set rerouted 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[info exists before($name)] && $before($name) eq [net_signature $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco: round $round, $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  file delete $report_dir/eco_drc.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
    -droute_end_iter $detailed_route_iterations -verbose 1
  for {set retry 1} {[detailed_route_num_drvs] > 0 && $retry <= 3} {incr retry} {
    puts "eco: round $round, [detailed_route_num_drvs] violations, [reroute_violating_nets $report_dir/eco_drc.rpt] nets routed anew"
    detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
      -droute_end_iter $detailed_route_iterations -verbose 1
  }
}
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "eco: $markers router violations"

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
report_utilization eco

save_stage eco
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# parasitics and final timing
# ASAP7 has one set of extraction rules, so every corner reads the same
# parasitics.
extract_as_signoff $::env(BUILD_DIR)/final_slow.spef
foreach corner $corner_names {
  if {$corner ne "slow"} {
    file copy -force $::env(BUILD_DIR)/final_slow.spef $::env(BUILD_DIR)/final_$corner.spef
  }
}
file delete $::env(BUILD_DIR)/eco.spef
foreach corner $corner_names {
  read_spef -corner $corner $::env(BUILD_DIR)/final_$corner.spef
}
read_constraints
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
puts "timing: eco, extracted, corners $corner_names"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_sinks "eco" [slice_tree_path [lindex $corner_names 0]]
stage_summary "eco, extracted"
