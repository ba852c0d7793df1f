Release 1.7 run
===============

Release 1.7 mends one fault of the dispatcher (design review RV-20). A beat of a forced handle
that the port took after the force carried no stale mark, so behind a held beat 0 it could reach
the check stage after the handle's release and be judged from the handle table: a beat 0 among
such beats was held again and stalled the port for good with ``STALL_LIMIT`` at 0, and after a
reuse of the handle the old beats were taken as the new UCI's. A beat is now marked stale when the
port takes it for a handle that is forced and not yet released, and in every cycle it waits in the
ingest head, the skid or the check register while that holds (commit b108e65). The handle table's
forced bit stays set after the release until the handle is placed again, so the mark uses the
placed and forced bits together, and a beat 0 that arrives for a released handle before its next
placement is still held as the interface requires. The spine's RTL changed, so the top was
synthesized and laid out again with release 1.6's flow. The partition's layout is release 1.6's
(its checksums match). No limit, margin or port budget is eased.

The run was a clean clone of commit 851fac3 beside the project, with an empty build folder and an
empty HOME, running ``make signoff THREADS=8 SIGNOFF_THREADS=4`` in one piece (exit 0 after
11,548 s, every own step passed). After it the README's test command ran through ``.ci/run`` on
another clean clone of the same commit with an empty HOME: 39 passed, 0 failed, 1,206 s (the
testbench's Verilator runs 28.4 s). ``--record`` renewed the rows of all four configurations in
``runs/signoff.csv``, and excerpts of the four reports are in ``runs/release_1_7_signoff.txt``.
The commits after 851fac3 hold this record, the README and the release history only.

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

The 'tool:' row was retried in the run with the same cause, and ``make check-memory-pads`` put
all 392 markers on the supply rails of four memories at both grades.

The test
--------

``force_then_beats_behind_held`` (``test=force``) runs the case of RV-20 cycle by cycle: handle 5
(N = 32, E = 64, K = 10) is placed and forced with both decoders not ready, beat 0 of handle 7,
which has no descriptor yet, is held, the port takes beats 0 and 1 of handle 5 behind it after the
force, the forced codeblock drains and handle 5 is released, and handle 7 is placed. A second case
places a new UCI of handle 5 before handle 7. On the RTL of commit 911d3a3 (release 1.6's) it
failed in Verilator and in the four-state simulator (15 errors each), among them::

    ERROR ... force, then beats behind a held beat: ing_ready still low 400 cycles after handle 7
          was seen placed, handle 5's beats were not dropped as unassigned
    ERROR ... force, then beats behind a held beat: handle 7 placed: DROP_UNASSIGNED: 0x038 reads
          00000000, expected 00000002
    ERROR ... port 0 handle 5 segment 0 word 0: expected data 3e3e3e3e3e3e3e3e tag 05, got data
          ffff3e3e3e3effff tag 05
    ERROR ... handle 5 reused: after: DROP_INDEX: 0x034 reads 00000002, expected 00000000

On the mended RTL every run passes in both simulators, in this run's first step and in CI. The
test adds about 1,200 cycles to ``test=force``. The dispatcher's unit bench, outside CI, passes
every test but ``hold`` as before.

Timing of the new mark
----------------------

The mark at the take reads the forced bits through a 64-way select on ``ing_tag``, which arrives
380 ps into the period. That path is now the top's worst at SS (``ing_tag[12]`` to
``u_ingest.skid_stale``, 36.6 ps in ``make path-classes`` on the flow's extraction), and the
sign-off's setup slack fell by about 36 ps at both grades. It still meets the fast grade's target
of +10 ps with +41.4 ps.

Against release 1.6
-------------------

==============================================  =================  =================  =================
Figure                                          1.6, standard      1.7, standard      1.7, fast
==============================================  =================  =================  =================
top setup at SS, sign-off                       +176.2 ps          +140.4 ps          +41.4 ps
top hold at SS and FF                           +21.6, +7.0 ps     +22.3, +7.3 ps     +22.3, +7.3 ps
``rst_n`` to the three outputs, worst, SS/FF    +244.6, +352.3 ps  +226.3, +337.8 ps  +127.3, +238.8 ps
workload power, top                             319.33 mW          319.35 mW          356.39 mW
clock power, top (clock nets' cells and gates)  6.13 mW            6.12 mW            6.81 mW
top cell area                                   9,330.0 um2        9,382.2 um2        the same
top synthesized cells                           46,266             47,182             the same
top routed wire                                 405.4 mm           407.5 mm           the same
top hold-repair cells, tree + route + ECO       16 + 70 + 2 = 88   26 + 59 + 1 = 86   the same
bus-input hold cells at the route stage         25                 24                 the same
SLVT, routed top                                6.6%               5.2%               the same
top scan chains (at most 40 mm)                 29.8 mm            28.8 mm            the same
worst clock-tree pin, top, SS                   53.4 ps            50.2 ps            the same
hop gap at SS and FF (bounds -70.5..+29.5,      +4.6..+6.4,        -12.3..-11.2,      the same
-22.0..+9.0)                                    +2.4..+4.2 ps      -3.7..-2.5 ps
flat timing, setup at SS and hold at FF         +162.3, +6.0 ps    +137.4, +6.0 ps    +38.4, +6.0 ps
top IR drop, VSS, and added over both levels    1.69%, 2.08%       1.69%, 2.08%       1.89%, 2.32%
mutants, all and control (bars 85%, 70%)        93.3%, 80%         93.3%, 85%         the same
==============================================  =================  =================  =================

The partition's figures are release 1.6's: setup +153.6 and +63.4 ps, hold +6.0 ps at FF, 74.94
and 83.65 mW, 685 hold cells and 12.4 mm of chains. The ``rst_n`` bound was read in a timing
session on the run's netlist and sign-off parasitics (clear arcs followed), outside make. The
top's ``equiv-routed-bad`` case was refuted after about 12 minutes of its 900 s budget beside the
partitions' sign-offs, as in release 1.6.

Open and not run
----------------

- The 'tool:' DRC rows of both tops, as above.
- Mutant survivors: 1 and 18 (all), and 92, 94 and 101 (control). Survivor 92 is release 1.6's
  handle-table survivor, still with no proof.
- The sign-off's bench note read 44 s for its own runs of the bench beside the other groups. The
  locked script's Verilator runs took 28.4 s in CI.
- The integration notes and bus plan still give release 1.6's layout figures, each naming that
  run. They were not brought to this run's figures in this release.
