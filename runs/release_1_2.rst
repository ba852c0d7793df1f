Release 1.2 run
===============

Release 1.2 puts spare cells into the base layers of both levels, so that a later change of
function can be made in metal alone, and answers the review of release 1.1: the last hold repair
of each level now runs on extracted wires with a margin over every gap measured so far, the input
edges were traced, the rerouting of coupled bus outputs works from the measured ratio between the
sign-off's edges and the flow's, and the records and documents are in the impersonal voice. The
RTL (540266e), the locked testbench and model, the constraints' budgets and every limit of the
specification are unchanged.

The run was a clean clone of commit 60c833a in a folder beside the project, with an empty build
folder. It ran the README's test command (``bash scripts/ci.sh``, 27 passed, 0 failed, 1,766 s),
and then ``make signoff THREADS=8 SIGNOFF_THREADS=6`` in one piece (exit 0, 2,961 s).
``--record`` renewed ``runs/signoff.csv``.

Three earlier starts were stopped, and the scripts fixed, before this one. The first was stopped
during its test command, when a trial layout's hold gap of 5.6 ps called for the 7 ps ECO margin
below. The next two stopped when their test commands failed: once in the placed partition's own
check, which took the spare flops' tied clock pins for unclocked registers, and once in the
generator of a scan-shift bad case, which could not read a flop without a ``QN`` connection. Both
now take the spares as they are (26 passed and 1 failed in that last test command).

========  ===============================================================================
Level     Verdict
========  ===============================================================================
rdm_part  SIGNOFF PASS, 28 passed
rdm_top   SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row ``rdm_top:drc:rule/M4.W.3``)
========  ===============================================================================

The partition is signed off. The top is not, for the same single row as in releases 1.0.1 and
1.1: its DRC reads the memories inside the partition's GDS as empty cells, and ``make
check-memory-pads`` stands in for that rule (392 of 392 markers on memory rails in this run,
retried unchanged).

Spare cells
-----------

The specification's section "Spare cells" gives the kinds, each with its reason, and the rules.
Each cluster holds 18 spares (two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one each of
``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``XNOR2x2``, ``BUFx4``, ``AND2x2``,
``TIEHIx1`` and ``TIELOx1``, and two ``SDFHx1``) and the ``TIELOx1`` that holds their inputs, all
RVT. The flow places the clusters by query on a grid over the rows before global placement (24 um
in the partition, 20 um in the spine), fixes them and sets them dont_touch. ``make spare-map`` of
the run, on the routed databases:

=============  ========  ======  =========  ======================  ====================
Level          Clusters  Cells   Area       Share of the level's    Farthest cell from a
                                            other cells' area       kind
=============  ========  ======  =========  ======================  ====================
``rdm_part``   25        475     59.0 um2   1.34% of 4,400.7 um2    17.8 um (xnor2)
``rdm_top``    48        912     113.4 um2  1.24% of 9,116.3 um2    13.4 um (tielo)
=============  ========  ======  =========  ======================  ====================

The cells are 18 spares and one tie cell per cluster: in the partition 50 each of inv, nand2,
nor2 and flop and 25 each of the other ten kinds, in the spine 96 and 48, with none used. The
farthest cell from the nearest spare of a kind lies 16.8 to 17.8 um away in the partition, over
the kinds, and 12.7 to 13.4 um in the spine, within the 25 um asked for. Every spare input is on a
tie cell's net and every spare is fixed and dont_touch, which ``make spare-map`` checks.

The spare flops' clock pins are tied. Both choices were taken through the sign-off on trial
layouts of the partition (the scripts of commit 1f0cd58), first with the clock pins tied and then
with each moved onto the nearest leaf of the tree and routed: ``clocks``, ``constrained``,
``crossings``, ``equiv``, ``structure`` and ``slack`` passed either way, with the same items and
notes and no entry for the spares. On the leaves the 50 flops added 50 clock pins, the worst
clock-pin slew at TT rose from 29.3 to 32.7 ps, setup lost 0.08 ps, and 19 of the 50 sat behind
clock gates. The tie keeps the tree as its stage built it.

The outlines are those of release 1.1. The partition's utilization, its cells and memories over its
core in the sign-off, is 57.05% with the spares and 56.56% without (55.86% in release 1.1), and
the spine's, its cells over its core, 54.06% and 53.40% (53.02%).

Base layout and its checksums
-----------------------------

The base layers of the next, metal-only, release are those of this run. They are rebuilt from
commit 60c833a alone, whatever the RTL has become by then: ``make base-layout BASE_COMMIT=60c833a``
exports that commit into ``build/base``, builds both levels to GDS there and compares their
checksums with ``runs/base_checksums.txt``, which holds this run's. ``make gds-checksum`` takes one
checksum over each stream with its dates cleared and one over its cell placements alone (every
cell reference but the vias, with its place and orientation), which a metal-only change must keep.

==========  =========  ==================================================================
Level       Checksum   SHA-256 (``runs/base_checksums.txt``)
==========  =========  ==================================================================
rdm_part    stream     de2627b2f542b4393f7ea085374f2ac52da28e1d839de1b1b64ae32ebec39931
rdm_part    placement  84738867126fc1d82a9fbb78f055cec671d12f07ea1f3507f30cf45f89024749
rdm_top     stream     0bb563ef6b5b3a0c414ec36ed368772388e7cd44c66463c8eb830a6dae4f4da4
rdm_top     placement  e377591583a258a9137e82b6b3717a48282c60fe8463af4dea0bed1af178d56e
==========  =========  ==================================================================

The placement checksums cover 195,418 cell references in the partition's GDS and 495,546 in the
top's, the fillers and taps among them.

After the run, ``make base-layout BASE_COMMIT=60c833a THREADS=8`` (with the fixes of commits
01885a9 and 7ad3cb2 to that target, which made the top in the same call as the partition's views
and so read the placed partition's views) rebuilt both levels from that commit alone in the
project's own folder and gave all four checksums again ("every checksum of
runs/base_checksums.txt matches"). The flow repeats itself for the pinned thread counts, and the
GDS differ only in their dates.

Review findings
---------------

Hold margins
~~~~~~~~~~~~

The partition's last hold repair was at global route, with a 10 ps margin set by one layout's gap.
It now has an ECO stage as the top has: the route stage ends at ``4_2_detail_route`` with the
flow's extraction, and the ECO repairs slews, setup and hold on those wires with every standing
cell locked, routes what changed and writes ``4_route``. Both ECOs keep a 7 ps hold margin, over
the largest gap between the flow's extraction and the sign-off's that has been measured at either
level. That gap was 2.8 ps in release 1.0.1, 4.2 ps in the partition and 3.7 ps at the top in
release 1.1, and 5.6 ps in the partition on the first trial layout of this release, which had
been routed with 5 ps. The partition's route stage, no longer its last repair, keeps 8 ps, as the
top's does. The run's own ``make hold-gap``:

=====================================  ======  =====  =====  =====  ===============  ==========
Level, estimate of the stage           Margin  p99    p99.9  max    Worst hold, FF   Under 5 /
                                                                    (sign-off's      10 ps, FF
                                                                    parasitics)
=====================================  ======  =====  =====  =====  ===============  ==========
partition, placement (tree)            6 ps    7.9    15.4   24.8
partition, global routes (route)       8 ps    10.9   24.9   33.1
partition, flow's extraction (ECO)     7 ps    3.5    4.8    5.5    +7.4 ps          0 / 66
top, placement (tree)                  6 ps    8.7    35.5   37.6
top, flow's extraction (ECO)           7 ps    1.6    2.2    3.0    +6.8 ps          0 / 43
=====================================  ======  =====  =====  =====  ===============  ==========

The gaps are in ps, over the endpoints within 30 ps of zero at FF in functional mode. The ECO's
margin covers the run's largest extraction gap, 5.5 ps, and the whole sign-off ends hold at +7.4
ps in the partition and +7.2 ps at the top at FF (+5.2 and +3.6 ps in release 1.1). The gaps of the
earlier stages run past their margins at the far tail, which the ECO then mends: the partition's
ECO added 2 hold cells and the top's 6.

Input edges
~~~~~~~~~~~

The worst ingest input at SS was ``ing_llr[19]`` at 98.9 ps at the port in release 1.0.1 and
``ing_llr[15]`` at 120.2 ps in release 1.1 (63.8 ps in release 1.0.1). The wire of
``ing_llr[15]`` did not change: 113.14 um from the pin to its single buffer, 113.12 um apart, with
the same five vias and the same first cell at the same place. What changed were its neighbours. In
release 1.0.1 the nearest wires ran three tracks away, and in release 1.1 ``ing_llr[14]`` and
``ing_llr[21]`` ran on the next track on either side for 105 um, so its capacitance in the flow's
extraction rose from 13.3 to 27.5 fF, of which 23.3 fF couples. Over both runs the port's edge is
10.2 ps + 4.03 ps/fF times the net's capacitance, the BUFx4 driver of the SDC. No wire was a
detour, since the first cells stand at the spine's edge and no cell may stand over the partition.

Twice the spacing on the ingest wires from global routing on was the first fix tried. The global
router then took some of them off the band into the channel between the partitions on M4, and the
worst input rose to 134.3 ps at the port and 162.2 ps at its cell (``ing_llr[11]``, on the first
trial layout of this release). The flow now leaves every M6 track of the partitions' bands to the
buses, where it keeps a quarter of each layer back elsewhere, and the wires spread over them. The
inputs of the run, from ``make port-edges`` on the flow's extraction:

================================  =============  =============  ===============================
Input edge at SS                  Release 1.0.1  Release 1.1    Release 1.2
================================  =============  =============  ===============================
worst at the port                 98.9 ps        120.2 ps       105.7 ps (``ing_tag[9]``)
worst at the first cell           107.5 ps       130.4 ps       118.4 ps (``ing_llr[20]``)
``ing_llr[15]`` at the port       63.8 ps        120.2 ps       73.1 ps
worst input hold slack at FF      16.8 ps        3.3 ps         6.5 ps
================================  =============  =============  ===============================

The integration notes give the same figures per bus, with the first cells and their pin
capacitance.

Spaced-rule threshold
~~~~~~~~~~~~~~~~~~~~~

The ratio of the sign-off's edge at a bus output to the flow's was measured for every bus output of
three layouts (the release 1.0.1 and 1.1 layouts and the trial of release 1.1 whose coupled ports
read 113.5 and 106.6 ps), 441 pairs: the flow's timer on the sign-off's own parasitics, which gives
the sign-off's worst ports to 0.1 ps, against the same timer on the flow's extraction. The ratio
is 1.104 at the median and 1.198 at most for a port with no neighbour on the next M6 track, and
reaches 1.345 (``dec0_data[2]``, 112 um beside ``dec0_data[8]`` on that trial) and 1.325 for the
two ports with such a neighbour. The sign-off's extraction lumps a run's coupling at its far end,
which for an output is the port. The ECO now reroutes with twice the spacing a port with a
next-track neighbour over 20 um that reads over 66.6 ps (94.1 / 1.345 / 1.05) and any other port
over 74.8 ps (94.1 / 1.198 / 1.05), so that with a twentieth in hand no port under its threshold
can read over the limit in the sign-off at the measured ratios. The old threshold of three quarters
of the limit also rerouted ports with no neighbour, and such a reroute through a full band can
detour: on two trial layouts of this release, ports rerouted at 71.2 and 70.9 ps came back at 87.4
and 94.1 ps. In the run no bus output passed either threshold, so none was routed again. The worst
output reads 73.8 ps in the flow (``dec1_data[3]``), and the sign-off's worst is 85.2 ps at SS
(``dec0_data[51]``, 71.7 ps in the flow, a ratio of 1.188).

Voice
~~~~~

The run records, documents, README and constraint comments now say what the run, the trace and
the flow did, in the impersonal voice. The locked testbench is as it was.

Found on the way
----------------

- Slews behind the test pins. Both modes hold ``scan_en`` and ``test_mode`` constant, so no slew
  passes into their nets in the flow's timer, and no repair saw them. The sign-off reads them all
  the same, and on the first trial layout of this release 26 pins of the partition's ``scan_en``
  tree read up to 412 ps at SS against the 320 ps limit (an ``INVx1`` driving 21 fF), and 8 pins of
  the top's up to 336 ps. Both ECOs now lift the two constants for their slew repair, and a second
  trial layout passed ``electrical`` at both levels.
- Scan-hop hold cells. With the spares in the rows, the partition's hold cells rose from 798 to
  1,152 on the first trial layout, 413 of them on scan hops. The partition's chains are now
  reordered by clock leaf after the tree with the spine's script, which in release 1.1 had gained
  only 7 cells there, and its route margin is 8 ps: 844 cells on a trial layout and 846 in the run.

Before and after
----------------

===========================================  ============  ============  ============  ============
Figure                                       rdm_part      rdm_part      rdm_top       rdm_top
                                             1.1 run       1.2 run       1.1 run       1.2 run
===========================================  ============  ============  ============  ============
placed cells (the sign-off's count)          27,716        29,504        50,969        51,981
spare cells, of them (spares and ties)       0             475           0             912
cell area                                    4,316.5 um2   4,460.0 um2   9,052.1 um2   9,230.1 um2
utilization with spares (without)            55.86%        57.05%        53.02%        54.06%
                                                           (56.56%)                    (53.40%)
setup WNS at SS, functional (shift)          +43.9 ps      +24.9 ps      +58.1 ps      +79.9 ps
                                             (+4,603 ps)   (+4,597 ps)   (+196.0 ps)   (+207.3 ps)
hold WNS at FF (SS)                          +5.2 ps       +7.4 ps       +3.6 ps       +7.2 ps
                                             (+27.1 ps)    (+20.2 ps)    (+25.5 ps)    (+19.2 ps)
hold-repair cells (tree, route, ECO)         798           846           96            91
                                             (629, 169,    (694, 150,    (77, 16, 3)   (49, 36, 6)
                                             none)         2)
hold endpoints under 5 ps, under 10 ps, FF   0, 47         0, 66         9, 61         0, 43
leakage power                                1.180 mW      1.180 mW      0.035 mW      0.029 mW
workload power                               75.82 mW      76.36 mW      322.42 mW     324.77 mW
static IR drop, VDD and VSS                  0.45%, 0.48%  0.68%, 0.74%  1.70%, 1.71%  1.71%, 1.72%
worst output edge at the pin, SS             n/a           n/a           84.4 ps       85.2 ps
===========================================  ============  ============  ============  ============

The spine's utilization is its cells over the spine's core (17,072.8 um2); the sign-off's own
figure for the top counts the partitions as macros over that core. The leakage and power of the
top are those of its own cells and the partitions' views. Over both levels as placed (four
partitions and the top), the placed cells rose from 161,833 to 169,997, of which 2,812 are spares
and ties and 3,475 hold cells (3,288 in release 1.1). The synthesized cells, 135,949, are
unchanged, since the RTL is.

The partition's setup fell from +43.9 to +24.9 ps. Its worst path is now in the address
generator's walk (``u_agu.s4_walk[1]`` to ``u_agu.s5_in_column[4]``), where release 1.1's was in
the drain's override path; the fixed clusters in the central band and the west logic area moved
the placement. The first trial layout of this release, without the partition's scan reorder and
with its 10 ps route margin, read +34.0 ps. The partition's clock tree also came out deeper: its
insertion delay at SS is 271.5 ps (162.8 ps in release 1.1), since the tree balances every register
to its deepest branch, three buffers behind the address generator's clock gate
(``u_agu.u_advance_gate``). The top's branch takes the partition's clock pins that much earlier,
and the hop means stay 0.3 to 3.4 ps apart at SS. The partition's IR drop rose from 0.48% to 0.74% at the same worst
place, the clock buffer of bank 1 at the north end of its gap, inside the partition's 1.0%; the
cause was not traced.

The whole sign-off's figures of this run, beside those above: clock slew at the register pins at
TT 29.8 ps in the partition and 27.7 ps at the top, port registers' skew 9.4 and 10.4 ps, mutants
100% and 80% in the partition and 93.3% and 80% at the top (bars 85% and 70%), coverage 100% and
99.6% and 99.6% and 99.1% of lines and branches, DRC 0 markers in the partition and the 392 of
the open row at the top, LVS passed at both levels.

The project's own scripts in the same run all passed: the testbench, ``xcheck``, scan shift (4
partition chains of 1,495 flops; top chains 4 x 5,980, 4,551, 2 x 4,552 and 960; the 50 and 96
spare flops on no chain), ``equiv-top``, ``check-top`` and the routed floorplan check, SLVT share
(partition 4.4%, top 2.4% of the routed netlists, against 32%), ``bus-latency`` (drain 10 cycles
for every partition), ``exceptions-top`` (52 exceptions, 5,984 endpoints), ``unit-counts-top``,
``check-memory-pads`` (392 of 392), ``flat-timing`` (registers +24.8 ps setup at SS, +7.3 ps hold
at FF; boundary hold +25.6 ps at FF), ``hop-skew`` (hop means 0.3 to 3.4 ps apart at SS and 5.7 to
11.8 ps at FF), ``ir-levels`` (2.39% and 2.46% against 3%), ``port-edges``, ``handoff`` (22
files), ``hold-trace``, ``hold-gap``, ``spare-map`` and ``gds-checksum``.

Tried and dropped
-----------------

Each on a trial layout of this release, from the top's route stage on:

- Twice the spacing on the ingest wires from global routing on: worst input 134.3 ps at the port
  and 162.2 ps at its cell, with some wires in the channel on M4.
- Twice the spacing on all 220 bus wires from global routing on, with every M6 track of the bands
  free: bus outputs 102.8 ps on average and up to 204.3 ps on the flow's extraction, with many
  wires off the bands.
- Twice the width on all bus wires, the same way: outputs 96.9 ps on average, up to 176.0 ps.
- The ECO's spacing on M6 alone: a rerouted port at 109.3 ps.
- Spare flops clocked from the nearest leaf: every check passed, at the cost given above.

Not run, and weaknesses
-----------------------

- No metal-only change has been made on this base yet, so the spares' use and the ``frozen`` check
  of such a change are untried. The reach of a spare is judged by distance alone, not by the free
  routing around its cluster.
- The spare flops have no clock, and a change that uses one must route its clock pin to a leaf
  with a metal change. The spares' inputs share one tie cell per cluster.
- The ECO margins cover the largest gap seen so far, 5.6 ps on a trial layout and 5.5 ps in this
  run, with 1.4 ps in hand. A later layout can spread further.
- The coupled-port thresholds rest on 441 pairs from three layouts, with two ports that had a
  neighbour on the next track. A port rerouted with the spaced rule is not timed again before the
  sign-off.
- The input edges are not limited by the specification, and the sign-off's extraction reads a
  coupled input slower at its first cell than the flow's.
- The partition's setup slack fell by 19.0 ps, its IR drop rose by 0.26 points and its insertion
  delay by 109 ps at SS, none traced to a single cause beyond the placement that the fixed
  clusters moved.
- As in release 1.1, no noise analysis runs, the DRC windows are sampled, scan capture is not
  simulated, and the window cases of the bench hold their LLR exactly ten cycles.
