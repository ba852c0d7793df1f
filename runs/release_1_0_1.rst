Release 1.0.1 run
=================

Release 1.0.1 takes in the corrected limits, which now give ``hresetn`` the AHB-Lite input delay in
functional mode, answers the surviving mutants of release 1.0 and of a second seed with tests or
proofs, and sets an edge limit at the top's ports. The RTL is unchanged since 540266e.

The run was a clean clone of commit f1e2a60 in a folder beside the project, with an empty build
folder. It ran the README's test command (``bash scripts/ci.sh``, 24 passed, 0 failed, 1,664 s),
and then ``make signoff THREADS=8 SIGNOFF_THREADS=6`` in one piece (exit 0, 2,582 s). ``--record``
renewed ``runs/signoff.csv``.

========  ===============================================================================
Level     Verdict
========  ===============================================================================
rdm_part  SIGNOFF PASS, 28 passed
rdm_top   SIGNOFF OPEN, 28 passed, open ``drc`` (the 'tool:' row ``rdm_top:drc:rule/M4.W.3``)
========  ===============================================================================

The partition is signed off. The top is not, because the sign-off's DRC of the top reads the
memories inside the partition's GDS as empty cells (see the pending list), and
``make check-memory-pads`` stands in for that one rule.

Figures
-------

=============================================  ======================  ======================
Figure (Release 1.0.1 run)                     rdm_part                rdm_top
=============================================  ======================  ======================
setup slack, SS, functional                    +42.5 ps                +55.0 ps
setup slack, SS, shift                         +4,602 ps               +187.0 ps
hold slack, FF (SS)                            +16.3 ps (+40.3 ps)     +17.7 ps (+43.9 ps)
clock slew at the register pins, TT            25.1 ps                 27.1 ps
port registers' skew, worst corner             9.4 ps                  6.4 ps
static IR drop, VDD and VSS                    0.47%, 0.50%            1.70%, 1.71%
own cells (limit)                              22,530 (44,000)         45,829 (92,000)
mutants, all and control (bars 85%, 70%)       100%, 80%               93.3%, 80%
coverage, lines and branches                   100%, 99.6%             99.6%, 99.1%
power, workload                                76.0 mW                 324.0 mW
DRC                                            0 markers               392 markers, M4.W.3
LVS                                            pass                    pass
=============================================  ======================  ======================

The project's own scripts in the same run all passed: the testbench (12 Verilator and 13
four-state runs), ``xcheck``, scan shift (4 partition chains of 1,495 flops; top chains 4 x 5,980,
4,551, 2 x 4,552 and 960), ``equiv-top``, ``check-top`` and the routed floorplan check, SLVT share
(partition 2.7%, top 1.5% of the routed netlists), ``bus-latency`` (drain 10 cycles for every
partition), ``exceptions-top`` (52 exceptions, 5,984 endpoints), ``unit-counts-top``,
``check-memory-pads`` (392 of 392 on memory rails), ``flat-timing`` (registers +38.2 ps setup at
SS, +16.3 ps hold at FF), ``hop-skew`` (hop means 4.2 to 15.1 ps apart at SS, 0.5 to 13.6 ps at
FF), ``ir-levels`` (2.17% and 2.21% against 3%), ``port-edges`` and ``handoff`` (22 files).

``hresetn``
-----------

With the limits' new ``[[timing.port]]`` entry for ``hresetn`` the top's ``sdc`` check passes 23
of 23 items, in the early run that CI makes and in the whole run, so both pending rows of it are
gone.

Mutants
-------

Release 1.0 left three control survivors of one kind: a window place of the bank scheduler that
reports a context idle while its last LLR still waits, so that the drain can read word 0 before
its last sum lands. What can hold an entry is an older entry of its bank, one of which issues a
cycle, and a drain hold on the bank. A half-beat enters only with four places free, so at most
eleven older entries of one bank stand ahead of it, and on an idle spine the drain reads word 0
ten cycles after a false finish. The place that an entry takes follows from its slot (the two
lowest and the two highest free places), so the last beat's length and how many beats of the other
codeblock follow it choose the place. ``window_alone`` now takes those as parameters and waits for
the pair's drains before the steering codeblocks, which kept both decoder ports free. Its calls in
``test=forwarding`` hold the lone LLR for 10 cycles at places 0, 11 and 14, and each fails on a copy
of the RTL with its survivor's change alone (assertions out, as in the mutated netlist):

=========  ======================================  ======================================================
Mutant     Case                                    Failure on the copy
=========  ======================================  ======================================================
part a 23  ``window_alone(0, 530, 64, 2148, 2,     port 0 handle 0 segment 0 word 0: expected data
           16)``, place 0, contexts 4 and 5        2624222821191b20, got 2624222821191b1a
part a 31  ``window_alone(40, 668, 32, 2212, 5,    port 0 handle 40 segment 0 word 0: expected data
           0)``, place 11                          5c435d4e5f635b50, got 5c435d4e5a635b50
top c 90   ``window_alone(40, 667, 32, 2148, 2,    port 0 handle 40 segment 0 word 0: expected data
           3)``, place 14 of ``u_part_se``         6a47614d454e514c, got 6a47614d434e514c
=========  ======================================  ======================================================

The whole run's mutants no longer list them. Its survivors are those that release 1.0 already
gave as unable to change an output (partition 94, 97, 100 and 102; top 1, 18, 92, 93, 98 and 108,
with the reasons in the record "Release run: RTL freeze and make signoff").

A second seed (``signoff run ... --only mutants --seed 2``, each level with its own output folder)
on the RTL and the bench of commit 1d76bad gave partition 90% and 90% (survivors 13, 22, 26, 92,
106) and top 90% and 75% (survivors 20, 24, 28, 97, 98, 102, 108, 110). Each got a test or a
reason, and the same seed on the bench of f1e2a60, the commit of the run, gave partition 90% and
95% and top 96.7% and 80%:

=========  ================================================  ===================================================
Mutant     Change                                            Outcome
=========  ================================================  ===================================================
part 92    ``ctx[15] == check_ctx`` inverted (place 15)      caught by ``window_highest`` (``test=forwarding``),
                                                             an 11-cycle wait at place 15
part 13    slot 3 depends on place 8 whatever its bank       changes only cycles: a false dependency on an
                                                             older entry, which can't form a loop, and the
                                                             waiting entry still counts as busy
part 22    extra bit in ``s5_len12[5]``                      can't change an output: it matters only when
                                                             column j + 2 is empty, and then column j + 1 has
                                                             at most one row, which
                                                             ``tests/formal/agu_column_lengths`` checks to 20
                                                             steps (a bounded check; the step from it to the
                                                             outputs is reasoned)
part 26    ``lowest(pending)``, group 3, ``index[1]`` at 0   changes only cycles: one extra check cycle at
                                                             context 13 when the check wraps round
part 106   slot 0's ``held_last`` at 0                       can't change an output: every stream has an even
                                                             number of words and starts in slot 0, proved by
                                                             k-induction in ``tests/formal/drain_slot_last``
top 24     reset value of ``PLACE_COUNT1[5]`` in the         caught by ``place_counts_over_reset``
           status snapshot                                   (``test=reset_core``)
top 28     ``u_part_ne`` ``s4_col3[1]`` at 0                 caught by ``segment_late_columns``
                                                             (``test=modes``), codeblock 1 of E = 34 and 35
top 108    ``u_part_sw`` place 14 compare at 0               caught by ``window_alone(40, 667, 32, 2148, 2,
                                                             2)``
top 98,    one context's state writes in the context table   can't change an output, proved by PDR in
102, 110                                                     ``tests/formal/ctx_state`` against the unchanged
                                                             module, 97's change as the copy that must fail
top 97     ``u_part_ne`` context 2 stays ACTIVE from         can't change an output (reasoned, no proof): the
           finish to drain start                             address generator gives at most one last pulse
                                                             per descriptor load
top 20     ``test_mode`` at 0 in the hclk copy of the core   can't change an output in either specified mode
           reset synchronizer                                (reasoned): ``test_mode`` is 0 in functional mode,
                                                             and in shift mode the scan muxes ignore the reset;
                                                             a scan capture cycle would show it, and none is
                                                             simulated
=========  ================================================  ===================================================

``make formal`` runs the three proofs in CI, each with a changed copy that must give a
counterexample. Their failures on the bad copies are in their scripts' output (``next_column_empty``,
``slot1_last_low`` and ``no_complete_2`` give counterexamples).

Port edges
----------

The specification now limits every output of the top to a tenth of the core period, 94.1 ps, at
its pin into 10 fF, in the SDC of both modes. The 147 bus outputs cross a partition on about 110 um
of M6, and the wire's resistance sets most of the edge, so the flow gives each a BUFx24 in LVT at
the clock-tree stage and keeps it and its net from the later repairs, which size a driver down to
the slew they estimate on global routes. ``make port-edges`` reports the edges on the routed top.

===========================================  ================================  ==========================
Bus outputs (147)                            Before (release 1.0 scripts)      Release 1.0.1 run
===========================================  ================================  ==========================
worst slew, SS, ``make port-edges``          192.6 ps (``ing_ready``)          72.1 ps (``dec0_data[11]``)
mean slew, SS                                153.2 ps                          65.4 ps
worst port slew, SS, whole sign-off          not limited                       85.5 ps (``dec1_data[55]``)
drivers                                      95 BUFx2 SLVT, 52 BUFx3 RVT       147 BUFx24 LVT
worst setup slack SS, hold slack FF          130.4 ps, 61.1 ps                 118.8 ps, 72.6 ps
top cell area, power                         9,491.6 um2, 323.41 mW            9,676.7 um2, 323.99 mW
===========================================  ================================  ==========================

The whole sign-off's extraction reads the ports about 13 ps slower than the flow's, so the worst
output is 8.6 ps inside the limit by the sign-off's figure. Before is a rebuild of the top with the
scripts of release 1.0, whose port figures match that run's, and its cell area and power are the
release 1.0 run's. The trials that chose the driver ran on the rebuilt and extracted top: a BUFx12f
gave 93 ps and a BUFx24 84 ps at the worst port. A spacing rule (twice the spacing on M6 and M7) on
the bus wires made the global router send about 60 of them through the channel between the
partitions on M2, at about 4.4 kohm and up to 210 ps, so it was dropped.

DRC with other seeds
--------------------

The deck runs on a sample of windows. On the release layouts (the same DEF and netlists, byte for
byte, as the trial top and partition on which these ran) it ran again with seeds 2 and 3:

=====================  ==============  ===============================================
Run                    Windows         Markers outside the stock rules
=====================  ==============  ===============================================
rdm_part, run's seed   36 of 121       0
rdm_part, seed 2       36 of 121       0
rdm_part, seed 3       36 of 121       0
rdm_top, run's seed    144 of 720      392 of M4.W.3, all on memory rails
rdm_top, seed 2        144 of 720      374 of M4.W.3, all on memory rails
rdm_top, seed 3        144 of 720      962 of M4.W.3, all on memory rails
=====================  ==============  ===============================================

``make check-memory-pads`` placed every marker of each top run on a memory's supply rail. No
marker of another rule appeared. How far the seeds' windows overlap was not counted.

Not run, and weaknesses
-----------------------

- The three window cases of release 1.0's survivors hold their LLR exactly ten cycles, the least
  that shows the fault, and place 15's case holds it eleven. A change of one cycle in the ingest,
  the address generator or the drain path can make a case miss its fault while the bench still
  passes. The bench checks where each pair is placed, not how long it waits.
- Mutants 13 and 26 of the partition and 20 and 97 of the top rest on reasoning alone, and the
  step from the column proof to the outputs (22) is reasoned.
- The input edges are the outside BUFx4's: up to 98.9 ps at the pin and 107.5 ps at the first cell
  at SS (``make port-edges``). No limit holds them.
- The clock-tree stage of the top added 6,274 hold buffers (5,673 in release 1.0) and the ECO stage
  881 cells (467). Which paths took the extra ones was not traced.
- No noise analysis runs at either level, the DRC windows are sampled, scan capture is not
  simulated, and the partition trunk stays 15.4 ps early at the ECO stage.
