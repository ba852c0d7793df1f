Release 1.3 run
===============

Release 1.3 rebuilds every layer of both levels. The spine's RTL now carries revision 02, which
release 1.2.1 made in metal: ``ID`` reads 0x5244_4D02 and a ``STALL_LIMIT`` of 0 turns the stall
timer off (the interface's sections "Stall timer" and "Revisions"). The clock trees of both levels
are built from named cells to the plan in the specification's section "Clock tree", the spare
cells go into the rows after global placement, setup repair aims at each level's setup target, the
memory clock buffers stand back from the partition's edge rows, and the top's ECO reroutes fewer
bus outputs. The testbench and model are revision 02's, and every limit of the specification is
unchanged.

The run was a clean clone of commit ea45207 beside the project, with an empty build folder. It ran
the README's test command (``bash scripts/ci.sh``, 31 passed, 0 failed, 516 s), and then ``make
signoff THREADS=8 SIGNOFF_THREADS=6`` in one piece (exit 0, 3,474 s). ``--record``
renewed ``runs/signoff.csv``.

========  ===============================================================================
Level     Verdict
========  ===============================================================================
rdm_part  SIGNOFF PASS, 28 passed
rdm_top   SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row ``rdm_top:drc:rule/M4.W.3``)
========  ===============================================================================

The partition is signed off. The top is not, for the same single row as in every release since
1.0.1: the top's DRC reads the memories inside the partition's GDS as empty cells, and ``make
check-memory-pads`` stands in for that rule (392 of 392 markers on memory rails in this run). The
line "signoff: failed:" did not appear, so every step of ``make signoff`` and every one of the
project's own checks passed: ``flat-timing``, ``hop-skew``, ``port-edges``, ``ir-levels``,
``check-memory-pads``, ``gds-checksum``, ``spare-map``, ``clock-gates``, ``vt-share``,
``bus-latency``, ``scan-shift-part``, ``scan-shift-top``, ``hold-trace``, ``hold-gap``,
``clock-trace-part`` and ``clock-trace-top`` among them.

Revision 02 in the RTL
----------------------

Commit 1bbc8ed put revision 02 into the dispatcher and the register file, with the bench and model
that release 1.2.1 had kept as patches. The change adds and removes no register. Revision 02's
patches, its metal stage and its sign-off configuration left the head with it, so ``make signoff``
now signs off ``rdm_part`` and ``rdm_top`` alone, and release 1.2.1 is rebuilt from its own
commit.

The test command ran ``make equiv-top``, which proved the top's new synthesis (45,886 cells) equal
to the RTL in 11 s, and ``make signoff`` found that proof up to date. In the top's sign-off,
``equiv`` proved the routed and ECO'd netlist equal to the synthesized one (182 of 182 outputs,
14,621 of 14,621 registers' next states, clocks and resets, 504 of 504 macro inputs), and ``rtl``
matched the synthesized netlist with the RTL: 182 of 182 outputs, and 14,586 of 14,618 registers'
next states proved, with the other 32 (``u_dispatch.u_alloc.place_ones[*]`` among them) compared
over 64 random runs of 20,000 cycles without a difference. Both checks compare with ``scan_en`` at
0. The bench ran revision 02's twelve runs and passed, and the gate-level runs, coverage (99.6% of
lines, 99.1% of branches) and mutants (93.3% of all, 80% of control) passed at the top as in
release 1.2.1. ``make xcheck`` found no control output unknown after reset.

The clock-tree plans and their review
-------------------------------------

In release 1.2 the tree builder picked every cell itself. It took RVT for all 508 tree cells of the
partition and all 1,207 buffers of the top, and the record of release 1.2.1 traced the partition's
insertion delay of 271.5 ps at SS to that pick. The plans of both levels, now in the
specification's section "Clock tree", name the cells by query: LVT and SLVT buffers without the
``xp`` drives for both trees, an SLVT root of drive 12 or more at the top, the partition's 55 clock
gates swapped to SLVT ahead of the tree, and each memory clock on a ``BUFx8`` in LVT. No gate is
split and no upper level gets a wider wire rule. At the top, the partition branch now hangs on the
root's net and shares its wire up the spine, and delay buffers balance it to the partition's
insertion delay.

Both plans were reviewed before their scripts landed, by a reviewer with no part in them, who
worked five cases through them with trial layouts. The findings are rows CT-1 to CT-10 of the
design review. This run is the one that most of them asked for:

=====  ==========================================  =============================================
Row    Finding (severity)                          In this run
=====  ==========================================  =============================================
CT-1   No gate split, but on measured reasons      The advance gate's branch averages 168.4 ps at
       (ruling)                                    SS against 168.0 ps for the ungated registers,
                                                   and its floor (166.1 ps) lies under that mean
                                                   (``make clock-trace-part``).
CT-2   The gates reach SLVT only by a swap in the  ``make clock-gates``: 55 gates of the routed
       tree stage (medium)                         partition, all ``ICGx1_ASAP7_75t_SL``, and 276
                                                   at the top, every test enable on ``scan_en``.
CT-3   Balanced at SS, the partitions come late    Hop gap -12.2 to -11.7 ps at SS and -2.2 to
       at FF and the hops lose hold (high)         -1.8 ps at FF (``make clock-trace-top``). The
                                                   top put no hold cell on a hop (47 cells in
                                                   all), and flat timing holds the registers at
                                                   +7.2 ps at FF.
CT-4   A stale insertion file would balance the    ``make views-part`` remade it from the routed
       top wrongly (medium)                        partition (149.1 and 93.6 ps), and the top's
                                                   tree stage printed the 149.1 ps it balanced
                                                   to. No check fails on a stale file.
CT-5   Hold cells shown only on release 1.2's      797 in the partition against the plan's 846,
       placement (medium)                          and hold at FF +7.2 ps in both modes.
CT-6   No figure for the drop at bank 1's          0.46% on VSS and 0.41% on VDD in the trace
       memory clock buffer (medium)                with the sign-off's instance power. The
                                                   sign-off's worst point is a leaf buffer beside
                                                   it at 0.44%, so the buffer is under that.
CT-7   Clock power read from the timer (low)       3.14 mW in the sign-off's power check, against
                                                   the plan's 3.30 mW (3.41 mW on the timer).
CT-8   Slew inside the tree near 60 ps (low)       The sign-off's worst clock-pin slew at TT is
                                                   28.0 ps in the partition and 31.5 ps at the
                                                   top, and the top's trace reads 39.1 ps at SS.
                                                   No own report covers every tree pin.
CT-9   No proof covers the shift path through      ``make scan-shift-part`` and ``make
       the gates (low)                             scan-shift-top`` shifted every chain of the
                                                   routed netlists, through the SLVT gates.
CT-10  No bank path reported for the new memory    The sign-off's worst hold at FF ends at bank
       clocks (low)                                3's memory write-data input (+7.2 ps). Its
                                                   worst setup at SS (+80.5 ps) is in the
                                                   address generator, so every path from a
                                                   memory has more.
=====  ==========================================  =============================================

The partition's tree
--------------------

The partition's tree now has 377 buffers and 9 memory clock buffers, all LVT or SLVT, and the 55
SLVT gates. The root is a ``BUFx12f`` in SLVT, the builder's pick from the list, out at 41.9 ps at
SS. Every register sits four or five cells from the port, where release 1.2's RVT tree had five to
seven. The advance gate's branch still has the highest floor, but with the gate stage at 20.7 ps
its registers arrive with the ungated ones (CT-1), so no level is padded for it any more. The
figures, from ``make clock-trace-part`` and the sign-off of each run:

==============================================  =====================  =====================
Figure                                          Release 1.2.1 run      Release 1.3 run
==============================================  =====================  =====================
tree buffers, memory clock buffers, gates       508, 9, 55, all RVT    377, 9, 55; buffers
                                                                       209 LVT and 177 SLVT,
                                                                       gates SLVT
register depth, cells from the port             5 to 7                 4 and 5
root buffer, out at SS                          ``BUFx16f`` RVT,       ``BUFx12f`` SLVT,
                                                70.6 ps                41.9 ps
clock wire                                      20,397 um              21,066 um
insertion at the port registers, SS and FF      271.5, 146.3 ps        149.1, 93.6 ps
(``make views-part``)
the same in the trace, with the driving cell    302.3, 158.4 ps        167.8, 101.6 ps
OCV charged to a pair parting at the root,      34.4, 17.7 ps          21.1, 12.4 ps
SS and FF
clock power, sign-off (trace at TT)             3.53 mW (3.81)         3.14 mW (3.41)
drop at bank 1's memory clock buffer, VSS and   0.77%, 0.71%           0.46%, 0.41%
VDD, trace
worst drop, sign-off, VSS                       0.74% at that buffer   0.44% at
                                                                       ``clkbuf_leaf_78_clk``
hold cells                                      846                    797 (692, 104, 1)
setup at SS, flow's extraction (clock           +15.3 ps (+27.3)       +75.6 ps (+86.9)
underated)
==============================================  =====================  =====================

The insertion delay is inside the specification's 180 ps at SS, and the port registers lie within
7.6 ps of their mean at SS and 11.9 ps at FF in the sign-off (30 ps allowed). The memory clock
buffers stand 12.5 um from the banks' clock pins toward the macro's middle. Bank 1's buffer, the
sign-off's worst point in release 1.2, now reads 3.22 mV on VSS in the trace, against 5.42 mV
before. Its neighbour ``clkbuf_leaf_78_clk``, a ``BUFx24`` in SLVT, is the worst point of both the
trace (3.37 mV) and the sign-off (3.08 mV). The hold cells are 692 at the tree stage, 646 of them
on memory inputs, 104 at the route stage and one at the ECO (``make hold-trace``).

The top's trees
---------------

The top's root is a ``BUFx12f`` in SLVT beside the ``clk`` port, out at 26.0 ps at SS, and its net
drives 143.5 um of wire up the spine to the partition trunk and the spine's tree. The tree stage
added two delay buffers ahead of the spine's tree, which left the partitions 10.9 ps early at SS on
estimated wires, inside 12 ps of the target gap of -3 ps, and the ECO kept the trunk on the root's
net (-12.0 ps on extracted wires). The clock gates stay RVT, as the plan gives. The figures, from
``make clock-trace-top`` (the Release 1.2.1 column is the same target run on release 1.2.1's routed
top) and the sign-off of each run:

==============================================  =====================  =====================
Figure                                          Release 1.2.1 run      Release 1.3 run
==============================================  =====================  =====================
tree buffers of ``clk`` and ``hclk``            1,171 and 36, RVT      1,010 and 32: 485
                                                                       LVT, 557 SLVT
register depth on ``clk``, cells from the port  8 to 10                8 and 9
clock wire                                      30,107 um              28,934 um
``clk`` registers, mean arrival, SS and FF      468.3, 247.6 ps        283.1, 181.4 ps
partition clock pins, SS and FF                 195.5 to 196.8,        120.8 to 121.3,
                                                110.3 to 111.6 ps      85.4 to 85.8 ps
spine hop registers (645), SS and FF            467.8, 247.3 ps        282.1, 181.2 ps
hop gap (pin plus insertion less the spine's    -0.8 to +0.6,          -12.2 to -11.7,
hop registers), SS and FF                       +9.3 to +10.6 ps       -2.2 to -1.8 ps
hop means apart (``make hop-skew``), SS, FF     0.3 to 3.4, 5.7 to     4.9 to 14.5, 0.6 to
                                                11.8 ps                4.5 ps
OCV charged to a pair parting at the root,      52.6, 28.6 ps          37.4, 22.4 ps
SS and FF
largest clock-pin slew at SS (sign-off at TT)   40.4 ps (27.7)         39.1 ps (31.5)
clock power, sign-off (trace at TT)             6.23 mW (6.63)         5.65 mW (6.02)
hold cells                                      91                     47 (24, 23, 0)
setup at SS, flow's extraction and sign-off     +67.6, +79.9 ps        +85.2, +95.6 ps
==============================================  =====================  =====================

Because the branch is mostly wire, the partitions gain on the spine from SS to FF, and the early
SS gap splits that: the hop means lie 4.9 to 14.5 ps apart at SS, where setup has room, and 0.6 to
4.5 ps at FF, where hold is tight. The port registers of ``clk`` lie within 10.0 ps of their mean
at SS and 10.4 ps at FF in the sign-off, and those of ``hclk`` within 3.4 and 3.0 ps. The top's 47
hold cells sit on scan hops and on ``hclk`` paths and ports, none on a hop to or from a
partition. With both trees in LVT and SLVT, ``make vt-share`` counts 4.6% SLVT cells in the routed
partition and 4.3% in the routed top, against the limit of 32%.

The data side and the spare cells
---------------------------------

The record of release 1.2.1 found that most of the partition's setup loss from release 1.1 to 1.2
was on the data side: with the clock paths underated, release 1.2 was still 20.8 ps behind. A trace
of the data paths on trial layouts (the flow's extraction, from release 1.2's floorplan) took the
partition through route three ways: with the spares fixed on the rows before global placement, as in
release 1.2, without spares, and with the spares put into the gaps after global placement. Without
spares the trial reproduced release 1.1's placement and tree exactly. Placed before global
placement, the spares moved every cell a little (2.7 um at the median, the same near a cluster and
far from one), and the scan reorder after the tree then found much longer hops on that placement:

==============================================  ===========  ==========  ==========  ============
Routed partition, trial layouts                 Release 1.1  Spares      No spares   Spares after
                                                             before GP               GP
==============================================  ===========  ==========  ==========  ============
signal wire, routed                             326,036 um   422,143 um  329,217 um  334,588 um
flop outputs that also feed a scan input        113,721 um   172,163 um  115,055 um  118,976 um
scan hops, Manhattan                            97,322 um    154,130 um  100,178 um  103,672 um
setup at SS, flow's extraction, named tree      n/a          +21.1 ps    +41.5 ps    +36.0 ps
the same with the clock paths underated         n/a          +27.0 ps    +45.5 ps    +49.9 ps
==============================================  ===========  ==========  ==========  ============

The last two rows use the named tree cells in all three arms, so that they differ in the placement
alone. The worst path of the placement with spares before global placement launched from
``u_agu.s4_walk[1]``, whose ``QN`` also drove a 19 um scan hop, and its data took 40 to 60 ps
longer than on the same pairs without spares. Commit fe4b96b places the spares after global
placement at both levels, at the same grid points, in the gaps nearest them, fixed and dont_touch
as before. Why the reorder gives longer hops on a moved placement was not traced further.

In the run the routed partition has 347,111 um of signal wire in the flow's log and 63.6 pF of wire
capacitance in the sign-off, against 422,143 um and 83.2 pF in release 1.2.1. That is 3.7% over the
trial layout with the spares after global placement and the named tree (332,873 um); the setup
repair aimed at 40 ps and the moved memory clock buffers came on top of that trial. The scan hops
were not measured in the run, since their script was a scratch script of the trace.

Setup margins
-------------

The tree and route stages repaired setup down to zero and stopped with whatever slack was left.
Commit c4896a2 has them aim at each level's setup target at SS, 40 ps in the partition and 80 ps
at the top (the specification's section "Hold repair"), with no change to the cells that repair may
use. On a trial layout the flow's extraction rose from 32.2 to 74.3 ps in the partition and from
47.1 to 95.3 ps at the top, at the same cell area.

In the run the partition reads +75.6 ps at SS on the flow's extraction after its ECO and +80.5 ps
in the sign-off, and the top reads +85.2 ps on the flow's extraction and +95.6 ps in the
sign-off. Both levels are over their targets of 40 and 80 ps. The partition's worst path in the
sign-off runs from ``u_agu.o0_d[2]`` to ``u_agu.o1_k[35]``, inside the address generator.

Hold kept its margins. ``make hold-gap`` found the flow's extraction at most 4.6 ps better than the
sign-off's parasitics in the partition and 2.6 ps at the top, inside the ECO's 7 ps, and 39 and 28
endpoints under 10 ps at FF (none under 5 ps).

Bus outputs
-----------

The top's ECO gave twice the spacing, and a new route, to every bus output over its threshold.
On trial layouts of this release two such reroutes made things worse. A port with no neighbouring
run over 20 um (``dec0_data[12]``, 76.2 ps on the flow's extraction) took a detour and read
86.9 ps in the flow and 95.3 ps in the sign-off, and of two neighbouring ports both spaced one
(``dec0_data[54]``) came back at 92.1 ps and 94.5 ps, against the 94.1 ps limit. Spacing cannot
lower the coupling of a port with no neighbour. Since commit fdcf2ca such a port keeps its route,
and of two neighbouring ports over their thresholds only the slower is spaced.

In the run ``dec0_data[12]`` (75.9 ps) and ``dec0_data[45]`` (82.1 ps) read over 74.8 ps on the
flow's extraction with no neighbour over 20 um and kept their routes, and no port was spaced. The
sign-off reads the worst output edge at 83.9 ps at SS (``dec0_data[45]``, a ratio of 1.022 to the
flow), 10.2 ps inside the limit. ``make port-edges`` gives 82.1 ps as the worst output and 99.4 ps
as the worst input at the port at SS (105.7 ps in release 1.2.1), with the drivers unchanged (147
``BUFx24`` in LVT).

Against earlier releases
------------------------

The Release 1.2.1 run rebuilt release 1.2's layout and matched its checksums, so its figures of
revision 01 are also release 1.2's. Release 1.3's top carries revision 02.

===================================================  =============  =============  =============  =============
Figure                                               Release 1.1    Release 1.2    Release 1.2.1  Release 1.3
===================================================  =============  =============  =============  =============
partition setup at SS, sign-off                      +43.9 ps       +24.9 ps       +24.9 ps       +80.5 ps
partition hold at FF, sign-off                       +5.2 ps        +7.4 ps        +7.4 ps        +7.2 ps
partition insertion delay, SS and FF                 162.8, 100.7   271.5, 146.3   271.5, 146.3   149.1, 93.6
partition clock power, sign-off                      3.30 mW        3.53 mW        3.53 mW        3.14 mW
drop at bank 1's memory clock buffer, VSS            0.48%          0.74%          0.74%          0.46% (trace)
partition hold cells                                 798            846            846            797
partition power, workload                            75.82 mW       76.36 mW       76.36 mW       75.71 mW
top setup at SS, sign-off                            +58.1 ps       +79.9 ps       +79.9 ps       +95.6 ps
top hold at FF, sign-off                             +3.6 ps        +7.2 ps        +7.2 ps        +6.1 ps
top hold cells                                       96             91             91             47
top power, workload                                  322.42 mW      324.77 mW      324.77 mW      321.63 mW
hop gap at SS and FF (``make clock-trace-top``)      not traced     -0.8 to +0.6,  -0.8 to +0.6,  -12.2 to
                                                                    +9.3 to +10.6  +9.3 to +10.6  -11.7, -2.2
                                                                                                  to -1.8
worst output edge at SS, sign-off (flow)             84.4 (73.3)    85.2 (73.8)    85.2 (73.8)    83.9 (82.1)
flat timing, registers, setup at SS and hold at FF   +43.2, +5.2    +24.8, +7.3    +24.8, +7.3    over +50,
                                                                                                  +7.2
flat timing, func and shift                          pass           pass           pass           pass
test command, steps and time                         25, 1,605 s    27, 1,766 s    34, 1,303 s    31, 516 s
===================================================  =============  =============  =============  =============

Insertion delays and edges are in ps. The drop of release 1.3 is the trace's, with the sign-off's
instance power, since the sign-off names only its worst point (0.44% beside the buffer). Flat
timing reports a register setup slack only when it is under 50 ps, and its worst over all paths is
+80.6 ps at SS. The top's worst hold at FF is a shift path from ``scan_in[4]`` (+6.1 ps), and the
functional one is +7.1 ps. The test command is shorter since revision 02's mutants (594 s in
release 1.2.1) left it with the metal-change stage, and its longest step, the top's function runs,
took 516 s (651 s in release 1.2.1).

Base checksums
--------------

``runs/base_checksums.txt`` holds the checksums of this release's layout, which ``make gds-checksum``
took on a development build of commit da42c66's flow at the release's thread counts. The run's GDS
matched all four ("every checksum of runs/base_checksums.txt matches"), so the flow repeated that
build:

==========  =========  ==================================================================
Level       Checksum   SHA-256
==========  =========  ==================================================================
rdm_part    stream     3ae45ba834e8b39cfda729fe59146f2f48689f79fac8ca186966283e677918d9
rdm_part    placement  657464315badd0549c7c63c28c24c30ba1abb8a281668eceb933cb6ceaa8e25f
rdm_top     stream     ff350a9816afb05664235cde25e4a4a0a7385b268d1241e5e52178c1f9942e18
rdm_top     placement  b4b648c4fbe3c4e3ebcfb492598d296369c1612e025cfd41e95c5095d7ee4126
==========  =========  ==================================================================

The placement checksums cover 197,271 cell references in the partition's GDS and 500,031 in the
top's. A later metal-only change of release 1.3 is checked against these. Release 1.2's checksums
left the file with this release, so a rebuild of that base with ``make base-layout
BASE_COMMIT=60c833a`` needs ``BASE_SUMS`` set to the file of its own commit.

Tried and dropped
-----------------

- Splitting the partition's advance gate into 8 clones near its register groups and the beat gate
  into 2. With SLVT gates the insertion delay did not fall (158.3 against 157.1 ps at SS routed on
  release 1.2's placement, 153.7 against 147.2 ps before routing on the new one), and the split took
  62 more hold cells. The equivalence proof of the netlist with clones never finished.
- Twice the width and spacing on the upper levels of both trees. In the partition it gained 2.3 ps
  of insertion delay for 945 hold cells against 760. At the top it slowed the partition trunk from
  79.8 to 86.8 ps at SS and left 59.1 against 76.9 ps of setup after the ECO.
- ``-root_buf`` in the partition. The builder also put that cell first behind every clock gate,
  for 0.1 mW more at TT and no gain.
- SLVT output drivers on the bus outputs. The routes changed with them, and the worst output edge
  on the flow's extraction rose to 106.4 ps.
- Memory clock buffers at the macro's middle, 15 um from the clock pins. The drop at bank 1's
  buffer fell to 0.38%, but the later memory clock took 861 hold cells, against 797 at 12.5 um, on
  trial layouts.
- The partition branch balanced at SS alone. The branch is mostly wire, so it speeds up less from
  SS to FF than the trees do, and the partitions came 15 ps late against the spine's hop registers
  at FF. Commit 687ccc2 balances it 3 ps early at SS instead (-12.0 ps at SS and -2.0 ps at FF on
  a trial layout, with 47 hold cells at the top).
- Spacing every bus output over its threshold, for the detours above (94.5 and 95.3 ps in the
  sign-off of trial layouts).

Not run, and weaknesses
-----------------------

- The DRC deck ran on the windows that the sign-off command samples, 36 of the partition's 121 and
  144 of the top's 720. No noise analysis runs at either level, and scan capture is not simulated.
- No check fails when the partition's insertion file is older than the routed partition (CT-4).
  In the run ``make views-part`` remade the file and the top's tree stage printed the value it
  balanced to, which is all that holds it.
- No report of the project's own reads the slew at every pin of either tree (CT-8). The sign-off
  bounds the register clock pins at TT, and the traces give the clock-pin slew at each corner.
- ``make clock-trace-top`` reports the FF hop gap but has no bound on which it fails. The gap was
  -2.2 to -1.8 ps in the run, and flat timing covers the hops' hold.
- The equivalence proof of the netlist with cloned gates never finished. The split is not used.
- The sign-off's ``equiv`` and ``rtl`` compare with ``scan_en`` at 0, and ``rtl`` compares 4
  registers of the partition and 32 of the top over random runs instead of a proof. The shift path
  through the SLVT gates rests on the scan shift simulation.
- The drop at bank 1's memory clock buffer is the trace's own analysis on the sign-off's instance
  power, not the sign-off's solver, which reads 0.25 to 0.4 mV lower at the same places.
- The data-side figures come from single trial layouts, and setup moves by 10 to 15 ps between
  layouts of one recipe. Why the scan reorder gives longer hops on a moved placement was not found,
  and the run's scan hops were not measured.
- The figures through the memories rest on their typical-only timing view and the power estimates
  of 1.8 and 0.4 mW, and are estimates: memory paths, the insertion delay as far as the banks'
  clock pins load the tree, power and IR drop.
