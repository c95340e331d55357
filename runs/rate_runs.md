# Rate Targets in Top-Level Runs

## 1. Scenarios

Four top-level scenarios check the rate targets of the requirements, and the Ethernet unit bench
gained a case for filtered frames. Each scenario file states its pass rule in its header. The
scenarios are listed below.

| Scenario | Input | Judged |
|---|---|---|
| `data_sustained` | data-driven, 3.6 Mhits/s per chip of six-pixel photons for 650 µs (3,185 clusters, 4.9 M/s), `RELEASE_DELAY` 1,024 | every record equal to the model's, no drop counter moving, hits per pair equal |
| `data_line_rate` | data-driven, every pair at peak with six-pixel photons for 120 µs (1,271 clusters, 10.6 M/s), `RELEASE_DELAY` 1,024, `FLUSH_TIME` 1,250 | at least 5 M records/s on the line from 120 to 260 µs after T0, missing records equal to the counted admission drops |
| `triggered_peak` | triggered, every pair at 8 Mhits/s of photons and tracks for 300 µs, Poisson triggers at 100 kHz, defaults otherwise | every record and event equal to the model's, no drop counter moving |
| `triggered_pulsed` | triggered, a 0.5 µs pulse every 10 µs holding 80 six-pixel hits per chip (every pair at peak) for 450 µs, its trigger 0.2 µs after the pulse start, defaults otherwise | as `triggered_peak` |

The photons are made six pixels wide with a charge cloud of 1.0 to 1.2 pixels and 40 to 60 keV,
which gives a mean of 5.99 pixels. The release delay of 1,024 ticks shortens the data-driven runs
and still covers the chips' queues, so no hit is late. At 400 ticks the model counted 154 to 336
late hits on three chips, each of which would have made an extra record. In the two triggered
scenarios the bench's trigger source sends no trigger while `busy_out` is high, and the check
`events_equal_driven` counts the withheld ones. The drop counters judged are 8p + 6, 8p + 7,
130 + 16c, 140 + 16c and 258, besides the chips' own drops.

## 2. Runs on the Current Image

The four scenarios and the smoke scenario were run at commit 245cc55, whose RTL is that of
d6e2749, with the command below on four cores (6 min 27 s in all, one shared Verilator build).

```
python3 flow/run_checks.py --build BUILD --jobs 4 --only top-data_sustained --only top-data_line_rate \
    --only top-triggered_peak --only top-triggered_pulsed --only top-smoke --only unit-eth
```

The results are given below. The run time includes the model and the wait for the shared build.
An earlier run of the four scenarios, on the same sources but for the place of one declaration,
gave the same figures in 234 to 320 s each.

| Scenario | Simulated | Simulation | Run | Result | Figure |
|---|---|---|---|---|---|
| `data_sustained` | 1,542 µs | 176 s | 255 s | fail | 235 clusters dropped at admission, 17 to 40 per chip, line at 3.74 M records/s |
| `data_line_rate` | 1,018 µs | 107 s | 185 s | fail | 3.751 M records/s against 5 M/s |
| `triggered_peak` | 1,323 µs | 150 s | 210 s | pass | no hit lost, busy raised once, one trigger withheld |
| `triggered_pulsed` | 1,663 µs | 189 s | 218 s | fail | 619 to 1,219 hits per chip dropped at full ordering buffers |
| `smoke` | | 91 s | 169 s | pass | 353 of 353 records, as before the bench changes |

The line-rate run sends every datagram with 38 records, closed by `FLUSH_TIME`.

```
record rate: 3.751 M records/s between 120.77 and 252.48 us, 14 data frames of 38 to 38 records (mean 38.0), 10.10 to 10.14 us apart, 5.0 M/s required
```

At 4.9 M clusters/s the solver queue fills after about 400 µs of records, and the first missing
record has its first arrival at 493.7 µs after T0. The pulsed run raises busy at 328 µs after
T0, 258 µs after the first pulse, and keeps it until 784 µs. The 19 triggers of that time are
withheld, and the buffers still overflow.

```
triggers: 45 generated, 26 driven, 19 withheld while busy, 26 event records
  hits of chip 0 dropped at a full ordering buffer: 619 (counter 130)
  hits of chip 7 dropped at a full ordering buffer: 1219 (counter 242)
drops: 49 drop counters read, 8 of them or the chips' drops not zero
```

The Ethernet unit bench fails under Icarus and Verilator with the lines below. No counter moves
for the frame to 02:00:4D:46:00:02, and only 263 for the frame to port 0x4D47.

```
counters 263-266 moved by 0 0 0 0
100338099 ps  FAIL  frame to another MAC address counted as dropped
counters 263-266 moved by 1 0 0 0
122054842 ps  FAIL  frame to another UDP port counted as a bad UDP header
```

## 3. Trial of a Mended Image

To see that the scenarios can pass, they were run on a scratch copy of the tree whose solver b
starts its frame 12 beats after solver a's, with the receive side counting a frame to another
MAC address in 265 and one to another port in 266. The copy is not committed and is not the mend.
All four scenarios and the Ethernet unit bench passed. The figures are given below.

| Scenario | Run | Figure |
|---|---|---|
| `data_sustained` | 320 s | 3,183 of 3,183 records, no drop, 4.87 M records/s on the line |
| `data_line_rate` | 261 s | 5.906 M records/s, datagrams of 72 records 12.19 µs apart, 1,269 of 1,269 records |
| `triggered_peak` | 309 s | as on the current image |
| `triggered_pulsed` | 362 s | no hit lost, busy from 467 to 657 µs after T0, 5 of 45 triggers withheld, 4,605 records and 40 events equal to the model's |

## 4. Checks Seen to Fail

`record_rate` and `no_drops` fail on the current image and pass on the trial. The check
`events_equal_driven` failed on a copy of the `triggered_peak` summary with the withheld count
lowered by one. `compare.py` stops with a reason when `data_frames.txt` is missing or a drop
counter was not read.

## 5. Notes and Not Checked

In `triggered_peak` the image raised busy from 347 to 459 µs after T0, on the current image and
on the trial alike, while the model's ordering buffers never held more than 1,093 hits. So the
image's buffers held a backlog of at least 190 hits with only a tenth of the clusters in a
window. No hit was lost. The cause was not traced. The model has no backlog, so its busy flag on
an event can differ from the image's whenever the image holds one. In these scenarios no trigger
is sent while busy is high, so no event carries the flag on either side, except for a trigger
that meets the rising edge.

The withheld trigger is not sent later, as a trigger source that stops on busy does. The record
rate is measured from the frames' ends at the PHY model, so a window holds whole frames only.
Specification 13.2 gives a 1,538-byte slot for 72 records, while 5.91 M records/s and the
measured 12.19 µs per frame correspond to 1,522 bytes. The `peak` scenario is named for six-pixel
photons, but its clusters have 4.2 pixels on average (16 M clusters/s). No scenario was run with
one-pixel clusters, under Icarus, or longer than 1.7 ms.
