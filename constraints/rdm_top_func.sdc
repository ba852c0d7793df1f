# rdm_top, functional mode (ps, fF)

# clocks: the core period is the speed grade's (specification, "Speed grades")
source [file join [file dirname [file normalize [info script]]] speed_grade.tcl]
set fabric_period 2500
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Functional use holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
# Test mode off selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# clear arcs
# The timer follows the clear-to-output arcs of the reset synchronizers' flops, which it skips by
# default. The asserted core reset reaches ing_ready, the decoder valids and every register only
# through these arcs, and the bounds below must see those paths.
set ::sta_preset_clear_arcs_enabled 1

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# Every output switches within a tenth of the core period at its pin, at every corner
# (specification, "Port edges").
set_max_transition [expr {$core_period / 10.0}] [all_outputs]

# Crossings and asynchronous inputs are bounded to one core period.
set crossing_bound $core_period

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ingest port, west edge
set ingest_in [get_ports {ing_valid ing_llr* ing_tag*}]
set_input_delay {*}$core -max 380 $ingest_in
set_input_delay {*}$core -min 0 $ingest_in
set_output_delay {*}$core -max 380 [get_ports ing_ready]
set_output_delay {*}$core -min 0 [get_ports ing_ready]

# decoder ports, east edge
set decoder_in [get_ports {dec0_ready dec1_ready}]
set decoder_out [get_ports {dec0_valid dec0_data* dec0_tag* dec1_valid dec1_data* dec1_tag*}]
set_input_delay {*}$core -max 420 $decoder_in
set_input_delay {*}$core -min 0 $decoder_in
set_output_delay {*}$core -max 420 $decoder_out
set_output_delay {*}$core -min 0 $decoder_out

# AHB-Lite, north edge
set bus_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set bus_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max 1250 $bus_in
set_input_delay {*}$fabric -min 0 $bus_in
set_output_delay {*}$fabric -max 1250 $bus_out
set_output_delay {*}$fabric -min 0 $bus_out
# The bus asserts and releases hresetn on an hclk edge. It reaches only hclk registers (the register
# file, the hclk sides of the crossings and hresetn_q), so it has the bus inputs' budget and its hold
# is timed.
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# scan ports
# Chain data is not used in functional mode, so the chain ports have no budget here. They are
# bounded like asynchronous ports.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
# Chain outputs are not read in functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports scan_out*]

# core reset
# rst_n asserts asynchronously at the clear pins of its synchronizers and is released through
# their two flops, so it has no budget. It is bounded to one core period at the synchronizers
# and hold is dropped, as for a crossing. Past them the released reset is timed as a path of its
# own clock from the second flop.
set core_reset_flops [get_cells {u_core_reset.meta* u_core_reset.held* u_core_reset_hclk.meta* u_core_reset_hclk.held*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_flops
set_false_path -hold -from [get_ports rst_n]
# The assertion reaches the registers of both clocks through the clear arc of each synchronizer's
# second flop. Every path from rst_n has the one-period bound, so these paths get it too, although
# the reset lasts at least 32 core cycles and a register that misses the first edge takes it at
# the next.
set core_reset_outputs [get_pins {u_core_reset.held*/QN u_core_reset_hclk.held*/QN}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -through $core_reset_outputs
# ing_ready and the decoder valids fall with the asserted reset through the same clear arc, so that
# no handshake completes at the edge where it is seen. They keep the one-period bound at the pins.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {ing_ready dec0_valid dec1_valid}]

# fabric reset
# hresetn_q, the hclk register of hresetn, clears the clk-domain reset synchronizer asynchronously,
# and the clear is released through its two flops. This is a crossing that starts on chip, so it is
# bounded to one core period at the clear pins and removal is dropped. Test mode is off here, so the
# synchronizer's bypass carries no path from hresetn_q.
set fabric_reset_clears [get_pins {u_fabric_reset_clk.meta*/RESETN u_fabric_reset_clk.held*/RESETN}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells hresetn_q*] -to $fabric_reset_clears
set_false_path -hold -from [get_cells hresetn_q*] -to $fabric_reset_clears
# The assertion goes on through the clear arcs of both flops, to the second flop and to every clk
# register that the fabric reset clears. These paths cross from hclk to clk as well, so they get
# the same bound and no hold check.
set fabric_reset_outputs [get_pins {u_fabric_reset_clk.meta*/QN u_fabric_reset_clk.held*/QN}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells hresetn_q*] -through $fabric_reset_outputs
set_false_path -hold -from [get_cells hresetn_q*] -through $fabric_reset_outputs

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
