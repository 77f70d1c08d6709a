# Shared procedures of both levels

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Area in um2 of the standard cells (each plain flop counted as its scan twin)
# and of the macros, for sizing the core before the flops are swapped.
proc netlist_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [$master getWidth] * [$master getHeight]}]
    } else {
      set cells [expr {$cells + [scan_twin_area $master]}]
    }
  }
  set scale [expr {pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
  return [list [expr {$cells / $scale}] [expr {$macros / $scale}]]
}

# Cells, taps and macros over the core, in percent, as sign-off counts it.
proc utilization_figures {} {
  set block [ord::get_db_block]
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } elseif {![string match *FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $scale}]
  set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
  return [dict create cells $cells taps $taps macros $macros core $core_area utilization $utilization]
}

proc report_utilization {label} {
  set figures [utilization_figures]
  puts [format "%s: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
    $label [dict get $figures cells] [dict get $figures taps] [dict get $figures macros] \
    [dict get $figures core] [dict get $figures utilization]]
}

# Rows that tapcell left without a tap, such as short pieces beside a macro,
# get one tap at each end so that no cell in them is beyond the tap distance.
proc add_short_row_taps {tap_master_name tap_distance} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster $tap_master_name]
  set tap_width [$tap_master getWidth]
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach span [dict get $taps_by_row [$box yMin]] {
        if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
          set has_tap 1
          break
        }
      }
    }
    if {$has_tap} {
      continue
    }
    set positions [list [$box xMin]]
    if {[$box dx] > [dbu $tap_distance]} {
      lappend positions [expr {[$box xMax] - $tap_width}]
    }
    foreach x $positions {
      set tap [odb::dbInst_create $block $tap_master "ROWTAP_[incr added]"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus FIXED
    }
  }
  puts "taps: $added added by script in rows that tapcell left without one"
  return $added
}

# Close a channel between macros to cells: taps inside its rows go, save those
# at the row ends, and a blockage covers the rest. The rows stay, so the core
# keeps its outline and every row its taps. Returns the number of row pieces.
proc close_channel {x0 y0 x1 y1 tap_master_name} {
  set block [ord::get_db_block]
  lassign [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] x0 y0 x1 y1
  set tap_width [[[ord::get_db] findMaster $tap_master_name] getWidth]
  set open_x0 $x0
  set open_x1 $x1
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set open_x0 [expr {max($open_x0, [$box xMin] + $tap_width)}]
      set open_x1 [expr {min($open_x1, [$box xMax] - $tap_width)}]
      incr rows
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMin] >= $open_x0 && [$box xMax] <= $open_x1 \
        && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbInst_destroy $inst
    }
  }
  create_blockage -region [list [microns $open_x0] [microns $y0] [microns $open_x1] [microns $y1]]
  return $rows
}

proc save_stage {stage} {
  set build_dir $::env(BUILD_DIR)
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Copy of an SDC without the lines that start with one of the given commands
# and name one of the given words, such as the scan enable's case analysis.
proc filtered_sdc {source target commands {words {}}} {
  set input [open $source]
  set output [open $target w]
  foreach line [split [read $input] \n] {
    set command [lindex [split [string trim $line]] 0]
    set drop [expr {$command in $commands}]
    if {$drop && [llength $words]} {
      set drop 0
      foreach word $words {
        if {[string first $word $line] >= 0} {
          set drop 1
        }
      }
    }
    if {!$drop} {
      puts $output $line
    }
  }
  close $input
  close $output
  return $target
}

# The clocks and case analysis of an SDC alone, for the tree builder. The
# full SDC is read once the tree stands, because port delays read before it
# would stay beside those that count from the tree.
proc clock_sdc {source target} {
  set input [open $source]
  set output [open $target w]
  foreach line [split [read $input] \n] {
    if {[lindex [split [string trim $line]] 0] in {create_clock create_generated_clock set_case_analysis}} {
      puts $output $line
    }
  }
  close $input
  close $output
  return $target
}

# Constraints of the layout steps, after the clock tree when tree_built is 1.
# The port budgets then count from the mean arrival at the registers, so the
# parasitics must be in place before the SDC is read.
proc read_flow_sdc {sdc tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Supply pins of an abstract in pieces along each strap
# Static drop analysis draws a block's current at the middle of each of its
# supply pin shapes, so a strap that crosses the whole block would take all
# of its current at one point. Pieces that overlap by more than a strap of
# the level above each hold a whole via to it.
proc split_supply_pins {source target length overlap} {
  set in [open $source]
  set out [open $target w]
  set pin ""
  set pieces 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    set supply [expr {$pin ne "" && [regexp {^(VDD|VSS)$} $pin]}]
    if {!$supply || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      puts $out $line
      continue
    }
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set start [expr {$horizontal ? $x0 : $y0}]
    set end [expr {$horizontal ? $x1 : $y1}]
    if {$end - $start <= $length + $overlap} {
      puts $out $line
      continue
    }
    for {set low $start} {$low < $end} {set low [expr {$low + $length}]} {
      set high [expr {min($low + $length + $overlap, $end)}]
      if {$horizontal} {
        puts $out [format "%sRECT %.3f %s %.3f %s ;" $indent $low $y0 $high $y1]
      } else {
        puts $out [format "%sRECT %s %.3f %s %.3f ;" $indent $x0 $low $x1 $high]
      }
      incr pieces
      if {$high >= $end} {
        break
      }
    }
  }
  close $in
  close $out
  puts "abstract: supply pins written as $pieces pieces"
}

# net connections, to find the nets that a repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc signal_nets {block} {
  return [lsearch -all -inline -not -exact [lmap net [$block getNets] {
    expr {[$net getSigType] in {POWER GROUND} ? "" : $net}
  }] ""]
}

# Nets named in a router violation report lose their wires and are routed
# again, from new global routes. Where the pool SRAMs' pins stand 0.09 um
# apart, the router can leave shorts between read-data nets that further
# passes over the same wires do not clear.
proc reroute_violating_nets {report} {
  set block [ord::get_db_block]
  set names {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      lappend names $name
    }
    close $channel
  }
  set names [lsort -unique $names]
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  global_route -end_incremental
  return $count
}

# Extraction by OpenROAD itself, as sign-off extracts. On the same routed DEF
# the router's own extraction gives a macro's clock pin a distributed network,
# where OpenROAD lumps the net's resistance at the pins, and the slice's SRAM
# clock buffers read 8 ps apart between the two. Repair and the final timing
# therefore take the parasitics that sign-off will see. The vias take the
# kit's resistances: without them the slice read 13 ps better than sign-off.
proc extract_as_signoff {spef} {
  global lef_files platform_dir threads
  set base [file rootname $spef]_extraction
  write_def $base.def
  set script [open $base.tcl w]
  foreach lef $lef_files {
    puts $script "read_lef $lef"
  }
  puts $script "read_def $base.def"
  set channel [open $platform_dir/setRC.tcl]
  foreach {line via kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
    puts $script "\[\[ord::get_db_tech\] findLayer $via\] setResistance [expr {$kilohms * 1000.0}]"
  }
  close $channel
  puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
  puts $script "write_spef $spef"
  close $script
  file delete $spef
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec $openroad -exit -no_init -threads $threads $base.tcl > $base.log 2>@1
  if {![file exists $spef]} {
    error "extraction wrote no $spef, see $base.log"
  }
  file delete $base.def
}
