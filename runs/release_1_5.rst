Release 1.5 run
===============

Release 1.5 forms the scan chains of both levels by place, simulates scan capture at both levels
and proves the routed netlists equivalent to the RTL with shift off. The RTL, the outline, the
floorplan and the limits are release 1.4's, and no limit, uncertainty, OCV figure, margin or port
budget is eased. The RTL frozen for release 1.3 is still this release's.

The run was a clean clone of commit 21f07f2 beside the project, with an empty build folder and an
empty HOME. It ran the README's test command (``bash scripts/ci.sh``, 39 passed, 0 failed, 741 s),
and then ``make signoff THREADS=8 SIGNOFF_THREADS=4`` in one piece, which passed every one of its
steps (exit 0 after 6,719 s). ``--record`` renewed ``runs/signoff.csv`` for all four
configurations, and short excerpts of the four reports are in ``runs/release_1_5_signoff.txt``.
The commits after 21f07f2 hold this record, the documents and the pictures, and change no flow,
constraint, check or RTL file.

==============  ===============================================================================
Configuration   Verdict
==============  ===============================================================================
rdm_part        SIGNOFF PASS, 28 passed
rdm_part_fast   SIGNOFF PASS, 28 passed
rdm_top         SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row ``rdm_top:drc:rule/M4.W.3``)
rdm_top_fast    SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row
                ``rdm_top_fast:drc:rule/M4.W.3``)
==============  ===============================================================================

The partition is signed off at both grades. The top is open at both for the same single row as
in every release since 1.0.1, retried in this run: its DRC reads the memories inside the
partition's GDS as empty cells, and ``make check-memory-pads`` stands in (184 of 184 markers on
memory rails for each top configuration). Every own step of ``make signoff`` passed, among them
``scan-capture-part``, ``scan-capture-top``, ``equiv-part-routed``, ``equiv-top-routed``,
``equiv-routed-bad``, ``scan-hops`` against its new totals, ``hold-trace``, ``flat-timing`` and
``ir-levels`` at both grades, ``clock-slew``, ``clock-trace-top``, ``insertion-check``,
``port-edges`` and ``gds-checksum``, which matched ``runs/base_checksums.txt``. Every target of
release 1.4 holds, and the partition's hold-cell target, missed in release 1.4, is met.

Trace of release 1.4's chains
-----------------------------

``make scan-trace`` walked every chain of release 1.4's layout (the
build of the "Release 1.4 run", commit 64513e0) at the stitch after placement, after the tree and
on the final database. It sorts each hop by kind: a pair of flops kept from the stitch or new, on
one clock leaf or across two, and direct or through a buffer that repair put on the launching
flop's output.

====================================  ====================  ====================
Release 1.4, final database           ``rdm_part``          ``rdm_top``
====================================  ====================  ====================
hops                                  5,976                 14,611
total at the stitch                   191.9 mm (32.1 um)    57.6 mm (3.9 um)
total, final                          135.4 mm (22.7 um)    48.6 mm (3.3 um)
share of the final length in y        86%                   34%
kept stitch pairs                     3,978, 105.5 mm       3,949, 9.0 mm
hops on one leaf                      1,851, 5.9 mm         12,952, 32.6 mm
leaf crossings                        4,125, 129.5 mm       1,659, 15.9 mm
buffered hops                         1,891, 95.1 mm        246, 1.4 mm
chain box, width x height             33 to 52 x 91 to      20 to 41 x 123 to
                                      110 um                225 um
greedy nearest-neighbour order        8.8 mm (1.5 um)       18.0 mm (1.2 um)
====================================  ====================  ====================

Per-hop means are in parentheses. The greedy order is a reference computed by the trace on the
same flops of each chain, between cell centres, and no flow made it.

In the partition the cause was the stitch itself. It sorted both its slices and its strips by x,
so each chain was a vertical band 18 to 36 um wide across the whole block, and within a strip the
flops followed x with y at random, a third of the block's height a hop. The reorder after the tree
kept each chain's flops and only reordered the runs between buffered hops, and since the long hops
had been buffered, two thirds of the stitch pairs stayed and carried 105.5 of the 135.4 mm. The
partition's 5,980 flops stand 0.8 um from their nearest neighbour on average, so the length came
from the order and not from the membership.

At the top the stitch climbed each half-slice by y, and the hops zig-zagged in x across it. The
reorder grouped the flops by leaf but placed the groups by their place in the chain and kept the
stitch order inside each, so a hop on one leaf was 2.5 um and a leaf crossing 9.6 um.

Chains by place
---------------

``flow/scan_chains.tcl`` serves both levels and both stitches. A level's flops are cut into bands
of equal count across the direction of travel, one chain a band, and each band into an outbound
and a return lane, so a chain runs out from its ports and back. Within a lane the flops go by clock
leaf and then by place: a leaf's flops form pieces of at most 12 um along the lane, the pieces are
visited in a serpentine over the lane, and each piece is walked in the shortest of four
serpentines whose columns are about as wide as the flops' spacing. The chains are stitched after
global placement, where every flop still hangs on one clock net, and again once the tree stands,
with their membership taken afresh. Scan inputs that move are disconnected, and the buffers and
delay cells that repair had put on the old hops and that are left without a load are removed
before any repair. The ports, the chain lengths (1,495 flops a partition chain, 4,551 to 4,552 on
chains 4 to 6 and 960 on chain 7) and the order of the partitions' chains through the top are
release 1.4's, and no chain ends on a synchronizer's first stage. The spares stay off the chains.

``make scan-trace`` and ``make scan-hops`` on the final databases, before (Release 1.4 run) and
after (Release 1.5 run):

====================================  ==================  ==================  ==================  ==================
Figure                                ``rdm_part``, 1.4   ``rdm_part``, 1.5   ``rdm_top``, 1.4    ``rdm_top``, 1.5
====================================  ==================  ==================  ==================  ==================
chains' length (target)               135.4 mm            12.4 mm (25)        48.6 mm             30.0 mm (40)
mean and longest hop                  22.7, 118.6 um      2.07, 32.4 um       3.3, 76.0 um        2.05, 60.1 um
hops on one leaf                      1,851, 5.9 mm       5,437, 9.9 mm       12,952, 32.6 mm     12,982, 24.4 mm
leaf crossings                        4,125, 129.5 mm     539, 2.5 mm         1,659, 15.9 mm      1,629, 5.5 mm
buffered hops                         1,891, 95.1 mm      52, 0.2 mm          246, 1.4 mm         105, 0.3 mm
chain box, width x height             33 to 52 x 91 to    99 to 104 x 22 to   20 to 41 x 123 to   21 to 41 x 124 to
                                      110 um              34 um               225 um              225 um
greedy order of the same flops        8.8 mm              7.8 mm              18.0 mm             18.1 mm
====================================  ==================  ==================  ==================  ==================

The greedy order is again only a reference, and it ignores the leaves.

Each partition chain now lies in its own band with no overlap, and nine hops in ten stay on one
leaf. The chains are 1.6 times the greedy reference in the partition and 1.7 times at the top.
The greedy order ignores the leaves and was not tried as a chain order. A hop is the launching
flop's own output net, and the partition's routed signal wire fell with the chains: the sign-off
measured 172.1 mm against 378.1 mm in release 1.4, a fall of 206 mm, of which the chains' own
Manhattan length accounts for 123 mm. The routed partition has 25,795 standard cells against
29,345, and 4,222.0 um2 of cell area against 4,444.6 um2.

Hold cells and the partition-to-spine hops
------------------------------------------

``make hold-trace`` sorts every hold cell of both levels by stage and class:

==========================================  =================  =================  ================  ================
Stage and class                             ``rdm_part``, 1.4  ``rdm_part``, 1.5  ``rdm_top``, 1.4  ``rdm_top``, 1.5
==========================================  =================  =================  ================  ================
tree: memory inputs                         599                622                0                 0
tree: input ports, scan from input ports    68                 7                  3                 3
tree: scan hops                             7                  6                  18                20
tree: ``hclk`` paths, crossings, ports      0                  0                  9                 11
route: scan hops                            153                11                 7                 17
route: memory inputs, input ports           89                 36                 0                 0
route: partition to spine                   0                  0                  0                 5
route: other classes (``hclk`` at the top)  2                  1                  13                12
ECO                                         4                  2                  0                 2
total (target)                              922                685 (846)          50                70 (91)
==========================================  =================  =================  ================  ================

The partition's scan hops took 17 cells against 164. Its input ports took 23 against 109 and its
memory inputs 642 against 643, and the fall on the input ports was not traced to a cause.

The short chains made the partition's outputs faster. With no long scan wire on the port registers'
outputs and a tree 11 ps shorter at FF, the partition's timing view gives ``drain_data[16]`` a clock to
output at FF of 130.3 ps against 167.0 ps in release 1.4. On the first trial build the top's
route stage, which times the partition branch on global routes, read the branch's gap at -14.5 ps
at SS where the extracted wires of the same layout gave -29.7 ps, and put 48 hold cells on
partition outputs (112 in all at the top). The ECO then retapped the branch on extracted wires,
after which every such hop had 28 ps or more at FF with those cells in. A retap at the route stage
on the global routes left the layout as it was (below). The route stage now takes the
partition-to-spine hops out of its hold repair with a hold false path through the partitions'
outputs, read before the repair and lifted straight after it, and the ECO and the sign-off time
them in full. Five hold cells still sit on partition-to-spine hops from the route stage (-2.2 to
+0.2 ps before them). The five are BUFx2 cells from one batch: the setup repair's own hold pass inserted 7 hold buffers before the exception was read, and reading it ahead of the setup repair is the fix, not made in this release. In the run the ECO's retap moved the trunk as on the trial,
the hop gap came out at -3.0 to -2.0 ps at SS and +4.6 to +5.6 ps at FF (bounds -70.5 to +29.5
and -22.0 to +9.0), and the top's hold at FF is +6.4 ps in the sign-off.

Scan capture and equivalence
----------------------------

``make scan-capture-part`` and ``make scan-capture-top`` run on the routed netlists in the
four-state simulator (the specification's "Modes and scan"). With seed 1 the partition compared
5,980 flops and its 9 memories (10 s), and the top 38,525 flops and 36 memories (50 s), with no
mismatch and no X captured. At the top 10 flops were not compared, because the random state puts
an index past the end of an array in ``u_agu`` and the RTL gives X there (a state that reset
never reaches). Its bad inputs, a netlist whose flops of two registers carry each other's names
and one with a flop's D input undriven, fail in CI with mismatches and with an X capture.

``make equiv-part-routed`` and ``make equiv-top-routed`` proved the routed partition and the ECO'd
top equivalent to the RTL with ``scan_en`` at 0, the partitions black boxes at the top, and
``make equiv-routed-bad`` was refuted at the changed output register of each level.

Both grades against release 1.4
-------------------------------

The sign-off's figures, and the project's checks that read them:

==============================================  =================  =================  =================  =================
Figure                                          1.4, standard      1.5, standard      1.4, fast          1.5, fast
==============================================  =================  =================  =================  =================
partition setup at SS                           +87.3 ps           +153.6 ps          +37.8 ps           +63.4 ps
top setup at SS, functional and shift           +162.8, +287.8 ps  +160.4, +235.7 ps  +63.8, +188.8 ps   +61.4, +136.7 ps
partition hold at SS and FF                     +24.3, +5.9 ps     +22.8, +6.0 ps     the same           the same
top hold at SS and FF                           +22.8, +6.6 ps     +25.1, +6.4 ps     the same           the same
flat timing, setup at SS and hold at FF         +153.2, +5.8 ps    +160.4, +6.0 ps    +54.2, +5.8 ps     +61.4, +6.0 ps
workload power, partition                       76.02 mW           74.94 mW           84.85 mW           83.65 mW
workload power, top                             323.16 mW          318.82 mW          360.61 mW          355.80 mW
clock power, partition and top                  3.38, 5.91 mW      2.97, 5.96 mW      3.78, 6.57 mW      3.31, 6.63 mW
IR drop, VSS, partition + top = sum             0.37 + 1.71 =      0.39 + 1.69 =      0.41 + 1.91 =      0.44 + 1.89 =
                                                2.08%              2.08%              2.32%              2.32%
==============================================  =================  =================  =================  =================

The figures that do not depend on the period are one layout's: output edges at SS 68.3 ps worst
(``dec0_data[3]``) and 64.8 ps mean on the flow's extraction, and 76.9 ps worst on the fast top's
sign-off extraction, against 84.2 ps (release 1.4: 66.1 and 73.8 ps); every tree pin within 54.8 ps at SS and 39.7 ps at FF in the partition, and 50.7 and
39.0 ps at the top (``make clock-slew``); partition insertion 143.5 ps at SS and 91.5 ps at FF
(157.2 and 102.7 ps); SLVT 7.4% of the routed partition's cells and 3.8% of the top's (6.9% and
5.5%); drain latency 10 cycles and 7,998 LLRs sustained per 1,000 cycles. The outline,
floorplan and utilization are release 1.4's.

Tried and dropped
-----------------

- A retap of the top's partition branch at the route stage on global routes, ahead of hold repair,
  as the ECO does on extracted wires. The global routes read the gap at -14.5 ps, inside the
  retap's window, so the trunk stayed and the layout came out the same. The extracted wires of the
  same layout read -29.7 ps. It was taken out, and the route stage now leaves the
  partition-to-spine hops to the ECO instead.

Not run or not checked
----------------------

- On the sign-off's extraction only the worst output edge was read (76.9 ps, from its
  ``electrical`` check), not the spread of all 147 as in release 1.4.
- The DRC deck ran on the windows that the sign-off command samples (144 of the top's 720 and
  36 of the partition's 121).
- No noise analysis ran at either level.
- The capture simulation covers one capture edge from one random state a level (seed 1), with
  both clocks pulsed together at the top. It does not time the capture, judge the memories'
  contents, or give fault coverage, and no ATPG patterns exist.
- The memories have typical-only timing views and no layout, so figures through a memory, and
  the power, are estimates.
- The route stage's exclusion of the partition-to-spine hops rests on one layout's gap (-14.5
  ps on global routes, -29.7 ps extracted), and the setup repair's hold pass still runs before
  it (five cells).
