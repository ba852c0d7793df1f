Gyrefalcon-RDM specification
============================

Gyrefalcon-RDM is the rate dematcher and deinterleaver for uplink polar-coded UCI. For every LLR
that the equalizer sends, it undoes the triangular channel interleaver, folds repetitions onto
the mother code by adding into a saturating 8-bit sum, and keeps the sum at its position after the
inverse 32-sub-block permutation. Finished codeblocks leave in natural order on one of the two
polar list decoder ports. LLRs are positive for a likely 0, sums saturate at -128 and +127,
punctured positions read as 0 and shortened positions as +127.

The work is spread over four copies of one hardened partition, ``rdm_part``, placed around a
central spine, ``rdm_top``, which owns everything that is shared. The instances are
``u_part_nw``, ``u_part_ne``, ``u_part_sw`` and ``u_part_se``, numbered 0 to 3 in that order. The
core clock ``clk`` runs at 1.0625 GHz (941 ps) in the standard grade and at 1.1875 GHz (842 ps) in
the fast grade, and the fabric clock ``hclk`` at 400 MHz in both (see "Speed grades"). The design
is on ASAP7.

What is seen at the ports and registers, with every outcome that a testbench checks, is in the
Gyrefalcon-RDM interface. This specification refers to its sections by name and does not repeat
its tables.

Data flow
---------

Software describes each UCI with one descriptor, written over AHB-Lite into a queue of 16 that
crosses into the ``clk`` domain. The dispatcher takes the queue's head, splits a segmented UCI into
two codeblocks of E_r = floor(E/2) LLRs, works out the interleaver size T and the mode, and places
each codeblock in a partition and a context there. It loads the context's descriptor into the
partition, and once every codeblock of the handle has its context it sets the handle's ``PLACED``
bit. Software starts the UCI's beats only after that bit is set.

The equalizer sends beats of eight 6-bit LLRs, tagged with slot, handle and beat index. Beats of
one UCI arrive in order, and beats of different UCIs interleave freely. The dispatcher checks
every beat against its handle and pushes it, with the context number and the first lane that
belongs to the codeblock, into the partition's beat FIFO in the spine. A beat that holds LLRs of
both codeblocks of a segmented UCI is pushed once for each.

Inside the partition, the address generator turns each LLR into a bank, a word address and a lane,
four LLRs a cycle, so a partition takes one beat every two cycles. The bank scheduler hands each of
the eight banks its oldest waiting LLR every cycle, and the bank adds it into its word. Once every
LLR of a codeblock has been written, the partition reports the context complete. The drain
scheduler in the spine gives it a decoder port, and the partition reads the codeblock out in
natural order, one 64-bit word of eight sums a cycle, clearing each word behind the read. The words
pass through the partition's own drain FIFO in the spine to the decoder output register.

As an example, the bench workload has 64 UCIs that are not segmented, each with N = 512 and
E = 2,048. Each codeblock takes two context units, so 16 of them fill the 32 units of every
partition, and every position of the mother code receives exactly four LLRs.

Rate recovery
-------------

The rules, with the mode test and the readout of punctured and shortened positions, are those of
the Gyrefalcon-RDM interface, section "Rate recovery". This section only describes how the partition
carries them out. Below, r stands for a row of the triangle, c for a column, k for the rate-matched
index and j for the circular-buffer index.

The address generator keeps a walk state for every context in flops: row, column, k and the number
of LLRs seen. Beats of up to 32 codeblocks interleave in one partition, so the state can't live in
a pipeline. The triangle is read column by column, and k grows down a column by T - r at each step.
The empty positions (k >= E_r) are always at the foot of a column, so the walk jumps to the top of
the next column (r = 0, k = c + 1) as soon as k reaches E_r, and every step yields an LLR. A beat of
one context can follow the previous one two cycles later, so the walk state is bypassed from the
pipeline.

From k the generator forms j (k mod N, which is the low bits of k because N is a power of two, in
repetition mode, k + N - E_r when puncturing and k when shortening), then the position
n = J(j) through the 32-entry pattern P applied to the top five bits of j. Position n lives in word
w = n / 8, lane n % 8, except at N = 32, where a word holds four sums (w = n / 4, lane n % 4) so
that the codeblock still spans all eight banks.

At readout the drain reader needs J^-1(n) for every position of a word. It takes it from the
inverse pattern (a second 32-entry constant table) and compares it with N - E_r or E_r to apply the
zero and +127 overrides.

For example, with N = 32, E_r = 20 and K = 12 (shortening, T = 6), the first column gives
k = 0, 6, 11, 15 and 18, which land at positions n = 0, 6, 17, 19 and 13. At N = 32 these are
words 0, 1, 4, 4 and 3. The third and fourth LLRs fall in the same word (lanes 1 and 3) and can
reach its bank in consecutive cycles, which is the case that the forwarding below covers. At
readout the twelve positions with j >= 20 (n = 14, 15 and 22 to 31) read +127.

Memories and context layout
---------------------------

Each partition holds eight ``fakeregfile_128x64`` banks (one read and one write port, 128 words of
64 bits, bit write mask) and one ``fakeram_32x46`` descriptor RAM (single port). Every memory sits
behind a wrapper, and the wrappers simulate with in-house behavioural models, because the kit ships
none that match the LEF pins. A bank read and write of one address at the same edge return X in
that model, so the RTL never relies on it and forwards instead. Every bank write is a whole merged
or cleared word, so the write mask is held open.

Contexts are striped over the banks and rotated by the context number, so that consecutive words
of one codeblock fall on different banks and no two codeblocks favour the same bank:

- bank = (w + ctx) mod 8
- bank address = 4 ctx + floor(w / 8)

A context unit is four addresses in each of the eight banks, which is 32 words or 256 sums. A
context's number is also the base unit of its memory, and the index of its descriptor in the
descriptor RAM.

============  ===========  =============  ======================  ==================
N             units        alignment      contexts per partition  addresses per bank
============  ===========  =============  ======================  ==================
32 to 256     1            any unit       32                      1 to 4
512           2            even unit      16                      8
1,024         4            multiple of 4  8                       16
============  ===========  =============  ======================  ==================

For example, an N = 256 codeblock in context 5 keeps word w in bank (w + 5) mod 8 at address
20 + w / 8, so its 32 words fill addresses 20 to 23 of all eight banks. An N = 1,024 codeblock in
context 28 takes units 28 to 31, that is addresses 112 to 127. At N = 32 the eight words of four
sums sit at one address in each bank, and the drain reads two banks for each output word.

The dispatcher keeps a free map of 32 bits for each partition. One-unit codeblocks take the lowest
free unit, two- and four-unit codeblocks the highest free aligned run, which keeps small codeblocks
from breaking up the large runs. Among the partitions that have a free run of the needed size it
chooses the one with the most free units, the lowest number among equals. ``PLACE_COUNTn`` reports,
for each partition, the free units, free aligned pairs and free aligned groups of four.

These counts describe each partition alone, so they can't promise that a later descriptor fits.
Suppose partition 0 has units 28 to 31 free and partition 1 has units 1, 3 and 5. An N = 256 UCI
followed by an N = 1,024 UCI looks as if it fits. The dispatcher puts the N = 256 codeblock in
partition 0, which has the most free units, at unit 28, and the only run of four is gone. This is
why software waits for the handle's ``PLACED`` bit before it sends beats. The held beat 0 and the
stall timer described under the spine stay for the case where software doesn't.

The descriptor RAM holds, for each context, the fields of ``desc_data`` listed in the interface's
section "Partition ports" (E_r, ``n_code``, mode and T), and in bit 27 the context's generation.
The generation is one bit that the dispatcher toggles every time it loads the context, and it lets
the partition tell a stale force marker from a current one.

Partition
---------

===================  ============================================================================
Unit                 Job
===================  ============================================================================
``rdm_ingress``      beat input registers, four-beat buffer, credit return
``rdm_agu``          walk of the triangular deinterleaver, repetition fold, puncturing offset and
                     sub-block pattern for each context, four LLRs a cycle
``rdm_bank_sched``   window of ``WINDOW`` LLR entries, from which each bank takes its oldest entry
                     every cycle
``rdm_bank`` (x8)    read, accumulate and forward, whole-word write, drain read with clear, clearing
                     sweep after reset
``rdm_drain_rd``     reads a context in word order, applies the zero and +127 overrides, streams the
                     words to the spine against drain credits
``rdm_ctx``          context table (idle, active, complete, draining), completion and release
``rdm_desc_ram``     descriptor RAM wrapper with its port registers, load queue and look-up port
===================  ============================================================================

Beat buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~

A beat or force marker holds its buffer entry for the two cycles that the address generator takes
over it. The freed entry's credit and the next beat then pass four registers: the partition's
credit register, the spine's credit register, the spine's beat register and the partition's beat
register. The loop is therefore six cycles long, and one beat every two cycles needs three credits
in it. The buffer holds four beats, so one credit is spare. The spine keeps a FIFO of four beats
for each partition in front of that loop, so that a short run of beats for one partition does not
stop the ingest port for the others.

After reset the partition returns its four credits only when the clearing sweep is over, so no
beat reaches a bank that is still being cleared.

Descriptor RAM slots
~~~~~~~~~~~~~~~~~~~~

The address generator reads the context's descriptor in the first cycle of each beat, that is at
most every other cycle, and always has the port. A drain look-up takes the next cycle that the
generator leaves free, so it waits at most one cycle. A descriptor load waits in the port
register for a cycle that neither of them takes. Look-ups come at least four cycles apart, one for
each drain, so a load waits at most three cycles (read, look-up, read). Each placement in the
spine takes at least five cycles (choose, select, search, commit and one settling cycle), so loads
to one partition come at least five cycles apart and the port register alone holds them. An
assertion in the RAM wrapper fails if a load arrives while the previous one is still waiting.
A descriptor reaches the partition at least four cycles ahead of its context's first beat, as the
interface requires, because the spine sets ``PLACED`` only two cycles after the last load.

Bank scheduler
~~~~~~~~~~~~~~

The window holds up to ``WINDOW`` LLR entries (bank, word address, lane, LLR and context). Up to
four arrive each cycle. Every bank issues its oldest entry, so two updates of one sum are always
applied in arrival order, and the saturated result equals the in-order saturating sum of the
reference model. When the window is full, the address generator stalls, its beats wait in the
buffer and credits stop returning.

``WINDOW`` is the partition's sizing parameter. The architecture works for any depth from 8 to 32.
It is set at trial synthesis to bring the partition nearest 22,000 cells, provided the sustained
rate still holds (see "Verification plan"). As a first estimate of the depth needed, note that at
the partition's peak of one beat every two cycles each bank is busy half the time. A single-server
queue with constant service at that load holds on average about 0.75 entries, so eight banks hold
about six, and the planned 16 leaves room for the runs in which several LLRs want one bank. At the
workload's target of 6.5 LLRs a cycle over four partitions, a bank is busy only about a fifth of
the time. These are estimates. The trial synthesis and the rate runs set ``WINDOW`` = 16: a
window of 8 holds only 0.37 to 0.40 beat a cycle, and 12 loses one beat slot in about 2,000 cycles
on a lone N = 32 codeblock, while 16 holds one beat every two cycles in every rate run (run record
"Scheduler window").

Bank pipeline and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank has three register stages. Taking an entry issued at edge 0:

=====  =========================================================================================
Edge   Step
=====  =========================================================================================
0      the issue register loads the entry and drives the read address
1      the memory samples the read address, and the read data comes out in the cycle that follows
2      the merged word is loaded into the write register
3      the memory writes the merged word
=====  =========================================================================================

In the cycle after edge 1 the read data may be stale for two reasons. The entry issued one cycle
earlier still sits in the write register, and the entry issued two cycles earlier is being written
at edge 1, where the model returns X. Both forward registers therefore hold whole merged words,
and the entry's word address is compared with theirs. The word address is all that is compared,
because two LLRs for different lanes of one word must still see each other's sums. The newest
match wins, then the older, then the memory. The compare uses registered addresses and runs beside
the memory access, so only the select is on the data path. Eight saturating adders then work on all
lanes at once, with the LLR steered to its lane and zero added in the others, and the result goes to
the write register. Back-to-back and distance-two updates of one word never stall.

Read-to-accumulate budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The path from the memory's clock to the write register is the partition's critical path. At the
slow corner it has:

==============================================================  ========  ========
Item                                                            Standard  Fast
                                                                ps        ps
==============================================================  ========  ========
clock period                                                    941       842
setup uncertainty                                               -30       -30
memory clock-to-output, 218 ps typical x 1.10 derate x 1.05     -252      -252
setup of the scan flop at the write register (allowance)        -60       -60
left for forward select, 8-bit add, clamp and wire              599       500
==============================================================  ========  ========

The memory's 218 ps comes from its typical-only timing view, which has no slow corner, so it is
derated by 10% before the 5% OCV is applied. The result is an estimate until a characterized slow
view exists. The setup allowance covers the slow library's setup of the mux-D scan flop (SDFHx1),
which ranges from about 25 to 86 ps over its slew table. The skew between a bank's clock pins and
its write register also comes out of what is left, to be measured after clock tree synthesis.

About 600 ps (500 ps in the fast grade) for a 3:1 word select, an 8-bit add and a clamp is not generous at 0.63 V. Each
bank's pipeline therefore sits at its macro's pin edge, so the read data wire is a few microns,
and this path may use LVT and SLVT cells within the SLVT limit of 32% of cells for each level.

Drain read
~~~~~~~~~~

The drain reader reads a context in word order, word w from bank (w + ctx) mod 8 at address
4 ctx + w / 8, one output word a cycle (two bank reads at N = 32). A drain read takes the bank's
issue slot, ahead of the scheduler, so that bank issues nothing in that cycle. Its clear write uses
the write slot two cycles later, which is exactly the slot that an accumulate issued in the same
cycle would have used, so no accumulate can hold it. The clear passes through the write register
and is forwarded like any other write.

The descriptor look-up for the overrides is issued together with the first read. When it waits a
cycle for the descriptor RAM, the first read waits with it, so the words and their override masks
stay aligned.

The partition starts with twelve drain credits and spends one when it issues the read of a word.
Counted from the issue, the loop is eleven cycles. The read issue register loads at edge 0 and the
word reaches the partition output register at edge 4. It passes the spine stations at 5 and 6 and
enters the drain FIFO at 7. At the earliest it moves to the decoder output register at 8, where
the spine also loads the credit pulse. The partition registers the credit at 9, counts it at 10
and can issue with it at 11. Twelve credits therefore keep one word a cycle flowing, which a
decoder port needs to drain a 1,024-LLR codeblock in 128 cycles, and the drain FIFO holds twelve
words so that credits never overrun it.

Context table and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context is idle until a descriptor load makes it active. The address generator counts the LLRs
of each context. When the last LLR, or a force marker, has been handed to the scheduler, the
context becomes pending. One pending context a cycle is checked against the window and the eight
bank pipelines, and it completes (``done_valid``) in the first cycle in which none of its entries
is left there. After the drain request it is draining, and once the last word is cleared it is
idle again (``free_valid``).

A force marker arrives on the beat channel with ``beat_force`` set, behind every beat of that
context that the spine had accepted before the command. The marker carries the generation on
``beat_gen``. The address generator compares it with bit 27 of the descriptor, which it reads for
every beat and marker anyway. A marker for an active context with a matching generation makes the
context pending, and the context completes once every LLR that came before the marker is written.
A marker whose generation differs, or whose context is not active, is dropped. One bit of
generation is enough because a context reloaded after the marker was sent can only complete with
beats that travel behind the marker, so it can't be reloaded a second time before the marker
arrives.

Clearing sweep
~~~~~~~~~~~~~~

After reset every bank writes zero to all 128 words, one a cycle, which takes 128 cycles.

Spine
-----

===================  ============================================================================
Unit                 Job
===================  ============================================================================
``rdm_ingest``       west-port input registers, a two-entry buffer and ``ing_ready`` from a flop
``rdm_dispatch``     handle table (64 handles), slot and order checks, segment split, allocation,
                     descriptor loads, command execution, four beat FIFOs of four beats with credits
``rdm_drain``        completion queues, drain scheduler, drain-request registers, two stations and a
                     drain FIFO of twelve words with credits for each partition, port select, tag
                     insertion, decoder output registers
``rdm_regs``         AHB-Lite slave on ``hclk``, register file, descriptor push, status, interrupt
``rdm_desc_fifo``    asynchronous FIFO from ``hclk`` to ``clk``, 16 descriptors of 64 bits, Gray
                     pointers
``rdm_cmd_sync``     command channel from ``hclk`` to ``clk``: force complete, error clear and
                     ``STALL_LIMIT`` writes, a held payload behind a four-phase request
``rdm_status_sync``  snapshots of core state for the register file, behind a request and
                     acknowledge
===================  ============================================================================

Synchronizers, reset synchronizers and clock gates are instances of the wrappers ``rdm_sync``
(two flops), ``rdm_reset_sync`` and ``rdm_clock_gate`` (around ICGx1), and nothing else holds
such a cell.

Dispatcher
~~~~~~~~~~

A beat passes three stages. The ingest head register reads the handle table, the check register
holds the beat with a copy of its handle's entry, and the forward register pushes one target a
cycle into a partition's beat FIFO. A beat for both codeblocks of a segmented UCI takes two cycles
there, and the port waits for it. The order of the checks and the outcome of each are those of the
interface's section "Ingest port".

A beat with index 0 whose handle is not yet placed is held in the dispatcher's check stage and
looks its handle up again every cycle. The port takes up to two more beats into its registers
behind it and then holds ``ing_ready`` low. If the stall limit runs out first, it is dropped and
counted, and a limit of 0 turns the timer off (section "Revision 02 change"). A beat of an
unplaced handle with any other index can never become valid, so it is dropped at once, which keeps
a core reset in mid-traffic from holding every remaining beat for the full stall time. The stall
limit in use is the core's own copy of ``STALL_LIMIT``. It is loaded only through the command
channel, cleared to 2,048 only by the core reset, and read back by the register file, so a fabric
reset never changes it under running codeblocks.

A handle is in use from the cycle the dispatcher takes its descriptor until it is released. It is
released when the last word of each of its codeblocks has been taken at a decoder port and either
ceil(E/8) beats have been taken or it was forced complete. The release comes 2 ``clk`` cycles after
the edge that takes the last word, when that is the later event, and otherwise 1 cycle after the
check stage accepts the last beat or the force is executed, which is at most 11 cycles after the
command reaches the dispatcher unless beats wait for a partition's beat queue. The drain reports every last word taken at a port, with
its handle and segment, one cycle after the take, and the handle table keeps a bit for each
codeblock that clears on that report. A second bit for each codeblock clears at the partition's
free pulse, which comes earlier, and the release waits for both, so a report for the handle can
never arrive after it is placed again. The context units are freed at the free pulse. Holding the entry until the last beat matters for a segmented UCI with odd E.
With E = 1,089, E_r = 544 and the two codeblocks fill up with the 1,088 LLRs of beats 0 to 135.
Beat 136 holds only the surplus LLR and can arrive after the second codeblock has drained. The
dispatcher takes it while the handle is still in use and discards it, as it discards every LLR at
or beyond 2 E_r, without forwarding it or counting an error.

A beat that the port takes before its handle is released is judged as a beat of the UCI that held
the handle at the take, wherever it waits, because behind a held beat the handle can be released
and placed again before the beat reaches the check stage. The ingest head, the skid and the check
register each keep two marks with a beat, set as the port takes it and in every cycle it waits
there. A beat is marked stale while its handle is placed and forced complete, and excess while its
handle is placed, not forced, with all its ceil(E/8) beats taken. The check stage drops a stale
beat as unassigned, before every other rule. An excess beat is never held: after the slot check,
which compares its slot with the one the table holds when it gets there, it is dropped for its
index and counted in ``DROP_INDEX``. A beat with both marks is stale.

The dispatcher takes the head descriptor only while its handle is free, derives E_r, T and the
mode, has each codeblock placed in turn and loads its descriptor. Once it has started to place a
descriptor it keeps its own copy and finishes it, even if a fabric reset empties the queue in the
meantime. A context is therefore never left placed for a UCI whose descriptor was lost, and the
``PLACED`` bits, which are core state, show such a handle to software after the reset.

Force complete
~~~~~~~~~~~~~~

Command 1 reaches the dispatcher through the command channel. A handle counts as assigned from the
cycle its ``PLACED`` bit is set until it is released, and a command for a handle that is not
assigned has no effect. The dispatcher first lets the beats that the check register, the ingest
head and the skid held when the command arrived pass their checks, at most three, and then holds
the check stage until the force has been executed, so a beat that the port takes later waits. A
held beat 0 among the waiting beats ends the wait at once (see the interface, "Force complete").
For every codeblock of the handle that has not completed, the dispatcher
pushes a force marker into that partition's beat FIFO, with the context and its generation, behind
every beat already accepted. From the same cycle it drops the handle's beats as unassigned, and
the ceil(E/8) condition for release no longer applies. From that cycle until the handle is
released, its beats are marked stale (section "Dispatcher"), and the check stage drops them as
unassigned. The partition completes the context as
described under "Context table and completion", and the codeblock drains with the LLRs that never
arrived taken as absent. A marker can overtake nothing and can't be overtaken, so every LLR
accepted before the command is summed before the drain, and none after it.

Drain scheduler
~~~~~~~~~~~~~~~

Completed contexts wait in completion order. When a port is free, the oldest waiting codeblock
takes it, port 0 first when both are free, and completions of one cycle go in order of partition
number. A partition streams one context at a time, so a partition that is streaming is passed over
until its stream ends. The scheduler loads the partition's drain-request register, and from then on
the port is bound to that partition's drain FIFO until the last word has been taken.

Each partition has its own drain FIFO of twelve words in the spine, behind two register stations,
and the decoder port selects among the FIFOs. The twelve credits of a partition are for its own
FIFO, and each credit is returned to the FIFO's owner when a word leaves that FIFO. The partition
spends a credit when it issues a read, and the credit is back eleven edges later (five to the
partition output register, two stations, the FIFO, the spine's credit register and the partition's
credit input register), so twelve credits keep one word a cycle flowing. A decoder that
stops taking words therefore fills one partition's FIFO and stops that partition alone. The tag
(``last``, segment, handle) is added at the output register from the scheduler's record of the
context.

Drain latency
~~~~~~~~~~~~~

From the edge that loads the drain-request register to the edge that loads the first word into the
decoder output register, with the port free and ``decN_ready`` high, the sequence is:

=====  =====================================================================
Edge   Register loaded
=====  =====================================================================
0      drain-request register in the spine
1      the partition's request register
2      read issue register, with the descriptor look-up beside it
3      the memory samples the read address
4      read data register
5      override register
6      the partition's output register
7      first spine station
8      second spine station
9      the partition's drain FIFO
10     decoder output register
=====  =====================================================================

That is ten cycles, or eleven when the descriptor look-up waits one cycle for its RAM slot, against
the limit of 13. Every partition has the same two stations, so the count holds for the farthest
one, and the bus plan's measured latency per partition should show ten or eleven for all four.
``DRAIN_LATENCY`` records the count of every drain, and a concurrent assertion in the RTL checks the
limit on every drain that found its port free and ready.

Clocks, resets and modes
------------------------

Clocks and crossings
~~~~~~~~~~~~~~~~~~~~

``clk`` and ``hclk`` are asynchronous. Nothing else crosses between them:

- the descriptor FIFO, with Gray-coded pointers
- the command channel, whose payload is held while its four-phase request is up
- the status snapshots, which the core loads and the fabric side copies on a toggled request,
  about once every five ``hclk`` cycles at the functional clocks, well inside the 16 cycles that
  the interface allows
- the resets, each domain receiving a synchronized copy of the other's

No configuration crosses as a quasi-static value. ``STALL_LIMIT`` goes through the command
channel, and ``IRQ_ENABLE`` is used on the ``hclk`` side only.

Every path between the two clocks, and every path from ``rst_n``, has a maximum delay of one core
period (941 ps in the standard grade, 842 ps in the fast one). A Gray-coded pointer or a held
payload tolerates skew of less than one period of the faster clock between its bits, and this
bound keeps the skew inside that. The asserted resets reach the registers, ``ing_ready`` and the
decoder valids only through the clear-to-output arcs of the reset synchronizers' flops, so the
top's SDC has the timer follow those arcs, and the bound covers these paths too.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through ``rdm_reset_sync`` in the ``clk`` domain,
two clean edges after it rises. ``hresetn`` is asserted and released synchronously to ``hclk``, as
AHB-Lite gives it, so the register file uses it directly and answers a transfer in the first cycle
after it. Each domain gets a copy of the other's reset through a two-flop synchronizer. The
``clk`` copy of ``hresetn`` is taken from an ``hclk`` register of it, so the crossing starts on chip
and the port keeps the AHB input delays of the other AHB inputs. Every flop
outside the reset synchronizers has a synchronous reset, so that it can be scanned with SDFHx1.

The partitions get the core reset through one register in the spine, ``part_rst_n`` beside each
partition's pins, and each partition uses its ``rst_n`` port directly as the synchronous reset of
its units. A partition therefore enters and leaves reset one cycle after the spine. No transfer is
lost in that cycle, because the spine can only send a descriptor load or a beat once it holds a
descriptor or a credit, and it holds neither so soon after a reset.

The effect of each reset at the ports is given in the interface's section "Resets". Inside, a core
reset alone clears the dispatcher, the handle table, the drain scheduler and FIFOs, the counters,
the core copy of ``STALL_LIMIT`` and every partition. It holds the ``clk`` side of the descriptor
FIFO, command channel and snapshots in reset, and through the synchronized copy, their ``hclk``
sides too, which empties the queue and ends any command. ``ing_ready`` and the decoder valids are
gated by the asynchronously asserted reset as the last gate before the pins, so no handshake
completes at the edge where the reset arrives. While the ``hclk`` side sees the core in reset
(``STATUS`` bit 8), pushes and commands answer ERROR.

A fabric reset alone clears the register file and the ``hclk`` sides of the crossings, and through
the synchronized copy the ``clk`` side of the descriptor FIFO, which empties the queue. The
dispatcher, the partitions, the handle table, the counters and the stall limit run on. A command
whose request had already crossed is carried out, and the fabric side reads as busy until it has
been.

Each reset must be long enough for everything it has to clear, and the longest need is in the
other domain. After a core reset the ``hclk`` copy goes low at the third ``hclk`` edge at the
latest (the first edge may miss it, then two flops), and the ``hclk`` registers take it at the
fourth. The ``clk`` side's synchronizers of ``hclk`` state are reset with the ``clk`` side and
sample again when it is released, so the ``hclk`` side must have reset its pointers and request by
then, or the core would read a stale write pointer as queued descriptors. In the ``clk`` domain the
reset reaches the spine's flops and the spine's reset register at the first edge, and the
partition's flops, the sweep counter among them, at the second,
so the clearing sweep starts again from word 0 when the reset ends. The fabric reset has the same
needs with the clocks swapped, and its own domain needs only one edge.

=========  ===================================  ==================================  ============
Reset      Need in clk                          Need in hclk                        Specified
=========  ===================================  ==================================  ============
rst_n      2 cycles: the spine and its reset    4 cycles: 3 through the two-flop    32 clk and
           register, then the partition flops   synchronizer, 1 for the registers   8 hclk
           and sweep counter                    behind it
hresetn    4 cycles: 3 through the two-flop     2 cycles: the register file and     32 clk and
           synchronizer, 1 for the FIFO read    the ``hclk`` sides of the           8 hclk
           side, after the ``hclk`` register    crossings, and the register ahead
                                                of the ``clk`` synchronizer
=========  ===================================  ==================================  ============

One rule covers both resets: at least 32 ``clk`` cycles and at least 8 ``hclk`` cycles,
whichever is longer. The 8 ``hclk`` cycles are twice the largest need in that clock. The 32 ``clk``
cycles are eight times the largest need in ``clk``, and at 30.1 ns they are longer than 8 ``hclk``
cycles (20 ns) at the functional clocks, so a reset controller that counts only ``clk`` meets both
there. The margin leaves room for a synchronizer that gains a stage or a reset pipeline that gains
a station. In shift mode both clocks run at 10 ns, and the rule gives 320 ns. Both clocks must run
throughout a reset. The sweep's 128 cycles come after the reset and are not part of its length.

Modes and scan
~~~~~~~~~~~~~~

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
both clocks run at 100 MHz (10 ns). Capture is timed in ``func``.

Every flop is on a scan chain except the two stages of each reset synchronizer, which keep their
asynchronous clear, and the spare flops (see "Spare cells"). In test mode ``rdm_reset_sync`` passes the reset pin straight through, so the
tester controls reset. A chain holds flops of one clock domain only, and no chain ends on a
synchronizer's first stage. Each partition has four chains. The top has eight, chains 0 to 6 on
``clk``, which take the partitions' chains and the spine's own ``clk`` flops, and chain 7 on
``hclk``. Every clock gate has its test enable on ``scan_en``, so every gated clock runs in shift.

The chains are formed by place, not by netlist order. The flops of a level are cut into bands of
equal count, one chain each: four horizontal bands in the partition and, in the spine, three
vertical slices of the ``clk`` flops for chains 4 to 6 and all its ``hclk`` flops for chain 7.
Each band is split again into an outbound and a return lane, so a chain leaves its ports, runs to
the far edge and comes back. The partition's scan pins are on its west edge and the top's on its
south edge, so the chains run east and back in the partition and north and back in the spine.
Within a lane the flops go by clock leaf first and then by place. A leaf's flops form one piece,
cut into pieces of at most 12 um along the lane where the leaf spreads further, and the pieces are
visited in a serpentine over the lane. Each piece is walked in a serpentine of its own, whose
columns are about as wide as the flops' spacing (the square root of three times the area per
flop, between 1 and 6 um), in the direction and from the corner that give the shortest path
between its neighbours.

The chains are stitched twice with the same script. After global placement they follow the place
alone, since every flop still hangs on one clock net, and once the tree stands they are stitched
again, with their membership and order taken afresh from the leaves and the legal placement.
Scan inputs that the second stitch moves are disconnected, and the buffers and delay cells left
without a load on the old hops are removed before any repair. A hop is the launching flop's own
``QN`` net, so its wire is functional load as well as a routing track, and a short chain saves
power in function. Leaf order matters for hold (see "Hold repair"). In release 1.4, where the
chains were cut into slices before placement and only reordered within them after the tree, the
partition's four chains were 135.4 mm long and the spine's four 48.6 mm (Release 1.4 run). On the
Release 1.8 run's build ``make scan-hops`` measured 12.4 mm and 29.7 mm. It fails over 25 mm in the
partition and 40 mm at the top, about 4 um and 2.7 um a hop.

``make scan-capture-part`` and ``make scan-capture-top`` check the capture itself on the routed
netlists. A random state from a fixed seed is shifted in through every chain with ``scan_en`` and
``test_mode`` at 1, and then one capture edge is applied with ``scan_en`` at 0 and ``test_mode``
still at 1. At the top that edge pulses ``clk`` and ``hclk`` together, as in shift, so the
crossings capture from both sides at once. Every other input holds a random value and both
resets are deasserted. The state is then shifted out and compared, flop by flop, with the RTL
clocked once from the same state, which the bench writes into the RTL registers through the
register names that synthesis keeps. The netlist runs in four states, and a flop that captures
an X fails the check. Each memory is loaded with the same random words and read data in both
runs just before the capture edge, and its words and read register are compared after it, so
the write and read ports are checked for that one edge. Note that the contents carry no
meaning, so the check says nothing about the sweep that clears the banks or about any state
that only a sequence of accesses reaches. Register bits that nothing reads, which synthesis
removes, and the reset synchronizer stages are left out. Where the random state indexes past
the end of an array (a row of ``o0_k_col2`` in one partition of the top run, for example), the RTL gives X and that
flop is listed but not compared. The simulation has no delays, so the capture is not timed
here. Capture timing is covered by the functional mode's sign-off. An ATPG tool would add
fault models and coverage figures, patterns that exercise each clock domain alone and the
crossings between them, and patterns for the memories' shadow logic, and none of that exists yet.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition's outline is 109.458 x 109.890 um (12,028 um2), fixed at RTL freeze. It was sized
at the specified 52% utilization from the netlist of the frozen RTL: 3,497.1 um2 of standard cells,
439.7 um2 that the scan swap adds, and 2,315.3 um2 of macros (eight banks of 8.36 x 33.6 um and the
6.08 x 11.2 um descriptor RAM), 6,252.1 um2 in all. 6,252.1 / 0.52 = 12,023 um2, and a square of
that area in whole rows (0.27 um) and sites (0.054 um) is 407 rows by 2,027 sites. The layout now
takes the outline as a fixed figure, and the floorplan reports the utilization that the current
netlist gives on it.

The master is drawn as the right-hand copy, with all its pins on the west edge, which faces the
spine. Its 209 ports, clock and scan pins included, take about 42 um at a 0.2 um pitch and sit in
the middle 70 um of that edge, between the reserved M6 bands, grouped as beat and descriptor
inputs, drain outputs and status. There are
no feedthrough ports.

The eight banks form two rows of four along the north and south edges of the east part. Each macro
stands with its long side vertical and its pins (M4, on its west edge) facing a gap of about 6 um,
which leads into the central band. Four banks and four gaps take 4 x (8.36 + 6) = 57.4 um of the
width, which leaves about 47 um at the pin edge for the port registers, the address generator, the
scheduler and the descriptor RAM. The two rows take 2 x 33.6 = 67.2 um of the height, and each
bank's pipeline sits in the remaining 37.8 um central band, just below or above its gap.

The partition routes M1 to M6. Two bands of M6, one along the north edge and one along the south
edge, each 105 / 6 = 17.5 um high, belong to the top, so a third of the partition's M6 tracks are
the top's. The bands cover the outer 17.5 um of each 33.6 um bank, about half of it.

Top assembly
~~~~~~~~~~~~

``u_part_ne`` and ``u_part_se`` are placed R0 east of the spine, and ``u_part_nw`` and
``u_part_sw`` mirrored (MY) west of it, so every pin edge faces the spine. The pairs are stacked
with a plain channel of at most 10 um between them, which carries only the top's power grid.

The die is 296.352 x 231.930 um (68,734 um2), fixed at RTL freeze. Its height is two partitions,
the channel (9.966 um once the partitions stand on the 48 nm grid of M4) and a 1 um margin at each
edge, in whole rows. Its width is two partitions, a margin of 1.296 um at each edge (1 um on the
0.432 um grid of sites and vertical tracks) and the spine. The spine was sized at 50% utilization
from the frozen RTL's own cells: 7,432.2 um2 of cells and 1,065.2 um2 of scan swap is 16,995 um2 at
50%, which over its 229.78 um height is 74.304 um wide. The layout now takes the die as a fixed
figure and fits the spine between the partitions.

The register file sits at the north end of the spine near the AHB-Lite pins, the clock and reset
entry at the south end, the dispatcher at the middle near the ingest bus, and the drain scheduler,
drain FIFOs and decoder output registers on its east side.

Buses over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes to M7. Its west-to-east buses cross the partitions in the reserved M6 bands, with no
buffer over a partition:

=============  =====  ===================================
Bus            Wires  Band
=============  =====  ===================================
ingest         72     south band of ``u_part_nw``
decoder 0      74     south band of ``u_part_ne``
decoder 1      74     north band of ``u_part_se``
=============  =====  ===================================

A band of 17.5 um holds 273 M6 tracks at the 64 nm pitch, so even with a free track beside every
wire a bus takes about 150 of them. A crossing is about 110 um of M6. With the platform's estimate
of 11.9 ohm and 0.18 fF per um, that is 1.3 kohm and 20 fF, and the distributed-line delay is
0.38 x 1.3 kohm x 20 fF, about 10 ps, so the buses need no feedthrough port and no repeater over a
partition. The edges at the ports are set below, and the measured wires and latency per partition
are in the Gyrefalcon-RDM bus plan.

Port edges
~~~~~~~~~~

Every output of the top switches within a tenth of the core period at its pin, at every corner,
into the 10 fF port load: 94.1 ps in the standard grade and 84.2 ps in the fast one. The receivers
of the bus outputs sit beside the block and take them with the input delays of this
specification, 380 ps for ``ing_ready`` and 420 ps for the decoder buses. A slow edge costs the
receiver twice. Its first gate switches later, and the edge spends longer near the threshold while
a neighbour on the same 110 um of M6 can move it. No noise analysis is run, so the edge is kept
short instead, at the usual bound for data at a block's pins. The SDC of both modes sets the limit
with ``set_max_transition`` on every output, so the whole sign-off holds each port to it, and
``make port-edges`` fails where the flow's extraction reads a bus output over it.

The crossing sets most of the edge, and its route is fixed by the floorplan and the tree stage
rather than left to the router:

=============  =========================================================================================
Part           Design
=============  =========================================================================================
driver         the strongest LVT buffer of the library (BUFx24), found by query, fixed at the end of the
               spine row nearest its pin's track, on the side that faces the pin, and kept from every
               later repair
layer, track   M6, straight along its pin's track from the driver to the die edge, over the band of the
               partition that its bus crosses
neighbours     the pins of a decoder bus take every third M6 track of their band (0.160 um of M6 clear
               between wires), skipping the tracks within that of the spine's M6 straps where they reach
               the wire's span; ``ing_ready`` takes the band's top clear track alone, 0.288 um or more
               from the ingest inputs below it
rule           the default width and spacing
=============  =========================================================================================

Until release 1.3 the drivers stood anywhere along the spine's edge and the router jogged the wires
between tracks, so a port's neighbours changed with every layout, and the ECO stage rerouted the
ports that read slow with twice the spacing. Trial layouts read 94.5 and 95.3 ps in the sign-off
against the 94.1 ps limit, and the Release 1.3 run 83.9 ps. With every wire on its own track,
the edges of the 147 outputs lie within a few picoseconds of each other. A wider spacing or width
rule on these nets can't be had: the global router charges a rule in whole tracks of each 0.57 um
gcell, so on trial layouts twice the spacing sent half the wires of a band round by M7, the
spacing of 0.288 um sent all of them round the partitions on M2 and M4, and twice the width took
the worst edge to 176 ps. Both decoder buses keep to their single band, as the floorplan places
them, so a wire has neighbours three tracks away on both sides.

For the longest run, 113 um from the driver to the pin, the 10-90 edge at SS is about
2.2 R\ :sub:`d` (C\ :sub:`w` + C\ :sub:`L`) + 0.9 R\ :sub:`w` C\ :sub:`w` + 2.2 R\ :sub:`w` C\ :sub:`L`
for a step into a distributed line, with the driver's intrinsic edge added in quadrature:

====================================  ===========  ==============================================================
Term                                  Value        Source
====================================  ===========  ==============================================================
driver output resistance R\ :sub:`d`  0.29 kohm    rising edge of BUFx24 (LVT, SS), 0.63 ps per fF from 23 to
                                                   46 fF, over 2.2
driver intrinsic edge                 9.7 ps       the same table at zero load
run resistance R\ :sub:`w`            1.42 kohm    113 um of M6 at 11.9 ohm/um and the vias at both ends
ground capacitance                    11.2 fF      0.099 fF/um, as extracted with no wire within 0.288 um
coupling to the two neighbours        8 fF         about 0.036 fF/um a side at 0.160 um
run capacitance C\ :sub:`w`           19.2 fF      ground and coupling
port load C\ :sub:`L`                 10 fF        above
====================================  ===========  ==============================================================

The three terms are 18.6, 24.5 and 31.2 ps, which with the intrinsic edge gives about 75 ps. The
coupling is counted as if its far end were grounded, as the sign-off's timing counts it, and the
sign-off's extraction puts more of a long run's coupling at its far end, where each fF costs up to
2.2 (R\ :sub:`d` + R\ :sub:`w`), about 3.8 ps. The Release 1.8 run read 64.8 ps mean and 66.5 ps
worst at SS on the flow's extraction (``dec1_data[8]``), and on the sign-off's own the worst over
the SS, TT and FF corners is 74.4 ps, at SS on ``dec1_data[63]``, against the 84.2 ps limit.

At its inputs the block expects the edge of a BUFx4 at the pin, which is what the port budgets
assume and what the SDC models with ``set_driving_cell`` on every input. The load is the input's
own net across a partition's band, about 113 um of M6 to a single buffer at the spine's edge, so
that edge is slower at the pin than at an output, and every input path is timed with it. A
neighbour on the next track for the whole crossing doubles the wire's capacitance and raised one
input's edge at SS from 63.8 to 120.2 ps between two layouts. The wire was no detour (113 um for
113 um between the pin and its buffer), so the bands' M6 tracks are all left to the buses, which
gives the wires room to spread. An outside driver weaker than a BUFx4 must be agreed at
integration, since it changes the input delays.

Power grid
----------

A partition has M1 and M2 followpins, M5 straps, and M6 straps outside the reserved bands, and its
supply pins are the M6 straps. The banks' M4 supply rails join M5 over each macro. Under a reserved
band a bank has no partition M6 above it, so the current of its outer part must run along M5 to
the band's inner edge. A bank's 1.8 mW at 0.7 V is 2.57 mA, and its outer part draws
2.57 mA x 17.5 / 33.6 = 1.34 mA. Drawn evenly along a 17.5 um run fed from one end, the current
drops I rho L / (2 W), with rho the sheet resistance and W the total width. With M5's 0.46 ohm per
square (the platform's 19.3 ohm per um at 0.024 um) and W = 1.5 um of M5 per rail across the
macro, that is 1.34 mA x 0.46 x 17.5 / 3.0, about 3.6 mV. That is half the partition's 7 mV, which
leaves the other half for the followpins, vias and M6. Each bank therefore gets at least 1.5 um
of M5 per rail across the macro.

The top adds M7 straps, which drop onto the partitions' M6 pins and onto the spine's own grid, and
M8 and M9 straps, which carry power alone. Each partition draws about 110 mA at the typical corner,
so the upper grid is dense: one M7 strap of 0.544 um per rail every 5.4 um, and one M8 and one M9
strap of 2 um (the widest the rules allow) per rail every 6 um. The chip's upper grid feeds each
rail through pads of 16 um on a 40 um pitch, VDD and VSS half a pitch apart, and the points on the
M9 straps under each pad are the top's supply sources in the IR analysis.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. The
top gets 2.0% (14 mV of 0.7 V) and the partition 1.0% (7 mV). For IR the macros count 1.8 mW for
each bank and 0.4 mW for the descriptor RAM, both estimates, which makes 14.8 mW of macros in each
partition. The logic's power comes from the workload's activity.

Clock tree
----------

``clk`` enters at the south edge of the spine (114, 0 um), and the tree builder puts the root
buffer beside the port. The root's net runs up the spine to its middle, where the spine's tree
hangs on it, and so does the partition branch, a trunk buffer at the middle of the spine (148,
116 um) that drives one buffer for each partition beside it. Each of those drives the wire of
about 100 um to its partition's clock pin. The branch shares the root and its wire with every
spine register, so OCV charges a hop only for the clock after the root. In release 1.2 the branch
hung on the clock port itself and shared nothing with the spine. Until release 1.3 the partitions'
buffers stood beside their clock pins, and the trunk's single net of 256 um to all four gave them
75 ps of slew at SS.

Each partition's clock pin must lead the spine's hop registers by the partition's insertion delay,
so that both registers of a spine-to-partition hop see the same mean arrival. The tree stage adds
delay buffers one at a time, between the root and the rest of the spine's tree when the partitions
are late, and ahead of the partition trunk when they are early, until the gap at SS is within
12 ps, half a delay buffer, of a target 3 ps early (see "Insertion delay and skew"). The wires are estimates at that stage, so the ECO stage moves the trunk
onto the tree net that balances best on extracted wires, directly or through one delay buffer. ``hclk`` has a small tree of its own at
the north end of the spine.

Inside a partition ``clk`` drives 5,980 registers, 55 clock gates and the nine memories. The
builder would balance the memories apart from the registers, so their clock pins are hung on the
register tree after it is built. Each memory gets a BUFx16f of its own, fed from the input net of
the leaf buffer that drives the register nearest its pins. Hung on the leaf itself, a bank's two
25 fF clock pins slowed that leaf and were reached 120 ps after the registers at SS. Until release
1.3 the memory buffer was a BUFx8, which took 60 ps into the two pins, gave them 78 ps of slew at
SS, and put the banks' read clock 65 ps after their write registers. Fed one tree level higher, to
win back that read, the buffers loaded the tree's upper nets and their own inputs reached 99 ps on
a trial layout, so they stay on the leaf's input net.

Every pin of both trees (buffer inputs and outputs, gate pins, register and memory clock pins)
must switch within 60 ps at SS and FF, the limit that the sign-off holds clock pins to at the
typical corner. The builder bounds only the register pins, and on the Release 1.3 layout inner
pins reached 61 to 76 ps at SS. The partition's tree is therefore built with no wire between two
of its cells longer than 50 um, since its root net spread over 60 x 57 um and read 61 to 90 ps at
its far pins on routed trials, at SS and FF alike, where the wire's resistance sets the edge. Once
each tree stands, the flow gives every tree buffer whose output or load pins read over 50 ps at SS
on the placement estimate the next stronger buffer of its Vt. The top's route stage does the same
on the global routes, and hands the loads of a net that the strongest buffer can't bring under
50 ps to a second buffer halfway from its driver to them. That took the roots of ``clk`` and
``hclk``, about 115 um each, from 64 and 67 ps on a trial layout to under 48 ps at SS in the
Release 1.4 run. Placement
estimates read the top's long clock wires far too slow (the partition branch's 100 um nets at
about 100 ps, against under 54 ps once routed), so no net is split on them. The ``hclk`` root buffer
stands beside its port, where the builder had left it 60 um away. The ECO stage of each level
makes buffers stronger on extracted wires against 54 ps, ahead of its repairs. ``make
clock-slew`` reads every tree pin on both routed levels at SS and FF in both modes, each in a
session of its own, and fails over 60 ps.

Tree cells
~~~~~~~~~~

Both tree stages find their cells by query and hand the list to the builder. Left to pick, the
builder took RVT for all 508 tree cells of the partition on release 1.2's placement, and every stage
was 10 to 40 ps slower at SS than in LVT or SLVT (into 25 fF a BUFx12f takes 29 ps in SLVT and
46 ps in RVT).

=======================  ============================  ============================================
Place                    Cells                         Why
=======================  ============================  ============================================
partition and top trees  LVT and SLVT ``BUFx*``        The builder sizes them by load. The ``xp``
                         without the ``xp`` drives     drives are kept from every step of the flow.
partition root           the builder's pick from the   ``-root_buf`` would also put its cell first
                         list (BUFx16f or BUFx12f in   behind every clock gate, which cost 0.1 mW
                         SLVT in trials)               at TT for no gain in trials.
partition gates          ``ICGx1_ASAP7_75t_SL``        See "Gated branches".
memory clocks            ``BUFx16f_ASAP7_75t_L``       LVT whatever the leaf's Vt, and 12.5 um from
                                                       the bank's clock pins toward its middle, out
                                                       of the rows where the supply drops most.
top root                 SLVT ``BUFx*`` of drive 12    It drives the trunk that the branch shares.
                         or more (BUFx12f in a trial)  A stronger root with a BUFx24 trunk was
                                                       5.6 ps slower in a trial.
top inverters            none                          Every tree net carries the clock uninverted,
                                                       so any of them can take the branch.
partition trunk, pins    ``BUFx12f`` of the root's Vt  The trunk drives the four partition buffers
                                                       beside it, each of them about 100 um to its
                                                       pin.
delay buffers            ``BUFx4`` of the root's Vt    21.7 ps at SS, twice the 12 ps tolerance.
=======================  ============================  ============================================

The SLVT limit of 32% of each level's cells holds even with every LVT cell counted as SLVT.
Routed trials gave 5.2% SLVT and 15.8% LVT and SLVT together in the partition on release 1.2's
placement, and 4.1% and 8.5% at the top.

The upper levels of both trees keep the default wire rule. In a partition trial, twice the width
and spacing on the root net and the eight level-1 nets gained 2.3 ps of insertion delay at SS, since
those stages are bound by their drivers, for 945 hold cells against 760. At the top the same rule
on the 401 nets above the leaves slowed the partition trunk (86.8 against 79.8 ps at SS), since a
wider wire on a BUFx12f over 130 to 260 um adds more capacitance than it takes off in resistance.
It also raised the first global route's overflow from 3,787 to 4,177 tracks and left 59.1 against
76.9 ps of setup after the ECO.

Gated branches
~~~~~~~~~~~~~~

The partition's widest gates, with their floors (the root's output plus the time from the gate's
clock pin to its registers) at SS on a routed trial with SLVT gates on release 1.2's placement:

==============================  =========  =============  ==============  ==========
Gate                            Registers  Spread (um)    Buffers behind  Floor (ps)
==============================  =========  =============  ==============  ==========
``u_agu.u_advance_gate``        1,274      64 x 105       1               171.5
``u_agu.u_beat_gate``           285        32 x 101       2               141.8
``u_drain.g_slot[*].u_gate``    72 each    44 x 38        2               under 140
``u_agu.u_fetch_gate``          58         29 x 44        2               under 140
``u_agu.g_context[*].u_gate``   29 each    up to 40 x 97  2               136 to 140
``u_sched.g_entry[*].u_gate``   24 each    about 55 x 60  2               136
==============================  =========  =============  ==============  ==========

No gate is split, in the RTL or by clones. With SLVT gates the advance branch lands within a few
picoseconds of the ungated registers (a mean of 149.2 against 147.7 ps at SS in a pre-route trial
on the new placement), so the ungated tree's own depth sets the insertion delay, and a lower floor
on a gated branch cannot bring it down. A trial that split the advance gate into 8 clones and the
beat gate into 2 raised the insertion delay to 153.7 from 147.2 ps at SS on the new placement, and
on release 1.2's placement it took 62 more hold cells.

The partition's gates must be SLVT. The wrapper ``rdm_clock_gate`` instantiates
``ICGx1_ASAP7_75t_R``, and the partition's tree stage swaps every gate to ``ICGx1_ASAP7_75t_SL``
before it builds the tree, which takes the gate stage from 44.0 to 27.3 ps at SS. With RVT gates
the advance branch's floor is 178.3 ps on the new placement, and the builder pads the ungated
registers up to it. ``make clock-gates`` fails unless every gate of the routed partition is
``ICGx1_ASAP7_75t_SL`` and every gate of both levels has its test enable on ``scan_en``.

The top's 276 gates stay RVT as synthesized. Their floors at SS in a pre-route trial lie 90 ps or
more under the spine's ungated registers (209 to 232 ps from the port before any delay buffer).
The spine's arrival is set by the partition pins and the partition's insertion delay in any case,
so faster gates would only add delay buffers.

=========================================================  =====  ==============  ==========
Gates                                                      Count  Registers each  Floor (ps)
=========================================================  =====  ==============  ==========
``u_dispatch.u_handles.g_entry[*].u_field_gate``           64     34              97 to 119
``u_dispatch.g_queue[*].u_queue.g_entry[*].u_entry_gate``  16     58              103 to 115
``u_dispatch.g_queue[*].u_queue.u_send_gate``              4      56              100 to 110
``u_dispatch.u_handles.g_entry[*].u_next_gate``            64     12              88 to 94
``u_dispatch.u_alloc.g_part[*].g_ctx[*].u_owner_gate``     128    9               82 to 93
=========================================================  =====  ==============  ==========

Insertion delay, skew and OCV
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's insertion delay is the mean clock arrival at its port registers after its clock
pin, measured on the routed partition's extracted wires at SS and FF and passed to the top with
the partition's views. A trial on the new placement gave 148.8 and 94.0 ps at SS and FF. It must be
at most 180 ps at SS, because the spine's registers wait for it, and the top's port paths pay 5%
of the top's whole insertion delay each way. The 180 ps is shared out over the stages to a gated
register:

==============================  ============  ==============================
Stage                           Target at SS  Routed trial, 1.2's placement
==============================  ============  ==============================
root buffer output              45 ps         42.5 ps
clock gate                      30 ps         27.3 ps
trunk buffer                    50 ps         44.4 and 50.4 ps
leaf buffer and clock pin       55 ps         43 to 51 ps
port registers, mean            180 ps        157.1 ps
port registers, from the mean   within 30 ps  -4.2 to +11.4 ps
==============================  ============  ==============================

The 30 ps at the port registers is the sign-off's rule, since every port budget counts from the
mean arrival. The top balances the partition pins at SS alone, since its tree stage loads one
corner. Much of the branch's delay is wire, which is the same at both corners, so the branch speeds
up less from SS to FF (by 0.72) than the spine's tree (0.65) or the partition's (0.63 in the
trial). Balanced to a gap of zero at SS, the partitions came 15 ps late at FF on a trial layout,
which costs the spine-to-partition hops hold there. The SS gap therefore aims 3 ps early, which
split the difference on the next trial (-12.0 ps at SS and -2.0 ps at FF, within the 12 ps
tolerance). ``make clock-trace-top`` reports the FF gap beside the SS gap, and the flat timing
across both levels times those hops.

Hop gap
^^^^^^^

The hop gap is the partitions' mean port-register arrival (clock pin plus the partition's
insertion delay) less the mean arrival at the spine's hop registers, both late. A positive gap
means the partitions are late. Each level closes its side of a hop against its own mean. The
partition's inputs are repaired against a minimum input delay of 0 from that mean, and its outputs
against a minimum output delay of 0. Neither level sees the other's mean, nor the 5% derates on the
top's clock beyond the root. The gap therefore has to fit in what a hop keeps on its own side. Hold
binds at both corners, because setup has most of a half period on each side. We bound the gap with
the Release 1.3 figures (``make clock-trace-top`` and the partition's trace, standard grade).

A late partition takes the gap out of the spine-to-partition hops. Flat timing launches these on
the spine register's early clock, which is 22.4 ps (FF) and 37.4 ps (SS) before its late clock
beyond the root. The hop's own delay is at least the register's clock-to-output. For an SDFHx1,
that is 33.3 ps at FF and 70.9 ps at SS at the smallest load, or 31.6 and 67.4 ps with the 5% early
derate. The 8 ps hold uncertainty is already inside the partition's own repair. So the gap may be
at most 31.6 - 22.4 = 9.2 ps at FF and 67.4 - 37.4 = 30.0 ps at SS.

An early partition takes the gap out of the partition-to-spine hops. The partition launches these
on its early clock, which loses the branch's derate beyond the root (8.7 ps at FF, 11.9 ps at SS)
and its own (15.4 and 27.3 ps at a register). Every partition output passes its port register and
an output buffer (BUFx2, 24.0 and 53.4 ps in the run, 22.8 and 50.7 ps early). The spine register
then needs the 8 ps hold uncertainty, and its own hold time, which we take as zero. So the gap
must be at least -(31.6 + 22.8 - 15.4 - 8.7 - 8) = -22.3 ps at FF, and
-(67.4 + 50.7 - 27.3 - 11.9 - 8) = -70.9 ps at SS.

The bounds are rounded toward zero:

======  ========  ========
Corner  Earliest  Latest
======  ========  ========
SS      -70.5 ps  +29.5 ps
FF      -22.0 ps  +9.0 ps
======  ========  ========

They do not depend on the period. At the fast grade (842 ps), a gap within them moves at most
70.5 ps of setup from one side of a hop to the other, out of 421 ps on each side. The Release 1.3 top,
timed through the partition views with the fast period, still had 139.5 ps of setup on its worst
spine-to-partition hop (``u_part_sw/desc_ctx[4]``) at an SS gap of -12 ps. That leaves 81 ps at the
SS bound. The trace fails when a partition's gap at SS or FF lies outside these bounds. The run's
gaps were -12.2 to -11.7 ps at SS and -2.2 to -1.8 ps at FF. The earlier trial that was balanced to
zero at SS came 15 ps late at FF, and it would have failed.

The SDC derates every clock delay by 5% each way, and the timer credits back the part of the clock
that two registers share, so OCV charges only what lies beyond the point where they part. The
worst case in the partition is a pair that parts at the root. Release 1.1's tree charged it
22.8 ps at SS and release 1.2's RVT tree 34.4 ps, and the new tree about 21.5 ps (12.9 ps at FF)
in the routed trial. At the top the hop pairs part at the root too, and trials of the new top tree
charged them 40.2 to 48.6 ps at SS, against 52.6 ps with the old tree.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change of function can be
made in metal alone. They stand in clusters, and every cluster holds every kind:

========  ===========  =====  ==================================================================
Kind      Cell         Count  Use
========  ===========  =====  ==================================================================
inv       ``INVx2``    2      inverting a signal, the commonest fix
nand2     ``NAND2x1``  2      gates that rebuild any function where the complex AO and OA gates
nor2      ``NOR2x1``   2      of the netlists must change
aoi21     ``AOI21x1``  1      the commonest two-level gates, which take a changed select or
oai21     ``OAI21x1``  1      enable in one cell
aoi22     ``AOI22x1``  1
oai22     ``OAI22x1``  1
xor2      ``XOR2x2``   1      a changed sum, compare or parity bit
xnor2     ``XNOR2x2``  1
buf       ``BUFx4``    1      a long ECO wire or a changed fan-out
and2      ``AND2x2``   1      the synchronous reset in front of a spare flop
flop      ``SDFHx1``   2      a new register bit
tiehi     ``TIEHIx1``  1      a new constant one
tielo     ``TIELOx1``  1      a new constant zero
========  ===========  =====  ==================================================================

The kinds follow the routed netlists of both levels. Most of their logic is in AO and OA gates,
which a fix rebuilds from NAND, NOR, AOI and OAI gates, and after those the inverters, buffers, XOR
and XNOR gates are the commonest single functions. The drives are the x1 or x2 of each function,
which the router reaches in every layout, and never the kit's smallest, which the flow keeps out
for pin access. Every spare is RVT, the Vt of 87% of the partition's cells and 93% of the spine's.
Every register of both levels is an ``SDFHx1`` with a synchronous reset, which synthesis folds into
the gate at D (an ``AND2x2`` where nothing else shares that gate), and the kit has no scan flop
with a reset pin. A spare register with reset is therefore a spare flop with the cluster's
``AND2x2`` in front of it, and one without is the flop alone.

The clusters stand on a grid over each level's rows, 24 um in the partition and 20 um in the
spine, each at the free place nearest its grid point, and more are added wherever a row lies over
20 um from a cluster's centre. Free places are found in the database by query: the rows, which
the floorplan has already cut around the macros and their halos, less the taps and the placement
blockages. A cluster grows round its first cell, a few rows up and down. In the partition this
gives 25 clusters in the central band, the west logic area and the bank gaps, where the banks'
pipelines stand up to 34 um from the central band, and in the spine 48 clusters along its whole
length, the dispatcher and drain areas included. That is 59.0 um2 in the partition and 113.4 um2
in the spine, 1.34% and 1.24% of their other cells' area in the Release 1.2 run, where every cell
lies within 17.8 um and 13.4 um of a spare of each kind. The clusters are placed after global
placement, in the gaps that it leaves nearest the same grid points, and are fixed there for the
legaliser and set dont_touch, which keeps them from repair, resizing, buffering and filler. Placed
on the empty rows before global placement, they moved the whole placement, and in a trial the
routed partition had 28% more wire than without spares, most of it on the scan hops.

Every input of a spare is on its cluster's own tie net, driven by a ``TIELOx1`` of the cluster
(``spare_cNN_tie``), and every output is open. A flop's clock pin is tied too, so the spare flops
belong to no clock domain and add nothing to the tree. Both places for that clock pin were taken
through the sign-off's ``clocks``, ``constrained``, ``crossings``, ``equiv``, ``structure`` and
``slack`` checks on the routed partition, and every check passed with no entry for the spares
either way. On the nearest leaf the 50 flops added 50 clock pins to the tree, raised its worst
clock-pin slew at TT from 29.3 to 32.7 ps and took 0.1 ps of setup, and 19 of them landed on leaves
behind clock gates, which an ECO would have to move anyway. The clock pin is therefore tied, the
tree stays as its stage built it, and an ECO that uses a flop moves its clock pin onto an ungated
leaf nearby. The spare flops are on no scan chain. A register that an ECO adds must be scanned only
if the change needs it, and is then linked into the chain beside it.

Spares are named ``spare_c<cluster>_<kind>_<copy>``, for example ``spare_c07_nand2_1``, so that an
ECO script and a ``[frozen]`` ``except`` entry can find them by pattern. ``make spare-map`` lists
each level's spares by kind and cluster with their places, from the routed database, and fails if
a kind is missing, a cell lies over 25 um from the nearest spare of any kind, a spare input is off
a tie net or the spares are outside 1% to 2% of the level's cell area.

Revision 02 change
------------------

Revision 02 (the interface's sections "Stall timer" and "Revisions") lets software turn the stall
timer off with a ``STALL_LIMIT`` of 0, and ``ID`` reads 0x5244_4D02. In the dispatcher a zero
detect of the core's limit splits the hold term:

.. code-block:: systemverilog

   assign timer_off  = stall_limit == '0;
   assign hold_timed = !now_placed && index_zero && check_timer < stall_limit;
   assign hold       = hold_timed || (!now_placed && index_zero && timer_off);
   assign expire     = !now_placed && index_zero && check_timer >= stall_limit && !timer_off;

The hold counter counts on ``hold_timed`` alone, so it stops and keeps its value while the limit
is 0. With the limit at 0 every held beat 0 is held by the second term of ``hold`` and
``expire`` stays low, so the timer drops nothing and ``DROP_TIMER`` does not count. Every non-zero
limit gives revision 01's behaviour. In the register file only the constant of ``ID`` changes.
The change adds and removes no register.

Release 1.2.1 made this change in metal on release 1.2's routed spine from 24 spare cells, with
patches, a layout stage and a sign-off configuration that stay in that release's commit (the
integration notes, section "Revision 02"), and from release 1.3 the RTL carries it.

Speed grades
------------

The block is sold in two speed grades, built from one RTL, one floorplan and one layout. The RTL
frozen for release 1.3 is unchanged for release 1.4, whose run was built from commit 64513e0. The
standard grade runs ``clk`` at 1.0625 GHz (941 ps) and the fast grade at 1.1875 GHz (842 ps). The
layout is closed at the fast grade, and each level is signed off at both grades on the same GDS,
DEF and netlists. ``hclk`` runs at 400 MHz in both, and scan shifts at 100 MHz.

What follows the period is derived from it the same way in both grades. The external port delays
are the requirements' and do not change, so in the fast grade the block's own share of an ingest or
decoder path is smaller.

=================================================  ==========  ==========  ==========================
Figure                                             Standard    Fast        Rule
=================================================  ==========  ==========  ==========================
core period                                        941 ps      842 ps      the grade
partition port budget, each side of a hop          470.5 ps    421 ps      half the period
edge at a top output pin                           94.1 ps     84.2 ps     a tenth of the period
crossings and asynchronous inputs                  941 ps      842 ps      one core period
read to accumulate, left for the logic             599 ps      500 ps      "Read-to-accumulate budget"
ingest port, block's share                         561 ps      462 ps      period less 380 ps
decoder ports, block's share                       521 ps      422 ps      period less 420 ps
AHB-Lite, block's share                            1.25 ns     1.25 ns     ``hclk`` period less 1.25 ns
drain latency                                      13 cycles   13 cycles   cycles, so unchanged
sustained ingest, LLRs per 1,000 cycles            6,500       6,500       cycles, so unchanged
macro power for IR, regfile and RAM                1.8, 0.4    2.02, 0.45  scaled with the clock, mW
=================================================  ==========  ==========  ==========================

The uncertainties (30 ps setup, 8 ps hold), the 5% OCV derates, the drivers and loads at the ports
and the IR-drop shares of each level are the same in both grades. In time, the drain bound is
12.2 ns in the standard grade and 10.9 ns in the fast one, and the sustained rate is 6.9 and 7.7
LLRs per ns.

Each SDC sources ``constraints/speed_grade.tcl``, which sets the core period from the environment
variable ``RDM_GRADE`` (``standard`` or ``fast``), and derives everything in the table above from it.
An unset or unknown grade stops the SDC. There is one SDC for each level and mode, so the two
grades can't drift apart. The sign-off configurations ``rdm_part`` and ``rdm_top`` set the standard
grade in their modes, ``rdm_part_fast`` and ``rdm_top_fast`` the fast one, and the flow runs with
``RDM_GRADE=fast`` unless told otherwise. The hand-off views are the same for both grades, since
they hold delays and not the period, and the hand-off folder carries the SDCs with the grade file.

Closing at 842 ps
~~~~~~~~~~~~~~~~~

The Release 1.3 layout, closed at 941 ps, was read at 842 ps before any change. The sign-off's
timing group gave the partition -18.5 ps (25 endpoints under zero) and the top -3.4 ps (one
endpoint), and the partition's timing view put a minimum period of 866.6 ps on the top's four
partition clock pins. On the flow's extraction (``make path-classes``) the endpoints sort into
these classes, with the worst of each:

=====================================================  ==========  ==========  =============================================
Class                                                  Under 0     Worst, ps   Worst path
=====================================================  ==========  ==========  =============================================
partition, inside the address generator                7           -23.4       ``u_agu.o0_d`` to ``u_agu.o1_k``, the
                                                                               multiply-add of the column index
partition, bank read to the accumulate-and-forward     30          -18.1       ``u_bank_2`` memory to ``write_q_data``
partition, drain read                                  23          -10.4       ``u_drain.held_word`` to ``override_q``
partition, context table                               2           -9.1        ``u_ctx.check_ctx``
partition, writes into the memories                    0           +58.0       ``u_sched.valid`` to the descriptor RAM
partition, ports                                       0           +31.6       input ports to the drain read
top, dispatcher allocation                             2           -13.8       ``free_map`` to ``place_ones``
top, ingest to dispatcher                              0           +17.2       ``u_ingest.head_tag`` to ``copy_ctx``
top, ingest and decoder ports                          0           +35.6       ``dec0_ready`` to the drain scheduler
top, hops between spine and partitions                 0           +139.5      into ``u_part_sw``
=====================================================  ==========  ==========  =============================================

The bus outputs over the partitions met setup by over 100 ps. Their limit is the edge at the pin,
treated under "Port edges".

Every class closes in the layout, and no RTL changes. The plan for each:

- The address generator's multiply-add and the drain read's override select are short of cells,
  not of pipeline. Synthesis now maps at the grade's period, so it builds the adder for 842 ps,
  and setup repair at both levels aims 30 ps above the fast grade's 10 ps target and may swap
  cells to LVT and SLVT within the limit of 32% of cells per level.
- In the bank read, the memory's clock came 65 ps after the write register's, because the
  memory's own clock buffer, a BUFx8, took 60 ps into the two 25 fF clock pins. A BUFx16f takes
  that in about 40 ps and keeps the pins under the tree's 60 ps slew limit. Feeding the buffer one
  tree level higher would take about 45 ps more off the read, since the writes into the banks had
  74 ps to spare, but it loaded the tree's upper nets and their pins reached 99 ps of slew on a
  trial layout, so the buffer stays on the leaf's input net. The accumulate-and-forward step stays
  one cycle behind the read.
- The context table and the dispatcher's allocation are a few gates each, left to repair.
- The hops, ports and feedthroughs need no change for setup. The bus outputs' edges are given
  their own design (see "Port edges").

Timing budgets
--------------

=========================================  ==================  ==================  ==========
Interface                                  Input delay         Output delay        Clock
=========================================  ==================  ==================  ==========
ingest (``ing_*``)                         380 ps              380 ps              clk
decoder ports (``dec0_*``, ``dec1_*``)     420 ps              420 ps              clk
AHB-Lite (``ahb_*``)                       1.25 ns             1.25 ns             hclk
scan (``scan_in*``, ``scan_out*``), shift  3.0 ns              3.0 ns              10 ns
partition ports                            50% of the period   50% of the period   clk
=========================================  ==================  ==================  ==========

Where the requirements give one delay for an interface, it holds in both directions. Every port
delay counts from the mean clock arrival at the port registers. The ports of a partition are
registered on both sides, so either side of a hop is a register and a wire. Each side gets 470 ps
in the standard grade and 421 ps in the fast one, of which the register and a buffer need a small
part, and the rest is margin for the spine's wires and for skew at the port registers.

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Setup is timed at SS (0.63 V, 100 C) and hold
at SS and FF, with 5% OCV, in both modes. Crossings and paths from ``rst_n`` are bounded at one
core period (see "Clocks and crossings"). Any multicycle or false path inside one clock needs a
proof or a testbench assertion and a written reason in the constraints.

Hold repair
~~~~~~~~~~~

Hold is repaired at every stage that changes the netlist, at SS and FF in both modes, against the
8 ps of hold uncertainty and a margin. The margin covers how much better the stage's estimate reads
hold than the sign-off's own extraction does on the same layout, which ``make hold-gap`` measures
on the routed levels at the near-critical endpoints (under 30 ps). The last repair of each level
is an ECO on the flow's own extraction of the routed database. That gap is the smallest and has
been measured on every release run, so the ECO's margin covers the largest gap seen at either
level rather than the gap of one layout.

=======================  ==================  ======  ===============================================
Stage                    Parasitics          Margin  Gap it covers
=======================  ==================  ======  ===============================================
clock tree, both levels  placement estimate  6 ps    99.9th percentile, 5.6 ps in the partition and
                                                     4.5 ps on the top's registers
partition route          global routes       8 ps    99th percentile in release 1.1, 5.5 ps, with
                                                     room, since the ECO follows
top route                global routes       8 ps    99th percentile in release 1.0.1, 7.1 ps
ECO, both levels         the flow's          7 ps    the largest measured at either level, 5.6 ps
                         extraction                  in the partition on a trial layout of release
                                                     1.2 (4.2 ps in release 1.1, 3.7 ps at the top)
setup, both levels       placement estimate  40 ps   none. Setup repair at the tree and route stages
                         and global routes           aims 30 ps above the fast grade's 10 ps target
                                                     at SS instead of stopping at zero. The flow's
                                                     extraction reads about 9 ps below the
                                                     sign-off's, and the worst slack moved 10 to
                                                     15 ps between runs of near recipes. In a
                                                     trial at 941 ps, setup on the partition's
                                                     extraction rose from 32.2 to 74.3 ps at the
                                                     same cell area
=======================  ==================  ======  ===============================================

The top's input ports read up to 36 ps too well on estimated wires, so the ECO repairs them on
extracted wires. Hold repair alone may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
give the most delay for their area, and it pads no endpoint that already meets its margin.

At the top's route stage each bus input (the AHB inputs and ``hresetn``) that is short of the
margin gets one ``HB1xp67`` between its port and its input buffer, ahead of the repair, so that its
whole fan-out shares the cell. The bus has over a nanosecond of setup slack there. Repaired at
the loads on the first layout of release 1.6 (commit 57f0d7b), the ``hclk`` paths took 34 cells at
that stage, and ``ahb_hwdata[6]`` alone reached 18 short endpoints, among them the 16 descriptor
FIFO entries.

The hold of a spine-to-partition hop is repaired in one place, inside the partition, against the
minimum input delay of 0 from the mean clock arrival at its port registers. The top reads the hop
through the partition's timing view and adds nothing to it. A partition-to-spine hop is the top's
to repair, and only its ECO repairs it. Its hold rests on the gap between the partition branch and
the spine's hop registers, which the top's tree balances on placement estimates and the ECO
balances again on extracted wires by moving the branch's trunk to another tap. The estimates of
the tree and route stages misjudge that gap by 15 to 35 ps, and the tree stage's by 56 ps in the
Release 1.6 run (-9.9 ps against -65.7 ps extracted). On a trial layout of release 1.5 the
tree stage read +5.5 ps, the global routes -14.5 ps and the extracted wires -29.7 ps, so the route
stage put 48 hold cells on partition outputs that the ECO's retap then left with 28 ps or more at
FF. The route stage therefore takes these hops out of its hold repair (a hold false path through
the partitions' outputs, read before the repair and lifted straight after it), and the ECO and
the sign-off time them in full. The setup repair's own hold pass still runs before the exception
is read, and in the Release 1.8 run it left three cells on these hops. The top's hold cells are
120 in the Release 1.8 run, which misses its target of at most 91 by 29: 51 at the tree stage, 44
of them on scan hops, 68 at the route stage, of which 15 at the bus inputs (14 bits of
``ahb_hwdata`` and ``hresetn``) and 44 on scan hops, and 1 at the ECO. The worst endpoint behind
33 of the tree stage's cells and 28 of the route stage's is in the handle table, mostly on hops
between the beat-index banks of two entries, which sit behind two clock gates (``make hold-trace``
on the Release 1.8 run's build, and the integration notes, "Size").

The scan hops need no repair where both flops share a clock leaf. On one leaf a ``QN`` to ``SI`` hop
has about 20 ps at FF, and a hop between two leaves behind two clock gates loses 10 to 20 ps of
that to skew. The chains are therefore stitched again by leaf once the tree stands (see "Modes and
scan"), which also removes the buffers that repair had put on the old hops. On the Release 1.6
run's build, the partition's leaf crossings are 539 against 4,125 in the Release
1.4 run and the spine's 1,578 against 1,659, and the partition's hold cells on scan hops are 17
against 164.
A short hop loads the launching flop less, so its output is faster. The partition's clock to
``drain_data`` at FF fell by up to 37 ps in its timing view, 11 ps of it from a shorter insertion
delay, and that is what shortened the partition-to-spine hops' hold above.

Sizes
-----

=============  ===================  =============  ========================================
Level          Own cells, estimate  Limit          Macros
=============  ===================  =============  ========================================
``rdm_part``   22,000               44,000         8 x 128x64, 1 x 32x46
``rdm_top``    46,000               92,000         4 x ``rdm_part``
=============  ===================  =============  ========================================

The limits are twice the estimates. As placed, the design is 4 x 22,000 + 46,000 = 134,000 cells
and 4 x 9 = 36 macros, with 68,000 unique cells.

The spine's estimate was first 12,000 cells, which counted its logic but not its storage. Its
tables are held in flops, because the 36 macros are the partitions' nine each and the spine has
none: the handle table (64 entries of about 54 bits), the context-owner tables of the allocator,
the completion queues with their stamps, the per-partition drain FIFOs (4 x 8 x 65 bits) and beat
FIFOs (4 x 4 x 60 bits), and the descriptor queue (16 x 64 bits with its synchronizers). The
synthesized netlist of the frozen RTL has 45,848 own cells, 14,621 of them registers, in the
release run (``make signoff`` on commit 77fdbaa). The table gives each unit's share. Registers
come from the flat netlist, whose registers keep their RTL names. Cells come from a synthesis of
the same RTL with every module kept (``make unit-counts-top``), because the flat netlist's logic
cells carry no unit name. That synthesis has 46,510 cells, 662 more than the flat one.

================================  ======  =========  =========================================
Unit                              Cells   Registers  Holds
================================  ======  =========  =========================================
``u_drain``                       22,564  6,255      drain scheduler, completion queues with
                                                     stamps, four drain FIFOs, port registers
``u_dispatch.u_handles``          7,369   3,328      64-entry handle table
``u_dispatch.u_alloc``            6,239   1,846      free maps, context-owner tables, placement
``u_dispatch.g_queue[*]``         2,338   1,208      four beat FIFOs to the partitions
``u_dispatch`` (own logic)        1,843   377        slot and index checks, forwarding, timer
``u_dispatch.u_intake``           802     182        descriptor intake, interleaver size, mode
``u_desc_fifo``                   2,807   726        descriptor queue across ``hclk`` and ``clk``
``u_status_sync``                 1,558   438        status snapshot into ``hclk``
``u_ingest``                      432     142        ingest skid registers
``u_regs``                        331     51         AHB-Lite register file
``u_cmd_sync``                    181     57         command channel across the clocks
reset synchronizers, registers    46      11
================================  ======  =========  =========================================

The partition's largest flop groups are the walk state (32 contexts of about 41 bits, 1,312 flops),
the eight bank pipelines (about 190 flops each, 1,520), the window (16 entries of about 25 bits,
400), the drain path (about 450) and the beat buffer and port registers (about 430), some 4,100
flops, which fits 22,000 cells with the adders, selects and the four-step walk. Synthesis of the
frozen RTL gives 22,542 standard cells and 5,980 flops in the release run.

Verification plan
-----------------

The top-level testbench drives the ports as the interface describes and checks every decoder word,
tag, counter, flag and register against a reference model. The model implements the interface's
rules, with the saturating sums in arrival order, and knows nothing of banks, windows or
pipelines. An X on any decoder output fails a run. The runs are:

=======================  ============================================================================
Run                      What it shows
=======================  ============================================================================
``test=workload``        64 interleaved codeblocks (N = 512, E = 2,048) with random interleaving and
                         every word checked. Prints ``FIGURE ingest_llr_per_kcycle`` (target at
                         least 6,500), which counts the LLRs taken from the first to the last beat
                         of the 64 UCIs with both decoders ready throughout, and writes the
                         activity for power.
``test=drain``           directed drains from the farthest partition, printing
                         ``FIGURE drain_latency_cycles`` (limit 13). Port order, same-cycle
                         completions, decoder back-pressure on both ports with several partitions
                         draining.
``test=modes``           repetition, puncturing and shortening at every N, segmented UCIs with
                         straddling beats and odd E (E = 1,089 among them), N = 32 drains
``test=rates``           back-to-back beats to one partition (at least one beat every two cycles),
                         32 interleaved N = 32 codeblocks, one N = 32 codeblock with E = 8,192
``test=forwarding``      same-word updates at distance one and two in different lanes, saturation
                         in arrival order, one N = 64 codeblock per partition whose last LLRs
                         pile onto word 0 as its drain starts, and a codeblock whose last LLR waits
                         alone in the scheduler window for 10 cycles as its drain starts
``test=placement``       mixed N with frees and refills, placement counts, ``PLACED`` bits, the
                         two-partition case of "Memories and context layout"
``test=errors``          slot, index, unassigned and timer drops, a full descriptor queue with a held
                         beat, force complete with beats in flight and with a stale marker after the
                         context was reloaded, ``STALL_LIMIT`` written while a beat is held
``test=reset_core``      core reset alone in mid-traffic, at the minimum length, from a random start
                         state and in each cycle of a crossing transfer, an access in the first
                         cycle after it, and a STATUS read and a push at each ``hclk`` edge from
                         three before to four after the assertion of ``rst_n``, checked against the
                         model
``test=reset_fabric``    the same for the fabric reset, with ``STALL_LIMIT`` and running codeblocks
                         kept, pushes after a fabric reset that hits a descriptor waiting at the
                         queue head (placed in order), and a command still running across a fabric
                         reset (STATUS bit 9 and ERROR for a ``CMD`` write just after it)
``test=reset_both``      both resets together, with the same variations
``test=ahb``             register map, every ERROR case, snapshots never mixed, interrupt
=======================  ============================================================================

The RTL carries the concurrent assertion on the drain latency, and unit tests of single modules sit
beside the testbench. They help, but they replace no run above.

The project's own scripts cover what the sign-off command does not measure: a scan shift simulation
through every chain, a short four-state simulation in which no control output is unknown after
reset, flat timing across both levels with extracted parasitics, the SLVT share of each level, the
bus latency per partition, and a check of the placed design and the flow's settings against the
floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains and
routing layers).

Their results, and every figure that this specification leaves to be measured, are kept in
runs/ with the run that made them, and the README's table lists the latest.
