# Trial global route of a placed level, for congestion only

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/procs.tcl
source $::env(BLOCK_SETTINGS)

read_db $::env(BUILD_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/groute_congestion.rpt \
  -guide_file $::env(BUILD_DIR)/groute.guide

estimate_parasitics -global_routing
puts "timing: global route"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/groute_setup.rpt

set summary [open $::env(BUILD_DIR)/groute.rpt w]
puts $summary "global route of $design"
close $summary
