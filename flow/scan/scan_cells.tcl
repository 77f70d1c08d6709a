# Plain flops and their scan twins
#
# ASAP7 has a scan flop only with QN (SDFHx1..x4), so only DFFHQN flops map
# one to one. Any other sequential master is left for the caller to report.

proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_twin_area {master} {
  set twin_name [scan_twin_name [$master getName]]
  if {$twin_name ne ""} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  return [expr {[$master getWidth] * [$master getHeight]}]
}
