rdm_part floorplan and placement
================================

This run took the partition RTL of commit f7c856f (``WINDOW`` at its default of 16) through the
CI part of the flow: synthesis, floorplan, scan swap, global placement, scan stitching, repair,
detailed placement, the placed-design checks and the equivalence check. The command was
``make ci-flow`` in a clean export of that commit, and it took 36 s on 8 threads.

Floorplan
---------

The outline follows from the synthesized cells, the area that the scan swap adds, and the
macros, at 52% utilization. The floorplan log prints the derivation::

    outline: cells 3611.1 um2 + scan swap 439.7 um2 + macros 2315.3 um2 = 6366.1 um2
    outline: at 52% utilization 12242.6 um2, 110.646 x 110.700 um (12248.5 um2)
    banks: pitch 14.36 um, west edge of the bank area at x = 59.21 um
    pins: 209 on the west edge at a pitch of 0.288 um
    bands: M6 kept free below y = 18.450 and above y = 92.250 um
    scan: 6032 flops swapped for scan flops

The plan's first estimate was 105 x 105 um. The RTL has more cell area than the estimate
(3,611 um2 against 3,000 to 3,400), so the outline came out 5 um larger each way.

.. image:: rdm_part_placed.png
   :width: 400

The banks stand in two rows of four at the north and south edges of the east half, with 6 um
gaps at their pin edges. The descriptor memory sits at mid-height west of the banks. The two
M6 bands belong to the top.

Placement and timing
--------------------

Placement is timing-driven at a target density of 0.62. The four chains hold 1,508 flops each.
Repair added 555 buffers, 538 of them behind tie cells (mostly the banks' write masks, which the
wrapper ties high). The placed design is at 53.9% utilization, counting taps and repair
buffers.

Timing is at the slow corner with scan flops, clock gates, 5% OCV, the macros' 10% derate and
30 ps of uncertainty, with ideal clocks and wires estimated from placement.

=====================================  ==========  ===========  ======
figure                                 after       target       met
=====================================  ==========  ===========  ======
setup WNS                              -38.1 ps    -47 ps       yes
setup TNS                              -159.7 ps
hold WNS (no hold repair yet)          -5.2 ps
violating endpoints                    6
=====================================  ==========  ===========  ======

The worst paths are not in the banks. They are the context table's completion check
(``u_ctx.pending`` to ``u_ctx.check_ctx``, -38.1 ps, 22 levels after a scan flop whose output
carries 14 fF at a 228 ps slew) and the address generator's in-column test
(``u_agu.s4_walk`` to ``u_agu.s5_in_column``, -24.5 ps, a chain of full adders)::

    Startpoint: u_ctx.pending[20]$_SDFFE_PP0P_
    Endpoint: u_ctx.check_ctx[1]$_SDFFE_PP0P_
         3   14.3  227.5  169.5  169.5 ^ u_ctx.pending[20]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                                 919.1   data arrival time
                                 881.0   data required time
                                 -38.1   slack (VIOLATED)

The banks' read-to-accumulate path, which the plan expected to be the worst, has 113.8 ps of
slack (``u_bank_4`` read data to ``write_q_data[26]``). The memory's clock-to-output counts
239.8 ps there, its typical 218 ps with the 10% derate. No placement guides were used for the
bank pipelines, since the placer already puts them at their macros' pin edges and their paths
have margin.

Checks and equivalence
----------------------

``make check-part`` passed: every SDC query matches in both modes, ``check_setup`` is clean in
both modes, the placement is legal, the nine macros are inside the core, on the grid, fixed and
apart, all 58,062 supply pins are connected, and the floorplan check passed its 38 items (M6
bands, pins on the west edge, bank rows and orientations, four chains of one clock each, every
flop on a chain, layers M2 to M6, SLVT 1.4%). ``make check-part-bad`` showed each check failing
on its bad input. The equivalence check proved the placed netlist equal to the RTL, with
``scan_en`` held at 0, in 10 s.

The first equivalence runs of the day ended with no answer (exit 2) after 4 to 12 minutes. The
reference holds x where the address generator reads past the end of a vector, and the job let
the netlist take no particular value there. Once the job let such an x take any value, the same
netlists were proved in 8 to 10 s.

Second run: setup repair at placement
-------------------------------------

The RTL of commit d89fba4 (the banks back on a plain saturating sum, 23,093 cells at
``WINDOW`` = 16) gave a slightly smaller outline, 109.782 x 110.160 um, and a worse placed
slack. The context table's completion check came out at -61.7 ps, past the -47 ps target, with
the same shape as before: an SDFHx1 output at a 210 ps slew, then 24 levels of AND-OR logic.

Setup repair was added between ``repair_design`` and detailed placement. With the default moves
the repair inserted 1,549 buffers and resized 5,241 cells for two failing endpoints, so it is
limited to sizing, pin swaps and Vt swaps. The same run then gave:

=====================================  ============  ============  ===========
figure                                 no repair     sizing only   target
=====================================  ============  ============  ===========
setup WNS                              -61.7 ps      +19.5 ps      -47 ps
setup TNS                              -78.4 ps      0
hold WNS (no hold repair yet)          -5.7 ps       -5.7 ps
cells resized                          0             3,482
SLVT share                             4.6%          4.3%          32%
design area (cells and macros)         6,519 um2     6,529 um2
=====================================  ============  ============  ===========

The worst paths after repair are ``u_ctx.check_ctx[4]`` to ``u_ctx.check_ctx[1]`` (+19.5 ps)
and the address generator's in-column test (``u_agu.s4_walk[2]`` to
``u_agu.s5_in_column[6]``, +20.0 ps). The banks' read-to-accumulate path has 92.3 ps
(``u_bank_5`` read data to ``write_q_data[24]``). The placed design is at 54.0% utilization,
the chains hold 1,508 flops each, the checks and ``check-part-bad`` passed, and the netlist was
again proved equal to the RTL. The picture above is from this run.

Third run, commit b813727
-------------------------

After the context table's next-context search was rebuilt with two priority encoders, the RTL
of commit b813727 synthesized to 22,692 cells (6,032 flops, 55 clock gates, SLVT 0.9%), and
the outline came out at 109.458 x 109.890 um. The setup repair started from -90.6 ps on the
address generator's in-column test (its own estimate, with wires taken a little worse) and
ended at +72.7 ps after resizing 3,811 cells. The placed report then gave:

=====================================  ============
figure                                 b813727
=====================================  ============
setup WNS                              +74.1 ps
setup TNS                              0
hold WNS (no hold repair yet)          -2.2 ps
bank read-to-accumulate, worst         +95.1 ps
utilization                            54.0%
=====================================  ============

The worst setup paths are now in the address generator (``u_agu.s4_walk[1]`` to
``u_agu.s5_in_column[4]``, +74.1 ps, and ``u_agu.o1_offset[2]`` to ``u_agu.o2_index[29]``,
+74.4 ps), then the context table (+90.1 ps) and the banks (``u_bank_5`` read data to
``write_q_data[8]``, +95.1 ps). ``make ci-flow check-part-bad`` took 31 s with every check
passing and the netlist proved equal to the RTL.

What is open
------------

Hold was not repaired, the clock tree was not built, and nothing was routed, so the timing
above rests on ideal clocks and placement-estimated wires. The completion check in ``u_ctx``
meets only after sizing, with 24 logic levels, so it is the first path to watch after the tree. The shift mode was checked for constraints only.
The 538 tie buffers could become one tie cell per pin.
