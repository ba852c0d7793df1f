Release run: RTL freeze and make signoff
========================================

This is the run that release 1.0 rests on. The RTL was frozen, then ``make signoff`` ran once, in
one piece, from a clean clone of commit 77fdbaa with an empty build folder (``make signoff
THREADS=8 SIGNOFF_THREADS=6``). It rebuilt both levels from the RTL to GDS and hand-off views,
ran the whole sign-off of each level with ``--record``, and ran every own script. It started at
04:12 UTC and took 4,058 s (68 minutes, to 05:20 UTC). The partition's sign-off ran beside the
top's layout, as the target now does.

=============  ==========================================================================
Level          Verdict
=============  ==========================================================================
``rdm_part``   SIGNOFF PASS, 27 passed
``rdm_top``    SIGNOFF OPEN, 26 passed; open: ``drc`` (``rule/M4.W.3``, the 'tool:' row) and ``sdc``
               (``input_delay/func`` for ``hresetn``, the limits row)
=============  ==========================================================================

RTL freeze
----------

The RTL is frozen at commit 540266e: ``rtl/`` has not changed since. A later change needs a reason
from a report, a review or a failing test. These were the last changes, each with its reason.

========================================  ===============================================  ==========================================
Change (commit)                           Reason                                           Test
========================================  ===============================================  ==========================================
STATUS bit 8 and the push and command     The bit and the refusals read the ``hclk`` copy  ``test=reset_core`` reads STATUS and
refusals read the core reset through one  of the core reset synchronizer, which falls      pushes at each ``hclk`` edge from three
more ``hclk`` register (3691292)          with ``rst_n`` at any time, so a read where      before to four after the assertion,
                                          ``rst_n`` asserts could return a torn word (run  against the model; it fails on a copy
                                          record "rdm_top second placement: the spine      without the register and on a model one
                                          routes", section "For the RTL")                  edge early or late
The descriptor RAM's holding entry is     The spine places one codeblock every five        the assertion "descriptor load lost" in
removed (3691292)                         cycles at most, so the entry never filled (run   ``rdm_desc_ram`` runs in every bench run
                                          record "First top-level bench on the RTL"). A    and never fired
                                          load now waits in
                                          the port register, at most three cycles, and
                                          the partition's interface asks loads to come at
                                          least four cycles apart
A fabric reset during a descriptor's      Found by reading the RTL against the             ``test=reset_fabric``: three pushes after
placement no longer lets its pop remove   interface's reset table: the pop removed the     a fabric reset behind a held head are
the first descriptor pushed after the     first descriptor pushed after the reset, which   placed in order; fails on the old RTL
reset (53ab7a2)                           was lost although answered OKAY                  ("handle 25 is placed ahead of handle 24")
The command channel's state               The same reading: STATUS bit 9 read 0 for two    ``test=reset_fabric``: a force-complete
synchronizers are cleared by the core     ``hclk`` cycles after a fabric reset, so a       carried across a fabric reset, then a CMD
reset alone (53ab7a2)                     command written then was taken and lost while    write answers ERROR; fails on the old RTL
                                          an earlier one still ran
``hresetn`` reaches the ``clk`` reset     With the AHB input delays on ``hresetn``, the    the sign-off's crossings check (reset
synchronizer from an ``hclk`` register    one-period bound from the port into the          entry from ``hresetn_q``) and the bound's
``hresetn_q`` (540266e)                   synchronizer failed by 747 ps at SS, since the   slack below
                                          bound counts the port's input delay
========================================  ===============================================  ==========================================

``dec0_ready`` and ``dec1_ready`` keep no skid register. On the routed top of this run the worst
path from either ready input ends at the port-0 word counter ``u_drain.words_count[0][3]``, with
+80.6 ps from ``dec0_ready`` and +73.8 ps from ``dec1_ready`` at SS in the ECO stage's report
(``reports/eco_ready_paths.txt``). The paths to the 64 output data registers had +124.8 and
+134.1 ps on the routed top of RTL 5eb3ca8. A skid register would cost a cycle of drain latency and
64 flops a port for slack that is not needed.

Constraints
-----------

``hresetn`` now has the AHB input delays on ``hclk`` (1.25 ns max, 0 min) and its hold is timed
into every ``hclk`` register, ``hresetn_q`` included. The one-period bound without hold runs only
from ``hresetn_q`` to the clear pins of ``u_fabric_reset_clk``. On a trial top of the frozen RTL
the port paths had +771 ps setup and +70 ps hold at SS (+994 and +24 ps at FF), and the bound +658
ps at SS.

The sign-off's ``sdc`` check then finds no port budget for ``hresetn``: the limits give the
specification's AHB-Lite input delay to the ``ahb_*`` ports only, and the requirements give it to
the whole AHB-Lite port. The delay stays on the port, and the item is listed in the pending list
(``rdm_top:sdc:input_delay/func``). The early run in CI counts only pending rows of its own,
and failed on the same item at the first CI of the release records, so the row has an early twin
(``early/rdm_top:sdc:input_delay/func``).

``make exceptions-top`` tabulates the endpoints of each exception on the routed top at SS, and the
registers of each ``[[retimed]]`` entry (8: six ``u_drain.goes_first`` and two
``u_drain.pick_part``). The old func-mode bound on ``hresetn`` covered all 75 ``hclk`` registers,
far more than the crossing it was written for. Its count matched the sign-off's exactly before and
after.

========================================  ===========  ============  =======
Run                                       func         shift         total
========================================  ===========  ============  =======
routed top of RTL 5eb3ca8, old SDC        778          5,376         6,154
this run, 52 exceptions                   626          5,358         5,984
========================================  ===========  ============  =======

The script fails on an exception without a written reason, on a line it can't read as an
exception (one inside a loop) and on a missing database (``make exceptions-top-bad``, each seen to
fail). An exception that covers nothing is only noted, because the sign-off judges that.

Layout
------

Both outlines are now fixed figures with their derivation in the specification (partition
109.458 x 109.890 um, die 296.352 x 231.930 um). On them the frozen netlists fill 51.8% of the
partition at the floorplan (52% specified) and 49.7% of the spine (50% planned).

The top's global route used to add 6,246 buffers at repair. The layout tool's log named the cause:
"Found 6060 net(s) into or over blocks that need sharper edges" (RSZ-9972). Its repair sharpens
the edges of every net into or over a hardened block against crosstalk, which no limit asks for
and the sign-off does not judge. That repair was turned off in the tool's settings file
(``tools/pnr_settings.tcl``). A trial route stage on the old placed database showed the change,
and this run confirms it.

========================================  ===========  ====================  ==========================
Route stage                               buffers      setup at SS, routed   hold at FF, routed
========================================  ===========  ====================  ==========================
old database, edge repair on              6,246        +39.1 ps              +6.4 ps
old database, edge repair off (trial)     0            +47.9 ps              +7.4 ps
this run                                  1            +42.0 ps              -0.4 ps, +17.9 after ECO
========================================  ===========  ====================  ==========================

Without the sharper edges a trial sign-off on the first rebuild found 22 pins up to 23 ps over the
320 ps slew limit at SS, on chains of setup-repair buffers. Repair at global route now keeps a
tenth of the limit in hand and the ECO repairs slews on the extracted wires too. The sign-off's
``electrical`` check passes in this run. The clock-tree stage still adds 5,673 hold buffers at
the top (5,895 before), which is a weakness that has not been looked into.

The try on ``rule/M4.W.3``: the memories' LEF was named in the top's ``[[macro]]`` entries, as
the sign-off's help asks for a memory inside a hardened block, and ``--only drc`` was run with its
own output folder on the routed top of RTL 5eb3ca8. The deck still reported the same 392 markers on
the memories' supply rails, so the entries went back and the 'tool:' row stays.

The top's IR drop is 1.70% on VDD at ``u_part_se`` and 1.71% on VSS at ``u_part_nw`` against its
2% share, and 2.17% and 2.21% with the partition's own drop added (``make ir-levels``, limit 3%).
The margin at the partitions' centres is still 0.3%. Nothing in this work moved it, so it was left.

Mutants
-------

Both levels now catch 15 of the 20 control mutants (75%, bar 70%) and 28 of 30 of the others
(93.3%, bar 85%). Each survivor of this run was applied by hand at its instance to a copy of the
RTL and run through the bench's twelve runs. Six of the top's and three of the partition's can't
change an output, and one of the partition's changes only the time of a completion, which the
interface leaves free; the table gives each reason. After the run, ``test=forwarding`` gained a
case that holds a codeblock's last LLR alone at window place 3 for 10 cycles while its drain
starts, and it catches partition 96 on its copy ("port 0 handle 40 segment 0 word 0: expected
data 1d2d2b1e241d2c28 tag 28, got data 1d2d2b1e241d2c21"). Three stay open, of the same kind: a
single window place of the bank scheduler that reports a context idle while its last LLR still
waits, which shows only if the drain reads that word first. An LLR waits behind at most about 12
older entries of its bank and the first drain read comes about 10 cycles after the check, so only
word 0 with a wait of 10 cycles or more at exactly that place shows it, and searches so far reached
8 to 9 cycles at places 0, 11 and 14. The mutants were checked with the partition's assertions compiled out, as in the
sign-off's mutated netlist. With them on, control mutant 97 of the partition fails every run at
the assertion "descriptor for a context in use".

The three open ones are caught by cases added for release 1.0.1, as its record "Release 1.0.1
run" describes.

=========  =======  ====================================================  ===================================================
Level      Mutant   Change                                                Outcome
=========  =======  ====================================================  ===================================================
partition  c 100    ``rdm_ingress.sv:98`` ``!head_pop`` stuck at 1 in     can't change an output: the four initial credits
                    ``give_initial``                                      leave in four consecutive cycles, and no pop comes
                                                                          sooner than the six-cycle credit loop
partition  c 94     ``rdm_ctx.sv:123`` ``load_valid`` stuck at 1 in       can't change an output: it rewrites ``n_code``
                    ``n_code``                                            with the value the last load wrote
partition  c 97     ``rdm_ctx.sv:103`` ``load_valid`` stuck at 1 in       can't change an output: the state is only read
                    ``state``                                             as ACTIVE when ``last_valid`` arrives, and it is
                                                                          ACTIVE whenever the design's is
partition  c 102    ``rdm_bank_sched.sv:220`` compare stuck at 1          changes no value: completion comes up to 8 cycles
                                                                          later, and the interface bounds no such time
partition  c 96     ``rdm_bank_sched.sv:220`` compare stuck at 0          caught after the run by ``test=forwarding``
partition  a 23     ``rdm_bank_sched.sv:180`` entry 0 ``ctx_q`` bit 2     open, same kind as 96
                    stuck at 0
partition  a 31     ``rdm_bank_sched.sv:173`` entry 11 ``ctx_q[2]``       open, same kind as 96
                    stuck at 1
top        a 1      ``rdm_desc_fifo.sv:63`` ``push`` stuck at 1 in        can't change an output: it writes only the slot at
                    ``push && !full``                                     the write pointer, which is not yet published and
                                                                          which the next push writes again
top        a 18     clock of ``u_part_nw.u_agu.g_context[10]``'s gate     can't change an output: in the cycle it writes
                    inverted                                              early, a reader of context 10 takes the bypassed
                                                                          value
top        c 90     ``rdm_bank_sched.sv:220`` compare stuck at 0          open: the same compare at place 14 of
                                                                          ``u_part_se``
top        c 92     ``rdm_dispatch_handles.sv:162`` ``releasable[13]``    can't change an output: ``fresh`` is read only
                    stuck at 0 in ``fresh``                               while the handle is placed, and placing rewrites it
top        c 93     ``rdm_ctx.sv:103`` ``load_ctx == c`` stuck at 1       can't change an output: as partition 97
top        c 98     ``rdm_ctx.sv:108`` a bit of ``DRAINING`` inverted     can't change an output: COMPLETE and DRAINING both
                                                                          read as not ACTIVE
top        c 108    ``rdm_drain.sv:315`` reset term of ``out_valid``      can't change an output under the interface: in a
                    stuck at 1                                            reset cycle where port 1 would load a word,
                                                                          ``out_valid[1]`` is set instead of cleared, but
                                                                          the same edge clears ``port_streaming[1]``, the
                                                                          next reset edge clears ``out_valid[1]``, and
                                                                          ``dec1_valid`` is gated by the reset between;
                                                                          only a one-cycle ``rst_n`` with ``test_mode``
                                                                          set would show it
=========  =======  ====================================================  ===================================================

The run
-------

Each step of ``make signoff`` and its result. The own scripts each have a bad input on which they
were seen to fail, in CI or in their run records.

===============================  ==========================================================================
Step                             Result
===============================  ==========================================================================
``bench``                        12 Verilator runs and 13 four-state runs pass, model self-test passes
``route-part`` and earlier       partition routed, 0 router violations, setup +34.7 ps at SS in the flow
``gds-part``, ``views-part``     GDS; LEF, Liberty and SPEF per corner, insertion 161.4 ps SS, 99.7 ps FF
``scan-shift-part``              4 chains of 1,495 flops shift through
``xcheck``                       no control output unknown after both resets, 3 random starts alike
sign-off ``rdm_part``            SIGNOFF PASS, 27 passed (about 18 minutes at 6 threads, beside the top's layout)
``place-top``, ``check-top``     spine 49.7% used at the floorplan, floorplan checks pass
``equiv-top``                    synthesized top proved equal to the RTL
``route-top``, ``eco-top``       0 router violations; after the ECO setup +41.8 ps at SS, hold +17.9 ps at FF
``gds-top``, ``views-top``       assembled GDS; LEF, Liberty and SPEF per corner
``handoff``                      22 views of both levels with their checksums
``scan-shift-top``               8 chains (4 x 5,980, 4,551, 2 x 4,552 and 960 flops) shift through
``vt-share``                     SLVT at most 2.7% of any netlist (limit 32%)
``bus-latency``                  drain latency 10 cycles for every partition (limit 13)
``exceptions-top``               52 exceptions, 5,984 endpoints, every one with a written reason
``unit-counts-top``              45,848 own cells and 14,621 registers, by unit
``check-top-routed``             every standard cell in the spine, routing to M7
sign-off ``rdm_top``             SIGNOFF OPEN, 26 passed; open: drc, sdc (about 44 minutes at 8 threads)
``check-memory-pads``            all 392 markers of ``M4.W.3`` lie on the supply rails of 4 memories
``flat-timing``                  registers setup +38.2 ps at SS, hold +16.3 ps at FF; func and shift pass
``hop-skew``                     hop means 2.5 to 14.9 ps apart at SS, 1.8 to 16.7 ps at FF
``ir-levels``                    2.17% VDD and 2.21% VSS with both levels added (limit 3%)
===============================  ==========================================================================

The main figures, against the last whole runs on RTL 5eb3ca8.

===================================  =====================  =====================
Figure                               RTL 5eb3ca8 runs       release run
===================================  =====================  =====================
partition setup at SS                +30.6 ps               +42.5 ps
partition hold at FF                 +13.3 ps               +16.3 ps
partition IR, VDD and VSS            0.46%, 0.48%           0.47%, 0.50%
partition own cells (synthesized)    22,692                 22,542
partition mutants, all and control   86.7%, 70%             93.3%, 75%
partition coverage, lines/branches   99.4%, 98.2%           100%, 99.6%
top setup at SS                      +49.0 ps               +50.7 ps
top hold at FF                       +18.2 ps               +18.3 ps
top port skew, clock slew            6.7 ps, 28.9 ps        12.6 ps, 28.1 ps
top IR, VDD and VSS                  1.70%, 1.72%           1.70%, 1.71%
top own cells (synthesized)          45,905                 45,848
top mutants, all and control         90%, 70%               93.3%, 75%
top coverage, lines/branches         99.3%, 98.5%           99.6%, 99.1%
top power                            324.3 mW               323.4 mW
flat timing, registers               +32.1 ps, +13.4 ps     +38.2 ps, +16.3 ps
excepted endpoints                   6,154                  5,984
===================================  =====================  =====================

Not run or not checked
----------------------

- The DRC deck ran on a sample of windows: 144 of the top's 720 windows and 36 of the partition's 121.
- The sign-off does not search shift mode for crossings; the shift entries are listed, not
  verified.
- The memories' timing views are typical only, so every path through a memory is an estimate at
  SS and FF.
- No noise or crosstalk analysis is run at either level. The layout tool's crosstalk repair is now
  off at the top, and nothing else looks at coupling.
- The sign-off's ``lock`` check had nothing to compare in the clone, which lies outside the
  project's folder. ``signoff run --only lock`` at both levels in the project's own checkout passes.

Weaknesses seen in this run, none of which fails a check:

- The 147 bus output ports are now driven by BUFx2 and BUFx3, where the earlier top had BUFx10 to
  BUFx24, and their slews rose from 62 to 90 ps to 140 to 192 ps (``ing_ready`` the worst), under
  the 320 ps limit. The sharper edges that the tool's crosstalk repair gave them are gone.
- The drain FIFOs and decoder output registers sit in the south half of the spine, so the north
  pair's drain stations stand up to 118 um from their pins (56 um before).
- The ECO leaves the partitions' port registers 14.4 ps ahead of the spine's hop registers
  (about 4 ps before), within the 25 ps that the clock-tree stage accepts. Flat timing passes with
  it.
- The partition's insertion delay is now 161.4 ps at SS (238.1 ps on the layout of RTL 5eb3ca8).
  The partition's own sign-off agrees (mean port-register arrival 167.2 ps over its 518 port
  registers, where the flow's measure takes the 197 behind the data ports).
