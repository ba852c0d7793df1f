Release 1.1 run
===============

Release 1.1 recovers the hold-repair cells of both levels. In release 1.0.1 the partition's tree and
route stages added 3,293 hold cells in each of its four copies and the top's three stages 7,582,
which makes 20,754 over both levels as placed beside 135,949 synthesized cells, and hold then ended
16 to 18 ps above zero at FF. Every one of those cells was traced to the endpoint that it delays,
each class's requirement to its source, and each cause was fixed in the flow. The RTL (540266e), the
locked testbench and model, the constraints and every limit of the specification are unchanged.

The run was a clean clone of commit 9038217 in a folder beside the project, with an empty build
folder. It ran the README's test command (``bash scripts/ci.sh``, 25 passed, 0 failed, 1,605 s),
and then ``make signoff THREADS=8 SIGNOFF_THREADS=6`` in one piece (exit 0, 2,687 s).
``--record`` renewed ``runs/signoff.csv``.

========  ===============================================================================
Level     Verdict
========  ===============================================================================
rdm_part  SIGNOFF PASS, 28 passed
rdm_top   SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row ``rdm_top:drc:rule/M4.W.3``)
========  ===============================================================================

The partition is signed off. The top is not, for the same single row as in release 1.0.1: its DRC
reads the memories inside the partition's GDS as empty cells, and ``make check-memory-pads``
stands in for that rule (392 of 392 markers on memory rails in this run, retried unchanged).

Trace
-----

``make hold-trace`` takes each stage's database, finds the cells that hold repair named
(``hold*``) and follows each one forward to the endpoints that it delays. It then times those
endpoints in all four scenes with the stage's own parasitics, takes the stage's hold cells out
again and times them once more, so that each endpoint gets the scene and the slack that it had
before the repair. A cell counts for the worst of the endpoints behind it. The tree stage is timed
on the placement estimate, the route stage on global routes and the top's ECO on the flow's
extraction. ``make hold-gap`` times the near-critical endpoints of a routed level with each
stage's estimate and again with the sign-off's own parasitics of the same layout, which gives the
gap that each stage's margin must cover.

The trace below ran on the databases of the Release 1.0.1 run (a clean clone of f1e2a60), before
any change, with ``HOLD_PART`` and ``HOLD_TOP`` pointing at that run's build folder. "Missed"
counts endpoints below zero before the repair, and "in margin" those between zero and the stage's
margin (20 ps at the tree and route stages, 10 ps at the ECO).

=======================================  =====  =====  =====  =====  ========  ======  =========
rdm_part, Release 1.0.1 run              Tree   Route  ECO    Cells  Endpoints Missed  In margin
=======================================  =====  =====  =====  =====  ========  ======  =========
memory inputs                            1,620  368    n/a    1,988  993       417     216
scan shift hops within the partition     996    83     n/a    1,079  1,073     2       1,031
partition inputs (against the budget)    199    1      n/a    200    107       35      70
scan inputs from ``scan_in``             6      1      n/a    7      4         2       2
inside ``u_agu`` and ``u_bank``          12     7      n/a    19     19        0       16
all                                      2,833  460    n/a    3,293  2,196     456     1,335
=======================================  =====  =====  =====  =====  ========  ======  =========

=======================================  =====  =====  =====  =====  ========  ======  =========
rdm_top, Release 1.0.1 run               Tree   Route  ECO    Cells  Endpoints Missed  In margin
=======================================  =====  =====  =====  =====  ========  ======  =========
scan shift hops, ``clk``                 6,137  365    789    7,291  6,875     98      5,739
scan shift hops, ``hclk``                70     17     1      88     88        0       84
``hclk`` paths, crossings and ports      57     13     0      70     47        17      27
scan inputs from ``scan_in``             13     1      0      14     4         3       1
chip inputs (``ing_llr``, ``ing_tag``)   0      0      84     84     76        0       4
partition-to-spine hops                  0      8      0      8      4         0       0
spine-to-partition hops                  0      0      0      0      0         0       0
inside ``u_drain`` and ``u_dispatch``    4      16     7      27     27        0       9
all                                      6,281  420    881    7,582  7,121     118     5,864
=======================================  =====  =====  =====  =====  ========  ======  =========

Nearly every endpoint had its worst slack before repair at FF in the functional mode. The
exceptions are the few scan inputs fed from chip ports, which had it in shift, and four spine hops
at SS.

What sets each class's requirement:

- Memory inputs. The banks' write data, address and enables must arrive about 39 ps after the
  launching register's output changes (the memory's hold time in its typical view, the 8 ps of
  uncertainty and the skew to the bank's clock buffer), and the path from that output gives 34.
  These 417 endpoints miss without any margin, so the cells are needed, but the repair built them
  from BUFx2 and BUFx4, two cells an endpoint, because the flow's list of cells left out everything
  named ``*xp*``, the kit's delay cells (``HB1xp67`` to ``HB4xp67``) among them.
- Scan shift hops. A ``QN`` to ``SI`` hop has clock-to-output (about 39 ps at FF) against the
  scan input's hold time, 8 ps of uncertainty and the skew between the two flops' clock pins.
  On one leaf that leaves about 20 ps. The chains had been stitched by place before the tree
  existed, and in the spine seven hops in ten crossed from one leaf to another, often behind two
  clock gates, which took 10 to 20 ps of skew. The median hop still met hold by 13 to 16 ps, and
  only 100 of the 8,036 hops that got cells missed. The cells came from the flow's 20 ps margin
  at every stage, and at the ECO from the repair tool padding endpoints that already met its
  margin. The 789 hops that the ECO buffered had 16.6 ps or more before it.
- Partition inputs. The partition's input budget puts data at the mean clock arrival (a minimum
  delay of 0), and its port registers are clocked up to a few ps after that mean. 35 inputs missed
  by up to 8 ps, and the margin brought in 70 more.
- Spine-to-partition hops. The top put no cell on one. Their hold is repaired once, inside the
  partition against the input budget above, and the top's view arcs then show it met. The top put
  8 cells on 4 partition-to-spine hops at global route, each meeting hold by 22 ps before. The
  unshared clock paths of the hops (``make hop-skew``) cost skew but no cells.
- Top input ports and ``hclk``. ``ing_*`` paths need data after the late clock of the ingest
  registers, about 40 ps after the mean arrival that the budget counts from, and the AHB write data
  after ``hclk``'s tree. Only 17 ``hclk`` endpoints missed. Of the 76 endpoints behind the ECO's
  84 cells on input ports (``ing_llr`` and ``ing_tag``), all but four met its 10 ps margin
  before.

The gap that a margin must cover, from ``make hold-gap`` on the same databases (endpoints with
under 30 ps on the sign-off's parasitics, at FF):

=========================================  ==========  =========  =========  =======
Stage estimate, rdm_part or rdm_top        median      99th       99.9th     largest
=========================================  ==========  =========  =========  =======
placement, partition                       0.1 ps      4.2 ps     5.6 ps     5.9 ps
placement, top, shift registers            0.3 ps      3.0 ps     4.5 ps     9.2 ps
placement, top, functional (with ports)    0.3 ps      3.5 ps     31.4 ps    35.8 ps
global routes, partition                   0.4 ps      5.5 ps     8.5 ps     9.9 ps
global routes, top, functional             0.6 ps      7.1 ps     28.7 ps    41.4 ps
the flow's extraction, partition           0.6 ps      2.0 ps     2.9 ps     3.1 ps
the flow's extraction, top                 0.5 ps      1.8 ps     2.4 ps     2.8 ps
=========================================  ==========  =========  =========  =======

A positive gap means that the stage read hold better than the sign-off's parasitics. The large
gaps at the top are its chip input ports.

Fixes
-----

Each fix is in the flow's scripts with its reason beside it.

1. Hold cells for hold repair. The flow's ``repair_hold`` frees ``HB1xp67`` to ``HB4xp67`` for the
   hold repair and bars them again after it. HB4xp67 gives 37.8 ps at FF for the area of a BUFx4,
   which gives 22.2, so a memory input now takes about one cell.
2. No padding past the margin. Every hold repair passes the repair tool's option that leaves
   endpoints meeting the margin alone (``PNR_HOLD_OPTIONS`` in ``tools/tools.mk``).
3. A margin per stage from the measured gap. The tree stages use 6 ps (the placement estimate's
   gap at the 99.9th percentile, 5.6 ps in the partition and 4.5 ps on the top's registers). The
   partition's route stage is its last repair and uses 10 ps (the global-route estimate's largest
   gap, 9.9 ps). The top's route stage uses 8 ps (its 99th percentile, 7.1 ps), since the ECO
   follows on extracted wires, and the ECO uses 3 ps (the largest gap of the flow's extraction,
   2.8 ps). The top's input ports read up to 36 ps too well on estimated wires, so they are left to
   the ECO.
4. The spine's scan chains in clock-leaf order. Once the tree stands, each of chains 4 to 7 is cut
   at the hops that pass a buffer or an inverter (which repair placed on some flop outputs), and
   within each run the flops are grouped by clock gate and then by leaf, each group where its flops
   stood. The first and last flop of each chain stay. Leaf crossings fell from 10,381 to 1,298
   over the four chains, and ``make scan-shift-top`` shifts every chain.

Trials on the Release 1.0.1 run's tree-stage databases, with that run's hold cells taken out and
the tree stage's repair run again, showed the share of each fix before the layouts ran:

===========================================  ==================  ==================
Tree stage, hold cells added                 rdm_part            rdm_top
===========================================  ==================  ==================
20 ps margin (the release 1.0.1 flow)        2,837               6,272
6 ps margin                                  1,747               not run
6 ps, no padding past the margin             1,439               not run
6 ps, no padding, delay cells                576                 810
the same, with the spine's chains reordered  n/a                 111
===========================================  ==================  ==================

One more change came from the first layout of these scripts, a trial build before this run. Its top
met every limit but the port edges: ``dec0_data[2]`` and ``dec0_data[8]`` had been routed on
neighbouring M6 tracks for 112 um, and the sign-off's extraction read their edges at 113.5 and 106.6
ps at SS against 94.1, where the flow's own read 84.4 and 80.4 (setup +58.0 ps and hold +1.9 ps in
the same sign-off timing run). Their drivers had moved a row in placement. The ECO now gives any bus
output over three quarters of the limit on the flow's extraction twice the spacing on M6 and M7 and
routes it again. In the Release 1.1 run that was the same five ports, and the sign-off's worst
output edge is 84.4 ps (``dec0_data[59]``). A rule on all 147 bus wires had made the global router
detour them over M2 in release 1.0.1.

None of these changes the clock structure. The partition branch, the point where it leaves the
trunk and the place where a hop's hold is repaired stay as the specification describes them, so
the plan needed no new design review. The specification's section "Hold repair" now states the
margins and where a hop's hold is repaired.

Before and after
----------------

The same trace in the Release 1.1 run, with the new margins (6 ps at the tree, 10 and 8 ps at
global route, 3 ps at the ECO):

=======================================  =====  =====  =====  =====  ========  ======
rdm_part, Release 1.1 run                Tree   Route  ECO    Cells  Endpoints Missed
=======================================  =====  =====  =====  =====  ========  ======
memory inputs                            567    27     n/a    594    536       418
scan shift hops within the partition     18     130    n/a    148    148       2
partition inputs (against the budget)    41     11     n/a    52     51        24
scan inputs from ``scan_in``             3      0      n/a    3      3         2
inside ``u_agu``                         0      1      n/a    1      1         0
all                                      629    169    n/a    798    739       446
=======================================  =====  =====  =====  =====  ========  ======

=======================================  =====  =====  =====  =====  ========  ======
rdm_top, Release 1.1 run                 Tree   Route  ECO    Cells  Endpoints Missed
=======================================  =====  =====  =====  =====  ========  ======
scan shift hops                          45     5      0      50     50        26
``hclk`` paths, crossings and ports      27     10     0      37     35        14
scan inputs from ``scan_in``             5      0      0      5      3         3
chip inputs (``ing_llr``, ``ing_tag``)   0      1      3      4      3         1
hops between spine and partitions        0      0      0      0      0         0
all                                      77     16     3      96     91        44
=======================================  =====  =====  =====  =====  ========  ======

What keeps the rest is each class's own requirement. The memory inputs need their 39 ps whatever
the margin, and 418 of them miss without a cell; they now take 1.1 cells each, mostly HB2xp67 to
HB4xp67, the most delay for the area that the kit has. The partition's scan hops at global route
(130 cells) and 11 cells on its inputs there are the 10 ps margin of its last repair at work, and
the top's cells sit on hops and ports that missed zero or the margin on their stage's estimate.

===========================================  ============  ============  ============  ============
Figure                                       rdm_part      rdm_part      rdm_top       rdm_top
                                             1.0.1 run     1.1 run       1.0.1 run     1.1 run
===========================================  ============  ============  ============  ============
hold-repair cells (tree, route, ECO)         3,293         798           7,582         96
                                             (2,833, 460)  (629, 169)    (6,281, 420,  (77, 16, 3)
                                                                         881)
placed cells (the sign-off's count)          30,224        27,716        58,683        50,969
synthesized own cells                        22,530        22,530        45,829        45,829
cell area                                    4,532.2 um2   4,316.5 um2   9,676.7 um2   9,052.1 um2
setup WNS at SS, functional (shift)          +42.5 ps      +43.9 ps      +55.0 ps      +58.1 ps
                                             (+4,602 ps)   (+4,603 ps)   (+187.0 ps)   (+196.0 ps)
hold WNS at FF (SS)                          +16.3 ps      +5.2 ps       +17.7 ps      +3.6 ps
                                             (+40.3 ps)    (+27.1 ps)    (+43.9 ps)    (+25.5 ps)
hold endpoints under 5 ps, under 10 ps, FF   0, 0          0, 47         0, 0          9, 61
workload power                               76.03 mW      75.82 mW      323.99 mW     322.42 mW
===========================================  ============  ============  ============  ============

Over both levels as placed (four partitions and the top), the hold cells fell from 20,754 to
3,288 and the placed cells from 179,579 to 161,833. The synthesized cells, 135,949 over both
levels, are unchanged, since the RTL is. The counts of endpoints near zero come from ``make
hold-gap``, which times every endpoint with the flow's timer on the sign-off's own parasitics (its
worst hold at the top, 3.3 ps, is 0.3 ps under the sign-off's). The whole sign-off's figures of
this run:

=============================================  ======================  ======================
Figure (Release 1.1 run)                       rdm_part                rdm_top
=============================================  ======================  ======================
clock slew at the register pins, TT            25.0 ps                 28.7 ps
port registers' skew, worst corner             9.4 ps                  9.7 ps
static IR drop, VDD and VSS                    0.45%, 0.48%            1.70%, 1.71%
mutants, all and control (bars 85%, 70%)       100%, 80%               93.3%, 80%
coverage, lines and branches                   100%, 99.6%             99.6%, 99.1%
worst output edge at the pin, SS               n/a                     84.4 ps (``dec0_data[59]``)
DRC                                            0 markers               392 markers, M4.W.3
LVS                                            pass                    pass
=============================================  ======================  ======================

The project's own scripts in the same run all passed: the testbench, ``xcheck``, scan shift (4
partition chains of 1,495 flops; top chains 4 x 5,980, 4,551, 2 x 4,552 and 960), ``equiv-top``,
``check-top`` and the routed floorplan check, SLVT share (partition 2.7%, top 3.5% of the routed
netlists, against 32%), ``bus-latency`` (drain 10 cycles for every partition),
``exceptions-top`` (52 exceptions, 5,984 endpoints), ``unit-counts-top``, ``check-memory-pads``
(392 of 392), ``flat-timing`` (registers +43.2 ps setup at SS, +5.2 ps hold at FF; boundary hold
+17.8 ps at FF), ``hop-skew`` (hop means 0.3 to 8.2 ps apart at SS and 3.4 to 18.8 ps at FF),
``ir-levels`` (2.15% and 2.19% against 3%), ``port-edges`` (worst bus output 73.3 ps at SS on
the flow's extraction), ``handoff`` (22 files), ``hold-trace`` and ``hold-gap``.

The gap in the run's own layouts, from its ``make hold-gap``, reached 4.2 ps in the partition and
3.7 ps at the top on the flow's extraction, over the 2.8 ps that chose the ECO's margin, and 14.5
ps in the partition on global routes, over the 9.9 ps that chose its route margin. Hold still ended
above zero at both levels, because the tree stage's repair and the gap's spread leave room, but
the margins rest on one layout's figures.

Tried and dropped
-----------------

- Scan chains of the partition in leaf order, with the same script. Its place stage had put a
  buffer or an inverter on so many flop outputs that each chain fell into 210 to 362 runs, leaf
  crossings fell only from 5,041 to 4,512, the hold cells from 798 to 791, and setup at SS lost
  5.3 ps on the route stage's extraction. The partition keeps its placement order.

Not run, and weaknesses
-----------------------

- The margins come from one layout's gap, that of the Release 1.0.1 run. The top's global-route
  gap was measured on the route stage's database with the sign-off's parasitics of the ECO'd
  layout, whose ECO nets it lacks, and the partition's with the sign-off's parasitics of the
  routed layout, which lack some nets of the global-route database. Those nets kept the estimate.
- Hold now ends closer to zero: the partition's worst hold at FF is +5.2 ps and the top's +3.6 ps,
  and 47 and 61 endpoints are under 10 ps. A later layout whose gap runs past these margins can miss
  hold at the sign-off by the difference, and the margins must then be measured again.
- The trace's "before" slack takes the stage's hold cells out again on the final database of the
  stage, so the placement and the other cells are those after the repair.
- The rerouting of coupled bus outputs works from the flow's extraction, which read a coupled
  port about a third faster than the sign-off. A port beside another bus wire that reads just under
  the 70.6 ps threshold in the flow could read up to about 95 ps in the sign-off and miss the limit.
- The input edges at SS rose to 120.2 ps at the port and 130.4 ps at the first cell (98.9 and 107.5
  ps in release 1.0.1, ``make port-edges``). Which wire changed was not traced, and no limit
  holds them.
- As in release 1.0.1, no noise analysis runs, the DRC windows are sampled, scan capture is not
  simulated, and the window cases of the bench hold their LLR exactly ten cycles.
- After the run, ``scripts/hold_trace.py`` counts the scan hops of ``hclk`` flops with the scan
  hops, where the run's copy counted them under ``hclk``. The tables above are the run's own
  tables of ``make hold-trace``, summarized again with that change.
