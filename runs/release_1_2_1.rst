Release 1.2.1 run
=================

Release 1.2.1 makes revision 02 of the spine, a change of function, in metal alone on release
1.2's base layers, and traces the partition's clock tree of that base. Revision 02 reads ID
0x5244_4D02 and turns the stall timer off with a ``STALL_LIMIT`` of 0 (the interface's sections
"Stall timer" and "Revisions"). The RTL (540266e), the locked testbench and model, every base
script and setting and every limit of the specification are unchanged. Revision 02's RTL, bench
and model are the patches of ``eco/``.

The run was a clean clone of commit 9fdc33d beside the project, with an empty build folder. It ran
the README's test command (``bash scripts/ci.sh``, 34 passed, 0 failed, 1,303 s), and then ``make signoff THREADS=8
SIGNOFF_THREADS=6`` in one piece (exit 0, 6,667 s). ``make signoff`` rebuilt both levels of the base,
built revision 02 on the routed top beside the top's sign-off run, signed off all three
configurations with ``--record``, and ran the project's own checks on both revisions of the top.

=====================  ===============================================================================
Configuration          Verdict
=====================  ===============================================================================
``rdm_part``           SIGNOFF PASS, 28 passed
``rdm_top`` (rev 01)   SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row ``rdm_top:drc:rule/M4.W.3``)
``rdm_top_eco``        SIGNOFF OPEN, 29 passed, open ``drc`` (the 'tool:' row
(rev 02)               ``rdm_top_eco:drc:rule/M4.W.3``)
=====================  ===============================================================================

The partition is signed off. Neither revision of the top is, for the same single row as in every
release since 1.0.1: the top's DRC reads the memories inside the partition's GDS as empty cells,
and ``make check-memory-pads`` stands in for that rule, on each revision's own run (392 of 392
markers on memory rails for both, retried unchanged). Every other check of revision 02 passed,
``frozen`` and ``equiv`` among them.

The change and its review
-------------------------

The specification of revision 02 was written first, with revision 01's behaviour beside it, and
the specification's plan for the change ("Revision 02 change") after it. Both went to a reviewer
with no part in them, before the patch. The reviewer simulated the patched RTL on cases of its own,
proved the changed netlist of a trial equal to the patched RTL, and found no fault in the RTL patch
or the netlist change. It found six faults in the plan and the interface text, rows ER-1 to ER-6 of
the design review: the bench patch was missing, a held beat is checked again once its handle is
placed, a force ends the stall only when the freed units give the queue's descriptors their
aligned runs, a force behind a held beat 0 drops the forced handle's later beats, the drop bound
holds only for a non-zero limit, and the plan named the wrong loads for the old hold's buffer.
Each was fixed in the specification, and each has a test in revision 02's bench or a check of
this run.

Revision 02's bench keeps the twelve runs and all of revision 01's checks. The ``errors``,
``force``, ``reset_core`` and ``ahb`` runs add a hold past 65,536 cycles at a limit of 0, writes
of 0, 1 and a non-zero limit during a hold (each drop checked against the model's window, since a
limit reaches the core up to 32 cycles after its write), a 0 written during a timed hold and then
placement, the held beat dropped for its slot once placed, the stall that can't be placed with
its exits (a non-zero limit, a force that makes a group whole, and a force that frees too little),
a force behind a held beat, a core reset during a hold at 0 and the new ID. ``make eco-mutants``
changes the new logic in eleven ways, each killed by the runs named for it.

Points that differ, and the spares that serve them
--------------------------------------------------

``make eco-points`` compares the base's synthesized netlist with revision 02's RTL by an
equivalence proof, which is refuted. In this run it found 216 points that differ and left 15
undecided when its 300 s budget ran out (a trial on 8 threads under the earlier 1,500 s budget gave
230 and 2), and listed the first 16: ``ahb_hrdata[0]``, ``ahb_hrdata[1]`` and the next states of
``u_dispatch.check_high``, ``check_low`` and ``check_llr`` bits. Its witness differs at
``ahb_hrdata[0]`` two frames after a read of ``ID``. Synthesis of revision 02 gave 45,886 cells,
and the sign-off's ``equiv`` proved the changed netlist equal to it, register by register.

No register is added or removed. The points that differ are the two read-data outputs
``ahb_hrdata[0]`` and ``ahb_hrdata[1]`` and the next states of the dispatcher's registers behind
the hold term. The new hold reaches 431 registers and no output in the changed netlist (``make
eco-points``, ``cone.txt``): the check, copy and forward registers, the drop pulses, the command
sequencer, the hold counter, the handle table's fresh flags and the 64 clock-gate enables of its
entries, and the ingest head. Each point's difference is made by the same three new nets:

==========================  =============================================  =====================================
Function                    Spares (cluster, kind, copy)                   Joins
==========================  =============================================  =====================================
limit is 0, first level     ``c43`` nand2 0 and 1, ``c42`` nand2 1 and 0,  QN of ``u_dispatch.stall_limit[15:0]``,
                            ``c47`` nand2 0, ``c39`` nand2 0 and 1,        in pairs
                            ``c38`` nand2 1
second level                ``c43`` nor2 0 and 1, ``c42`` nor2 0,          the pairs
                            ``c39`` nor2 1
third level, and the        ``c41`` nand2 1, ``c38`` nand2 0;              the quads, then the halves
zero (``rev02_limit_zero``) ``c42`` nor2 1
new hold (``rev02_hold``)   ``c38`` aoi21 0, ``c33`` inv 0                 limit zero and ``_016421_``, or
                                                                           ``_016455_``; drives ``remap5609/A``,
                                                                           ``remap6537/B``, ``_068747_/A2``
ID read (``rev02_id_read``) ``c47`` nand2 1, ``c46`` nand2 1, ``c47`` nor2 ``u_regs.read_index[4:0]`` at 0 and
                            1, ``c46`` nand2 0, ``c46`` nor2 0             ``u_regs.read_phase``
read data bits 0 and 1      ``c41`` xor2 0, ``c46`` xor2 0                 ``net5982`` and ``_015281_``, ahead
                                                                           of ``rebuffer6162`` and
                                                                           ``rebuffer4617``
==========================  =============================================  =====================================

That is 24 spares of eight clusters: 13 ``NAND2x1``, 7 ``NOR2x1``, one ``AOI21x1``, one ``INVx2``
and two ``XOR2x2``, in eight clusters between x = 138 and 177 um and y = 163 and 222 um, around
the limit flops, the hold logic and the register file's read data. The timer drop needs no gate: with
the limit at 0 the new hold is set for every held beat 0, which stops the check move and the drop
with it. The hold counter keeps the old hold (``net3746``), so it stops while the limit is 0.

Nets rerouted, and the layers
-----------------------------

The change joined the new gates and moved four loads: ``remap5609/A`` and ``remap6537/B`` from
``_016455_``, ``_068747_/A2`` from ``net3746``, and ``rebuffer6162/A`` and ``rebuffer4617/A`` from
the read-data nets onto the two XOR outputs. The stage routed 36 nets anew: the 24 new nets
(``rev02_*``), the four base nets that lost a load (``_016455_``, ``net3746``, ``net5982`` and
``_015281_``), and the tie nets of the eight clusters. The 23 nets that only gained a load (the 16
outputs of the limit, the five of the read index, the read phase and ``_016421_``) kept their wires
and got a branch. ``make eco-nets`` on the
run's DEFs counts 59 nets whose wiring differs from the base's, 24 of them new, and no net removed.
By the layers their wiring uses: M1, M2 and M3 59 each, M4 45, M5 33, M6 18, M7 10. Detailed routing
left no violation. The picture ``runs/rdm_top_rev02.png`` shows those 59 nets alone over the cells
of the dispatcher and the register file (x 120 to 195 um, y 150 to 235 um), with the partition
``u_part_ne`` at the right.

.. image:: rdm_top_rev02.png
   :width: 600

The frozen check
----------------

The sign-off's ``frozen`` check compared revision 02's routed DEF with the base's
(``build/top/5_eco.def``), keeping ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``, and the wires, vias and fill of V7, M8, V8 and M9: 10 of 10 items
passed with 0 changes each. Its figures, with the configuration's goals:

==================  =====  ===========
Figure              Value  Goal
==================  =====  ===========
``cells_added``     0      at most 0
``cells_removed``   0      at most 0
``cells_moved``     0      at most 0
``cells_resized``   0      at most 0
``nets_rerouted``   59     recorded
==================  =====  ===========

``equiv`` proved the changed netlist equal to the synthesis of revision 02's RTL: 182 of 182
outputs and 14,621 of 14,621 registers' next states, clocks and resets (scan outputs left out, with
``scan_en`` at 0). ``rtl`` matched it with revision 02's RTL, and the bench, gate-level runs (on
the synthesized and the final netlist, from three random starts and all ones), coverage and
mutants passed on revision 02's patched bench and model.

Timing beside revision 01
-------------------------

On the flow's extraction (the ECO stage's reports, both modes at SS and FF):

============================================  ==============  ==============
Path                                          Revision 01     Revision 02
============================================  ==============  ==============
worst setup through the hold term, func SS    +139.8 ps       +16.6 ps
worst setup to ``ahb_hrdata[1:0]``, func SS   +523.7 ps       +411.9 ps
worst hold through the changed nets, func FF  +92.3 ps        +122.0 ps
worst setup, func SS, whole top               +67.6 ps        +16.6 ps
worst hold, func FF, whole top                +7.2 ps         +7.2 ps
worst setup and hold, shift                   +191.1, +7.9    +148.6, +7.9
============================================  ==============  ==============

The new worst path runs from ``u_dispatch.stall_limit[11]`` through the limit-zero tree (four
gates), the AOI21 and the inverter to the clock-gate enable of a handle-table entry. Its spare
gates are x1 cells 10 to 20 um apart, about 70 ps a stage at SS.

In the sign-off:

==========================================  ===========================  ===========================
Figure                                      Revision 01                  Revision 02
==========================================  ===========================  ===========================
setup, func, SS                             +79.9 ps (``u_intake`` to    +32.0 ps (``stall_limit[11]``
                                            ``u_alloc.state``)           to ``g_entry[2]`` gate enable)
hold, func, FF                              +7.2 ps                      +7.2 ps
output setup, shift, SS                     +207.3 ps (``ahb_hrdata[11]``)  +160.3 ps (``ahb_hrdata[1]``)
power, workload                             324.77 mW                    324.77 mW
clock slew, port skew                       27.7 ps, 10.4 ps             27.7 ps, 10.4 ps
IR drop, worst rail                         1.72%                        1.72%
wire length, vias                           420,044 um, 576,630          420,758 um, 576,931
==========================================  ===========================  ===========================

The project's own checks of the top ran on revision 02 into folders of their own (``make
eco-checks``), and each passed:

===============================================  =============================================
Check                                            Revision 02 in this run
===============================================  =============================================
flat timing with the partitions (``flat-timing``)  registers setup +24.8 ps at SS, hold +7.3 ps
                                                 at FF, func and shift pass, as revision 01
hop skew (``hop-skew``)                          within 0.1 ps of revision 01 at every hop
port edges (``port-edges``)                      worst output 73.8 ps and input 105.7 ps at the
                                                 port at SS, as revision 01
bus stages (``bus-latency``)                     pass, drain latency 10 for every partition
scan shift (``scan-shift-top``)                  8 chains pass
IR drop of the levels added (``ir-levels``)      2.39% VDD, 2.46% VSS
DRC markers on memory rails (``check-memory-pads``)  392 of 392
SLVT share (``vt-share``)                        2.4% of the routed top, 0.3% of its synthesis
exceptions (``exceptions-top``)                  52 exceptions, 5,984 endpoints, as revision 01
routed floorplan (``check-top-routed``)          pass
===============================================  =============================================

Revision 02's bench took 20.2 s in Verilator for its twelve runs (``make eco-bench``) and passed in
both simulators, and ``make eco-mutants`` killed 11 of 11 mutants. The sign-off's own draw on
revision 02 caught 93.3% of all mutants and 80% of the control ones, with 99.6% of lines and 99.1%
of branches covered.

Masks
-----

``make eco-layers`` compares the two assembled streams, shape by shape on every layer, and counts
a cell reference that was added, removed or moved against every layer of that cell:

=====  =========  ======================  =====  =========  ======================
Layer  GDS        Shapes added, removed   Layer  GDS        Shapes added, removed
=====  =========  ======================  =====  =========  ======================
M1     19/0       113, 87                 V1     21/0       113, 87
M2     20/0       492, 345                V2     25/0       165, 82
M3     30/0       442, 186                V3     35/0       96, 13
M4     40/0       267, 40                 V4     45/0       71, 12
M5     50/0       208, 36                 V5     55/0       39, 7
M6     60/0       101, 25                 V6     65/0       27, 9
M7     70/0       41, 14
=====  =========  ======================  =====  =========  ======================

No other layer differs, and no cell reference. Revision 02 needs thirteen new masks, M1 to M7 and
V1 to V6, and reuses every mask below M1 and the supply layers V7, M8, V8 and M9. The M1 and V1
changes are the spares' pins and their tie connections, which sit on M1. ``make eco-layers-bad``
fails on a moved cell and on a gate shape, and passes a moved via and wire, in CI. Revision 02's
GDS has the base's placement checksum (``make eco-placement``: e3775915...8d56e, 495,546
references), and its stream checksum is 9d1296bb...10124.

Base checksums
--------------

``make signoff`` rebuilt both levels of the base from this commit with its unchanged stage
scripts, and ``make gds-checksum`` compared both GDS with ``runs/base_checksums.txt``: all four
checksums matched (``rdm_part`` stream de2627b2...39931 and placement 84738867...24749, ``rdm_top``
stream 0bb563ef...f4da4 and placement e3775915...8d56e). Revision 01's sign-off figures equal the
Release 1.2 run's (setup +79.9 ps, hold +7.2 ps, 324.77 mW at the top; +24.9 ps, +7.4 ps, 76.36 mW
in the partition), and so do the base's own checks: 392 of 392 DRC markers on memory rails, IR
drop of the levels added 2.39% and 2.46%, flat timing and hop skew, the spare map and the hold
trace. The clock trace ran on this rebuilt base and gave the same figures as on release 1.2's
(insertion 302.3 ps late at SS at the port registers, 5.42 mV of drop at bank 1's memory clock
buffer).

The partition's clock tree
--------------------------

The trace runs on the base's routed partition (``make clock-trace-part``, in this run on the
rebuilt base) and reads the tree cell by cell. The tree's shape is the same as in release 1.1:
``u_agu.u_advance_gate`` stands right behind the root buffer and gates 1,274 of the 5,980
registers, spread over the west three fifths of the partition, with three buffers behind it. The
tree builder balances gated branches against the rest, and the 30 ps skew bounds require it, so
every register is padded up to that branch's floor. What changed is the cells. The tree stage
names no buffers, and the builder took RVT for all 508 tree cells on release 1.2's placement,
where it had taken LVT and SLVT (245 and 204 of 450) on release 1.1's. Every stage slowed by 10 to
40 ps (the root from 39.7 to 70.6 ps, a branch buffer from 33.5 to 75.4 ps), the branch's floor
rose from 178.4 to 287.3 ps at SS, and the ungated registers went from five to six and seven cells
deep.

The step was isolated by rerunning the tree stage from each release's placed database, which
reproduced each release's tree exactly. Scan reordering runs after the tree and moves only scan
inputs. With the 475 spares deleted just before the tree, and with the tree's timing turned off,
the builder still took RVT on release 1.2's placement and LVT and SLVT on release 1.1's. The pick
follows the placement, which differs between the releases only through the spares placed before
global placement. Which property of it flips the pick was not found.

Its cost, from the trace and the two release runs:

====================================================  ==============  ==============
Figure                                                Release 1.1     Release 1.2
====================================================  ==============  ==============
insertion at the port registers, SS and FF            162.8, 100.7    271.5, 146.3
OCV charged to a pair parting at the root, SS (FF)    22.8 (12.6)     34.4 (17.7)
worst setup at SS, flow's extraction (clock underated) 35.0 (48.1)    15.3 (27.3)
clock power, sign-off                                 3.30 mW         3.53 mW
drop at bank 1's memory clock buffer, sign-off (VSS)  0.48%           0.74%
====================================================  ==============  ==============

Most of the 19 ps of setup that the partition lost is on the data side: with the clock paths
underated, release 1.2 is still 20.8 ps behind release 1.1, and the tree's own share at the worst
path is its 12 ps of OCV. The drop rose because the RVT tree put a leaf buffer 1.6 um beside bank
1's memory clock buffer (9.8 um in release 1.1), which stands 19 um from the nearest M6 strap, and
cell power within 5 um of it rose from 0.041 to 0.071 mW. Of the 0.54 mW of total power that the
partition gained, the clock took 0.23 mW and the longer signal wiring the rest.

The next full-layer release names the tree's cells in the partition's tree stage: the LVT and SLVT
buffers, without the kit's smallest. On a trial from release 1.2's placement (not signed off) that
gave 411 tree cells in six levels, an insertion delay of 179.6 and 110.1 ps at SS and FF, setup
+21.1 ps and hold +7.6 ps on the flow's extraction (+15.3 and +7.5 ps for the base), 684 hold cells
(846), and 3.42 mW of clock power at TT on the timer (3.81). From the offsets between the flow and
the sign-off in both release runs, that is about +30 ps of setup, 3.2 mW of clock power and 0.67%
of drop at sign-off, estimates all. It also leaves 26 endpoints within 30 ps of failing at SS,
against 4. Splitting the advance gate into gates near its register groups would take an estimated
30 to 35 ps more off the insertion, but changes the netlist, and was not tried.

CI time
-------

The test command now runs its steps side by side on the machine's cores, each with its thread count
pinned and after the builds it reads, and the top's equivalence proof has a 300 s budget, which ends
the bad case (a netlist that never proves) at about 270 s instead of 614 s. The proof of a good
netlist takes about 10 s, and a pass is a checked certificate whatever the budget. In this run it
took 1,303 s for 34 steps, against 1,766 s for 27 in the Release 1.2 run. Revision 02's mutants
(594 s) were the last to end: they waited eleven minutes for cores behind the function runs of both
levels, whose longest took 651 s. The commit after the run starts them with the builds. The test
command on a clean clone of commit 735b78d, which holds that change and this record, with an empty
HOME as CI runs it, then gave 34 passed, 0 failed in 856 s, on an otherwise idle machine. Its
longest steps were revision 02's mutants (606 s) and the top's function runs, which ended it.

Tried and dropped
-----------------

- The ``[frozen]`` table first listed the layers that the change may touch (M1 to M7, V1 to V6) as
  its ``layers``. The check keeps the layers it is given, so 13 items failed on the change's own
  wires. ``layers`` now names the layers that must stay, the supply straps' V7, M8, V8 and M9.
- Revision 01's timing on the changed paths was first reported in the change's own session, with
  the base's parasitics read ahead of the routing. That session routed the same connections
  differently and read 11.6 ps of setup at SS, against 16.6 ps without them, so the report moved to
  a session of its own.
- Revision 02's bench first offered the next beat 0 after a core reset together with the beat that
  waited through it, and the coverage build of a trial sign-off took them in the other order and
  failed. The next beat is now offered once the waiting one is taken.

Not run, and weaknesses
-----------------------

- The DRC deck ran on the windows that the sign-off command samples, at every level, as in
  earlier releases. No noise analysis runs at either level, and scan capture is not simulated.
- Revision 02 uses combinational spares only. Clocking a spare flop from the tree, and linking it
  into a scan chain, are untried.
- ``make spare-map`` was not run on revision 02: its check requires every spare input on a tie
  net, which the 24 used spares are not by design. ``make hold-trace`` and ``make hold-gap`` were
  not run on revision 02, which adds no hold cell.
- ``make eco-points`` left 15 points undecided in its 300 s budget, and its tool lists only the
  first 16 of the 216 differing points. The list of registers that the new nets reach is
  structural (431), and the sign-off's ``equiv`` proved every register and output of the changed
  netlist against revision 02.
- The new hold path is the top's worst path on the flow's extraction (16.6 ps at SS, 139.8 ps for
  revision 01's path through the old hold), so revision 02 has less setup margin at the top than
  revision 01. It stays above the partition's worst path in flat timing.
- Revision 02's bench runs seed 1 only. The hold counter's value is seen only through the drop
  time, to within the 32-cycle window in which a limit reaches the core. The force behind a held
  beat is checked by its totals after the held beat moves on, for a codeblock that is not
  segmented, and the specification gives no bound on the cycles from placement to ``ing_ready``
  rising again.
- The partition's clock-tree fix was tried from the base's placement and not signed off, and the
  top was not rebuilt on it. Which property of the placement made the tree builder pick RVT was
  not found, and splitting the advance gate was not tried.
