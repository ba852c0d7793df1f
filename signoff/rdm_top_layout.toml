# rdm_top: implementation settings shared by both speed grades' configurations (rdm_top.toml and
# rdm_top_fast.toml sign off the same layout), which add the limits, the power sources, the
# partition's sign-off run of their grade and the modes
design = "designs/rdm_top.json"

# routed database after its timing ECO, and the assembled GDS (make eco-top gds-top)
[files]
synth = "$top/synth/synth.v"
def = "$top/5_eco.def"
gds = "$top/rdm_top.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

# the hardened partition, by the routed partition's views and GDS
[[macro]]
name = "rdm_part"
lef = "$top/views/rdm_part.lef"
gds = "build/part/rdm_part.gds"
report = "$part_signoff/report.json"
lib = { slow = "$top/views/rdm_part_SS.lib", typical = "$top/views/rdm_part_TT.lib", fast = "$top/views/rdm_part_FF.lib" }

# The register file answers every transfer as a single word, whatever its burst type, protection
# or lock, and a transfer is marked by htrans[1] alone, since NONSEQ and SEQ are served alike.
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite slave of single word transfers: burst type, protection and lock change nothing, and htrans[1] alone marks a transfer"

# Crossings between clk and hclk, and the asynchronous inputs. The schemes are those of the
# specification's clock and reset sections.
[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.write_gray", "u_desc_fifo.pop_gray", "u_cmd_sync.request_held", "u_cmd_sync.state", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "Gray pointers of the descriptor queue, the command request level and two-bit Gray state, and the status request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.storage"]
to = ["u_desc_fifo.desc_fifo_data"]
reason = "queue words, read two core edges after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_sync.held_opcode", "u_cmd_sync.held_handle", "u_cmd_sync.held_value"]
to = ["u_cmd_sync.cmd_opcode", "u_cmd_sync.cmd_handle", "u_cmd_sync.cmd_value"]
reason = "command payload, held from before the request level toggles until the core side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.snapshot"]
to = ["u_status_sync.shadow"]
reason = "status snapshot, held from before the request level toggles until it is acknowledged"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.held", "u_core_reset_hclk.meta", "u_core_reset_hclk.held"]
reason = "the core reset asserts asynchronously and is released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn_q"]
to = ["u_fabric_reset_clk.meta", "u_fabric_reset_clk.held"]
reason = "the fabric reset, registered on hclk as hresetn_q, clears the core side's reset synchronizer asynchronously and is released through its two flops"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
reason = "scan data is read only in shift mode; in functional mode scan_en holds every scan mux on its functional input"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn_q"]
reason = "test mode passes both resets around their synchronizers; the tester holds rst_n through the shift, and hresetn_q, a flop of the hclk chain, reaches the clear pins of an unscanned synchronizer and the clk registers' functional inputs, which scan_en deselects for the whole shift"

# The sign-off's comparison with the RTL could not pair the next states of these registers, which
# synthesis restructured; make equiv-top proves the synthesized top equal to the RTL, and the
# sign-off's equiv check proves the final netlist equal to the synthesized one.
[[retimed]]
registers = ["u_drain.goes_first*", "u_drain.pick_part*"]
reason = "the drain scheduler's order bits and pick, restructured by synthesis; equal to the RTL by the project's own equivalence proof of the synthesized top (make equiv-top)"
