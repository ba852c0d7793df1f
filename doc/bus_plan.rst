Bus plan
========

The spine talks to each partition over registered ports on the partition's spine-facing edge, and
the three west-to-east buses of the chip's ports cross the partitions in the M6 bands that the
partition leaves free for the top. This note describes the plan as it is built: which bus crosses
which partition, the register stations in the spine, the repeaters, the wires over the
partitions, and the latency of every path between the ports, the spine and each partition. The
plan itself is in the Gyrefalcon-RDM specification, sections "Buses over the partitions" and
"Drain latency".

Every measured figure stands in one of the tables marked "measured", and each names the run that
made it. The port figures, wire lengths, repeaters, stations and latencies are from the Release
1.8 run (make signoff in one piece on a clean clone of commit eb49430), which the run record
"Release 1.8 run" describes: its routed and ECO'd top (``build/top/5_eco``, netlist md5
9a9aadb72616, DEF md5 b126662f6e3a) with its routed partition (DEF md5 a916ca3eb5d7, unchanged
since release 1.5). That layout is closed at the fast grade (842 ps) and went through the sign-off
at both grades. The wire delays come from a timing session
outside make signoff on the release 1.0 run's extracted top, before the port drivers changed, and
are marked so.

Buses over the partitions
-------------------------

Every partition is 109.46 x 109.89 um. Its bands are the outer sixth of its height, 18.32 um along
the north edge and 18.32 um along the south edge, and the partition draws no M6 of its own there.
The bus ports sit on M6 on the die edge within the band that the bus crosses, 1 um inside it at
either end.

=============  =====  ==============================  ===================  ======================
Bus            Wires  Band                            y in the top, um     Ports
=============  =====  ==============================  ===================  ======================
ingest         72     south band of ``u_part_nw``     120.96 to 139.28     ``ing_*``, west edge
decoder 0      74     south band of ``u_part_ne``     120.96 to 139.28     ``dec0_*``, east edge
decoder 1      74     north band of ``u_part_se``     92.68 to 110.99      ``dec1_*``, east edge
=============  =====  ==============================  ===================  ======================

The partitions stand in the top as follows (die 296.35 x 231.93 um):

=============  ===========  =================  ===================
Instance       Orientation  Origin, um         Pin edge at x, um
=============  ===========  =================  ===================
``u_part_nw``  MY           (1.30, 120.96)     110.75
``u_part_ne``  R0           (185.33, 120.96)   185.33
``u_part_sw``  MY           (1.30, 1.10)       110.75
``u_part_se``  R0           (185.33, 1.10)     185.33
=============  ===========  =================  ===================

The spine is the 74.58 um between the two pin edges. The partition's pins sit on M4 between
y = 22.6 and 87.6 um of its own outline, with the drain outputs at 31.0 to 51.4 um, the descriptor
inputs at 54.6 to 69.3 um and the beat inputs at 70.6 to 87.3 um.

Layers, repeaters and feedthroughs
----------------------------------

The top routes signals up to M7, so a bus wire may cross a partition on M6 inside a band or on M7
anywhere. M1 to M5 over a partition belong to the partition. Each bus bit is one net from its
port on the die edge to the first or last cell in the spine, and no cell of the top stands over a
partition. A crossing is about 110 um of M6, which the port's driver or an output buffer in the
spine drives without a repeater. Each bus output runs straight on its pin's M6 track from a driver
fixed at the spine's edge on that track (see "Port edges" below). Inside the spine the router's repair adds buffers on the hops
between the stations and the partition pins, and those are counted below.

The partition has no feedthrough port. A feedthrough would live in the single master and so in
all four copies, where three of them would carry it unused, and the M6 bands make it unnecessary,
since the top's wire passes over the partition without touching it. The check below confirms on
the partition's netlist that no output is reached from an input without a register.

Wire length over the partitions, measured. The lengths add every wire's extent within the crossed
partition's outline (``make bus-latency`` in the Release 1.8 run).

=============  =============  ========  ======
Bus            Crosses        M6, um    M7, um
=============  =============  ========  ======
ingest         ``u_part_nw``  5,801.3   9.5
decoder 0      ``u_part_ne``  7,005.3   0
decoder 1      ``u_part_se``  7,005.3   0
=============  =============  ========  ======

Wire delay over the partitions, measured in release 1.0, before the port drivers changed. A
standalone timing session at SS on the release 1.0 run's extracted top (``5_eco.v`` and ``5_eco.spef``), with its hand-off SDC (no driving cell at the
inputs, 10 fF at the outputs), gives for each bus net the delay from the port to its first cell in
the spine, or from its last cell to the port, with the net's load and the slew at its far end.
The session reports the worst path through each port, and make signoff does not run it.

=============  =========  ====  ==============  ============  ==============
Bus            Direction  Nets  Wire delay, ps  Load, fF      Slew, ps
=============  =========  ====  ==============  ============  ==============
ingest         in         71    6.7 to 14.5     13.0 to 27.7  20.2 to 43.8
ingest         out        1     30.1            30.9          192.3
decoder 0      out        73    23.3 to 28.1    22.0 to 26.3  141.0 to 168.4
decoder 0      in         1     7.6             14.8          22.8
decoder 1      out        73    23.2 to 27.9    21.9 to 26.2  140.1 to 167.7
decoder 1      in         1     7.2             14.1          21.9
=============  =========  ====  ==============  ============  ==============

No bus wire uses M1 to M5 over a partition or M6 outside its bands, and none crosses a partition
other than the one in its row. The inputs match the plan's estimate of about 10 ps for 110 um of M6
(the worst is ``ing_tag[12]``, 14.5 ps). The outputs take two to three times that, since each runs
from an output buffer at the spine's edge and carries the 10 fF port load, about 40% of its load.
The worst decoder output is ``dec0_data[32]`` at 28.1 ps, and ``dec0_data[28]`` takes 27.5 ps. The
output slews of 140 to 192 ps came from the output buffers, which were BUFx2 and BUFx3 cells in
release 1.0, once the router's crosstalk repair, which had sized them up to BUFx10 to BUFx24, was
turned off. The next section gives the edges since then.

Port edges
----------

The specification's section "Port edges" limits every output's edge to a tenth of the core period
at its pin, 94.1 ps in the standard grade and 84.2 ps in the fast one, and the SDC holds the ports
to it in the whole sign-off. Since the wire over the partition sets most of the edge, each of the
147 bus outputs has a BUFx24 in LVT, fixed at the end of the spine row nearest its pin's M6 track
and kept from the later repairs, and its wire runs straight along that track to the die edge. The
pins of each decoder bus take every third M6 track of its band, clear of the spine's straps, and
``ing_ready`` takes the ingest band's top clear track alone. ``make port-edges`` reports every bus
port's edge, driver and slack on the routed top, at SS and FF, each in a session of its own on
that corner's hand-off SPEF, and fails where an output is over the limit of the grade that make
runs with.

The 147 bus outputs, measured. Before is the top rebuilt from the release 1.0 scripts (its layout
reproduces the release 1.0 run's port figures), then the Release 1.0.1 run, which first gave every
bus output a BUFx24, the Release 1.1, 1.2 and 1.3 runs, and the Release 1.4 to 1.8 runs, whose
outputs are routed as above. Slack is the port path's setup slack
at SS and hold slack at FF. Cells and area are the routed top's, and power is the whole sign-off's figure of the
top.

=================================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================
Figure                             Before                       Release 1.0.1 run            Release 1.1 run              Release 1.2 run              Release 1.3 run              Release 1.4 run              Release 1.5 run              Release 1.6 run              Release 1.7 run              Release 1.8 run
=================================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================
worst slew at SS                   192.6 ps (``ing_ready``)     72.1 ps (``dec0_data[11]``)  73.3 ps (``dec1_data[53]``)  73.8 ps (``dec1_data[3]``)   82.1 ps (``dec0_data[45]``)  66.1 ps (``dec1_valid``)     68.3 ps (``dec0_data[3]``)   67.9 ps (``dec1_data[1]``)   67.5 ps (``dec1_data[1]``)   66.5 ps (``dec1_data[8]``)
mean slew at SS                    153.2 ps                     65.4 ps                      65.3 ps                      65.7 ps                      65.7 ps                      64.6 ps                      64.8 ps                      64.7 ps                      64.7 ps                      64.8 ps
worst and mean slew at FF          117.9 ps, 93.3 ps            66.3 ps, 59.8 ps             67.7 ps, 59.8 ps             68.0 ps, 60.2 ps             76.7 ps, 60.2 ps             60.7 ps, 59.1 ps             62.6 ps, 59.2 ps             62.2 ps, 59.1 ps             61.9 ps, 59.2 ps             60.9 ps, 59.1 ps
driver cells                       95 BUFx2 SLVT, 52 BUFx3 RVT  147 BUFx24 LVT               147 BUFx24 LVT               147 BUFx24 LVT               147 BUFx24 LVT               147 BUFx24 LVT               147 BUFx24 LVT               147 BUFx24 LVT               147 BUFx24 LVT               147 BUFx24 LVT
driver area                        11.47 um2                    64.30 um2                    64.30 um2                    64.30 um2                    64.30 um2                    64.30 um2                    64.30 um2                    64.30 um2                    64.30 um2                    64.30 um2
worst setup slack at SS            130.4 ps                     118.8 ps                     140.0 ps                     135.1 ps                     166.9 ps                     116.8 ps                     98.1 ps                      111.7 ps                     92.2 ps                      93.3 ps
worst hold slack at FF             61.1 ps                      72.6 ps                      71.2 ps                      63.9 ps                      65.0 ps                      58.4 ps                      58.8 ps                      76.5 ps                      75.0 ps                      71.5 ps
routed top, cell area              9,491.6 um2 (release 1.0)    9,676.7 um2                  9,052.1 um2                  9,230.1 um2                  9,161.5 um2                  9,224.5 um2                  9,201.6 um2                  9,330.0 um2                  9,382.2 um2                  9,411.1 um2
routed top, ECO stage cells added  467                          881                          3                            6                            0                            0                            3                            3                            3                            1
top's power                        323.41 mW (release 1.0)      323.99 mW                    322.42 mW                    324.77 mW                    321.63 mW                    323.16 mW                    318.82 mW                    319.33 mW                    319.35 mW                    319.12 mW
=================================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================  ===========================

In release 1.0.1 the drivers added 52.8 um2 of the 185 um2 that the cell area grew, and most of the
rest was the ECO stage's hold cells. The Release 1.1 run traced those: 789 of the 881 sat on scan
shift hops that already met the ECO's margin, and the flow now pads no such endpoint (the
specification's section "Hold repair"). The whole sign-off of the top, with its own extraction,
reads the worst port edge at 84.4 ps (``dec0_data[59]``) in the Release 1.1 run, 9.7 ps inside the
limit (85.5 ps at ``dec1_data[55]`` in release 1.0.1). A trial layout of the 1.1 scripts had routed
``dec0_data[2]`` and ``dec0_data[8]`` on neighbouring M6 tracks for 112 um, and the sign-off read
them at 113.5 and 106.6 ps. The ECO stage therefore gives twice the spacing on M6 and M7, and routes
again, a bus output with a neighbour on the next M6 track over 20 um that reads over 66.6 ps on the
flow's extraction, and any other over 74.8 ps (the specification's section "Port edges"): five ports
in the Release 1.1 run under the rule of that release, none in the Release 1.2 run, whose sign-off
reads the worst port edge at 85.2 ps (``dec0_data[51]``, 71.7 ps in the flow). Since release 1.3 a
port with no neighbour over 20 um keeps its route, since spacing can't lower its coupling and a new
route through a full band can detour, and of two neighbouring ports over their thresholds only the
slower is spaced. In the Release 1.3 run ``dec0_data[12]`` (75.9 ps) and ``dec0_data[45]`` (82.1 ps)
were over 74.8 ps with no neighbour and kept their routes, no port was spaced, and the sign-off
reads the worst port edge at 83.9 ps (``dec0_data[45]``, 82.1 ps in the flow). Release 1.4 drops
that reroute. With every output straight on its own track, three tracks from its neighbours, the 147
edges of the Release 1.8 run lie between 61.6 and 66.5 ps at SS in the flow. Over its three corners
the sign-off's own extraction reads the worst at 74.4 ps (``dec1_data[63]``, at SS), under the fast
grade's 84.2 ps, against 78.6 ps in the Release 1.7 run, 78.8 ps in the Release 1.6 run and 76.9 ps
in the Release 1.5 run. The spread of the other edges on the sign-off's extraction was not read.

The inputs keep the outside driver's edge, which the SDC models as a BUFx4 at the pin. In the
Release 1.8 run their worst edge at SS is 100.1 ps at the port and 109.2 ps at the first cell, both
at ``ing_llr[43]``, whose net is the heaviest at 22.9 fF, against 121.5 and 132.0 ps in release 1.7,
113.5 and 122.3 ps in release 1.6, 99.4 and 108.2 ps in release 1.5, 103.3 and 111.3 ps in release
1.4, 99.4 and 111.5 ps in release 1.3, 105.7 and 118.4 ps in release 1.2, 120.2 and 130.4 ps in
release 1.1, 98.9 and 107.5 ps in release 1.0.1 and 119.2 and 129.9 ps before. The difference is the
neighbours on the next M6 track, not the wires' length: in release 1.1 ``ing_llr[15]`` ran between
two other ingest wires for 105 um and its capacitance doubled. The bands now keep all their M6
tracks for the buses. Their worst setup slack is 46.5 ps at SS at the fast grade, at
``ing_tag[11]``, and their worst hold slack 6.2 ps at FF, at ``ing_llr[42]`` (36.6 and 8.3 ps in
release 1.7, 73.5 and 7.4 ps in release 1.6, 87.7 and 6.3 ps in release 1.5, 82.3 and 9.9 ps in
release 1.4, 134.6 and 19.0 ps in release 1.3 at 941 ps, 109.8 and 6.5 ps in release 1.2, 58.7 and
3.3 ps in release 1.1).

Repeaters in the spine between the last station and the partition pins, or between the drain pins
and station 1, measured (``make bus-latency`` in the Release 1.8 run). None of them stands over a
partition. The inverters behind the QN outputs of the scan flops are counted apart and are not
repeaters.

=============  =========  ======================  ============
Instance       Repeaters  Over a partition        Feedthroughs
=============  =========  ======================  ============
``u_part_nw``  33         0                       0
``u_part_ne``  45         0                       0
``u_part_sw``  66         0                       0
``u_part_se``  67         0                       0
=============  =========  ======================  ============

Stations
--------

A station is a register of the spine on a path between a chip port and a partition pin. The
stages count register edges from the chip port, and the drain stages count from the partition's
``drain_data`` pins.

==================  ====================================================  ==========================
Path                Registers (``p`` = 0 nw, 1 ne, 2 sw, 3 se)            Stage
==================  ====================================================  ==========================
ingest port         ``u_ingest.head_*``                                   1st after ``ing_*``
beats to a          ``u_dispatch.g_queue[p].u_queue.part_beat_*``         5th after ``ing_*``
partition
descriptor loads    ``u_dispatch.u_intake.part_desc_*``, one register     5th after ``ahb_*``
                    for all four partitions
drain requests      ``u_drain.drain_req_valid[p]``, ``drain_req_ctx``     edge 0 of the drain
drain words         ``u_drain.station1_data[p]``, ``station2_data[p]``    1st and 2nd after
                                                                          ``drain_data``
drain FIFO          ``u_drain.words_data[p]``                             3rd
decoder output      ``u_drain.out_data[0]``, ``out_data[1]``              4th
==================  ====================================================  ==========================

Where the stations stand, measured as the Manhattan distance from each register to the nearest
partition pin of its path, in um, smallest to largest over the bits (``make bus-latency`` in the
Release 1.8 run):

=============  ============  ==========  =============  =============  =============  ==============
Instance       beat station  descriptor  drain request  station 1      station 2      decoder output
=============  ============  ==========  =============  =============  =============  ==============
``u_part_nw``  5.5 to 58.6   39 to 66    24.7 to 30.0   37.0 to 152.7  80.8 to 159.5  111 to 162
``u_part_ne``  3.6 to 26.9   17 to 73    12.9 to 39.1   45.7 to 158.4  53.9 to 162.5  97 to 145
``u_part_sw``  2.3 to 9.4    79 to 168   26.9 to 80.0   2.2 to 37.7    2.6 to 43.6    31 to 80
``u_part_se``  3.5 to 9.4    46 to 156   31.0 to 70.1   3.5 to 41.0    3.6 to 69.2    15 to 65
=============  ============  ==========  =============  =============  =============  ==============

The beat stations lie within 27 um of their pins, except those of ``u_part_nw``, which stand 5.5 to
58.6 um from theirs. The drain stations of the north pair lie up to 163 um from their pins, since
the placer pulled them south towards the drain FIFOs and the decoder output registers, which stand
in the south half of the spine. The shared descriptor register is 17 to 168 um from the four
partitions. In the Release 1.8 run's flat timing every one of these hops met the clock at both
grades (worst functional setup +44.3 ps at SS at 842 ps and +143.3 ps at 941 ps, hold +6.0 ps at
FF). The standard grade's whole sign-off of the top in the Release 1.8 run, which times the hops
through the partition's timing view, reads a worst functional setup of +144.2 ps at SS and a worst
hold of +6.8 ps at FF over the whole top. A placement region for each partition's stations is the
fix to try if one of them limits timing.

Latency per partition
---------------------

``make bus-latency`` counts the register stages of every path in the gate netlists, with the
partitions as black boxes in the top and the partition's own routed netlist for the stages inside
it. The count is structural. It is the smallest number of register edges on any path of the
netlist graph, where a memory macro counts as one edge from its inputs to its read data and the
scan pins are not followed. The drain word path must pass a bank read, so a control path that
skips the memory cannot shorten it. A stall, such as the descriptor look-up waiting for its RAM
slot, does not show in a structural count, so the count is a lower bound of what the testbench
measures.

Register stages between the ports and each partition, measured (``make bus-latency`` in the Release
1.8 run):

=============  ======  ==========  ==========  ==========  ==========
Instance       Beats   Descriptor  Request     To dec0     To dec1
=============  ======  ==========  ==========  ==========  ==========
``u_part_nw``  5       5           0           4           4
``u_part_ne``  5       5           0           4           4
``u_part_sw``  5       5           0           4           4
``u_part_se``  5       5           0           4           4
=============  ======  ==========  ==========  ==========  ==========

The columns count the registers from ``ing_*`` to the ``beat_*`` pins, from ``ahb_*`` to the
``desc_*`` pins, between the drain-request register and the ``drain_req_*`` pins, and from the
``drain_data`` pins to the decoder output registers of port 0 and of port 1. The descriptor
count mixes ``hclk`` and ``clk`` registers across the descriptor FIFO, so it gives no time. Note
that 18 of the 46 ``desc_data`` pins are tied low in the top, since descriptor bits 28 to 45 are
spare, and they are listed as tied, not as missing paths.

Ingest latency runs from the ingest port register (``u_ingest.head_*``, the first of the five) to
the partition's beat input register, which takes the ``beat_*`` pins. That is five edges for every
partition: the check register, the forward register, the beat queue entry, the queue's output
register and the partition's input register. The count stops at the pins, so the partition's
input register is added from the partition's RTL, and a beat that waits for a beat credit or
behind another beat takes longer. No run of the testbench measures it.

Drain latency runs from the spine's drain-request register (edge 0) to the decoder output
register, with the limit of 13 cycles from the specification. The path found is the partition's
request register, the read issue register of a bank, the bank's read, the read data register,
the override register, the partition's output register, the two spine stations, the drain FIFO
and the decoder output register.

Drain latency in cycles, measured:

=============  =====================  =====================  ==========================  =====
Instance       Structural, dec0       Structural, dec1       Testbench (``test=drain``)  Limit
=============  =====================  =====================  ==========================  =====
``u_part_nw``  10                     10                     10                          13
``u_part_ne``  10                     10                     not run                     13
``u_part_sw``  10                     10                     not run                     13
``u_part_se``  10                     10                     not run                     13
=============  =====================  =====================  ==========================  =====

Every figure in this table is from the Release 1.8 run. The structural
ones are from its ``make bus-latency``. The testbench figure is ``bench_drain_latency_cycles`` in
the figures of its whole sign-off, which takes the testbench's ``FIGURE drain_latency_cycles`` of
``test=drain`` on the RTL, a drain of partition 0 on port 0 with the port free. The testbench drains
no other partition alone, so the other rows have no testbench figure. The decoder output registers
stand 111 to 162 um from the pins of ``u_part_nw`` and 97 to 145 um from those of ``u_part_ne``, and
all four partitions count ten cycles, so the limit of 13 holds for the farthest of them. The
descriptor look-up can add one cycle when it waits for its RAM slot, so the testbench may read
eleven.

The check fails when a path is missing, a pin is reached with no register between it and a chip
port, a repeater stands over a partition, a bus wire lies on M1 to M5 over a partition or on M6
outside its bands, a drain latency is over 13, a cell has no Liberty view or a netlist cannot be
read. ``make bus-latency-bad`` shows it failing on a hand-made top and partition with each of
these faults. The wire delays, loads and slews above come from a timing session that no make
target runs yet, and the check does not judge them.
