# Clock tree and post-tree timing repair of a placed level

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/clock.tcl
source $::env(BLOCK_SETTINGS)
# Options of the tree builder that the tools include adds
set cts_tool_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]

read_db $::env(BUILD_DIR)/place.odb
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
# Clock wires are estimated on their own layer, not at the platform's
# average, which is more than twice the resistance of M5.
set_wire_rc -clock -layer $clock_wire_layer
set flow_sdc [filtered_sdc $::env(SDC_FILE) $::env(BUILD_DIR)/flow.sdc set_case_analysis $flow_free_ports]
read_sdc [clock_sdc $flow_sdc $::env(BUILD_DIR)/clock.sdc]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* TAPCELL* FILLER* DECAP*}

# tree
# The tree builder would put a clock gate near the root with a subtree
# below it, so a gate behind an input port is split into copies, each
# driving a group of registers at the leaves. The SRAMs get clock buffers
# of their own in the channels, which the tree builder balances as sinks.
split_port_gates ICG* $cts_gate_master $cts_gate_sinks
build_macro_clock_paths $cts_macro_buffer $cts_floor_buffer 30.0 10.0
detailed_placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tool_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_macro_clock_latency
foreach {label pattern offset} $late_registers {
  delay_register_clocks $label $pattern $offset $clock_delay_buffer $clock_chain_limit
}
detailed_placement

# timing after the tree
estimate_parasitics -placement
read_flow_sdc $flow_sdc 1
estimate_parasitics -placement
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
report_clock_skew > $report_dir/cts_skew.rpt
puts "timing: tree built, before repair"
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew >> $report_dir/cts_skew.rpt
report_clock_latency > $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
puts "timing: cts, corners $corner_names"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_utilization cts

# supplies of the gate copies and clock buffers made above
global_connect

save_stage cts
