# Interval Places Kept for the Close-Out after a Jump of Time

## 1. Cause

After a jump of time the ordering buffer closes the old buckets against the flag intervals as
they stood at the jump. Each chip had four places per kind of interval. A closed interval that
stood at the jump was retired from the current set and kept aside for the close-out. A new
interval took a place that was neither current nor aside while there was one, and otherwise took
an aside place, so the old buckets closed after that lost the flag. Four new intervals of one
kind within the close-out were enough (top scenario `t0_closeout_data`: four data-loss intervals
opened 0.15 to 0.8 µs after the T0 pulse, 10 of the 36 records of hits sent before it without C).

## 2. Fix

Each kind now has five places, and at most four intervals of a kind are current. A new interval
takes the lowest place that is neither current nor kept aside. When four are current, or every
place is held, it moves the newest interval's end (or keeps it open) as a fifth interval does.
A place kept aside is freed only when the close-out passes its end, or when the close-out ends,
so no interval of the new time takes it. At most four intervals stand at a jump, so the first
interval of the new time always finds a place, and every later one either finds one or extends
an interval of the new time. A place that retires in a cycle is not taken in that cycle, which
keeps the place choice off the end comparisons. The bounds of a new interval are written into
the free place whether it is taken or not, so their write enables wait for no count, and a place
whose bounds are written is dropped from the note of a late hit waiting to be inserted, as a
taken place was before. The note and the flag words of the buffer grew from 12 to 15 bits.

## 3. Runs

```
python3 flow/run_checks.py --build build/ck27 --jobs 8 --only unit-order_aside \
    --only top-t0_closeout_data --only unit-order --only lint                 (46aab4b, 5 of 5)
python3 flow/run_checks.py --build build/full27 --jobs 9 --only sim-full --only unit --only sim
                                                                               (46aab4b, 45 of 45)
python3 flow/run_checks.py --build build/full27b --jobs 10 --only sim-full --only sim \
    --only unit --only lint                                                    (7874fa3, 48 of 48)
bash tb/unit/order/ooc_timing.sh <dir> .                                       (888cca8, 46aab4b)
make pnr-reduced-seeds                                                         (46aab4b)
```

| Case | 888cca8 | 46aab4b |
|---|---|---|
| `t0_closeout_data` (four data-loss intervals within 0.8 µs of the T0 pulse) | 31 of 41 records with C, the 10 without all of hits before the pulse | 41 of 41 records equal to the model's, every one with C |
| `tb_order_buffer` `aside_link` | 138 errors (hits without L over the stall patterns), Icarus and Verilator | pass, Icarus and Verilator |
| `tb_order_buffer` `aside_data` | 225 errors (hits without C) | pass |
| `tb_order_buffer` `aside_full` (every place of every kind aside at the jump) | 144 errors (hits without L, R or C) | pass |
| `t0_closeout_link` (a link loss declared 0.3 µs after the pulse, four closed link-loss intervals kept) | 58 of 87 records with L, the 29 without all of hits before the pulse | 87 of 87 records equal to the model's, every one with L |
| every top scenario under Verilator | 32 of 33 equal, `t0_closeout_data` listed | 34 of 34 equal (7874fa3) |

The cases of 888cca8 were run with
`python3 flow/run_checks.py --only unit-order_aside --only top-t0_closeout_data` on a checkout of
that commit, whose ordering buffer RTL equals that of 6a01f38, and `t0_closeout_link` on the same
checkout with the top testbench of 2d10bd5.

The link-loss case needed that testbench. Before it the bench placed every action in image time,
which restarts at a T0 pulse, so a line cut meant for just after the pulse came a whole pulse time
later. Actions and the logged link and flag edges now run in the generator's time, which runs on
across every restart, and every earlier scenario still equals the model record for record. The case is
narrow. The loss must be declared before the close-out passes the end of the last kept interval
(about 0.5 µs after the pulse), and the place it would have taken must hold the interval that ends
last, so the case cuts the line once more at 25 µs to free the lowest place for the cut at 464 µs.
A first form with the loss declared 0.675 µs after the pulse passed on 888cca8.

## 4. Cost

The ordering buffer out of context, at 120 MHz on seeds 1 to 3 side by side, follows.

| Commit | Out of context, MHz | Total LUT4 | FF | LUT RAM blocks |
|---|---|---|---|---|
| 888cca8 | 124.49 / 129.10 / 125.93 | 1,934 | 1,126 | 22 |
| 46aab4b | 123.05 / 124.18 / 126.82 | 2,044 | 1,232 | 22 |

The whole image of 3249bfe, packed in its CI run on a clean clone, holds 72,795 LUT4 (87 %),
77,554 logic cells with the carry feed cells (92 %) and 57,295 FF, against 71,853, 76,612 and
56,447 at 2c1ac32. The CI run passed 24 checks with `timing-reduced` listed, in 16 min 36 s.

The two-chip image with the CI settings gave the figures below (MHz). The row of a23382f, whose
RTL equals that of 888cca8, is from section 6 of the timing record.

| Tree | Seed | clk_proc | clk_link | clk_tx | clk_rx | clk_sram |
|---|---|---|---|---|---|---|
| a23382f | 1 / 2 / 3 / 4 | 85.87 / 87.26 / 86.51 / 86.95 | 204.04 / 184.43 / 162.84 / 169.00 | 151.35 / 141.34 / 126.94 / 137.53 | 153.42 / 164.85 / 160.77 / 164.45 | 134.48 / 146.67 / 141.70 / 150.40 |
| 46aab4b | 1 / 2 / 3 / 4 | 78.08 / 80.14 / 89.14 / 74.10 | 190.01 / 188.61 / 148.68 / 188.18 | 139.33 / 144.30 / 125.44 / 145.56 | 141.92 / 127.58 / 152.07 / 174.49 | 140.75 / 146.35 / 118.50 / 148.32 |

```
seed 1  worst clk_proc: 12.82 ns (2.76 logic, 39 steps)  trigger table positions -> register file count fold
seed 2  worst clk_proc: 12.47 ns (1.62 logic, 21 steps)  register file read index -> shadow read
seed 3  worst clk_proc: 11.28 ns (2.98 logic, 91 steps)  solver divider remainder -> remainder
seed 4  worst clk_proc: 13.53 ns (2.08 logic, 53 steps)  builder moment hold -> moment lane RAM
seed 3  worst clk_link:  6.74 ns (0.54 logic, 9 steps)   reference stable -> command line
seed 3  worst clk_sram:  8.44 ns (0.00 logic, 3 steps)   delay load register -> DQ pad delay LOADN
```

None of these paths runs through the ordering buffer. Each ends in a unit the mend did not change,
and most of their delay is routing. The mend added about 220 LUT4 and 212 FF to the two-chip image,
which moved the placement, as the flush mends did (section 6 of the timing record). On the
committed seed clk_link, clk_tx, clk_rx and clk_sram meet, so `pnr-reduced` passes, and clk_proc
falls from 85.87 to 78.08 MHz, within the listed miss of `timing-reduced`. Seed 3 misses clk_link
and clk_sram, so `make pnr-reduced-seeds` fails on this tree. The sources of the paths were found
from the `src` attributes of the synthesized netlist, because the routed report's net names are
those of the packer.

## 5. Not Run

The full image was not synthesized or placed on this tree outside the CI run, and the netlist
smoke run and the coverage run were not repeated.
