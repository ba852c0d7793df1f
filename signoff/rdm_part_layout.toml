# rdm_part: implementation settings shared by both speed grades' configurations (rdm_part.toml and
# rdm_part_fast.toml sign off the same layout), which add the limits, the modes and the port budgets
# of their grade
design = "designs/rdm_part.json"

# routed database and its GDS (make route-part gds-part)
[files]
synth = "build/part/synth/synth.v"
def = "build/part/4_route.def"
gds = "build/part/rdm_part.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

# shift: the scan ports at 3 ns, the others at half the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "beat_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "done_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "free_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

# The partition's reset arrives already synchronous from the spine, so it has no reset
# synchronizer and no test-mode bypass to feed; the port is kept for the scan interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode selects the reset bypass, which lives in the spine's reset synchronizers; the partition has none"
