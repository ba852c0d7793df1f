Release 1.4 run
===============

Release 1.4 adds a fast speed grade: the same RTL, outline and floorplan, closed at 1.1875 GHz
(842 ps) and signed off on one layout at both grades. The standard grade stays at 1.0625 GHz
(941 ps). The limits of both grades are the specification's, with the fast grade's core period,
crossing bound and the memories' power for the IR analysis scaled to 842 ps, and no limit,
uncertainty, OCV figure, margin or port budget is eased. No RTL changed, so the RTL frozen for
release 1.3 is this release's, at commit 64513e0.

The run was a clean clone of commit 64513e0 beside the project, with an empty build folder. It
ran the README's test command (``bash scripts/ci.sh``, 38 passed, 0 failed, 699 s), and then ``make signoff THREADS=8
SIGNOFF_THREADS=4`` in one piece (exit 1 after 6,021 s, on its own step ``exceptions-top`` alone). ``--record`` renewed ``runs/signoff.csv``
for all four configurations. Short excerpts of the four reports are in
``runs/release_1_4_signoff.txt``.

==============  ===============================================================================
Configuration   Verdict
==============  ===============================================================================
rdm_part        SIGNOFF PASS, 28 passed
rdm_part_fast   SIGNOFF PASS, 28 passed
rdm_top         SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row ``rdm_top:drc:rule/M4.W.3``)
rdm_top_fast    SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row
                ``rdm_top_fast:drc:rule/M4.W.3``)
==============  ===============================================================================

The partition is signed off at both grades. The top is not, at either grade, for the same single
row as in every release since 1.0.1: the top's DRC reads the memories inside the partition's GDS as
empty cells, and ``make check-memory-pads`` stands in for that rule (184 of 184 markers on memory
rails for each configuration in this run, whose windows differ from release 1.3's).

``make signoff`` ended with ``signoff: failed: exceptions-top``, its only failed step. The table
of exceptions reads the top's SDCs a line at a time, and ``info script`` there still named the
table's own script, so the SDCs looked for ``speed_grade.tcl`` in ``flow/top`` and stopped. The
sign-off's own ``exceptions`` check, which reads the SDCs whole, passed in all four runs. Commit
fec24a4 sets ``info script`` to each SDC in that script, and reads the ``[[retimed]]`` entries from
``signoff/rdm_top_layout.toml``, where they now stand. ``make exceptions-top`` and ``make
exceptions-top-bad`` from that commit, on this run's routed top, passed (52 exceptions and 5,984
excepted endpoints over both modes, and each bad input failed for its own reason). The run itself
was not repeated, so the rest of its figures are from commit 64513e0, whose layout and sign-off
that fix does not touch. Every other step passed: ``flat-timing`` and ``ir-levels`` at both grades,
``check-memory-pads`` for both tops, ``hop-skew``, ``port-edges``, ``clock-slew`` and
``clock-slew-bad``, ``clock-trace-part``, ``clock-trace-top`` and ``clock-trace-top-bad``,
``insertion-check``, ``scan-hops``, ``path-classes``, ``gds-checksum``, ``spare-map``,
``clock-gates``, ``vt-share``, ``bus-latency``, ``scan-shift-part``, ``scan-shift-top``,
``hold-trace`` and ``hold-gap``.

One target is missed. The partition's hold-repair cells are 922 against at most 846 (``make
hold-trace``): 599 on memory inputs and 64 on input ports at the tree stage, 153 on scan shift hops
and 45 on input ports at the route stage, and 4 at the ECO, against 692 at the tree stage (646 on
memory inputs), 104 at the route stage and 1 at the ECO in release 1.3. The input ports have the same minimum delay of 0 from the mean arrival at both
grades, and the partition's scan hops are longer on this placement (below), so those two classes
carry the rise. One layout was tried, and the row ``hold-trace:rdm_part`` stands on the pending
list.

Two grades on one set of constraints
------------------------------------

Every SDC of both levels sources ``constraints/speed_grade.tcl``, which sets the core period from
the environment variable ``RDM_GRADE`` and stops on an unset or unknown grade. The partition's port
budgets (half the period), the output edge limit (a tenth of it) and the crossing bound (one
period) are derived from that period in the SDCs, so the grades differ in the period alone. The
sign-off configurations of each grade set ``RDM_GRADE`` in their modes and share each level's
layout settings (``signoff/rdm_part_layout.toml``, ``signoff/rdm_top_layout.toml``). The fast
configurations run the workload with the core clock at 842 ps for power, and the fast top reads the
fast partition's run. make exports ``RDM_GRADE=fast``, so synthesis and every layout stage work at
842 ps. The partition's timing views written at either grade are byte for byte the same, so one
set of views serves both. The test command runs the fast configurations' ``lock`` group and their
``--early`` runs beside the standard ones.

Paths at 842 ps, before and after
---------------------------------

Before any change, release 1.3's layout was read at 842 ps. The sign-off's timing group gave the
partition -18.5 ps at SS (25 endpoints under zero, ``u_agu.o0_d[2]`` to ``u_agu.o1_k[35]``) and the
top -3.4 ps (one endpoint, ``u_dispatch.u_alloc.free_map[103]`` to ``place_ones[22]``), and the
partition's view gave the top's partition clock pins a minimum period of 866.6 ps. ``make
path-classes`` sorts the endpoints by class on the flow's extraction. Before is that layout, after
is this run's (``build/paths/fast``):

============================================  ========  =========  ========  =========
Class                                         Before,   Before,    After,    After,
                                              under 0   worst, ps  under 0   worst, ps
============================================  ========  =========  ========  =========
partition, address generator                  7         -23.4      0         +40.5
partition, bank read to the accumulate step   30        -18.1      0         +52.9
partition, drain read                         23        -10.4      0         +63.0
partition, context table                      2         -9.1       0         +84.3
partition, bank scheduler                     0         +22.9      0         +62.2
partition, writes into the memories           0         +58.0      0         +66.8
partition, input ports                        0         +31.6      0         +35.3
partition, output ports                       0         +69.8      0         +61.9
partition, inside the banks                   0         +71.3      0         +128.3
top, dispatcher                               2         -13.8      0         +59.4
top, ingest to dispatcher                     0         +17.2      0         +65.4
top, ingest and decoder ports                 0         +35.6      0         +82.3
top, drain scheduler                          0         +67.0      0         +55.3
top, hops into the partitions                 0         +139.5     0         +162.5
============================================  ========  =========  ========  =========

Every class closed in the layout, and the RTL is unchanged:

- Synthesis now maps at the grade's period. With the partition's netlist mapped for 842 ps and
  setup repair aiming 30 ps above the 10 ps target at both levels (40 ps, where the partition's
  repair aimed at 40 ps of 941 and the top's at 80), the address generator's multiply-add, the
  drain read's override select, the context table and the dispatcher's allocation were closed by
  sizing and Vt. SLVT stays at 6.9% in the partition and 5.5% at the top of the cells.
- The bank read lost 65 ps to the memory's own clock buffer, a ``BUFx8`` that took 60 ps into the
  bank's two clock pins. A ``BUFx16f`` takes about 40 ps and keeps those pins under 60 ps of slew.
  A trial fed the buffer one tree level higher, which took about 45 ps more off the read (the
  writes into the banks had 74 ps to spare) but loaded the tree's upper nets, whose pins then
  reached 99 ps of slew, so it was dropped.
- The ports, the hops and the feedthroughs had room at 842 ps. The partition's input ports are now
  its closest class, since their budget fell from 470.5 to 421 ps.

Clock trees to 60 ps at every pin
---------------------------------

``make clock-slew`` reads every buffer, gate, register and memory clock pin of both trees at SS and
FF in both modes. On release 1.3's layout it failed at SS: the partition's memory clock buffers
drove their pins at 95.8 ps, some inner pins of the partition's tree reached 61 to 66 ps, and the
top's partition buffers took 76.1 ps from the trunk's single 256 um net and the trunk 68 ps from the
root's net. The trees were rebuilt to it:

- The partition's memory clock buffers are ``BUFx16f`` (see above).
- The partition's tree is built with no wire between two of its cells longer than 50 um. Its root
  net spread over 60 x 57 um and read 61 to 90 ps at its far pins on routed trials, at SS and FF
  alike. A second root buffer at the middle of the loads cured that but cost 34 ps of insertion
  delay (189.5 ps at SS, over the 180 ps limit), moving the root there cost 14 ps, a 40 um limit
  about 20 ps, and a 60 um limit left one pin at 63.5 ps.
- After each tree, and on extracted wires in each level's ECO ahead of its repairs, a tree buffer
  whose pins read over the aim gets the next stronger buffer of its Vt.
- At the top, the partition buffers stand beside the trunk and drive the 100 um to their
  partitions on M6 and M7, the ``hclk`` root stands beside its port, and the route stage hands the
  loads of a root net that the strongest buffer can't bring under 50 ps to a second buffer halfway
  along it, on the global routes. The placement estimate read the partition branch's nets at about
  100 ps, and once routed they are under 54 ps, so no net is split on it.
- The wider wire rule that was tried on the partition's root net was not kept by the router, which
  laid the whole net at the default width, and rerouting it with the rule in the ECO took its far
  pins to 90 ps.

The trees in the run (``make clock-slew``, ``make clock-trace-part`` and ``make
clock-trace-top``, each on the flow's extraction; insertion from ``make views-part``):

==============================================  =====================  =====================
Figure                                          Release 1.3 run        Release 1.4 run
==============================================  =====================  =====================
worst tree pin, partition, SS and FF            95.8 ps, not read (on  56.2, 48.0 ps
                                                its layout)
worst tree pin, top, SS and FF                  76.1, 64.1 ps (on its  47.9, 45.1 ps
                                                layout)
partition insertion at the port registers, SS   149.1, 93.6 ps         157.2, 102.7 ps
and FF
top ``clk`` port registers, mean, SS and FF     283.1, 181.4 ps        301.5, 194.9 ps
partition clock pins, SS and FF                 120.8 to 121.3,        134.0 to 135.6,
                                                85.4 to 85.8 ps        96.2 to 97.9 ps
hop gap, SS and FF (bounds -70.5 to +29.5,      -12.2 to -11.7,        -12.1 to -10.5,
-22.0 to +9.0 ps)                               -2.2 to -1.8 ps        +3.6 to +5.3 ps
hop means apart (``make hop-skew``), SS, FF     4.9 to 14.5, 0.6 to    0.5 to 3.2, 7.0 to
                                                4.5 ps                 11.3 ps
clock power, sign-off at 941 ps, partition and  3.14, 5.65 mW          3.38, 5.91 mW
top
clock power at 842 ps                           not run                3.78, 6.57 mW
drop at bank 1's memory clock buffer, VSS       3.22 mV                3.30 mV
(trace)
==============================================  =====================  =====================

The halfway buffers on the top's ``clk`` and ``hclk`` roots and the stronger buffers add about
18 ps to the spine's insertion at SS, and the partition branch follows, balanced with two delay
buffers. The FF hop gap moved from -2 to +4 ps, inside its bound of +9.0 ps, and the hops' hold at
FF is carried by the flat timing's +5.8 ps.

Bus outputs, designed
---------------------

Until release 1.3 the bus outputs' drivers stood anywhere along the spine's edge, the router jogged
their wires between tracks, and the ECO rerouted the slow ones with twice the spacing, so an
output's neighbours and edge changed with each layout. Now every part of the route is set by the
floorplan and the tree stage (the specification's "Port edges"): each output's ``BUFx24`` in LVT,
found by query, is fixed at the end of the spine row nearest its pin's track, its wire runs
straight on that M6 track, and the pins of a decoder bus take every third M6 track of their band,
clear of the spine's straps where they reach the wire. The reroute is gone. A spacing or width
rule on these nets was tried and dropped, because the global router charges rules in whole tracks:
twice the spacing sent half a band's wires round by M7, the full clearance of 0.288 um sent all of
them round the partitions, and twice the width took the worst edge to 176 ps. Splitting each
decoder bus over both bands of its partition gave every wire 0.288 um of clearance and 65.9 ps at
the sign-off on a trial, but the floorplan gives each bus one band, so it was dropped too.

The 147 bus outputs in the run, at SS (``make port-edges`` on the flow's extraction, and the same
report on the fast top's sign-off parasitics):

==============================  ===========================  ===========================
Figure                          Release 1.3 run              Release 1.4 run
==============================  ===========================  ===========================
worst edge, flow's extraction   82.1 ps (``dec0_data[45]``)  66.1 ps (``dec1_valid``)
edges, flow's extraction        mean 65.7 ps                 61.5 to 66.1 ps, mean 64.6
worst edge, sign-off's          83.9 ps (``dec0_data[45]``)  73.8 ps (``dec1_data[1]``)
extraction
edges, sign-off's extraction    not read                     59.9 to 73.8 ps, mean 71.7
worst edge at FF, flow          76.7 ps                      60.7 ps
worst setup, hold of the ports  166.9 ps (941 ps), 65.0 ps   116.8 ps (842 ps), 58.4 ps
==============================  ===========================  ===========================

The sign-off's electrical check passed in all four runs. The specification's section "Port
edges" estimates about 75 ps for the longest run with neighbours three tracks away. The inputs,
which keep the outside driver's edge and no limit, read up to 103.3 ps at the port and 111.3 ps
at the first cell in the flow (``ing_tag[11]``), and 107.9 and 126.7 ps in the sign-off's
extraction.

Review findings of release 1.3
-------------------------------

==========================================  ===================================================
Finding                                     In this run
==========================================  ===================================================
A stale partition insertion file balances   ``make insertion-check``: the tree and the ECO
the top wrongly and nothing fails (CT-4)    balanced to 157.2 ps at SS and 102.7 ps at FF, as
                                            the routed partition's views give (+0.0 ps, limit
                                            1 ps); its bad input fails in CI.
No own report reads the slew at every tree  ``make clock-slew`` over 6,829 partition pins and
pin (CT-8)                                  17,127 top pins at SS and FF in both modes: worst
                                            56.2 ps; ``make clock-slew-bad`` failed on a 20 ps
                                            limit.
``make clock-trace-top`` has no failing     It fails outside -70.5 to +29.5 ps at SS and -22.0
bound on the hop gap                        to +9.0 ps at FF; the run's gaps are inside, and
                                            ``make clock-trace-top-bad`` failed on a tighter
                                            bound.
The bus outputs' edges rest on a chaotic    Designed routes and no reroute: 73.8 ps worst in the
reroute                                     sign-off's extraction against 84.2 ps.
The scan hops were not measured             ``make scan-hops`` (below).
==========================================  ===================================================

Scan hops in the run (``make scan-hops``, Manhattan distance from each flop's QN to the next SI):

=========  ======  =============  ============
Chain      Flops   Total, um      Longest, um
=========  ======  =============  ============
part 0     1,495   35,341.2       92.0
part 1     1,495   45,538.4       118.6
part 2     1,495   36,385.5       116.2
part 3     1,495   18,136.5       91.4
top 4      4,551   16,266.2       76.0
top 5      4,552   15,818.4       53.2
top 6      4,552   13,853.7       52.0
top 7      960     2,619.1        60.4
=========  ======  =============  ============

On release 1.3's layout the partition's chains totalled 101,957 um against 135,401 um here. The
likely cause of their length, from the figures of the release 1.3 layout: the partition's stitch
orders each slice's flops by x alone, so a hop crosses its slice's height at random, and the
reorder by clock leaf keeps most stitch pairs (4,028 of 5,976 hops and 74,031 of 101,957 um there),
whose length then follows how far placement pulls them together. At the top the reorder orders
leaf groups by their place in the chain, not by their place on the die. No trial confirms this,
and neither script changed. The 153 hold cells on scan hops at the partition's route stage come
with these longer hops. ``make scan-hops`` read ``CKINVDCx16`` cells, which repair had put on a
hop, as the chain's end until it took them as inverters, and it was corrected before the run.

Both grades against release 1.3
-------------------------------

=================================================  ====================  ====================  ====================
Figure                                             Standard (941 ps)     Fast (842 ps)         Release 1.3 (941 ps)
=================================================  ====================  ====================  ====================
partition setup, hold at SS and FF                 +87.3, +24.3, +5.9    +37.8, +24.3, +5.9    +80.5, +21.2, +7.2
top setup, hold at SS and FF                       +162.8, +22.8, +6.6   +63.8, +22.8, +6.6    +95.6, +25.7, +6.1
top shift setup at SS                              +287.8                +188.8                +258.1
flat timing, func setup at SS, hold at FF          +153.2, +5.8          +54.2, +5.8           +80.6, +6.4
power, partition and top, mW                       76.02, 323.16         84.85, 360.61         75.71, 321.63
clock power, partition and top, mW                 3.38, 5.91            3.78, 6.57            3.14, 5.65
IR drop, partition, top and added, % (VSS)         0.37, 1.71, 2.08      0.41, 1.91, 2.32      0.44, 1.71, 2.15
output edges, worst at SS, sign-off, ps            73.8 (limit 94.1)     73.8 (limit 84.2)     83.9 (limit 94.1)
hold-repair cells, partition and top               922, 50               922, 50               797, 47
SLVT, partition and top (routed)                   6.9%, 5.5%            6.9%, 5.5%            4.6%, 4.3%
own cells, partition and top                       22,451, 46,819        22,451, 46,819        22,530, 45,863
wire, partition and top, um                        378,066, 419,380      378,066, 419,380      347,111, not read
=================================================  ====================  ====================  ====================

Setup is in ps at SS from each configuration's whole sign-off, and power is the sign-off's on the
workload at each grade's clock. The layout, its cells, wire and hold cells are one for both
grades. Power at the standard clock is within 5% of release 1.3 at both levels (76.02 against at
most 79.50 mW, and 323.16 against at most 337.71 mW). The drain latency is 10 cycles and the
sustained ingest 7,998 LLRs per 1,000 cycles at both grades, since both are counted in cycles.

What was not run
----------------

- ``make signoff`` was not repeated after the fix of ``exceptions-top``. That step was run from
  commit fec24a4 on the run's build and passed, as above.
- The hold-cell target is missed and no fix was tried (see the pending list).
- The DRC deck ran on the windows that the sign-off command samples (144 of the top's 720), and
  no other seed was run on this release's layouts.
- No noise analysis is run; the output edges are held short instead.
- Scan capture was not simulated, only shift.
- The cause of the longer scan hops is inferred from the release 1.3 layout's figures and was not
  confirmed by a trial.
- The paths by class come from the flow's extraction, not from the sign-off's.
- The memories' timing and power are estimates from their typical-only views, at both grades.
- No second layout was built from the same commit in this release beyond the development build
  whose checksums the run matched.
