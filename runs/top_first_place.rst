rdm_top first floorplan and placement
=====================================

This is the first run of the top through synthesis, floorplan and placement of the spine, with
the four partitions as blocks. ``make synth-top``, ``make place-top`` and ``make
picture-top`` ran on the RTL of commit e22439b. The partition views came from the placed partition
that ``make place-part`` had left in ``build/part`` at that time (an earlier partition RTL, 110.4
x 110.7 um, 211 pins, M6 bands of 18.45 um). Every figure here is an estimate: clocks are ideal,
wires are estimated from placement, and the partition's timing view rests on its own placement
and on the typical-only memory models.

Synthesis
---------

The top synthesized to far more than planned. The 24,000-cell limit is twice the plan's estimate
of 12,000, and sign-off's size check allows 1.5 times the limit in the synthesized netlist, so
this netlist fails it. The drain scheduler (5,199 flops) and the handle table (3,328 flops) hold
most of the registers.

==================  ==========================  ==========
figure              ``make synth-top``          plan
==================  ==========================  ==========
cells               43,071 (and 4 partitions)   12,000
flops               13,529                      
clock gates         276                         
cell area           6,917 um2                   
Vt share            LVT 5.0%, RVT 90.9%,        SLVT at
                    SLVT 4.1%                   most 32%
==================  ==========================  ==========

Floorplan
---------

The spine is sized from the cell area. The flops are swapped for scan flops at the floorplan,
which adds 986 um2, so the spine must hold 7,903 um2 of cells. At 50% utilization over the height
of two partitions and their channel (231.4 um) that takes 68.7 um, against the 28 um of the plan.

::

  spine: cells 6916.8 um2 + scan swap 985.8 um2 at 50% = 15805.3 um2 over 231.40 um: 68.688 um wide
  die: 292.464 x 233.820 um, partitions 110.376 x 110.700 um, channel 9.972 um
  pins: 72 on the west edge, M6, 122.776 to 139.226 um, every 3 tracks
  pins: 74 on the east edge, M6, 122.776 to 139.226 um, every 3 tracks
  pins: 74 on the east edge, M6, 94.354 to 110.804 um, every 3 tracks
  region: dispatch, 7183 cells, 34.3 x 150.8 um at (111.9, 55.6)
  region: drain, 5199 cells, 34.3 x 110.4 um at (146.2, 61.6)
  power: 35 feed points for VDD
  power: 42 feed points for VSS

``scripts/check_top_floorplan.py`` passed every check on the placed DEF (orientations, channels
of 9.972 um, port edges and bands, cells only in the spine, M7 as the top layer). On
``tests/cases/rdm_top_bad_floorplan.def`` it failed, as it must, on the orientation, both channels
and the ingest pin (``make check-top-bad``).

Placement
---------

Repair added 723 buffers and resized 443 cells, and the spine ended at 59.3% utilization. The
placed timing at SS with ideal clocks:

============================================================  ==========  ================================
path                                                          slack (ps)  cause
============================================================  ==========  ================================
``rst_n`` to ``ahb_hrdata[8]`` (set_max_delay)                -690.4      see below
``rst_n`` to ``dec1_valid``, ``ing_ready``                    -253, -225  see below
``dec0_ready`` to ``u_drain.drain_latency[3]``                -291.7      ready fans out to the port FIFOs
``u_ingest.head_tag[13]`` to ``u_dispatch.copy_e_code[8]``    -266.6      dispatcher logic depth
``ahb_hwdata[8]`` to ``ahb_hresp``                            -134.4      see below
hold, worst                                                   +22.8
============================================================  ==========  ================================

TNS is -69,934 ps over 601 endpoints: the ingest and dispatcher LLR registers (about 240),
``u_drain.out_data`` (128) and the handle table (64).

Three of these are not placement faults:

- Synthesis builds the test-mode bypass of ``rdm_reset_sync`` with a consensus term
  (``tm & rst | !tm & held | rst & held``), so in functional mode ``rst_n`` still has a timed
  path past its synchronizers to every register with a synchronous reset and to the ports. The
  set_max_delay bound then counts the output delay too, and ``ahb_hrdata`` (1.25 ns out) can never
  meet it. Building the bypass from an instantiated kit cell inside the wrapper, as the clock
  gate wrapper does, would let case analysis cut these paths.
- The CMD opcode check goes from ``ahb_hwdata`` straight to ``ahb_hresp`` and
  ``ahb_hreadyout`` in the same data phase. With 1.25 ns in and 1.25 ns out on a 2.5 ns clock
  this path has no time at all, whatever the layout does.
- ``decN_ready`` reaches 64 data registers and the latency counter behind 420 ps of input delay.

Global routing trial
--------------------

A global route of the placed design (a trial, not part of the flow) showed the spine far too
crowded for its vertical layers. The floorplan was repeated at 35% utilization for comparison.

==============  ==========  ============  =============  ===============================
spine           die width   setup WNS     TNS            tracks over 115%, global route
==============  ==========  ============  =============  ===============================
50%, 68.7 um    292.5 um    -690.4 ps     -69,934 ps     885,569 (M3 at 99.8%)
35%, 97.6 um    321.4 um    -610.8 ps     -166,728 ps    463,221
==============  ==========  ============  =============  ===============================

The overflow column of the run table counts those tracks over 115%, and its area column the
placed cell area of the spine. Neither spine routes. At 50% the global route's guides ask for
about 1.66 m of vertical wire in the spine, spread over ordinary signal nets (the two clock nets
take 11 mm of it), while the spine's vertical tracks (1,908 on M3, 1,431 on M5 and about 966 on
M7 beside the power straps, each 231 um long) give about 1.0 m.

A wider spine alone helps less than that suggests, because the placer still packs the cells to
its target density. Later trials on the RTL of commit 67770da lowered both:

==================  ===============  ==========  ===============================  =====================
spine utilization   place density    spine       tracks over 115%, global route   worst gcell
==================  ===============  ==========  ===============================  =====================
50%                 0.60             68.7 um     943,230                          1426% at (108.3, 37.6)
35%                 0.40             98.1 um     567,076                          1027% at (209.8, 43.3)
25%                 0.30             137.4 um    296,194                          790% at (249.7, 60.4)
==================  ===============  ==========  ===============================  =====================

At every width the worst gcells sit on a partition's pin edge, where 211 pins at 0.24 um on M4
leave the partition within its middle two thirds, so the partition's pin spacing is part of the
problem as well as the spine's width. The cause is the top's size, 3.6 times the plan's, with the north-south
traffic between the dispatcher, the drain and all four partitions, so the 50% setting was kept
and the routing was left for the next round.

Ingest registers beside the dispatcher
--------------------------------------

The ingest registers were left free in the first run and spread over the spine, and the worst
register path ran from ``u_ingest.head_tag`` into the dispatcher. ``u_ingest`` was put into the
dispatcher's region, which sits on the ingest bus, and ``make place-top`` ran again. The RTL had
moved on to commit 67770da in between (43,001 cells), so the figures mix both changes.

==================================  =================  =================
figure                              first run          ingest in region
==================================  =================  =================
worst setup (``rst_n`` path)        -690.4 ps          -603.1 ps
worst ``clk`` path                  -291.7 ps          -522.2 ps
worst register to register          -266.6 ps          -366.8 ps
TNS                                 -69,934 ps         -78,640 ps
violating endpoints                 601                558
ingest registers among them         140                104
hold, worst                         +22.8 ps           +31.6 ps
spine utilization after repair      59.3%              59.9%
==================================  =================  =================

The ingest endpoints fell, but the worst paths now run from ``dec0_ready`` into
``u_drain.out_data`` (a BUFx2 drives the 110 um port wire, then about 15 gates) and inside the
dispatcher (``copy_e_code`` to ``forward_target``). Both are logic depth behind the port or
register and are left to the RTL and to timing repair after the clock tree. The layout picture
``rdm_top_placed.png`` is of this run.

Early sign-off
--------------

``signoff run --early`` reached SIGNOFF PARTIAL on both the synthesized netlist and the placed
DEF, with the configuration entries for the top's files, modes and partition views (lock, sdc
23 of 23, constrained 19 of 19, exceptions 3 of 3, and placement 2 of 2 on the DEF). The
sign-off configuration in ``signoff`` did not yet hold those entries, so the runs used a copy
with them added.

Not checked
-----------

The partition views came from a partition that is older than the RTL of this run. No clock tree,
routing or timing repair ran, and nothing here was timed at the fast corner or in shift mode.
