# lns_engine floorplan: four slices around the spine, pool macros, taps, pins, grid

set block_dir [file dirname [file normalize [info script]]]
source $block_dir/../common/setup.tcl
source $block_dir/../common/procs.tcl
source $block_dir/../scan/scan_cells.tcl
source $block_dir/settings.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# outline
# The height is two slices and the spine at its least, the width follows from
# the aspect ratio, and whichever of the two the slices bind sets the other.
# Width left over beside the slices goes equally to the west and east ends,
# where it widens the spine's ingress and egress ends.
set slice_master [[ord::get_db] findMaster lns_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set die_height [expr {max(2 * $slice_height + $min_spine_height + 2 * $die_margin,
  (2 * $slice_width + $slice_channel + 2 * $die_margin) / $aspect_ratio)}]
set die_height [snap_up $die_height $die_margin]
set die_width [snap_up [expr {$die_height * $aspect_ratio}] $outline_step]
set end_width [snap_down [expr {($die_width - 2 * $die_margin - 2 * $slice_width - $slice_channel) / 2}] $outline_step]
set west_slice_x [expr {$die_margin + $end_width}]
set spine_bottom [expr {$die_margin + $slice_height}]
set spine_top [expr {$die_height - $die_margin - $slice_height}]
set spine_height [expr {$spine_top - $spine_bottom}]
if {$spine_height < $min_spine_height} {
  error [format "floorplan: spine of %.1f um is below %.1f um" $spine_height $min_spine_height]
}
lassign [netlist_area] cell_area macro_area
puts [format "outline: die %.3f x %.3f um (%.3f:1), slice %.3f x %.3f um, spine %.3f um, ends %.3f um, cells %.0f um2 (scan)" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height $spine_height $end_width $cell_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# slices
# North slices stand R0 and south ones MX, so that every slice's pin edge faces
# the spine and the lanes keep their west-to-east order.
set east_slice_x [expr {$west_slice_x + $slice_width + $slice_channel}]
foreach inst [block_macros] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "lns_slice"} {
    continue
  }
  if {![regexp {u_slice(\d+)$} $name -> slice]} {
    error "floorplan: slice $name has no index"
  }
  set x [expr {$slice % 2 == 0 ? $west_slice_x : $east_slice_x}]
  if {$slice < 2} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $die_margin] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# pool
# The slices cover M1 to M6, so every horizontal wire of the top runs in the
# spine, and a macro closes M2 and M4 over its height. With two macros stacked
# at one x, too few tracks were left for the east-bound descriptors and
# results. The eight macros therefore stand in one row on the spine's centre
# line, one bank's pair after another, and a corridor of about 48 um stays
# open above and below the row at every x. The two macros of a bank face each
# other across a channel, wide enough for their 1,042 pins to leave it, and
# the pairs stand back to back. The row ends short of the east edge by the
# room of the egress stages, whose skid buffers drive the ports.
set pool_master [[ord::get_db] findMaster fakeram7_64x256]
set pool_width [microns [$pool_master getWidth]]
set pool_height [microns [$pool_master getHeight]]
set pair_width [expr {2 * $pool_width + $pool_channel}]
set pool_x [snap_down [expr {$die_width - $die_margin - $egress_room - [llength $pool_columns] * $pair_width}] \
  $outline_step]

# M4 tracks lie 0.048 um apart, 0.012 um up, and the pins sit on them when the
# macro starts on a multiple of the pitch.
set pool_middle [expr {($spine_bottom + $spine_top) / 2}]
foreach inst [block_macros] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {![regexp {g_bank\W*(\d+)\W.*u_(low|high)$} $name -> bank half]} {
    error "floorplan: pool macro $name has no bank"
  }
  set column -1
  foreach banks $pool_columns {
    incr column
    set level [lsearch $banks $bank]
    if {$level >= 0} {
      break
    }
  }
  set x [expr {$pool_x + $column * $pair_width}]
  set y [snap_down [expr {$pool_middle + ([llength $banks] / 2.0 - $level - 1) * $pool_height}] 0.048]
  if {$half eq "low"} {
    set orient MY
  } else {
    set x [expr {$x + $pool_width + $pool_channel}]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: pool from x %.3f to %.3f um in %d columns" \
  $pool_x [expr {$pool_x + [llength $pool_columns] * $pair_width}] [llength $pool_columns]]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels between slices hold no cells: their row pieces and taps go, and
# a blockage keeps repair and legalization out.
#
# The ends beside the slices take cells only near the spine. Placed around the
# slice with the 4.32 um gap, the placer spilled cells up to 180 um along the
# east end, among them 38 near-skid flops of bank 0 in the north-east corner.
# That bank's gated branch then reached 263 ps below its gate, and the tree
# builder, which balances every branch to the deepest, made every register of
# the top about 30 ps later. The layout that passed sign-off kept every cell in
# the ends within 60 um of the spine. The ends beyond end_reach are closed the
# same way as the channels.
set closed_regions {}
foreach y_range [list [list $die_margin $spine_bottom] [list $spine_top [expr {$die_height - $die_margin}]]] {
  lappend closed_regions [list [expr {$west_slice_x + $slice_width}] [lindex $y_range 0] $east_slice_x [lindex $y_range 1]]
}
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set south_reach [snap_down [expr {$spine_bottom - $end_reach}] $row_height]
set north_reach [snap_up [expr {$spine_top + $end_reach}] $row_height]
foreach x_range [list [list $die_margin $west_slice_x] [list [expr {$east_slice_x + $slice_width}] [expr {$die_width - $die_margin}]]] {
  lassign $x_range x0 x1
  lappend closed_regions [list $x0 $die_margin $x1 $south_reach]
  lappend closed_regions [list $x0 $north_reach $x1 [expr {$die_height - $die_margin}]]
}
proc in_closed_region {box regions} {
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMin] >= [dbu $x0] && [$box xMax] <= [dbu $x1] && [$box yMin] >= [dbu $y0] && [$box yMax] <= [dbu $y1]} {
      return 1
    }
  }
  return 0
}
set closed_rows 0
foreach row [[ord::get_db_block] getRows] {
  if {[in_closed_region [$row getBBox] $closed_regions]} {
    odb::dbRow_destroy $row
    incr closed_rows
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [in_closed_region [$inst getBBox] $closed_regions]} {
    odb::dbInst_destroy $inst
  }
}
puts "floorplan: $closed_rows row pieces removed from the channels between slices and the far ends"
foreach region $closed_regions {
  create_blockage -region $region
}
add_short_row_taps $tap_master $tap_distance

# scan flops
source $block_dir/../scan/swap_flops.tcl

# egress stages
# The skid buffer of each egress channel drives its port from its own flops,
# and its clock gates take the port's ready. A gate sees the clock ahead of
# its registers by the depth of its own branch, so the ready must reach it
# from the edge in what the input budget leaves, and its branch must stay
# short. Left to the placer, the skid buffers of the west banks sat near their
# macros, 350 um from their pins, and a placement region for them crowded its
# edge with the buffers that could not enter. Their flops and gates are
# therefore set in place here, in a box at the east end of the spine beside
# the quarter of the edge that carries the channel's pins: each output flop
# with its spare beside it, bit after bit in columns, and the control flops
# and gates in the middle of the box. The pins follow the flops.
set quarter [expr {($spine_top - $spine_bottom) / 4}]
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]
set site_width [$site getWidth]

# Cells set here go to a free stretch of the row nearest to their place, so
# that the taps already in the rows keep theirs, and rows cut back from the
# slices' halo are passed by.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc set_in_row {inst x y} {
  upvar taken taken site_width site_width
  set block [ord::get_db_block]
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax] - [[$inst getMaster] getWidth]} {
      set distance [expr {abs([$box yMin] - [dbu $y])}]
      if {$distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "floorplan: no row at $x $y for [$inst getName]"
  }
  set box [$best getBBox]
  set width [[$inst getMaster] getWidth]
  set left [expr {[$box xMin] + (([dbu $x] - [$box xMin]) / $site_width) * $site_width}]
  set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span x0 x1
      if {$left < $x1 && $left + $width > $x0} {
        set left [expr {[$box xMin] + int(floor(double($x0 - $width - [$box xMin]) / $site_width)) * $site_width}]
        set moved 1
      }
    }
  }
  dict lappend taken [$box yMin] [list $left [expr {$left + $width}]]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
}

set placed_flops 0
foreach channel $egress_order {
  set box_x1 [expr {$die_width - $die_margin - $egress_edge_gap}]
  set box_y1 [expr {$spine_top - [lsearch $egress_order $channel] * $quarter}]
  set prefix [format {u_pool.g_bank\[%d\].u_egress.} $channel]
  set rows_per_column [expr {int(floor(($quarter - $row_height) / ($egress_row_step * $row_height)))}]
  set bits [llength [get_cells "${prefix}u_skid.out_data*"]]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set column [expr {$bit / $rows_per_column}]
    set y [expr {$box_y1 - $row_height - ($bit % $rows_per_column) * $egress_row_step * $row_height}]
    set x [expr {$box_x1 - ($column + 1) * $egress_column_pitch}]
    foreach kind {out spare} offset {0.0 1.4} {
      set cells [get_cells -quiet [format {%su_skid.%s_data\[%d\]$_DFF*} $prefix $kind $bit]]
      if {[llength $cells] != 1} {
        error "floorplan: egress $channel has [llength $cells] $kind flops $bit"
      }
      set inst [$block findInst [get_full_name $cells]]
      set_in_row $inst [expr {$x + $offset}] $y
      incr placed_flops
    }
  }
  set middle_x [expr {$box_x1 - ($bits / $rows_per_column + 1) * $egress_column_pitch / 2}]
  set middle_y [expr {$box_y1 - $quarter / 2}]
  set offset 0.0
  foreach cell [get_cells -quiet "${prefix}ready_seen* ${prefix}u_skid.in_ready* ${prefix}u_skid.*_valid* ${prefix}u_skid.u_*_gate.u_gate"] {
    set_in_row [$block findInst [get_full_name $cell]] [expr {$middle_x + $offset}] $middle_y
    set offset [expr {$offset + 1.5}]
    incr placed_flops
  }
}
puts "floorplan: $placed_flops egress skid flops and gates set beside their pins"

# pins
source $block_dir/pins.tcl

# power grid
source $block_dir/pdn.tcl

report_utilization floorplan
save_stage floorplan
