Integration notes
=================

Gyrefalcon-RDM is one hard macro, ``rdm_top``, of 296.352 x 231.930 um. It holds the spine and four
copies of the hardened partition ``rdm_part``. The ingest port is on its west edge, the two decoder
ports on its east edge, AHB-Lite with ``hclk`` and ``hresetn`` on its north edge, and ``clk``,
``rst_n`` and the scan pins on its south edge. Its supplies come in on M9. The ports and registers are specified in the
Gyrefalcon-RDM interface, and these notes add what the chip must supply and may expect.

Every figure that a later run can change stands in a table marked "measured", with the run that
made it. The run is the Release 1.8 run (make signoff in one piece on a clean clone of commit
eb49430), which the run record "Release 1.8 run" describes. It built one layout of both levels,
closed at the fast grade, and ran the sign-off of ``rdm_part``, ``rdm_part_fast``, ``rdm_top`` and
``rdm_top_fast``. Each table names the step of that run that gave the figure, and the grade where
the figure depends on it. The partition's layout has not changed since release 1.5 (its checksums
match), and the run built and signed it off again with the rest. A figure that make signoff does
not make names its own run. The section "Revision 02" keeps the figures of release 1.2.1, which
made revision 02 in metal.

Pins
----

=====================================  =====  =====  =============================================
Pins                                   Edge   Layer  Notes
=====================================  =====  =====  =============================================
``ing_*`` (72)                         west   M6     y = 123.28 to 136.72 um every third track,
                                                     and ``ing_ready`` alone on the top clear
                                                     track, in the south band of ``u_part_nw``
``dec0_*`` (74)                        east   M6     y = 122.00 to 136.02 um, every third M6
                                                     track clear of the spine's straps, in the
                                                     south band of ``u_part_ne``
``dec1_*`` (74)                        east   M6     y = 93.71 to 107.73 um, as ``dec0_*``, in
                                                     the north band of ``u_part_se``
``ahb_*`` (95), ``hclk``, ``hresetn``  north  M5
``clk``, ``rst_n``, ``scan_en``,       south  M5
``test_mode``, ``scan_in[7:0]``,
``scan_out[7:0]``
``VDD``, ``VSS``                       top    M9     straps over the whole macro, see "Power"
=====================================  =====  =====  =============================================

The chip reaches the bus pins on M6 and the other signal pins on M5 from outside the macro. The
macro routes its signals on M1 to M7, and M8 and M9 carry its power grid, on which the chip's
pads land.

Every bus input crosses a partition's band on M6, about 113 um from the pin to one buffer at the
spine's edge, and its edge is that of the driver that the SDC sets on every input
(``BUFx4_ASAP7_75t_R``) into that wire. Input loads and edges, measured (``make port-edges`` in the
Release 1.8 run, the flow's extraction at SS):

=================  ====================================  ======================  =================
Inputs             First cells, pin capacitance          Net, min / median /     Worst edge, port
                                                         max                     / cell
=================  ====================================  ======================  =================
``ing_llr`` (48)   ``BUFx2`` x41 (0.51 to 0.53 fF,       13.0 / 14.4 / 22.9 fF   100.1 / 109.2 ps
                   two of them SLVT),
                   ``HB1xp67`` x7 (0.30 fF)
``ing_tag`` (22)   ``BUFx2`` x15 (0.51 or 0.52 fF),      13.4 / 14.2 / 22.8 fF   99.6 / 108.5 ps
                   ``BUFx6f`` SLVT x3 (1.20 fF),
                   ``INVx6`` SLVT (3.48 fF),
                   ``BUFx12f`` SLVT (2.34 fF),
                   ``BUFx3`` SLVT (0.63 fF),
                   ``HB1xp67`` (0.30 fF)
``ing_valid``      ``BUFx3`` SLVT (0.63 fF)              12.6 fF                 59.1 / 63.9 ps
``dec0_ready``     ``INVx6`` SLVT (3.48 fF)              17.1 fF                 77.7 / 85.9 ps
``dec1_ready``     ``BUFx12f`` SLVT (2.34 fF)            15.6 fF                 71.5 / 78.3 ps
=================  ====================================  ======================  =================

The edge grows with the wire's capacitance, most of which couples to the neighbouring bus wires.
The sign-off's own extraction reads a strongly coupled input slower at its first cell than the
flow's (161.6 against 130.4 ps for ``ing_llr[15]`` on the release 1.1 layout). No limit of the
specification holds the input edges.

Floorplan
---------

=============  ===========  =================  ==================================================
Instance       Orientation  Origin, um         Notes
=============  ===========  =================  ==================================================
``u_part_nw``  MY           (1.30, 120.96)     crossed by the ingest bus in its south band
``u_part_ne``  R0           (185.33, 120.96)   crossed by decoder port 0 in its south band
``u_part_sw``  MY           (1.30, 1.10)
``u_part_se``  R0           (185.33, 1.10)     crossed by decoder port 1 in its north band
=============  ===========  =================  ==================================================

Each partition is 109.458 x 109.890 um, with its pins on its spine-facing edge, and the spine is
the 74.58 um between the pin edges. The channel between the stacked pairs is 9.966 um. The bus
plan gives the stations, repeaters and wires of the buses over the partitions.

Clocks
------

=========  ==========================================  ================  ==========================
Clock      Function                                    Shift             Enters
=========  ==========================================  ================  ==========================
``clk``    1.0625 GHz (standard grade), 1.1875 GHz     100 MHz           south end of the spine
           (fast grade)
``hclk``   400 MHz                                     100 MHz           north end of the spine
=========  ==========================================  ================  ==========================

The macro is sold in two speed grades, built from one RTL and one layout (the specification's
"Speed grades"). The layout is closed at the fast grade and signed off at both. The chip picks a
grade for ``clk`` alone. The constraints are the same for both: each SDC sources
``speed_grade.tcl``, which sets the core period from the environment variable ``RDM_GRADE``
(``standard`` or ``fast``), so the chip's timing session sets that variable before it reads the
macro's SDC, and an unset or unknown grade stops the SDC. The top's SDC also sets the timer's
variable ``sta_preset_clear_arcs_enabled``, so that the asserted core reset is timed through the
clear arcs of the synchronizers to ``ing_ready`` and the decoder valids. The variable holds for the
whole session that reads the SDC. The timing views, netlist, SPEF, LEF and
GDS are the same for both grades, since they hold delays and not the period.

The two clocks are asynchronous, and no phase or frequency relation between them is assumed. Both
must run during every reset. Between AHB transfers ``hclk`` may stop, and ``ahb_irq`` and the
snapshot registers change only while it runs. The port budgets assume a BUFx4-class driver and a 10 fF load at every
port, and the input and output delays are those of the Gyrefalcon-RDM specification, section
"Timing budgets". The budgets count from the mean clock arrival at the macro's registers, which
the timing views carry as the clock pin's latency.

Every output of the macro switches within a tenth of the core period at its pin into 10 fF, at
every corner: 94.1 ps in the standard grade and 84.2 ps in the fast one. The hand-off SDC carries
that limit. The inputs expect a BUFx4-class
edge at the pin. Their nets inside the macro load that driver with up to about 23 fF where they
cross a partition, so a weaker outside driver must be agreed, since the input delays assume the
BUFx4. The measured edges are in the Gyrefalcon-RDM bus plan.

``clk`` enters at the south end of the spine, where the root buffer of the top's tree stands, and
the root's net runs up the spine to its middle. The spine's tree hangs on that net, and so does a
branch for the four partitions: a trunk buffer at the middle of the spine and one buffer beside
each partition's clock pin. The branch makes each partition's clock pin early by the partition's
own insertion delay, so that the registers on both sides of every spine-to-partition hop see about
one mean arrival, and delay buffers between the root and the spine's tree make up the difference.
The ECO can move the trunk onto another tap of the spine's tree, directly or through one delay
buffer of its own (see below). Since the branch shares the root and its wire with the spine, OCV
charges a hop only for the clock after the root.
The chip sees only the macro's ``clk`` pin and balances to the latency in the macro's timing view.

Clock figures, measured in the Release 1.8 run:

==============================================  ==========  ==========  ===============================
Figure                                          SS          FF          Step
==============================================  ==========  ==========  ===============================
partition insertion delay (mean arrival at its  143.5 ps    91.5 ps     ``make views-part``,
197 port registers after its clock pin)                                 ``rdm_part_insertion.txt``
partition clock pins after the ``clk`` port     160.4 to    109.4 to    ``make clock-trace-top``,
                                                162.0 ps    111.0 ps    extracted
spine hop registers after the ``clk`` port      307.4 ps    198.4 ps    ``make clock-trace-top``,
(645 registers, mean)                                                   extracted
hop gap (partition pin and insertion delay,     -3.4 to     +2.5 to     ``make clock-trace-top``
less the spine's hop registers)                 -1.8 ps     +4.2 ps
spine and partition hop means, apart            1.3 to      4.0 to      ``make hop-skew``
                                                9.8 ps      11.3 ps
port registers from their mean, worst of        37.5 ps     30.6 ps     whole sign-off of the top,
``clk`` and ``hclk``                                                    both modes and grades
==============================================  ==========  ==========  ===============================

The clock-tree stage balances the branch on placement estimates. It adds delay buffers one at a
time until the gap is within 12 ps, half a buffer's delay, of 3 ps early at SS. In the Release 1.8
run it added one, which gave +7.8 ps, and read +11.2 ps once the tree's inner drivers had been
sized for slew. Those estimates can misjudge the gap by tens of picoseconds, by 39.4 ps in that
run, so the ECO measures it again on extracted wires and moves the branch's trunk to the tap of the
spine's tree, taken directly or through one delay buffer, that lands closest to the target. In
that run the ECO read -28.2 ps and moved the trunk onto the output of the tree stage's delay buffer
(``clknet_spine_delay_16596``) with no buffer of its own, for an expected gap of -1.3 ps. The
partitions' port registers then see the clock at 161.2 + 143.5 = 304.7 ps, which is 2.7 ps before
the spine's hop registers (``make eco-top``, the mean of each). Hold on the hops binds at FF, where
the bound on the gap is +9.0 ps (the specification's section "Hop gap"). The whole sign-off of the
top reads the clock slew at TT, where the worst of its 14,771 register clock pins sees 30.3 ps
against the limit of 60 ps. The partition's insertion delay is 143.5 ps at SS (157.2 ps in release
1.4), against 271.5 ps in releases 1.2 and 1.2.1 and 162.8 ps in release 1.1, since
both trees are now built from named LVT and SLVT cells and the partition's clock gates are SLVT
(the specification's section "Clock tree").

Resets
------

``rst_n`` resets the core. It may be asserted at any time, asynchronously, and its release is
synchronized inside. ``hresetn`` resets the AHB-Lite side and must be asserted and released
synchronously to ``hclk``, as AHB-Lite gives it. Either reset can be used alone, and no order
between them is required. The interface's section "Resets" gives what each does alone and what
happens to a transfer that a reset cuts.

Each reset must stay low for at least 32 ``clk`` cycles and at least 8 ``hclk`` cycles, which
covers the other domain's reset synchronizer and the spine's reset register in front of the
partitions.

======================  ==============  ================
Clocks                  32 ``clk``      8 ``hclk``
======================  ==============  ================
functional              30.1 ns         20.0 ns
shift (both 100 MHz)    320 ns          80 ns
======================  ==============  ================

The longer of the two holds, so a reset is at least 30.1 ns in functional use and 320 ns in
shift. After reset:

- The first AHB-Lite transfer may start in the first cycle after ``hresetn`` rises.
- After ``rst_n`` rises, pushes and commands answer ERROR until ``STATUS`` bit 8 falls, at the
  third ``hclk`` edge. Software should poll that bit before the first push.
- ``ing_ready`` rises two ``clk`` edges after ``rst_n``. The partitions clear their memories for
  128 cycles after the core reset, and beats taken meanwhile wait in the spine. The equalizer
  sees this only as a longer ``ing_ready`` low if the spine's queues fill.
- A core reset ends every decoder stream at once, without ``last``, and each decoder must
  discard a codeblock that it had started to receive.
- A core reset empties the descriptor queue and returns ``STALL_LIMIT`` to 2,048.

Software rules
--------------

- Write each descriptor as ``DESC_LO`` then ``DESC_HI``. The push answers ERROR when 16 descriptors
  are queued, and the descriptor is then not taken.
- Start a UCI's beats only after its bit in ``PLACED_LO`` or ``PLACED_HI`` is set. The placement
  counts are a guide to how much fits, never a promise that a given descriptor will be placed.
- Reuse a handle only after its ``PLACED`` bit has cleared. The handle is released when the last
  word of each of its codeblocks has been taken at a decoder port and either ceil(E/8) beats have
  been taken or it was forced complete, 2 ``clk`` cycles after the last word when that comes last
  and at most 11 cycles after the later event otherwise (the interface, "Allocation and
  placement"), and ``PLACED`` reads 0 within 16 ``hclk`` cycles after that. A descriptor for a handle still in use waits at the
  head of the queue and holds up every descriptor behind it.
- Force complete (``CMD`` opcode 1) acts only on a placed handle. A push and a force travel on
  separate channels, so a force written right after a push can arrive first and do nothing.
- ``STALL_LIMIT`` and ``CMD`` writes share one command channel, and a write answers ERROR while
  ``STATUS`` bit 9 shows a command busy. The limit survives a fabric reset.
- An equalizer beat with index 0 for a handle that is not yet placed is held in the dispatcher,
  and after two more beats ``ing_ready`` stays low for every UCI, for up to ``STALL_LIMIT`` cycles
  after the beat reaches the check stage. This is a safety net, not a way of working.

Decoder ports
-------------

Each decoder port offers a word and holds it until ``decN_ready`` is high at a rising edge, so a
decoder may stall at any word for as long as it needs. A codeblock leaves as N/8 words on one
port, in natural order, without words of another codeblock in between, and ``decN_tag`` carries the
handle, the segment and ``last``. Either port can carry any codeblock, and port 0 is used when
both are free. A port drains one word a cycle while its decoder keeps ``decN_ready`` high. Both
valids are low while the core is in reset.

Power
-----

The macro's supplies are its M9 straps, 2 um wide, one for each rail every 6 um. The chip's grid
must feed each rail through pads of 16 um on a 40 um pitch onto those straps, with VDD and VSS
half a pitch apart. That is 42 pads a rail. ``signoff/rdm_top_power.toml`` lists them as points
4 um apart on every M9 strap of the rail under each pad (480 points for VDD and 456 for VSS), and
these points are the sources of the IR analysis. Single points on the straps, without the pads,
raised the drop at the partitions' centres above the top's share.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add.
The top has 2.0% (14 mV of 0.7 V) and the partition 1.0% (7 mV). The analysis takes each pad as an
ideal source, so any drop in the chip's grid above the pads comes on top and is the chip's to
budget. The memories count 1.8 mW for each bank and 0.4 mW for each descriptor RAM at the
standard grade, and 2.02 and 0.45 mW at the fast grade, all estimates.

IR drop, measured in the Release 1.8 run with the workload at each grade's clock:

==================  ===========  ===========  =====  =================================================
Level and grade     VDD          VSS          Share  Step of the run
==================  ===========  ===========  =====  =================================================
``rdm_part``, 941   0.34%        0.39%        1.0%   partition whole sign-off, ``ir``
``rdm_top``, 941    1.68%        1.69%        2.0%   top whole sign-off, ``ir``, with the 16 um pads
both added, 941     2.02%        2.08%        3.0%   ``make ir-levels``
``rdm_part``, 842   0.38%        0.44%        1.0%   fast partition whole sign-off, ``ir``
``rdm_top``, 842    1.87%        1.89%        2.0%   fast top whole sign-off, ``ir``
both added, 842     2.25%        2.32%        3.0%   ``make ir-levels`` on the fast runs
==================  ===========  ===========  =====  =================================================

Size
----

The plan's estimates are 22,000 own cells for the partition (limit 44,000) and 46,000 own cells for
the spine (limit 92,000). The spine's first estimate of 12,000 was corrected after its first
synthesis, because the function needs about 14,800 registers in the spine: the 64-entry handle
table, the context-owner tables, the completion queues with their stamps, the per-partition drain
FIFOs and the descriptor queue. The 36 memory macros are the partitions' nine each, so these
tables are flops.

Cell counts, measured in the Release 1.8 run. The synthesized count is that of the synthesis
netlist's standard cells (``synth/counts.txt`` of each level), the own cells are the whole
sign-off's count, which leaves buffers and ties aside, and the placed cells are the whole
sign-off's count of the routed netlist's cells, which takes them in.

==============  ===========  =========  =======  =======  =========================================
Level           Synthesized  Own cells  Placed   Limit    Step of the run
==============  ===========  =========  =======  =======  =========================================
``rdm_part``    22,460       22,451     25,795   44,000   synthesis, partition whole sign-off
``rdm_top``     47,183       47,140     53,534   92,000   synthesis, top whole sign-off
all levels                   136,944    156,714           top whole sign-off, four partitions
                                                          counted
==============  ===========  =========  =======  =======  =========================================

The placed cells include the spare cells, 475 in each partition and 912 in the spine (see "Spare
cells and later changes"). Hold repair added 685 cells to the partition and 120 to the top in the
Release 1.8 run (the hold cells of its netlists). The partition meets its target of at most 846
cells. The top misses its target of at most 91 by 29 cells, and the table below shows where they
went. The margins that the flow keeps at each stage are in the specification's section "Hold
repair". The sign-off's
worst hold slack at FF is +6.0 ps in the partition and +6.8 ps at the top, at both grades.

Hold-repair cells by class, measured (``make hold-trace`` over the tree, route and ECO stages of
each level, on the Release 1.8 run's build). The trace puts each cell in the class of the worst
endpoint behind it, so it counts the top's cells at the bus inputs among the ``hclk`` paths. The
table shows them apart, as the route log counts them (``route: 15 hold cells at bus inputs``):

==========  ===========================================  =====  =====  =====  =====
Level       Class                                        Tree   Route  ECO    Total
==========  ===========================================  =====  =====  =====  =====
rdm_part    memory inputs                                622    18     2      642
rdm_part    input ports                                  5      18     0      23
rdm_part    scan hops within the level                   6      11     0      17
rdm_part    scan paths from an input port                2      1      0      3
rdm_part    all                                          635    48     2      685
rdm_top     scan hops within the level                   44     44     1      89
rdm_top     scan hops within the level (``hclk``)        1      1      0      2
rdm_top     bus inputs, ahead of their input buffers     0      15     0      15
rdm_top     ``hclk`` paths, crossings and ports          3      2      0      5
rdm_top     scan paths from an input port                3      1      0      4
rdm_top     partition-to-spine hops                      0      3      0      3
rdm_top     scan paths from an input port (``hclk``)     0      2      0      2
rdm_top     all                                          51     68     1      120
==========  ===========================================  =====  =====  =====  =====

The partition has 17 cells on scan hops, since its chains are formed by place and stitched again
after the tree (see "Scan"). Most of the top's cells sit on scan hops within the spine: 44 at the
tree stage, where 23 of those hops missed hold outright, and 44 at the route stage. The worst
endpoint behind 33 of the tree stage's cells and 28 of the route stage's is in the handle table,
mostly on hops between the beat-index banks of two entries, which sit behind two clock gates. The route stage leaves the partition-to-spine hops out of its hold repair, but
the setup repair's own hold pass still runs before those hops are taken out. In the Release 1.8
run's route log it inserted 17 hold buffers, which stayed, and 3 of them sit on partition-to-spine
hops into ``u_drain.station1_data``.

The route stage's 68 cells are of three kinds. The setup repair's hold pass put in the 17 above.
Ahead of the hold repair the stage then puts one ``HB1xp67`` between each bus input that is short
of its 8 ps margin and that input's buffer, 15 cells in the Release 1.8 run (14 bits of
``ahb_hwdata`` and ``hresetn``). The repair then added 36 cells at the loads, all of them on scan
hops.

The spine's own cells by unit, measured (``make unit-counts-top`` in the Release 1.8 run). The cells
of each unit come from a synthesis of the same RTL that keeps every module, and the registers from
the flow's flat netlist, whose registers keep their RTL names. Both syntheses map at the fast
grade's period. The kept module boundaries cost 662 cells over the flat netlist (47,845 against
47,183).

==============================================  ======  =========
Unit                                            Cells   Registers
==============================================  ======  =========
``u_ingest``                                    734     146
``u_dispatch.u_handles`` (handle table)         7,993   3,456
``u_dispatch.u_alloc`` (allocation, owners)     6,147   1,846
``u_dispatch.u_intake`` (descriptor intake)     787     182
``u_dispatch.g_queue`` (beat queues)            2,332   1,208
``u_dispatch``, the rest (checks, commands)     2,223   379
``u_drain``                                     22,950  6,271
``u_regs``                                      333     51
``u_desc_fifo``, ``u_cmd_sync``,                4,325   1,227
``u_status_sync``, reset synchronizers
``rdm_top``, its own logic                      21      5
total, modules kept                             47,845  14,771
total, flat netlist                             47,183  14,771
==============================================  ======  =========

Scan
----

=====================================  ===========================================================
Pin                                    Use
=====================================  ===========================================================
``scan_en``                            shift enable, also the test enable of every clock gate
``test_mode``                          1 in test, passes ``rst_n`` around the reset synchronizers
``scan_in[6:0]``, ``scan_out[6:0]``    chains 0 to 6, on ``clk``
``scan_in[7]``, ``scan_out[7]``        chain 7, on ``hclk``
=====================================  ===========================================================

There are two modes. In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both
are 1 and both clocks run at 100 MHz. Each partition has four chains of its own. Top chains 0 to
3 each run through one chain of every partition, chains 4 to 6 hold the spine's ``clk`` flops and
chain 7 its ``hclk`` flops. The two flops of each reset synchronizer are not on a chain.

Flops per chain, measured (``make scan-shift-part`` and ``make scan-shift-top`` in the Release 1.8
run, on the routed partition and the ECO'd top). The chains of both levels are formed by place:
each takes a band of its level, runs out from its ports and back, and within that goes by clock leaf and then by place (the specification's "Modes
and scan"). The order of the flops in a chain therefore changes with the layout, and a tester
program must take it from the netlist of the release it tests:

=================  ===============================  ==========  ===========
Chains             Hold                             Flops each  Shift
=================  ===============================  ==========  ===========
partition, 0 to 3  the partition's flops            1,495       passed
top, 0 to 3        one chain of every partition     5,980       passed
top, 4             the spine's ``clk`` flops        4,601       passed
top, 5 and 6       the spine's ``clk`` flops        4,602       passed
top, 7             the spine's ``hclk`` flops       960         passed
=================  ===============================  ==========  ===========

The shift simulation walks a one through every chain of the netlist. The partition's 5,980 scan
flops and the spine's 14,765 are all on a chain, and the spare flops (50 in the partition, 96 in
the spine) on none. The capture simulation (``make scan-capture-part`` and ``make
scan-capture-top``) shifts a random state in, applies one capture edge with ``scan_en`` at 0 and
``test_mode`` at 1, with ``clk`` and ``hclk`` pulsed together at the top, and compares the state
shifted out with the RTL clocked once from the same state. In the Release 1.8 run it compared
5,980 flops in the partition and 38,665 at the top with no mismatch and no X captured. The memories hold
random words, so the check says nothing about their clearing sweep, and it gives no capture
timing or fault coverage, and no ATPG patterns exist.

Spare cells and later changes
-----------------------------

Both levels carry spare cells in their base layers, so that a later change of function can be
made in metal alone. The specification's section "Spare cells" gives their kinds and rules. Each
cluster holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``,
``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``XNOR2x2``, ``BUFx4``, ``AND2x2``, ``TIEHIx1``
and ``TIELOx1``, two ``SDFHx1``, and the ``TIELOx1`` that holds all their inputs, every cell in
RVT. Spares are named ``spare_c<cluster>_<kind>_<copy>``, and ``build/spares/map.txt`` (``make
spare-map``) lists every cluster with its place.

Spare cells, measured (``make spare-map`` in the Release 1.8 run, on the routed databases):

=============  ========  =====  ==========  ======================  ===================
Level          Clusters  Cells  Area, um2   Share of the other      Farthest, any kind
                                            cells' area
=============  ========  =====  ==========  ======================  ===================
``rdm_part``   25        475    59.0        1.42% of 4,162.8 um2    18.0 um
``rdm_top``    48        912    113.4       1.22% of 9,297.3 um2    14.4 um
=============  ========  =====  ==========  ======================  ===================

"Farthest" is the largest distance from any standard cell of the level to the nearest spare of a
kind, over all kinds (at most 25 um).

A metal-only change connects spares in place of their tie net and leaves every cell where it
stands. A spare flop that it uses takes its clock from an ungated leaf of the tree nearby, since
its clock pin is tied in the base. The change is judged by the sign-off's ``frozen`` check with
``keep`` on the base layers and the spares, by name, as its exception.

The spare clusters are placed after global placement, in the gaps nearest their grid points, so that
global placement places the logic as it would without them. The base layers of a later metal-only
change are those of its release's layout, rebuilt from that release's commit alone, whatever the RTL
has become since: ``make base-layout BASE_COMMIT=...`` exports the commit into ``build/base``,
builds both levels to GDS there with that commit's RTL, constraints and flow, and compares the two
GDS with ``runs/base_checksums.txt`` (or the file that ``BASE_SUMS`` names). Release 1.2.1's base is
release 1.2's layout of commit 60c833a, whose checksums that release's commit holds. The checksums
(``make gds-checksum``) are taken over each stream with its dates cleared, and over the cell
placements alone (every cell reference but the vias, with its place and orientation), which a
metal-only change must leave as they are. The flow repeats itself for pinned thread counts: two
builds of the same commit have given the same DEF and the same GDS but for the dates.

Base layout checksums of release 1.8, measured (``make gds-checksum`` on an earlier build of
commit eb49430's flow with make signoff's thread counts, and matched by the Release 1.8 run; the lines of
``runs/base_checksums.txt``). The partition's lines are release 1.5's. Release 1.7's base is that
release's layout of commit 851fac3, whose checksums that commit holds:

==========  =========  ==================================================================
Level       Checksum   SHA-256
==========  =========  ==================================================================
rdm_part    stream     3ee554287a354ad286ebccd5cc41d9d111a13dffbabfe00027b8e80dd29cd5e4
rdm_part    placement  43230067aa995e5971bffe0628bdba33c96765eac98db016dba39af85548daa4
rdm_top     stream     6f163c45e0c226a27b4842a15829d41cb7dfdf8f3b247f84162285617a1e286e
rdm_top     placement  c7df3c50fc5a23cc3cb49b9a06898ac506d45d9c994e9834df469818fff82abe
==========  =========  ==================================================================

Revision 02
-----------

Revision 02 changes the function of the spine. ``ID`` reads 0x5244_4D02, and a ``STALL_LIMIT`` of
0 turns the stall timer off: a held beat 0 then waits for its handle to be placed, the hold
counter stops and keeps its value, and ``DROP_TIMER`` does not count it. Every non-zero limit
behaves as in revision 01. The interface's sections "Stall timer" and "Revisions" give the
behaviour of both revisions, and software that writes 0 must be able to end the stall that a held
beat 0 can cause when its codeblocks find no free units. Revision 02 changes only the spine's
dispatcher and register file, and no port.

Two releases carry revision 02, in different ways:

===============  ================================================  ==================================
Release          How revision 02 is made                           Masks
===============  ================================================  ==================================
1.2.1            in metal on release 1.2's base layers, beside     13 new (M1 to M7, V1 to V6), the
                 revision 01, built from the tree of commit        rest reused from release 1.2
                 aae7afe
1.3 and later    in the RTL, synthesized and laid out with the     every layer
                 rest of the spine
===============  ================================================  ==================================

In release 1.2.1 the change was built from 24 spare cells of the spine, already in the base
layers: 13 ``NAND2x1``, 7 ``NOR2x1``, an ``AOI21x1``, an ``INVx2`` and two ``XOR2x2``, of eight
clusters next to the dispatcher and the register file. Their inputs left the tie nets, and only
the nets whose pins changed were routed again, on M1 to M7 and the vias V1 to V6. M8, M9 and the
vias V7 and V8, which carry the supply straps, were kept, and so was every layer below M1. The
top's pins, outline, clock tree, power grid and every cell stayed as in revision 01, and so did
the partition, its views and its GDS.

Masks of release 1.2.1, measured (``make eco-layers`` in the Release 1.2.1 run; the GDS layers whose
shapes differ between the two assembled streams):

=====  ===========  =============================  =====  ===========  =============================
Layer  GDS          Shapes added, removed          Layer  GDS          Shapes added, removed
=====  ===========  =============================  =====  ===========  =============================
M1     19/0         113, 87                        V1     21/0         113, 87
M2     20/0         492, 345                       V2     25/0         165, 82
M3     30/0         442, 186                       V3     35/0         96, 13
M4     40/0         267, 40                        V4     45/0         71, 12
M5     50/0         208, 36                        V5     55/0         39, 7
M6     60/0         101, 25                        V6     65/0         27, 9
M7     70/0         41, 14
=====  ===========  =============================  =====  ===========  =============================

Release 1.2.1's revision 02 therefore needs new masks for M1 to M7 and V1 to V6, thirteen in all,
and reuses the base masks below M1 and above M7. The placement checksum of its GDS equals the
base's (``make eco-placement``).

Release 1.2.1's revision 02 is built from the tree of commit aae7afe, in a worktree or a clean
clone checked out there, with that commit's make targets as its README gives them. That tree holds
revision 02's patches of the RTL, bench and model, its layout stage on the routed base and its own
sign-off configuration, and its ``make signoff`` rebuilds the base, makes revision 02 and runs the
sign-off of the partition and of both revisions of the top. None of these is in the head. At the
head the RTL, bench and model are revision 02's, so ``make`` builds the top as revision 02 from
the RTL, and ``make signoff`` runs the sign-off of ``rdm_part`` and ``rdm_top`` alone. The
metal-change targets that the README lists stay for a later change on a released base and take
their inputs by variable.

Open items
----------

In the Release 1.8 run both partition configurations ended their whole sign-off SIGNOFF PASS. The
top's two configurations ended SIGNOFF OPEN with the check drc open and every other check passed or not
applicable. Every other step of make signoff passed, and no step is in its
list of failures.
These items stand open in the pending list:

==================================  =========================================================================
Item                                Cause, and what stands in
==================================  =========================================================================
``rdm_top:drc:rule/M4.W.3``         tool: the top's DRC takes the memories inside the partition's GDS as empty
                                    cells, so the M4 pads of the vias onto their supply rails stand alone and
                                    break the width rule (468 markers in the Release 1.8 run). The
                                    partition's own DRC passes with the rails in place. ``make
                                    check-memory-pads`` stands in and requires every marker of the rule to
                                    lie on a memory's supply rail (468 of 468 in the Release 1.8 run, and 374
                                    and 962 with the deck's seeds 2 and 3 on the Release 1.0.1 layout).
``rdm_top_fast:drc:rule/M4.W.3``    tool: the same rule on the same GDS, signed off again by the fast
                                    grade's configuration (468 markers, 468 of 468 on memory
                                    rails, in the Release 1.8 run).
==================================  =========================================================================

In the Release 1.8 run the proofs of the routed netlists (``make equiv-part-routed`` and ``make
equiv-top-routed``) passed, and ``make equiv-routed-bad`` refuted the changed partition netlist at
``drain_data[0]`` and the changed top netlist at ``dec0_data[0]``. The top's case took about 12
minutes of its 900 s budget while the partitions' sign-offs ran beside it, so a busier machine
could run it out of budget.

What was not run
----------------

- The DRC deck ran on the windows that the sign-off command samples. In the Release 1.8 run these
  were 144 of the top's 720 and 36 of the partition's 121. Two more seeds drew as many again on the Release
  1.0.1 layouts, with no marker outside M4.W.3, and were not run on this release's. The sign-off
  command reports its antenna check as not applicable here, so no antenna check was run at either
  level.
- The top's gate-level runs simulate the partitions as RTL behind the top's netlist.
- The scan shift and capture simulations run the netlists without delays. Shift timing is part of
  the sign-off's timing in the ``shift`` mode, and no ATPG patterns exist.
- The routed netlists of both levels are proved equivalent to the RTL with ``scan_en`` at 0 only
  (``make equiv-part-routed`` and ``make equiv-top-routed``, the top's with the partition as a
  black box). The scan paths are covered by the shift and capture simulations, not by a proof.
- The router's crosstalk repair is off at the top. In the earlier runs on the RTL of commit 5eb3ca8
  it added 6,246 buffers on nets into or over the partitions, which no limit asks for. In the
  Release 1.8 run hold repair added 51 cells at the top's clock-tree stage, 68 at its route stage
  and 1 at the ECO.
- Release 1.2.1's revision 02 used combinational spares only. No spare flop has been used, so
  moving a spare flop's tied clock pin onto a leaf of the tree is untried.
- The wire delays of the bus plan come from a timing session that no make target runs, on the
  release 1.0 run's top. No noise analysis runs at either level.

Estimates
---------

The memories have a typical-only timing view and no layout. Every figure that passes through a
memory rests on that view and is an estimate: the partition's setup and hold slack on memory paths
(the bank read-to-accumulate path among them), the partition's timing views and the top's
flat timing through them, the insertion delay as far as the banks' clock pins load the tree, the
memories' 1.8 mW and 0.4 mW in the IR analysis, and the power of both levels. The assembled GDS
holds the memories as empty cells.

Hand-off views
--------------

Each corner's timing view is written in a session of its own from the level's functional SDC
without its ``set_driving_cell`` lines, on extracted wires with the platform's via resistances.
The partition's views come from its routed database (``4_route``), the top's from its routed and
ECO'd database (``5_eco``).

========  =============================================  ==============  ==========================
Level     View                                           Make target     Estimate
========  =============================================  ==============  ==========================
rdm_part  ``build/part/views/rdm_part.lef``, abstract    ``views-part``  no
          with pins on M4 at the west edge and M6
          obstructed between the two reserved bands,
          which stay open as drawn
rdm_part  ``build/part/rdm_part.gds``                    ``gds-part``    memories as empty cells
rdm_part  ``build/part/views/rdm_part.v``, netlist       ``views-part``  no
rdm_part  ``rdm_part_SS.lib``, ``_TT``, ``_FF``, one     ``views-part``  yes, memory arcs
          session each
rdm_part  ``rdm_part_SS.spef``, ``_TT``, ``_FF``         ``views-part``  no
rdm_part  ``rdm_part_func.sdc``, ``rdm_part_shift.sdc``  ``views-part``  no
          and ``speed_grade.tcl``, which they source
rdm_part  ``rdm_part_insertion.txt``, insertion delay    ``views-part``  yes, banks' clock pins
          at SS and FF
rdm_top   ``build/top/handoff/rdm_top.gds``, the         ``gds-top``,    memories as empty cells
          partition's GDS in its four places             ``views-top``
rdm_top   ``rdm_top.lef``, abstract                      ``views-top``   no
rdm_top   ``rdm_top.v``, netlist                         ``views-top``   no
rdm_top   ``rdm_top_SS.lib``, ``_TT``, ``_FF``, one      ``views-top``   yes, through the
          session each                                                   partition's views
rdm_top   ``rdm_top_SS.spef``, ``_TT``, ``_FF``          ``views-top``   no
rdm_top   ``rdm_top_func.sdc``, ``rdm_top_shift.sdc``    ``views-top``   no
          and ``speed_grade.tcl``, which they source
both      ``build/handoff``, every view above but the    ``handoff``     as above
          insertion delay, with ``SHA256SUMS``
========  =============================================  ==============  ==========================

``make handoff`` builds the views of both levels and gathers them in ``build/handoff``, one
folder a level, with ``SHA256SUMS`` over every file. In the Release 1.8 run it gathered twelve
files a level, 24 in all: the LEF, the netlist, the GDS, the Liberty and SPEF of SS, TT and FF,
the functional and shift SDC, and the speed grade's file that both SDCs source. The insertion delay stays in ``build/part/views``, since only the
top's clock tree reads it.

``make views-top`` also copies the partition's views into ``build/top/views``, from which the
top's stages read them. The top's SPEF covers the top's own wires, with each partition a
black box. Flat timing reads it together with the partition's SPEF for each copy.
