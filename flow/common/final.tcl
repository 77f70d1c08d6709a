# Final outputs of a routed level: parasitics, timing reports, DEF and netlist

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/procs.tcl
source $::env(BLOCK_SETTINGS)

set build_dir $::env(BUILD_DIR)
read_db $build_dir/$::env(STAGE).odb
source $platform_dir/setRC.tcl

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_masters $build_dir/final.v

# parasitics
# The kit has one set of extraction rules, so every corner gets the same
# parasitics, written once more under each corner's name for the hand-off.
extract_as_signoff $build_dir/final.spef
foreach corner $corner_names {
  file copy -force $build_dir/final.spef $build_dir/final_$corner.spef
  read_spef -corner $corner $build_dir/final_$corner.spef
}

set flow_sdc [filtered_sdc $::env(SDC_FILE) $build_dir/flow.sdc set_case_analysis $flow_free_ports]
read_flow_sdc $flow_sdc 1

# reports
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew > $report_dir/final_skew.rpt
foreach corner $corner_names {
  puts "timing: final, corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_utilization final
