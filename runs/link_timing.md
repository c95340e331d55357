# Link Unit Timing at the Link Clock

## 1. Cause

In the routed two-chip image of commit dac1a90, clk_link reached 138.1 MHz against 160 MHz, and
the worst path was the run and hold decision of `command_tx` (7.24 ns). The decision to start a
frame was taken in the slot cycle itself, from the phase and tick of the time base, the hold from
the time base, the requests of the pairs and the synchronized RUN level, and the same term then
selected the 32-bit frame into the shifter. Each of these signals comes from another unit, so the
path was long in routing as well as in logic. The link files did not change between dac1a90 and
40328c2, the commit on which this work started.

Each unit alone met its target at 40328c2, except the time base on seed 1, so the fault lay in the
wiring between them. A scratch wrapper (not committed) was therefore written that connects
`time_base`, `time_copy`, one `link_group` of two chips and two `command_tx` exactly as
`rtl/top/mfx_top.v` does, with its per-unit reset synchronizers. Its worst clk_link path at
40328c2 was the phase count of the time base through the alignment step and the phase sum into the
enables of the 48 tick flip-flops, as shown below for seed 1.

```
Info:      0.40 clk-to-q u_time.phase_TRELLIS_FF_Q.Q
Info:      1.88 logic    u_time.phase_sum_LUT4_Z_1.F
Info:      2.98 logic    u_time.phase_sum_LUT4_Z_A_LUT4_A.F
Info:      4.14 logic    u_time.tick_TRELLIS_FF_Q_CE_LUT4_Z.F
Info:      5.10 setup    u_time.tick_TRELLIS_FF_Q_6.CE
ERROR: Max frequency for clock 'clk_link': 196.04 MHz (FAIL at 213.04 MHz)
```

## 2. Fix

The command line now chooses its frame in phase 1 and registers the choice, the frame and the RUN
value it carries. The slot in phase 2 only loads the registered frame into the shifter, and the
bit count runs down to a borrow that is itself the idle flag. This is exact because the pending
flags, the bit count and the tick move only in the slot, and a request that arrives in phase 1 is
taken into the choice as it is into the pending flags. A register write is still taken in the slot,
since its data may arrive with its valid. The time base now gives the pending phase step itself as
the hold, since the lines decide one cycle earlier than before, and keeps the old hold internally
for its own ready flag.

The time base decodes its phase into registered flags one cycle ahead, so the wrap, the T0 load and
the reload no longer go through the phase sum. The Gray code of the successor and of the reload
value is kept in registers beside them, and the successor is always the count plus one. For this,
a reload from the clk_proc copy is made only in phase 0 or at the wrap. An acknowledge seen in
phase 1 or 2 waits for the wrap and loads one tick more, so the count is the same as before from
the wrap on, and the count never moves into phase 2, where the command lines read it.

Two differences remain, and neither is a rule of the specification. RUN reaches the frame choice
one cycle later, so a start or stop frame can leave one 40 MHz period later. After a reset of the
line no frame is chosen until the RUN synchronizer has refilled, so that a stop is never sent from
the synchronizer's reset value. A line also no longer starts a frame in the second phase-2 cycle
of a step of three phases, which would have broken the rule that the line changes with the falling
clock edge.

## 3. Runs

Every run below was made on a copy of commit 40328c2 with the link files of commit 19f0fa6, so
that changes of other units in the working tree did not enter. The commands were these.

```
bash tb/unit/link/ooc_timing.sh <out>                        (each unit alone, seeds 1 to 3)
yosys ... synth_ecp5 -nowidelut -top link_slice -json slice.json
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json slice.json --pre-pack clocks.py --seed N           (N = 1, 2, 3 side by side,
                                                               clk_link 213 MHz, clk_proc 120 MHz)
bash tb/unit/link/run.sh build/link_timing/unit
tb/top/run.sh verilator smoke build/link_timing/smoke
tb/top/run.sh verilator reset_link build/link_timing/top_reset_link
tb/top/run.sh verilator refloss build/link_timing/top_refloss
```

In the wrapper, DELAYF became a wire and IDDRX1F and ODDRX1F fabric flip-flops, as in the unit
script. The routed figures of each clock, the last in each nextpnr log, are given below.

| Netlist | Commit | Seed 1 | Seed 2 | Seed 3 | Total LUT4s |
|---|---|---|---|---|---|
| wrapper, clk_link | 40328c2 | 196.04 | 213.77 | 202.59 | 2,369 |
| wrapper, clk_link | 19f0fa6 | 235.18 | 229.83 | 234.80 | 2,276 |
| wrapper, clk_proc | 40328c2 | 120.53 | 123.73 | 128.67 | |
| wrapper, clk_proc | 19f0fa6 | 120.90 | 135.81 | 133.60 | |
| `time_base` alone, clk_link | 40328c2 | 209.95 | 222.27 | 217.34 | |
| `time_base` alone, clk_link | 19f0fa6 | 245.16 | 255.56 | 257.33 | |
| `command_tx` alone | 40328c2 | 294.46 | 292.31 | 301.84 | |
| `command_tx` alone | 19f0fa6 | 330.47 | 321.03 | 297.35 | |

The link group alone is unchanged at 242.01, 219.30 and 249.31 MHz for clk_link and 164.50,
162.76 and 159.62 MHz for clk_proc. A first version that registered only the command line choice
and kept the old counter made the wrapper worse (171.67, 164.99 and 183.05 MHz), because the
phase decode it shared with the time base then fed the reload, T0 and Gray paths as well.

The fix also saves logic. The yosys cell counts (LUT4, two per CCU2C, six per DPR16X4) are listed
below. In the eight-chip image, with one time base and eight command lines, this saves 225 cells.

| Module | 40328c2 | 19f0fa6 |
|---|---|---|
| `command_tx` | 129 | 112 |
| `time_base` | 519 | 430 |
| `link_group`, two chips | 1,403 | 1,403 |

The unit testbenches and the smoke (420 s), reset_link (313 s) and refloss (272 s) scenarios
passed on 19f0fa6. Two scratch benches (not committed) compared the new modules with those of
40328c2 cycle by cycle. The command line matched over 400,000 cycles of random requests, writes,
RUN changes and burst lengths, with the old RUN delayed by one cycle. The time base matched the
old count after the wrap for reloads acknowledged at every phase (2,048 compared cycles). Each
bench was seen to fail on a planted fault (a sync payload of tick plus 32, and a reload without
the extra tick). `time_copy` was not changed, and its figures of 40328c2 (139.51, 134.54 and
135.35 MHz at clk_proc) stand.

## 4. Paths Left

The worst wrapper path of clk_link is now the T0 event and T0 load into the enable of the time
valid flag, 4.25 to 4.35 ns against 4.69 ns. The worst clk_proc path lies in `time_copy`, from the
Gray synchronizer through the binary decode and the acquisition compare into the confirmed flag,
8.27 ns on seed 1 against 8.33 ns. It passes on all three seeds but with little margin. A version
that took the safe window and the next sample from registers did not help (116.37 MHz on seed 2)
and was not kept. A compare in the Gray domain would remove the decode from that path.

The routed two-chip and eight-chip images were not run again, so the clk_link figure in the full
image after the fix is not known. The Icarus four-state run and the other top-level scenarios were
not run.
