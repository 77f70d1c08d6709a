# lns_engine procedures shared by its stages

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a clock net comes from, through clock gates and buffers.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Whether a clock net is reached from its port through buffers alone, with no
# clock gate on the way.
proc ungated_clock {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Clock arrival at the top's flops, its SRAMs and the slices' clock pins, and
# at the slices' own registers through the tree path of their timing view.
proc report_clock_sinks {label slice_tree} {
  foreach clock {clk_core clk_reg} {
    set groups [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin is_register_clock] && [get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
        dict lappend groups flops [get_property $pin arrival_max_rise]
      }
    }
    if {$clock eq "clk_core"} {
      foreach pin [get_pins -hierarchical */clk] {
        dict lappend groups srams [get_property $pin arrival_max_rise]
      }
      foreach pin [get_pins -hierarchical u_slice*/clk_core] {
        set arrival [get_property $pin arrival_max_rise]
        dict lappend groups "slice pins" $arrival
        dict lappend groups "slice registers" [expr {$arrival + $slice_tree}]
      }
    }
    set all {}
    dict for {group values} $groups {
      set values [lsort -real $values]
      set all [concat $all $values]
      puts [format "%s: %s %s, %d pins, latency %.1f to %.1f ps, mean %.1f ps" $label $clock $group \
        [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    set all [lsort -real $all]
    puts [format "%s: %s all sinks, latency %.1f to %.1f ps, spread %.1f ps" $label $clock \
      [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  }
}

# Clock tree delay inside the slice, from its timing view at a corner: the
# middle of its shortest and longest path. The longest alone leads to the
# registers that the slice clocks later on purpose, and balancing the top to
# them took its latest flops past the insertion limit.
proc slice_tree_path {corner} {
  set view_file [lindex $::env(BLOCK_LIBS_[string toupper $corner]) 0]
  set channel [open $view_file]
  set text [read $channel]
  close $channel
  # the first entry of each table, at the smallest clock slew
  set paths {}
  foreach kind {min max} {
    if {![regexp "pin\\(\"clk_core\"\\).*?${kind}_clock_tree_path.*?values\\(\"(\[0-9.\]+)\[,\"\]" $text -> path]} {
      error "the slice view $view_file gives no $kind clock tree path of clk_core"
    }
    lappend paths $path
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# One line of figures for the run table: slack at each corner, cells and
# utilization. Fill and tap cells are not counted as cells.
proc stage_summary {stage} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match FILLER* [$master getName]]} {
      incr cells
    }
  }
  set line "summary: $stage"
  foreach corner [sta::corners] {
    set name [$corner name]
    append line [format ", %s setup %.1f ps (total %.0f), hold %.1f ps" $name \
      [sta::worst_slack -max -corner $name] [sta::total_negative_slack -max -corner $name] \
      [sta::worst_slack -min -corner $name]]
  }
  append line [format ", %d cells, utilization %.2f%%" $cells [dict get [utilization_figures] utilization]]
  puts $line
}

# Top flops on the slices' ports
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]
}
proc signal_pins {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}
# the top flops on one slice pin's net, through at most one repeater
proc boundary_flops {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  set direction [expr {[$iterm isInputSignal] ? "out" : "in"}]
  set flops {}
  foreach other [signal_pins $net $direction] {
    set inst [$other getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_flop $inst]} {
      lappend flops $inst
    } elseif {[is_repeater $inst]} {
      set through [[$inst findITerm [expr {$direction eq "out" ? "A" : "Y"}]] getNet]
      if {$through eq "NULL"} {
        continue
      }
      foreach next [signal_pins $through $direction] {
        if {[is_flop [$next getInst]]} {
          lappend flops [$next getInst]
        }
      }
    }
  }
  return $flops
}

# Setup repair on global routes, in passes while each gains. A pass can lose
# ground to the router's new detours, and a kept loss once cost the placed top
# 20 ps, so such a pass ends the repair and is taken back where the tools'
# settings define repair_trial_begin and repair_trial_end.
proc repair_trial_begin {} {}
proc repair_trial_end {keep} {}
proc repair_on_global_routes {stage passes args} {
  set worst -1e9
  for {set pass 1} {$pass <= $passes} {incr pass} {
    repair_trial_begin
    estimate_parasitics -global_routing
    global_route -start_incremental {*}$args
    repair_timing -setup -setup_margin $::setup_margin
    detailed_placement
    global_route -end_incremental {*}$args
    estimate_parasitics -global_routing
    set slack [sta::worst_slack -max]
    set gained [expr {$slack >= $worst + 1.0}]
    repair_trial_end $gained
    puts [format "timing: %s, repair pass %d on global routes, worst slack %.1f ps%s" $stage $pass $slack \
      [expr {$gained ? "" : ", pass ends the repair"}]]
    if {!$gained || $slack >= 0} {
      break
    }
    set worst $slack
  }
  estimate_parasitics -global_routing
}

# Input ports that drive logic get a buffer again. Setup repair can take a
# port's buffer out, and the logic behind a port is to see one known driver.
# An output that a slice pin drives straight, as a chain's scan output can be,
# gets a buffer too, so that each port has a cell of its own beside it.
proc restore_port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set restored {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell
      lappend restored [$bterm getName]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell
      lappend restored [$bterm getName]
    }
  }
  puts "ports: [llength $restored] ports given a buffer again: $restored"
}

# Hold buffers that stand in front of a late data pin and that hold no longer
# needs are taken out. Hold repair behind the tree put them on the pin that
# all its paths share, and on the routed top some of these pins keep most of
# their hold slack without them, while the late path through them misses
# setup. A chain is taken out from the pin back while the pin's hold slack at
# every corner stays at the margin, where the tools' settings define
# repair_trial_begin and repair_trial_end; else nothing is taken out.
proc drop_spare_hold_buffers {setup_target hold_margin} {
  if {[string trim [info body repair_trial_begin]] eq ""} {
    puts "eco: spare hold buffers are kept, because a removal cannot be taken back"
    return 0
  }
  set removed 0
  set tried 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $setup_target] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
      continue
    }
    set chain {}
    while {1} {
      set net [$iterm getNet]
      set driver [driver_iterm $net]
      if {$driver eq "" || [llength [$net getITerms]] != 2} {
        break
      }
      set inst [$driver getInst]
      if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      lappend chain $inst
      set iterm [$inst findITerm A]
    }
    if {![llength $chain]} {
      continue
    }
    incr tried
    set setup_before [get_property $pin slack_max]
    # Take out the whole chain, and if hold then misses, one buffer less
    # each time.
    for {set keep 0} {$keep < [llength $chain]} {incr keep} {
      set names [lmap inst [lrange $chain 0 end-$keep] {$inst getName}]
      repair_trial_begin
      remove_buffers [get_cells $names]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      set good [expr {$hold >= $hold_margin && $setup > $setup_before}]
      repair_trial_end $good
      if {$good} {
        incr removed [llength $names]
        puts [format "eco: %s: %d hold buffers out, setup %.1f to %.1f ps, hold %.1f ps" [get_full_name $pin] \
          [llength $names] $setup_before $setup $hold]
        break
      }
    }
  }
  puts "eco: $removed spare hold buffers taken out, on $tried late pins with hold buffers"
  return $removed
}

# The port buffer of an input that reaches a clock gate's enable within two
# cells becomes the strong buffer. A port's clock gate is clocked some
# 215 ps ahead of the registers below it, so its enable has the least time
# of any port path, and the port buffer drives a long wire to it on its own.
# Setup repair, which weighs each step against the area it costs, left these
# paths at -3.6 ps in sign-off on the build of 34dde5b (ing3_valid and
# ing0_valid). Their slack in the ECO's own timing cannot pick them out:
# with both corners loaded, the register that the port budgets count from
# lies some 30 ps from the one that sign-off picks at the slow corner.
proc reaches_gate_enable {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "ENA"} {
        return 1
      }
      continue
    }
    if {$depth > 1 && ![[$inst getMaster] isSequential]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_gate_enable [$out getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
proc strengthen_port_buffers {strong_cell} {
  set block [ord::get_db_block]
  set strengthened {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || $master eq $strong_cell} {
        continue
      }
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL" && [reaches_gate_enable [$out getNet] $::port_gate_depth]} {
        replace_cell [get_cells [$inst getName]] $strong_cell
        lappend strengthened [$bterm getName]
      }
    }
  }
  puts "ports: [llength $strengthened] port buffers before a clock gate strengthened: $strengthened"
}

# Start flops of the paths that still miss setup, each tried in the given
# faster scan cells. A cell stays if the design's total negative setup slack
# shrinks, its worst setup slack does not fall, and its worst hold slack keeps
# the margin.
proc swap_late_start_flops {cells hold_margin} {
  if {[string trim [info body repair_trial_begin]] eq ""} {
    return 0
  }
  set flops {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set inst [get_property [get_property $path_end startpoint] instance]
    if {$inst ne "" && [string match SDFH* [get_property [get_property $inst liberty_cell] name]]} {
      dict set flops [get_full_name $inst] 1
    }
  }
  set swapped 0
  foreach name [dict keys $flops] {
    set original [get_property [get_property [get_cells $name] liberty_cell] name]
    foreach cell $cells {
      set setup_before [sta::worst_slack -max]
      set total_before [sta::total_negative_slack -max]
      set hold_before [sta::worst_slack -min]
      repair_trial_begin
      replace_cell [get_cells $name] $cell
      set setup [sta::worst_slack -max]
      set total [sta::total_negative_slack -max]
      set hold [sta::worst_slack -min]
      set good [expr {$total > $total_before && $setup >= $setup_before && $hold >= min($hold_margin, $hold_before)}]
      repair_trial_end $good
      if {$good} {
        puts [format "eco: %s %s to %s, setup %.1f to %.1f ps, total %.1f to %.1f ps, hold %.1f ps" \
          $name $original $cell $setup_before $setup $total_before $total $hold]
      }
    }
    if {[get_property [get_property [get_cells $name] liberty_cell] name] ne $original} {
      incr swapped
    }
  }
  puts "eco: $swapped of [dict size $flops] late start flops swapped"
  return $swapped
}

# Setup slack of an endpoint named as a pin or as an output port.
proc endpoint_setup_slack {endpoint} {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports $endpoint]
  }
  return [get_property $object slack_max]
}

# Hold buffers anywhere on the worst paths of late endpoints, such as those
# that repair put on an input port's net ahead of its fanout. Each is taken
# out alone, and stays out if the design's worst hold slack keeps the margin
# and its endpoint gains setup.
proc drop_path_hold_buffers {setup_target hold_margin} {
  if {[string trim [info body repair_trial_begin]] eq ""} {
    return 0
  }
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $setup_target] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [get_property $pin instance]
      if {$inst eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $inst]
      if {[string match hold* $name] && [string match BUF* [get_property [get_property $inst liberty_cell] name]]} {
        dict set candidates $name [get_full_name [get_property $path_end endpoint]]
      }
    }
  }
  set removed 0
  dict for {name endpoint} $candidates {
    set hold_before [sta::worst_slack -min]
    set setup_before [endpoint_setup_slack $endpoint]
    repair_trial_begin
    remove_buffers [get_cells $name]
    set hold [sta::worst_slack -min]
    set setup [endpoint_setup_slack $endpoint]
    set good [expr {$hold >= min($hold_margin, $hold_before) && $setup > $setup_before}]
    repair_trial_end $good
    if {$good} {
      incr removed
      puts [format "eco: %s out, %s setup %.1f to %.1f ps, worst hold %.1f ps" $name $endpoint $setup_before $setup $hold]
    }
  }
  puts "eco: $removed of [dict size $candidates] hold buffers on late paths taken out"
  return $removed
}
