# Area of the Register File

## 1. Cause

The full-size image places but does not route, with 88 % of TRELLIS_COMB in use. The register
file took 4,680 logic cells out of context, in three heavy parts. The threshold write
`thresholds[offset[2:0]*20 +: 20]` was built as a multiplication in a MULT18X18D followed by a
carry chain and a shifter of about 380 LUT4, and it was the worst path of the unit. The
configuration read multiplexer took about 830 LUT4. The fold of the pre-counts into the totals
took about 1,600 LUT4, because each of the 1,624 pre-count bits is read through a 32:1 selection
per bank, and one of its chains was among the most overused nets of the routing runs. The four
banks of totals also carried yosys's collision logic (39 LUT4 and 73 flip-flops each) and a
32-bit clear multiplexer each.

## 2. Change

The thresholds are written by an index compare, which removes the MULT18X18D and the shifter.

Configuration registers of up to 20 bits, and the low 20 bits of the MAC and IP words, are read
back from a copy in LUT RAM (32 slots of 20 bits, ten DPR16X4) written together with the
register. A flag per slot, cleared by reset, selects the reset value for a slot not yet
written, and one set of reset constants serves the flip-flops and the copy. The read
multiplexer keeps the live values (STATUS, TIME, MDIO input), the one-bit fields, TRIGGER_RETAIN
and the upper 12 bits of the MAC and IP words. The shadow slot is found from the bridge's
address on the way into the request stage, so the LUT RAM is read straight from a register.

The totals are declared free of read and write collisions, which removes yosys's collision
logic. A host read of the row being written waits one cycle instead, because the block RAM
gives no defined word when one port reads what the other writes. The clear of the first sweep
and the zero of a host read of a row not yet cleared are made by the block RAM's read reset, and
a host read zeroes the other three banks the same way, so the counter word is the OR of the four
outputs. Bus timing is otherwise unchanged: configuration reads answer one cycle after the
request and counter reads two.

## 3. Result

reg_file was synthesized alone with the parameters of the image's instance (the live-counter map
of 16 pairs and 8 chips) and packed, and placed and routed at 120 MHz on seeds 1 to 3 side by
side. The commands, run from `build/regs_round3`, were as follows.

```
yosys -p "read_verilog reg_file.v; chparam -set LIVE 320'h00000000007fffff1f7f1f7f1f7f1f7f1f7f1f7f1f7f1f7fffffffffffffffffffffffffffffffff reg_file; synth_ecp5 -nowidelut -top reg_file -json rf.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only --json rf.json --log pack.log
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --json rf.json --freq 120 --seed N
```

Logic cells are the packer's "Total LUT4s" line, which counts two cells per CCU2C and six per
DPR16X4. The table gives the unit at commit 801352a, after each of the two commits, and the
lane design of section 5, which was not committed.

| Figure                      | 801352a            | f8c7bfd            | 18d06ad             | lanes (section 5)     |
|-----------------------------|--------------------|--------------------|---------------------|-----------------------|
| logic cells (Total LUT4s)   | 4,680              | 4,298              | 3,935               | 2,313                 |
| TRELLIS_COMB                | 4,826              | 4,440              | 4,081               | 2,359                 |
| LUT4 (yosys)                | 4,286              | 3,912              | 3,483               | 1,841                 |
| CCU2C (yosys)               | 197                | 193                | 196                 | 92                    |
| DPR16X4 (yosys)             | 0                  | 0                  | 10                  | 48                    |
| flip-flops                  | 2,740              | 2,740              | 2,510               | 1,249                 |
| DP16KD                      | 4                  | 4                  | 4                   | 4                     |
| MULT18X18D                  | 1                  | 0                  | 0                   | 0                     |
| Fmax at 120 MHz, seeds 1-3  | 88.2 / 92.9 / 89.6 | 92.1 / 90.5 / 95.9 | 97.9 / 95.8 / 101.7 | 128.4 / 133.6 / 130.2 |

The committed unit is 745 logic cells, one MULT18X18D and 230 flip-flops smaller, with no more
block RAM. This misses the aim of 1,200 cells. Its worst path is still the fold of the
pre-counts, from the sweep index through the 32:1 selection into the fold amount, about 8 ns
of routing out of 10.4 ns.

## 4. Checks

Each commit was checked with the unit lint, `bash tb/unit/regs/run.sh` on Icarus and Verilator,
`bash tb/unit/regs/mutants.sh`, the lint of the whole image (`bash flow/lint.sh`, clean) and the
top-level smoke run (`tb/top/run.sh verilator smoke`) on a copy of the tree, which matched the
model record for record and in 48 of 48 counters. The unit bench gained three cases: a
read-back of every read-write register against its outputs after writes of all ones, a mixed
pattern and zero; a reset in the middle of counting on pair, chip and image-wide counters; and
chip counters at one event in six cycles, which fails on the design of section 5. It passes 37
of 37 cases on both simulators. Three rows of the mutant table had not applied since earlier
commits and follow their lines again, the rows on the configuration read follow it into the
shadow, and two rows were added for the shadow, so 42 of 42 mutants are caught.

## 5. Lanes, not committed

A second design replaced the pre-counts and their fold. Counters were taken in lanes of eight,
each visited once in eight cycles, with a one-event flag per pair or chip counter (no logic of
its own) and a 4-bit sum per counter in LUT RAM, drained into the same four banks once in 72
cycles. It reached 2,313 cells and met 120 MHz on all three seeds, passed the unit bench and
caught 44 of 44 mutants, and its top-level smoke run matched every record. But 8 of the 48
counters the smoke run compares came out low, all of them clusters closed by a builder (chip 0
read 25 against the model's 31), because a builder closes several clusters in consecutive
cycles and a flag holds one. A pair's code errors can come one a cycle as well. The previous
pre-counts take 15 (chip) and 8 (pair) events in any pattern per sweep, and the unit bench
drives chip and pair counters only at one event in 11 cycles, so it did not see the loss.
Giving every pair and chip counter a 3- or 4-bit count in the lanes was estimated at about 60
cells more per lane, which takes back most of the gain. The design was therefore dropped.

## 6. Not run

The full image was not synthesized, placed or routed with this unit, so its effect on the
routing congestion is not measured. The other top-level scenarios were not run. The unit bench
has no case with a pair counter in bursts, such as code errors one a cycle.

## 7. Chips' Pre-Counts Widened

The top scenario `busy` read two closed-cluster counts short on chips 3 and 5. A builder can close
a cluster every second cycle, up to 43 in a sweep of 85 cycles, and the 4-bit pre-count held 15,
so the status bit COUNTER_SATURATED was set and four counts were lost (review finding IM-06).
Commit 55d5784 gives the chips' counters 8-bit pre-counts, which a sweep cannot fill, and adds the
bench case `chip_counter_every_cycle`, which fails on the counters of commit 9333b88. The case
`saturation_chip` expected a chip counter on every cycle to saturate and was removed, and the
mutant of the narrow count now takes 6 bits (42 of 42 mutants caught). The scenario `busy` then
gave 48 of 48 counters equal to the model's.

The widening costs area. A synthesis of the whole image that keeps the hierarchy gives the
register file as follows.

| Commit | LUT4 | CCU2C | DPR16X4 | FF | Logic cells |
|---|---|---|---|---|---|
| 6b52326 | 4,310 | 198 | 0 | 2,667 | 4,706 |
| 55d5784 | 3,801 | 596 | 10 | 2,922 | 5,053 |

Each of the 96 live chip counters now has an 8-bit incrementer, which synthesis builds on four
CCU2C.
