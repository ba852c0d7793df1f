rdm_top clock trees, routing, GDS and first whole sign-off
==========================================================

These runs took the placed top through its clock trees, routing, a timing ECO and the assembled
GDS, and then through its first whole sign-off, with the routed partition's views and GDS. The
final layout is ``make eco-top gds-top views-top`` with the flow and constraints of commit
62c7574 and later (the last change of the M9 straps) on the RTL of commit 5eb3ca8. From the synthesized netlist to GDS it takes about 12 minutes on 8 threads (clock
trees 1 min, routing 2 min, ECO 2 min, GDS 2 min). The top's own cells stand in the spine,
74.304 um wide, and the die is 296.352 x 231.930 um with channels of 9.966 um between the
stacked partitions.

Clock trees
-----------

``clk`` enters at the south end of the spine and the tree builder gives the spine's registers a
tree of 957 buffers (316.8 to 336.2 ps by its own estimate at SS). The partitions' clock pins are
taken off ``clk`` before it runs, because the builder would balance them with the registers,
and they get a branch of their own: a trunk buffer at the middle of the spine and one buffer
beside each partition's pin. The branch is fed straight from the clock port, ahead of the spine's
tree, since the partition pins must lead the spine's registers by the partition's own insertion
delay. ``hclk`` has a tree of 36 buffers at the north end.

The insertion delay is the mean arrival at the partition's port registers after its clock pin,
measured on the routed partition at SS and FF in sessions of their own (``make views-part``,
``rdm_part_insertion.txt``). The first measure read 167.2 ps at SS, because it read no extracted
wires at all (the timer takes them only from a SPEF) and the technology LEF gives every via 0 ohm.
The partition's own sign-off puts the mean register arrival at 241.5 ps. With the SPEF and the
platform's via resistances the measure reads 238.1 ps at SS and 128.9 ps at FF, and the timing
views are now written on the same extraction.

The tree stage balances the branch on estimated wires, with whole delay buffers ahead of the spine's
tree or of the branch, until the gap is within half a buffer. The ECO stage then measures the gap on
extracted wires and moves the partition trunk onto the net of the spine's tree that balances best.
The gap is the mean arrival of the partition pins plus the insertion delay, less the mean arrival of
the 645 spine registers that launch to or capture from a partition.

=================================  =====================  =====================  ================
run                                partition pins (SS)    spine hop registers    gap
=================================  =====================  =====================  ================
tree stage, 167.2 ps insertion     299.3 ps (estimate)    464.8 ps (estimate)    +1.7 ps
same layout, flat on sign-off      about 274 ps           396 ps                 +87 ps (flat)
tree stage, 238.1 ps insertion     202.4 ps (estimate)    441.8 ps (estimate)    -1.3 ps
ECO stage, extracted               187.1 ps               429.3 ps               -4.1 ps
=================================  =====================  =====================  ================

The second row comes from ``make hop-skew`` on the sign-off run of the earlier layout: the partition
registers' mean (midway between early and late) was 484 ps and the spine's 396 ps. The tree stage
of that layout also had a fault, since ``insert_buffer`` appends a number to the name it is given and
the partition's delay buffer was not found by its name, so the spine's delay buffer went ahead of
both. Both faults are mended.

Routing and ECO
---------------

The route stage keeps a quarter of every layer back (M2 to M7), repairs on the global routes and
routes in detail with no violation in one call. On extracted wires it left hold at FF at -6.1 ps
on input-port paths into the ingest registers in the first layout, which the ECO stage mends
with hold buffers on the routed database: it locks every cell that stands, repairs, legalizes the
new cells, takes up the wires of the nets whose pins moved and routes them again. On the final
layout the route stage's extracted timing was already positive, and the ECO kept a 10 ps hold
margin.

==================================  ============  ============  ============  ============
scene (flow's extraction)           after tree    global route  routed        after ECO
==================================  ============  ============  ============  ============
func SS setup WNS                   +40.9 ps      +19.1 ps      +39.1 ps      +39.1 ps
func FF hold WNS                    +17.9 ps      +19.8 ps      +6.4 ps       +17.5 ps
shift SS setup WNS                  +172.1 ps     +136.8 ps     +124.8 ps     +124.8 ps
shift FF hold WNS                   +17.9 ps      +19.8 ps      +17.8 ps      +18.9 ps
==================================  ============  ============  ============  ============

The ECO added 693 cells and routed 1,787 nets again, with no router violation. Repair at global
route inserted 6,246 buffers, most of them on nets into or over the partitions, which the layout
tool buffers for sharper edges near hardened blocks. No limit asks for that, and it was left on.

Power grid
----------

The first whole sign-off of the top failed ``ir`` by far, with the worst node in each partition::

    fail drop/VDD: 11.02 % (at most 2), 77.1 mV at u_part_nw (56.025, 175.259)
    fail drop/VSS: 8.0573 % (at most 2), 56.4 mV at u_part_sw (56.025, 55.019)

The partitions draw about 110 mA each at the typical corner, and the upper grid then had one
1.6 um strap per rail on M9 every 40 um and on M8 every 20 um, on layers of 0.401 ohm a square in
the sign-off, and one M7 strap per rail every 10.8 um. Even the spine's best cell dropped 22 mV,
so the drop was spread over the upper grid and not at one node. M8 now carries its widest strap
(2 um) for each rail every 6 um, M9 first an 8 um strap for each rail under the feed points, and M7
(whose widest strap is 0.544 um) one strap per rail every 5.4 um. ``signoff run signoff/rdm_top.toml
--only ir,grid -D part_signoff=build/signoff_part_whole`` on that layout::

    pass drop/VDD: 0.40886 % (at most 2), 2.86 mV at clkbuf_4_13_0_clk (134.082, 26.73)
    pass drop/VSS: 0.36114 % (at most 2), 2.53 mV at u_drain.station1_data[1][34]$_DFF_P_ (184.005, 116.1)

The whole run on that layout then found the 8 um M9 straps over the deck's 2 um limit (M9.W.5,
10 markers), so M9 now repeats M8: a 2 um strap for each rail every 6 um. With one feed point on
the strap nearest each point of the 40 um grid, the next whole run read 2.06% on VDD and 2.01% on
VSS, at the centres of ``u_part_sw``, where the sign-off draws each partition's current. A single
point on a 2 um strap crowds a whole feed's current into it, so each feed is now the chip grid's
16 um pad, with points 4 um apart on every M9 strap of its rail under the pad (42 pads a rail,
480 points for VDD and 456 for VSS). ``--only ir,grid`` on that layout::

    pass drop/VDD: 1.7041 % (at most 2), 11.9 mV at u_part_se (240.057, 55.403)
    pass drop/VSS: 1.7186 % (at most 2), 12 mV at u_part_nw (56.025, 174.875)

==================================  ===================  ===================
upper grid and feeds                VDD drop             VSS drop
==================================  ===================  ===================
1.6 um M8 and M9, single points     11.02%               8.06%
2 um M8, 8 um M9, single points     0.41%                0.36%
2 um M8 and M9, single points       2.06%                2.01%
2 um M8 and M9, 16 um pads          1.70%                1.72%
==================================  ===================  ===================

The second grid broke the M9 width rule, so the last one stands, with 0.3% of margin at the
partitions' centres. Adding the partition's own 0.46% and 0.48% gives 2.16% and 2.20% against the
chip's 3% (``make ir-levels``).

Crossings and the reset synchronizer
------------------------------------

The first whole run found 2,625 crossings with no entry. Most of them (1,649) ran from ``rst_n``
to registers of both domains past the reset synchronizers. Synthesis had built the synchronizer's
test bypass ``test_mode ? rst_n : held`` with the redundant term ``rst_n & held``, which case
analysis on ``test_mode`` does not switch off, so the raw reset reached every register with a
synchronous reset. Since the same reset clears ``held``, ``held | (test_mode & rst_n)`` gives the
same output, and the bypass is now written so. The others are the queue, command and status
crossings and the two resets, which now have entries by scheme in ``signoff/rdm_top.toml``.

Gate-level runs at the top
--------------------------

All 24 gate-level runs of the first whole run stopped at the first clock edge on the ingress's
overflow check in a partition. At the top the partitions are simulated as RTL behind the spine's
netlist, whose reset pipeline to the partitions hands on its random start state for a few cycles
before the reset arrives. The partition's checks now start after a reset of eight cycles or more.
They are simulation-only code (``ifndef SYNTHESIS``), and the partition's netlist is unchanged
(md5 142eafcc8db3 before and after).

Comparison with the RTL
-----------------------

The whole run's ``rtl`` check could not pair five registers of the drain scheduler with the RTL
(``u_drain.goes_first[0][1]``, ``[0][2]``, ``[1][2]`` and ``pick_part[1:0]``), while its
``equiv`` check proved the final netlist equal to the synthesized one. A separate equivalence
proof was written for the synthesized top against the RTL, with the partition a black box on both
sides (``make equiv-top``, in CI). It proves the netlist equal (EQUIVALENT, with both clocks and
the clock rule off), and it fails on a copy with one AND gate made an OR (``make equiv-top-bad``,
NOT-EQUIVALENT). The five registers therefore stand under ``[[retimed]]``, and what they feed
rests on the sign-off's random runs.

DRC at the top
--------------

Besides M9.W.5 (above), the top's deck reported 392 markers of M4.W.3 (an M4 shape whose
vertical width is an even multiple of 24 nm) in its 144 sampled windows. Every one of them is a
vertical edge of a 0.408 x 0.096 um M4 pad of the vias from the partition's M5 straps onto the
memories' M4 supply rails. The partition's own DRC takes the memories as their LEF pins, so the
pads merge with the 0.096 um rails, which run across the memory, and it passes. The top's DRC
takes the memories inside the partition's GDS as empty cells, so the pads stand alone. This is
listed in ``tb/pending`` as a limit of the sign-off command. ``make check-memory-pads`` stands in:
it places the memories' rails through the partition's and the top's placements and requires every
marker of the rule to lie on one. It passed on all 392 markers of the first run and fails on a
marker placed in the spine (``make check-memory-pads-bad``).

Own checks on the final layout
------------------------------

==========================================  ================================================  ===========================
check                                       result                                            command
==========================================  ================================================  ===========================
flat timing, both levels, SPEF per copy     registers: setup +32.1 ps at SS, hold +13.4 ps    ``make flat-timing``
                                            at FF; func and shift pass at SS and FF
skew across the 2,716 hops                  spine and partition means 1 to 7 ps apart at      ``make hop-skew``
                                            SS, 0 to 7 ps at FF; no clock slew limit in the
                                            SDC
scan shift, final netlists                  8 top chains, the partitions' chains within 0 to 6   ``make scan-shift-top``
bus plan                                    drain latency 10 for every partition, no          ``make bus-latency``
                                            repeater or feedthrough over a partition
SLVT share                                  top 2.3%, partition 3.3% of the routed netlists   ``make vt-share``
floorplan and channels                      channels 9.966 um, orientations, bands, M7 top    ``check_top_floorplan.py``
equivalence of the synthesized top          EQUIVALENT                                        ``make equiv-top``
==========================================  ================================================  ===========================

From ``make flat-timing`` and ``make hop-skew`` on the two whole runs::

    flat: func SS registers setup WNS 32.1 TNS 0.0 hold WNS 40.3 TNS 0.0
    flat: func FF registers setup WNS over 50 ps TNS 0.0 hold WNS 13.4 TNS 0.0
    flat: shift SS PASS
    flat: shift FF PASS
    hop: func SS u_part_nw spine-to-partition hops 594 setup skew -67.8 hold skew 81.4 spine mean 407.9 partition mean 410.8
    hop: func SS u_part_se spine-to-partition hops 594 setup skew -66.2 hold skew 81.6 spine mean 408.9 partition mean 409.8

The flat timing reads both levels' final netlists and each partition copy's SPEF by its instance
path, from the two whole sign-off runs, one corner and mode a session. Its verdict is on paths
between registers and memories. Port paths are reported and pass too, but in the flat design the
mean arrival that the port budgets count from takes in the partitions' registers, so they are not
timed against the top's own reference. The hop skew figures per hop (setup skew -75 to -31 ps,
hold skew +29 to +82 ps) take the early and late arrivals with 5% OCV and no common-path credit,
so they are wider than the means.

Whole sign-off
--------------

The last run is ``signoff run signoff/rdm_top.toml -j 8 --record`` on the final layout (42 min),
with the partition's whole run on its final RTL and GDS (``SIGNOFF PASS``) for the levels check::

    SIGNOFF OPEN rdm_top (not signed off): 27 passed; open: size, drc; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ========================================================
figure                              whole run of the top
==================================  ========================================================
setup, func, SS                     +49.0 ps (``u_dispatch.check_low[0]`` to
                                    ``u_dispatch.check_timer[15]``)
hold, func, FF                      +18.2 ps (``u_dispatch.u_alloc.freed_handle[18]`` to a
                                    scan input)
setup, shift, SS                    +138.0 ps
port skew, clk / hclk, SS           6.7 ps / 2.1 ps (at most 47.05 ps / 125 ps)
clock skew, clock-pin slew          21.6 ps, 28.9 ps at TT (at most 60 ps)
IR drop VDD / VSS                   1.70% / 1.72% (at most 2%)
crossings                           11 of 11 entries hold, none unlisted
routing, LVS, equivalence           0 violations, pass, pass
DRC                                 392 markers of M4.W.3 on the memories' rails (open, see
                                    above); M9.W.5 gone
gate-level runs                     24 of 24, the partitions as RTL behind the top's netlist
mutants                             27 of 30 (90%), control 14 of 20 (70%)
coverage                            99.3% of lines, 98.5% of branches
power (TT, workload)                324.3 mW
cells                               45,871 own (open: at most 36,000), 136,579 over both levels
die                                 296.352 x 231.930 um
==================================  ========================================================

The size row stays open in ``tb/pending``. The spine holds 14,618 registers, and the handle table,
the context-owner tables, the completion queues with their stamps and the per-partition drain
FIFOs are most of them. They are function that the specification and the review's fixes ask for,
so nothing was cut. Bringing the count under the bar needs an architecture decision, such as
memories for the tables or a new limit, and until then the RTL is not frozen, and neither are
the partition's outline (109.458 x 109.890 um, 52% at the floorplan, 58.6% routed) and the die.

What was not run or stays open
------------------------------

- The top does not sign off: its own cell count is over the bar, and the top's DRC takes the
  memories nested in the partition as empty cells (a limit of the command, with
  ``make check-memory-pads`` standing in).
- The deck ran on 144 of the top's 720 windows and 36 of the partition's 121, as the command
  draws them; other seeds were not run.
- The route stage's repair adds 6,246 buffers on nets into or over the partitions, which no limit
  asks for.
- ``make signoff`` was not run from a clean checkout in one piece. Its steps ran one by one as
  recorded here and in ``part_route.rst``.
- The flow's own scene tables of the partition (``route_scenes.txt``) print a path group's worst
  slack where a scene has no violation, as noted in ``part_route.rst``.
