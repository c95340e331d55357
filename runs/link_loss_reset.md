# Link-Loss Intervals across a Reset of clk_proc, and Checks before Reset

## 1. Cause

A pair runs in clk_link and sends its loss event once, through its character FIFO, when it
declares the loss. The hit decoder in clk_proc kept the pairs with an open link-loss interval in a
register that the clk_proc reset clears, and the FIFO empties on either reset. A pair that stayed
lost through a reset of clk_proc alone sent nothing again, and the status word that later ended
its relock closed nothing, so no interval covered the chip after the reset. The open bits that
mfx_top keeps per pair for the event records follow the decoder's edges and were lost the same
way. A loss declared while clk_proc was held in reset was lost in the FIFO.

The trigger filter checks in simulation that the job it offers matches the queue entry. That check
ran from time zero, before any reset had acted, and fired at power-up from random initial values.
The SRAM model's timing check and the PHY model's frame check did the same.

## 2. Fix

Each pair keeps a loss level in clk_link. It is raised with every loss event that opens an
interval and dropped by the status word that ends the relock, judged by the decoder's own rule
(eight characters from a mark, none bad or K, kind 10, CRC-8 of the first seven bytes equal to the
eighth). The level crosses to clk_proc through two flops. In the cycle the decoder sends the
interval edges held over a reset (six cycles after the time copy is valid), it opens the interval
of every pair whose level is high. A status word that reaches the decoder before the time copy is
valid is not decoded. The level then falls at most 18 cycles after the reopen, so an interval
opened by the level alone also closes when the level falls within 31 cycles. A later fall is
left to the status word, because a reset of clk_link drops the level of a pair that is still lost.

The filter's check judges from the first reset of its clock on and not while that reset is
asserted, as the SRAM arbiter's return room check does. The SRAM and PHY models judge only once the
top bench has seen their domain's reset.

With the checks held off, 5 of 40 power-ups still did not bring the image up. In Verilator a reset
that is high from time zero acts only at the first clock edge, and the registers behind it read
random values until then. The register protocol's delivery handshake read as started at the first
clk_tx edge and wrote a random sequence number into the replay store, which no reset clears, so
every request was judged stale. The SRAM controller's state read as training finished, and the
training result, which no reset clears, recorded a failure. In simulation the synchronizers, the
handshakes and the SRAM controller's state now start at their reset values, which is where
configuration leaves them on the device. The values are hidden from synthesis, and the two-chip
netlist is the same in every cell and connection.

## 3. Runs

The two top scenarios put pair 0 of chip 0 on a broken line (3,200 invalid characters) with the
chip ignoring relock requests, and reset clk_proc alone while the pair is lost
(`reset_proc_link_lost`) or declare the loss 192 ns into that reset (`reset_proc_loss_in_reset`).
Chip 0 sends four hits before the reset and eight after it, and chip 1 three.

| Case | Commit | Chip 0 before the reset with L | Chip 0 after the reset with L | Chip 1 with L | After status word + D + J + 5 µs with L |
|---|---|---|---|---|---|
| `reset_proc_link_lost` | f4f2f4c | 4 of 4 | 0 of 8 | 0 of 3 | 0 of 24 |
| `reset_proc_link_lost` | 59f7f15 | 4 of 4 | 8 of 8 | 0 of 3 | 0 of 24 |
| `reset_proc_loss_in_reset` | f4f2f4c | 0 of 4 | 0 of 8 | 0 of 3 | 0 of 23 |
| `reset_proc_loss_in_reset` | 59f7f15 | 0 of 4 | 8 of 8 | 0 of 3 | 0 of 23 |

At f4f2f4c the first case reported no interval close after the reset, so the 30 records of chip 0
outside the reset window also differed from the model's in L. The unit bench of the decoder gained
the reopen, the close by the status word, the close by the falling level inside and after its
window, and the reset with nothing owed. Each was seen to fail with the matching part of the mend
removed (7, 3 and 1 failures). The lane bench watches that each pair's level and the decoder's
interval agree within 32 cycles, and caught a level dropped at the relock instead of the status
word.

The top bench binary was run for 20 µs from random initial values on seeds 1 to 200:

| Tree | Runs with a check fired before reset |
|---|---|
| f4f2f4c | 84 (32 filter entry copy, 41 SRAM model hold at time zero, 11 PHY model bad frame at 53 to 61 ns) |
| filter check held off alone | 53 (SRAM and PHY models) |
| 56b671d | 0 |

The scenario `powerup` was run on seeds 1 to 40 with the checks held off, before and after the
power-up values.

| Tree | Seeds that bring the image up | Failures |
|---|---|---|
| checks held off | 35 of 40 | 1, 6, 11: no register reply to the time limit; 10, 21: STATUS ffff053c, SRAM training failed |
| 54b8ebd | 40 of 40 | none, STATUS ffff1f1c and 137 records equal to the model's on every seed |

The check `top-powerup` runs the scenario on seeds 1, 3, 10, 12, 25 and 49. At f4f2f4c seeds 12,
25 and 49 stop at 47,299 ps on the filter's check, and seed 3 passes. Seeds 1 and 10 fail with the
checks held off and pass with the power-up values.

The link group of two chips out of context, seeds 1 to 3, follows.

| Tree | clk_link, MHz (213) | clk_proc, MHz (120) | LUT4 | FF |
|---|---|---|---|---|
| f4f2f4c | 231.05 / 230.95 / 209.82 | 168.29 / 170.59 / 167.70 | 1,120 | 1,376 |
| 59f7f15 | 254.39 / 239.98 / 237.25 | 154.34 / 149.79 / 161.73 | 1,270 | 1,482 |

The clock-crossing check on the routed two-chip image finds four new groups, the pair levels
into their two-flop synchronizers, routed in 1.15 to 1.23 ns.

## 4. Not Run

No triggered case covers the event records after such a reset. The trigger filter restarts its
event number after a clk_proc reset and the model does not, so the bench compares no event record
around a reset.
