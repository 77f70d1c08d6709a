# lns_engine clock trees and the repair behind them

set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/../common/procs.tcl
source $block_dir/settings.tcl
source $block_dir/procs.tcl

read_db $::env(BUILD_DIR)/place.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
source $block_dir/routing.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* TAPCELL* FILLER* DECAP*}

# Settings that only a given place-and-route tool knows come from the tools'
# make include.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}
set block [ord::get_db_block]

# Clock wires are estimated on the layer that carries most of them, because
# the platform's default resistance is nearly three times that of M5.
set_wire_rc -clock -layer $clock_estimate_layer

# The slices' registers lie their own tree path behind their clock pins, as
# their timing views give it, and the top's registers are balanced to them.
foreach corner $corner_names {
  puts [format "cts: slice view at the %s corner: clock tree path %.1f ps" $corner [slice_tree_path $corner]]
}
set slice_tree [slice_tree_path [lindex $corner_names 0]]
if {$slice_tree == 0} {
  puts "cts: warning: the slice view has no clock tree path, so it comes from a slice without its tree,\
    and the top's registers are balanced to the slices' clock pins alone"
}

# SRAM clock pins leave the tree builder's macro tree, which clocked them well
# before the registers, and join the register tree once it stands.
set sram_clocks {}
foreach inst [block_macros] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# The slices' clock pins leave the net too. The tree builder then builds the
# tree of the top's own registers alone, and the slices get a trunk of their
# own below.
set port_net [[$block findBTerm clk_core] getNet]
set slice_pins {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] eq "lns_slice"} {
    set iterm [$inst findITerm clk_core]
    lappend slice_pins $iterm
    $iterm disconnect
  }
}

# register trees
# CTS_ARGS carries options that only a given tree builder knows, from the
# tools' make include.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_args
set tree_root [[lindex [$port_net getITerms] 0] getInst]
puts "cts: register tree of clk_core from [$tree_root getName]"

# slice trunk
# clk_core comes down the channel between the north slices, where no cells
# stand, to a root buffer at the top of the spine. From there a branch to
# each side runs through a buffer halfway along the north corridor down to
# the spine's centre line below its slices' clock pins, where it splits into
# a last buffer at each pin. The nearer branch is then padded until it lags
# the farther one by no more than the trunk tolerance. Padding it further
# would only make every register later, because the top's registers are
# balanced to the latest slice register.
lassign [[$block findBTerm clk_core] getFirstPinLocation] ok root_x port_y
set root_x [microns $root_x]
set spine_top 1e9
set spine_bottom -1e9
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "R0"} {
    set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
  }
}
set spine_middle [expr {($spine_top + $spine_bottom) / 2}]
set corridor_y [expr {$spine_top - $trunk_corridor_depth}]

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

set root_net [clock_buffer clock_root $clock_trunk_buffer $root_x [expr {$spine_top - 1.0}] $port_net]
set side_pins [dict create]
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] ok x y
  dict lappend side_pins [expr {[microns $x] < $root_x ? "west" : "east"}] $iterm
}
dict for {side pins} $side_pins {
  lassign [[lindex $pins 0] getAvgXY] ok pin_x
  set pin_x [microns $pin_x]

  set net [clock_buffer clock_${side}_half $clock_trunk_buffer [expr {($root_x + $pin_x) / 2}] $corridor_y \
    $root_net]
  set centre_net [clock_buffer clock_${side}_centre $clock_trunk_buffer $pin_x $spine_middle $net]
  foreach iterm $pins {
    set slice [$iterm getInst]
    set y [expr {[$slice getOrient] eq "R0" ? $spine_top - 1.0 : $spine_bottom + 1.0}]
    $iterm connect [clock_buffer clock_[$slice getName] $clock_trunk_buffer $pin_x $y $centre_net]
  }
}
detailed_placement

# branch padding
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc side_arrival {pins} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set gap [expr {[side_arrival [dict get $side_pins east]] - [side_arrival [dict get $side_pins west]]}]
set early [expr {$gap > 0 ? "west" : "east"}]
set late [expr {$gap > 0 ? "east" : "west"}]
set centre_input [[$block findInst clock_${early}_centre] findITerm A]
set padding 0
while {$padding < $clock_chain_limit} {
  set gap [expr {[side_arrival [dict get $side_pins $late]] - [side_arrival [dict get $side_pins $early]]}]
  if {$gap <= $trunk_balance_tolerance} {
    break
  }
  lassign [[$centre_input getInst] getLocation] x y
  set net [clock_buffer clock_${early}_pad_[incr padding] $clock_delay_buffer [microns $x] [microns $y] \
    [$centre_input getNet]]
  $centre_input disconnect
  $centre_input connect $net
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts [format "cts: slice trunk, %d pad stages on the %s branch, pins at %.1f ps (west) and %.1f ps (east)" \
  $padding $early [side_arrival [dict get $side_pins west]] [side_arrival [dict get $side_pins east]]]

# Each SRAM takes a leaf buffer of its own, a twin of the nearest register
# leaf of its clock that no clock gate lies ahead of, because the SRAMs run
# on every cycle. Hung on the leaf net itself, or the one ahead of it, the
# SRAM's pin and wire slowed the registers there by up to 160 ps. The twin
# hangs one level above the leaf, because its longer wire to the SRAM pin
# made the SRAM about a level later than the registers.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_iterm $net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [$net getName] [list $net [$driver getInst]]
  }
}
set twin_leaf_nets [dict create]
foreach item $sram_clocks {
  lassign $item iterm root_net
  set port [clock_port $root_net]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign $leaf net driver
    if {[clock_port $net] ne $port || ![ungated_clock $net]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $port for [[$iterm getInst] getName]"
  }
  set leaf_buffer [[driver_iterm $best] getInst]
  set source_net [[$leaf_buffer findITerm A] getNet]
  set parent [driver_iterm $source_net]
  if {$parent ne "" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    set source_net [[[$parent getInst] findITerm A] getNet]
  }
  lassign [$leaf_buffer getLocation] x y
  set name clock_[[$iterm getInst] getName]
  regsub -all {[^A-Za-z0-9_]+} $name _ name
  $iterm connect [clock_buffer $name [[$leaf_buffer getMaster] getName] [microns $x] [microns $y] $source_net]
  dict set twin_leaf_nets $name [[$leaf_buffer findITerm A] getNet]
  puts [format "cts: %s clocked by a twin of %s, %.1f um from its pin" [[$iterm getInst] getName] \
    [$leaf_buffer getName] [microns $best_distance]]
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# delay chain
# The top's registers are balanced to the slices' registers, which lie the
# slice's own tree path behind their clock pins. Stages go in between the
# port and the root of the register tree until the top's registers, but for
# a few stragglers, reach the latest slice register less a margin, which the
# SRAMs, a little behind the registers, take up. Neither the insertion nor the
# skew limit is then spent on the top's side alone.
proc arrival_percentile {pins share} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {int(floor($share * ([llength $arrivals] - 1)))}]]
}
set top_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && [get_name [lindex [get_property $pin clocks] 0]] eq "clk_core"} {
    lappend top_clock_pins $pin
  }
}
set slice_clock_pins [get_pins -hierarchical u_slice*/clk_core]
proc chain_gap {} {
  upvar #0 top_clock_pins top slice_clock_pins slices slice_tree tree clock_balance_share share \
    clock_balance_margin margin
  return [expr {[arrival_percentile $slices 1.0] + $tree - $margin - [arrival_percentile $top $share]}]
}
set tap_input [$tree_root findITerm A]
set stages 0
set gap [chain_gap]
set stage_delay 0.0
while {$gap > max($clock_balance_tolerance, $stage_delay / 2) && $stages < $clock_chain_limit} {
  set previous_gap $gap
  set chain_net [$tap_input getNet]
  set stage_net [clock_buffer clock_delay_[incr stages] $clock_delay_buffer $root_x [expr {$spine_top - 3.0}] $chain_net]
  $tap_input disconnect
  $tap_input connect $stage_net
  set_dont_touch [get_cells clock_delay_$stages]
  estimate_parasitics -placement
  set gap [chain_gap]
  set stage_delay [expr {$previous_gap - $gap}]
}
detailed_placement
estimate_parasitics -placement
if {$stages >= $clock_chain_limit} {
  puts "cts: warning: the delay chain stopped at its limit of $clock_chain_limit stages"
}
puts [format "cts: %d delay stages of %.1f ps before the register tree, %.1f ps left to the latest slice register" \
  $stages $stage_delay [chain_gap]]

# SRAM twin level
# A twin one level above its leaf left some SRAMs 45 ps ahead of the
# registers on the routed tree, which took the skew past its limit. Such a
# twin moves down to its leaf's own input net where that brings the SRAM
# nearer the registers' median.
set register_median [arrival_percentile $top_clock_pins 0.5]
foreach pin [get_pins -hierarchical */clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set twin [[driver_iterm [$iterm getNet]] getInst]
  if {![dict exists $twin_leaf_nets [$twin getName]]} {
    continue
  }
  set upper [get_property $pin arrival_max_rise]
  if {$upper >= $register_median - $sram_twin_tolerance} {
    continue
  }
  set twin_input [$twin findITerm A]
  set upper_net [$twin_input getNet]
  $twin_input disconnect
  $twin_input connect [dict get $twin_leaf_nets [$twin getName]]
  estimate_parasitics -placement
  set lower [get_property $pin arrival_max_rise]
  if {abs($lower - $register_median) >= abs($upper - $register_median)} {
    $twin_input disconnect
    $twin_input connect $upper_net
    estimate_parasitics -placement
    set lower $upper
  }
  puts [format "cts: %s at %.1f ps with its twin above the leaf, %.1f ps as placed, registers' median %.1f ps" \
    [get_full_name $pin] $upper $lower $register_median]
}
report_clock_sinks "cts: tree" $slice_tree

# scan chains by clock leaf
source $block_dir/scan_reorder.tcl

# repair behind the tree
# The port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read again. Their delays on the ideal clocks go first,
# because a delay with a reference pin stands beside them and does not
# replace them.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Repair goes by the router's wiring, as in placement, so that it keeps the
# buffers that the long nets were given there.
global_route -allow_congestion
repair_on_global_routes cts $repair_passes -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose

# reports
estimate_parasitics -global_routing
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins fanout} > $report_dir/cts_hold.rpt
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
puts "timing: cts, on global-route parasitics, corners $corner_names"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_sinks "cts: repaired" $slice_tree
report_utilization cts
stage_summary "cts"

save_stage cts
