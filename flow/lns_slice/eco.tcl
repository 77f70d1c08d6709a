# lns_slice timing repair on the routed database, from its extraction

set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/../common/procs.tcl
source $block_dir/settings.tcl

read_db $::env(BUILD_DIR)/route.odb
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* TAPCELL* FILLER* DECAP*}
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
set flow_sdc [filtered_sdc $::env(SDC_FILE) $::env(BUILD_DIR)/flow.sdc set_case_analysis $flow_free_ports]
set block [ord::get_db_block]
set report_dir [file normalize $::env(BUILD_DIR)/reports]

# channel blockages
# The route stage drops the floorplan's blockages before its fillers, so the
# macro channels are closed again from the floorplan's DEF while new and
# resized cells are legalized.
proc close_channels_again {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  set count 0
  foreach {line x0 y0 x1 y1} [regexp -all -inline -line {^\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;} $text] {
    create_blockage -region [list [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
      [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
    incr count
  }
  return $count
}

# repair rounds
# Each round times the routed slice on its extraction, repairs setup, then
# hold, then setup again where hold buffers cost it, and routes the nets whose
# pins changed or moved. Rounds stop once one gains less than a picosecond.
file delete $report_dir/eco_drc.rpt
remove_fillers
puts "eco: [close_channels_again $::env(BUILD_DIR)/floorplan.def] channel blockages"
set previous -1e9
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_as_signoff $::env(BUILD_DIR)/eco.spef
  foreach corner $corner_names {
    read_spef -corner $corner $::env(BUILD_DIR)/eco.spef
  }
  read_flow_sdc $flow_sdc 1
  set slack [sta::worst_slack -max]
  puts [format "timing: eco round %d, extracted, worst slack %.1f ps, total %.0f ps, hold %.1f ps" \
    $round $slack [sta::total_negative_slack -max] [sta::worst_slack -min]]
  if {$slack < $previous + 1.0 || ($slack >= 0 && [sta::worst_slack -min] >= 0)} {
    break
  }
  set previous $slack

  array unset before
  foreach net [signal_nets $block] {
    set before([$net getName]) [net_signature $net]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $eco_setup_margin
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
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  for {set retry 1} {[detailed_route_num_drvs] > 0 && $retry <= $route_passes} {incr retry} {
    puts "eco: round $round, [detailed_route_num_drvs] violations, [reroute_violating_nets $report_dir/eco_drc.rpt] nets routed anew"
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  }
}
file delete $::env(BUILD_DIR)/eco.spef

# A slice that met timing on its extraction keeps its routes, and with them
# the route stage's violation report.
if {![file exists $report_dir/eco_drc.rpt]} {
  file copy $report_dir/route_drc.rpt $report_dir/eco_drc.rpt
}
set channel [open $report_dir/eco_drc.rpt]
puts "eco: [regexp -all -line {^violation type} [read $channel]] router violations"
close $channel

# fillers
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_masters
check_placement -verbose
report_utilization eco
global_connect

save_stage eco
