# gatesyn script for one level; tools.mk passes the settings in SYNTH_* variables

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set proof_inputs $out/eqcheck/in
file mkdir $proof_inputs

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first because the first sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources; a hardened block stands as its ports alone
set box_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$::env(SYNTH_RTL)

# Registers keep their names, their polarity and their equal twins, because the
# sign-off checks pair them with the RTL's by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $proof_inputs/stages

# netlist and the reference for the equivalence check
write_netlist $out/synth.v
write_reference -findings $proof_inputs/ref.findings $proof_inputs/ref.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt

# instances by threshold flavour, for the SLVT share
set flavours [dict create]
foreach cell [get_cells *] {
  set flavour macro
  regexp {_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> flavour
  dict incr flavours $flavour
}
set report [open $out/flavours.txt w]
set total 0
dict for {flavour count} $flavours {
  incr total $count
}
dict for {flavour count} $flavours {
  puts $report [format "%-6s %8d %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %8d" total $total]
close $report
