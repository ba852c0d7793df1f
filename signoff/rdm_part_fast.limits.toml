# rdm_part at the fast grade: the same partition and outline, its core clock at 1.1875 GHz
kind = "block"
kit = "asap7"

# planned own cells: twice the 22,000-cell estimate
cells = 44000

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

# the partition's share of the 3% static IR-drop budget per rail
[limits]
ir_drop_pct = 1.0

# M6 is the partition's top routing layer, a third of its tracks reserved for the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power estimates for IR, scaled from 1.0625 GHz to 1.1875 GHz and rounded up
[power]
macro_mw.fakeregfile_128x64 = 2.02
macro_mw.fakeram_32x46 = 0.45

# the outline fixed at RTL freeze, 109.458 x 109.890 um
[[goal]]
figure = "die_area_um2"
max = 12030
