.. ===========================================================================
.. interface.rst
.. Ports, protocols and registers of the readout image
.. ===========================================================================

=================================================
manzanita-fex Readout Image: Interface Datasheet
=================================================

1. Design
=========

The image talks to five groups of parts on the board: the eight pixel chips,
the calibration SRAM, the Ethernet PHY, the facility's timing signals and the
configuration flash. Every behaviour seen at these ports and at the registers
is given here, fully enough to verify from. Formats and rules that are not
specific to a port (hit word, record, datagram, clustering) are in the
functional specification and are referred to by section.

2. Ports
========

2.1 Port list
-------------

All ports of ``mfx_top`` are listed below. Exact pins are in
``constraints/pins.lpf``, which ``flow/pin_plan.py`` writes from the Trellis
database, and in the pin and bank plan.

================== ===== ====== =========== ===== ===============================================
Port               Width Dir    Standard    Bank  Function
================== ===== ====== =========== ===== ===============================================
ref_clk_in         1     in     LVCMOS33    7     facility 40 MHz reference, PLL_LINK input pin
local_osc_in       1     in     LVCMOS33    2     local 25 MHz oscillator, PLL input pin
trigger_in         1     in     LVCMOS33    7     external trigger, sampled at 160 MHz
t0_in              1     in     LVCMOS33    7     T0, rising edge sets time zero
busy_out           1     out    LVCMOS33    7     busy to the trigger system
link_p             16    in     LVDS        6, 3  chip pairs, 2c and 2c+1 from chip c, 100 Ω on die
chip_cmd_p         8     out    LVDS        6, 3  command line per chip
chip_clk_p         8     out    LVDS        6, 3  forwarded 40 MHz per chip
sram_clk           1     out    LVCMOS33    2     SRAM clock
sram_addr          19    out    LVCMOS33    7, 2  SRAM word address
sram_ce_n          1     out    LVCMOS33    7     SRAM chip enable
sram_we_n          1     out    LVCMOS33    7     SRAM write enable
sram_adv_n         1     out    LVCMOS33    7     SRAM advance and load, held low
sram_oe_n          1     out    LVCMOS33    7     SRAM output enable
sram_dq            72    inout  LVCMOS33    0, 1  SRAM data
rgmii_rxc          1     in     LVCMOS33    2     PHY receive clock, 125 MHz, PCLK pin
rgmii_rx_ctl       1     in     LVCMOS33    2     receive control
rgmii_rxd          4     in     LVCMOS33    2     receive data
rgmii_txc          1     out    LVCMOS33    2     transmit clock, 90° behind the data
rgmii_tx_ctl       1     out    LVCMOS33    2     transmit control
rgmii_txd          4     out    LVCMOS33    2     transmit data
phy_mdc            1     out    LVCMOS33    2     management clock, from ``MDIO``
phy_mdio           1     inout  LVCMOS33    2     management data, from ``MDIO``
phy_reset_n        1     out    LVCMOS33    2     PHY reset, from ``MDIO``
flash_cs_n         1     out    LVCMOS33    8     SPI flash select
flash_mosi         1     out    LVCMOS33    8     SPI flash data out
flash_miso         1     in     LVCMOS33    8     SPI flash data in
led                4     out    LVCMOS33    4     PLLs locked, pairs locked, reference flag, busy
================== ===== ====== =========== ===== ===============================================

The SPI flash clock leaves through the configuration clock pin by USRMCLK and
has no port of its own.

2.2 Timing signals
------------------

The trigger and T0 inputs are sampled on every rising clk_link edge. A
trigger takes the time of its first high sample (specification 3.3) and must
be high and low for at least 12.5 ns each. Busy changes on clk_proc and is
asserted and released by the marks of specification 11.3. Busy never drops a
trigger: a trigger that arrives while busy is asserted still makes an event.

3. Chip Links
=============

A chip receives the forwarded 40 MHz clock and its command line, and sends
two pairs of 8b/10b characters. The framing, the hit and status words and the
command frames are in specification sections 4 and 5. The image sends a sync
to every chip after T0, after every reload of the time counter (power-up, a
reset of clk_link, a soft reset and the switch to PLL_LOCAL) and after a
reference return, and a sync follows every relock request frame at once. It sends start and stop when ``CONTROL.RUN`` changes. A relock request
asks for a burst of ``RELOCK_BURST`` characters. A pair locks on 16
consecutive K28.5 at one bit offset, and a pair at sustained peak relocks
within 45 µs of the loss declaration once the line is restored.

Each pair is captured by an IDDRX1F on clk_link behind its own DELAYF, so
skew between pairs is taken out pair by pair and every pair samples on the
one clk_link edge. The budget below marks every figure that is not the
image's own as assumed.

============================================== ================= ===============
Figure                                         Value             Origin
============================================== ================= ===============
Unit interval at 320 Mb/s                      3.125 ns          requirements
DELAYF range, 128 steps                        3.2 ns            assumed FPGA
Chip transmit jitter, peak to peak             0.3 ns            assumed chip
Skew between the pairs of the board            up to 2 ns        assumed board
IDDRX1F setup and hold                         0.3, 0.3 ns       assumed FPGA
============================================== ================= ===============

The eye left for sampling is 3.125 - 0.3 - 0.6 = 2.2 ns, and the sweep of
specification 4.3 puts the sample in its middle. Because the delay range
exceeds one unit interval, every skew can be centred.

4. Calibration SRAM
===================

The assumed part is a 512K x 72 pipelined synchronous SRAM without bus
turnaround cycles, with read data valid tCO after the second rising clock
edge following the address. The SRAM clock leaves inverted through an
ODDRX1F, so it rises half a clk_sram period after the address and controls.
Every address, control, data output, output enable and data input register is
in its IOLOGIC on clk_sram. Read data are captured on the rising clk_sram edge
four edges after the address, behind a DELAYF set by read training.

After configuration, and before any other access, the controller writes
0x55...5 to word 0 and 0xAA...A to word 1, reads them at every DELAYF step
and sets the delay to the middle of the longest passing run. A reset of
clk_sram alone does not repeat the training. The host loads every
coefficient word afterwards, words 0 and 1 included. Two idle cycles go
before and after every write. Writes come only from the register port. Write
data are driven two rising edges after the write address, as read data return.

The SRAM timing budget, with every figure marked assumed, is given below.

============================================= ============== ==============
Figure                                        Value          Origin
============================================= ============== ==============
SRAM clock to data                            3.2 ns max     assumed part
SRAM output hold                              1.0 ns min     assumed part
SRAM setup and hold                           1.4, 0.4 ns    assumed part
Board trace, each way                         0.5 ns         assumed board
FPGA output register to pad                   2.5 to 4.5 ns  assumed FPGA
FPGA pad to input register at tap 0           0.6 to 1.2 ns  assumed FPGA
Input register setup and hold                 0.3, 0.3 ns    assumed FPGA
DELAYF step                                   25 ps          assumed FPGA
============================================= ============== ==============

At the SRAM the address and controls have 2.1 ns of setup slack and 3.1 ns of
hold slack. At the input register, with d the added delay, the setup slack is
1.5 ns - d and the hold slack 0.5 ns + d, so d may lie from 0 to 1.5 ns. The
default of 20 taps (0.5 ns) leaves 1.0 ns on each side, and training trims it.

5. Ethernet
===========

5.1 Frames
----------

The port runs at 1000 Mb/s only. Data datagrams, register replies and ARP
replies share the transmitter, with replies first. Frame and datagram
layouts are in specification 12. Every frame is at most 1,518 bytes and every
IP datagram at most 1,500 bytes. The UDP checksum of every datagram sent is
zero.

Every received frame is counted in counter 263, and every dropped frame in
exactly one of counters 264 to 266. A frame with a bad FCS is counted in 264.
Counter 265 takes a frame that is shorter than 64 or longer than 1,518 bytes,
carries a receive error or a broken preamble, or is sent to another
destination MAC address (other than broadcast), and a frame that is neither
an ARP request for the board's IP address nor an IPv4 datagram to it. An IPv4
datagram to the board's address is counted in 266 when its header is bad, it
is a fragment, it is longer than its frame, or it is not UDP to port
0x4D46.

5.2 RGMII timing
----------------

Transmit data and TX_CTL leave from ODDRX1F registers on clk_tx, and TXC from
an ODDRX1F on clk_txc, 90° (2 ns) later, so the PHY must have its own
transmit delay switched off. The receive side expects a PHY with its receive
clock delay on, and captures RXD and RX_CTL in IDDRX1F registers clocked by
RXC through its PCLK pin, after a fixed DELAYF input delay of 84 taps on each
data pin. The budget below marks every figure that is not the image's own as
assumed.

============================================== ================= ===============
Figure                                         Value             Origin
============================================== ================= ===============
Half period at 125 MHz                         4.0 ns            RGMII
TXC shift against TXD                          2.0 ns            PLL setting
Skew between ODDRX1F outputs of one bank       0.3 ns            assumed FPGA
Board trace mismatch, each direction           0.1 ns            assumed board
PHY setup and hold at its inputs               1.0, 0.8 ns       assumed PHY
PHY RXD valid before and after RXC at its pins 1.2, 1.2 ns       assumed PHY
RXC pin to IDDRX1F clock, insertion            2.5 to 3.5 ns     assumed FPGA
RXD pin to IDDRX1F data, without the delay     0.6 to 1.2 ns     assumed FPGA
Input delay of 84 taps at 25 ps                2.1 ns            assumed FPGA
IDDRX1F setup and hold                         0.3, 0.3 ns       assumed FPGA
============================================== ================= ===============

At the PHY the transmit setup slack is 2.0 - 0.3 - 0.1 - 1.0 = 0.6 ns and the
hold slack 2.0 - 0.3 - 0.1 - 0.8 = 0.8 ns. Without a delay the clock would
reach the receive registers 1.3 to 2.9 ns after the data, a hold slack of
1.2 - 2.9 - 0.3 = -2.0 ns. With the 2.1 ns delay the data reach the registers
2.7 to 3.3 ns after the pins and the clock 2.5 to 3.5 ns, so the setup slack
is 2.5 - (3.3 - 1.2) - 0.3 = 0.1 ns and the hold slack
(2.7 + 1.2) - 3.5 - 0.3 = 0.1 ns. The delay can be set with the
``RX_DELAY_TAPS`` parameter of the receive block once the board's insertion
delay and tap size are measured. The testbenches put 3 ns of insertion on RXC.

5.3 Register protocol
---------------------

A request is one UDP datagram to the board's IP address and port 0x4D46,
with the 16-byte header of specification 12.1 (type 16) and ``count``
operations of 8 bytes. Each operation holds an opcode byte (1 read, 2 write),
a 24-bit byte address and 32 bits of data, most significant byte first. The
reply, type 2, is sent to the source address and port of the request. It has
the request's sequence number and every operation in order, with the read
data filled in and bit 7 of the opcode byte set for an unmapped address.

The operations of one request are executed in order on the register bus, and
each completes before the next begins. A request whose sequence number equals
that of the last executed request is answered with the stored reply and not
executed again. An older request is dropped without a reply and counted
(specification 12.2). The sequence number and reply are held in the Ethernet
domains, so they survive a soft reset and a reset of any other domain.

6. Registers
============

6.1 Configuration and status
----------------------------

The configuration registers are listed below. Byte addresses are given; every
register is 32 bits wide. Configuration is meant to be written while
``CONTROL.RUN`` is clear.

======== ================= ====== ========== ==========================================================
Address  Name              Access Reset      Meaning
======== ================= ====== ========== ==========================================================
0x0000   ID                R      0x4D464558 image identifier
0x0004   VERSION           R      0x00010000 image version
0x0008   CONTROL           RW     0          bit 0 RUN, bit 1 T0_SOFT (write 1), bit 2 SOFT_RESET
                                             (write 1)
0x000C   STATUS            R      -          section 6.2
0x0010   MODE              RW     0          0 data-driven, 1 triggered
0x0014   RELEASE_DELAY     RW     5440       ticks
0x0018   JOIN_TIME         RW     128        fine units
0x001C   WINDOW_PRE        RW     320        fine units, less than 16 x RELEASE_DELAY + JOIN_TIME - 165
                                             (specification 11.1)
0x0020   WINDOW_WIDTH      RW     640        fine units
0x0024   TRIGGER_RETAIN    RW     16384      ticks
0x0028   FLUSH_TIME        RW     1250       clk_tx cycles
0x002C   RELOCK_BURST      RW     1024       characters
0x0030   REF_STABLE        RW     10000      µs
0x0034   BUSY_ORDER_HIGH   RW     1280       hits
0x0038   BUSY_ORDER_LOW    RW     1152       hits
0x003C   BUSY_OUT_HIGH     RW     24576      bytes
0x0040   BUSY_OUT_LOW      RW     16384      bytes
0x0044   RESET_DOMAINS     W      0          bit 0 clk_link, bit 1 clk_proc, bit 2 clk_sram (write 1)
0x0048   MDIO              RW     0x200      bit 0 MDC, bit 1 MDIO out, bit 2 MDIO drive, bit 8 MDIO in,
                                             bit 9 PHY reset released
0x0060   THRESHOLD0 to 7   RW     512        one per chip, u12.8 keV, at 0x0060 + 4c
0x0080   TIME_LO           R      -          tick bits 31:0
0x0084   TIME_HI           R      -          tick bits 47:32
0x0100   BOARD_MAC_HI      RW     0x0200     MAC bytes 0 and 1
0x0104   BOARD_MAC_LO      RW     0x4D460001 MAC bytes 2 to 5
0x0108   BOARD_IP          RW     0xC0A80110 board IPv4 address
0x010C   DEST_MAC_HI       RW     0xFFFF     data destination MAC bytes 0 and 1
0x0110   DEST_MAC_LO       RW     0xFFFFFFFF data destination MAC bytes 2 to 5
0x0114   DEST_IP           RW     0xC0A801FF data destination IPv4 address
0x0118   DEST_PORT         RW     0x4D47     data destination UDP port
0x011C   DATA_PORT         RW     0x4D47     data source UDP port
======== ================= ====== ========== ==========================================================

Other addresses below 0x1000 are unmapped.

6.2 Status
----------

The bits of ``STATUS`` are given below.

======== ================================================================
Bits     Meaning
======== ================================================================
0        busy
1        reference flag
2        clk_link runs from PLL_LINK
3        PLL_LOCAL, PLL_SYS and PLL_MEM locked
4        SRAM read training done
5        SRAM read training found no passing delay
12:6     SRAM read delay, DELAYF taps
14       a counter pre-count saturated since the last reset
31:16    pair locked, one bit per pair
======== ================================================================

6.3 Counters
------------

Counters are read only, 32 bits, and wrap. A counter at index n is at byte
address 0x1000 + 4n, and addresses from 0x1000 + 4 x 320 to 0x1FFF are
unmapped. Counter reads are taken at least 16 clk_proc cycles apart, and a
read that comes sooner waits. A read returns the count of events up to at
most 85 clk_proc cycles before the read, so a counter read while it counts
gives a value between its count at that earlier cycle and its count at the
read. Every count starts from zero at a reset of the register file. A write
to a counter is refused with the error bit. The index map is given below.

============ ===================================================================
Index        Counter
============ ===================================================================
8p + 0       hits decoded on pair p
8p + 1       code and disparity errors on pair p
8p + 2       framing errors on pair p
8p + 3       CRC and kind errors on pair p
8p + 4       losses of pair p
8p + 5       relocks of pair p
8p + 6       words dropped by pair p's decoder
8p + 7       hits dropped at pair p's full output queue
128 + 16c    hits into chip c's ordering buffer
129 + 16c    late hits of chip c
130 + 16c    hits of chip c dropped at a full ordering buffer
131 + 16c    time markers of chip c
132 + 16c    hits of chip c dropped by the mask
133 + 16c    hits of chip c below the threshold
134 + 16c    coefficient mismatches of chip c
136 + 16c    clusters closed by chip c's builder
137 + 16c    early closes of chip c
138 + 16c    merges of chip c
139 + 16c    store entries of chip c overwritten
140 + 16c    clusters of chip c dropped by admission
256          triggers, taken or lost
257          triggers while busy
258          triggers lost
259          late clusters
260          clusters into the filter
261          records sent
262          data datagrams sent
263          frames received, dropped ones included
264          frames received with a bad FCS
265          frames dropped for framing, address or EtherType (section 5.1)
266          IPv4 datagrams to the board's address dropped (section 5.1)
267          ARP requests for the board's address
268          register requests dropped at a full receive queue
269          register requests with a wrong magic, version, type or length
270          register requests executed
271          register requests answered from the stored reply
272          frames sent
273          data datagrams cut short
274          rises of the reference flag (a reference loss or a clk_link reset)
275          tag or epoch mismatches of returned SRAM words
276          SRAM hit reads issued by the arbiter, re-issues and reads lost in a
             clk_sram reset included
277          SRAM read training failures
278          register requests dropped as older than the stored one
============ ===================================================================

6.4 Coefficient access
----------------------

Coefficient words are read and written through the registers below.

======== ============ ====== ========================================================
Address  Name         Access Meaning
======== ============ ====== ========================================================
0x2000   COEF_ADDR    RW     word address {chip, row, col}
0x2004   COEF_DATA0   RW     word bits 31:0
0x2008   COEF_DATA1   RW     word bits 63:32
0x200C   COEF_DATA2   RW     word bits 71:64
0x2010   COEF_CMD     W      bit 0 write, bit 1 read
0x2014   COEF_BUSY    R      bit 0 an access is open
======== ============ ====== ========================================================

``COEF_DATA0`` to ``COEF_DATA2`` hold one word. A write command writes it to
the SRAM, and a completed read command loads it from the SRAM, so a word can
be read, changed and written back. A write to ``COEF_CMD`` is acknowledged on
the register bus only when the SRAM access has completed, so its reply leaves
after the word is in the SRAM. A command written while the SRAM arbiter is in
reset, including the cycles after a reset of clk_proc in which the arbiter is
still being released, is held and carried out when that reset ends. An access
that has not completed 2,047 clk_proc cycles after its command was written is
answered with the error bit, and a later completion is ignored. Addresses
from 0x2018 to 0x2FFF are unmapped.

6.5 Flash
---------

The flash registers at byte address 0x3000 are given in section 8.

7. Requests That Meet
=====================

Where two requests can meet on one address or resource, the outcome is given
below, or it is stated that the order is free.

=========================================== =============================================================
Case                                        Outcome
=========================================== =============================================================
Hit read and coefficient write of one pixel Every hit read first issued after the write's acknowledgement
                                            has reached clk_proc sees the new word. The register bus
                                            answers the write only then, so every hit of that pixel
                                            whose read is issued after the reply leaves sees the new
                                            word. A hit read issued while the write is in flight may see
                                            either word, because a clk_sram reset can drop the write and
                                            issue it again after the read.
Counter read while it counts                The value lies between the count 85 cycles before the read
                                            and the count at the read (section 6.3).
Two register requests in flight             Executed one at a time in arrival order. A request that
                                            arrives while one is executing waits in the receive queue,
                                            and is dropped and counted when the queue is full.
Repeated request                            Answered from the stored reply without execution, when its
                                            sequence number equals the last executed one. An older
                                            sequence number is dropped without a reply and counted.
Soft reset request                          Takes effect after its reply has left the MAC. It resets
                                            clk_link, clk_proc and clk_sram and the register file, not
                                            the Ethernet domains, so its repetition is answered from
                                            the stored reply and does not reset again.
Domain reset request                        The named domains are held in reset for 32 clk_proc cycles
                                            from the cycle the write is executed, and the reply follows.
                                            No port takes a transfer while the logic behind it is in
                                            reset.
Flash program or erase outside 2 to 4 MB    Refused with the refusal status bit, and the flash is not
                                            touched.
Flash command while one is running          The new command is refused with the busy status bit.
=========================================== =============================================================

8. Flash
========

The SPI flash holds a protected fallback image in its first 2 MB and the
production image in the second. Erase and program are refused outside byte
addresses 0x200000 to 0x3FFFFF, so the fallback image cannot be touched from
the register bus, also not through the address wrap of a 32 Mbit part. The
SPI clock is clk_proc / 4 (22.5 MHz) through USRMCLK. The registers are
listed below.

======== ============== ====== ====== ===============================================================
Address  Name           Width  Access Meaning
======== ============== ====== ====== ===============================================================
0x3000   FLASH_COMMAND  3      W      1 read ID (9Fh), 2 read status (05h), 3 write enable (06h),
                                      4 64 KB sector erase (D8h), 5 page program from the buffer
                                      (02h), 6 read 256 bytes into the buffer (03h); 0 and 7 ignored
0x3004   FLASH_ADDRESS  24     RW     byte address, taken when a command starts
0x3008   FLASH_STATUS   16     R      bit 0 busy, bit 1 last erase or program refused, bit 2 last
                                      command dropped while busy, bits 15:8 the part's status byte
0x300C   FLASH_ID       24     R      JEDEC ID from the last read ID
0x3100   FLASH_BUFFER   64x32  RW     page bytes 4n to 4n+3 in word n, byte 4n in bits 31:24; reads
                                      return 0 and writes are ignored while busy
======== ============== ====== ====== ===============================================================

Other offsets in the block read zero and are acknowledged.
