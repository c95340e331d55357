# Area of the Ordering Buffer and the Feature Solver

## 1. Cause

The first synthesis of the whole image needed about 125,000 logic cells and 77,000 flip-flops,
against 83,640 of each in the LFE5U-85F. Eight ordering buffers took about 31,000 cells and two
feature solvers about 8,700. Both units were rebuilt with the same behaviour and the budgets of
at most 1,500 cells and 1,200 flip-flops per ordering buffer (block RAM no more than before) and
at most 2,800 cells and 2,000 flip-flops per solver (up to 10 MULT18).

## 2. Runs

Each unit was synthesized and placed out of context at 120 MHz, on seeds 1 to 3 side by side.
The commands are in the units' own scripts, run from the repository root.

```
tb/unit/order/ooc_timing.sh build/order_solver/order_ooc
tb/unit/solver/ooc_timing.sh build/order_solver/solver_ooc
```

The scripts run `yosys` with `synth_ecp5 -nowidelut` once per module (`-noflatten`) and once
flattened, and `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static
--freq 120`. Logic cells are the placer's TRELLIS_COMB count, which includes two cells per CCU2C
and the cells of LUT RAM. The figures before were taken from the same scripts on the tree of
commit 58c8a8e, the figures after on commit 96e5c4b.

## 3. Result

The solver meets both budgets. The ordering buffer meets its flip-flop and block RAM budgets and
misses its cell budget by 844 cells. The routed figures are given below.

| Unit          | Figure           | Before                  | After                   | Budget  |
|---------------|------------------|-------------------------|-------------------------|---------|
| order_buffer  | logic cells      | 3,886                   | 2,344                   | 1,500   |
| order_buffer  | flip-flops       | 2,485                   | 1,176                   | 1,200   |
| order_buffer  | EBR              | 7                       | 7                       | 7       |
| order_buffer  | LUT RAM (RAMW)   | 43                      | 27                      |         |
| order_buffer  | Fmax, seeds 1-3  | 128.7 / 121.7 / 140.4   | 132.2 / 141.8 / 132.6   | 120     |
| feature_solver| logic cells      | 4,338                   | 2,735                   | 2,800   |
| feature_solver| flip-flops       | 2,815                   | 1,926                   | 2,000   |
| feature_solver| MULT18           | 4                       | 4                       | 10      |
| feature_solver| Fmax, seeds 1-3  | 120.0 / 122.4 / 122.5   | 121.4 / 124.7 / 122.9   | 120     |

For the image this is 8 x 1,542 + 2 x 1,603 = 15,542 logic cells and 8 x 1,309 + 2 x 889 =
12,250 flip-flops fewer than before.

The per-module figures from yosys (`-noflatten`) follow. A CCU2C counts as two cells in the
totals of section 3 and once here.

| Module            | LUT4 before | CCU2C before | FF before | LUT4 after | CCU2C after | FF after |
|-------------------|-------------|--------------|-----------|------------|-------------|----------|
| order_buffer      | 980         | 252          | 1,186     | 834        | 206         | 664      |
| order_intervals   | 760         | 500          | 1,095     | 270        | 179         | 387      |
| queues (mfx_fifo) | 30, 43 DPR  | 3            | 20        | 38, 19 DPR | 6           | 26       |
| feature_solver    | 553         | 385          | 1,348     | 301        | 187         | 1,210    |
| solver_divider    | 5 x 131     | 5 x 37       | 5 x 120   | 149 + 3 x 165 | 4 x 34   | 56 + 3 x 64 |
| solver_cordic     | 718         | 139          | 116       | 513        | 76          | 101      |
| solver_isqrt      | 151 + 2 x 87| 45 + 2 x 29  | 152 + 2 x 88 | 129 + 68 | 39 + 20     | 73 + 40  |
| solver_multiplier | 72          | 93           | 566       | 0          | 41          | 256      |

## 4. Fix

In the solver, the widths follow the cluster geometry: the pixels of a cluster span at most 255
columns and rows and energies are never negative, so vxx, vyy and |vxy| stay below 2^30 with the
floors included. The CORDIC therefore runs on 32 and 33 bits, the multiplier is 32 x 32 signed in
three stages, and the roots are 32 and 16 bits. One divider takes Sx and then Sy, a negative
dividend is divided in ones' complement since fl(a / d) = ~fl(~a / d), one root unit takes l1 and
then l2, the radicands are read in place, and each CORDIC update is a single adder. The bench
checks every step against these widths and adds clusters of the widest spread and the largest S0.

In the ordering buffer, the flag intervals are applied per 64-tick bucket. A bucket is closed in
the first cycle whose registered tick lies past its release tick, its flags are evaluated then
against the start of every live interval and kept in a 128 x 3 LUT RAM until the engine sends
it, and the intervals that end in it are retired. Bounds are 13-bit bucket numbers, and a start
that falls 2,048 buckets behind is marked as passed. The output FIFO became one register and the
late queue lost 18 bits a word.

## 5. Second round of the ordering buffer

The ordering buffer was reworked a second time with its item stream, counters and port timing
unchanged, except where a full store meets a late hit. Each step was committed with the unit bench passing on both simulators and measured
with `tb/unit/order/ooc_timing.sh`. The figures per step follow.

| Commit  | Change                                                                 | Logic cells | FF    | EBR | RAMW | Fmax, seeds 1-3       |
|---------|------------------------------------------------------------------------|-------------|-------|-----|------|-----------------------|
| 96e5c4b | first round, before                                                    | 2,344       | 1,176 | 7   | 27   | 132.2 / 141.8 / 132.6 |
| d8a1535 | late hits in the hit store, closing gap in one chain, RAM reads apart from writes, interval comparators three to a chain | 1,987 | 1,076 | 7 | 24 | 122.2 / 120.8 / 128.4 |
| 22d7d23 | one release pointer load, sweep and flush on that pointer, tail tot[1:0] from the list word | 1,866 | 1,079 | 7 | 21 | 130.0 / 128.2 / 132.5 |

The per-module figures from yosys (`-noflatten`) before and after are given below. A CCU2C counts
once here and twice in the logic cells above, and a LUT RAM (DPR16X4) counts six cells there.

| Module            | LUT4 before | CCU2C before | FF before | LUT RAM before | LUT4 after | CCU2C after | FF after | LUT RAM after |
|-------------------|-------------|--------------|-----------|----------------|------------|-------------|----------|---------------|
| order_buffer      | 834         | 206          | 664       | 8              | 637        | 168         | 652      | 21            |
| order_intervals   | 270         | 179          | 387       | 0              | 255        | 179         | 388      | 0             |
| queues (mfx_fifo) | 38          | 6            | 26        | 19             | not used   | not used    | not used | not used      |

A late hit now takes a store entry like any other hit, and its queue keeps 16 entries of its
store address, the low bits of the closing count, its upper tick bits, tot[1:0] and the flags,
50 bits instead of 75. The late path into the output register therefore carries 31 bits instead
of 64. The head of the queue is read from the store in every engine step that reads nothing
else, so a late hit still leaves in one step. The level output counts held hits as before, but a
full store now also drops a late hit, which counts as an overflow and opens a data-loss interval.

The closing decision registers the gap from the due bucket to the next closing point in one chain,
whose low bit carries the closing, instead of two equalities and a second closing register. The
release pointer loads the closing point after the list RAM sweep and at the end of a flush, counts
the sweep itself, and a flush ends on the marker whose next bucket is the first it sent.

Three interval slots share one carry chain for their start and one for their end comparisons,
with a separator bit that takes the borrow between two differences. nextpnr adds two CCU2C to
every chain, so the joined chains saved 54 cells in the flattened design. The hold selection and
the counted slots are registered, which brought the late query back within 120 MHz. The critical
paths left run from the late queue into the data RAM address, from the closing decision through
the end comparisons, and from an interval edge through the slot update.

The shared RAM primitive writes and reads in two processes on one clock. In the flattened design
the synthesis tool adds read-first logic to every such RAM unless it can prove that the read and
write enables never meet, which for a 2,048 x 36 RAM alone cost 46 cells and 84 flip-flops in a
test. The data RAM is now written in even cycles and read in odd ones, and the list RAM is read
only when its word is used, so both lose that logic. The link RAM keeps it, 32 cells and 39
flip-flops, because a walk frees the entry it sends and reads the next link in the same cycle.

## 6. Tried and not kept

Tracking the end of each closed interval by an equality with the closing point, with one
comparison of each new end, gave 2,270 cells with 12-bit bounds and 2,357 with 13-bit bounds
against 2,344, because a 12-bit equality maps to about as many LUTs as a 12-bit carry chain.
Bounds computed as (now - delay - join / 16) / 64 cost 90 cells against 76 for the sums on the
fine time. Joining the two hold checks of a pair in one chain gave 3 cells more, and joining the
edge and overflow bound sums gave 6 cells fewer, and neither was kept.

## 7. Checks

The unit bench passed all eight cases on Icarus and Verilator with the three stall patterns after
each step (`bash tb/unit/order/run.sh build/order2`, 16 runs). The whole-image lint shows no
warning in rtl/order.

A comparison against the design of commit 96e5c4b was run outside the repository. Both designs
took the same random stimulus with late hits up to 65,535 ticks old, interval edges in bursts,
changes of the release delay and join time, time steps forward and backward, and output stalls,
and their item streams, counters, ready outputs and level outputs were compared cycle by cycle.
The table below gives the runs on the final design, 300,000 cycles each, with the hits both
designs took in, the late hits among them, and the hits dropped at a full late queue, beyond the
list window or at a full store.

| Stimulus                                            | Seeds | Equal | Hits      | Late    | Dropped |
|-----------------------------------------------------|-------|-------|-----------|---------|---------|
| stalls up to 511 cycles, delay and join changes     | 120   | 120   | 7,396,068 | 299,898 | 2,642   |
| as above, with time steps forward and backward      | 60    | 60    | 3,666,241 | 199,483 | 1,967   |
| stalls up to 34,000 cycles, no late hits            | 60    | 60    | 3,696,847 | 0       | 142,332 |
| all of the above with late hits                     | 60    | 50    | 3,706,305 | 140,104 | 35,514  |

The ten runs that differ all have stalls long enough to fill the store while late hits wait, where
the late hits now take store entries. No other difference was found.

## 8. Open

The ordering buffer is 366 cells over its budget of 1,500. Removing parts of the final design
one at a time shows where the cells are. The interval slots with their bound sums, query and
notes take about 870 cells, the late path about 205, the hold checks about 80, the flag RAM
about 70, the check that holds a bucket start for a pending hit about 50, and the read-first
logic of the link RAM 32.

The interval comparisons stay parallel because the closing must remain exact. Closing catches up
one bucket a cycle after a lower release delay or a time step below 2^16 buckets, and a late hit
needs its bucket compared against the start of every slot it saw, at up to one late hit every 4.5
cycles. Comparing the bounds serially from LUT RAM over the cycles of a release would therefore
change which hits are late and which buckets are flagged while closing catches up. It would also
need one write port per kind of interval, since up to four bounds are written in one cycle.

Mutant M03 in `tests/mutants.tsv` plants its fault in `mfx_fifo.v` and names the ordering buffer
bench as its check, but the ordering buffer no longer instantiates `mfx_fifo`. The interval
bounds still wrap after 4,096 buckets, and the passed mark is still exercised only by the
long_loss case.
