rdm_top second placement: the spine routes
===========================================

The first placement of the top (run record "rdm_top first floorplan and placement") left a spine
that global routing could not fill and a setup miss of about 600 ps. This round finds the cause
of both and places the spine again. The top RTL is that of commit 7b8a2ea, whose drain FIFOs
hold 12 words, and the partition views are those of the routed partition, copied once from its
hand-off views so that the partition's own runs could go on. Clocks are ideal and wires are
estimated from placement or from global routes, so every figure here is an estimate.

``make synth-top``, ``make place-top`` and the new ``make groute-top`` ran with
``PART_VIEW_SOURCE=build/top/part_routed``. The new target global-routes the placed spine, counts
the overflowing gcells in the congestion report and sums the route guides over the spine's rows
against its tracks, layer by layer. Its default keeps a quarter of each layer back, as the
partition's routing does.

Why the spine did not route
---------------------------

The route guides of the first flow on this RTL asked for 1.57 m of vertical wire in the spine
against 1.11 m of vertical tracks, and the placer's wire length was 1.36 m. With no layer kept
back, 1,019,229 tracks were over 115% of their gcells' capacity, and the worst gcell was at 1268%
near (107.2, 42.2), on the pin edge of ``u_part_sw``. The congestion map put the other crowded
gcells evenly over the spine, with the drain region worst of all::

  route: vertical guides 1.571 m against 1.110 m of tracks in the spine (142%)
  route: horizontal guides 0.914 m against 1.078 m of tracks in the spine (85%)

The cause was the dispatcher and drain regions. The synthesized netlist is flat, so matching
``u_dispatch.*`` and ``u_drain.*`` by name finds the units' 13,400 registers but none of the
30,942 gates, which carry no unit name. Each fence therefore held a unit's registers in one half
of the spine, 37 x 141 um and 37 x 121 um, while the gates between those registers were placed
wherever the rest of their nets pulled them. A trial with the new flow but the old regions
confirms it. Its wire length was 1.60 m against 0.30 m without the two fences, and its global
route overflowed as before.

Both fences were removed. The ingest registers keep a small region of their own at the spine's
west edge on the ingest bus, since they are the port registers. The register file and the reset
synchronizers keep theirs at the two ends. With these changes the spine routes at its old
utilization of 50%, so the spine and the die stay at their first size.

===================================  =================  =========================
global route of the spine            first flow         this flow
===================================  =================  =========================
spine width                          75.2 um            74.3 um
die                                  297.2 x 231.9 um   296.4 x 231.9 um
placed wire length                   1.360 m            0.305 m
tracks over 115%, none kept back     1,019,229          0
vertical, a quarter kept back        189% of 0.832 m    50% of 0.823 m
horizontal, a quarter kept back      112% of 0.808 m    56% of 0.799 m
gcell edges over, half kept back     not run            2, by 2 tracks
gcell edges over, 60% kept back      not run            2,031, by 2,063 tracks
===================================  =================  =========================

The spine was narrower because synthesis gave fewer cells (see below). With a quarter of each
layer kept back the global route has no overflow at all. With half kept back two gcell edges go
over by one track each, and with 60% kept back 2,031 do, every one of them still with free
tracks. Over the partitions the top uses only the three port buses, on M6 in their bands, and
M7 for pin access at the die edge. No spine net leaves the spine.

The spine was also placed at 35% (105.8 um, die 327.9 um wide). It routes too, with 37% and 47%
of the tracks used, but with 60% kept back it overflowed on 2,640 gcell edges against 2,031 at
50%. The wider spine gave no measurable routing margin and made the wires longer
(0.370 m), so 50% was kept. Global placement now also asks for routability in full
(``-routability_driven``). Every run of this round had it, so its own share was not measured.

The partition's pins
--------------------

The partition has 209 signal pins on M4 along its spine-facing edge, mostly 0.288 um apart
(every sixth track) between 23.8 and 86.4 um, inside its middle two thirds. To see whether that
spacing crowds the spine, the top was placed once more with a trial copy of the partition
abstract in ``build/top/part_trial``. The pins keep their order and layer but are spread over
the whole edge,
from 5.0 to 104.9 um at 0.480 um. The M4 blockage of the abstract leaves the edge open over its
full height, and the M6 bands are not touched by M4 pins.

==========================  ======================  ======================
spine                       pins as routed          pins spread (trial)
==========================  ======================  ======================
50%, quarter kept back      no overflow             no overflow
50%, 60% kept back          2,031 edges             4,369 edges
35%, 60% kept back          2,640 edges             482 edges
==========================  ======================  ======================

Once the fences were gone, the pin edges were no longer where the spine overflowed first. The two
trials point in opposite directions, so the difference lies within the change between one
placement and the next. The partition's pin placement needs no change for the top at this
stage. It must keep its pins on M4, off M6 in both bands, and within the edge that faces the
spine. It should be looked at again once the top's clock tree and timing repair have added
their cells.

Timing at placement
-------------------

The reset miss came from the constraint. ``rst_n`` was bounded to one core period at every
endpoint that it reaches. The worst such endpoint was ``ahb_hrdata[8]``, whose 1.25 ns output
delay is subtracted from the 941 ps bound, so the path could never meet it. Synthesis reported
this path as its latest and missed ``hclk`` by 439 ps on its account, and ``rst_n`` also reached
the synchronous-reset registers through the synchronizer's test-mode bypass. ``rst_n`` is now
bounded only to the clear pins of its four synchronizer flops, and to ``ing_ready`` and the
decoder valids, which the asserted reset gates. Past the synchronizers the released reset is an
ordinary ``clk`` or ``hclk`` path from the second flop. The assertion reaches the other registers
through the clear arc and is left untimed, because a reset lasts at least 32 core cycles and a
register that misses the first edge takes it at the next. Hold from ``rst_n`` is still dropped.
``hresetn`` keeps its one-period bound, which every path meets. With this change, synthesis met
941 ps with 3 ps to spare and gave 45,840 cells instead of 47,029, from the same RTL.

The other misses of the first flow were port and register paths that repair had never been
asked to fix. Placement only ran ``repair_design``, which left a BUFx2 behind each ingest port
driving 30 fF (248 ps). It now also runs ``repair_timing -setup`` before detailed placement. That
swapped Vt on part of the spine, which ended at 5.1% LVT and 2.0% SLVT.

==========================  ========================  ========================
figure                      first flow                this flow
==========================  ========================  ========================
synthesis                   47,029 cells, 7,543 um2   45,840 cells, 7,430 um2
placed WNS                  -602.9 ps                 +67.5 ps
placed TNS                  -103,314.6 ps             0
hold, worst                 +16.0 ps                  +28.0 ps
WNS on global routes        -772.2 ps                 +73.9 ps
TNS on global routes        -361,754.5 ps             0
spine cell area             10,145 um2                9,016 um2
==========================  ========================  ========================

The worst paths of the first flow, by unit, with placement wires:

=======================================  ==========  ====  =================================
start and end                            slack (ps)  ends  note
=======================================  ==========  ====  =================================
``rst_n`` to ``ahb_hrdata[8]``           -602.9      12    bound less output delay
``dec1_ready`` to ``u_drain.out_data``   -584.5      124   BUFx2 at the port, 10 gates
``dec0_ready`` to ``u_drain.out_data``   -456.1      72    13 gates
``u_dispatch`` to ``u_dispatch``         -417.0      141   18 gates, 363 um of wire
``u_ingest`` to ``u_dispatch``           -372.2      29
``ing_*`` to ``u_ingest``                -296.1      30    BUFx2 at the port
``u_core_reset`` to ``dec1_valid``       -144.1      1
=======================================  ==========  ====  =================================

The closest paths of this flow, on global-route wires (74 registers and ports have less than
200 ps of slack):

=====================================================  ==========  =====  ===========================  ======
start and end                                          slack (ps)  gates  logic, buffers, wire (ps)    length
=====================================================  ==========  =====  ===========================  ======
``u_drain.words_read`` to ``u_drain.out_data``         +73.9       11+4   405, 181, 150                159 um
``u_dispatch.u_alloc.free_map`` to ``place_ones``      +78.3       18     652, 0, 52                   29 um
``dec0_ready`` to ``u_drain.words_count``              +78.6       9+2    217, 54, 47                  214 um
``u_ingest.head_tag`` to ``u_dispatch.copy_e_code``    +96.1       11+3   436, 121, 146                194 um
``dec1_ready`` to ``u_drain.waited``                   +109.8      8+2    168, 45, 73                  245 um
``u_drain.out_data`` to ``dec0_data[40]``              +111.3      1+8    15, 233, 54                  209 um
``u_core_reset.held`` to ``u_dispatch`` queues         +159.1      7+7    248, 325, 75                 271 um
=====================================================  ==========  =====  ===========================  ======

For the RTL
-----------

These belong to the RTL and are left as they are here:

- The STATUS register's ``core_reset_active`` bit and the push and command refusals behind
  ``ahb_hresp`` come straight from the second flop of the ``hclk`` copy of the core reset
  synchronizer, which falls with ``rst_n`` at any time. A read in the data phase where ``rst_n``
  asserts can return a torn word, and no bound can prevent that. The register file should read
  the bit through one more ``hclk`` register. The path is now untimed (580.6 ps from ``rst_n``
  to ``ahb_hrdata[8]``).
- Synthesis builds the test-mode bypass of ``rdm_reset_sync`` so that ``rst_n`` reaches the
  synchronized reset through a term that ``test_mode`` = 0 does not cut. Building the bypass
  from an instantiated kit cell in the wrapper, as the clock gate does, would let case analysis
  remove it.
- ``dec0_ready`` and ``dec1_ready`` still reach the word counters and the 64 output data
  registers through 8 to 13 gates after 420 ps of input delay. A skid register at each decoder
  port would let ready drive one register.
- The dispatcher's allocator (``free_map`` to ``place_ones`` to ``chosen``) has 18 gates and
  650 ps of logic in 29 um, and the drain's word select (``words_read`` to ``out_data``) has 11
  gates over 159 um. Both now meet with about 75 ps, before any clock tree.
- The top holds 45,840 cells against the plan's 12,000 and the limit of 24,000. This is still
  open.

Checks
------

``make check-top`` passed every check on the placed DEF, and ``make check-top-bad`` failed, as it
must, on the bad floorplan and on the cut grid. ``make early-top`` gave SIGNOFF PARTIAL on the
synthesized netlist (lock, constrained 19 of 19, sdc 23 of 23, exceptions 3 of 3), with the
note that ``hresetn`` and ``rst_n`` are timed by set_max_delay alone. ``make
early-top-placed`` gave SIGNOFF PARTIAL on the placed DEF, with placement 2 of 2 as well.

Not checked
-----------

No clock tree, detailed routing or hold repair ran, and nothing was timed at the fast corner or
in shift mode. The shift-mode constraints were not changed. The partition views may be older
than the partition that is routed now. Each routing comparison rests on one placement per
setting, and the stressed routes show that the spread between placements is large. In functional
mode the placed top has eight unconstrained endpoints, the scan inputs at the heads of four
chains and ``u_part_nw``'s four ``scan_in`` pins. The first flow had the same eight, and they were
not looked into further.
