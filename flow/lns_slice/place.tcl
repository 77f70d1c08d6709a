# lns_slice placement

set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/../common/procs.tcl
source $block_dir/settings.tcl

read_db $::env(BUILD_DIR)/floorplan.odb

# The global placer sees no macro between a channel buffer and its driver, and
# leaves many of them under the wrong channel. Each is put back under the
# column that it feeds, just below the column's floor, before legalization.
proc post_global_placement {} {
  set macros [block_macros]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match channel_buffer_* [$inst getName]]} {
      continue
    }
    set load [lindex [[[$inst findITerm Y] getNet] getITerms] 0]
    if {[$load getInst] eq $inst} {
      set load [lindex [[[$inst findITerm Y] getNet] getITerms] 1]
    }
    set macro [$load getInst]
    set box [$macro getBBox]
    set floor [$box yMin]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        set floor [expr {min($floor, [$other_box yMin])}]
      }
    }
    set inward [dbu [expr {$::macro_halo + 1.0}]]
    set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + $inward : [$box xMin] - $inward - [[$inst getMaster] getWidth]}]
    $inst setLocation $x [expr {$floor - $inward}]
    incr moved
  }
  puts "place: $moved channel buffers moved under their columns"
}

source $block_dir/../common/place.tcl
