# Scan chains stitched by location
#
# SDFH has only QN, so each flop's SI takes the QN of the flop before it and
# every stage inverts the shifted data. The chain order file lists each
# chain's flops from scan_in to scan_out, so that a shift test can predict
# the polarity at every position.

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Port net, created if the port has none.
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Serpentine order of flops: columns left to right, alternately bottom up
# and top down, so that most of the chain's wire runs on the vertical layers,
# which the band has to spare. The column width balances the run along the
# columns against the steps across them, which is about sqrt(2 A / n) for n
# flops over an area A.
proc scan_serpentine {flops min_width} {
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set pitch [expr {max($min_width, sqrt(2.0 * $width * $height / [llength $flops]))}]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set column [expr {int(($x - $x0) / $pitch)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# stitch_scan_chains CLOCK_PORT CHAINS FIRST_INDEX ORDER_FILE
# Takes every SDFH flop clocked from CLOCK_PORT, splits them into CHAINS
# chains of equal length by x, and links each chain in a serpentine from
# scan_in[i] to scan_out[i], i counting from FIRST_INDEX.
proc stitch_scan_chains {clock_port chains first_index order_file} {
  set block [ord::get_db_block]
  set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

  # flops of the clock
  set flops {}
  set other_clock 0
  set synchronizers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[scan_clock_root [$inst findITerm CLK]] ne $clock_port} {
      incr other_clock
      continue
    }
    if {[string match *first_stage* [$inst getName]]} {
      lappend synchronizers $inst
    }
    lappend flops $inst
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan: $count flops on $clock_port for $chains chains"
  }
  puts "scan: $count flops on $clock_port, $other_clock on other clocks, [llength $synchronizers] synchronizer first stages"

  # Flops are sorted by the clock net that reaches them (a clock gate's
  # output or the port) and then by x, so that a chain passes from one
  # gated group to the next only a few times. Neighbours in a chain then
  # share the end of the clock tree, and few shift paths need hold buffers.
  set groups [dict create]
  foreach flop $flops {
    set clock_net [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $clock_net [list [lindex [$flop getLocation] 0] $flop $clock_net]
  }
  set keyed {}
  dict for {clock_net members} $groups {
    set xs [lmap member $members {lindex $member 0}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $members]
  }
  set by_x {}
  foreach group [lsort -integer -index 0 $keyed] {
    foreach item [lsort -integer -index 0 [lindex $group 1]] {
      lappend by_x [lrange $item 1 2]
    }
  }

  set stream [open $order_file w]
  puts $stream "# chain position flop (QN drives the next SI, so each position inverts)"
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set order {}
    set run {}
    set run_net ""
    foreach item [lrange $by_x $start [expr {$end - 1}]] {
      lassign $item flop clock_net
      if {$clock_net ne $run_net && [llength $run]} {
        lappend order {*}[scan_serpentine $run $row_pitch]
        set run {}
      }
      set run_net $clock_net
      lappend run $flop
    }
    lappend order {*}[scan_serpentine $run $row_pitch]
    set start $end

    # The chain ends at whichever of its ends lies nearer its scan_out pin,
    # because the output's budget leaves a long wire less room than the
    # input's.
    set index [expr {$first_index + $chain}]
    set pin [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set distances {}
    foreach flop [list [lindex $order 0] [lindex $order end]] {
      lassign [$flop getLocation] x y
      lappend distances [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
    }
    if {[lindex $distances 0] < [lindex $distances 1]} {
      set order [lreverse $order]
    }

    # A synchronizer's first stage may be anywhere in a chain but at its
    # end, where scan_out would be captured without a second stage.
    set last [lindex $order end]
    if {[lsearch -exact $synchronizers $last] >= 0} {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }

    set previous [scan_port_net "scan_in\[$index\]"]
    set position 0
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $stream "$index $position [$flop getName]"
      incr position
    }

    # The port keeps its driver, which now repeats the chain's last flop.
    set out_net [scan_port_net "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
      [$driver findITerm Y] connect $out_net
      $driver setLocation {*}[$last getLocation]
      $driver setPlacementStatus PLACED
    }
    set driver_input [$driver findITerm A]
    set tie_net [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    } elseif {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $index has [llength $order] flops"
  }
  close $stream
}
