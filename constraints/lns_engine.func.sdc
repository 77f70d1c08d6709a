# lns_engine, functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk_core -period 711.111 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 21 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# mode
# Scan is off in the functional mode, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode opens every clock gate, so it is held low outside test.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The pool SRAMs have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set reg_arrival [at_mean_arrival clk_reg]

# ingress channels, from the parser at the west edge
set ingress_inputs [get_ports {ing*_valid ing*_hdr* ing*_meta*}]
set_input_delay {*}$core_arrival -max 285 $ingress_inputs
set_input_delay {*}$core_arrival -min 0 $ingress_inputs
set_output_delay {*}$core_arrival -max 285 [get_ports ing*_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports ing*_ready]

# egress channels, to the traffic manager east of the engine
set egress_outputs [get_ports {egr*_valid egr*_hdr* egr*_verdict*}]
set_output_delay {*}$core_arrival -max 355 $egress_outputs
set_output_delay {*}$core_arrival -min 0 $egress_outputs
set_input_delay {*}$core_arrival -max 355 [get_ports egr*_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports egr*_ready]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_arrival -max 1800 $register_inputs
set_input_delay {*}$reg_arrival -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_arrival -max 1800 $register_outputs
set_output_delay {*}$reg_arrival -min 0 $register_outputs

# scan chains: 0 to 18 shift in clk_core, 19 in clk_reg
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 285 [get_ports $core_scan_inputs]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_arrival -max 285 [get_ports $core_scan_outputs]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$reg_arrival -max 1800 [get_ports {scan_in[19]}]
set_input_delay {*}$reg_arrival -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_arrival -max 1800 [get_ports {scan_out[19]}]
set_output_delay {*}$reg_arrival -min 0 [get_ports {scan_out[19]}]

# Functional mode holds scan_en low, so no scan flop selects its scan input
# and nothing from a scan_in port is ever captured. The slices' timing views
# keep the setup arcs of their scan inputs, which cannot show that condition,
# and the wire from the north edge to a south slice's scan input took 180 ps
# more than the port budget. Their setup paths are therefore cut in this
# mode, and hold stays timed, so that the layout's hold repair also covers
# the shift mode's path from the port to a chain's first flop. The sign-off
# equivalence of each netlist with the RTL, in which scan_in is unread, is
# proved with scan_en at 0.
set_false_path -setup -from [get_ports scan_in*]

# The scan_out ports show the last flop of each chain, and the interface
# defines them only in the shift mode, so nothing outside reads them in this
# one. Their setup paths are cut here, as they run from deep inside a slice
# to the north edge. Hold stays timed.
set_false_path -setup -to [get_ports scan_out*]

# register crossing
set register_side [get_cells {u_regport.access_request* u_regport.access_write* u_regport.access_addr* u_regport.access_wdata*}]
# The request level and the held access cross into clk_core. The core reads the
# held access two synchronizer stages after the level, so one core period bounds
# the skew between them.
set_max_delay 711.111 -ignore_clock_latency -from $register_side -to [get_clocks clk_core]
# No hold check applies between the two unrelated clocks.
set_false_path -hold -from $register_side -to [get_clocks clk_core]

set core_side [get_cells {u_regmaster.access_acknowledge* u_regmaster.access_busy* u_regmaster.access_rdata*}]
# The acknowledge and busy levels and the read data cross back into clk_reg.
# The read data is held from before the acknowledge rises until the request
# falls, and is sampled two stages later, so one clk_reg period bounds it.
set_max_delay 4000 -ignore_clock_latency -from $core_side -to [get_clocks clk_reg]
# No hold check applies between the two unrelated clocks.
set_false_path -hold -from $core_side -to [get_clocks clk_reg]

# raw resets
# The raw core reset is asynchronous and reaches only the first stage of its
# synchronizer, which one clk_core period bounds.
set_max_delay 711.111 -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_core_n]
# The raw register-domain reset likewise, bounded by one clk_reg period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_reg_n]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_reg_n]
