# lns_slice, functional mode (times in ps, loads in fF)

# clock
create_clock -name clk_core -period 711.111 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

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
# The session SRAMs have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

# Every input but the scan chains comes from a register of the top, whose
# clock-to-output and wire along the spine the top's own hold check holds to
# at least 50 ps after the slice's mean arrival, through the slice's views.
# Without that share, hold buffers here sat on every path from every top copy,
# while only the two slices beside the crossbar need them.
set top_hold_share 50

# synchronized reset and descriptor port, from the crossbar's output registers
set descriptor_inputs [get_ports {rst_n dsc_valid dsc_kind dsc_lane dsc_bucket* dsc_key* dsc_hdr* dsc_meta*}]
set_input_delay {*}$core_arrival -max 400 [get_ports {dsc_valid dsc_kind dsc_lane dsc_bucket* dsc_key* dsc_hdr* dsc_meta*}]
# The reset's synchronizer drives every slice and the top's own resets, and
# reaches the slice pins with time to spare, while inside the reset fans out
# to every lane. It takes 50 ps of the top's share.
set_input_delay {*}$core_arrival -max 350 [get_ports rst_n]
set_input_delay {*}$core_arrival -min $top_hold_share $descriptor_inputs
set_output_delay {*}$core_arrival -max 400 [get_ports dsc_credit*]
set_output_delay {*}$core_arrival -min 0 [get_ports dsc_credit*]

# result port and pool credits, to and from the pool
set result_inputs [get_ports {res_ready pool_credit}]
# The pool's registers that drive these sit at the spine's edge next to the
# slice pins, while res_ready fans out to every bit of the result register.
# They take 100 ps of the top's share.
set_input_delay {*}$core_arrival -max 300 $result_inputs
set_input_delay {*}$core_arrival -min $top_hold_share $result_inputs
set result_outputs [get_ports {res_valid res_kind* res_hdr* res_verdict* res_lane* res_bucket* res_way* res_ns* res_generation* res_length* res_slot* res_answer* res_reason* res_query res_force}]
set_output_delay {*}$core_arrival -max 400 $result_outputs
set_output_delay {*}$core_arrival -min 0 $result_outputs

# register bus
set register_inputs [get_ports {rbus_valid rbus_write rbus_addr* rbus_wdata*}]
set_input_delay {*}$core_arrival -max 400 $register_inputs
set_input_delay {*}$core_arrival -min $top_hold_share $register_inputs
set register_outputs [get_ports {rbus_done rbus_rdata*}]
set_output_delay {*}$core_arrival -max 400 $register_outputs
set_output_delay {*}$core_arrival -min 0 $register_outputs

# scan chains
set_input_delay {*}$core_arrival -max 400 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 400 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
