Release 1.6 run
===============

Release 1.6 repairs three faults of the dispatcher against the interface and restores the
one-period bound from ``rst_n`` to ``ing_ready`` and the decoder valids. The RTL of the spine and
the top's SDC changed, so the top was synthesized and laid out again. The partition's RTL,
constraints and flow are release 1.5's, and its layout came out the same (its GDS and placement
checksums match release 1.5's). No limit, uncertainty, OCV figure, margin or port budget is eased.

The run was a clean clone of commit 57f0d7b beside the project, with an empty build folder and an
empty HOME, running ``make signoff THREADS=8 SIGNOFF_THREADS=4`` in one piece (the fast top's sign-off and the own checks after it had not finished when this record was written).
Just before it, the README's test command ran through ``.ci/run`` on another clean clone of the
same commit with an empty HOME: 39 passed, 0 failed, 1,219 s.
``--record`` renewed the rows of ``rdm_part``, ``rdm_part_fast`` and ``rdm_top`` in
``runs/signoff.csv``, whose ``rdm_top_fast`` rows are still release 1.5's, and short excerpts of
those three reports are in ``runs/release_1_6_signoff.txt``. The commits after 57f0d7b hold this record,
the documents and the pictures, and change no flow, constraint, check, testbench or RTL file.

==============  ===============================================================================
Configuration   Verdict
==============  ===============================================================================
rdm_part        SIGNOFF PASS, 28 passed
rdm_part_fast   SIGNOFF PASS, 28 passed
rdm_top         SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row ``rdm_top:drc:rule/M4.W.3``,
                392 markers)
rdm_top_fast    not finished when this record was written
==============  ===============================================================================

The partition is signed off at both grades, and its layout is release 1.5's (``make gds-checksum``
matched all four lines of ``runs/base_checksums.txt``). The standard top is open for the same
single row as in every release since 1.0.1, retried in this run, and ``make check-memory-pads``
found all 392 markers on the supply rails of four memories (184 in release 1.5, from the same
cause). Of ``make signoff``'s steps before the top's sign-off, every one passed but
``equiv-routed-bad``: its changed partition netlist was refuted, and its changed top netlist ran
the prover out of its 300 s budget with 20,456 compare points undecided, while the partitions'
sign-offs ran beside it. An undecided bad case fails, so the step failed. ``equiv-top-routed`` and
``equiv-part-routed`` proved the routed netlists equivalent to the RTL with ``scan_en`` at 0. The
own checks that follow the top's sign-offs in ``make signoff`` were run for the standard grade on a
copy of the run's build while the fast top's sign-off ran: ``check-memory-pads`` (392 of 392 markers on memory rails), ``hop-skew``, ``hold-trace`` (partition
685, top 96), ``hold-gap``, ``spare-map``, ``gds-checksum`` (all four lines matched),
``clock-gates``, ``clock-trace-part``, ``clock-trace-top`` (hop gap +6.7 to +8.4 ps at SS and +6.7
to +8.5 ps at FF, bounds -70.5 to +29.5 and -22.0 to +9.0), ``path-classes``,
``insertion-check`` (143.5 ps at SS, 91.5 ps at FF), ``clock-slew`` (54.8 ps in the partition and
53.7 ps at the top at SS), ``scan-hops`` (12.4 and 29.8 mm), ``flat-timing`` (setup +161.0 ps at SS,
hold +6.0 ps at FF, both modes pass) and ``ir-levels`` (VSS 0.39% + 1.69% = 2.08%, VDD 2.02%)
all passed.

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
``ing_ready``       +265.6, +389.3 ps           +166.6, +290.3 ps
``dec0_valid``      +246.3, +353.7 ps           +147.3, +254.7 ps
``dec1_valid``      +244.0, +352.3 ps           +145.0, +253.3 ps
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
the testbench before every other step with the machine to itself: 22.4 s in the CI run below and
24.1 s in ``make signoff``'s first step. That wait made CI take 1,219 s, over its 20-minute aim.

Against release 1.5
-------------------

The standard grade's sign-off, and the project's checks that read a layout. The fast top's
figures marked (a) are from its timing groups on a build of commit 57f0d7b whose GDS and placement
checksums are this run's (the top's ``slack``, ``electrical``, ``clocks`` and 12 other groups
passed there).

==============================================  =================  =================  =================
Figure                                          1.5                1.6, standard      1.6, fast
==============================================  =================  =================  =================
top setup at SS, functional and shift           +160.4, +235.7 ps  +176.3, +274.6 ps  +77.3, +175.6 ps
                                                (standard)                            (a)
top hold at SS and FF                           +25.1, +6.4 ps     +21.7, +7.2 ps     +21.7, +7.2 ps (a)
``rst_n`` to the three outputs, worst, SS       no path            +244.0 ps          +145.0 ps
workload power, top                             318.82 mW          319.32 mW          not finished
clock power, top                                5.96 mW            6.13 mW            not finished
top cell area                                   9,201.6 um2        9,330.3 um2        the same
top synthesized cells                           46,853             46,266             the same
top routed signal wire                          400.0 mm           405.4 mm           the same
top hold-repair cells (at most 91)              70                 96                 the same
top scan chains (at most 40 mm)                 30.0 mm            29.8 mm            the same
SLVT, routed top                                3.8%               6.6%               the same
worst output edge, sign-off (limit 94.1/84.2)   76.9 ps            78.8 ps            78.8 ps (a)
top IR drop, VSS, and added over both levels     1.69%, 2.08%       1.69%, 2.08%       not finished
flat timing, setup at SS and hold at FF         +160.4, +6.0 ps    +161.0, +6.0 ps    not finished
worst clock-tree pin, top, SS                   50.7 ps            53.7 ps            53.7 ps
M4.W.3 markers, all on memory rails             184                392                not finished
==============================================  =================  =================  =================

The partition's figures are release 1.5's: setup +153.6 ps and +63.4 ps, hold +6.0 ps at FF,
74.94 and 83.65 mW, 4,222.0 um2, 685 hold cells and 12.4 mm of chains.

Not run or not checked
----------------------

- The fast top's whole sign-off, and the fast grade's ``flat-timing``, ``ir-levels`` and
  ``check-memory-pads``, had not finished in the run when this record was written. The standard
  grade's own checks ran on a copy of the run's build, not as steps of ``make signoff``.
- ``equiv-routed-bad`` failed on its top case (budget exhausted), as above.
- The top's hold-repair cells missed their target, 96 against 91. The route stage's 8 ps margin
  put 32 cells on the AHB write-data inputs (48 endpoints with 3.8 to 12.4 ps of hold slack before
  repair) and 39 on scan hops, 24 of them in the handle table, in the spine's new placement. No
  fix was tried in this run.
- The DRC deck ran on the windows that the sign-off command samples (144 of the top's 720 and 36
  of the partition's 121).
- No noise analysis ran at either level. The capture simulation covers one capture edge from one
  random state a level, with no timing or fault coverage, and no ATPG patterns exist.
- The memories have typical-only timing views and no layout, so figures through a memory, and
  the power, are estimates.
- The release bound of 11 cycles after a late last beat or force rests on counting the
  dispatcher's states, not on a test; the bench checks only the release after the last word.
