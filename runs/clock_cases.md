# Reference Flag, Chip Time and Forwarded Clock Cases

## 1. Cases

Five top-level scenarios and one unit-bench case check the reference flag on records, chip time
against image time and the phase of the forwarded clock. Each fails on the image sources of commit
d6e2749. The cases are listed below with the rule each one judges.

| Case | Rule | Input |
|---|---|---|
| `refstart` | specification 10.2, 10.4: every record made while the reference flag is set carries R | reference present, `REF_STABLE` at 10 ms, so the run comes on the local oscillator with the flag set from power-up |
| `refadopt` | as `refstart`, and no record made after the flag clears, plus D, J and a bucket or window, carries R | as `refstart`, then `REF_STABLE` written to 50 µs at 160 µs, so the image adopts the reference in mid-run |
| `reset_link_local` | specification 5.2, interface 3: chip time equals image time once the pairs have locked again | idle chips on the local oscillator, a reset of clk_link alone at 40 µs |
| `refloss_local` | as `reset_link_local` | idle chips, the reference lost at 40 µs for the rest of the run |
| `clock_phase` | specification 3.2, 3.3, 5.2: the forwarded clock is high in phases 0 and 1, and a trigger raised d after its rising edge is stamped 16 x the chips' tick plus d, within a phase | 16 triggers 1, 4, 7 ... 22 ns after a rising edge of `chip_clk_p`, 12.5 ns wide, chips synchronized |
| `tb_time_base` (unit) | as `clock_phase`, in CI | the link time-base bench, 92 triggers at every offset |

The trigger stamps are judged against the chip emulators' own counters, which advance on each
rising edge of the forwarded clock at the pin, so a stopped clock stops them. The tolerance is one
phase (4 fine units) in `clock_phase` and one tick (16 fine units) in the two local-oscillator
cases, which therefore do not depend on the clock phase.

## 2. Bench Changes That Decided Something

Three changes of the bench were needed before the cases could run. The figures before and after
are from runs of the same image sources. The start-up, up to the lock of the pairs, is the same in
every scenario that adopts the reference before T0.

| Change | Before | After |
|---|---|---|
| DCSC model: the immediate mode also ends a glitchless change left waiting | clk_link stopped from power-up to the first return to PLL_LINK (no edge in 150 µs), pairs locked at 425 µs | clk_link on PLL_LOCAL from power-up, pairs locked at 275 µs |
| Chip jitter from 90 ps to the interface budget's 0.3 ns peak to peak | pair 12 swept on the local oscillator locked at tap 60, on a bit edge, and lost lock every 72 to 96 µs | pair 12 locked at tap 28 and held lock |
| Reference interval taken from the flag of STATUS bit 1, set at T0 opening it at time zero | a flag set before T0 gave the model no interval | the model opens it D and J before T0 |

Under random initial values the DCSC model could start a glitchless change before the clock
block's reset made the select immediate, and then kept its output gated, so no existing scenario
ran on PLL_LOCAL before its first reference return. The capture model has no setup and hold
window, so with 90 ps of jitter the eye sweep, at four taps (100 ps) a step, could miss a bit edge
completely and centre the delay on it.

## 3. Runs

`python3 flow/run_checks.py --only sim-full --only top-smoke --only top-x-icarus --only unit
--jobs 2` ran on a clean export of commit 6894a67 (the image of d6e2749 with the bench and cases)
in 38 min 42 s. A first start with `--only model-unit` as well stalled with no process running,
because `top-smoke` and `top-x-icarus` wait for `model-unit` and held both workers. The run
passed 21 checks and failed 6: the five new scenarios and `unit-link`. Every
other scenario and the four-state run passed with the changed bench, each about 150 µs of
simulated time shorter than before because the pairs lock on the local oscillator. The new
cases gave the figures below.

| Case | Simulated | Run time | Result | Records received, cluster and event |
|---|---|---|---|---|
| `refstart` | 765 µs | 174 s | fail | 65 / 10, equal to the model's except R |
| `refadopt` | 765 µs | 192 s | fail | 40 / 7, equal to the model's except R |
| `reset_link_local` | 1,300 µs | 251 s | fail | 0 / 6, equal to the model's |
| `refloss_local` | 1,023 µs | 248 s | fail | 0 / 6, equal to the model's |
| `clock_phase` | 622 µs | 121 s | fail | 0 / 16, equal to the model's |
| `unit-link` | - | 138 s | fail at `tb_time_base` | - |

In `refstart` and `refadopt` every event record carries R, but no cluster record made while the
flag is set does.

```
reference flag: set 0 to end
  cluster record at time 63797 lacks R: type=0 chip=0 flags=-------- count=2 ...
reference cluster records: 65 made while the flag was set, 65 without R; 0 made after it cleared, 0 with R
reference event records: 10 made while the flag was set, 0 without R; 0 made after it cleared, 0 with R
```

In `refadopt` the flag cleared at 105,888 fine units, and the 9 cluster records and 2 event
records made after it plus D and J carry no R. After the reset of clk_link alone the chips stay
16 ticks behind the image, and after the switch at the reference loss 12 ticks, with every pair
locked.

```
chip 6 time 31ce, image time 31de at fine 204264
clock trigger 1: 11.0 ns after the rise, chip 0 tick 04b0, stamp 19216, expected 19207.04, worst difference 8.96 fine over 8 chips
clock trigger 2: 3.0 ns after the rise, chip 0 tick 44b0, stamp 281612, expected 281345.92, worst difference 266.08 fine over 8 chips
chip time: 119891 edges checked, 107163 more than a tick from image time
```

In `clock_phase` the forwarded clock is high in phases 2 and 3 at every edge checked, and every
stamp lies 9.4 to 11.9 fine units after 16 x the chips' tick plus the delay.

```
forwarded clock: 81433 edges checked, 651464 pin levels outside phases 0 and 1
clock trigger 0: 1.0 ns after the rise, chip 0 tick 0190, stamp 6412, expected 6400.64, worst difference 11.36 fine over 8 chips
clock triggers: 16 of 16 stamps more than 4 fine from chip time
```

The unit bench gave the same result: 43,380 of 43,380 levels outside phases 0 and 1 and 92 of 92
stamps 8.0 to 11.9 fine units late.

## 4. Runs on a Patched Copy

To see that each case judges the rule and not the present image, the cases were also run on a
copy of the tree with three temporary patches, none of them committed: the forwarded clock and
the frame slot two phases earlier with the sync time one tick later, a sync after every reload of
the time counter, and the ordering buffers' reference interval opened at T0 while the flag is set.
The results are given below.

| Case | Result | Figures |
|---|---|---|
| `refstart` | pass | 67 of 67 cluster and 10 of 10 event records with R, all equal to the model's |
| `refadopt` | fail | records equal to the model's, R as the rule says, but the chip-time check failed at the reference return (section 5) |
| `reset_link_local` | pass | stamps 0.96 to 3.84 fine units from chip time, no chip-time error in 119,885 edges |
| `refloss_local` | pass | no chip-time error in 119,740 edges |
| `clock_phase` | pass | no level outside phases 0 and 1, stamps 1.44 to 3.84 fine units from chip time |
| `tb_time_base` (Icarus) | pass | 43,310 levels and 92 stamps within the rule |

## 5. Not Covered

At the return to PLL_LINK the flag cleared between the two waves of pair losses that the DCSC
switch and the phase step cause, while chip 0 was one tick behind image time, and a relock's sync
moved every chip by one tick 0.8 µs later. The existing chip-time check failed on this in a run of
`refadopt` with seed 48 on the present image (11 edges) and in the patched copy (12 edges), and
passed in the run with seed 52 above, so `refadopt` can fail on it until the return is mended.

In an event record the image sets L only while a link-loss interval is open, from the loss to the
status word, and C only in the cycle of a dropped word, while the model gives every interval known
when the trigger is taken that overlaps the trigger's window, up to the close plus D and J. No
case judges event records in that span, and `refadopt` places its triggers outside it.
