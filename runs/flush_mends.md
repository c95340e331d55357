# Mends of the Flush after a Jump of Time and of Close clk_proc Resets

## 1. Runs

Each fault below was shown by a case written from the specification and run on commit 6f7da70,
where it failed. The mends of the trigger filter and of the ordering buffer were merged with the
cases, and every top-level scenario was run under Verilator on commit ed3e76c, whose RTL and top
bench are those of the head the README names.

```
bash tb/top/run.sh verilator <scenario> <outdir>                              (each case, 6f7da70)
python3 flow/run_checks.py --build build/int8 --jobs 10 --only sim-full      (28 of 28 passed)
python3 flow/run_checks.py --build build/int6 --jobs 8                       (CI set, 8c2632d)
```

The CI set on 8c2632d passed every check but the four-state run, and `timing-reduced` as its
listed miss. Smoke and `reset_proc` passed there, so 30 of 30 scenarios matched the model.

## 2. Before and After

| Fault | Case | 6f7da70 | ed3e76c |
|---|---|---|---|
| Triggers taken during the flush after a late T0 retired at once | `trigger_jump` (T0 at 600 µs, `RELEASE_DELAY` 5,440, first trigger 4.6 µs after it) | 167 of 180 cluster records, the first event without its 13 | 180 and 15 records equal |
| Same after T0_SOFT, `RELEASE_DELAY` 400, first triggers 2.9 and 11.3 µs after it | `trigger_jump_short` | 135 of 146 cluster records, events 0 and 1 without 2 and 9 | 146 and 12 records equal |
| Absent builders held every trigger in the two-chip image | `trigger_two_chips` (300 triggers 2 µs apart) | 256 event records, 44 triggers lost, 473 of 543 cluster records | 300 event and 543 cluster records equal |
| Same, unit level | `tb_event_unit` (old markers after T0) | windows retired on the old markers, the case not drained (Icarus) | pass under both simulators |
| Flushed buckets that had not closed lost their flags | `t0_soft_flags` | 8 of 20 records made before T0_SOFT without R | 44 of 44 records equal, all with R |
| Same in a link-loss interval | `t0_soft_loss` | 5 of 9 records in the interval without L | 32 of 32 records equal |
| Same, unit level | `tb_order_buffer` `flush_flags` | 30 hits per stall pattern without L, R or C | pass |
| Reset of clk_proc during the flush | `reset_proc_flush` | 20 hits dropped (8p+7), 8 records with C | 0 dropped, 119 of 119 records equal |
| Second reset 2.4 µs after the first | `reset_proc_twice` | 20 hits dropped, 16 records with C | 0 dropped, 108 of 108 records equal |
| Same, unit level | `tb_order_buffer` `reset_flush`, `reset_sweep` | 24 hits refused from the first cycle after each reset | pass |

The records of `reset_proc_flush` and `reset_proc_twice` leave out those whose first arrival
lies in the window of the resets, where the model cannot know what the image lost, and check
`reset_resume` judges that window: 2 resets asked for and seen, 0 hits dropped at the decoders'
queues, 0 records with C after the resets' D and J.

The top bench drives no trigger earlier than about 4 µs after a T0 pulse with RUN written
after it, or 2.9 µs after T0_SOFT, so the first triggers lie there rather than 2 µs after T0.
Both lie inside the flush. The model also had a fault that `trigger_two_chips` showed: a 257th
trigger displaced the oldest one, where the specification loses the new one. It now counts the
new one in `TRIGGERS_LOST`.

## 3. Cost

| Unit | Out of context, MHz, seeds 1 to 3 | LUT4 | FF | Commit |
|---|---|---|---|---|
| ordering buffer, before | 128.9, 128.1, 131.8 against 120 | 1,675 | 1,096 | 6f7da70 |
| ordering buffer, after | 124.4, 123.2, 125.2 against 120 | 1,944 | 1,126 | 2611b2d |
| event unit, before | 132.4, 130.0, 134.2 against 120 | 3,926 | 1,732 | 6f7da70 |
| event unit, after | 127.5, 128.1, 125.4 against 120 | 3,966 | 1,763 | bdbe15f |

The ordering buffer keeps one DP16KD for its list and uses 22 LUT RAM blocks (14 before). In the
whole image of 8c2632d this gives 72,004 LUT4 (86 %) and 76,767 logic cells with the carry feed
cells (91 %), against 69,903 and 74,566 at 2792622.

## 4. What Failed on the Way

The merged bench failed the four-state run under Icarus: the new `second_reset_gap` variable
was declared after the scenario reader that sets it, which Verilator accepts and Icarus does
not. The declaration moved ahead of the reader, and the four-state run passed in 75 s.

The event unit bench failed its table case after the new old-marker case: the old-marker case
left a trigger held with the reset value of `TRIGGER_RETAIN`, and the table case, which continues
from the state before it, expected that trigger gone. The old-marker case now runs ahead of the
T0 case, which starts from a reset, and the bench passes 54 cases under both simulators.

## 5. Not Run

The netlist smoke run, the coverage run and the full-size place and route were not repeated on
the mended image. The two-chip routed timing of 8c2632d (clk_proc 79.9, clk_link 144.9 MHz
missed, clk_tx 140.4 MHz met) is one seed and falls within the spread of earlier runs.
