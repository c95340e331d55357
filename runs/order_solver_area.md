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

## 5. Open

The ordering buffer is 844 cells over its budget. The largest parts left are the 24 comparators
of the intervals (about 360 cells), the 16 x 72 late queue and the flag RAM in LUT RAM (about 170
cells), and the multiplexers of the two hold registers, the RAM ports and the output register.
Comparing the interval starts serially from LUT RAM, sharing the overflow bounds with the edge
bounds, and keeping late hits in the hit store were not tried. The interval bounds wrap after
4,096 buckets, which no unit case reaches, and the passed mark was exercised only by the
long_loss case.
