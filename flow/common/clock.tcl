# Clock tree steps around the tree builder: clock gates split for the leaves,
# and SRAM clock buffers in the channels

# Clock gates whose enable comes from an input port. The tree builder puts a
# gate near the root with a subtree of its own below it, so the enable would
# have to arrive the depth of that subtree ahead of the registers' clock.
# Such a gate is split into copies of a stronger size, each driving a compact
# group of at most max_sinks registers, which the tree reaches near its
# leaves. Returns the gates, copies included.
proc split_port_gates {master_pattern copy_master max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  set copy_master [[ord::get_db] findMaster $copy_master]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $master_pattern [$master getName]]} {
      continue
    }
    set from_port 0
    foreach start [get_fanin -to [get_pins [$inst getName]/ENA] -flat -startpoints_only] {
      if {[string first / [get_full_name $start]] < 0} {
        set from_port 1
      }
    }
    if {!$from_port} {
      continue
    }

    # Groups are strips of the registers sorted by x, each cut by y, so that
    # they stay compact in a wide and low band.
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list {*}[[$iterm getInst] getLocation] $iterm]
      }
    }
    set count [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]
    set strips [expr {int(ceil(sqrt($count)))}]
    set per_strip [expr {([llength $sinks] + $strips - 1) / $strips}]
    set sinks [lsort -integer -index 0 $sinks]
    set groups {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set members [lsort -integer -index 1 [lrange $sinks [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
      set pieces [expr {([llength $members] + $max_sinks - 1) / $max_sinks}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set from [expr {$piece * [llength $members] / $pieces}]
        set to [expr {($piece + 1) * [llength $members] / $pieces - 1}]
        lappend groups [lrange $members $from $to]
      }
    }

    $inst swapMaster $copy_master
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set gate $inst
        set net [[$inst findITerm GCLK] getNet]
      } else {
        set gate [odb::dbInst_create $block $copy_master "[$inst getName]_copy$index"]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm getNet] ne "NULL" && $pin ne "GCLK" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$gate findITerm $pin] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block "[$inst getName]_copy${index}_gclk"]
        [$gate findITerm GCLK] connect $net
      }
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        incr sum_x $x
        incr sum_y $y
        if {$index > 0} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $gate setPlacementStatus PLACED
      lappend gates $gate
      incr index
    }
    puts "clock: [$inst getName] split into [llength $groups] gates of at most $max_sinks registers"
  }
  return $gates
}

# Mean latency of the registers' clock pins at their late rising edge.
proc register_mean_latency {} {
  set latencies {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![[[sta::sta_to_db_pin $pin] getInst] isBlock] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend latencies $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Groups of a sorted list whose values at index lie within gap of the group's first.
proc cluster_by_index {items index gap} {
  set groups {}
  set group {}
  foreach item $items {
    if {[llength $group] && [lindex $item $index] - [lindex $group 0 $index] > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $item
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

proc row_at {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
    if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} {
      set best $row
    }
  }
  return $best
}

# Lower edge of the lowest macro in the column at x, below y, where the
# channel opens into the rows under it.
proc macro_floor_below {x y} {
  set floor $y
  foreach macro [block_macros] {
    set box [$macro getBBox]
    if {[$box xMin] - [dbu 30] < $x && $x < [$box xMax] + [dbu 30] && [$box yMin] < $floor} {
      set floor [$box yMin]
    }
  }
  return $floor
}

# Cut a window for one cell out of the placement blockages that cover it.
proc open_window {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    set density [$blockage getMaxDensity]
    odb::dbBlockage_destroy $blockage
    foreach piece [list [list $bx0 $by0 $bx1 $y0] [list $bx0 $y1 $bx1 $by1] \
        [list $bx0 $y0 $x0 $y1] [list $x1 $y0 $bx1 $y1]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        set new [odb::dbBlockage_create $block $px0 $py0 $px1 $py1]
        if {$density > 0} {
          $new setMaxDensity $density
        }
      }
    }
  }
}

# Clock paths of the macros, built before the tree: the pins that face each
# other across a channel at one height share a buffer fixed in the channel
# between them, because a wire from the band up to a pin at the top of a
# column is too slow to drive the pins, and a buffer at the channel's floor
# drives the wire up the channel. Both are kept from the tree builder, which
# then takes the floor buffer's input as a sink and counts the time behind
# it when it balances the tree.
proc build_macro_clock_paths {channel_master floor_master group_x group_y} {
  set block [ord::get_db_block]
  set channel_master [[ord::get_db] findMaster $channel_master]
  set floor_master [[ord::get_db] findMaster $floor_master]

  set pins {}
  foreach inst [block_macros] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $x $y $iterm [$iterm getNet]]
      }
    }
  }
  set groups {}
  foreach column [cluster_by_index [lsort -integer -index 0 $pins] 0 [dbu $group_x]] {
    foreach group [cluster_by_index [lsort -integer -index 1 $column] 1 [dbu $group_y]] {
      lappend groups $group
    }
  }

  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set count 0
  foreach group $groups {
    set nets [lsort -unique [lmap item $group {lindex $item 3}]]
    if {[llength $nets] > 1} {
      error "clock: macros on different clock nets face one channel"
    }
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set row [row_at $y]
    set row_box [$row getBBox]
    set x [expr {[$row_box xMin] + (($x - [$channel_master getWidth] / 2 - [$row_box xMin]) / $site_width) * $site_width}]
    incr count

    set channel_buffer [odb::dbInst_create $block $channel_master "macro_clock_buffer_$count"]
    set channel_net [odb::dbNet_create $block "macro_clock_$count"]
    $channel_net setSigType CLOCK
    [$channel_buffer findITerm Y] connect $channel_net
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $channel_net
    }
    open_window $x [$row_box yMin] [expr {$x + [$channel_master getWidth]}] [$row_box yMax]
    $channel_buffer setOrient [$row getOrient]
    $channel_buffer setLocation $x [$row_box yMin]
    $channel_buffer setPlacementStatus FIRM

    set floor_buffer [odb::dbInst_create $block $floor_master "macro_clock_floor_$count"]
    set floor_net [odb::dbNet_create $block "macro_clock_floor_${count}_net"]
    $floor_net setSigType CLOCK
    [$floor_buffer findITerm A] connect [lindex $nets 0]
    [$floor_buffer findITerm Y] connect $floor_net
    [$channel_buffer findITerm A] connect $floor_net
    set floor [macro_floor_below $x $y]
    $floor_buffer setLocation $x [expr {$floor - [dbu [expr {$::macro_halo + 1.0}]]}]
    $floor_buffer setPlacementStatus PLACED

    foreach object [list $channel_buffer $floor_buffer $channel_net $floor_net] {
      $object setDoNotTouch 1
    }
    puts [format "clock: %d macro pins on macro_clock_buffer_%d at (%.1f, %.1f)" [llength $group] $count \
      [microns $x] [microns [$row_box yMin]]]
  }
}

# Latency of the macros' clock pins against the registers' mean.
proc report_macro_clock_latency {} {
  set mean [register_mean_latency]
  foreach inst [block_macros] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        puts [format "clock: %s at %.1f ps, registers at %.1f ps on average" [$inst getName] \
          [get_property $pin arrival_max_rise] $mean]
      }
    }
  }
}

# Useful skew for a group of registers, after the tree. Each leaf buffer that
# clocks registers of the group gets a twin beside it, the group's registers
# move to the twins, and every twin gains a delay stage ahead of it until the
# group's mean latency lags the mean of all registers by the offset. Only
# registers on a buffer leaf take part; those behind a clock gate follow
# their gate. Returns the number of stages.
proc delay_register_clocks {label pattern offset stage_master stage_limit} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    # The database escapes the brackets of bus indices.
    if {![regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set leaf [[$iterm getNet] getName]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    dict lappend leaves $leaf $iterm
  }
  if {![dict size $leaves]} {
    error "clock: $label: no register on a buffer leaf matches $pattern"
  }

  set group {}
  set inputs {}
  set count 0
  dict for {leaf iterms} $leaves {
    set driver [[lindex $iterms 0] getNet]
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_buffer [$other getInst]
      }
    }
    set twin [odb::dbInst_create $block [$leaf_buffer getMaster] "${label}_twin_[incr count]"]
    set twin_net [odb::dbNet_create $block "${label}_twin_${count}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    lassign [$leaf_buffer getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $twin_net
      lappend group [get_pins [[$iterm getInst] getName]/CLK]
    }
    lappend inputs [$twin findITerm A]
  }

  set master [[ord::get_db] findMaster $stage_master]
  set stages 0
  estimate_parasitics -placement
  set lag [expr {[group_mean_latency $group] - [register_mean_latency]}]
  while {$lag < $offset && $stages < $stage_limit} {
    incr stages
    set index 0
    foreach input $inputs {
      set stage [odb::dbInst_create $block $master "${label}_stage_[incr index]_$stages"]
      set stage_net [odb::dbNet_create $block "${label}_stage_${index}_${stages}_net"]
      $stage_net setSigType CLOCK
      [$stage findITerm A] connect [$input getNet]
      [$stage findITerm Y] connect $stage_net
      lassign [[$input getInst] getLocation] x y
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      $input disconnect
      $input connect $stage_net
    }
    estimate_parasitics -placement
    set lag [expr {[group_mean_latency $group] - [register_mean_latency]}]
  }
  foreach inst [$block getInsts] {
    if {[string match ${label}_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "clock: %s: %d registers on %d twin leaves, %d delay stages, %.1f ps after the registers' mean" \
    $label [llength $group] $count $stages $lag]
  return $stages
}

proc group_mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
