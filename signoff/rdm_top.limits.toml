# rdm_top: the spine and four rdm_part instances
kind = "block"
kit = "asap7"

# planned own cells of the spine: twice the corrected estimate of 46,000, since the handle
# table, context-owner tables, completion queues and per-partition drain FIFOs are held in flops
cells = 92000

# crossings and asynchronous inputs: one core period
[timing]
max_delay_ns = 0.941

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# ingest port, west edge
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# decoder ports, east edge
[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# AHB-Lite, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# AHB-Lite reset, north edge: released on an hclk edge and taken by the register file as a
# synchronous input, so it carries the bus's input delays in functional mode
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

# scan data in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the top's share of the 3% static IR-drop budget per rail
[limits]
ir_drop_pct = 2.0

# the top routes to M7, and M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained ingest over 64 interleaved codeblocks (N = 512, E = 2,048)
[[goal]]
figure = "bench_ingest_llr_per_kcycle"
min = 6500

# drain latency, drain request to first word at the decoder output register
[[goal]]
figure = "bench_drain_latency_cycles"
max = 13

# die at RTL freeze: the partition outline at 52% placed four times, 10 um channels, the spine
[[goal]]
figure = "die_area_um2"
max = 68740
