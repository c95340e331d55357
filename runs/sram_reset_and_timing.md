# SRAM Arbiter and Controller: Reset of clk_proc and clk_sram Timing

## 1. Coefficient read after a reset of clk_proc

The top-level scenario reset_proc failed on the tree of commit 40328c2. The coefficient read that the
register bus makes just after a reset of clk_proc alone returned another address's word, without the error
bit. The testbench log reads as follows.

```
reset of domain 1: coefficient command 3 clk_proc cycles after the release, filler 18 cycles (1/0/0)
coefficient 2a5c3 read 07024d8b40f2753bad, SRAM holds c802e78c78d2a14218
```

The word returned is that of address 1 (line 2 of the scenario's sram.hex), which the host loads back and
reads after training. It is the result of the previous access, left in the register file's coef_result.

Display probes were added to a scratch copy of that tree, in the arbiter and in the top. Times are in ps,
at rising clk_proc edges. The relevant lines are below.

```
T 751094409 TOP domain rst_proc=1
T 751483259 TOP domain rst_proc=0
T 751505479 TOP coef_read=1 coef_write=0 domain_rst=0 arbiter_rst=1
T 751505479 TOP reg_file coef_pending=1 timer=0 done=0
T 751516589 TOP arbiter_rst_proc=0
T 774258759 TOP reg_file coef_pending=0 timer=0 done=0
T 774269869 TOP reg_ack err=0 rdata=00000000 waiting_coef=0 timer=0
T 774492069 TOP reg_ack err=0 rdata=f2753bad waiting_coef=0 timer=0
T 774714269 TOP reg_ack err=0 rdata=024d8b40 waiting_coef=0 timer=0
T 774936469 TOP reg_ack err=0 rdata=00000007 waiting_coef=0 timer=0
```

Two faults combine, and neither is in the arbiter or the controller.

1. The arbiter is released by its own three-stage synchronizer of rst_proc, three clk_proc edges after the
   domain's reset ends. The register file runs on rst_regs, which a domain reset does not assert, and sends
   coef_read as a one-cycle pulse without a handshake. The pulse came at offset 3, at the last edge of the
   arbiter's reset, so the arbiter took no access, as the specification requires of a port in reset. No
   coef_done followed.
2. The register file ended the access by its 2,047-cycle timeout, but answered without the error bit. In
   the cycle that clears coef_pending the timer also wraps from 2,047 to 0, and the reply tests `&coef_timer`
   one cycle later.

Nothing requested before the reset was still in flight. The last SRAM return before it was at 750.1 µs, and
the controller took no command between the reset and 777.0 µs. The epoch, the request and return FIFOs, the
log and the freeze therefore played no part. A read-back word is written to coef_rdata for every returned
read, but the controller returns words in command order, so a word requested before a reset of clk_proc
always lands before the word of a read made after it.

On commit 732ed19 the register file has a request stage ahead of its decode, which puts the command at
offset 4, after the arbiter's reset. The scenario then passes, but an access at offsets 1 to 3 is still lost
and answered with a stale word.

## 2. Fix in the register file and the top

The fix belongs to rtl/top/reg_file.v and rtl/top/mfx_top.v and is not made in this record's commits.

1. The access timer stops at its end, so the reply sees the timeout. In the coefficient access process,
   `coef_timer <= coef_timer + 1'b1;` becomes `if (!(&coef_timer)) coef_timer <= coef_timer + 1'b1;`.
2. A coefficient command waits for the arbiter to leave its reset. The register file gets an input
   coef_blocked, which the top drives from arbiter_rst_proc. A write of COEF_CMD sets a waiting bit and keeps
   its write and read bits, and coef_write or coef_read is raised in the first cycle in which the waiting bit
   is set and coef_blocked is low, which also clears the waiting bit. The timer still starts at the write of
   COEF_CMD, so an arbiter held in reset ends in an error reply.

The arbiter needs no new port for this. Its reset is registered at the output of the synchronizer, so a
command raised in a cycle in which coef_blocked is low is taken at the edge that ends it.

## 3. Return room and controller timing

The routed two-chip image of commit dac1a90 reached 90.0 MHz on clk_sram. Its worst path ran from the
return FIFO level through the command accept into the clock enable of the 72-bit write hold. Commit fca5e10
makes four changes.

1. The controller registers ret_room. The arbiter now keeps CTRL_IN_FLIGHT + 1 entries free, because a
   command taken in cycle k was judged on the level of cycle k - 1. That level misses the commands taken in
   cycles k - 8 to k - 1 and the one taken in k, nine in all, against 8 before.
2. A simulation check in the arbiter counts the commands the controller holds and stops the run when that
   count and the return FIFO level together exceed its 16 entries.
3. The write hold loads in every cycle except the two after a write is taken. Its enable comes from
   stage_valid, stage_write and write_phase alone. Writes are at least four cycles apart, so the cycle that
   takes a write always loads its data.
4. Training compares ret_data, a cycle after capture, in nine byte lanes registered a cycle before they are
   combined. The run length compare is `run_length >= best_length`, equal to the former `run_length + 1 >
   best_length` over its range. The last word of a tap is now judged one cycle before ST_JUDGE, against
   three before.

The check of item 2 was made to fail once. With a 32-entry log (so that the log no longer bounds the
reads in flight), a return drain slowed to every other clk_proc cycle, and the room threshold left at its
former value, the arbiter bench stopped as follows.

```
ERROR 42364000: sram_arbiter has 17 returns committed to a 16-entry return FIFO
```

With the threshold of commit fca5e10 the same altered bench ran to its end without this error. It failed only
its two rate checks, as the halved drain makes it do.

## 4. Runs

The runs below were made with the two files of commit fca5e10. The top-level scenarios and the lint ran in a
clean export of commit 732ed19 with those files, because other units' files were being edited in the working
copy. The unit bench, the timing and the Murphi checks use no file outside this unit, the shared primitives,
the vendor models and the model directory, none of which was edited.

| Run | Command | Result |
|---|---|---|
| Unit bench | `bash tb/unit/sram/run.sh build/sram_fix/unit2` | 7 of 7 passed, 95 of 95 pins in IOLOGIC |
| smoke | `tb/top/run.sh verilator smoke build/sram_fix/top/smoke` | passed, 353 records |
| reset_proc | `tb/top/run.sh verilator reset_proc build/sram_fix/top/reset_proc` | passed, 641 records, command at offset 4 |
| reset_sram | `tb/top/run.sh verilator reset_sram build/sram_fix/top/reset_sram` | passed, 747 records, command at offset 5 |
| reset_link | `tb/top/run.sh verilator reset_link build/sram_fix/top/reset_link` | passed, 217 records, command at offset 5 |
| Lint | `bash flow/lint.sh build/sram_fix/lint_mine` | clean |
| Murphi | `make -C model/murphi check` | both models pass, all 10 planted faults fail |
| Timing, per unit | `bash tb/unit/sram/ooc_timing.sh build/sram_fix/ooc_after2` | every clock met on seeds 1 to 3 |

The Murphi model was not changed. Its room rule, that the controller takes a command only while the return
FIFO can hold every word in flight, is the one the registered flag keeps, and the sram_arbiter model passed
with 9,398,416 states. The reset_proc scenario failed on the tree of commit 40328c2, passed on commit dd718ce
without commit fca5e10 and on commit 732ed19 with it, so it does not test the fix of section 3.

## 5. Figures

Each unit was timed alone with tb/unit/sram/ooc_timing.sh. The controller's input ret_room is a port out of
context, so the arbiter and the controller were also synthesized together, connected as in the top, and
placed with clk_proc at 120 MHz and clk_sram at 167 MHz. The maximum frequencies in MHz are given below for
seeds 1, 2 and 3.

| Check | Clock | Before fca5e10 | After fca5e10 |
|---|---|---|---|
| Controller alone | clk_sram | 200.6, 204.3, 186.9 | 240.5, 228.0, 232.5 |
| Arbiter alone | clk_sram | 266.5, 258.9, 260.6 | 304.2, 249.3, 245.8 |
| Arbiter alone | clk_proc | 132.3, 135.1, 143.4 | 127.2, 125.8, 135.2 |
| Arbiter and controller | clk_sram | 155.3, 155.5, 147.7 (fail) | 188.4, 187.0, 187.2 |
| Arbiter and controller | clk_proc | 132.5, 138.3, 128.8 | 145.4, 138.8, 134.1 |

The arbiter's clk_proc logic did not change, and its spread is that of placement. Resources from yosys and
from nextpnr's packing are given below.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 | Total LUT4s |
|---|---|---|---|---|---|---|---|
| Arbiter, before | 1,085 | 177 | 34 | 1,228 | 4 | 0 | 1,643 |
| Arbiter, after | 1,089 | 177 | 34 | 1,228 | 4 | 0 | 1,647 |
| Controller, before | 274 | 28 | 0 | 604 | 0 | 0 | 330 |
| Controller, after | 271 | 28 | 0 | 617 | 0 | 0 | 327 |

## 6. Worst paths left and runs not made

Every clock of both units meets its out-of-context target on all three seeds. The worst paths that are left
are listed below.

| Clock | Path | Delay | Margin |
|---|---|---|---|
| clk_proc | intake grant and chip state into the 72-bit staged item multiplexer | 7.4 to 8.0 ns | 5 to 13 % over 120 MHz |
| clk_sram | training state decode into the tap and best-length enables and resets | 5.3 ns | 12 % over 167 MHz |
| clk_sram | request FIFO read pointer through its LUT RAM and the accept decision into the training state enables | 5.4 ns | 12 % over 167 MHz |

The routed two-chip image was not placed again, so the 90.0 MHz figure of clk_sram is not yet replaced.
The Icarus four-state run and the other top-level scenarios were not run. The coefficient read at offsets 1
to 3 after a domain reset of clk_proc stays lost until the change of section 2 is made.
