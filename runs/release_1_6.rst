Release 1.6 run
===============

Release 1.6 repairs three faults of the dispatcher against the interface and restores the
one-period bound from ``rst_n`` to ``ing_ready`` and the decoder valids. The RTL of the spine and
the top's SDC changed, so the top was synthesized and laid out again. A first run of that layout
missed the top's hold-cell target and failed one of the project's checks, so the top's route and
ECO scripts and one equivalence budget changed before this run (see "First run and the top's
flow"). The partition's RTL, constraints and flow are release 1.5's, and its layout came out the
same (its GDS and placement checksums match release 1.5's). No limit, uncertainty, OCV figure,
margin or port budget is eased.

The run was a clean clone of commit 972d6b0 beside the project, with an empty build folder and an
empty HOME, running ``make signoff THREADS=8 SIGNOFF_THREADS=4`` in one piece (exit 0 after 11,551 s).
After it the README's test command ran through ``.ci/run`` on another clean clone of the same
commit with an empty HOME: 39 passed, 0 failed, 1,249 s. ``--record`` renewed the rows of all four configurations
in ``runs/signoff.csv``, and short excerpts of the four reports are in
``runs/release_1_6_signoff.txt``. The commits after 972d6b0 hold this record, the documents and
the picture, and change no flow, constraint, check, testbench or RTL file.

==============  ===============================================================================
Configuration   Verdict
==============  ===============================================================================
rdm_part        SIGNOFF PASS, 28 passed
rdm_part_fast   SIGNOFF PASS, 28 passed
rdm_top         SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row ``rdm_top:drc:rule/M4.W.3``,
                392 markers)
rdm_top_fast    SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row
                ``rdm_top_fast:drc:rule/M4.W.3``, 392 markers)
==============  ===============================================================================

The partition is signed off at both grades, and its layout is release 1.5's. The top is open for
the same single row at both grades as in every release since 1.0.1, retried in this run, and
``make check-memory-pads`` found all 392 markers on the supply rails of four memories at both
grades (184 in release 1.5, from the same cause). Every other step of ``make signoff`` passed:
the layout stages, hand-off, ``port-edges``, scan shift and capture at both levels, the
equivalence of the routed netlists with the RTL and both bad cases of ``equiv-routed-bad``,
``vt-share``, ``bus-latency``, ``exceptions-top``, ``unit-counts-top``, the floorplan check of the
routed top, and after the sign-offs ``check-memory-pads``, ``hop-skew``, ``hold-trace`` (partition
685, top 88), ``hold-gap``, ``spare-map``, ``gds-checksum`` (all four lines of
``runs/base_checksums.txt`` matched), ``clock-gates``, ``clock-trace-part``, ``clock-trace-top``
(hop gap +4.6 to +6.4 ps at SS and +2.4 to +4.2 ps at FF, bounds -70.5 to +29.5 and -22.0 to +9.0),
``path-classes``, ``insertion-check`` (143.5 ps at SS, 91.5 ps at FF), ``clock-slew`` (54.8 ps
in the partition and 53.4 ps at the top at SS), ``scan-hops`` (12.4 and 29.8 mm),
``flat-timing`` (setup +162.3 ps at SS and hold +6.0 ps at FF at the standard grade, +63.3 and
+6.0 ps at the fast) and ``ir-levels`` (VSS 0.39% + 1.69% = 2.08% at the standard grade, 0.44% +
1.89% = 2.32% at the fast), with ``check-memory-pads`` again at the fast grade.

First run and the top's flow
----------------------------

The first run of the release, a clean clone of commit 57f0d7b running ``make signoff`` in the same
way, was stopped after about 2 h 20 min during the fast top's sign-off and was not resumed. By then the
partitions had passed their sign-offs, the standard top had ended SIGNOFF OPEN on the 'tool:' DRC
row alone (setup +176.3 ps at SS, hold +7.2 ps at FF), and ``equiv-routed-bad`` had failed: its
changed top netlist ran the prover out of its 300 s budget with 20,456 compare points undecided,
while the partitions' sign-offs ran beside it. On a copy of its build the top had 96 hold-repair
cells against at most 91. Three changes followed.

**Equivalence budget.** A changed netlist is refuted only with a trace from reset to the differing
port. Alone on the machine the first layout's bad case was refuted in 180 to 240 s, so the routed
top's budget went from 300 to 900 s (commit db82be4). An undecided answer still fails. In this run
the bad case was refuted after about 12 minutes beside the partitions' sign-offs, which leaves
little room on a busier machine.

**Hold cells at the bus inputs.** ``make hold-trace`` on the first layout put 78 of the 96 cells
at the route stage: 39 on scan hops, 24 of them in the handle table, and 34 on ``hclk`` paths, at
the loads. ``ahb_hwdata[6]`` alone reached 18 short endpoints, among them the 16 descriptor FIFO
entries, each with its own cell. The route stage's 8 ps margin is not what padded them. On that
layout's global routes (``flow/hold_gap.tcl`` with the top's ``4_1_global_route`` database
against the standard top sign-off's parasitics, run outside make) the estimate read hold better than
the sign-off by 10.6 ps at the 99th percentile and 28.6 ps at most at ``func_FF``, over the 7.1 ps
on which the margin rests. The margin was left as it is. The route stage now gives each bus input
(the AHB inputs and ``hresetn``) whose worst hold slack at FF is under the margin one ``HB1xp67``
between its port and its input buffer, before the repair, so that its whole fan-out shares the
cell. The bus has over a nanosecond of setup slack there. In this run 25 ports took a cell, the
repair after them added 45, and the top's total is 88 (16 at the tree stage, 70 at the route
stage, 2 in the ECO).

**The partition branch's retap.** With the bus-input cells alone (a trial build of the first
layout's tree stage), the ECO moved the partition trunk onto the same tap as before,
``clknet_2_0_0_clk``, expecting +5.1 ps, and the gap came out at +9.5 ps at SS on the flow's
extraction. ``make clock-trace-top`` then failed: +8.2 to +10.0 ps at FF against the +9.0 ps
bound (+6.7 to +8.5 ps on the first layout). Near the -3 ps target the bare taps of the spine's
tree gave -30.0, +5.1 and +32.5 ps, so no tap alone lands close. The ECO now also weighs each tap
through one delay buffer, whose delay it measures on the buffer that the tree stage put ahead of
the trunk (28.7 ps with its wire), and takes the nearest tap within 1 ps of the best. It chose
``clknet_1_0_0_clk`` behind one ``BUFx4``, expecting -1.3 ps, and read +5.8 ps after the reroute.
The expectation leaves out the new wire from the tap to the buffer and runs 3 to 7 ps low.

====================================================  ===============  ================  ===============
Figure (top)                                          first layout     bus-input cells   this run
                                                      (57f0d7b)        alone (trial)
====================================================  ===============  ================  ===============
hold-repair cells, tree + route + ECO (at most 91)    16 + 78 + 2      16 + 70 + 2       16 + 70 + 2
ECO's branch gap at SS, expected and read             +4.8, +7.8 ps    +5.1, +9.5 ps     -1.3, +5.8 ps
hop gap at FF, ``make clock-trace-top`` (at most +9)  +6.7..+8.5 ps    +8.2..+10.0 ps    +2.4..+4.2 ps
setup at SS and hold at FF, sign-off                  +176.3, +7.2 ps  not run           +176.2, +7.0 ps
====================================================  ===============  ================  ===============

A trial build of commit 07112f4, whose flow differs from this run's only in a comment, gave this
run's GDS and placement checksums, and its sign-off's timing groups (``slack``, ``electrical``,
``corners``) passed with setup +176.2 ps and hold +7.0 ps.

Dispatcher faults
-----------------

All three are mended in commit ce1e352 and tested at the top's ports by the testbench of commits
3b68fe0 and 9294df1. Each new test was run on the RTL of commit 54b05fc (release 1.5's) in
Verilator and in the four-state simulator and failed there as shown, and passes in both
simulators on the repaired RTL.

**A forced handle's beats behind a held beat 0.** A force on a handle whose beats waited in the
ingest head and skid behind a held beat 0 released the handle once its codeblock drained, and the
waiting beats then reached the check stage as beats of an unassigned handle. A beat 0 among them
was held for good with ``STALL_LIMIT`` at 0, or counted in ``DROP_TIMER``, and once the handle was
placed again they were taken as the new UCI's beats. The force now marks every beat of the handle
in the ingest head, the skid and the check register as stale, the mark moves with the beat, and
the check stage drops a stale beat as unassigned whatever the table holds by then. Holding the
release of the forced handle while its beats wait was tried first on the dispatcher's unit bench.
It stalls the port when the descriptor at the head of the queue reuses the forced handle and the
held beat's own descriptor waits behind it, until the stall timer drops the held beat (for good
with the limit at 0), so it was not kept. Test ``force_releases_held_room`` (``test=force``),
on 54b05fc::

    ERROR test=force forced handle behind a held beat, STALL_LIMIT 0, handle 40 N = 1024: ing_ready
          still low 400 cycles after handle 40 was seen placed, handle 5's beats were not dropped as unassigned
    ERROR test=force ... STALL_LIMIT 3000 ...: DROP_UNASSIGNED: 0x038 reads 00000001, expected 00000002
    ERROR test=force ... STALL_LIMIT 3000 ...: DROP_TIMER: 0x03c reads 00000001, expected 00000000
    ERROR test=force port 0 handle 5 segment 0 word 0: expected data c0c0c0c0c0c0c0c0 tag 05, got data ffffc0c0c0c0ffff tag 05
    ERROR test=force ... STALL_LIMIT 0, handle 40 N = 512: DROP_INDEX: 0x034 reads 00000002, expected 00000000

**Beats taken after a force's arrival.** The command sequence counted three moves of the check
stage and held the stage only in ``COMMAND_EXECUTE``, so while a partition's beat queue was
backed up, beats taken well after the command arrived passed in ``COMMAND_READ``,
``COMMAND_CHECK`` and the last ``COMMAND_ORDER`` cycle and were summed. The count is now the
beats in the check register, the ingest head and the skid at the arrival, and the check stage is
held from the end of the count until the force has been executed. A held beat 0 still ends the
wait. Test ``force_during_sweep`` (``test=force``), on 54b05fc::

    ERROR test=force port 0 handle 9 segment 0 word 0: expected data ee0a0be3f4081a13 tag 09, got data d10af4e4f4081414 tag 09
    ERROR test=force force complete while the clearing sweep holds the beats: DROP_UNASSIGNED: 0x038
          reads 00000027, expected 0000002a

and on the repaired RTL the codeblock holds beats 0 to 7 alone and ``DROP_UNASSIGNED`` reads 42
(beat 8 taken 46 cycles after the command's data phase).

**A handle released while its words wait at a decoder port.** The handle table released a handle
at the partition's free pulse, while its words could still wait in the spine's drain FIFO and the
decoder output register, so software could reuse the handle and two codeblocks with one tag could
be on the ports at once. The drain now reports every last word taken at a port, with its handle
and segment, one cycle after the take, and a second pair of bits per handle clears on it. The
release waits for both the free pulse and the last word. The context units still free at the free
pulse. Tests ``placed_until_taken`` and ``release_every_handle`` (``test=drain``), on 54b05fc::

    ERROR test=drain codeblock held at a decoder port, no word taken: PLACED bit 5 reads 0 while 1
          codeblock(s) of the handle wait at the decoder ports
    ERROR test=drain segmented UCI held at both decoder ports, segment 0 taken and segment 1
          waiting: PLACED bit 5 reads 0 while 1 codeblock(s) of the handle wait at the decoder ports

A probe of the bench on the repaired RTL (hierarchical, not kept) saw every one of 693 releases
two cycles after the edge that took the last word, and a force on a handle with no beat ahead of
it released five cycles after the command reached the dispatcher. The documents give 2 cycles
after the last word, and at most 11 after the last beat reaches the check stage or the command
reaches the dispatcher, unless beats wait for a partition's beat queue.

The dispatcher's unit bench, which CI does not run, now connects the new ports and models the
decoder ports' last words. Its ``recover`` test expected the old outcome (three slot drops) and now
expects two unassigned drops and one slot drop. Its ``hold`` test fails on the limit-0 rule of
revision 02, on 54b05fc as on the repair, and was left as it is.

Reset bound
-----------

The bound from ``rst_n`` to ``ing_ready``, ``dec0_valid`` and ``dec1_valid`` had left the top's
SDC when the reset synchronizer lost its redundant term (commit 7804eea), because it matched no
path: the only route runs through the clear-to-output arc of ``u_core_reset.held``, which the
timer skips unless ``sta_preset_clear_arcs_enabled`` is set. Commit 0831d22 sets the variable in
both top SDCs, so synthesis, every layout stage and the sign-off follow the arcs, puts the bound
back, gives the asserted core reset's paths through the synchronizers' ``held`` flops to the
registers the same one-period bound, and gives the fabric reset's paths through its
synchronizer's clear arcs (from the ``hclk`` register ``hresetn_q`` to ``clk`` registers) the
crossing bound and no hold check. Without that last exception those paths were timed with no
common period (-555 ps on the synthesis netlist).

Before, on release 1.5's layout, the timer found no path from ``rst_n`` to the three outputs.
With the new SDC on that same layout the sign-off's timing group passed at both grades, with
68.4 ps of slack at ``dec0_valid`` at the fast grade at SS, and every functional slack and
endpoint count unchanged. In this run the flow's repair saw the paths too. Slack against the
bound, from a timing session on the sign-off's netlist and parasitics of this run (the bound
less the outputs' delay of 380 and 420 ps, with clear arcs followed):

==================  ==========================  ==========================
Output              Standard (941 ps), SS, FF   Fast (842 ps), SS, FF
==================  ==========================  ==========================
``ing_ready``       +265.6, +389.1 ps           +166.6, +290.1 ps
``dec0_valid``      +244.6, +352.3 ps           +145.6, +253.3 ps
``dec1_valid``      +244.7, +352.4 ps           +145.7, +253.4 ps
==================  ==========================  ==========================

Mutants
-------

The top's mutants check passed with 93.3% of all mutants and 80% of control mutants caught
(bars 85% and 70%), as on release 1.5's RTL and bench. A run of the same check on the repaired RTL
before the last test gave 75%. Two survivors of the
repaired RTL were in the handle table. One skips, for a single handle, the setting of the bits
that wait for the last words, so that handle alone is released at the free pulse again. Applied
by hand for handles 13, 40 and 63 and for every handle, it fails the new test
``release_every_handle`` (``PLACED bit 13 reads 0 while its codeblock waits at port 1``). The
other, also a survivor on release 1.5, holds handle 13 in the release branch of its fresh flag.
Written so that the flag is never set again, it fails the same test's reuse of every handle
(``handle 13 segment 0 never drained``). In its literal form it acts only in the cycle of the
release, where no placement or accepted beat of the handle can come, so it is listed as changing
no port, with no proof.

Testbench time
--------------

The locked bench script fails when its twelve Verilator runs take 40 s or more of wall time
together. With the new tests the runs take about 3,900 more cycles in ``test=force`` and 8,200
more in ``test=drain``, 3.5% of the whole. On this machine the same binary ran ``test=errors`` in
13 to 20 s from one run to the next, and a CI trial with the testbench beside the top's function
group took 42.9 s. The Verilated model is now compiled at -O2 (about a tenth faster), and CI runs
the testbench before every other step with the machine to itself: 22.4 s in a CI trial of the
first run's commit, 25.6 s in this run's first step and 34.4 s in the CI run above, alone each
time. That wait made CI take 1,249 s, over its 20-minute aim, and the 34.4 s leaves little room
under the limit.

Against release 1.5
-------------------

The sign-off at each grade, and the project's checks that read a layout.

==============================================  =================  =================  =================
Figure                                          1.5                1.6, standard      1.6, fast
==============================================  =================  =================  =================
top setup at SS, functional and shift           +160.4, +235.7 ps  +176.2, +288.8 ps  +77.2, +189.8 ps
                                                (standard)
top hold at SS and FF                           +25.1, +6.4 ps     +21.6, +7.0 ps     +21.6, +7.0 ps
``rst_n`` to the three outputs, worst, SS       no path            +244.6 ps          +145.6 ps
workload power, top                             318.82 mW          319.33 mW          356.36 mW
clock power, top                                5.96 mW            6.13 mW            6.81 mW
top cell area                                   9,201.6 um2        9,330.0 um2        the same
top synthesized cells                           46,853             46,266             the same
top routed signal wire                          400.0 mm           405.4 mm           the same
top hold-repair cells (at most 91)              70                 88                 the same
top scan chains (at most 40 mm)                 30.0 mm            29.8 mm            the same
SLVT, routed top                                3.8%               6.6%               the same
worst output edge, sign-off (limit 94.1/84.2)   76.9 ps            78.8 ps            78.8 ps
top IR drop, VSS, and added over both levels    1.69%, 2.08%       1.69%, 2.08%       1.89%, 2.32%
flat timing, setup at SS and hold at FF         +160.4, +6.0 ps    +162.3, +6.0 ps    +63.3, +6.0 ps
worst clock-tree pin, top, SS                   50.7 ps            53.4 ps            the same
hop gap at SS                                   -3.0..-2.0 ps      +4.6..+6.4 ps      the same
hop gap at FF (bound +9.0)                      +4.6..+5.6 ps      +2.4..+4.2 ps      the same
M4.W.3 markers, all on memory rails             184                392                392
==============================================  =================  =================  =================

The partition's figures are release 1.5's: setup +153.6 ps and +63.4 ps, hold +6.0 ps at FF,
74.94 and 83.65 mW, 4,222.0 um2, 685 hold cells and 12.4 mm of chains.

Not run or not checked
----------------------

- CI took 1,249 s on a clean clone of this run's commit, over its 20-minute aim.
- The top's bad case of ``equiv-routed-bad`` was refuted after about 12 minutes of its 900 s budget
  beside the partitions' sign-offs. A busier machine could run it out of budget again.
- The top's route stage still puts 39 hold cells on scan hops, 24 of them in the handle table, in
  this placement. No change was tried for them.
- The ECO's expected branch gap leaves out the new wire from the tap, and ran 3 to 7 ps below the
  gap read after the reroute on the two layouts above. The hop gap at FF is checked afterwards by
  ``make clock-trace-top``.
- The DRC deck ran on the windows that the sign-off command samples (144 of the top's 720 and 36
  of the partition's 121).
- No noise analysis ran at either level. The capture simulation covers one capture edge from one
  random state a level, with no timing or fault coverage, and no ATPG patterns exist.
- The memories have typical-only timing views and no layout, so figures through a memory, and
  the power, are estimates.
- The release bound of 11 cycles after a late last beat or force rests on counting the
  dispatcher's states, not on a test; the bench checks only the release after the last word.
