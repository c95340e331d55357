# Timing Check of the Routed Two-Chip Image

## 1. Cause

CI listed the whole two-chip timing check as a miss, because clk_proc and clk_link miss their
targets. Every other failure of the same check was then reported as that listed miss too: a
lowered `FREQUENCY` in `constraints/timing.lpf`, a dropped constraint, or a new miss of clk_sram,
clk_tx or clk_rx. The one target that judged the constraint values alone, `constraints-check`, ran
only on the mutant copies, never on the design.

## 2. Fix

`flow/check_timing.py` takes `--except CLOCKS`, which leaves the achieved frequency of the named
clocks unjudged, and `--only CLOCKS`, which judges the named clocks alone. The routed two-chip
image is now judged twice from one nextpnr log.

| Check | Command | Fails on |
|---|---|---|
| `pnr-reduced` | `check_timing.py --except clk_proc,clk_link` | a missing clock, an unknown clock, a constraint that differs from the clock table, a miss of clk_sram, clk_tx or clk_rx, an unparsed or unrouted log |
| `timing-reduced` | `check_timing.py --only clk_proc,clk_link` | a miss of clk_proc or clk_link, a missing clock or a differing constraint of those two |

Only `timing-reduced` is listed in `tests/known_misses.txt`. Mutant M05 (rgmii_rxc at
112.5 MHz) now runs `make pnr-reduced` on the main two-chip netlist, and `constraints-check` was
removed.

## 3. Runs

`make pnr-reduced BUILD=build` on commit 88ea9e2 (RTL as at d6e2749) placed and routed the
two-chip image in about 17 min with the figures below, the same as those of commit cb0bec4.

```
  clk_link  target  160.00 MHz  achieved  157.80 MHz
  clk_proc  target   90.00 MHz  achieved   80.68 MHz
  clk_sram  target  125.00 MHz  achieved  153.63 MHz  met
  clk_tx    target  125.00 MHz  achieved  132.82 MHz  met
  clk_rx    target  125.00 MHz  achieved  137.02 MHz  met
```

On that log `--except clk_proc,clk_link` passed and `--only clk_proc,clk_link` failed. Four
copies of the log, each changed in one line, were checked with `--except clk_proc,clk_link`, and
each failed.

| Change to the log | Check output |
|---|---|
| rgmii_rxc constraint 112.50 MHz | `clk_rx ... constraint 112.50 MHz differs from the specified 125.00 MHz` |
| clk_sram achieved 120.00 MHz, FAIL | `clk_sram ... achieved 120.00 MHz  MISSED` |
| clk_tx line deleted | `clock clk_tx missing from the report` |
| clk_proc constraint 80.00 MHz | `clk_proc ... constraint 80.00 MHz differs from the specified 90.00 MHz` |

A clock name outside the table in `--except` fails with its reason. The mutation run of M05 alone
(`python3 flow/mutate.py --build build/mutation --main-build build run M05`) placed and routed
the mutant in 485 s, and the check reported `clk_rx ... constraint 112.51 MHz differs from the
specified 125.00 MHz` and failed, so the mutant was caught.

## 4. clk_tx Misses on the Mended Image

The CI run of commit ca34cf0 on a clean clone, with an empty HOME, failed `pnr-reduced` in
617 s, because clk_tx missed in the two-chip image.

```
  clk_link  target  160.00 MHz  achieved  155.93 MHz  missed, not judged
  clk_proc  target   90.00 MHz  achieved   82.10 MHz  missed, not judged
  clk_sram  target  125.00 MHz  achieved  154.11 MHz  met
  clk_tx    target  125.00 MHz  achieved  124.72 MHz  MISSED
  clk_rx    target  125.00 MHz  achieved  150.33 MHz  met
    worst clk_tx:  8.03 ns (0.54 logic, 9 steps) u_eth.u_core.u_mac_tx.kind_TRELLIS_FF_Q.Q -> ...
```

The clk_tx logic did not change between d6e2749 and ca34cf0. The path runs from the MAC
transmitter's source selection through its payload state to a clock enable, and 4.66 ns of its
8.02 ns is one net from (88,16) to (79,14), so the miss comes from where this placement put the
Ethernet core, after the receive side, ordering buffers and command lines changed around it.
No fix was tried in this round. clk_tx is now listed with clk_proc and clk_link in
`REDUCED_MISSES`, so `timing-reduced` judges the three and `pnr-reduced` still fails on any
constraint that differs and on a miss of clk_sram or clk_rx.

## 5. Two-Chip Image after the Flush and Reset Mends

The CI run of commit 5760d4a on a clean clone, with an empty HOME, passed `pnr-reduced` in
464 s, and `timing-reduced` stayed the one listed miss.

```
  clk_link  target  160.00 MHz  achieved  144.91 MHz  missed, not judged
  clk_proc  target   90.00 MHz  achieved   79.93 MHz  missed, not judged
  clk_sram  target  125.00 MHz  achieved  133.76 MHz  met
  clk_tx    target  125.00 MHz  achieved  140.35 MHz  met
  clk_rx    target  125.00 MHz  achieved  149.63 MHz  met
    worst clk_link:  6.91 ns (0.90 logic, 13 steps) u_time.phase_sum... -> g_command[0].u_command.prepare...
    worst clk_proc: 12.51 ns (1.62 logic, 21 steps) g_builder[0].u_builder.entry_gen... -> g_builder[0].u_builder.patch_b_index...CE
```

The ordering buffers and the trigger filter changed, but neither worst path runs through them.
The clk_proc path is a builder's store generation into its patch index enable, 10.9 ns of it
routing, and the clk_link path is the time base's phase sum into a command line, as in
section 4. clk_tx met this time with the same MAC logic. The run is one seed, and no fix was
tried.

## 6. Two-Chip Image Restored after the Flush and Reset Mends

### 6.1 Cause

The flush and reset mends (commits 6f7da70 to 6a01f38) lowered clk_proc of the routed two-chip
image on the committed seed from 82.10 to 78.03 MHz and clk_link from 155.93 to 131.84 MHz. All
runs below were made with the CI settings (two-chip netlist, static placer, router2), seeds 1 to
4 side by side, each tree synthesized from its own files. The command is now
`make pnr-reduced-seeds`.

| Tree | Seed | clk_proc | clk_link | clk_tx | clk_rx | clk_sram |
|---|---|---|---|---|---|---|
| 6f7da70, before the mends | 1 / 2 / 3 / 4 | 82.10 / 82.13 / 80.28 / 83.51 | 155.93 / 140.94 / 141.48 / 154.30 | 124.72 / 127.65 / 134.05 / 142.49 | 150.33 / 120.54 / 127.99 / 139.22 | 154.11 / 130.62 / 151.56 / 150.90 |
| 6a01f38, after the mends | 1 / 2 / 3 / 4 | 78.03 / 73.52 / 85.05 / 75.11 | 131.84 / 144.93 / 152.28 / 137.38 | 147.23 / 139.14 / 135.17 / 143.10 | 153.26 / 125.93 / 149.21 / 142.33 | 138.48 / 149.97 / 146.74 / 140.92 |
| 6a01f38 with the ordering buffer files of 6f7da70 | 1 / 2 / 3 / 4 | 70.97 / 85.88 / 71.38 / 81.58 | 146.46 / 153.94 / 141.72 / 139.82 | 142.07 / 144.93 / 120.13 / 149.72 | 136.31 / 149.81 / 161.06 / 152.91 | 145.35 / 141.78 / 144.43 / 136.35 |

The worst paths were of the same families before and after the mends, in logic the mends did not
change: in clk_proc a builder's candidate test (the item time through the join compare and the
merge push into the enable of its root register, 12.2 to 13.6 ns with about 2 ns of logic), the
filter's queue RAM output into a solver's job registers and a solver divider, and in clk_link a
pair's sweep or relock request into the command line's slot decision, across the die. With the
ordering buffer of 6f7da70 put back, clk_proc spread as widely as at 6a01f38 (70.97 to 85.88 MHz),
so the larger buffer does not cost the time by itself. The mends added 275 LUT4, 105 FF and 16 LUT RAM
blocks to the two-chip image and moved the placement of these long paths. Their margin was too small to
absorb that, so the fix shortens them instead.

### 6.2 Fix

| Path family | Change | Commit |
|---|---|---|
| builder candidate test | two signs on carry chains of their own from registers, t - last and last - (t - J), with t - J loaded beside the head of the item queue | 25d9871 |
| filter queue RAM to the solvers | the solver job takes a register copy of the queue entry; a simulation check stops on an offer whose copy differs | 2a3b85d |
| pair requests to the command line | relock, sweep and sync requests count from their pending registers | 8d0ac16 |
| time base validity and alignment | time_valid cleared by the T0 event alone; the alignment's edge and cycle counts in a block of their own | 2afe1f6, 837e63b |
| clk_link reset | each chip's pairs release from a reset synchronizer of their own, in the same cycle as the group's | 36d427c |
| clk_rx request hand-off | the copies into the wait and hand registers and the handshake start follow their decision by a cycle | 36d427c |

Out of context the builder went from 109.17 / 106.51 / 111.59 to 117.08 / 113.16 / 114.94 MHz on
seeds 1 to 3 at 120 MHz, for 15 more cells. Every change keeps the records and the cycles per hit
of the unit benches. The alignment counts may count once more in the cycle a reference loss ends
an alignment, and they are read only at its cycle 65, so the step is unchanged.

### 6.3 Runs

The tree of commit a23382f (RTL as at the landed head) gave the figures below.

| Seed | clk_proc | clk_link | clk_tx | clk_rx | clk_sram |
|---|---|---|---|---|---|
| 1 (committed) | 85.87 | 204.04 | 151.35 | 153.42 | 134.48 |
| 2 | 87.26 | 184.43 | 141.34 | 164.85 | 146.67 |
| 3 | 86.51 | 162.84 | 126.94 | 160.77 | 141.70 |
| 4 | 86.95 | 169.00 | 137.53 | 164.45 | 150.40 |

clk_proc still misses 90 MHz on every seed. Its worst paths are the filter's cursor through the
accept into the cluster merge and a logic block beyond it (seed 1, 11.67 ns, 2.87 ns of logic),
a builder's own slot into the read address of table X (seed 2), a solver divider (seed 3) and a
builder's entry generation into the item queue enable (seed 4). clk_link, clk_tx, clk_rx and
clk_sram meet on all four seeds, so `REDUCED_MISSES` now holds clk_proc alone and `pnr-reduced`
judges the other four clocks.

Two trees between these failed the committed seed and were not kept. The one before the link
reset and hand-off changes (main after the builder change, 264a6e5 and the filter and time base
changes) gave clk_link 112.64 MHz on seed 1, because the link group's single reset net ran 8.2 ns
to a pair's flip-flops, and clk_rx 122.06 MHz from the request decision into the hand registers'
enables. A later tree with a faster register file (out of context 101 to 125 MHz) gave clk_proc
70.42 MHz on seed 1: an ordering buffer's reset, used as data in its closing point, ran 3.7 ns
from its synchronizer and then 5.0 ns into the interval compare. That register file change was
taken back out, and the path is listed in the README.

The CI run of commit 2c1ac32 (RTL as at a23382f) on a clean clone with an empty HOME passed
`pnr-reduced` in 489 s with the figures of seed 1 above, and listed `timing-reduced` and
`unit-order_aside`. Its whole image packs to 71,853 LUT4 (85 %) and 76,612 logic cells (91 %),
against 72,004 and 76,767 at 5760d4a.
