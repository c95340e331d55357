.. ===========================================================================
.. clock_reset_plan.rst
.. Clocks, resets and clock crossings of the readout image
.. ===========================================================================

=================================================
manzanita-fex Readout Image: Clock and Reset Plan
=================================================

1. Clocks
=========

The image has six clock domains. Four PLLs make five of them, and the PHY's
receive clock is the sixth. The processing, SRAM and Ethernet clocks come from
the local oscillator only, so they never stop when the facility reference is
lost. The domains are listed below with their sources and constraints.

============ ========= =========================== ========================= ==================
Domain       Frequency Source                      Constraint                Global
============ ========= =========================== ========================= ==================
clk_link     160 MHz   DCSC of PLL_LINK, PLL_LOCAL ``FREQUENCY NET``         DCSC output
clk_proc     90 MHz    PLL_SYS                     derived                   PLL output
clk_sram     125 MHz   PLL_MEM CLKOP               derived                   PLL output
clk_tx       125 MHz   PLL_MEM CLKOS               derived                   PLL output
clk_txc      125 MHz   PLL_MEM CLKOS2, 90°         derived                   forwarded only
clk_rx       125 MHz   PHY RXC on PCLK pin N21     ``FREQUENCY PORT``        pin input
============ ========= =========================== ========================= ==================

The PLL settings are those of the specification, section 2.1. clk_sram and
clk_tx come from one VCO and have a fixed phase, but no path between them
relies on it: every transfer between them goes through a synchronizer like
any other crossing.

2. Link Clock Selection
=======================

The reference monitor in clk_proc counts reference edges in windows of
100 µs and takes PLL_LINK's lock into account. On a loss the sequence below
runs, one step after another, in clk_proc.

1. The whole clk_link domain is put into reset.
2. Eight cycles later the DCSC is switched to PLL_LOCAL in its immediate mode.
3. Sixteen cycles later the clk_link reset is released. The time counter
   reloads from its clk_proc copy through a handshake and adds the handshake
   delay, and every chip receives a sync, since the forwarded clock stopped
   while the domain was in reset.

The return waits for the reference to stay inside its window for
``REF_STABLE``. The DCSC then goes back to PLL_LINK in its glitchless mode,
the time base aligns its phase count to the sampled reference, between
command frames, and every chip receives a sync. The reference flag clears once
every pair has relocked, and not before 4 µs after the return, so that the
chips have their sync first.

3. Resets
=========

3.1 Sources
-----------

Every domain has its own reset, asserted asynchronously and released
synchronously. The sources of each are given below.

============ ==========================================================================
Reset        Asserted by
============ ==========================================================================
rst_link     PLLs not locked, soft reset, ``RESET_DOMAINS`` bit 0, link clock switch
rst_proc     PLLs not locked, soft reset, ``RESET_DOMAINS`` bit 1
rst_sram     PLLs not locked, soft reset, ``RESET_DOMAINS`` bit 2
rst_tx       PLLs not locked
rst_rx       PLLs not locked
rst_regs     PLLs not locked, soft reset
============ ==========================================================================

Each unit instance releases from its own three-stage synchronizer fed by its
domain's reset, so that a reset net spans one unit. All units of a domain are
released in the same cycle, except the ordering buffers, which are held until
the time copy in clk_proc is valid again, a few cycles later. A reset of
clk_proc is held at least 32 cycles (64 for a soft reset), and the ordering
buffers clear their list state in its first 19 cycles, so that they need no
sweep after it. The synchronizer's register carries the ``keep``
attribute, because synthesis would otherwise merge the identical copies into one
net across the die, and the fan-out check after packing fails on any net other
than a clock with more than 1,100 sinks. In clk_rx the MAC and UDP receivers
share one such synchronizer and the other receive units another.

Configuration leaves every flip-flop at its reset value, or at zero when it
has none, before any reset is released. A register kept over a domain reset
(the replay store, the SRAM training result) therefore starts cleared, and the
logic that could write it sees idle handshakes and an idle SRAM controller.
The simulation models start the synchronizers, the handshakes and the SRAM
controller state at these values, and every simulation check of the design
judges from the first reset of its clock on.

3.2 A reset of one domain alone
-------------------------------

The effect of a reset of each domain alone is given below. No port accepts a
transfer while the logic behind it is in reset, and every dual-clock FIFO
empties on both sides when either side is reset.

============ =====================================================================================
Reset        Effect
============ =====================================================================================
clk_link     Every pair sweeps its delay again as at start-up, asking its chip for a sweep
             burst when it finds no clean step. The forwarded clock stops while the domain is
             in reset. The time counter reloads from its clk_proc copy within one tick, and
             every chip receives a sync. Characters
             and triggers in the crossing FIFOs are lost, and the loss intervals flag the records
             concerned. Triggers that arrive while the domain is in reset are lost.
clk_proc     Every hit, item, cluster and record in clk_proc is lost. The SRAM epoch advances, so
             words returned for the old epoch are discarded and counted. The decoders resume at
             the next marked hit boundary, and the ordering buffers take hits from the first
             cycle after every reset, whatever they were doing when it came. The register file
             keeps its configuration. While
             the reference flag is set, the reference interval is opened again once the
             time copy is valid. Every pair whose loss no status word has yet ended,
             one declared during the reset included, has its link-loss interval opened
             again six cycles after the time copy is valid, from the loss level that
             the pair keeps in clk_link.
clk_sram     Reads in flight are lost, and the arbiter issues again every pending read that was
             issued. A coefficient write in flight is written again. Read training is not
             repeated.
clk_tx       The output buffer empties at once, the datagram being sent is cut, and the
             replay store keeps its number and reply.
clk_rx       The frame being received is lost. The replay store keeps its number and reply.
============ =====================================================================================

4. Clock Crossings
==================

Every crossing of the image is listed below with its synchronizer. A single
bit enters another clock only through the first stage of ``mfx_sync``,
``mfx_pulse_sync`` or ``mfx_reset_sync``, and a reset is asserted
asynchronously into the stages of a synchronizer and released through them.
A multi-bit value crosses only through a Gray-coded FIFO pointer, a
dual-clock RAM that is read after its pointer or tag has crossed, or as a
quasi-static or held value that is sampled after a synchronized flag.

The routed delay of every crossing into a Gray pointer synchronizer or a
multi-bit two-flop synchronizer, and into a register that captures a
handshake, quasi-static or held value, is at most one period of the faster
of its two clocks. This is 6.25 ns for crossings with clk_link and 8 ns for
crossings between clk_proc and the 125 MHz clocks. The bound keeps a Gray
count Gray at the destination, and it lets every bit of a held value settle
well before the two-flop flag that releases its capture.

``flow/check_crossings.py`` checks both rules on the routed image. It
follows every connection between two clocks in the synthesized netlist
through any logic, and fails on one that ends neither in a synchronizer's
first stage nor in a register of a row below. It takes the routed delays
from the nextpnr report written with ``--detailed-timing-report`` and fails
when a bounded crossing has no routed delay or exceeds its bound. The delay
used is the latest arrival at the destination pin over every launching
clock, so it bounds the crossing's own delay from above.

==================================== ================== ================== ==================================
Crossing                             From               To                 Synchronizer
==================================== ================== ================== ==================================
pair characters                      clk_link           clk_proc           dual-clock FIFO, Gray pointers
link events, loss and relock         clk_link           clk_proc           toggle and two flops
pair losses not yet ended            clk_link           clk_proc           two flops
time counter copy                    clk_link           clk_proc           Gray low bits, window on high bits
triggers                             clk_link           clk_proc           dual-clock FIFO
time counter reload                  clk_proc           clk_link           four-phase handshake
RUN, RELOCK_BURST                    clk_proc           clk_link           two flops, quasi-static
T0_SOFT                              clk_proc           clk_link           toggle and two flops
link clock on PLL_LINK               clk_proc           clk_link           two flops
lanes locked, phase aligned          clk_link           clk_proc           two flops
SRAM requests                        clk_proc           clk_sram           dual-clock FIFO
SRAM return tags                     clk_sram           clk_proc           dual-clock FIFO
SRAM return words                    clk_sram           clk_proc           dual-clock block RAM, read after
                                                                           its tag has crossed
coefficient read-back word           clk_sram           clk_proc           held, sampled at the access's end
coefficient write data               clk_proc           clk_sram           held until its tag returns
SRAM reset end                       clk_sram           clk_proc           toggle and two flops
datagrams                            clk_proc           clk_tx             dual-clock FIFO and length FIFO
flush time tick                      clk_tx             clk_proc           toggle every four cycles, two flops
datagram status, time_hi             clk_proc           clk_tx             quasi-static with valid toggle
addresses and ports                  clk_proc           clk_tx, clk_rx     quasi-static with valid toggle
register requests                    clk_rx             clk_proc           dual-clock block RAM, read after
                                                                           the request handshake
request header                       clk_rx             clk_tx             held during the request handshake
request half                         clk_tx             clk_proc           held, read when the execution
                                                                           starts
register replies                     clk_proc           clk_tx             dual-clock block RAM and fields
                                                                           held during the delivery handshake
reply half                           clk_tx             clk_proc           held, read when a reply starts
ARP reply addresses                  clk_rx             clk_tx             held during the ARP handshake
Ethernet counter events              clk_rx, clk_tx     clk_proc           toggle and two flops
soft reset                           clk_tx             clk_proc           toggle and two flops
status word                          clk_link, clk_sram clk_proc           two flops
training failure count               clk_sram           clk_proc           toggle and two flops
reference input                      pin                clk_proc, clk_link two flops
trigger, T0                          pin                clk_link           two flops
PHY management input                 pin                clk_proc           read by the host, no timing
flash data input                     pin                clk_proc           sampled in clk_proc, which makes
                                                                           the flash clock
PLL locks                            PLL                every domain       reset synchronizers, two flops
domain resets, FIFO flushes          any                any                reset synchronizers
==================================== ================== ================== ==================================
