# Area and Timing of the Cluster Builder

## 1. Cause

Eight cluster builders are placed in the image, and at commit 40328c2 each took 4,605 logic
cells, 2,363 flip-flops, 12 DP16KD and 3 MULT18X18D. They were the main reason why the image did
not fit the LFE5U-85F. The goal for one builder was at most 3,000 logic cells with no more than
12 DP16KD, the same cycles per hit (10.84 at peak and 10.53 for one-pixel clusters, against 11.25
available) and 120 MHz out of context on three seeds.

A hierarchical synthesis (`synth_ecp5 -nowidelut -noflatten`) of 40328c2 split the cells as
follows. The slot control took 2,029 LUT4 and 186 CCU2C, the sums 696 LUT4, 72 CCU2C and 24
DPR16X4, the lookup 375 LUT4 and 50 CCU2C, and five small FIFOs in LUT RAM held 89 DPR16X4. The
largest of these was the lookup's two-entry queue of own sets, 140 bits wide, which took 35
DPR16X4 (210 cells) to hold 280 bits. A count of the LUTs in the input cone of every register and
RAM port showed that the data and address ports of the two slot tables took about 500
cells, the operation word for the sums about 150, and the third lane's write data about 270.

## 2. Changes

Each change below keeps the records, counters and marker time bit-exact against the C++ model.
None of them narrows a time comparison, because a T0 or a reset of time lets a hit meet a root
whose last time is arbitrary, and the specification gives the result modulo 2^36 for that case.

The lookup keeps its two own sets in a head register and a spare register. The head is loaded
from the spare or from the tag stage, so the control reads it straight from flip-flops. A single
register was tried first and gave 11.56 cycles per hit at peak, so the second entry stays.

The reset sweep of the pixel store clears only the valid bit of an entry, since no other field of
an entry is read unless it is valid. The slot tables are swept through the free-list write path,
one freed slot per cycle with generation zero, which removes the sweep's own port multiplexers.

The third lane of the sums writes a new slot as the update of an empty slot. The word register is
loaded with the hit's time or with the origin instead of a read, and a split flag is an update
that adds no pixel and the S flag. The write data is then one multiplexer chosen by the word
address.

The lookup forms M row of each way in a MULT18X18D, which replaces four trees of shifts and adds.
The pixel of a hit reaches the control with its own set, so the item queue holds 65 bits instead
of 81. One subtractor per axis now gives the hit offset, the origin shift of a merge and the
origin of a new slot.

The control compares a match with the two written words as the match enters its stage register,
and keeps the result in four flip-flops. This takes the 6-bit comparisons off the path from the
stage register to the read address of the slot table.

## 3. Runs

Every figure was measured on the design files of the commit named, with the commands below run
from the repository root. The unit and smoke runs were made on a copy of the committed tree with
those files, so that changes of other units in the working tree did not enter. Logic cells are
the "Total LUT4s" line of the nextpnr pack log, which counts logic LUTs, two cells per CCU2C and
six per DPR16X4.

```
yosys -p "read_verilog -Irtl -DSYNTHESIS <unit files>; synth_ecp5 -nowidelut -top cluster_builder -json X.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --pack-only --json X.json --log pack.log
bash tb/unit/cluster/ooc_timing.sh <out>                   (the same synthesis, seeds 1-3 at 120 MHz)
bash tb/unit/cluster/run.sh <out>                          (lint, cases under Icarus and Verilator)
tb/top/run.sh verilator smoke <out>                        (top-level records against the model)
BUILD=<out> python3 tb/unit/cluster/check_faults.py        (planted faults, final tree)
```

The unit bench passed 159 of 159 runs on every commit in the table, and the smoke run passed on
every commit that changed the control or the sums. The fault check caught 6 of 6 planted faults on
the final tree. The figures of each step are given below, with cycles per hit as the bench reports
them for the peak and the one-pixel streams.

| Step                                   | Commit  | Cells | FF    | EBR | MULT18 | Fmax, seeds 1 / 2 / 3 (MHz) | Cycles per hit |
|----------------------------------------|---------|-------|-------|-----|--------|-----------------------------|----------------|
| Start                                  | 40328c2 | 4,605 | 2,363 | 12  | 3      | 105.06 / 101.55 / 103.33    | 10.84 / 10.53  |
| Own sets in flip-flops                 | efdcddc | 4,526 | 2,641 | 12  | 3      | not run                     | 10.84 / 10.53  |
| Store sweep clears the valid bit       | 53c975a | 4,508 | 2,641 | 12  | 3      | not run                     | 10.84 / 10.53  |
| Slot sweep through the free list       | 3554878 | 4,469 | 2,641 | 12  | 3      | not run                     | 10.84 / 10.53  |
| Third lane written as updates          | 8150898 | 4,451 | 2,641 | 12  | 3      | not run                     | 10.84 / 10.53  |
| Skew products in MULT18X18D            | d743391 | 4,383 | 2,641 | 12  | 7      | not run                     | 10.84 / 10.53  |
| Pixel with the own set                 | c97bfc4 | 4,356 | 2,657 | 12  | 7      | 106.58 / 106.37 / 104.35    | 10.84 / 10.53  |
| One offset subtractor per axis         | 892c4d9 | 4,343 | 2,657 | 12  | 7      | not run                     | 10.84 / 10.53  |
| Match order kept with the stage        | adf5dfd | 4,292 | 2,659 | 12  | 7      | 106.76 / 107.90 / 107.28    | 10.84 / 10.53  |

Two further attempts were measured and dropped. Writing only the enabled bytes of the slot tables
gave the same cell count, since synthesis had already found it. Registering the join test and the
close difference from the slot table's read data cost 15 cells and lowered Fmax to 98.04 / 97.34 /
101.69 MHz, because the DP16KD output takes 4.26 ns before any logic.

## 4. Worst Paths

The final tree misses 120 MHz by about 12 % on every seed. The worst paths are listed below.

| Seed | Fmax (MHz) | From                              | To                                      |
|------|------------|-----------------------------------|-----------------------------------------|
| 1    | 106.76     | way RAM read data (DP16KD, 4.26 ns) | tag match into the match queue control |
| 2    | 107.90     | `close_limit`                     | 36-bit close difference into `freed_gen` |
| 3    | 107.28     | `close_limit`                     | close difference into the sums issue    |

The first path can only be shortened with the DP16KD output register, which adds one cycle to
every lookup. The close paths can be cut by deciding the close of the front root one cycle
earlier from registers, not from the read data, which was not done.

## 5. What Is Left

The builder is 1,292 cells above its goal of 3,000. A hierarchical synthesis of the final tree
gives 2,003 LUT4 and 176 CCU2C in the control, 649 LUT4, 72 CCU2C and 24 DPR16X4 in the sums and
391 LUT4 and 50 CCU2C in the lookup. The remaining cells are mostly multiplexers that the present
structure needs: the per-way own set with its two patches, the issue choice of the resolve
pipeline, the write ports of the slot tables, the two accumulator lanes of the sums with their
operand choices, and the 93-bit operation queue in LUT RAM. No block RAM is free for the operation
queue, since the twelve DP16KD are filled by the four ways, the two slot tables and the three sums
lanes.

A further large saving needs a change of structure rather than of expressions. The candidates are
one shared accumulator for lanes A and B, products of the merge formed from squares made in a
MULT18X18D instead of the two stored products, own ways read through the match queue instead of
the per-way registers, and the slow entry choice folded into the resolve pipeline. Each of these
changes the merge or resolve timing and needs its own throughput run. A synthesis with `-abc9` gave
the same cell count, so the flow option does not help this unit.

## 6. Second Area Round

### 6.1 Cause

At commit 97c5cfe each builder still took 4,292 logic cells, 12 DP16KD and 7 MULT18X18D, and the
eight builders were the largest part of an image that was about 94 % full of logic. The goal of
this round was at most 3,300 logic cells per builder, no more than 12 DP16KD, no more than 11.0
cycles per hit at peak, records bit-exact with the model and no lower Fmax out of context. The
device has MULT18X18D to spare, so up to eight per builder were allowed, and flip-flops are cheaper
than LUTs.

### 6.2 Changes

The sums no longer keep products or merged words in LUT RAM. One MULT18X18D forms x x, x y or y y
of the operation at the head one step ahead, so a hit adds E x x, E x y and E y y as a square times
E, and a merge adds d d S0, d e S0 and e e S0 the same way. The operand register of the multiplier
takes S0, Sx and then Sy of the merged slot straight from the lane read. This removed 24 DPR16X4
and shortened the merge from 15 to 13 steps. The upper two chunk products of the multiplier are now
summed before their register, since the three-operand sum after it had been mapped as a carry-save
tree of 63 LUTs.

Each lane adder takes the held word plus the product, the accumulator or nothing. A zero load
clears the held word through the flip-flop reset instead of a select. The only operation that
added the product to the accumulator is replaced by a third write of Sxy, which reads the word
back, so the merge takes 14 steps.

The own set of a hit enters the spare register and moves on to the head, and the item queue is a
chain of four registers, each loaded only from the one before. Neither queue needs a select. The
head of the item queue refills in the cycle it is taken, and the other registers only when empty,
so no long enable chain runs from the control into the queue.

The lookup forms the four way indexes of the next position in its skew multipliers. Bits 17:9 of
(512 col + row)(512 M + 1) equal (col + M row) mod 512, so the adders for the base and for each
position are gone. The multiplier input is chosen from registers, because a hit may start in the
cycle of the last position.

The write data of the slot tables is chosen byte by byte, and a bit that no reader uses takes
whichever source is cheapest. The slow entry choice ranks each own way as it is read and keeps the
best, instead of four stored roots and a final choice. Its reads share the issue path and its
generation register, and each rank is registered a cycle after the read, off the DP16KD output.
The generation of an own way that one of the last two entry writes changed is read from that write
at issue, while its slot is still replaced at the start of the hit, since the slot feeds the read
address of table X. The close difference is registered from the read in C_K1.

### 6.3 Runs

Every figure was measured with the commands of section 3 on the design files of the commit named,
on a copy of the committed tree. The unit bench passed 159 of 159 runs on every commit below. The
smoke run passed on 3e7429e, 1e72e72, 5b12efd, 10dc0c5 and 30fc036, which changed the control or
the sums; 25eba5a and 5339d62 changed the lookup only. The fault check caught 6 of 6 planted faults
on 30fc036, and every search text of the check is still found once. On the same tree every case
and stall pattern ran under Icarus as well (`run_cluster_tests.py --sim icarus`, the long cases with
their first pattern), and 126 of 126 runs passed in 32 minutes. The figures of each step are
given below.

| Step                                   | Commit  | Cells | FF    | EBR | MULT18 | Fmax, seeds 1 / 2 / 3 (MHz) | Cycles per hit |
|----------------------------------------|---------|-------|-------|-----|--------|-----------------------------|----------------|
| Start                                  | 97c5cfe | 4,292 | 2,659 | 12  | 7      | 106.76 / 107.90 / 107.28    | 10.84 / 10.53  |
| Squares in a multiplier                | 3e7429e | 4,150 | 2,680 | 12  | 8      | 102.83 / 99.16 / 102.21     | 10.84 / 10.53  |
| Own set through the spare              | 25eba5a | 3,982 | 2,680 | 12  | 8      | not run                     | 10.81 / 10.45  |
| Item queue as a register chain         | 1e72e72 | 3,883 | 2,937 | 12  | 8      | not run                     | 10.81 / 10.45  |
| Way indexes from the multipliers       | 5339d62 | 3,765 | 2,937 | 12  | 8      | not run                     | 10.81 / 10.45  |
| Lane adders on the held word           | 5b12efd | 3,659 | 2,937 | 12  | 8      | not run                     | 10.81 / 10.45  |
| Ranked slow choice, data by byte       | 10dc0c5 | 3,571 | 2,910 | 12  | 8      | 97.99 / 101.36 / 102.64     | 10.81 / 10.45  |
| Generation at issue, timing registers  | 30fc036 | 3,498 | 2,970 | 12  | 8      | 110.52 / 110.64 / 108.97    | 10.81 / 10.45  |

The messages of 5339d62, 5b12efd and 10dc0c5 quote counts of intermediate trees (3,828 after
5339d62, 3,700 after 5b12efd and before 10dc0c5). The table holds the counts of the committed
files. The final
synthesis holds 2,708 LUT4, 296 CCU2C, 33 DPR16X4, 2,970 flip-flops, 12 DP16KD and 8 MULT18X18D.

Several attempts were measured and dropped. Forming every factor of the sums as a product of two of
x, y, 1 and 2 in the square multiplier saved 10 cells but gave 82.77 / 83.39 / 75.94 MHz, since the
MULT18X18D adds 3.07 ns after the operation decode. A chain of eight registers in place of the
operation queue saved 116 cells but raised the one-pixel stream from 10.45 to 11.13 cycles per hit,
because of its latency. Reading the own slot from the written words at issue as well saved about 70
cells more but lowered Fmax to 95.52 / 95.59 / 97.32 MHz through the read address of table X. The
incremental slow choice straight from the read data gave 88.06 to 91.17 MHz before its rank was
registered. A shared select of the two written words, a one-hot generation select and a first time
of a new slot taken from the other operand of the third lane each changed the count by less than
30 cells either way.

### 6.4 Worst Paths

The final tree misses 120 MHz by about 8 % and is faster than the start on every seed. The worst
paths are listed below.

| Seed | Fmax (MHz) | From                                  | To                                      |
|------|------------|---------------------------------------|-----------------------------------------|
| 1    | 110.52     | control register of the table X write | operation word into the operation queue |
| 2    | 110.64     | item at the head of the queue         | operation word into the operation queue |
| 3    | 108.97     | `r3_last`                             | candidate test into `target_last`       |

The way RAM read into the tag match, the worst path of seed 1 at the start, is no longer the worst
on any seed.

### 6.5 What Is Left

The builder is 198 cells above the goal of 3,300. A hierarchical synthesis of the final tree gives
1,848 LUT4 and 176 CCU2C in the control, 530 LUT4, 72 CCU2C and one MULT18X18D in the sums, 200
LUT4, 18 CCU2C and four MULT18X18D in the lookup, 24 CCU2C and three MULT18X18D in the multiplier,
54 LUT4 in each patch unit and 33 DPR16X4 in the operation queue (24), the match queue (7) and the
merge list (2). The largest remaining blocks are the operation queue (about 170 cells), the write
path of the third lane (about 160), the read and write address multiplexers of the slot tables
(about 240) and the issue multiplexers of the resolve pipeline. One accumulator for both lanes
would save about 100 cells at the cost of a 17-step merge, and a flip-flop operation queue needs a
structure without the latency of a register chain. Both need a throughput run of the one-pixel
stream as well as the peak.

## 7. Third Area Round

### 7.1 Cause

The full image places but does not route, with TRELLIS_COMB at 88 % of the device, and the eight
builders hold about 40 % of it. At the start of this round each builder took 3,498 logic cells,
2,970 flip-flops, 12 DP16KD and 8 MULT18X18D (the builder files of commit 30fc036, measured at
ff03510). The goal was 500 logic cells fewer per builder and less wiring, with the same records,
no more than 10.81 cycles per hit at peak and no lower Fmax out of context than 110.52 / 110.64 /
108.97 MHz on seeds 1 to 3.

The flat netlist of the full image shows the wiring side. In every builder the hold of the sums
drove the clock enables of 530 flip-flops from one LUT, the start of a hit drove 241, and each of
the two registers of the lookup's own set queue drove 140.

### 7.2 Changes

A new slot no longer loads the third lane's word register with its time and origin. Its first
time is written by forcing the choice of the minimum to the hit's own time, and its count word is
built from a register cleared through its reset, with the origin in the low bits. The low 16 bits
of every count word, which keep the word read, pass through the choice of the first time.

The hold of the sums is decided a cycle ahead from registers and the output's ready, and is kept
in five copies, one for each group of stages. Each copy follows its own state, so synthesis does
not merge them. The hold now also takes the cycle in which the record leaves, which costs a cycle
when a close follows a close whose record is taken at once.

The control checks a read at stage 1 against a generation chosen there from the match's own copy,
an own way or one of the two written words. These registers hold still while a hit resolves, so
the choice has left the issue path, where it took about 140 cells. The hit's time is read from
the head of the item queue, which holds it for the whole hit, instead of from a copy.

The fields of an operation for the sums are chosen by state rather than by the operation pushed,
since each operation is pushed in one state only. Until a target is found, the target and its
last time follow the resolve stage, so their load no longer waits for the candidate test.

In the lookup the position, the pixel and the indexes follow the input while no hit runs, and the
last position and the step to the next pixel are registers, so only the running flag waits for
the start of a hit. The first register of the item queue takes the input whenever it has room,
for the same reason.

### 7.3 Runs

The commands of section 3 were run on a copy of each committed tree, and seeds 4 to 6 were added
with `SEEDS="4 5 6"`. The unit bench passed 159 of 159 runs on both commits, and the smoke run
passed on both, with every record and all 48 counters equal to the model's. The fault check caught
6 of 6 planted faults on both. The first-time fault now changes the forced choice of the third
lane, since the function it was planted in is gone. On 0b09436 every case and stall pattern also
ran under Icarus (`run_cluster_tests.py --sim icarus`, the long cases with their first pattern)
and passed 126 of 126 runs, and the four-state run of the image (`tb/top/run.sh icarus xcheck`)
saw no unknown control output. The figures of each step are given below.

| Step                                   | Commit  | Cells | FF    | EBR | MULT18 | Fmax, seeds 1 / 2 / 3 (MHz) | Cycles per hit |
|----------------------------------------|---------|-------|-------|-----|--------|-----------------------------|----------------|
| Start                                  | ff03510 | 3,498 | 2,970 | 12  | 8      | 110.52 / 110.64 / 108.97    | 10.81 / 10.45  |
| Third lane, five copies of the hold    | 222eded | 3,486 | 2,975 | 12  | 8      | 111.46 / 109.11 / 102.54    | 10.81 / 10.45  |
| Generation at stage 1, loads by state  | 0b09436 | 3,406 | 2,947 | 12  | 8      | 109.17 / 106.51 / 111.59    | 10.81 / 10.45  |

The Fmax of a tree moves by several per cent with any change of its netlist, so seeds 4 to 6 were
run on the start and the final tree as well. They are listed below.

| Tree    | Fmax, seeds 4 / 5 / 6 (MHz) | Mean of seeds 1 to 6 (MHz) | Lowest (MHz) |
|---------|-----------------------------|----------------------------|--------------|
| ff03510 | 107.82 / 112.73 / 106.76    | 109.57                     | 106.76       |
| 0b09436 | 111.98 / 113.86 / 114.40    | 111.25                     | 106.51       |

The worst path of 222eded on seed 3 runs from the lookup's position through the index
multipliers, which that commit did not change. On 0b09436 the worst paths end at the read address
of table X (seed 1, from the insert order) and at the enable of the item queue head (seed 2, from
the entry write decision). The dense cases, in which closes follow one another, went from 11.13
to 11.63 and from 11.01 to 11.49 cycles per hit, because of the cycle that the hold now takes.

The largest clock enable nets of one builder before and after are given below, counted in the
out-of-context netlist.

| Enable                       | Start | 0b09436 |
|------------------------------|-------|---------|
| Hold of the sums, largest    | 530   | 155     |
| Start of a hit               | 241   | 205     |
| Own set queue, head / spare  | 140 / 140 | 140 / 140 |
| Entry write                  | 96    | 96      |

Several attempts were measured and dropped. Reading the own slot from the written words at issue,
as the generation was read before this round, saved 20 cells but gave 99.30 / 98.90 / 97.77 MHz
through the read address of table X. The slow entry choice read through the issue slot saved 10
cells and put its choice on the same path. Counting the lookup's spare as full while the control
takes the head took the start of a hit off the lookup's issue path, but raised the peak stream
to 10.85 cycles per hit. Binary coding of the control state cost 16 cells. A synthesis with the
adder of lane B removed was 103 cells smaller, so one adder for both lanes would save about 50
cells once the select of the held word is paid for, which needs a new merge program.

### 7.4 Nets of the Full Image

The net that the full image names after the builder's `freed` register, with 757 LUT inputs, is
bit 3 of the register file's counter sweep (bit 5 has 757 as well). Its sinks are the register
file's counter updates, the ordering buffers and LUTs without unit names. Yosys named it after a
builder net because some counter update LUTs take a builder's close and split pulses with the
sweep bits, and the naming pass takes the name of a neighbouring net. It is not a builder signal
and cannot be registered in the builder. Copies of the sweep bits in the register file would cut
it. The same netlist also merges the reset synchronizers of the eight builders with those of the
SRAM arbiter and the event unit into one net with 9,392 flip-flop resets, since their inputs are
equal.

### 7.5 What Is Left

The builder is 92 cells smaller, 408 short of the goal of 500. The Fmax of seeds 1 and 2 is below
the start, while the mean of six seeds is higher. A hierarchical synthesis of the final tree
gives 1,823 LUT4 and 176 CCU2C in the control, 489 LUT4 and 72 CCU2C in the sums and 208 LUT4 and
18 CCU2C in the lookup. The largest remaining blocks are the read address choices of tables X and
Y (about 290 cells), the write data of both tables (about 160), the write path of the third lane
(about 160), the two lane adders (about 160), the operation queue (about 170 with its fields) and
the own set registers with their patches (about 200). The full image was not synthesized or routed
in this round, so its new fanouts and utilisation are not measured.
