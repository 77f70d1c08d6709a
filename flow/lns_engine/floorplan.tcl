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
# The width is two slices and the channel between them. The height follows from
# the aspect ratio, and what the slices leave of it is the spine.
set slice_master [[ord::get_db] findMaster lns_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set die_width [snap_up [expr {2 * $slice_width + $slice_channel + 2 * $die_margin}] $outline_step]
set die_height [snap_up [expr {$die_width / $aspect_ratio}] $die_margin]
set spine_bottom [expr {$die_margin + $slice_height}]
set spine_top [expr {$die_height - $die_margin - $slice_height}]
set spine_height [expr {$spine_top - $spine_bottom}]
if {$spine_height < $min_spine_height} {
  error [format "floorplan: spine of %.1f um is below %.1f um" $spine_height $min_spine_height]
}
lassign [netlist_area] cell_area macro_area
puts [format "outline: die %.3f x %.3f um (%.3f:1), slice %.3f x %.3f um, spine %.3f um, cells %.0f um2 (scan)" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height $spine_height $cell_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# slices
# North slices stand R0 and south ones MX, so that every slice's pin edge faces
# the spine and the lanes keep their west-to-east order.
set east_slice_x [expr {$die_margin + $slice_width + $slice_channel}]
foreach inst [block_macros] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "lns_slice"} {
    continue
  }
  if {![regexp {u_slice(\d+)$} $name -> slice]} {
    error "floorplan: slice $name has no index"
  }
  set x [expr {$slice % 2 == 0 ? $die_margin : $east_slice_x}]
  if {$slice < 2} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $die_margin] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# pool
# Bank s lies next to slice s: banks 0 and 1 in the north row, 2 and 3 in the
# south one. A bank's two macros face each other across a channel, so its
# write and read data meet there, and the rows meet on the spine's centre
# line. The pool stands at the east end, short of the egress pins by the
# room of the egress stages, so that the crossbar's wires to the east slices
# and the west slices' results reach their ends without passing over it.
set pool_master [[ord::get_db] findMaster fakeram7_64x256]
set pool_width [microns [$pool_master getWidth]]
set pool_height [microns [$pool_master getHeight]]
set pair_width [expr {2 * $pool_width + $pool_channel}]
set pool_x [snap_down [expr {$die_width - $die_margin - $egress_room - 2 * $pair_width}] $outline_step]
set pool_centre_y [snap_down [expr {($spine_bottom + $spine_top) / 2}] 0.048]
foreach inst [block_macros] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {![regexp {g_bank\W*(\d+)\W.*u_(low|high)$} $name -> bank half]} {
    error "floorplan: pool macro $name has no bank"
  }
  set x [expr {$pool_x + ($bank % 2) * $pair_width}]
  if {$half eq "low"} {
    set orient MY
  } else {
    set x [expr {$x + $pool_width + $pool_channel}]
    set orient R0
  }
  set y [expr {$bank < 2 ? $pool_centre_y : $pool_centre_y - $pool_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels between slices hold no cells: their row pieces and taps go, and
# a blockage keeps repair and legalization out.
set channel_x0 [dbu [expr {$die_margin + $slice_width}]]
set channel_x1 [dbu $east_slice_x]
set spine_y0 [dbu $spine_bottom]
set spine_y1 [dbu $spine_top]
proc in_slice_channel {box} {
  upvar channel_x0 x0 channel_x1 x1 spine_y0 y0 spine_y1 y1
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && ([$box yMin] >= $y1 || [$box yMax] <= $y0)}]
}
set channel_rows 0
foreach row [[ord::get_db_block] getRows] {
  if {[in_slice_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr channel_rows
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [in_slice_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
puts "floorplan: $channel_rows row pieces removed from the channels between slices"
foreach y_range [list [list $die_margin $spine_bottom] [list $spine_top [expr {$die_height - $die_margin}]]] {
  create_blockage -region [list [expr {$die_margin + $slice_width}] [lindex $y_range 0] $east_slice_x [lindex $y_range 1]]
}
add_short_row_taps $tap_master $tap_distance

# scan flops
source $block_dir/../scan/swap_flops.tcl

# pins
source $block_dir/pins.tcl

# power grid
source $block_dir/pdn.tcl

report_utilization floorplan
save_stage floorplan
