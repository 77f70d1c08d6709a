# Swap plain flops for scan flops
#
# Each DFFHQN is rebuilt as its SDFH twin under the same name and at the same
# place. SE joins scan_en. SI is tied to the flop's own QN, which holds its state
# in shift mode, until the chains are stitched by location after placement.

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_term [$block findBTerm scan_en]
if {$scan_enable_term eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_term connect $scan_enable_net
}

set swapped 0
array set left_over {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set twin_name [scan_twin_name $master_name]
  if {$twin_name eq ""} {
    if {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master_name] && ![string match SDFH* $master_name]} {
      incr left_over($master_name)
    }
    continue
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  [$twin findITerm CLK] connect $clock_net
  if {$data_net ne "NULL"} {
    [$twin findITerm D] connect $data_net
  }
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_qn]
  }
  [$twin findITerm QN] connect $output_net
  [$twin findITerm SE] connect $scan_enable_net
  [$twin findITerm SI] connect $output_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $twin setLocation {*}$location
    $twin setOrient $orient
    $twin setPlacementStatus $status
  }
  incr swapped
}

puts "scan: $swapped flops swapped to SDFH"
foreach master_name [lsort [array names left_over]] {
  puts "scan: $left_over($master_name) x $master_name left as they are"
}
set ::scan_flops_left_over [array size left_over]
