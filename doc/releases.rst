Releases
========

Each release rests on one run of ``make signoff`` in one piece, on a clean clone of one commit with
an empty build folder, and from release 1.0.1 on the test command ran first in the same clone. The
commits after that one hold the run's records and documents, and any fix that a section names. Each
section gives what the release changed, the run and its record, and the main figures. Setup is the
worst functional slack at SS and hold the worst at FF, both from the whole sign-off of each level.
The IR drop is the worse rail, and "added" is ``make ir-levels`` over both levels. The top has not
been signed off in any release, because its DRC reads the memories inside the partition's GDS as
empty cells (the pending row ``rdm_top:drc:rule/M4.W.3``, with ``make check-memory-pads`` standing
in).

Release 1.8
-----------

Release 1.8 mends one fault of the dispatcher (design review RV-21): a beat that the port takes for
a placed handle whose beats have all been taken is now marked excess from the take on, so it is
dropped for its index wherever it waits, also after the handle's release. The spine was
synthesized and laid out again with release 1.7's flow, and the partition's layout is release
1.7's. The run is the run record "Release 1.8 run", on commit eb49430. ``make signoff THREADS=8
SIGNOFF_THREADS=4`` passed every step (exit 0 after 12,272 s), and the test command through
``.ci/run`` on a clean clone of commit f8f0e4d gave 39 passed, 0 failed in 1,620 s. Both partitions are SIGNOFF PASS,
and both tops SIGNOFF OPEN on the 'tool:' DRC row alone (468 markers, all on memory rails). The
top's hold-repair cells missed their target, 120 against at most 91.

========================================  ======================  ======================
Figure                                    Standard (941 ps)       Fast (842 ps)
========================================  ======================  ======================
setup, partition and top                  +153.6, +144.2 ps       +63.4, +45.2 ps
hold, partition and top                   +6.0, +6.8 ps           +6.0, +6.8 ps
flat timing, setup and hold               +143.3, +6.0 ps         +44.3, +6.0 ps
workload power, partition and top         74.94, 319.12 mW        83.65, 356.12 mW
IR drop, partition, top and added         0.39%, 1.69%, 2.08%     0.44%, 1.89%, 2.32%
worst output edge over the corners        74.4 ps (limit 94.1)    74.4 ps (limit 84.2)
synthesized cells, top                    47,183                  47,183
hold-repair cells, partition and top      685, 120                685, 120
========================================  ======================  ======================

Release 1.7
-----------

Release 1.7 mends one fault of the dispatcher (design review RV-20): a beat that the port takes for
a forced handle before its release is now marked stale from the take on, so it is dropped as
unassigned wherever it waits. The spine was synthesized and laid out again with release 1.6's
flow, and the partition's layout is release 1.6's. The run is the run record "Release 1.7 run", on
commit 851fac3. ``make signoff THREADS=8 SIGNOFF_THREADS=4`` passed every step (exit 0 after
11,548 s), and the test command through ``.ci/run`` on a second clean clone gave 39 passed, 0
failed in 1,206 s. Both partitions are SIGNOFF PASS, and both tops SIGNOFF OPEN on the 'tool:' DRC
row alone (392 markers, all on memory rails).

========================================  ======================  ======================
Figure                                    Standard (941 ps)       Fast (842 ps)
========================================  ======================  ======================
setup, partition and top                  +153.6, +140.4 ps       +63.4, +41.4 ps
hold, partition and top                   +6.0, +7.3 ps           +6.0, +7.3 ps
flat timing, setup and hold               +137.4, +6.0 ps         +38.4, +6.0 ps
workload power, partition and top         74.94, 319.35 mW        83.65, 356.39 mW
IR drop, partition, top and added         0.39%, 1.69%, 2.08%     0.44%, 1.89%, 2.32%
synthesized cells, top                    47,182                  47,182
hold-repair cells, partition and top      685, 86                 685, 86
========================================  ======================  ======================

Release 1.6
-----------

Release 1.6 repairs three faults of the dispatcher against the interface: a forced handle's beats
that waited behind a held beat 0 are now dropped as unassigned, a force lets pass only the beats
present at its arrival, and a handle is released only once the last word of each of its codeblocks
has been taken at a decoder port. The top's SDC has the timer follow the reset synchronizers'
clear arcs and bounds ``rst_n`` to ``ing_ready`` and the decoder valids to one core period again.
The top was laid out again. Its route stage now puts one delay cell at each bus input that is short
of the hold margin, and its ECO can retap the partition branch through one delay buffer. The
partition's layout is release 1.5's, checksum for checksum.

The run is the run record "Release 1.6 run", on commit 972d6b0. ``make signoff THREADS=8
SIGNOFF_THREADS=4`` passed every step in one piece (exit 0 after 11,551 s), and the test command then gave
39 passed and 0 failed in 1,249 s on a clean clone of the same commit. Both partition configurations ended SIGNOFF PASS (28
passed each) and both top configurations SIGNOFF OPEN on the DRC row alone (28 passed each, 392
markers, all on memory rails). A first run of commit 57f0d7b was stopped during the fast top's
sign-off, and its top had 96 hold-repair cells against at most 91, which led to the two flow
changes above.

========================================  ======================  ======================
Figure                                    Standard (941 ps)       Fast (842 ps)
========================================  ======================  ======================
setup, partition and top                  +153.6, +176.2 ps       +63.4, +77.2 ps
top shift setup at SS                     +288.8 ps               +189.8 ps
hold, partition and top                   +6.0, +7.0 ps           +6.0, +7.0 ps
``rst_n`` to the outputs, worst at SS     +244.6 ps               +145.6 ps
workload power, partition and top         74.94, 319.33 mW        83.65, 356.36 mW
worst output edge, sign-off               78.8 ps (limit 94.1)    78.8 ps (limit 84.2)
synthesized cells, partition and top      22,460, 46,266          22,460, 46,266
hold-repair cells, partition and top      685, 88                 685, 88
scan chains, partition and top            12.4, 29.8 mm           12.4, 29.8 mm
SLVT, routed partition and top            7.4%, 6.6%              7.4%, 6.6%
========================================  ======================  ======================

Release 1.5
-----------

Release 1.5 forms the scan chains of both levels by place. A level's flops are cut into bands of
equal count, one chain each, and within a band the chain goes by clock leaf and then by place. The
chains are stitched after placement and again once the tree stands, in place of the reorder that
kept each chain's flops. Scan capture is simulated at both levels on the routed netlists, and the
routed netlists are proved equivalent to the RTL with shift off. The top's route stage leaves the
partition-to-spine hops to the ECO's hold repair. The RTL, outline, floorplan and limits are
release 1.4's, and the README became a short page with this history beside it.

The run is the run record "Release 1.5 run", on commit 21f07f2. The test command gave 39 passed and
0 failed in 741 s, and ``make signoff THREADS=8 SIGNOFF_THREADS=4`` passed every step in one piece
(exit 0 after 6,719 s). Both partition configurations ended SIGNOFF PASS (28 passed each) and both
top configurations SIGNOFF OPEN on the DRC row alone (28 passed each, 184 markers, all on memory
rails). The partition's hold-repair cells met their target, and their pending row was removed.

========================================  ======================  ======================
Figure                                    Standard (941 ps)       Fast (842 ps)
========================================  ======================  ======================
setup, partition and top                  +153.6, +160.4 ps       +63.4, +61.4 ps
top shift setup at SS                     +235.7 ps               +136.7 ps
hold, partition and top                   +6.0, +6.4 ps           +6.0, +6.4 ps
flat timing, setup at SS and hold at FF   +160.4, +6.0 ps         +61.4, +6.0 ps
IR drop, partition, top and added         0.39%, 1.69%, 2.08%     0.44%, 1.89%, 2.32%
workload power, partition and top         74.94, 318.82 mW        83.65, 355.80 mW
worst output edge, flow's extraction      68.3 ps (limit 94.1)    68.3 ps (limit 84.2)
worst clock-tree pin, partition and top   54.8, 50.7 ps           54.8, 50.7 ps
synthesized cells, partition and top      22,460, 46,853          22,460, 46,853
hold-repair cells, partition and top      685, 70                 685, 70
scan chains, partition and top            12.4, 30.0 mm           12.4, 30.0 mm
partition routed signal wire              172.1 mm                172.1 mm
SLVT, routed partition and top            7.4%, 3.8%              7.4%, 3.8%
========================================  ======================  ======================

Release 1.4
-----------

Release 1.4 adds the fast speed grade. The RTL frozen for release 1.3 is closed at 1.1875 GHz (842
ps) and signed off on one layout at both grades, the standard grade at 1.0625 GHz (941 ps) by
``rdm_part`` and ``rdm_top`` and the fast grade by ``rdm_part_fast`` and ``rdm_top_fast``. Every
SDC takes the core period from ``RDM_GRADE``. Synthesis and setup repair work at the fast period,
the partition's memory clock buffers are BUFx16f, both clock trees are built to 60 ps at every pin,
and each bus output's BUFx24 is fixed at the spine row's end on its pin's M6 track instead of being
rerouted. New own checks cover the insertion delay, the tree slews, the hop gap and the output
edges.

The run is the run record "Release 1.4 run", on commit 64513e0. The test command gave 38 passed and
0 failed in 699 s, and ``make signoff THREADS=8 SIGNOFF_THREADS=4`` exited 1 after 6,021 s on its
``exceptions-top`` step alone. Commit fec24a4 fixed that script, and the step then passed on the
run's routed top (52 exceptions, 5,984 endpoints). The whole run was not repeated. Both partition
configurations ended SIGNOFF PASS (28 passed each) and both top configurations SIGNOFF OPEN on the
DRC row alone (28 passed each, 184 markers, all on memory rails). The partition's hold-repair cells
missed their target of 846 and stand on the pending list as ``hold-trace:rdm_part``.

========================================  ======================  ======================
Figure                                    Standard (941 ps)       Fast (842 ps)
========================================  ======================  ======================
setup, partition and top                  +87.3, +162.8 ps        +37.8, +63.8 ps
top shift setup at SS                     +287.8 ps               +188.8 ps
hold, partition and top                   +5.9, +6.6 ps           +5.9, +6.6 ps
flat timing, setup at SS and hold at FF   +153.2, +5.8 ps         +54.2, +5.8 ps
IR drop, partition, top and added         0.37%, 1.71%, 2.08%     0.41%, 1.91%, 2.32%
workload power, partition and top         76.02, 323.16 mW        84.85, 360.61 mW
worst output edge, sign-off               73.8 ps (limit 94.1)    73.8 ps (limit 84.2)
worst clock-tree pin, partition and top   56.2, 47.9 ps           56.2, 47.9 ps
own cells, partition and top              22,451, 46,819          22,451, 46,819
hold-repair cells, partition and top      922 (missed), 50        922 (missed), 50
SLVT, partition and top                   6.9%, 5.5%              6.9%, 5.5%
========================================  ======================  ======================

Release 1.3
-----------

Release 1.3 rebuilds every layer of both levels. Revision 02 of the spine (``ID`` reads
0x5244_4D02, and a ``STALL_LIMIT`` of 0 turns the stall timer off) moves from metal into the RTL,
bench and model. Both clock trees are built from named LVT and SLVT cells to the specification's
section "Clock tree", reviewed first as rows CT-1 to CT-10 of the design review. The spare cells go
into the rows after global placement, setup repair aims at each level's target, and the top's ECO
reroutes fewer bus outputs.

The run is the run record "Release 1.3 run", on commit ea45207. The test command gave 31 passed and
0 failed in 516 s, and ``make signoff THREADS=8 SIGNOFF_THREADS=6`` exited 0 after 3,474 s.
``rdm_part`` ended SIGNOFF PASS (28 passed) and ``rdm_top`` SIGNOFF OPEN on the DRC row alone (28
passed, 392 markers, all on memory rails).

========================================  ======================  ======================
Figure                                    rdm_part                rdm_top
========================================  ======================  ======================
setup (shift)                             +80.5 ps                +95.6 ps (+258.1 ps)
hold                                      +7.2 ps                 +6.1 ps
IR drop                                   0.44%                   1.71%, 2.15% added
workload power                            75.71 mW                321.63 mW
worst output edge, sign-off               n/a                     83.9 ps
insertion delay at SS                     149.1 ps                n/a
own cells                                 22,530                  45,863
hold-repair cells                         797                     47
========================================  ======================  ======================

Release 1.2.1
-------------

Release 1.2.1 adds revision 02 of the top as a change of function made in metal alone on release
1.2's base layers, from 24 spare cells, with only the nets whose pins changed routed again. It
needs new masks for M1 to M7 and V1 to V6 and keeps every cell, the placement checksum, the clock
tree and the supply layers. Revision 01 and the partition are release 1.2's. The interface's
sections "Stall timer" and "Revisions" give the change.

The run is the run record "Release 1.2.1 run", on commit 9fdc33d. The test command gave 34 passed
and 0 failed in 1,303 s, and ``make signoff THREADS=8 SIGNOFF_THREADS=6`` exited 0 after 6,667 s.
Once revision 02's mutants were started with the builds, the test command on commit 735b78d took
856 s (34 passed, 0 failed). ``rdm_part`` ended SIGNOFF PASS (28 passed), and revision 01
(``rdm_top``) and revision 02 (``rdm_top_eco``) SIGNOFF OPEN on their DRC rows alone (28 and 29
passed, 392 markers each, all on memory rails). Every other check of revision 02 passed, ``frozen``
and ``equiv`` among them.

========================================  ======================  ======================
Figure                                    Revision 01             Revision 02
========================================  ======================  ======================
top setup (shift)                         +79.9 ps (+207.3 ps)    +32.0 ps (+160.3 ps)
top hold                                  +7.2 ps                 +7.2 ps
cells added, removed, moved, resized      n/a                     0, 0, 0, 0
nets rerouted                             n/a                     59 (24 new)
spares used                               n/a                     24
IR drop added                             2.46%                   2.46%
top workload power                        324.77 mW               324.77 mW
========================================  ======================  ======================

The head no longer holds revision 02's patches, metal stage or sign-off configuration. Release
1.2.1 is rebuilt from its own tree, where ``make signoff`` rebuilds the base, makes revision 02 on
the routed top and signs off the partition and both revisions:

.. code-block:: sh

   git worktree add ../rel121 aae7afe
   cd ../rel121
   make signoff

Release 1.2
-----------

Release 1.2 puts spare cells into the base layers of both levels (the specification's section
"Spare cells"), so that a later change of function can be made in metal alone. In this release they
were fixed on the rows before global placement. The last hold repair of each level is an ECO on
extracted wires with a 7 ps margin, the partitions' bands keep all their M6 tracks for the buses,
and the ECO reroutes a bus output from thresholds set by the measured ratio of the sign-off's edges
to the flow's. ``make base-layout BASE_COMMIT=60c833a``, with ``BASE_SUMS`` naming a copy of that
commit's checksums, rebuilds its base layout and compares both GDS with them.

The run is the run record "Release 1.2 run", on commit 60c833a. The test command gave 27 passed and
0 failed in 1,766 s, and ``make signoff THREADS=8 SIGNOFF_THREADS=6`` exited 0 after 2,961 s.
``rdm_part`` ended SIGNOFF PASS (28 passed) and ``rdm_top`` SIGNOFF OPEN on the DRC row alone (28
passed, 392 markers, all on memory rails).

========================================  ======================  ======================
Figure                                    rdm_part                rdm_top
========================================  ======================  ======================
setup (shift)                             +24.9 ps                +79.9 ps (+207.3 ps)
hold                                      +7.4 ps                 +7.2 ps
IR drop                                   0.74%                   1.72%, 2.46% added
workload power                            76.36 mW                324.77 mW
worst output edge, sign-off               n/a                     85.2 ps
own cells                                 22,530                  45,829
spare cells (clusters)                    475 (25)                912 (48)
hold-repair cells                         846                     91
========================================  ======================  ======================

Release 1.1
-----------

Release 1.1 recovers the hold-repair cells of both levels. ``make hold-trace`` followed every hold
cell of release 1.0.1 to the endpoint that it delays, and the flow was fixed at each cause. Hold
repair may use the kit's delay cells, it leaves endpoints that meet the margin alone, each stage's
margin comes from the measured gap to the sign-off's parasitics, and the spine's scan chains are
reordered by clock leaf. The RTL, constraints and limits are unchanged.

The run is the run record "Release 1.1 run", on commit 9038217. The test command gave 25 passed and
0 failed in 1,605 s, and ``make signoff THREADS=8 SIGNOFF_THREADS=6`` exited 0 after 2,687 s.
``rdm_part`` ended SIGNOFF PASS (28 passed) and ``rdm_top`` SIGNOFF OPEN on the DRC row alone (28
passed, 392 markers, all on memory rails).

========================================  ======================  ======================
Figure                                    rdm_part                rdm_top
========================================  ======================  ======================
setup (shift)                             +43.9 ps                +58.1 ps (+196.0 ps)
hold                                      +5.2 ps                 +3.6 ps
IR drop                                   0.48%                   1.71%, 2.19% added
workload power                            75.82 mW                322.42 mW
worst output edge, sign-off               n/a                     84.4 ps
own cells                                 22,530                  45,829
hold-repair cells (release 1.0.1)         798 (3,293)             96 (7,582)
placed cells (release 1.0.1)              27,716 (30,224)         50,969 (58,683)
========================================  ======================  ======================

The figures in brackets come from the same trace on the databases of the Release 1.0.1 run, which
the record gives as the state before the fixes.

Release 1.0.1
-------------

Release 1.0.1 takes in the corrected limits, which give ``hresetn`` the AHB-Lite input delay in
functional mode, so both ``sdc`` rows of release 1.0 left the pending list. The surviving mutants
of release 1.0 and of a second seed are answered by tests or proofs, and every output of the top is
limited to a tenth of the core period, which the flow meets with a BUFx24 in LVT on each bus
output. The RTL is unchanged since 540266e.

The run is the run record "Release 1.0.1 run", on commit f1e2a60. The test command gave 24 passed
and 0 failed in 1,664 s, and ``make signoff THREADS=8 SIGNOFF_THREADS=6`` exited 0 after 2,582 s.
``rdm_part`` ended SIGNOFF PASS (28 passed) and ``rdm_top`` SIGNOFF OPEN on the DRC row alone (28
passed, 392 markers, all on memory rails).

========================================  ======================  ======================
Figure                                    rdm_part                rdm_top
========================================  ======================  ======================
setup (shift)                             +42.5 ps                +55.0 ps (+187.0 ps)
hold                                      +16.3 ps                +17.7 ps
IR drop                                   0.50%                   1.71%, 2.21% added
workload power                            76.0 mW                 324.0 mW
worst output edge, sign-off               n/a                     85.5 ps
own cells                                 22,530                  45,829
mutants caught, all and control           100%, 80%               93.3%, 80%
========================================  ======================  ======================

Release 1.0
-----------

Release 1.0 freezes the RTL at commit 540266e and fixes both outlines (partition 109.458 x 109.890
um, die 296.352 x 231.930 um). ``hresetn`` is timed as a bus input, every timing exception's
endpoints are tabulated by ``make exceptions-top``, and the router's crosstalk repair at the top,
which had added 6,246 buffers for no limit, is turned off.

The run is the run record "Release run: RTL freeze and make signoff", on commit 77fdbaa. ``make
signoff THREADS=8 SIGNOFF_THREADS=6`` ran in one piece in 4,058 s. ``rdm_part`` ended SIGNOFF PASS
(27 passed). ``rdm_top`` ended SIGNOFF OPEN (26 passed) on the DRC row (392 markers, all on memory
rails) and on ``rdm_top:sdc:input_delay/func``, because the limits of that time gave the AHB-Lite
input delay to the ``ahb_*`` ports only and not to ``hresetn``.

========================================  ======================  ======================
Figure                                    rdm_part                rdm_top
========================================  ======================  ======================
setup (shift)                             +42.5 ps                +50.7 ps (+160.1 ps)
hold                                      +16.3 ps                +18.3 ps
IR drop                                   0.50%                   1.71%, 2.21% added
top workload power                        n/a                     323.4 mW
synthesized own cells                     22,542                  45,848
mutants caught, all and control           93.3%, 75%              93.3%, 75%
========================================  ======================  ======================
