# rdm_top at the fast grade: the spine and four rdm_part instances, the core clock at 1.1875 GHz
kind = "block"
kit = "asap7"

# planned own cells of the spine: twice the corrected estimate of 46,000
cells = 92000

# crossings and asynchronous inputs: one core period
[timing]
max_delay_ns = 0.842

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core clock, 1.1875 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.030]

# fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# ingest port, west edge: the equalizer's delay is the same at both grades
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# decoder ports, east edge: the decoders' delay is the same at both grades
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

# AHB-Lite reset, north edge, taken by the register file as a synchronous input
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

# the die fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 68740
