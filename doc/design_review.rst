Design review
=============

The plan was reviewed twice against the requirements, by working concrete cases through it and
recomputing its budgets. Rows DR-1 to DR-10 are the faults found by the Design review of the
architecture plan, held before design work, and rows SR-1 to SR-5 those of a second review of the
same plan. Every fault was fixed in the plan, and the specification describes the fixed design. The
last column names the testbench run (``test=...``) or the flow run in runs/ that shows the fix,
and what it gave.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Forwarding matched word and lane, but the bank model returns X for the whole word when it is
       read at the edge where it is written. In the workload (N = 512, E = 2,048) beat 221 sends
       n = 106, 41 and 105 to one bank within three cycles, and 105 shares a word with 106, so
       position 105 drains as X. About 80 such cases occur in each partition.
     - high
     - Both forward registers hold the whole merged word and match on the word address alone.
     - ``test=forwarding``, ``test=workload``: passes (``bench_first.rst``)
   * - DR-2
     - A two-beat partition buffer behind a credit loop of four registers and the two-cycle address
       generator reuses an entry only every six cycles, which gives 0.33 beat a cycle against the
       0.5 needed.
     - high
     - Four-beat partition buffer, four-beat spine FIFO for each partition, loop counted in the
       specification.
     - ``test=rates``, ``test=workload``: pass at ``WINDOW`` = 16 (``part_window.rst``)
   * - DR-3
     - Allocation needs aligned runs, but status gave only free units. After mixed N = 512 and
       N = 64 traffic every partition had 20 free units and no aligned run of four. An N = 1,024 UCI
       then blocked the ingest head, and the 32 half-received codeblocks behind it never completed.
     - high
     - Small runs from the low end and large ones from the high end, a partition chosen among those
       with a run of the needed size, placement counts for each size.
     - ``test=placement``: passes (``bench_first.rst``)
   * - DR-4
     - Error recovery had no path from ``hclk`` to ``clk`` but the descriptor FIFO. With the FIFO
       full of descriptors that can't be placed, a force complete never arrives, and a held beat
       blocks the stream for good.
     - high
     - Separate command channel with a synchronized request and acknowledge, and a stall timer that
       drops a held beat by itself.
     - ``test=errors``, ``test=force``: passes (``bench_first.rst``)
   * - DR-5
     - Handshakes stayed live in reset. A core reset arriving between two edges left ``ing_ready``
       high at the edge that reset the ingest register, so a beat was taken and lost. An AHB access
       in the first cycle after ``hresetn`` was answered OKAY while the register file was still in
       synchronized reset.
     - medium
     - ``ing_ready`` and the decoder valids gated by the asynchronously asserted reset, ``hresetn``
       released synchronously and used directly, pushes and commands during a core reset answered
       with ERROR.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``, ``test=ahb``: passes (``bench_first.rst``)
   * - DR-6
     - With bank = w mod 8 every N = 32 codeblock used banks 0 to 3 only. 32 interleaved N = 32
       codeblocks reached 0.34 to 0.43 beat a cycle, and even N = 512 in lockstep reached 0.47.
     - medium
     - Bank rotated by context, bank = (w + ctx) mod 8, four sums to a word at N = 32, two banks
       read for each output word at drain.
     - ``test=rates``: pass at ``WINDOW`` = 16 (``part_window.rst``)
   * - DR-7
     - After a core reset in mid-traffic every remaining beat of the open UCIs found its handle
       unassigned and was held for the whole stall time, about 8,000 beats in the workload.
     - medium
     - Only beat 0 of an unassigned handle is held. Any other index is dropped and counted at once.
     - ``test=reset_core``: passes (``bench_first.rst``)
   * - DR-8
     - The reserved M6 bands lie over the outer half of each bank, where the partition has no M6.
       With stock M5 straps the bank's 1.34 mA there drops about 11.7 mV, over the partition's
       7 mV (1% of 0.7 V).
     - medium
     - At least 1.5 um of M5 per rail across each bank.
     - Sign-off ``ir`` of ``rdm_part`` at 1.0%, with the power-grid run record in runs/: see
       ``part_route.rst``. The floorplan check holds each bank to 1.63 um of M5 per rail
   * - DR-9
     - The read-to-accumulate path (252 ps of memory output with derate and OCV, then the forward
       select, 8-bit add and clamp) misses the 941 ps period by about 100 ps in RVT cells.
     - medium
     - Path budgeted at about 600 ps of logic and wire, bank pipeline at the macro's pin edge, all
       lanes added at once, LVT and SLVT allowed on the path.
     - Placed timing of ``rdm_part`` at SS, bank path +95 ps with ideal clocks, SLVT 4.3%
       placed (``part_place.rst``); routed timing in ``part_route.rst``
   * - DR-10
     - The planned drain latency of nine cycles missed the memory's address edge and the descriptor
       slot wait. The true count is ten, or eleven with the wait.
     - low
     - Recounted edge by edge in the specification.
     - ``test=drain`` with ``FIGURE drain_latency_cycles``, and the RTL assertion on the bound:
       10 cycles (``bench_first.rst``)
   * - SR-1
     - Placement counts don't promise placement. Partition 0 has units 28 to 31 free and partition 1
       units 1, 3 and 5, so an N = 256 then N = 1,024 pair seems to fit. The N = 256 codeblock goes
       to partition 0, which has the most free units, and breaks its only run of four. The
       N = 1,024 UCI's beat 0 is held, blocks ingest and is dropped by the timer, and its later
       beats are dropped as unassigned.
     - high
     - A ``PLACED`` bit for each handle (``PLACED_LO``, ``PLACED_HI``), set once all the UCI's
       codeblocks have contexts. Software starts a UCI's beats only after its bit is set. The held
       beat 0 and the stall timer stay for robustness.
     - ``test=placement``: passes (``bench_first.rst``)
   * - SR-2
     - Force complete had no path into the partition and could race with LLRs in flight. Too early,
       word 0 is read and cleared, a late beat adds to it, the context is freed dirty and the next
       codeblock there is silently wrong. Never, and the port hangs.
     - high
     - The force travels as a marker on the beat channel (``beat_force``, with the context's
       generation on ``beat_gen`` and in ``desc_data`` bit 27, so a stale marker after the context
       was reloaded is ignored), behind the context's accepted beats. The partition completes the
       context once every earlier LLR is written. Later beats of the handle are dropped as
       unassigned.
     - ``test=errors``, ``test=force``: passes (``bench_first.rst``)
   * - SR-3
     - A fabric reset alone changed unsynchronized configuration (the stall limit) under running
       codeblocks, with a risk of metastability or a value of mixed bits.
     - medium
     - The core keeps its own copy of ``STALL_LIMIT``, loaded only through the command channel and
       cleared only by the core reset. The register reads back the core copy, and a fabric reset
       leaves it unchanged.
     - ``test=reset_fabric``: passes (``bench_first.rst``)
   * - SR-4
     - Drain credits belonged to a partition, but the decoder-port FIFO that they protected was
       shared. A second partition could overrun words that another had left there, and credits went
       back to the wrong owner.
     - high
     - Each partition has its own drain FIFO in the spine (twelve words, twelve credits), the decoder
       port selects behind them, and each credit returns to its FIFO's owner.
     - ``test=errors`` (decoders held not ready), ``test=workload``: passes (``bench_first.rst``)
   * - SR-5
     - An odd-length segmented UCI ends with a beat that belongs to neither codeblock. With
       E = 1,089 the 1,088 LLRs of beats 0 to 135 fill both codeblocks, and beat 136 holds only the
       surplus LLR. It can arrive after the second codeblock has drained, and is then either a
       false error or, if the handle entry remained, forwarded into a context that may hold another
       codeblock.
     - high
     - The handle entry is kept until ceil(E/8) beats have arrived or the handle is forced. The
       dispatcher discards LLRs at or beyond 2 floor(E/2) without forwarding them or counting an
       error.
     - ``test=modes`` (E = 1,089 with its surplus beat after the drain): passes (``bench_first.rst``)

Revision 02
-----------

The revision 02 change (the interface's "Stall timer" and "Revisions", the specification's
"Revision 02 change") was reviewed before the patch was applied, by a reviewer with no part in
it, against the requirements. The reviewer worked the cases through the specification, the RTL
patch and the changed netlist, with simulations of the patched RTL and a proof of the changed
netlist against it, and reported only faults that could be shown. No fault was found in the RTL
patch or in the netlist change. Rows ER-1 to ER-6 are the faults, each fixed before the patch
landed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ER-1
     - The plan named patches for the RTL, bench and model, but only the RTL's existed, so revision
       02's own bench read ID 0x5244_4D02 against 0x5244_4D01 and failed ``test=ahb``, and no run
       wrote a limit of 0, so a mutant such as the timer-off detect held at 0 would survive.
     - high
     - Release 1.2.1's bench and model patches tested the limit-0 cases of the interface's table,
       the stall that can't be placed and its exits, and the new ID, and its mutant list ran ten
       mutants of the new logic against the runs that must catch them. The head's bench and model
       carry these tests.
     - ``test=errors``, ``test=force``, ``test=reset_core``, ``test=ahb`` of the revision 02
       bench: pass; the new logic's mutants: 11 of 11 killed (Release 1.2.1 run)
   * - ER-2
     - The stall timer text said that a held beat is only ever forwarded, dropped by the timer or
       lost in a reset. With the limit at 0, a held beat 0 whose descriptor arrives with another
       slot is dropped for the slot once its handle is placed (``DROP_SLOT`` read 1).
     - low
     - The text says that a held beat is checked again by the ingest rules once its handle is
       placed.
     - ``test=errors`` of the revision 02 bench: passes (Release 1.2.1 run)
   * - ER-3
     - Forcing a handle that holds units was given as a way out of the stall that can't be placed.
       With 28 four-unit and 16 one-unit codeblocks holding all 128 units and a four-unit UCI held,
       forcing a one-unit handle left the port stalled, since the freed unit gives no aligned run
       of four.
     - medium
     - The text says that the held beat's handle is placed once its descriptor and those ahead of
       it have aligned runs of their sizes, and that freed units giving no such run leave the port
       stalled.
     - ``test=force`` of the revision 02 bench: passes (Release 1.2.1 run)
   * - ER-4
     - The force section said that every LLR taken before a command reaches the core is summed.
       Behind a held beat 0 the dispatcher stops waiting for earlier beats, so two beats of the
       forced handle that the port took after the held beat were dropped as unassigned. Revision
       01 does the same within ``STALL_LIMIT`` cycles; at a limit of 0 there is no such bound.
     - medium
     - The force section and the contention table state the exception and its reason, a force
       that can free the held beat's units.
     - ``test=force`` of the revision 02 bench: passes (Release 1.2.1 run)
   * - ER-5
     - The ingest text bounded every held beat's drop at ``STALL_LIMIT`` + 8 cycles after it was
       taken, which a limit of 0, or a 0 written during a hold, does not give.
     - low
     - The bound is stated for a non-zero limit.
     - ``test=errors`` (timer drops against the model's window): passes (Release 1.2.1 run)
   * - ER-6
     - The plan said that ``net3746`` drives the check move and the drop decode. It drives the
       counter's enable and the command sequencer, and ``_016455_`` drives the others directly.
     - low
     - Release 1.2.1's plan gave each load of ``_016455_`` and ``net3746``. The script's list of
       loads was right, and the equivalence proof of the changed netlist shows it.
     - the sign-off's ``equiv`` of revision 02: 14,621 registers and 182 outputs proved (Release
       1.2.1 run)

The reviewer also asked four questions that a testbench writer would otherwise have to guess.
The counter's value at a limit write is seen only through the drop time: the interface now gives
the 32-cycle window in which a limit reaches the core. The UCI of a beat dropped to end the stall
is forced complete once its ``PLACED`` bit is set, and a fabric reset during the stall is
covered. The cycles from placement to ``ing_ready`` rising again are not bounded by the
specification, and the bench does not bound them either.

Clock trees
-----------

The clock-tree plans of both levels for release 1.3 (the specification's "Clock tree") were
reviewed before their scripts landed, by a reviewer with no part in them, against the
requirements. The reviewer worked five cases through the plans with trial layouts: the hop skew
when the partition's insertion delay moves, hold at FF with a faster tree, the shift clock through
split gates, the drop at the memory clock buffers and the OCV at the new depth. Rows CT-1 to
CT-10 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CT-1
     - The partition plan left ``u_agu.u_advance_gate`` whole, but gave a setup loss and a power
       cost of the split that the trials don't show. The setup loss of the split trial lay on a
       drain path outside both split branches, and its clock power was lower, not higher.
     - ruling
     - No gate is split. With SLVT gates the advance branch lands within a few picoseconds of
       the ungated registers, so the ungated tree's own depth sets the insertion delay, and a
       split of the gate into 8 and 2 groups by clones raised it (153.7 against 147.2 ps at SS on
       the new placement) and took 62 more hold cells. The same structure built in the RTL would
       cost the same.
     - ``make clock-trace-part`` (Release 1.3 run): the advance branch's mean 168.4 ps against the ungated registers' 168.0 ps at SS, insertion 149.1 ps at the port registers
   * - CT-2
     - The gates reach SLVT only by a swap in the tree stage, while the clock-gate wrapper names
       the RVT cell, so a later change to the wrapper or the stage would bring back the 178 ps
       floor of the advance branch without any check failing.
     - medium
     - ``make clock-gates`` requires every gate of the routed partition to be
       ``ICGx1_ASAP7_75t_SL``, and every gate of both levels to have its test enable on
       ``scan_en``. The wrapper keeps the RVT cell, whose model the locked bench holds.
     - ``make clock-gates`` (Release 1.3 run): 55 SLVT gates with the test enable on ``scan_en``, 276 at the top; fails on an RVT gate and a logic test enable in CI
   * - CT-3
     - The top plan put the FF hop gap at about +2 ps from a trial whose partition views had
       release 1.2's FF-to-SS ratio. With the new partition tree the partitions come 7 to 10 ps
       late at FF when the branch is balanced at SS, so spine-to-partition hops lose hold.
     - high
     - The top is balanced on the final partition views, and ``make clock-trace-top`` reports the
       FF gap beside the SS gap.
     - ``make clock-trace-top`` (Release 1.3 run): hop gap -12.2 to -11.7 ps at SS and -2.2 to -1.8 ps at FF with the branch aimed 3 ps early; 47 top hold cells; flat hold at FF +6.4 ps
   * - CT-4
     - A partition insertion file copied from an older build still read 271.5 ps, and a top built
       on it would be balanced about 100 ps off.
     - medium
     - In the flow the insertion file is remade from the routed partition whenever the partition
       changes. Since release 1.4 the top's tree and ECO stages record the values they balance to,
       and ``make insertion-check`` fails where they differ by more than 1 ps from the routed
       partition's views (row RV-1).
     - ``make insertion-check`` (Release 1.4 run): 157.2 ps at SS and 102.7 ps at FF balanced, as the views give (+0.0 ps); ``make insertion-check-bad`` in CI
   * - CT-5
     - The partition's hold cells were shown only on release 1.2's placement, and near recipes gave
       726 to 945 against the limit of 846.
     - medium
     - The figures are quoted from the routed release layout.
     - Release 1.3 run: 797 hold cells in the partition, hold +7.2 ps at FF in the sign-off
   * - CT-6
     - The plan had no figure against the 0.5% drop at bank 1's memory clock buffer. The buffer
       draws about 0.04 mA against the bank's 2.57 mA, so the drop there is the grid's, not the
       clock cells'.
     - medium
     - The drop is read from the sign-off's instance power in ``make clock-trace-part``.
     - ``make clock-trace-part`` on the sign-off's instance power (Release 1.3 run): 0.41% on VDD and 0.46% on VSS at bank 1's memory clock buffer
   * - CT-7
     - The plan read the clock power from the timer (3.47 mW) against a sign-off target. The
       timer reads 0.23 to 0.28 mW above the sign-off.
     - low
     - The figure is quoted from the sign-off's power check.
     - the sign-off's power check (Release 1.3 run): 3.14 mW of clock power in the partition
   * - CT-8
     - Slew inside the tree reached 53 to 60 ps at SS, while the builder bounds only the sink
       slew.
     - low
     - Since release 1.4 ``make clock-slew`` reads every pin of both trees at SS and FF in both
       modes and fails over 60 ps, and both trees are built to it (row RV-2).
     - ``make clock-slew`` (Release 1.4 run): worst 56.2 ps at SS and 48.0 ps at FF in the partition, 47.9 and 45.1 ps at the top
   * - CT-9
     - The equivalence proof of the netlist with swapped gates held ``scan_en`` at 0, so no proof
       covers the shift path through the gates.
     - low
     - The scan shift simulation runs every chain of the routed netlist, through the SLVT gates.
     - ``make scan-shift-part`` on the routed netlist: 4 chains pass (Release 1.3 run)
   * - CT-10
     - The memory clock buffers become a fixed ``BUFx8`` in LVT, which moves the banks' clock
       against their pipeline registers, and the plan gave no bank path.
     - low
     - The sign-off's timing covers the memory paths at SS and FF.
     - the sign-off's ``slack`` check at both levels, which times every memory path at SS and FF (Release 1.3 run); no separate bank path report

Release 1.3, read as a whole
----------------------------

Release 1.3 was read after its run as chip integration would read it: the record, both tree
stages, the clock-tree rows above, README, the pending list and the routed pictures. Rows RV-1 to
RV-5 are what that reading found, each with the check or run of release 1.4 that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - A stale partition insertion file balances the top wrongly, and nothing fails (CT-4). Only
       the order of make's steps holds it.
     - medium
     - The top's tree and ECO stages write the insertion delays they balanced to into their
       reports, and ``make insertion-check`` compares them by content with the routed
       partition's views, failing over 1 ps. It runs in ``make signoff``, and its bad input (a
       record 2 ps off, and a missing record) in CI.
     - ``make insertion-check`` (Release 1.4 run): 157.2 ps at SS and 102.7 ps at FF balanced, as the views give (+0.0 ps)
   * - RV-2
     - No own report reads the slew at every pin of either tree (CT-8), while the sign-off bounds
       the register clock pins at TT only.
     - medium
     - ``make clock-slew`` reads every buffer, gate, register and memory clock pin of both levels
       at SS and FF in both modes and fails over 60 ps. It failed on release 1.3's layout (95.8 ps
       at the partition's memory clock buffers, 76.1 ps at the top's partition buffers), so both
       trees were rebuilt to it (the specification's "Clock tree").
     - ``make clock-slew`` (Release 1.4 run): worst 56.2 ps at SS and 48.0 ps at FF in the partition, 47.9 and 45.1 ps at the top; ``make clock-slew-bad`` in ``make signoff``
   * - RV-3
     - ``make clock-trace-top`` reports the FF hop gap with no bound on which it fails.
     - low
     - The bounds come from the hold of both kinds of hop (SS -70.5 to +29.5 ps, FF -22.0 to
       +9.0 ps, the specification's "Hop gap"), and the trace fails outside them.
     - ``make clock-trace-top`` (Release 1.4 run): -12.1 to -10.5 ps at SS, +3.6 to +5.3 ps at FF; ``make clock-trace-top-bad`` in
       ``make signoff``
   * - RV-4
     - The bus outputs' edges rest on a chaotic reroute. Trial layouts read 94.5 and 95.3 ps
       against the 94.1 ps limit before the rule change, and the Release 1.3 run's 83.9 ps in the
       sign-off is within a picosecond of the fast grade's 84.2 ps.
     - high
     - Each output's driver, place, layer, track and neighbours are now designed (the
       specification's "Port edges"), the reroute is gone, and ``make port-edges`` fails over a
       tenth of the grade's period.
     - ``make port-edges`` and the sign-off's ``electrical`` check (Release 1.4 run): 61.5 to 66.1 ps at SS in the flow, 73.8 ps worst in the sign-off's extraction, against 84.2 ps
   * - RV-5
     - The run's scan hops were not measured, and why the scan reorder gives longer hops on a
       moved placement was not found.
     - low
     - ``make scan-hops`` reports each chain's hops, total and longest. The likely cause, from
       its figures on release 1.3's layout: the partition's stitch orders each slice's flops by x
       alone, so a hop crosses its slice's height at random, and the reorder keeps most stitch
       pairs (4,028 of 5,976 hops, 74,031 of 101,957 um), whose length then depends on how far the
       placement pulls them together. At the top the reorder orders groups by chain position, not
       by place. No trial confirms it, and neither script changed.
     - ``make scan-hops`` (Release 1.4 run): partition chains 18.1 to 45.5 mm, longest hop 118.6 um; top chains 2.6 to 16.3 mm, longest 76.0 um


Release 1.4, read as a whole
----------------------------

Release 1.4 was read after its run as chip integration would read it: the record, the grade file
and the SDCs built on it, the four configurations, the own checks and their bad inputs, the bus
outputs' design, README, the pending list and both routed pictures. Rows RV-6 to RV-11 are what
that reading found, and RV-12 is what the work on them found, each with the check or run of
release 1.5 that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-6
     - The partition's scan wire is a third of its routed wire: 135.4 mm over four chains against
       378 mm of routed signal wire. Each chain kept the flops of a slice cut before placement,
       and within the slice the stitch sorted by x alone.
     - high
     - The chains are cut by place into bands and lanes, and ordered by clock leaf and then by
       place, once after placement and again once the tree stands (the specification's "Modes
       and scan"). ``make scan-hops`` fails over 25 mm in the partition and 40 mm at the top.
     - ``make scan-hops`` and ``make scan-trace`` (Release 1.5 run): partition 12.4 mm against 135.4 mm, 539 leaf crossings against 4,125, 52 buffered hops against 1,891, routed signal wire 172.1 mm against 378.1 mm
   * - RV-7
     - The partition's hold-repair cells missed their target, 922 against 846, 153 of them on
       scan hops at the route stage.
     - medium
     - The chains by leaf leave few hops between leaves, and the buffers on the old hops go
       before any repair.
     - ``make hold-trace`` (Release 1.5 run): partition 685 (17 on scan hops) against 922, target 846
   * - RV-8
     - The top's reorder placed its leaf groups by their place in the chain, not on the die, and
       kept the stitch order inside each group (48.6 mm, 3.3 um a hop).
     - low
     - The spine's chains follow the same stitch as the partition's (row RV-6).
     - ``make scan-hops`` (Release 1.5 run): top 30.0 mm against 48.6 mm, 2.05 um a hop
   * - RV-9
     - The Release 1.4 run did not pass in one piece: ``make signoff`` failed its own
       ``exceptions-top`` step, fixed after the run and not rerun.
     - medium
     - The release names a run that passed in one piece.
     - the Release 1.5 run: the test command (39 passed, 0 failed, 741 s) and ``make signoff`` in one piece, exit 0 after 6,719 s
   * - RV-10
     - The README was 33,000 characters, with a section for each release since 1.0.
     - low
     - The README is a short page with one table of targets against the latest release, and the
       history of releases moved to the release history.
     - the README of release 1.5: under 10,000 characters, with the history in "Releases"
   * - RV-11
     - Scan capture had never been simulated at either level, only shift.
     - medium
     - ``make scan-capture-part`` and ``make scan-capture-top`` shift a random state in through
       every chain of the routed netlists, apply one capture edge in test mode and compare the
       state shifted out with the RTL clocked once from the same state, and no flop may capture
       an X. Its bad inputs run in CI.
     - ``make scan-capture-part`` and ``make scan-capture-top`` (Release 1.5 run): 5,980 flops in the partition and 38,525 at the top, no mismatch and no X; ``make scan-capture-bad`` in CI
   * - RV-12
     - With the short chains the partitions' outputs came out up to 37 ps faster at FF, and the
       top's route stage, which read the partition branch's gap 15 ps better than the extracted
       wires did, put 48 hold cells on partition outputs (112 top hold cells against at most 91).
     - medium
     - The route stage leaves the partition-to-spine hops to the ECO, which retaps the branch on
       extracted wires before its own hold repair (the specification's "Hold repair").
     - ``make hold-trace`` and ``make clock-trace-top`` (Release 1.5 run): top 70 hold cells against at most 91, 5 of them on partition outputs from the setup repair's own hold pass, which runs before the exception; hop gap -3.0 to -2.0 ps at SS and +4.6 to +5.6 ps at FF


Release 1.5, at the ports
-------------------------

The RTL of release 1.5, frozen since release 1.3, was checked against the rules of the
interface at the ports. Rows RV-13 to RV-15 are three faults of the dispatcher that this found,
and RV-16 a bound of the specification that no constraint checked any longer, each with the test
or run of release 1.6 that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-13
     - Beats of a forced handle that waited behind a held beat 0 reached the check stage after
       the handle was released, so a beat 0 among them was held again (the port stalled for good
       with ``STALL_LIMIT`` at 0), and after a reuse of the handle they were taken as the new
       UCI's beats.
     - high
     - The force marks the handle's beats in the ingest head, the skid and the check register as
       stale, and the check stage drops a stale beat as unassigned.
     - ``test=force``, ``force_releases_held_room``: fails on release 1.5's RTL and passes on
       release 1.6's, in both simulators
   * - RV-14
     - While a partition's beat queue was backed up, beats taken after a force had reached the
       dispatcher passed the check stage before the force and were summed (beats 8 to 10 of 50
       after a core reset).
     - high
     - The force lets pass only the beats present at its arrival and then holds the check stage
       until it has been executed. A held beat 0 still ends the wait.
     - ``test=force``, ``force_during_sweep``: as RV-13
   * - RV-15
     - A handle was released at the partition's free pulse while its words still waited in the
       spine's drain FIFO or at the decoder port, so a reused handle could put two codeblocks
       with one tag on the ports at once.
     - high
     - The release waits for the last word of each codeblock taken at a decoder port, reported
       by the drain with its handle and segment.
     - ``test=drain``, ``placed_until_taken`` and ``release_every_handle`` (every handle): as
       RV-13
   * - RV-16
     - The bound of one core period from ``rst_n`` to ``ing_ready`` and the decoder valids
       matched no path, because the timer did not follow the synchronizer's clear arc, and had
       been taken out of the top's SDC.
     - medium
     - The top's SDC has the timer follow the clear arcs and bounds the three outputs again.
     - sign-off of ``rdm_top`` (Release 1.6 run): slack to the three outputs +244.0 ps and more at SS
       at 941 ps, and +145.0 ps at 842 ps, on its netlist and parasitics


Release 1.6, the first layout
-----------------------------

The first run of release 1.6 (commit 57f0d7b) missed a target and failed one of the project's
checks, and a first repair broke a bound. Rows RV-17 to RV-19 are these faults of the flow, each
with the run of the release's layout that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-17
     - The top's hold repair added 96 cells against at most 91. At the route stage the ``hclk``
       paths took 34 of them at the loads, and ``ahb_hwdata[6]`` alone reached 18 short
       endpoints, the 16 descriptor FIFO entries among them. The global routes read hold up to
       10.6 ps better than the sign-off at the 99th percentile, so the stage's 8 ps margin does
       not pad more than it should.
     - low
     - Each bus input short of the route stage's margin gets one delay cell between its port and
       its input buffer, ahead of the repair, so that its whole fan-out shares the cell.
     - ``make hold-trace`` (Release 1.6 run): 88 top hold cells against at most 91, 25 of them at bus inputs
   * - RV-18
     - With the bus-input cells alone the ECO's retap took the same tap as before and left the
       FF hop gap at +8.2 to +10.0 ps, over its +9.0 ps bound. Near the target the bare taps of
       the spine's tree lie about 35 ps apart (-30.0, +5.1 and +32.5 ps expected).
     - medium
     - The ECO also weighs each tap through one delay buffer, whose delay it measures on the
       tree stage's buffer ahead of the trunk.
     - ``make clock-trace-top`` (Release 1.6 run): hop gap +4.6 to +6.4 ps at SS and +2.4 to +4.2 ps at FF
   * - RV-19
     - ``make equiv-routed-bad`` failed because the changed top netlist ran the prover out of its
       300 s budget beside the partitions' sign-offs. Refuting it needs a trace from reset, which
       took 180 to 240 s alone on the machine.
     - low
     - The routed top's budget is 900 s. An undecided answer still fails.
     - ``make equiv-routed-bad`` (Release 1.6 run): both changed netlists refuted, the top's after
       about 12 minutes beside the partitions' sign-offs


Release 1.6, the forced handle
------------------------------

Release 1.6 marked a forced handle's beats stale only where they waited in the cycle the force
was carried out. Row RV-20 is the case this left open, with the test of release 1.7 that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-20
     - Beats of a forced handle that the port took after the force, behind a held beat 0,
       reached the check stage after the handle's release. Beat 0 among them was held again
       (the port stalled for good with ``STALL_LIMIT`` at 0), and after a reuse of the handle
       they were taken as the new UCI's beats 0 and 1.
     - high
     - A beat is marked stale when the port takes it for a handle that is forced and not yet
       released, and in every cycle it waits in the ingest head, the skid or the check register
       while that holds.
     - ``test=force``, ``force_then_beats_behind_held``: fails on release 1.6's RTL and passes
       on release 1.7's, in both simulators


Release 1.7, the handle whose beats have all been taken
-------------------------------------------------------

Release 1.7 marked a beat taken before its handle's release only where the handle was forced.
Row RV-21 is the other way a handle is released, with the test of release 1.8 that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-21
     - Beats that the port took for a handle whose beats had all been taken, behind a held
       beat 0, reached the check stage after the handle's release. Beat 0 among them was held
       again (the port stalled for good with ``STALL_LIMIT`` at 0), and after a reuse of the
       handle they were taken as the new UCI's beats 0 and 1.
     - high
     - A beat is marked excess when the port takes it for a handle that is placed, not forced,
       with all its beats taken, and in every cycle it waits in the ingest head, the skid or the
       check register while that holds. The check stage drops an excess beat for its index after
       the slot check.
     - ``test=force``, ``taken_then_beats_behind_held``: fails on release 1.7's RTL and passes
       on release 1.8's, in both simulators
