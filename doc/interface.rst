Gyrefalcon-RDM interface
========================

The block receives beats of eight LLRs from the equalizer on its west edge, rate-recovers each
codeblock into the mother code order and hands it to one of the two polar list decoders on its
east edge. Software describes every UCI with a descriptor written over AHB-Lite on the north
edge. This document gives what is seen at the ports and registers, fully enough to build a
testbench from it. Everything is synchronous to ``clk`` except the AHB-Lite port and the
interrupt, which are synchronous to ``hclk``.

Top-level ports
---------------

=================================  ====  =====  =====  ==================================================
Port                               Dir   Width  Clock  Meaning
=================================  ====  =====  =====  ==================================================
``ing_valid``                      in    1      clk    beat offered
``ing_ready``                      out   1      clk    beat accepted when both are high at a rising edge
``ing_llr``                        in    48     clk    eight 6-bit LLRs, lane i in bits 6i+5:6i
``ing_tag``                        in    22     clk    slot[4:0] in 21:17, handle[5:0] in 16:11, beat index in 10:0
``dec0_valid``, ``dec1_valid``     out   1      clk    word offered to decoder 0 or 1
``dec0_ready``, ``dec1_ready``     in    1      clk    word taken when both are high at a rising edge
``dec0_data``, ``dec1_data``       out   64     clk    eight 8-bit LLR sums, position 8w+i in bits 8i+7:8i
``dec0_tag``, ``dec1_tag``         out   8      clk    last[7], segment[6], handle[5:0]
``ahb_hsel`` ... ``ahb_hwdata``    in           hclk   AHB-Lite slave inputs (``ahb_haddr`` is 12 bits)
``ahb_hrdata``                     out   32     hclk   read data
``ahb_hreadyout``, ``ahb_hresp``   out   1      hclk   transfer done, ERROR response
``ahb_irq``                        out   1      hclk   level interrupt
``hclk``, ``hresetn``              in    1             fabric clock (400 MHz) and its reset
``clk``, ``rst_n``                 in    1             core clock (1.0625 GHz) and its reset
``scan_en``, ``test_mode``         in    1             scan shift enable and test mode, 0 in functional use
``scan_in``, ``scan_out``          in,   8      clk,   scan chains, chain 7 on ``hclk``
                                   out          hclk
=================================  ====  =====  =====  ==================================================

The AHB-Lite inputs are ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``
and ``ahb_hwdata[31:0]``. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not used.

LLRs are 6-bit two's complement values (-32 to 31), positive for a likely 0. Output sums are
8-bit two's complement and saturate at -128 and +127.

Normal operation
----------------

Software writes one descriptor for each UCI and waits for the UCI's bit in ``PLACED``. The
equalizer then sends the UCI's beats in order of beat index, interleaved freely with other UCIs'
beats. The block finds each LLR's position in the codeblock, accumulates repetitions, and, once
every LLR of a codeblock has been received, streams the codeblock out on a free decoder port as
N/8 words in natural order. The last word carries ``last``. The handle is free for a new
descriptor once it has been released (see Allocation and placement).

Descriptor
----------

A descriptor is 64 bits, written as ``DESC_LO`` then ``DESC_HI``. The write of ``DESC_HI``
pushes it into a queue of 16.

=======  ========  ===========================================================
Bits     Field     Meaning
=======  ========  ===========================================================
5:0      handle    UCI handle, carried in ``ing_tag`` and ``decN_tag``
10:6     slot      slot number that every beat of the UCI must carry
24:11    e_total   E, LLRs the equalizer sends for the UCI (16 to 8,192; 32 to 8,192 if segmented)
27:25    n_code    N = 32 << n_code (0 to 5, so N = 32 to 1,024)
38:28    k_bits    K of each codeblock, used for the puncturing test
39       seg       1 for a segmented UCI (two codeblocks)
63:40    reserved  written as 0
=======  ========  ===========================================================

``DESC_HI`` pushes whatever ``DESC_LO`` holds. ``DESC_LO`` keeps its value through a core reset and
is cleared to 0 by ``hresetn``, so a push without its own ``DESC_LO`` write repeats the low word of
the previous push. A refused push leaves ``DESC_LO`` as it was.

A segmented UCI gives two codeblocks with E_r = floor(E/2) LLRs each. Codeblock 0 takes LLRs
0 to E_r - 1 of the UCI and codeblock 1 takes E_r to 2 E_r - 1. An odd E leaves one surplus LLR
(index 2 E_r), which is discarded without an error. A UCI that is not segmented has one codeblock
with E_r = E. N and K are the same for both codeblocks.

Rate recovery
-------------

For each codeblock, with E_r LLRs received in order (m = 0, 1, ...):

1. The channel deinterleaver: T is the smallest integer with T(T+1)/2 >= E_r. Position (i, j) of
   the triangle (row i from 0 to T-1, column j from 0 to T-1-i) holds rate-matched index
   k = i T - i(i-1)/2 + j, and is empty where k >= E_r. The m-th received LLR is the m-th
   non-empty position when the triangle is read column by column (j ascending, then i
   ascending).
2. The mode: repetition when E_r >= N, else puncturing when 16 K <= 7 E_r, else shortening.
3. The circular-buffer index: j = k mod N for repetition, k + N - E_r for puncturing, and k for
   shortening.
4. The sub-block deinterleaver: the LLR belongs to position n = J(j) = P(floor(32 j / N)) (N/32) +
   (j mod N/32), with the pattern P below.
5. The sum at position n becomes sat(sum + LLR), in order of m. Every sum starts at 0.

P = 0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19, 12, 20, 13, 21, 14, 22, 15, 23, 24,
25, 26, 28, 27, 29, 30, 31.

At readout a position whose circular-buffer index j = J^-1(n) is punctured (j < N - E_r in
puncturing mode) reads 0, and one that is shortened (j >= E_r in shortening mode) reads +127.
Every other position reads its sum. A codeblock that was forced complete reads the same way, with
the LLRs that never arrived taken as absent.

Example: N = 32, E_r = 20 and K = 12 give shortening, because 16 K = 192 is more than
7 E_r = 140. T = 6. The first column holds k = 0, 6, 11, 15, 18, 20, and 20 is
empty, so the first five LLRs go to k = 0, 6, 11, 15, 18.

Ingest port
-----------

A beat is taken at a rising edge of ``clk`` with ``ing_valid`` and ``ing_ready`` both high.
``ing_valid`` may rise at any edge, and it may fall, or the beat change, before the beat is taken. Beat index b holds LLRs
8b to 8b + 7 of its UCI, lane 0 first. The last beat of a UCI holds ceil(E/8) - 1 as its index,
and its lanes past LLR E - 1 are ignored.

The dispatcher checks each beat in this order, and the first rule that applies decides:

=====================================================  ===========================================
Case                                                   Outcome
=====================================================  ===========================================
handle not assigned, beat index 0                      held in the dispatcher until the handle is
                                                       placed, then checked again; dropped once it
                                                       has been held ``STALL_LIMIT`` cycles,
                                                       counted in ``DROP_TIMER`` and flagged (never
                                                       dropped while ``STALL_LIMIT`` is 0, see
                                                       Stall timer)
handle not assigned, beat index not 0                  dropped at once, counted in
                                                       ``DROP_UNASSIGNED`` and flagged
handle forced complete                                 dropped, counted in ``DROP_UNASSIGNED``, flagged
slot differs from the descriptor's                     dropped, counted in ``DROP_SLOT``, flagged
beat index differs from the next expected              dropped, counted in ``DROP_INDEX``, flagged;
                                                       the expected index does not move
only LLRs at or beyond 2 E_r (segmented UCI)           taken and discarded, counted nowhere
otherwise                                              taken and forwarded
=====================================================  ===========================================

A beat that holds LLRs of both codeblocks of a segmented UCI is forwarded to both. A beat can
wait at the port for a partition's beat queue. The port takes at most one beat each cycle.

Behind a held beat the port takes at most two more beats into its input registers, and then
``ing_ready`` stays low until the held beat is placed or dropped. Those beats are checked in
order afterwards, and nothing behind a held beat is lost. The hold is counted from the cycle the
beat reaches the dispatcher's check stage. That is at most eight cycles after the port took it,
unless the beats ahead of it wait for a partition's beat queue (as during the clearing sweep after
a core reset). With a non-zero limit a held beat is dropped ``STALL_LIMIT`` cycles after it reaches
the check stage. A new
``STALL_LIMIT`` applies from the cycle it reaches the core, at most 32 ``clk`` cycles after the
data phase of its write.
``ing_ready`` is low while the core reset is asserted and from the reset's assertion edge on, so
no beat is taken at the edge where the reset arrives.

Stall timer
~~~~~~~~~~~

The hold of a beat 0 is timed by a 16-bit hold counter in the check stage. The counter is cleared
when the check stage takes a beat, and counts once every cycle in which the beat is held while
the limit is not 0. The beat is dropped in the first cycle in which its handle is still not
placed and the counter has reached the limit (counter >= ``STALL_LIMIT``). Once its handle is
placed, the held beat is checked again by the rules above, so it can still be dropped, for
example for a slot that differs from the descriptor's.

Revision 02 lets software turn the timer off. With ``STALL_LIMIT`` at 0 a held beat 0 waits for
its handle to be placed for as long as that takes, and is never dropped by the timer, so
``DROP_TIMER`` does not count it. While the limit is 0 the hold counter stops and keeps its
value. Behind the held beat the port takes two more beats and then holds ``ing_ready`` low, as
for any held beat, and nothing behind it is lost. Every non-zero limit, 1 included, behaves as
in revision 01. A limit written while a beat is held is compared with the counter from the cycle
it reaches the core:

=============================================  =================================================
Case (revision 02)                             Outcome
=============================================  =================================================
beat 0 held with the limit at 0, its handle    checked again once its handle is placed,
placed later (65,536 cycles or more)           however long that takes, and forwarded if it
                                               passes; then the beats behind it are checked in
                                               order, ``ing_ready`` rises again and nothing is
                                               lost, and the timer counts nothing
0 written while a beat is held                 the counter stops at its value c; the beat is
                                               held until it is placed or a non-zero limit
                                               arrives
non-zero limit L written while a beat is held  the counter counts on from its value c (0 for a
                                               beat that reached the check stage while the
                                               limit was 0); the beat is dropped at once if
                                               c >= L, else once it has been held L - c more
                                               cycles, unless it is placed first. The limit
                                               reaches the core at most 32 ``clk`` cycles after
                                               the data phase of its write
1 written while a beat is held                 dropped at once if c >= 1; with c = 0, after one
                                               more cycle of hold
core reset while a beat is held, limit at 0    the beat is lost and not counted, and the limit
                                               returns to 2,048; ``STALL_LIMIT`` reads 2,048 from
                                               the reset's first ``hclk`` edge, and a beat 0
                                               offered after the reset is held at most 2,048
                                               cycles
=============================================  =================================================

With the timer off, software must make sure that a held beat's handle can be placed. It can't be
when every context unit that its codeblocks need is taken by codeblocks whose remaining beats
wait at the port behind the held beat. In revision 01 the timer dropped the held beat and the
port went on. In revision 02 the port stays stalled, ``ing_ready`` low, until software acts, and
nothing is dropped or counted meanwhile. Commands and register accesses are still served. Any of
these ends the stall:

- a write of a non-zero ``STALL_LIMIT``: the held beat is dropped once it has been held L - c
  more cycles after the limit reaches the core (L cycles for a beat taken while the limit was
  0), counted in ``DROP_TIMER`` and flagged, and the beats behind it are checked in order. Its
  UCI then lacks beat 0: once the handle's ``PLACED`` bit is set, software forces it complete,
  or the equalizer sends the UCI again from beat 0.
- command 1 (force complete) for handles whose codeblocks hold context units: their codeblocks
  complete, drain and free their units. The held beat's handle is placed once its descriptor and
  those ahead of it in the queue have been placed, each codeblock in a free aligned run of its
  size, so freed units that give no such run leave the port stalled. The forced handles' beats
  behind the held beat are dropped as unassigned (see Force complete).
- a core reset, which loses every held and queued beat.

A fabric reset alone leaves a held beat held. If it empties the descriptor queue before the held
beat's descriptor is placed, the beat waits until software pushes that descriptor again, or ends
the stall in one of the ways above.

Decoder ports
-------------

Each port offers a word with ``decN_valid`` and holds it, with data and tag, until
``decN_ready`` is high at a rising edge. A codeblock leaves as one unbroken stream of N/8 words on
one port, word w holding positions 8w to 8w + 7. The tag's segment bit is 0 for codeblock 0 and
for a UCI that is not segmented. Either port can carry any codeblock, and the order of codeblocks
is not specified beyond the rules below. ``decN_valid`` is low while the core reset is asserted.

A complete codeblock waits for a port. When ports are free, the codeblock that completed first
goes first, and it takes port 0 if both are free. Codeblocks that complete in the same cycle go in
order of partition number (``u_part_nw`` 0, ``u_part_ne`` 1, ``u_part_sw`` 2, ``u_part_se`` 3).
Each partition streams one codeblock at a time, so two codeblocks of one partition never leave
together. A port is free again once the last word of its stream has been taken.

The scheduler starts at most one drain every two cycles. Among the partitions that stream nothing,
the one whose waiting codeblock completed first is served, so a codeblock waits behind its own
partition's stream even while a port is free. Completion order is kept while the oldest waiting
codeblock has fewer than 2,044 later cycles with a completion behind it. Codeblocks that complete
beyond that point are ranked as if they had completed together, in order of partition number.

``DRAIN_LATENCY`` holds, for the latest codeblock, the cycles from the edge that loaded the drain
request register to the edge that loaded its first word into the decoder output register. A drain
starts only on a free port, so ``decN_ready`` does not enter it, and it is at most 13 for every
drain. When both ports load a first word in one cycle, it holds the smaller of the two. With a port
free and nothing else in its partition, a codeblock's drain request comes at most 64 cycles after
its last beat is taken.

Registers
---------

Every register is 32 bits wide at a word-aligned offset. Bits not named read as 0 and are ignored
on a write.

======  ================  ====  ===========  ====================================================
Offset  Name              Type  Reset        Fields
======  ================  ====  ===========  ====================================================
0x000   ID                RO    0x5244_4D02  identification, revision 02 (0x5244_4D01 in
                                             revision 01)
0x004   STATUS            RO    0            [4:0] descriptors queued (0 to 16), [8] core reset
                                             active, [9] command busy
0x008   IRQ_STATUS        RO    0            [0] slot error, [1] index error, [2] unassigned
                                             drop, [3] timer drop
0x00C   IRQ_ENABLE        RW    0            [3:0] enables for IRQ_STATUS
0x010   STALL_LIMIT       RW    2,048        [15:0] cycles a held beat 0 may wait; 0 turns
                                             the stall timer off (revision 02)
0x014   CMD               WO                 [5:0] handle, [9:8] opcode: 1 force complete the
                                             handle, 2 clear error flags and drop counters
0x018   DESC_LO           WO                 descriptor bits 31:0
0x01C   DESC_HI           WO                 descriptor bits 63:32, pushes the descriptor
0x020   PLACE_COUNT0      RO    32/16/8      partition 0: [5:0] one-unit, [12:8] two-unit and
                                             [19:16] four-unit codeblocks that can be placed
0x024   PLACE_COUNT1      RO    32/16/8      partition 1, as above
0x028   PLACE_COUNT2      RO    32/16/8      partition 2, as above
0x02C   PLACE_COUNT3      RO    32/16/8      partition 3, as above
0x030   DROP_SLOT         RO    0            [15:0] beats dropped for a wrong slot
0x034   DROP_INDEX        RO    0            [15:0] beats dropped for a wrong index
0x038   DROP_UNASSIGNED   RO    0            [15:0] beats dropped for an unassigned or forced handle
0x03C   DROP_TIMER        RO    0            [15:0] beats dropped by the stall timer
0x040   DRAIN_LATENCY     RO    0            [7:0] see Decoder ports
0x044   PLACED_LO         RO    0            bit h: handle h (0 to 31) has all its contexts
0x048   PLACED_HI         RO    0            bit h: handle 32 + h has all its contexts
======  ================  ====  ===========  ====================================================

``ahb_irq`` is high while any bit of IRQ_STATUS & IRQ_ENABLE is 1. The error flags and drop
counters live in the core domain, set by the events above and cleared by the core reset or by
command 2. The counters saturate at 65,535. Every RO register but ID, STATUS and IRQ_ENABLE is a
snapshot of core-domain state, refreshed at least once every 16 ``hclk`` cycles, and a read
returns a value that the state held at one instant within the last 16 ``hclk`` cycles, never a
mix of two. This bound, and the 32 ``clk`` cycles in which a command or a limit reaches the core,
hold at the functional clocks. ``STALL_LIMIT`` reads back the limit that the core is using.

A write to ``STALL_LIMIT`` is sent to the core over the command channel, like a command. The
core copy changes only through this channel or by the core reset, which returns it to 2,048.

Transfer outcomes
~~~~~~~~~~~~~~~~~

A transfer has no wait states. A read of a WO register returns 0 with OKAY. A write of ``CMD``
with an opcode other than 1 or 2 is taken with OKAY and changes nothing, because the opcode
arrives with the write data, too late in the cycle to decide a response. These answer ERROR
(the AHB-Lite two-cycle response) and change nothing:

- an offset above 0x048, or ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not 0
- a write to an RO register
- a write of ``DESC_HI`` while 16 descriptors are queued, or while the core reset is active
- a write of ``CMD`` or ``STALL_LIMIT`` while a command is busy, or while the core reset is active

"Core reset active" is STATUS bit 8, an ``hclk`` register behind the core reset's ``hclk``
synchronizer. It reads 1 from the first ``hclk`` rising edge after ``rst_n`` is asserted, and 0
from the third ``hclk`` rising edge after ``rst_n`` is released. A ``DESC_HI`` or ``CMD`` write
whose address phase ends at the edge where the bit rises still answers OKAY, and its descriptor or
command is lost, because the core reset empties the queue and ends the command in any case. The
descriptor count in STATUS reads 0 from the same edge. A write whose address phase ends at the
edge where the bit falls still answers ERROR.

Allocation and placement
------------------------

Each partition has 32 context units of 256 LLRs. A codeblock with N <= 256 takes one unit,
N = 512 an aligned pair and N = 1,024 an aligned group of four. The dispatcher takes descriptors
from the queue in order and places each codeblock of the head descriptor in turn. It chooses,
among the partitions with a free aligned run of the needed size, the one with the most free
units (the lowest number among equals). Inside it, one-unit codeblocks take the lowest free unit,
and two- and four-unit codeblocks the highest free aligned run. The head waits while a codeblock
can't be placed or its handle is still in use, and a codeblock already placed keeps its context.

``PLACE_COUNTn`` gives the number of free units, free aligned pairs and free aligned groups of
four. Placement counts don't promise that a later descriptor will fit, because the dispatcher
chooses the partition. Software therefore must start a UCI's beats only after its ``PLACED`` bit
is set.

A handle is released, and its ``PLACED`` bit cleared, when the last word of each of its codeblocks
has been taken at a decoder port and either ceil(E/8) beats have been taken or it was forced
complete. When the last word is the later event, the release comes 2 ``clk`` cycles after the edge
that takes it. Otherwise it comes at most 11 cycles after the later event, counting the last beat
from the cycle it reaches the dispatcher's check stage and a force from the cycle its command
reaches the dispatcher, unless beats wait for a partition's beat queue. ``PLACED`` then reads 0
within the snapshot's 16 ``hclk`` cycles.

Force complete
~~~~~~~~~~~~~~

Command 1 ends every codeblock of the handle that has not completed. The marker travels behind
the codeblock's accepted beats, so every LLR taken before the command reaches the core is summed
before the drain. Later beats of the handle are dropped as unassigned. A command for a handle that
is not assigned has no effect. A command reaches the dispatcher at most 32 ``clk`` cycles after the
data phase of its write, as a ``STALL_LIMIT`` write does.

A held beat 0 is the exception. The dispatcher waits for the beats taken ahead of a command only
until one of them is a held beat 0, so that a force can free the units the held beat waits for.
Beats of the forced handle that the port took after the held beat are then dropped as unassigned,
although they were taken before the command reached the core. In revision 01 this can happen only
within ``STALL_LIMIT`` cycles of the hold, and in revision 02 with the limit at 0 at any time.

Contention and ordering
-----------------------

The table gives the outcome wherever two requests meet on one address or resource. Where it says
the order is free, a testbench must accept either outcome.

==================================================  =============================================
Case                                                Outcome
==================================================  =============================================
two LLRs for one sum, any distance apart            both summed, saturated in order of arrival
two beats of one codeblock in consecutive cycles,   both taken, every LLR summed, each sum in
with LLRs for one word                              order of arrival, no beat stalled for it
beat of a handle whose beats have all been taken    dropped and counted in ``DROP_INDEX``; the
(its codeblocks complete or draining)               codeblocks leave unchanged
beat of a handle that was forced complete           dropped and counted in ``DROP_UNASSIGNED``;
                                                    a draining codeblock is never changed
beat for a handle being released                    dropped as unassigned from the cycle the
                                                    handle is released. A beat taken before that
                                                    is judged as a beat of the UCI that held the
                                                    handle at the take, wherever it waits: for
                                                    its index once that UCI's beats have all been
                                                    taken, as unassigned once it was forced. Its
                                                    slot is checked against the one the handle
                                                    holds when the beat reaches the check stage,
                                                    which is the next UCI's if the handle has been
                                                    placed again by then
force complete and a beat of that handle together   the beat is taken if the command has not yet
                                                    reached the dispatcher, else dropped; behind a
                                                    held beat 0, see Force complete
force complete of a codeblock that has completed    no effect on its sums; the handle is released
                                                    as given under Allocation and placement
descriptor push and force complete for one handle   not ordered: they cross on separate channels.
                                                    The force acts only if the handle is placed
                                                    when the command reaches the core
descriptor for a handle still in use                waits at the queue head until it is released
push to a full descriptor queue                     ERROR, the queue unchanged
``STATUS`` read right after a push                  the count includes the push
two completions in one cycle, from several          drained in order of partition number
partitions
both decoder ports free, one codeblock waiting      port 0
both decoder ports free, two codeblocks waiting     the older on port 0, the other on port 1,
                                                    its drain request two cycles later
two complete codeblocks of one partition            the second waits until the last word of the
                                                    first has been taken, even with a port free
command 2 and a drop                                a drop between the ``CMD`` write and STATUS
                                                    bit 9 falling may or may not survive the
                                                    clear (order free); later drops are counted
counter read while it changes                       a value the counter held within 16 ``hclk``
                                                    cycles, never a mix
command or push during a core reset                 ERROR
``CMD`` or ``STALL_LIMIT`` write while a command    ERROR, nothing changed
is busy or in its data phase
``STALL_LIMIT`` written while a beat is held        the held beat's wait is judged against the
                                                    new limit from the cycle it arrives (see Stall
                                                    timer for a limit of 0)
==================================================  =============================================

Resets
------

``rst_n`` is asserted asynchronously and released synchronously through a synchronizer in the
``clk`` domain. ``hresetn`` is asserted and released synchronously to ``hclk``.

========================  =====================================================================
Reset                     Effect
========================  =====================================================================
``rst_n`` alone           clears the dispatcher, handle table, drain scheduler, counters, error
                          flags, ``DRAIN_LATENCY``, the core copy of ``STALL_LIMIT`` and every
                          partition, empties the descriptor queue and ends any command in
                          flight. The register file keeps IRQ_ENABLE and ``DESC_LO``, and its
                          snapshot registers read their reset values from the first ``hclk``
                          edge of the reset. Pushes and commands answer ERROR until STATUS bit 8
                          falls. Each partition clears its banks for 128 cycles after the reset,
                          and until then beats are taken and checked but wait in the
                          partition's beat queue in the spine.
``hresetn`` alone         clears the register file (IRQ_ENABLE, ``DESC_LO``, ``ahb_irq``) and
                          empties the descriptor queue. Codeblocks already placed run on, beats
                          are taken, drains continue, and the core keeps its counters, flags and
                          ``STALL_LIMIT``, which read back unchanged after the reset.
both                      both of the above. Each side of the descriptor queue stays in reset
                          until both resets are released, whatever their order.
========================  =====================================================================

A reset that arrives during a transfer or while two requests meet ends them as follows. The
rows follow the contention table, and "lost" means that nothing of the request is seen later.

==========================  =======================================  ==================================
Transfer or case            ``rst_n`` alone, or both                 ``hresetn`` alone
==========================  =======================================  ==================================
beat at the ingest port     not taken at the edge where the reset    no effect
                            arrives (``ing_ready`` low from its
                            assertion); beats taken before are lost
beats of one word in        lost with every sum of every context     no effect, summed as usual
consecutive cycles
held beat 0                 lost, not counted                        no effect
decoder stream              ``decN_valid`` falls as the reset        no effect
                            asserts; the stream ends without
                            ``last``, and the decoder must discard
                            the partial codeblock
completions in one cycle,   lost, with the codeblocks                no effect
drain order
beat and drain on one       lost                                     no effect
context, descriptor load
and beat on one context
push in its data phase      ERROR once STATUS bit 8 is 1; a push     lost when the data phase is cut
                            whose address phase ended at the edge    by the reset
                            where bit 8 rises answers OKAY and is
                            lost
descriptors queued          lost                                     lost, except the oldest one not
                                                                     yet placed, which is placed or
                                                                     lost (order free); every push
                                                                     after the reset is placed, in
                                                                     order
push to a full queue        ERROR                                    the queue is empty from the
                                                                     reset on, so a push after it is
                                                                     taken
command in flight           ended, and nothing of it remains, since  carried out if its data phase
                            the codeblocks are lost and              ended at an ``hclk`` edge before
                            ``STALL_LIMIT`` returns to 2,048         the reset; lost if the reset cuts
                                                                     it. STATUS bit 9 reads 1 and
                                                                     ``CMD`` and ``STALL_LIMIT``
                                                                     writes answer ERROR until a
                                                                     command carried out this way
                                                                     has finished
push and command for one    both lost                                as the two rows above, each on
handle                                                               its own
AHB transfer in its data    completes with its response; a read of   ended by the AHB reset
phase                       a snapshot register returns the reset
                            value from the reset's first ``hclk``
                            edge
==========================  =======================================  ==================================

``rst_n`` must stay low for at least 32 ``clk`` cycles and 8 ``hclk`` cycles, and ``hresetn``
for at least 8 ``hclk`` cycles and 32 ``clk`` cycles. After ``rst_n`` rises, ``ing_ready`` can be
high from the second ``clk`` edge, and pushes and commands are taken once STATUS bit 8 reads 0,
from the third ``hclk`` edge. After ``hresetn`` rises, the first transfer may start in the next
``hclk`` cycle. STATUS bit 9 keeps reading 1 over ``hresetn`` alone while a command from before
the reset is still being carried out, so a ``CMD`` or ``STALL_LIMIT`` write then answers ERROR.

Revisions
---------

Revision 01 is the function of the releases up to 1.2. Release 1.2.1 made revision 02 in metal on
release 1.2's base layers, beside revision 01, and from release 1.3 revision 02 is in the RTL. Both
read as described above except where this table gives revision 01's behaviour.

===========================================  ==================================  ==================================
Item                                         Revision 01                         Revision 02
===========================================  ==================================  ==================================
``ID``                                       0x5244_4D01                         0x5244_4D02
held beat 0 with ``STALL_LIMIT`` at 0        dropped at once, counted in         held until its handle is placed,
                                             ``DROP_TIMER`` and flagged          never dropped by the timer
hold counter while ``STALL_LIMIT`` is 0      does not count (no beat is held)    stops and keeps its value
0 written while a beat is held               the beat is dropped once the limit  the beat is held on, its counter
                                             reaches the core                    stopped
held beat whose handle can never be placed   dropped by the timer, the port      the port stays stalled until a
                                             goes on                             non-zero limit, a force or a core
                                                                                 reset
===========================================  ==================================  ==================================

Partition ports
---------------

Every partition port is registered on both sides. The spine keeps each partition in the same
order of events as described here, and the partition relies on it.

=======================  ====  =====  ==========================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ==========================================================
``clk``                  in    1      core clock
``rst_n``                in    1      synchronous reset, active low, from the spine's reset
                                       register, low for at least 32 cycles
``scan_en``              in    1      scan shift enable, also the clock gates' test enable
``test_mode``            in    1      test mode
``scan_in``              in    4      scan chain inputs
``scan_out``             out   4      scan chain outputs
``beat_valid``           in    1      a beat or a force marker
``beat_llr``             in    48     eight LLRs, lane i in bits 6i+5:6i
``beat_ctx``             in    5      context
``beat_lane``            in    3      first lane that belongs to the context
``beat_force``           in    1      force marker: no LLRs, the context completes
``beat_gen``             in    1      the context's generation, read with a force marker
``beat_credit``          out   1      one beat buffer entry freed
``desc_valid``           in    1      descriptor load
``desc_ctx``             in    5      context
``desc_data``            in    46     descriptor, see below
``drain_req_valid``      in    1      drain request
``drain_req_ctx``        in    5      context to drain
``drain_valid``          out   1      drain word
``drain_data``           out   64     eight sums, as on the decoder port
``drain_last``           out   1      last word of the context
``drain_credit``         in    1      one word freed in the spine's drain queue
``done_valid``           out   1      a context has completed
``done_ctx``             out   5      that context
``free_valid``           out   1      a context has been drained and cleared
``free_ctx``             out   5      that context
=======================  ====  =====  ==========================================================

``desc_data`` holds E_r in bits 13:0, ``n_code`` in 16:14, the mode in 18:17 (0 repetition, 1
puncturing, 2 shortening), T in 26:19 and the context's generation in bit 27. Bits 45:28 are 0.
The spine toggles a context's generation with every descriptor it loads there.

Rules at the partition ports:

- After ``rst_n`` the partition clears its banks for 128 cycles and then pulses ``beat_credit``
  four times. The spine starts with no beat credits and sends a beat or marker only with one.
  Each entry freed gives one ``beat_credit`` pulse.
- A descriptor is sent only for an idle context, at most one every four cycles, and reaches the
  partition at least four cycles ahead of the context's first beat.
- A beat processes lanes ``beat_lane`` to 7 in order, and the partition ignores the lanes past the
  context's E_r-th LLR.
- A force marker whose ``beat_gen`` differs from the context's generation is stale and is
  ignored, and so is a marker for a context whose E_r LLRs have all been taken. Each descriptor
  therefore gives exactly one ``done_valid``.
- ``done_valid`` pulses once a context's E_r LLRs, or all LLRs before its force marker, are
  written to the banks.
- The spine sends ``drain_req_valid`` only for a context that has completed and only while the
  partition streams no other context. A partition streams a context from its drain request until
  it has sent ``drain_last``. The partition starts with 12 drain credits, spends one
  when it issues the read of a word and gets one back with each ``drain_credit`` pulse. ``drain_last`` marks word
  N/8 - 1.
- ``free_valid`` pulses once the last word of the context is cleared. The context is then idle.
- ``done_valid`` and ``free_valid`` may pulse in one cycle, and the spine takes both.

Inside the partition, requests meet on three resources. None of them changes what leaves the
ports, only when.

=========================================  ======================================================
Requests in one cycle                      Outcome
=========================================  ======================================================
descriptor load and a beat on one context  never together: the load reaches the partition at
                                           least four cycles ahead of the first beat, and a force
                                           marker of the old generation that follows a reload is
                                           ignored
drain request and a beat on one context    never together: the spine drains only a completed
                                           context and sends no later beat for it
address generator read, drain look-up and  the read goes first, then the look-up (it waits at
descriptor load on the descriptor RAM      most one cycle), then the load (at most three)
drain read and an accumulate on one bank   the drain read takes the issue slot and the
                                           accumulate issues in a later cycle; sums are unchanged
two accumulates of one word at distance    the second sees the first's merged word through the
one or two                                 forward registers, with no stall
=========================================  ======================================================
