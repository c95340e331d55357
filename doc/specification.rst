.. ===========================================================================
.. specification.rst
.. Pixel-module readout image, functional specification
.. ===========================================================================

=====================================================
manzanita-fex Readout Image: Functional Specification
=====================================================

1. Design
=========

The readout image runs in the LFE5U-85F-8BG554 of the eight-chip pixel-module
readout board. Each of the eight 256 x 256 pixel chips sends 64-bit hits on two
LVDS pairs at 320 Mb/s. The image aligns and decodes the 16 pairs, orders every
chip's hits in time, reads each hit's pixel coefficients from the external
512K x 72 SRAM, converts time over threshold (ToT) to energy, builds clusters,
computes cluster features and sends 20-byte cluster records in UDP datagrams
on the RGMII gigabit port. The same port carries the register protocol.

The bit-exact model in ``model/`` is the reference for every record. This
document gives every number and rule that the model, the RTL and the
testbenches share. Where it marks a figure as assumed, the figure belongs to a
part outside the image (chip, SRAM, PHY, oscillator) and is checked again when
the part's datasheet is at hand.

The image runs in one of two modes, selected by the ``MODE`` register.

* Data-driven mode sends every cluster. When the solvers or the output buffer
  cannot take a cluster, the whole cluster is dropped and counted.
* Triggered mode sends only the clusters whose first-arrival time lies in the
  window of an external trigger, and an event record for every trigger.
  Nothing is dropped. Busy throttles the triggers.

2. Clocks
=========

2.1 Clock domains
-----------------

Every clock of the image is listed in the following table. The local
oscillator is 25 MHz (assumed board figure). The facility reference is 40 MHz.

============ ============ ===================================== ==================================================
Clock        Frequency    Source                                Contents
============ ============ ===================================== ==================================================
clk_link     160 MHz      DCSC of PLL_LINK and PLL_LOCAL        pair capture and alignment, command and clock
                                                                forwarding, trigger and T0 sampling, time counter
clk_proc     90 MHz       PLL_SYS from the local oscillator     decoding onward to the output buffer, register bus
clk_sram     125 MHz      PLL_MEM from the local oscillator     SRAM controller and every SRAM I/O register
clk_tx       125 MHz      PLL_MEM                               MAC transmit, RGMII output registers
clk_txc      125 MHz, 90° PLL_MEM                               RGMII TXC forwarding only
clk_rx       125 MHz      PHY RXC pin                           MAC receive
============ ============ ===================================== ==================================================

The PLL settings are given below. Each VCO lies inside the device's 400 to
800 MHz range.

========== ========== ====== ====== ====== ========= ======================
PLL        Input      CLKI   CLKFB  CLKOP  VCO       Outputs
========== ========== ====== ====== ====== ========= ======================
PLL_LINK   40 MHz     1      4      4      640 MHz   160 MHz
PLL_LOCAL  25 MHz     5      32     4      640 MHz   160 MHz
PLL_SYS    25 MHz     5      18     8      720 MHz   90 MHz
PLL_MEM    25 MHz     1      5      4      500 MHz   125 MHz (three outputs)
========== ========== ====== ====== ====== ========= ======================

2.2 Link clock selection
------------------------

clk_link comes from a DCSC. While the reference is present and PLL_LINK is
locked, the DCSC selects PLL_LINK. The image starts on PLL_LOCAL with the
reference flag set and adopts the reference as on a return. The reference is declared lost when the
reference monitor in clk_proc counts fewer than 3,500 or more than 4,500
reference edges in 100 µs, or when PLL_LINK loses lock. On loss the DCSC is
switched to PLL_LOCAL in its non-glitchless mode, because a glitchless switch
waits for an edge of the clock it leaves and would hang on a dead PLL_LINK.

The whole clk_link domain is held in reset from 8 cycles of clk_proc before
the switch until 16 cycles of clk_link after it, so that a runt pulse from the
switch cannot leave any clk_link register in an illegal state. Every FIFO
written from clk_link is flushed. The time counter is reloaded from its copy
in clk_proc (section 3.1), so time goes on across the switch.

The return to PLL_LINK is made in glitchless mode after the reference has
stayed inside its window and PLL_LINK has held lock for 10 ms (the
``REF_STABLE`` register). After the return the link phase is aligned to the
reference (section 3.2), the chips are resynchronized (section 5.2) and the
reference flag clears once every pair has relocked, and not before 4 µs after
the return, which the alignment and the sync take (about 2.2 µs).

3. Time Base
============

3.1 Time counter
----------------

Time is counted in ticks of 25 ns. The fine unit is 1/16 tick (1.5625 ns).
The time counter in clk_link is 48 bits wide and advances on every fourth
clk_link cycle, when the 2-bit phase count wraps. A copy of the counter is
kept in clk_proc and is used to reload the clk_link counter after a reset of
clk_link alone. The copy is advanced by a phase accumulator that adds 4 every
clk_proc cycle modulo 9. After a reload the clk_link counter may differ from
the true time by one tick, which the reference flag covers. The forwarded
clock stops while clk_link is in reset, so every reload is followed by a sync
to every chip (section 5.2).

Inside the processing chain a time is 36 bits: tick bits [31:0] in bits
[35:4] and the fine time in bits [3:0]. Every comparison of two times is made
modulo 2\ :sup:`36` on the difference, so time may wrap (after 107 s).

3.2 T0, reset of time and phase alignment
-----------------------------------------

A rising edge on the T0 input, sampled in clk_link, sets the time counter to
zero at the next phase wrap. The image then sends a time synchronization
command to every chip (section 5.2). A write to ``T0_SOFT`` does the same.

The 40 MHz clock forwarded to every chip is made from clk_link and the phase
count by ODDRX1F. It is high at the pin in phases 0 and 1, so a chip's tick
starts with the image's. After every PLL_LINK lock the
reference input is sampled in clk_link for 16 periods and the phase count is set so that phase 0 follows the sampled rising edge of the
reference. A phase step waits until every command line is idle, and no frame
is sent while the forwarded clock has its one odd period (18.75, 12.5 or
31.25 ns for a step of 1, 2 or 3 phases). Only
then are the chips resynchronized. Every board on one reference therefore has
the same phase, which the requirement for all pairs and boards to keep one
phase needs (The New ROD Complex Requirements, UR102).

3.3 Trigger time stamp
----------------------

The trigger input is sampled on every clk_link edge. A trigger's time is the
tick count and 4 x the phase count at its first sampled high level, giving a
fine resolution of 6.25 ns. A trigger must stay high for at least 12.5 ns and
low for at least 12.5 ns between triggers.

4. Pair Framing
===============

4.1 Characters and hits
-----------------------

Every pair carries 8b/10b characters at 320 Mb/s, 32 M characters/s, with
the standard running disparity and the bit "a" of each character sent first.
A chip sends K28.5 whenever it has no hit to send. A hit is eight data
characters sent back to back, byte 7 of the hit word first. A character that
follows a K character or the last character of a hit starts the next hit if it
is a data character.

The 64-bit hit word has the layout given below.

======= ======== ====================================================
Bits    Field    Meaning
======= ======== ====================================================
63:62   kind     01 hit, 10 status, 00 and 11 invalid
61:54   col      pixel column 0 to 255
53:46   row      pixel row 0 to 255
45:30   toa      arrival time, ticks, bits [15:0] of the chip's counter
29:26   fine     arrival time fine part, 1/16 tick
25:14   tot      time over threshold, ticks, 0 to 4,095
13:8    spare    zero
7:0     crc      CRC-8 of bits 63:8
======= ======== ====================================================

The CRC uses the polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1 (0x07), an
initial value of zero and no final inversion, over bits 63 down to 8 with the
most significant bit first.

A status word has kind 10. Its bits 61:59 hold the chip number, bit 58 the
pair, bits 57:42 the number of hits the chip dropped since its last status
word (saturating at 65,535), bits 41:26 the chip's time counter when the word
was made and bits 25:8 are zero. Its CRC is made as for a hit.

4.2 Framing checks
------------------

The receiver counts data characters modulo 8 from the last K character, in
clk_link, and marks the first character of every hit. The mark travels with
the character through the FIFO to clk_proc, and the decoder in clk_proc starts
a hit only on a marked character, so a reset of clk_proc alone resumes at the
next hit boundary.

The receiver treats the following as errors.

======================= ================================================ ==================
Error                   Condition                                        Counted in
======================= ================================================ ==================
code error              a 10-bit pattern outside the code table          ``CODE_ERRORS``
disparity error         a character of the wrong running disparity       ``CODE_ERRORS``
framing error           a K character at positions 1 to 7 of a hit       ``FRAME_ERRORS``
CRC error               a hit or status word whose CRC is wrong          ``CRC_ERRORS``
invalid kind            kind 00 or 11 with a good CRC                    ``CRC_ERRORS``
======================= ================================================ ==================

A word that contains a code or disparity error, or whose CRC or kind is
wrong, is dropped. A character with a code or disparity error still takes its
data position in the framing count. After a loss, characters are ignored
until 16 consecutive K28.5 have been received. A framing error is a link
loss. A pair is also declared lost when 4 code or disparity errors fall
within 256 characters. A K character that follows a bad character at
position 0 is not a framing error. A word cut by a framing error and a bad
character outside a word are not counted as dropped words.

4.3 Alignment, loss and relock
------------------------------

At start-up each pair sweeps its DELAYF over its 128 taps in steps of 4 while
the chip sends commas (idle before the run starts), counts the characters that
decode without error over 256 characters at each step, and sets the delay to
the middle of the widest error-free run of steps. Alignment is declared after
16 consecutive K28.5 characters at one bit offset.

On a loss the pair asks its chip for a comma burst with a relock request
(section 5.2). The chip stops sending hits, sends K28.5 for the number of
characters in the request (default 1,024), then a status word with the count
of hits it dropped, and resumes. The pair keeps its delay setting and relocks
on the burst. If it sees no 16 consecutive commas within 2,048 characters of
the request, it asks for a second burst of 9,216 characters and sweeps the
delay again during it, because a burst of 1,024 characters cannot hold 32
steps of 256 characters. A sweep that finds no clean step asks for such a
burst and sweeps again. Relocking is retried without limit, one request at a
time. A burst requested while the pair is not locked also opens a link-loss
interval.

With the line restored, a pair at sustained peak relocks within 45 µs of the
loss declaration. The bound is the command frame (0.8 µs), the chip's response
(1 µs, assumed chip figure), 16 commas (0.5 µs) and one retried burst of
1,024 characters (32 µs), rounded up.

The link-loss flag interval of section 10.2 is opened at the loss declaration
and closed by the status word that ends the burst.

5. Command Pair
===============

5.1 Line format
---------------

Every chip receives the 40 MHz clock of section 3.2 and a command line, both
LVDS. The command line carries one bit per 40 MHz period, changing after the
clock's falling edge so that the chip samples on the rising edge. It is zero
while idle. A command frame is 32 bits, sent most significant bit first, and
frames are separated by at least one zero bit.

======= ========= ======================================
Bits    Field     Meaning
======= ========= ======================================
31      start     1
30:28   opcode    command
27:24   address   chip register address, else zero
23:0    payload   command data
======= ========= ======================================

5.2 Commands
------------

The commands are listed in the following table.

====== =========== ==========================================================
Code   Command     Action in the chip
====== =========== ==========================================================
0      nop         none
1      sync        on the rising clock edge after the one that samples the
                   last bit of the frame, load the chip's time counter with
                   payload [15:0]
2      relock      stop sending hits, send payload [15:0] K28.5 characters,
                   then one status word, then resume
3      write       write payload [7:0] to chip register ``address``
4      start       start sending hits
5      stop        stop sending hits and send K28.5 only
====== =========== ==========================================================

A relock request names no pair. The chip bursts on both its pairs, each burst
ending with its own status word (assumed chip behaviour).

For a sync frame the image puts into the payload the value that bits [15:0]
of its time counter will have at that edge, which is the tick at the start of
the frame plus 33. Chip time then equals image time
modulo 2\ :sup:`16` ticks. A sync is sent after T0, after every reload of the
time counter (power-up, a reset of clk_link, a soft reset and the switch to
PLL_LOCAL) and after a reference return, in that order after any relock
request in progress. A sync follows every relock request frame at once.

5.3 Time extension
------------------

The decoder extends a hit's 16-bit tick field to the 32 tick bits of the
processing time using the time counter copy ``now`` in clk_proc:
``tick = now - ((now - toa) mod 65536)``. The hit therefore must reach the
decoder less than 1.6 ms after its arrival time.

6. Hit Ordering
===============

6.1 Buckets and release
-----------------------

Every chip has one ordering buffer of 2,048 hits. A hit goes into bucket
``(tick >> 6) mod 128`` of 64 ticks (1.6 µs). Each bucket keeps two lists in
arrival order, one per pair. Bucket k, covering ticks [64k, 64k + 64), is
released when ``now`` reaches 64k + 64 + ``RELEASE_DELAY``. Releasing a bucket
sends first the hits of pair 0 in arrival order, then the hits of pair 1 in
arrival order, then a time marker with time T = (64k + 64) ticks and fine part
zero. A marker is sent for every bucket, empty or not and with or without
lock on its pairs, so time advances in band for every later stage.

``RELEASE_DELAY`` defaults to 5,440 ticks (136 µs). It covers the chip's
readout disorder (6.4 µs, assumed chip figure), the longest queue the chip
can hold at its output (1,024 hits, assumed chip figure) drained at
8 Mhits/s (128 µs), and one more bucket, because a hit read out at the end of
both can otherwise arrive up to 0.25 µs after its bucket has left. Section
13.3 derives the buffer size from it.

A hit arrives at the end of the character slot of its last character. It is
late if its bucket was released in or before that tick. When interval edges,
triggers, a release and characters fall on one tick, they are taken in that
order.

6.2 Late hits and overflow
--------------------------

A hit whose bucket is already due when it is accepted is late. It is sent
ahead of the first bucket not yet due at that time, with the late flag, and
counted in ``LATE_HITS``. Late hits leave in the order the buffer accepts
them. The two pairs of a chip reach the buffer through one decoder, a word at
a time in the order their first characters cross into clk_proc and in turn
when both wait. The pairs' bit offsets and the crossing put up to 6 clk_proc
cycles between them, so for hits of the two pairs whose first characters
reach the pins within 6 clk_proc cycles of each other the order is free. A
hit 128 or more buckets after the oldest bucket not yet released is dropped
as an overflow, so ``RELEASE_DELAY`` is at most 8,000 ticks.

If ``now`` goes backward, or runs more than 2\ :sup:`16` buckets ahead of the
oldest unreleased bucket, the 128 buckets not yet released are released in
order with their hits and markers. Every hit accepted from the jump on is
placed by the new time. The old buckets that had not closed are first closed
against the flag intervals as they stand at the jump, one every second cycle
(at least 256 cycles), so that every bucket leaves with the flags of the
intervals that cover it (section 10.2). Closing of the new time then starts
at the bucket that was due at the jump and catches up, and until then a hit
is judged late against that bucket. The new time's buckets are released
after the last marker of the flush, and a late hit accepted after the jump
leaves ahead of its bucket after the flush. The markers of the flush carry
the old time, which can lie ahead of the new one, and section 11.1 says how
the trigger filter judges them. A jump before the flush has ended starts no
second flush, and the hits accepted between the two jumps leave with the
newest time's buckets that share their slot.

A hit that finds the buffer full is dropped, counted in ``ORDER_OVERFLOWS``,
and opens a data-loss flag interval (section 10.2).

7. Calibration SRAM
===================

7.1 Coefficient word
--------------------

Word address ``{chip[2:0], row[7:0], col[7:0]}`` of the SRAM holds the
coefficients of one pixel. The surrogate function of the pixel is
ToT = aE + b - c / (E - t), with ToT in ticks and E in keV. Its inverse is
E = (u + at + sqrt((u - at)\ :sup:`2` + 4ac)) / (2a) with u = ToT - b, so the
word holds b, at, 4ac and 1/(2a) in the formats below.

======= ======= ============= ===================================================
Bits    Field   Format        Meaning
======= ======= ============= ===================================================
71:64   check   8 bits        CRC-8 (section 4.1) of the 19-bit word address,
                              most significant bit first
63      mask    1 bit         1 drops every hit of the pixel
62:47   b       u10.6 ticks   b
46:35   at      u6.6 ticks    a x t
34:18   k       u11.6 ticks²  4 x a x c
17:0    r       u0.18 keV     1 / (2a)
======= ======= ============= ===================================================

The check is made before the mask, so a hit with the mismatch flag is never
dropped by the mask or the threshold. A
word whose check field does not match its address is a coefficient
mismatch. The hit is passed on with energy zero and the mismatch flag, and
counted in ``COEF_MISMATCH``.

7.2 Read tags and resets
------------------------

Every read carries the chip, an 8-bit sequence tag per chip and the 2-bit
reset epoch of clk_proc. A returned word whose chip, tag or epoch differs from
the hit at the head of that chip's pending queue is discarded and counted in
``TAG_MISMATCH``. A reset of clk_sram alone drains the reads in flight and the
arbiter issues again the read of every pending hit whose read was issued. A reset of clk_proc
alone advances the epoch, so words of the old epoch are discarded. A returned
word is checked against the oldest request still outstanding, which for a hit
read is the head of its chip's pending queue.

Register reads and writes of the SRAM go one at a time with a tag of their
own. A write is complete when its acknowledgement, which follows earlier
reads through the return FIFO, reaches clk_proc, and the register bus answers
only then. Reads are issued in pending-queue order. A hit holds one credit of
its chip from its first issue until the inversion unit takes it, a re-issue
takes no new credit, and the credit of a chip is below the number of tags.
The end of a clk_sram reset is passed to clk_proc. In the cycle it arrives,
every hit and register access already issued is marked to be issued again,
and nothing is granted in that cycle. The epoch is not cleared by a reset of
clk_proc and advances at each one. Arbitration order among chips is free.

After configuration, and before any access, the controller writes
0x55...5 to word 0 and 0xAA...A to word 1 and trims its read delay to the
middle of the longest run of DELAYF steps at which 16 alternate reads of both
words match on all 72 lines. A reset of clk_sram alone does not repeat this.
The host loads every coefficient word afterwards, words 0 and 1 included.

8. Energy Inversion
===================

Energy is computed per hit in integers, exactly as below. ``isqrt(n)`` is the
largest integer whose square is at most n, and ``>>`` is an arithmetic shift.

=== ======================================================== ================
No  Step                                                     Width
=== ======================================================== ================
1   U = 256 x tot - 4 x b                                    signed 22 bits
2   D = U - 4 x at                                           signed 22 bits
3   S = D x D + 1024 x k                                     unsigned 43 bits
4   R = isqrt(S)                                             unsigned 22 bits
5   N = U + 4 x at + R, or zero if negative                  unsigned 22 bits
6   E = (N x r + 2\ :sup:`17`) >> 18, limited to 1,048,575     unsigned 20 bits
=== ======================================================== ================

U, D, R and N are in ticks with 8 fractional bits, and E is in keV with 8
fractional bits (u12.8). A hit is dropped, and counted in ``MASKED_HITS``, if
its pixel's mask bit is set. A hit is dropped, and counted in
``BELOW_THRESHOLD``, if E is below the chip's ``THRESHOLD`` register (u12.8
keV, default 512, which is 2 keV). A hit with the mismatch flag is never
dropped by the threshold. Time markers pass unchanged and in order.

9. Clustering
=============

9.1 Pixel store and slots
-------------------------

Every chip has its own cluster builder, which takes that chip's stream of
hits and markers in order. It holds 256 slots and a pixel store of four ways
of 512 entries each. The store is skewed: way w keeps pixel (col, row) at
index (col + M\ :sub:`w` x row) mod 512, with M = 45, 83, 197 and 237 for
ways 0 to 3. An entry holds its pixel, the slot it joined and that slot's
12-bit generation. An entry is live when it is valid, its slot is not free
and its generation equals the slot's present generation.

The skewed index is used because a straight track fills the entries of a
plain set index along its direction. With the set index {row[4:0],
col[3:0]} the model kept 96.4 % of tracks whole, and with the skewed ways
it kept every track whole that no masked or sub-threshold pixel cuts
(section 13.5).

A slot is free, a root or an alias. A root carries the cluster's sums, its
first and last arrival time, its pixel count and its flags. An alias points to
the root it was merged into. Roots are kept in a close list, ordered by the
time of their last update, least recent first. Free slots are kept in a
first-in, first-out list, which holds slots 0 to 255 in order after reset, so
that every slot is reused equally often and a generation comes round again
only after 2\ :sup:`20` closes.

9.2 Adding a hit
----------------

The join time ``JOIN_TIME`` (fine units, default 128, which is 200 ns) is
written J below. For each hit h, the builder does the following, in order.

1. It looks up the nine positions (col + dx, row + dy), dx and dy in
   {-1, 0, 1}, in the order (0,0), (-1,-1), (0,-1), (1,-1), (-1,0), (1,0),
   (-1,1), (0,1), (1,1). Positions outside the chip are skipped. A position
   is found in the first way whose entry at its index holds that pixel live.
2. Each live entry found gives its slot's root. The root is a candidate when
   ``h.time - root.last <= J``, the difference taken as in section 3.1. The
   target is the first candidate in lookup order.
3. With no candidate a new slot is taken from the front of the free list.
   With no free slot, the root at the front of the close list is closed early
   with the split flag first, and a slot is then taken.
4. Every other candidate root is merged into the target. Sums, count and
   flags add, first time takes the minimum and last time the maximum. The
   merged root becomes an alias of the target and leaves the close list. The
   target keeps a list of its aliases, to which the merged root and then the
   merged root's own aliases are appended.
5. The hit is added to the target, which moves to the back of the close list.
6. The hit's entry is written into one of its four ways, chosen as follows:
   the way that already holds the same pixel live, else the first way whose
   entry is not live, else the first way whose entry belongs to the target,
   else way 0. When a live entry of another pixel is overwritten, the root
   that owned it gets the split flag, because a later hit may no longer find
   that pixel. No cluster is closed by this step.

Sums are taken about the cluster's first pixel (col0, row0), with
x = col - col0 and y = row - row0. A hit with energy E adds E to S0, E x to
Sx, E y to Sy, E x\ :sup:`2` to Sxx, E y\ :sup:`2` to Syy and E x y to Sxy.
When two roots merge, the sums of the merged root are moved to the target's
origin, with d = col0' - col0 and e = row0' - row0, as Sx + d S0,
Sxx + 2 d Sx + d\ :sup:`2` S0 and Sxy + d Sy + e Sx + d e S0 (and likewise
for y), exactly in integers. The sums are exact integers, and an
implementation may hold them modulo 2\ :sup:`48`. A closed cluster carries
the low 31 bits of S0 as an unsigned number, the low 40 bits of Sx and Sy and
the low 48 bits of Sxx, Syy and Sxy as two's complement numbers. The
saturation flag is set when the pixel count would exceed 2,047, and the count
then stays at 2,047.

9.3 Closing
-----------

On a marker with time T, the builder closes roots from the front of the close
list while ``T - (root.last + J) > 0``. A closed root and then its aliases, in
the order of its alias list, are appended to the free list and their
generations advance by one. The closed cluster goes out with its sums
relative to (col0, row0). A cluster that touches column 0 or 255 or row 0
or 255 gets the edge flag. Records of one chip leave in the order in which
their clusters closed.

10. Features, Flags and Records
===============================

10.1 Features
-------------

The feature solver computes, in integers, with ``fl(a / b)`` the division
rounded towards minus infinity:

=== =============================================================== =============
No  Step                                                            Format
=== =============================================================== =============
1   cx = fl(65536 x Sx / S0), cy = fl(65536 x Sy / S0)              s9.16 pixels
2   qxx = fl(65536 x Sxx / S0), qyy, qxy likewise                   s17.16
3   vxx = max(0, qxx - fl(cx x cx / 65536)), vyy likewise           u16.16
4   vxy = qxy - fl(cx x cy / 65536)                                 s16.16
5   X = vxx - vyy, Y = 2 x vxy                                      s17.16
6   m = vxx + vyy, rr = isqrt(fl(X x X / 4) + vxy x vxy)            u16.16
7   l1 = fl(m / 2) + rr, l2 = max(0, fl(m / 2) - rr)                u16.16
8   major = min(4095, isqrt(l1) >> 4), minor likewise from l2       u8.4 pixels
9   angle from X and Y by CORDIC (section 10.1.1)                   10 bits
10  x = 256 x col0 + 128 + fl((cx + 128) / 256), y likewise         u8.8 pixels
11  energy = min(16,777,215, fl((S0 + 2) / 4))                      u18.6 keV
=== =============================================================== =============

When S0 is zero every feature is zero and x and y are the first pixel's
centre. An energy that is limited sets the saturation flag.

10.1.1 Angle
~~~~~~~~~~~~

The angle is that of the major axis, 0.5 x atan2(Y, X), given as a 10-bit
count of pi/1024 over [0, pi). It is computed by a vectoring CORDIC in
binary angle units of pi/32768 (2\ :sup:`16` units per turn) on 40-bit
signed X and Y:

1. If X = 0 and Y = 0 the angle is zero.
2. Z = 0. If X < 0 and Y >= 0, (X, Y) = (Y, -X) and Z = 16384. If X < 0 and
   Y < 0, (X, Y) = (-Y, X) and Z = -16384.
3. For i = 0 to 15: if Y >= 0, (X, Y) = (X + (Y >> i), Y - (X >> i)) and
   Z = Z + A(i), else (X, Y) = (X - (Y >> i), Y + (X >> i)) and Z = Z - A(i),
   with both new values computed from the old ones.
   A(i) = round(32768 x atan(2\ :sup:`-i`) / pi).
4. angle = ((Z mod 65536) >> 6) mod 1024, where Z mod 65536 is taken in
   [0, 65536). Halving the angle of a turn in pi/32768 units gives the axis
   angle in units of pi/65536, and the shift by 6 gives pi/1024.

10.2 Flags
----------

Each record carries eight flags. A cluster's flags are the OR of its hits'
flags and of the flags its builder set.

==== ======== =================================================================
Bit  Name     Set when
==== ======== =================================================================
0    L        a hit's time lies in a link-loss interval of its chip
1    R        a hit's time lies in a reference interval
2    S        the cluster was closed early or lost a store entry (section 9.2)
3    T        the cluster holds a late hit
4    C        a hit's time lies in a data-loss interval of its chip
5    M        the cluster holds a hit with a coefficient mismatch
6    O        the pixel count or the cluster energy saturated (a hit energy
              limited in step 6 of section 8 sets no flag)
7    E        the cluster touches the edge of the chip
==== ======== =================================================================

Flag intervals are opened and closed in time, with inclusive bounds. D is
``RELEASE_DELAY`` and J is the join time. A link-loss interval runs from the time of the loss
declaration less D and J to the time of the status word that ends the relock
plus D and J. A data-loss interval runs from the time of a dropped word or hit
less D and J to that time plus D and J. A reference interval covers every chip
from the loss of the reference less D and J to the time the reference flag
clears plus D and J. The flag is set from power-up, and a reference interval
is open whenever it is set. After a reset of clk_proc or a soft reset the
interval is opened again 17 clk_proc cycles after the time copy is valid,
from that time less D and J, and the flag does not clear before that. Each
pair keeps its loss in clk_link from the declaration to the status word that
ends the relock, so a reset of clk_proc alone does not lose it. After such a
reset the link-loss interval of every pair whose loss no status word has yet
ended is opened again six clk_proc cycles after the time copy is valid, from
that time less D and J, and the status word that ends the relock closes it.
This holds as well for a loss declared while clk_proc is held in reset or
before the ordering buffers take interval edges. A status word that comes
before the time copy is valid is not decoded, and the interval then closes
when its pair ends the loss, at most 18 cycles after it opened. The data-loss interval of a dropped
hit is centred on the hit's own time, and that of a dropped word on the time
the word was dropped. A chip's link-loss interval closes when every pair that
opened it has closed. Each chip holds five places for each kind of interval,
and at most four intervals of a kind are current. A new interval takes a
free place. A fifth interval, or one that finds no place free, moves the
newest interval's end to its own end, or leaves it open, and keeps its start.
A closed interval is freed when the end of the last released bucket passes
its end. Intervals are applied to hits as they leave
the ordering buffer, so they reach every hit still held in it. The old
buckets that a flush sends after a jump of time (section 6.2) take the
intervals as they stand at the jump, and an interval opened after the jump
does not flag them. Each interval standing at the jump keeps its place until
the old buckets have been closed past its end, or to the last of them when it
is open, and no new interval takes that place meanwhile. At most four stand
at a jump, so a place is always free for the first interval of the new time. Intervals are
applied per bucket: a hit carries the flag of every interval that overlaps its
64-tick bucket, so one comparison per bucket serves all its hits. This flags
at most one bucket more at each end of an interval than a comparison per hit
would.

A cluster closes only after the marker time passes its last hit by J. The
marker for a bucket leaves D after the bucket ends, and a loss is declared at
most 8 µs after its first error, which D exceeds, so every cluster that a
loss could touch is still open when the interval opens.

In triggered mode an event record carries the L, R and C flags that are open
on any chip when its trigger is taken into the filter. An interval opened
after the record has left is not seen in it, and the clusters of the event
carry their own flags.

10.3 Cluster record
-------------------

A cluster record is 20 bytes, sent as bits 159 down to 0, most significant
byte first. Its layout is given below.

========= ========= ==========================================================
Bits      Field     Meaning
========= ========= ==========================================================
159       type      0
158:156   chip      chip number
155:148   flags     section 10.2
147:137   count     pixel count, saturating at 2,047
136:121   x         centroid column, u8.8 pixels
120:105   y         centroid row, u8.8 pixels
104:81    energy    u18.6 keV
80:45     time      first arrival, u32.4 ticks
44:33     major     u8.4 pixels
32:21     minor     u8.4 pixels
20:11     angle     pi/1024
10:0      event     event number bits [10:0] in triggered mode, else zero
========= ========= ==========================================================

10.4 Event record
-----------------

In triggered mode every accepted trigger gives one event record, sent when
the trigger is taken into the filter. Its layout is given below.

========= ========= ==========================================================
Bits      Field     Meaning
========= ========= ==========================================================
159       type      1
158:156   spare     zero
155:148   flags     L, R, C as in section 10.2, and bit 7 set when the trigger
                    came while busy was asserted
147:116   event     event number, counted from zero after T0
115:80    time      trigger time, u32.4 ticks
79:64     time_hi   tick bits [47:32]
63:0      spare     zero
========= ========= ==========================================================

11. Trigger Filter, Admission and Busy
======================================

11.1 Trigger window
-------------------

A cluster with first arrival f is copied into the event of trigger g when
``0 <= f - (g.time - WINDOW_PRE) < WINDOW_WIDTH``, in fine units. The
defaults are 320 (500 ns) for ``WINDOW_PRE`` and 640 (1 µs) for
``WINDOW_WIDTH``. A cluster in several windows is sent once per event, each
copy with its own event field, in trigger order. The filter keeps 256 triggers.
A trigger that arrives while 256 triggers are held, or while 16 event records
wait for the event builder, is not taken. It gets no event record and no
event number, and is counted in ``TRIGGERS_LOST``. T0 empties the trigger
table, and the first trigger after it is numbered zero.
A trigger leaves the filter when the marker time T that every builder of the
image has processed satisfies T - (window end + 16 x ``TRIGGER_RETAIN``) > 0, with
``TRIGGER_RETAIN`` in ticks (default 16,384, 409.6 µs). A marker time counts
only while it is not ahead of the current time, because the flush after a jump
of time sends the old time's markers (section 6.2). The time copy follows T0
up to 9 clk_proc cycles late, so no trigger leaves in the 31 cycles after T0
or a reset of clk_proc. A closed cluster is matched once the time has
reached its first arrival plus ``WINDOW_PRE``. The filter matches it as it
arrives, and a cluster leaves its builder at least D + J after its first
arrival, so ``WINDOW_PRE`` must be less than 16 x ``RELEASE_DELAY`` +
``JOIN_TIME`` - 165 fine units. Other settings are not supported. The 165
fine units are the trigger latency, at most 37 fine units (57 ns) from the
sampled edge until the filter holds the trigger, and 128 fine units for the
8 ticks by which the time copy can lead the link counter after a reload of
clk_link.
The old time's clusters that a flush sends are matched against the triggers
held when they arrive. A cluster whose first arrival is older than every window still held is
matched against the triggers held and so may miss a retired window. The
``LATE_CLUSTERS`` counter counts clusters whose first arrival precedes the
window start of the oldest trigger held.

11.2 Admission in data-driven mode
----------------------------------

In data-driven mode a cluster is dropped whole, and counted in its chip's
``DROPPED_CLUSTERS``, when the solver input queue (512 clusters) or the output
buffer cannot take it. The output buffer cannot take a cluster while its free
space is less than 21 bytes for every cluster admitted and not yet packed,
plus 79 bytes. The builders never stall in this mode. In triggered mode the filter
stalls the builders instead, and the ordering buffers absorb the backlog.

The solver queue offers its jobs to the two solvers in turn, and records leave
in queue order. Each solver takes a job every 24 clk_proc cycles, and the
second holds a frame end that finds no job for up to six cycles, so the two
take 7.5 M jobs/s at any phase of their frames.

11.3 Busy
---------

Busy is asserted when any ordering buffer holds more than 1,280 hits, or the
output buffer holds more than 24,576 bytes. It is released when every ordering
buffer holds fewer than 1,152 hits and the output buffer fewer than 16,384
bytes. Section 13.4 derives the marks. Triggers that arrive while busy is
asserted still make events, which carry the busy flag, and are counted in
``TRIGGERS_WHILE_BUSY``.

Busy follows the buffer levels after the latency of the receivers and of the
buffers' emission, up to 1.4 µs in simulation, so a trigger that comes that
close to a mark crossing may carry either flag.

12. Ethernet
============

12.1 Frames
-----------

Data leave in UDP datagrams over IPv4, one frame each, to the destination set
in the ``DEST_MAC``, ``DEST_IP`` and ``DEST_PORT`` registers. The UDP
checksum is zero. A data datagram holds a 16-byte header and up to 72 records
(cluster or event records in any mix). A datagram with fewer records is sent
when its first record has waited ``FLUSH_TIME`` (default 10 µs) from its
entry into the output buffer. A reset of clk_proc alone lets the output
buffer finish a datagram whose sending has begun and then empties it. A reset
of clk_tx alone empties it at once. Neither side accepts a record until both
have finished. The data sequence number restarts at zero only with a reset of
clk_proc.

========= ========= ==========================================================
Bytes     Field     Meaning
========= ========= ==========================================================
0-1       magic     0x4D46
2         version   1
3         type      1 data, 2 register reply
4-7       sequence  data: datagram count from zero after reset.
                    Reply: the request's sequence number
8-9       count     records in this datagram
10-11     status    bit 0 busy, bit 1 reference flag, bit 2 triggered mode, as
                    they stand when the datagram is closed
12-15     time_hi   tick bits [47:16] when the datagram was started
========= ========= ==========================================================

A full data frame is 14 + 20 + 8 + 16 + 72 x 20 + 4 = 1,502 bytes with its
FCS, and its IP datagram is 1,484 bytes. Every frame is at most 1,518 bytes
and every IP datagram at most 1,500 bytes.

12.2 Register protocol
----------------------

Register requests arrive as UDP datagrams to the board's IP address and port
``0x4D46``. A request has the 16-byte header with type 16 (request) and
holds ``count`` operations of 8 bytes: an opcode byte (1 read, 2 write), a
24-bit register byte address, and 32 bits of data. The reply has type 2, the request's sequence number, and every operation with
its read data and, in the opcode byte's bit 7, an error bit for an unmapped
address. The reply leaves from the IP address its request was sent to, so a
request that changes ``BOARD_IP`` is answered from the old address. A request
whose magic, version, type or length (16 + 8 x count UDP payload bytes) is
wrong is dropped and counted. An operation with another opcode, an unaligned
address or an address above 0x3FFFF is not executed, and its reply has the
error bit, zero read data for a read and the request's data otherwise. The
receive queue holds one request besides the one in hand, and a request that
finds it full is dropped and counted.

The board keeps the sequence number and reply of the last request it
executed, in the Ethernet domains. A request with that number is answered
with the stored reply and not executed again. A request whose number is
newer, (number - stored) mod 2\ :sup:`32` from 1 to 2\ :sup:`31` - 1, is
executed and its reply stored. Any other request is older, and is dropped
without a reply and counted in ``STALE_REQUESTS``, because a delayed copy of an
old request would otherwise overwrite newer values or repeat a soft reset.
While nothing is stored, every request is executed. The host numbers each new
request one above the last and repeats a request with its own number.

The Ethernet side takes one request at a time and decides between replay and
execution only when clk_proc holds no request. Requests that arrive meanwhile
wait in the receive queue. The stored number and reply are cleared by no
reset of a clock domain, only when the image is configured. clk_proc keeps
each reply until the Ethernet side has taken it. A reset of clk_proc abandons
the request being executed, nothing is stored, and its repeat is executed
against the reset registers. A soft reset acts once, after the first complete
transmission of its stored reply, original or replay. No request is taken
from the time that reply has left until the soft reset ends.

The board answers ARP requests for its own IP address.

13. Derivations
===============

13.1 Pins across the top
------------------------

The requirements place the SRAM across the top, at 3.3 V. The top edge of
the CABGA554 package has 72 bonded pins (32 in bank 0 and 40 in bank 1),
while the SRAM needs 96: 19 address, 72 data, clock and four controls (CE#,
WE#, ADV/LD# and OE#), with byte writes, clock enable, ZZ and mode tied on the
board. The external figure, the board as built, is kept: the 72 data pins take
banks 0 and 1, and the address, clock and controls take the upper banks of the
two sides (7 and 2), also at 3.3 V.

13.2 Line rate in triggered mode
--------------------------------

At peak the chips send 64 Mhits/s. With 1-pixel clusters, 100 kHz triggers
and 1 µs windows, 10 % of the clusters lie in a window, so 6.4 M records/s
would have to leave, against 5.91 M records/s on the line (72 records per
1,522-byte slot on the wire with preamble and gap, at 125 MB/s). The line
therefore carries the full peak in triggered mode only while the mean cluster
size is at least 6.4 / 5.91 = 1.08, rounded to 1.1 pixels. Below that, busy
throttles the triggers and no hit is lost. The requirement to take all pairs
at peak without losing a hit is met, with busy asserted.

13.3 Ordering buffer size
-------------------------

At 8 Mhits/s a chip holds 8 x (136 + 1.6) = 1,101 hits in its ordering
buffer at peak, the release delay plus one bucket. The buffer holds 2,048, so
busy can be raised at 1,280 with 768 entries left (section 13.4).

13.4 Busy marks
---------------

The worst backlog comes in triggered mode when every cluster lies in a window
(a pulsed beam with its trigger). The builders then make 10.7 M clusters/s at
six pixels, the solvers take 7.5 M/s, and each ordering buffer grows by
(10.7 - 7.5) x 6 / 8 = 2.4 hits/µs. After busy rises the windows already
accepted still select clusters for the release delay and one window, 137
µs, plus 1 µs of trigger latency (assumed facility figure), which adds at most
332 hits per buffer. The 768 entries above the mark hold that with a margin of
2.3. The output buffer gains at most (7.5 - 5.91) x 20 = 31.8 bytes/µs in that
time, 4,389 bytes, which the 8,192 bytes above its mark hold.

13.5 Precision of the fixed-point chain
---------------------------------------

The model's precision program runs generated photon clusters and tracks, each
alone, through the fixed-point chain and through a double-precision chain
with the true coefficients. The bar is 99 % of each kind within 0.5 % in
energy and within 1/64 pixel in centroid. The run recorded in the precision
run record, 100,000 of each kind, gave the figures below.

========== ========== ========== ===================================
Kind       Clusters   Within     Outside, cause
========== ========== ========== ===================================
photon     100,000    100.000 %  none
track      100,000    99.740 %   260 cut by a masked or sub-threshold
                                 pixel, so sent as two records
========== ========== ========== ===================================

Of the clusters kept whole, the largest errors were 0.31 % in energy and
0.0042 pixel in centroid, so the arithmetic has a margin of 1.6 in energy and
3.7 in centroid. A track cut by a dead pixel is two clusters by the rule of
section 9, as it is in any clustering by adjacency.

