# Floorplan and scan check of a placed level against its targets

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set ::env(CORNERS) slow
source $flow_dir/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/$level/settings.tcl

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(BUILD_DIR)/place.def"}]
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc top_of_range {range} {
  return [lindex [split $range -] 1]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc bloat {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Side of a pin: the die edge that its shape touches.
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} { return [list bottom [[$box getTechLayer] getName] [$box xCenter] [$box yCenter]] }
      if {[$box yMax] == [$die yMax]} { return [list top [[$box getTechLayer] getName] [$box xCenter] [$box yCenter]] }
      if {[$box xMin] == [$die xMin]} { return [list left [[$box getTechLayer] getName] [$box xCenter] [$box yCenter]] }
      if {[$box xMax] == [$die xMax]} { return [list right [[$box getTechLayer] getName] [$box xCenter] [$box yCenter]] }
    }
  }
  return [list none "" 0 0]
}

# Pins of a group: all on one edge, within a stretch, on the given layers, and
# no two on a layer closer than the pitch in tracks.
proc check_pins {name bterms edge low high layers pitch_tracks} {
  set wrong {}
  array set along {}
  foreach bterm $bterms {
    lassign [pin_side $bterm] side layer x y
    set position [expr {$edge eq "top" || $edge eq "bottom" ? [microns $x] : [microns $y]}]
    if {$side ne $edge || [lsearch $layers $layer] < 0 || $position < $low - 1e-6 || $position > $high + 1e-6} {
      lappend wrong "[$bterm getName] ($side $layer [format %.3f $position])"
      continue
    }
    lappend along($layer) $position
  }
  check "$name side" [expr {[llength $wrong] == 0}] \
    "[llength $bterms] pins on the $edge edge within [format %.1f-%.1f $low $high] um on $layers, [llength $wrong] elsewhere [lrange $wrong 0 4]"
  set summary {}
  set too_close 0
  foreach layer [lsort [array names along]] {
    set pitch [expr {$pitch_tracks * [microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]}]
    set positions [lsort -real $along($layer)]
    set close 0
    for {set i 1} {$i < [llength $positions]} {incr i} {
      if {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]] < $pitch - 1e-4} {
        incr close
      }
    }
    incr too_close $close
    lappend summary "$layer [llength $positions] pins, $close under [format %.3f $pitch] um apart"
  }
  check "$name pitch" [expr {$too_close == 0}] [join $summary "; "]
}

# Pins of an SRAM are on its west edge in R0. The nearest SRAM on its pin side
# must face it back across a channel at least as wide as the target, and the
# nearest one on its other side must stand back to back with it, or be absent.
proc check_sram_columns {name macros min_channel} {
  set faults {}
  foreach macro $macros {
    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
      lappend faults "[$macro getName] turned $orient"
      continue
    }
    set box [box_um [$macro getBBox]]
    set pins_west [expr {$orient eq "R0"}]
    set pin_side ""
    set back_side ""
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [box_um [$other getBBox]]
      if {[lindex $other_box 3] <= [lindex $box 1] + 1e-6 || [lindex $other_box 1] >= [lindex $box 3] - 1e-6} {
        continue
      }
      if {[lindex $other_box 2] <= [lindex $box 0] + 1e-6} {
        set gap [expr {[lindex $box 0] - [lindex $other_box 2]}]
        set side [expr {$pins_west ? "pin" : "back"}]
      } elseif {[lindex $other_box 0] >= [lindex $box 2] - 1e-6} {
        set gap [expr {[lindex $other_box 0] - [lindex $box 2]}]
        set side [expr {$pins_west ? "back" : "pin"}]
      } else {
        continue
      }
      set nearest [set ${side}_side]
      if {$nearest eq "" || $gap < [lindex $nearest 1]} {
        set ${side}_side [list $other $gap]
      }
    }
    if {$pin_side eq ""} {
      lappend faults "[$macro getName] faces no SRAM"
    } else {
      lassign $pin_side other gap
      set other_west [expr {[$other getOrient] eq "R0"}]
      if {$other_west == $pins_west || $gap < $min_channel - 1e-6} {
        lappend faults [format "%s faces %s across %.2f um" [$macro getName] [$other getName] $gap]
      }
    }
    if {$back_side ne ""} {
      lassign $back_side other gap
      set other_west [expr {[$other getOrient] eq "R0"}]
      if {$other_west == $pins_west || $gap > 1.0} {
        lappend faults [format "%s has %s %.2f um behind it" [$macro getName] [$other getName] $gap]
      }
    }
  }
  check "$name orientation" [expr {[llength $faults] == 0}] \
    "[llength $macros] SRAMs, pin edges face across channels of at least $min_channel um; faults: [lrange $faults 0 4]"
}

set macros [block_macros]
set srams {}
foreach macro $macros {
  if {[string match fakeram* [[$macro getMaster] getName]]} {
    lappend srams $macro
  }
}

# placement
set unplaced 0
set cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
check placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

set figures [utilization_figures]
set utilization [dict get $figures utilization]
puts [format "utilization: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, %.2f%%" \
  [dict get $figures cells] [dict get $figures taps] [dict get $figures macros] [dict get $figures core] $utilization]

# keep-outs
set halo_boxes {}
foreach macro $macros {
  lappend halo_boxes [bloat [box_um [$macro getBBox]] [expr {$macro_halo - 0.001}]]
}
set intruders {}
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach halo $halo_boxes {
    if {[overlaps $box $halo]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check keep-out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

set rows_in_halo 0
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  foreach halo $halo_boxes {
    if {[overlaps $box $halo]} {
      incr rows_in_halo
      break
    }
  }
}
check "keep-out rows" [expr {$rows_in_halo == 0}] "$rows_in_halo rows within $macro_halo um of a macro"

# taps
array set row_taps {}
set tap_count 0
set script_taps 0
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr tap_count
    if {[string match ROWTAP_* [$inst getName]]} {
      incr script_taps
    }
    set box [$inst getBBox]
    lappend row_taps([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[info exists row_taps([$box yMin])]} {
    foreach span $row_taps([$box yMin]) {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare_rows
  }
}
check taps [expr {$bare_rows == 0}] \
  "$tap_count taps ($script_taps added by script) in [llength [$block getRows]] rows, $bare_rows rows without one"

# scan
set plain_flops 0
set scan_flops 0
set loose_enables 0
# Repair may buffer scan_en with buffers or inverter pairs, so an enable counts
# when such cells lead back to it with an even number of inversions.
set scan_enable_net [[$block findBTerm scan_en] getNet]
proc from_scan_enable {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {$net eq $::scan_enable_net} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {[string match *INV $kind]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name]} {
    incr plain_flops
  } elseif {[string match SDFH* $master_name]} {
    incr scan_flops
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      incr loose_enables
    }
  }
}
check "scan flops" [expr {$plain_flops == 0 && $scan_flops > 0 && $loose_enables == 0}] \
  "$scan_flops SDFH flops, $plain_flops plain DFFHQN left, $loose_enables scan enables off scan_en"

# routing layers
set top_signal [layer_number [top_of_range $signal_layers]]
set high_pins {}
set supply_layers {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  set is_supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$is_supply} {
        lappend supply_pin_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_signal} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_pin_layers [lsort -unique $supply_pin_layers]
check "signal layers" [expr {[llength $high_pins] == 0 && [top_of_range $signal_layers] eq $max_routing_layer}] \
  "signals on $signal_layers, [llength $high_pins] pins above [top_of_range $signal_layers]"
check "grid layers" [expr {[lindex [lsort -command {apply {{a b} {expr {[layer_number $a] - [layer_number $b]}}}} $supply_layers] end] eq $grid_top_layer && $supply_pin_layers eq $grid_top_layer}] \
  "grid on $supply_layers, supply pins on $supply_pin_layers, target top $grid_top_layer"

# level targets
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $bterm
  }
}

if {$level eq "lns_slice"} {
  check utilization [expr {abs($utilization - $target_utilization) <= 1.0 && $target_utilization == 62.0}] \
    [format "%.2f%% against %.1f%% +- 1" $utilization $target_utilization]
  check "slice pins" [expr {$pin_edge eq "bottom"}] "pin edge $pin_edge"
  check_pins "slice pins" $signal_pins bottom [microns [$die xMin]] [microns [$die xMax]] $pin_layer $pin_pitch_tracks
  check "slice layers" [expr {[top_of_range $signal_layers] eq "M5" && $grid_top_layer eq "M6"}] \
    "signals up to [top_of_range $signal_layers], grid up to $grid_top_layer"
  check_sram_columns "slice SRAM" $srams $min_channel_width
} else {
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  check aspect [expr {abs($die_width / $die_height - 1.2) <= 0.01}] [format "%.3f x %.3f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
  check "engine layers" [expr {[top_of_range $signal_layers] eq "M7" && $grid_top_layer eq "M9" && "M8" in $supply_layers}] \
    "signals up to [top_of_range $signal_layers], grid on $supply_layers"

  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "lns_slice"} {
      lappend slices $macro
    }
  }
  set spine_bottom 0
  set spine_top [microns [$die yMax]]
  set faults {}
  foreach slice $slices {
    set box [box_um [$slice getBBox]]
    regexp {(\d+)$} [$slice getName] -> index
    set north [expr {[lindex $box 1] > $die_height / 2}]
    set expected [expr {$north ? "R0" : "MX"}]
    if {[$slice getOrient] ne $expected} {
      lappend faults "[$slice getName] [$slice getOrient] where $expected faces the spine"
    }
    if {$north} {
      set spine_top [expr {min($spine_top, [lindex $box 1])}]
    } else {
      set spine_bottom [expr {max($spine_bottom, [lindex $box 3])}]
    }
  }
  check "slice orientation" [expr {[llength $slices] == 4 && [llength $faults] == 0}] "[llength $slices] slices; [join $faults {; }]"
  set spine_height [expr {$spine_top - $spine_bottom}]
  check spine [expr {$spine_height >= $min_spine_height}] [format "%.2f um between the slices" $spine_height]

  # channel between the west and east slices
  set west_edge 0
  set east_edge $die_width
  foreach slice $slices {
    set box [box_um [$slice getBBox]]
    if {[lindex $box 0] < $die_width / 2} {
      set west_edge [expr {max($west_edge, [lindex $box 2])}]
    } else {
      set east_edge [expr {min($east_edge, [lindex $box 0])}]
    }
  }
  set channel [expr {$east_edge - $west_edge}]
  set in_channel 0
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    if {[lindex $box 0] < $east_edge && [lindex $box 2] > $west_edge && ([lindex $box 1] >= $spine_top || [lindex $box 3] <= $spine_bottom)} {
      incr in_channel
    }
  }
  check channel [expr {$channel <= 12.0 && $in_channel == 0}] [format "%.3f um wide, %d cells in it" $channel $in_channel]

  set ingress {}
  set egress {}
  set north_pins {}
  foreach bterm $signal_pins {
    set name [$bterm getName]
    if {[string match ing* $name]} {
      lappend ingress $bterm
    } elseif {[string match egr* $name]} {
      lappend egress $bterm
    } else {
      lappend north_pins $bterm
    }
  }
  check_pins ingress $ingress left $spine_bottom $spine_top $ingress_layers $pin_pitch_tracks
  check_pins egress $egress right $spine_bottom $spine_top $egress_layers $pin_pitch_tracks
  check_pins "register port, clocks and test" $north_pins top $west_edge $east_edge $north_layers $pin_pitch_tracks
  check_sram_columns "pool SRAM" $srams $pool_channel
}

puts "floorplan check of $level ($def_file)"
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
