rdm_part clock tree, routing and first whole sign-off
=====================================================

These runs took the placed partition through the clock tree, routing, GDS and the hand-off
views, and then through the whole sign-off. The final run is ``make route-part gds-part
views-part`` with the flow of commit 115aa36 on the partition RTL of commit 168c928 (``WINDOW``
back at 16). It took 1 min 44 s on 8 threads from the placed database, and the sign-off run
(``signoff run signoff/rdm_part.toml -j 8 --record``) took 15 min.

The routed partition keeps the outline of its floorplan, 109.458 x 109.890 um (12,028 um2). Its
cells, taps and macros fill 58.9% of the core, against 54.0% after placement.

Clock tree
----------

The tree starts at the ``clk`` pin on the west edge. The builder would put the nine memories on a
tree of their own, so their clock pins are taken off ``clk`` first. Once the register tree
stands, each memory gets a buffer of its own beside its pins, fed from the same net as the leaf
buffer of its nearest register. The tree has 535 buffers, an insertion delay of 260 to 267 ps
and 6.8 ps of skew by the builder's own count, with clock wires estimated as M5.

Two first attempts at hanging the memories were wrong. The first search for leaves counted any
buffer that drives a flop input, so six memories ended up on data nets, and the sign-off's
equivalence check failed on their clock pins. The second hung each memory on a register leaf. A
bank's two clock pins load 50 fF, so that leaf slowed down, and the sign-off found 134 register
clock pins over the 60 ps slew limit at TT (173 ps worst) and eight port registers 69 ps from the
mean arrival. With a buffer for each memory, the sign-off reads a clock slew of 32 ps and a port
skew of 20.5 ps.

The SDC is read again once the tree stands, so that the port budgets count from its mean arrival.
Setup and hold are then repaired in both modes at SS and FF in one session. Every port gets a
buffer before the tree, since the placed design had 109 ports wired straight to logic. A first
sign-off run reported them before it was stopped, because the RTL changed under it and the
rebuild replaced its inputs. The hold margin is 20 ps. With 10 ps the first sign-off run
missed hold on eight input-port paths at FF by up to 1.5 ps (``desc_data[29]`` to
``u_desc.port_data[29]``). Hold repair added 4,383 buffers over both stages, 1,657 of them on paths that end only at
scan inputs (``QN`` to ``SI`` of neighbouring flops).

Routing
-------

The first global route (at the ``b813727`` placement) found 41% of the core over the capacity left
by a 25% cut on M2 to M6, worst at the mouths of the bank gaps, around the descriptor memory and
at the pin edge. Setup read -246 ps there, and the detailed route stopped with 1,639 violations.
Cutting M3 to M6 by 15% and M2 by 50% left 1,927, and cutting every layer by 40% stopped global routing on
the 3,098 nets that cross the top of the south bank row. At ``WINDOW`` = 12 the 25% cut also
stopped global routing.

The placement stage judged routing demand without the router's layer adjustments, so it saw far
less congestion than the router did. The tree stage now refines the placement from where the
cells stand, routability-driven with the same 25% cut, before it builds the tree. The core over
capacity then fell to 3.3% at ``WINDOW`` = 12 and to 15.1% in the final run, and no gcell edge
was short of real tracks.

At ``WINDOW`` = 12 the 321 violations left all lay at the pin edge of one bank column
(x = 70.5 um). The router
reached those M4 pins from M5 through a via just past the pin's end, over the bank's own supply
rails. A thin M5 obstruction along each memory's pin edge, present only during detailed routing,
makes it come in on M4 from the gap, and the route then closed with no violation. The kit has no
antenna rules. Fillers of all three Vts fill the rows, and no partition wire or via is on M6 in
either band::

    route: detailed route call 1 left 0 violations
    route: 0 antenna violations
    route: 0 nets with M6 in the bands (y below 18.315 or above 91.575 um)

The band check reads the routed DEF. With its window moved to y = 40 to 60 um, where partition
M6 is allowed, it found 2,283 nets (on the ``WINDOW`` = 12 layout), so it does see wires.

.. image:: rdm_part_routed.png
   :width: 400

Timing
------

The flow's figures are at SS and FF with 5% OCV, the memories' 10% derate and the port budgets
from the mean arrival. The last flow column is on extracted wires, and the sign-off column is the
sign-off's own extraction and timing (TT added).

==================  ==========  ===========  ===========  ===========  ==========  ==========
setup WNS (ps)      placed      tree,        tree,        global       routed,     sign-off
                    (ideal)     unrepaired   repaired     route        extracted
==================  ==========  ===========  ===========  ===========  ==========  ==========
func SS             +74.1       +8.8         +23.3        -7.1         +25.7       +41.6
func TT                                                                            +178.9
func FF                         +218.8       +212.2       +194.9       +233.4      +236.4
shift SS                        +4,582       +4,553       +4,522       +4,582      +4,590
shift FF                        +4,748       +4,742       +4,724       +4,763      +4,766
==================  ==========  ===========  ===========  ===========  ==========  ==========

==================  ==========  ===========  ===========  ===========  ==========  ==========
hold WNS (ps)       placed      tree,        tree,        global       routed,     sign-off
                    (ideal)     unrepaired   repaired     route        extracted
==================  ==========  ===========  ===========  ===========  ==========  ==========
func SS             -2.2        -48.0        +31.5        +27.7        +45.5       +46.2
func TT                                                                            +29.5
func FF                         -36.3        +16.2        +9.5         +18.0       +16.8
shift SS                        -48.0        +31.5        +27.7        +45.5       +46.2
shift FF                        -36.3        +16.2        +9.5         +18.0       +16.8
==================  ==========  ===========  ===========  ===========  ==========  ==========

Setup TNS was -11.1 ps at the global route before its repair, hold TNS -7,504 ps at FF behind the
unrepaired tree, and both are 0 from then on. The worst setup path after routing runs in the
drain reader (``u_drain.n_code[2]`` to ``u_drain.override_q[61]``, +25.7 ps in the flow), and the
sign-off's runs in the address generator (``u_agu.o0_d[2]`` to ``u_agu.o1_k[34]``, +41.6 ps).

======================================  ============  ============
figure                                  placed        routed
======================================  ============  ============
cells (no taps or fill)                 24,703        31,821
cell area                               4,093 um2     4,683 um2
utilization                             54.0%         58.9%
global route over adjusted capacity     n/a           15.1% of core
gcell edges short of tracks             n/a           0
router violations                       n/a           0
sign-off DRC violations                 n/a           0
clock latency (mean, SS)                ideal         260.6 ps
clock skew (sign-off)                   ideal         29.9 ps
port register skew (sign-off)           ideal         20.5 ps
clock slew at register pins (TT)        ideal         32.1 ps
wire length                             n/a           350,877 um
SLVT share                              6.3%          2.9%
======================================  ============  ============

Sign-off
--------

The whole run ends in ``SIGNOFF FAIL``, with 23 checks passed, among them slack, clocks,
electrical, routing, drc, lvs, equiv and macros. Its failing lines::

    FAIL  structure    5 of 6 items passed, 37 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR mutants      0 of 1 items passed, 732 s
            error run: with no mutant on, run test=rates,seed=1 of rdm_tb does not pass on the RTL as Yosys reads it
    FAIL  gatesim      0 of 24 items passed, 758 s
            fail synth/test=workload,seed=1: fails from seed1, seed3: %Error: rdm_drain.sv:363: Assertion failed
    FAIL  ir           0 of 2 items passed, 888 s
            fail drop/VDD: 1.2793 % (at most 1), 8.95 mV at u_sched.depends[233]$_DFF_P_ (56.025, 108.81)
            fail drop/VSS: 1.3397 % (at most 1), 9.38 mV at clkbuf_u_bank_0_u_mem_u_sram (54.864, 108.54)
    SIGNOFF FAIL rdm_part (not signed off): 23 passed; failed: mutants, gatesim, structure, ir

Each of these stands in ``tb/pending``, the project's one list of open items. None comes from the
tree or routing stages. The IR drop peaks in the north band west of the banks, where cells are fed
over the 0.12 um M5 straps alone, up to 17 um from the nearest M6 strap, so the floorplan's grid
needs more M5 under both bands. ``test_mode`` is read nowhere in the partition. The gate-level
bench runs stop at the top's drain latency assertion on the synthesized netlist as well as on the
routed one, and that was not diagnosed here. The mutant runs need the bench's rate run to pass
first.

What is open
------------

The placement refinement sits in the tree stage, because the placement stage is part of CI and
was left as it is. Moving the layer adjustments into the placement stage would make the placed
database the one that is routed. The refinement and the band obstructions cost the CI placement
nothing, but the placed checks and the equivalence check of CI still run on the unrefined
placement, and the routed netlist is proved only by the sign-off's equivalence check. The
memory timing rests on their typical-only views, so all memory paths are estimates. The views
in ``build/part/views`` were written but not read back by the top in this run.

IR drop under the bands
-----------------------

The whole sign-off above failed its ``ir`` check on both rails, with the drop peaking in the
north band just west of bank 0::

    fail drop/VDD: 1.2793 % (at most 1), 8.95 mV at u_sched.depends[233]$_DFF_P_ (56.025, 108.81)
    fail drop/VSS: 1.3397 % (at most 1), 9.38 mV at clkbuf_u_bank_0_u_mem_u_sram (54.864, 108.54)

The solver's current and voltage files of that run show where it comes from. The M6 straps are
the feed points and drop nothing, and the outermost pair ends at y = 89.5 um in the north and
19.1 um in the south, so a cell at the die edge hangs on about 20 um of M5. Each 0.12 um M5 strap
at x = 54.5 um carries 0.16 mA into the band, falling almost linearly to 0.06 mA at y = 105 um.
At 0.463 ohm per square that strap has 3.9 ohm per um, and a uniformly loaded 20.5 um strap fed
from one end drops I R L / 2, about 6.3 mV. The two-cut via onto the M6 strap (5.9 ohm) adds
another 0.9 mV, and the followpins and via stacks the rest. The voltage file agrees: at x = 53 to
57 um the VDD drop is 0.3 mV under the last M6 strap, 1.0 mV at y = 90 um, 5.8 mV at 100 um and
8.2 mV at 108 um. The south band was just as bad (8.47 mV on VDD at (35.2, 3.5) um), while no cell
between the bands dropped more than 3.1 mV.

The M5 part falls with the width of M5 that feeds each um of band, so the grid now has two more
straps per rail in every 5.4 um pitch under the bands (0.216 um wide at offsets of 2.1 and 3.9 um),
and each strap feeds a column a third as wide. They are built over the whole core and cut back
after the grid is made. West of the banks they keep the two outermost M6 straps of each net, which
gives every band strap two 4-cut vias onto its own net's M6 and takes the load off the single
2-cut via of the old straps. In the channels between the banks they run on to the first M6 straps
past the banks, because pdngen no longer adds a channel strap there and the rows in the channels
would otherwise be cut off. The banks' own straps are unchanged (1.63 um of M5 per rail, checked
by ``check-part``). The first version of the cut also removed M1 to M2 vias, and the sign-off's
``grid`` check of that layout found 2,000 pins and shapes cut off, so that run was stopped. A
``check_power_grid`` by hand on the next floorplans found the channel rows and some stranded via
pads cut off, and both were mended before the run below.

The run is ``make route-part gds-part`` from the floorplan with the power grid of commit 07f3f2a, then
``signoff run signoff/rdm_part.toml --only ir,grid,routing,power --out build/signoff_part_ir``
(9 min on 6 cores). Its ``ir`` lines::

    pass drop/VDD: 0.45657 % (at most 1), 3.2 mV at clkbuf_u_bank_1_u_mem_u_sram (69.012, 108.27)
    pass drop/VSS: 0.48386 % (at most 1), 3.39 mV at clkbuf_u_bank_1_u_mem_u_sram (69.012, 108.54)

The check failed only on the two ``tb/pending`` rows, which have no failure left under them and
are removed. The worst cell is now the clock buffer of bank 1 in the channel west of it, and at
x = 53 to 57 um the drop at y = 108 um fell from 8.2 mV to 2.4 mV.

==================================  ====================  ====================
figure                              before (full run)     after (``ir`` run)
==================================  ====================  ====================
VDD drop                            1.28% (8.95 mV)       0.46% (3.20 mV)
VSS drop                            1.34% (9.38 mV)       0.48% (3.39 mV)
worst VDD drop in the south band    8.47 mV               2.77 mV
power (TT, workload)                76.4 mW               76.2 mW
router violations                   0                     0
sign-off wire length                350,877 um            361,631 um
sign-off vias                       378,113               393,911
nets with M6 in the bands           0                     0
==================================  ====================  ====================

The router closed with no violation and the sign-off's ``grid``, ``routing`` and ``power`` checks
passed. The flow's extracted timing after routing is +25.7 ps setup at SS and +15.1 ps hold at FF
in the func mode, against +25.7 ps and +18.0 ps before. The sign-off's own timing checks, DRC,
LVS and equivalence were not rerun on this layout, so the figures of the whole run above still
belong to the old grid. ``make ci-flow check-part check-part-bad`` passed on the new floorplan, and
the placement stage took 6 s.

Whole sign-off on the band-strapped layout
------------------------------------------

With the bench's reset start mended (both resets now fall just after time 0, so that registers
with an asynchronous clear are cleared by the falling edge before the first clock edge),
``signoff run signoff/rdm_part.toml --only gatesim`` ran (24 of 24 gate-level runs pass, from
random, second random and all-ones start states), and then the whole run, ``signoff run
signoff/rdm_part.toml -j 6 --record``, on the same layout as the ``ir`` run above (RTL 168c928,
bench 1a28716, 15 min). The top's first sign-off then asked for two RTL changes (commit 5eb3ca8,
see ``top_route.rst``): the partition's checks start only after a reset of eight cycles, and
the reset synchronizer, which the partition does not use, is written without its redundant
term. The checks are simulation-only code, the partition was rebuilt from synthesis to GDS and
its netlist is unchanged (md5 142eafcc8db3), and the whole run was repeated on that RTL with the
same result (18 min). It ends::

    SIGNOFF PASS rdm_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ===============================================
figure                          whole run, band-strapped layout
==============================  ===============================================
setup, func, SS                 +30.6 ps (``rst_n`` to ``u_agu.o1_valid[0]``)
hold, func, FF                  +13.3 ps (``u_bank_4.write_q_valid`` to the bank's ``wen_in``)
port skew, SS / FF              15.2 ps / 13.3 ps (at most 47.05 ps)
clock skew, clock-pin slew      29.4 ps, 31.5 ps (at most 60 ps at TT)
IR drop VDD / VSS               0.46% / 0.48% (at most 1%)
DRC, LVS, routing               0 markers judged, pass, 0 violations
equivalence                     6,032 registers and 79 outputs proved equal
mutants                         26 of 30 (86.7%), control 14 of 20 (70%)
coverage                        99.4% of lines, 98.2% of branches
gate-level runs                 24 of 24
cells, utilization              22,677 own cells, 58.6% of the outline
==============================  ===============================================

The mutants that survive are the ones listed in ``bench_first.rst`` (the descriptor RAM's load
holding entry, a scheduler context bit, the context table's load condition and the ingress's
first credit), and none is new. The timing is 11 ps lower in setup and 3.5 ps lower in hold than
the first whole run on the old grid, because the band straps moved routes. The flow's own
summary tables (``route_scenes.txt``) print, where a scene has no violation, the first path
group's worst slack and not the scene's, so their positive figures are not the worst; the sign-off
figures above are. The top's flow reads the worst slack of each scene instead.
