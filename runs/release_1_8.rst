Release 1.8 run
===============

Release 1.8 mends one fault of the dispatcher (design review RV-21). Release 1.7 marked a beat
taken before its handle's release only where the handle was forced complete. A beat that the port
took for a placed handle whose beats had all been taken carried no mark, so behind a held beat 0
it could reach the check stage after the handle's release and be judged from the handle table: a
beat 0 among such beats was held again as the beat 0 of an unplaced handle, which stalled the port
for good with ``STALL_LIMIT`` at 0, and after a reuse of the handle the old beats were taken as the
new UCI's beats 0 and 1. A beat is now marked excess when the port takes it for a handle that is
placed, not forced, with all its beats taken, and in every cycle it waits in the ingest head, the
skid or the check register while that holds (commit ab91fd7). The check stage drops an excess
beat for its index after the slot check, whatever the table holds when it gets there, and never
holds it. A beat with both marks is stale and dropped as unassigned, as before. The spine's RTL
changed, so the top was synthesized and laid out again with release 1.7's flow. The partition's
layout is release 1.7's (its checksums match). No limit, margin or port budget is eased.

The run was a clean clone of commit eb49430 beside the project, with an empty build folder and an
empty HOME, running ``make signoff THREADS=8 SIGNOFF_THREADS=4`` in one piece (exit 0 after
12,272 s, every own step passed). After it the README's test command ran through ``.ci/run`` on
another clean clone, of commit f8f0e4d, with an empty HOME: 39 passed, 0 failed, 1,620 s (the testbench's Verilator runs 34.4 s), over the test command's aim of 20 minutes. That commit differs from
eb49430 in the testbench's third case of the new test and in documents only. Every CI step ran
slower than in release 1.7's CI (the top's synthesis 104 s against 55 s, the top's function group
835 s against 689 s), and the cause was not found. Two CI runs before it were stopped by hand: one
on eb49430, so that CI would run the final testbench, and one on commit ec2b312, whose log the
first one's left-over workers wrote into. A later CI run on a clean clone of commit 81a1569,
which adds documents only, gave 39 passed, 0 failed in 1,370 s (Verilator runs 32.8 s), still
over the aim. ``--record`` renewed
the rows of all four configurations in ``runs/signoff.csv``, and excerpts of the four reports are
in ``runs/release_1_8_signoff.txt``.

==============  ===============================================================================
Configuration   Verdict
==============  ===============================================================================
rdm_part        SIGNOFF PASS, 28 passed
rdm_part_fast   SIGNOFF PASS, 28 passed
rdm_top         SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row ``rdm_top:drc:rule/M4.W.3``,
                468 markers)
rdm_top_fast    SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row
                ``rdm_top_fast:drc:rule/M4.W.3``, 468 markers)
==============  ===============================================================================

The 'tool:' row was retried in the run with the same cause, and ``make check-memory-pads`` put
all 468 markers on the supply rails of five memories at both grades (392 on four in release 1.7;
the partition's GDS is unchanged, and the cause of the rise was not looked into).
``make gds-checksum`` matched the base checksums of commit eb49430.

The test
--------

``taken_then_beats_behind_held`` (``test=force``, commits 011191d and 08cb555) runs the case of
RV-21 cycle by cycle: with ``STALL_LIMIT`` at 0 and both decoders not ready, handle 5 (N = 32,
E = 64, K = 10, slot 1) is placed and all eight of its beats are taken, so its codeblock completes
and waits at ``dec0``; beat 0 of handle 7, which has no descriptor yet, is held, and the port takes
beats 0 and 1 of handle 5 again behind it while ``PLACED`` bit 5 still reads 1; the decoders then
take the codeblock, handle 5 is released, and handle 7 is placed. A second case places a new UCI of
handle 5 before handle 7, and a third gives the repeated beat 0 another slot. On the RTL of commit
74136ea (release 1.7's) the first two cases failed in Verilator and in the four-state simulator
(12 errors each), among them::

    ERROR ... all beats taken, then beats behind a held beat: ing_ready still low 400 cycles
          after handle 7 was seen placed, handle 5's beats were not dropped for their index
    ERROR ... all beats taken, then beats behind a held beat: handle 7 placed: DROP_INDEX: 0x034
          reads 00000000, expected 00000002
    ERROR ... port 0 handle 5 segment 0 word 0: expected data 32393a3436343538 tag 05, got data
          ff023a343634faf9 tag 05
    ERROR ... handle 5 reused: 4 of 4 words of the new handle 5 codeblock differ from the model

and the third case added five more (17 in all), among them::

    ERROR ... wrong slot: handle 7 placed: DROP_SLOT: 0x030 reads 00000000, expected 00000001

On the mended RTL every run passes in both simulators. The three cases add about 1,800 cycles to
``test=force``. The third case was added after this run's commit: the run's own bench step ran
the first two, and CI on commit f8f0e4d ran all three. The check of the third case was seen to
fail on a scratch copy that expected ``DROP_SLOT`` 0. The dispatcher's unit bench, outside CI,
ran six of its tests (basic, drops, hold, force, recover, release) and passed all but ``hold``, which fails as before.

Timing and the miss
-------------------

The new mark at the take reads the ``handle_taken`` bits through a second 64-way select on
``ing_tag``, beside the forced bits' select. The ingest marks are still the top's worst setup
endpoints at SS (``ing_tag[11]`` to ``u_ingest.head_stale``, 46.5 ps in ``make path-classes`` on
the flow's extraction at 842 ps; ``head_stale``, ``head_excess``, ``skid_excess`` and
``skid_stale`` lead the sign-off's list at +144.2 to +158.6 ps at 941 ps). The sign-off's setup
slack rose by 3.8 ps at both grades, and the fast grade keeps its target of +10 ps with +45.2 ps.
The worst shift-mode path is the ``rst_n`` bound through the reset's test-mode bypass to the
handle table's clears, now +248.0 ps at 941 ps (release 1.7: +353.7 ps, from ``hresetn_q`` to the
descriptor FIFO).

The top's hold-repair cells missed their target: 120 against at most 91 (release 1.7: 86). The
tree stage added 51 (26), 44 of them on scan hops within the spine, where 23 hops missed hold
outright before the repair (1 in release 1.7); the route stage added 68 (59), 44 on scan hops and
15 at the bus inputs; the ECO added 1. The worst endpoint behind 33 of the tree stage's cells and
28 of the route stage's is in the handle table, mostly on scan hops between the beat-index banks of
two entries, each behind its own clock gate. Those banks now also drive the ingest's new select;
why the hops between them lost more hold to skew on this layout was not traced. No change was tried
for it in this release: a new layout would have needed another run of about 3 h 25 min.

Against release 1.7
-------------------

==============================================  =================  =================  =================
Figure                                          1.7, standard      1.8, standard      1.8, fast
==============================================  =================  =================  =================
top setup at SS, sign-off                       +140.4 ps          +144.2 ps          +45.2 ps
top worst shift-mode path at SS                 +353.7 ps          +248.0 ps          +149.0 ps
top hold at SS and FF                           +22.3, +7.3 ps     +23.3, +6.8 ps     +23.3, +6.8 ps
``rst_n`` to the three outputs, worst, SS/FF    +226.3, +337.8 ps  +214.3, +337.7 ps  +115.3, +238.7 ps
workload power, top                             319.35 mW          319.12 mW          356.12 mW
clock power, top (clock nets' cells and gates)  6.12 mW            5.84 mW            6.50 mW
top cell area                                   9,382.2 um2        9,411.1 um2        the same
top synthesized cells                           47,182             47,183             the same
top routed wire                                 407.5 mm           415.8 mm           the same
top hold-repair cells, tree + route + ECO       26 + 59 + 1 = 86   51 + 68 + 1 = 120  the same
bus-input hold cells at the route stage         24                 15                 the same
SLVT, routed top                                5.2%               6.4%               the same
top scan chains (at most 40 mm)                 28.8 mm            29.7 mm            the same
worst clock-tree pin, top, SS                   50.2 ps            54.0 ps            the same
hop gap at SS and FF (bounds -70.5..+29.5,      -12.3..-11.2,      -3.4..-1.8,        the same
-22.0..+9.0)                                    -3.7..-2.5 ps      +2.5..+4.2 ps
worst output edge over SS, TT and FF, sign-off  78.6 ps (SS)       74.4 ps (SS)       the same
flat timing, setup at SS and hold at FF         +137.4, +6.0 ps    +143.3, +6.0 ps    +44.3, +6.0 ps
top IR drop, VSS, and added over both levels    1.69%, 2.08%       1.69%, 2.08%       1.89%, 2.32%
mutants, all and control (bars 85%, 70%)        93.3%, 85%         93.3%, 85%         the same
==============================================  =================  =================  =================

The partition's figures are release 1.7's: setup +153.6 and +63.4 ps, hold +6.0 ps at FF, 74.94
and 83.65 mW, 685 hold cells and 12.4 mm of chains. The ``rst_n`` bound is the sign-off's own
path-delay group in its functional timing reports (release 1.7 read it in a timing session of its
own, with the same figures on that layout). The worst output edge is the sign-off's electrical
check over its three corners, at ``dec1_data[63]`` (the flow's ``make port-edges``: 66.5 ps at SS,
60.9 ps at FF). The top's ``equiv-routed-bad`` case was refuted after about 12 minutes of its 900 s
budget beside the partitions' sign-offs.

Open and not run
----------------

- The 'tool:' DRC rows of both tops, as above.
- The top's hold-repair cells, 120 against at most 91, as above.
- An excess beat's slot is checked against the slot its handle holds when the beat reaches the
  check stage. If the handle has been placed again for a UCI of another slot by then, an old beat
  is counted in ``DROP_SLOT`` where the rule gives ``DROP_INDEX``, or the other way round. It is
  dropped either way. No test covers that case.
- The new test covers repeated beats behind a held beat 0 only: not beats held up in a partition's
  beat queue, not a segmented UCI, and not a wrong slot on a beat other than beat 0.
- Mutant survivors: 1 and 18 (all), and 92, 94 and 101 (control), the same as in release 1.7.
  Survivor 92 is the handle table's release branch, still with no proof.
