# rdm_part, functional mode (ps, fF)

# clock: the period is the speed grade's (specification, "Speed grades")
source [file join [file dirname [file normalize [info script]]] speed_grade.tcl]
set period $core_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Functional use holds scan shift off, which also leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional use.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so their own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_32x46}]

# drive and load, as from and to a spine register next to the pin
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every partition port is registered in the spine, so each side of a hop gets half the period.
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# beats
set beat_in [get_ports {beat_valid beat_llr[*] beat_ctx[*] beat_lane[*] beat_force beat_gen}]
set_input_delay {*}$outside -max $budget $beat_in
set_input_delay {*}$outside -min 0 $beat_in
set_output_delay {*}$outside -max $budget [get_ports beat_credit]
set_output_delay {*}$outside -min 0 [get_ports beat_credit]

# descriptors
set desc_in [get_ports {desc_valid desc_ctx[*] desc_data[*]}]
set_input_delay {*}$outside -max $budget $desc_in
set_input_delay {*}$outside -min 0 $desc_in

# drain
set drain_in [get_ports {drain_req_valid drain_req_ctx[*] drain_credit}]
set drain_out [get_ports {drain_valid drain_data[*] drain_last}]
set_input_delay {*}$outside -max $budget $drain_in
set_input_delay {*}$outside -min 0 $drain_in
set_output_delay {*}$outside -max $budget $drain_out
set_output_delay {*}$outside -min 0 $drain_out

# completion and free contexts
set status_out [get_ports {done_valid done_ctx[*] free_valid free_ctx[*]}]
set_output_delay {*}$outside -max $budget $status_out
set_output_delay {*}$outside -min 0 $status_out

# reset, already synchronous from the spine's reset register
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains, idle in functional use but wired to spine registers like any other port
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
