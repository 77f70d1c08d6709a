# CI gate on the last database that the flow wrote for a level
#
# Fails on an unconstrained endpoint, an illegal macro, an unconnected supply
# pin, an unrouted net, router violations and negative slack, unless the miss
# is listed in signoff/pending. The make recipe also fails on any constraint
# that matches nothing, from this session's log.

set level $::env(LEVEL)
set database $::env(DATABASE)
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) == 1}]
set pending_file $::env(PENDING)
set ::env(CORNERS) [expr {[info exists ::env(GATE_CORNERS)] ? $::env(GATE_CORNERS) : "slow fast"}]

set checks_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $checks_dir] flow common setup.tcl]

read_db $database
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set failed 0

# pending rows of the project's own checks carry no colon
set listed {}
set pending [open $pending_file r]
foreach line [split [read $pending] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {$key ne "" && ![string match "#*" $key]} {
    lappend listed $key
  }
}
close $pending

proc verdict {name ok detail} {
  set key "$::level-flow-$name"
  if {$ok} {
    puts "GATE PASS $name: $detail"
  } elseif {$key in $::listed} {
    puts "GATE LISTED $name: $detail (pending as $key)"
  } else {
    puts "GATE FAIL $name: $detail"
    incr ::failed
  }
}

# Endpoints that the functional constraints leave untimed go to a list.
# unconstrained.tcl fails on those that the shift constraints leave untimed too.
source $checks_dir/untimed.tcl
set endpoints [untimed_endpoints]
set list_file [open $::env(UNCONSTRAINED_LIST) w]
puts $list_file [join $endpoints "\n"]
close $list_file
puts "GATE NOTE unconstrained: [llength $endpoints] endpoints untimed in the functional mode, written to $::env(UNCONSTRAINED_LIST)"

# macros: placed, inside the core, legal orientation, no overlap
set core [$block getCoreArea]
set macro_faults {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend macro_faults "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros [expr {[llength $macro_faults] == 0}] \
  "[expr {[llength $macro_boxes] / 2}] macros[expr {[llength $macro_faults] ? ": [join [lrange $macro_faults 0 9] {; }]" : ""}]"

# supply pins of every instance joined to a supply net
set loose 0
set loose_examples {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr loose
      if {[llength $loose_examples] < 5} {
        lappend loose_examples "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supplies [expr {$loose == 0}] "$loose supply pins without a supply net [join $loose_examples {, }]"

# unrouted nets, once the level is routed
if {$routed} {
  set unrouted 0
  set unrouted_examples {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {[llength $unrouted_examples] < 5} {
        lappend unrouted_examples [$net getName]
      }
    }
  }
  verdict unrouted [expr {$unrouted == 0}] "$unrouted nets without wires [join $unrouted_examples {, }]"

  set drc_count 0
  if {![file exists $::env(DRC_REPORT)]} {
    verdict drc 0 "no router violation report at $::env(DRC_REPORT)"
  } else {
    set drc [open $::env(DRC_REPORT) r]
    foreach line [split [read $drc] "\n"] {
      if {[regexp {^\s*violation type:} $line]} {
        incr drc_count
      }
    }
    close $drc
    verdict drc [expr {$drc_count == 0}] "$drc_count router violations"
  }
} else {
  puts "GATE SKIP unrouted, drc: $level is not routed by this flow yet"
}

# slack, from the extracted parasitics of each corner where the flow wrote them
set parasitics "placement estimate"
if {$routed} {
  set parasitics "extracted"
  foreach corner $::env(CORNERS) {
    set spef_var SPEF_[string toupper $corner]
    if {![info exists ::env($spef_var)] || ![file exists $::env($spef_var)]} {
      verdict parasitics 0 "no extracted parasitics for the $corner corner"
      set parasitics "placement estimate"
      break
    }
    read_spef -corner $corner $::env($spef_var)
  }
}
if {$parasitics ne "extracted"} {
  estimate_parasitics -placement
}
# Once the tree is built, the clocks are timed as built, and the port budgets
# count from the register nearest the mean clock arrival on these
# parasitics, as sign-off counts them: the constraints are read again, after
# the parasitics, with the tree taken as built. Before this, the gate timed a
# routed level with ideal clocks, and read +40.4 ps at the top of 82a2261
# where sign-off read -0.8 ps.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) == 1} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks"
}
set setup [sta::worst_slack_cmd max]
verdict setup [expr {$setup >= 0}] [format "worst setup slack %.1f ps (%s, %s)" [expr {$setup * 1e12}] $parasitics $clocks]
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) == 1} {
  set hold [sta::worst_slack_cmd min]
  verdict hold [expr {$hold >= 0}] [format "worst hold slack %.1f ps (%s, %s)" [expr {$hold * 1e12}] $parasitics $clocks]
} else {
  puts "GATE SKIP hold: no clock tree yet, so hold is not judged"
}

puts "GATE $level: $failed failed"
if {$failed} {
  exit 1
}
