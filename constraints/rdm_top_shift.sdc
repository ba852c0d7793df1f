# rdm_top, scan shift mode (ps, fF)

# clocks, both from the tester at 100 MHz
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Shift mode holds scan enable on for the whole test.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands both resets to the tester past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# clear arcs
# The timer follows the clear-to-output arcs of the reset synchronizers' flops, as in functional
# mode, so that a session that reads this file alone times the same paths from the resets.
set ::sta_preset_clear_arcs_enabled 1

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# Outputs keep the functional limit on their edges, a tenth of the speed grade's core period
# (specification, "Port edges" and "Speed grades").
source [file join [file dirname [file normalize [info script]]] speed_grade.tcl]
set_max_transition [expr {$core_period / 10.0}] [all_outputs]

# Crossings and asynchronous inputs keep the functional bound of one core period.
set crossing_bound $core_period

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan chains, chain 7 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# functional ports
# The tester holds the functional inputs and ignores the functional outputs while it shifts, so
# they have no budget in this mode. They are bounded like asynchronous ports.
set functional_in [get_ports {ing_valid ing_llr* ing_tag* dec0_ready dec1_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $functional_in
set_false_path -hold -from $functional_in
# The tester ignores the functional outputs while it shifts.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {ing_ready dec0_valid dec0_data* dec0_tag* dec1_valid dec1_data* dec1_tag* ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]

# resets
# In test mode rst_n passes its synchronizers and clears the flops directly. It has no budget, so
# it is bounded to one core period and hold is dropped, as for a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# hresetn reaches only hclk registers, hresetn_q among them. Like the bus inputs it has no budget
# in this mode, because the tester holds it through the shift, so it is bounded like them and
# hold is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
# In test mode the clk-domain synchronizer of hresetn passes hresetn_q straight to the clear pins
# of its flops and to the clk registers that it resets. These paths cross from hclk to clk, so they
# are bounded like the other crossings and hold is dropped. The clk registers take the reset through
# their functional input, which scan_en deselects for the whole shift.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells hresetn_q*] -to [get_clocks clk]
set_false_path -hold -from [get_cells hresetn_q*] -to [get_clocks clk]

# crossings from hclk to clk
# Gray-coded write pointer of the descriptor queue: one bit changes per push.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {u_desc_fifo.g_write_sync*.u_sync.meta*}]
set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_desc_fifo.g_write_sync*.u_sync.meta*}]
# A queue word is read two core edges after its pointer arrives, so it is held stable by then.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {u_desc_fifo.desc_fifo_data*}]
set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_desc_fifo.desc_fifo_data*}]
# Command request level into its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {u_cmd_sync.u_request_sync.meta*}]
set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_cmd_sync.u_request_sync.meta*}]
# The command payload is held from before the request until the core side has finished.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {u_cmd_sync.cmd_opcode* u_cmd_sync.cmd_handle* u_cmd_sync.cmd_value*}]
set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_cmd_sync.cmd_opcode* u_cmd_sync.cmd_handle* u_cmd_sync.cmd_value*}]
# Status acknowledge level into its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {u_status_sync.u_acknowledge_sync.meta*}]
set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_status_sync.u_acknowledge_sync.meta*}]

# crossings from clk to hclk
# Gray-coded pop pointer of the descriptor queue.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_desc_fifo.g_pop_sync*.u_sync.meta*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_desc_fifo.g_pop_sync*.u_sync.meta*}]
# Command state, a two-bit Gray code, into its synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_cmd_sync.g_state_sync*.u_sync.meta*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_cmd_sync.g_state_sync*.u_sync.meta*}]
# Status request level into its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_status_sync.u_request_sync.meta*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_status_sync.u_request_sync.meta*}]
# The status snapshot is held from before the request toggles until it is acknowledged.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_status_sync.shadow*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_status_sync.shadow*}]
