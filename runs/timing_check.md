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
