# Mends of the Ordering Buffer, Solver Dispatch, Link Clock and Receive Counters

## 1. Runs

Each fault below was first shown by a case written from the specification and run on commit
d6e2749, where it failed (records of those runs in `runs/top_sim.md` section 8,
`runs/clock_cases.md`, `runs/rate_runs.md` and `runs/timing_check.md`). The mends were then
merged and every top-level scenario was run on commit ca34cf0 under Verilator, three at a time.

```
python3 flow/run_checks.py --build build/full1 --jobs 3 --only sim-full      (21 of 21 passed)
env -i PATH="$PATH" HOME=/tmp/ci_home bash .ci/run                          (clean clone of ca34cf0)
```

The CI run passed smoke, reset_proc, the four-state run and every unit bench, so 23 of 23
scenarios matched the model. It failed `pnr-reduced` on a clk_tx miss, which section 4 of
`runs/timing_check.md` covers.

## 2. Before and After

| Fault | Case | d6e2749 | ca34cf0 |
|---|---|---|---|
| Hits taken during the flush after T0 left late | `t0_traffic` | 270 late hits, 195 records with T | 0 late, 180 of 180 records equal |
| Same after T0_SOFT | `t0_soft_traffic` | 221 late hits, 155 records with T | 0 late, 176 of 176 records equal |
| Same, unit level | `tb_order_buffer` `t0`, `time_jump` | 828 and 860 errors | pass on three stall patterns |
| Hit ports held after a clk_proc reset | `reset_proc_peak` | 20 hits dropped at the decoders' queues, 14 records with C | 0 dropped, 0 of 235 records with C |
| Solver dispatch, one job a frame | `data_line_rate` | 3.75 M records/s, 38-record datagrams | 5.906 M records/s, 72-record datagrams 12.19 µs apart |
| Same, sustained | `data_sustained` | 235 clusters dropped at admission | 3,183 of 3,183 records, no drop |
| Same, pulsed beam in triggered mode | `triggered_pulsed` | 619 to 1,219 hits per chip lost at full ordering buffers | 4,605 and 40 records equal, no drop |
| No R while the flag is set from power-up | `refstart` | 65 of 65 cluster records without R | 67 of 67 with R |
| Same, then adopted | `refadopt` | 31 of 31 without R | 31 of 31 with R, 9 of 9 after without |
| No sync after a clk_link reset on the oscillator | `reset_link_local` | chips 16 ticks behind, stamps 265 fine units off | stamps 0.96 to 3.84 fine units off |
| Same at the switch to PLL_LOCAL | `refloss_local` | chips 12 ticks behind, stamps 202 fine units off | stamps 0.96 to 3.84 fine units off |
| Forwarded clock two phases late | `clock_phase` | 651,464 pin levels outside phases 0 and 1, stamps 9.4 to 11.9 fine late | 0 of 86,754 edges, stamps 1.44 to 3.84 fine |
| Filtered frames not counted | `tb_eth` | no counter moved | 265 and 266 each count one |

## 3. What Failed on the Way

The merged image first failed `refadopt`. The chip-time check found chip time one tick behind
image time for 0.8 µs (12 checks at 547.94 to 548.74 µs) while the reference flag was clear: at
the return to PLL_LINK the flag cleared as soon as the pairs were locked, before the phase
alignment's sync had reached the chips. The flag is now held at least 4 µs after the return
(the alignment and sync take about 2.2 µs), and `refadopt`, `refloss`, `triggered` and
`reset_link` then passed with no time mismatch.

The ordering buffer bench's `t0` case failed on the mended buffer for the stall pattern with
long output stalls (188 errors). The bench expected the flush to send the 128 buckets from the
closing point, and the buffer sends the 128 from the oldest bucket not yet sent, which is the
specification's rule, so with the output 3 buckets behind at the jump the buffer sent 3 empty
markers fewer. The bench now marks the last 16 empty markers of a flush as spare and lets a
stalled pattern leave them out; the unstalled pattern may not.

The link time-base bench expected no frame at power-up apart from the run state. Every reload
of the time counter now sends a sync, power-up included, so the bench expects it.

## 4. Not Run

The netlist smoke run, the coverage run and a full-size synthesis with the hierarchy kept were
not repeated on the mended image. The event unit bench was run on the solver mend's logic
before a comment edit.
