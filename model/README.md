# Bit-Exact Model

## 1. Design

The model is the reference for every record of the image. It is written in C++17 and implements the
fixed-point chain of the specification step by step: the pair receiver, the time extension, the
ordering buffer, the flag intervals, the ToT inversion, the cluster builder, the trigger filter, the
feature solver and the record packing. The same library holds the generator of hits, coefficients,
triggers and testbench actions, and a double-precision chain used for the precision bars.

The library sits in `src/`, one file per step, and the three programs in `app/`. The build uses
`g++ -std=c++17 -O2` and writes everything to `BUILD` (default `../build/model`).

The make targets are listed below.

| Target      | Action                                                                       |
|-------------|------------------------------------------------------------------------------|
| `all`       | builds `libmfx.a`, `mfx_gen`, `mfx_model`, `mfx_precision` and `mfx_test`    |
| `test`      | runs the unit tests, which end with the line `N passed, M failed`            |
| `perturb`   | runs every test with its first expectation changed and fails if one passes    |
| `precision` | runs `mfx_precision 100000 100000 1`                                         |
| `cases`     | generates every scenario of `tests/cases/model` and runs the model on it     |

## 2. Programs

`mfx_gen SCENARIO OUTDIR` writes the input directory of one scenario. `mfx_model INDIR OUT` runs the
chain on such a directory and writes the cluster records to `OUT`, the event records to
`OUT.events` and the counters to `OUT.counters`. `mfx_precision N_PHOTON N_TRACK SEED` runs isolated
clusters through both chains, prints the share within 0.5 % in energy and within 1/64 pixel in
centroid per kind, then every cluster outside, and exits non-zero when a kind is below 99 %.

## 3. Files

Times are counted from T0 in image time. A slot is one character time, 31.25 ns, so slot n is sent
at n x 31.25 ns. Fine units are 1/16 tick (1.5625 ns). The files of an input directory are given
below.

| File              | Written by         | Content, one item per line                                                   |
|-------------------|--------------------|------------------------------------------------------------------------------|
| `pair_NN.txt`     | generator          | one character per slot as 3 hex digits, bit 8 K and bits 7:0 the byte        |
|                   | testbench          | or `SLOT HEX` with a decimal slot, slots rising, missing slots lost          |
| `sram.hex`        | generator          | 524,288 words of 18 hex digits, word address {chip, row, col}                |
| `triggers.txt`    | generator          | trigger time in decimal fine units, a multiple of 4                          |
| `config.txt`      | generator          | `ADDR DATA` in hex, byte address and 32-bit value, written before the run    |
| `events.txt`      | generator          | `TIME_NS drop PAIR END_NS`, `TIME_NS refloss END_NS`, `TIME_NS reset DOMAIN`, `TIME_NS t0_soft`, `TIME_NS t0_pulse` |
| `truth.txt`       | generator          | `cluster chip kind time_fine pixels energy_kev x y tot_energy_kev tot_x tot_y` |
| `flag_events.txt` | testbench, optional | `TIME_FINE KIND [PAIR]`, kind `loss_open`, `loss_close`, `data_loss`, `ref_open`, `ref_close` |

A pair line from 0x200 up stands for a character received with a code error. Every generated pair
starts with `lead_us` of K28.5, by default 64 µs (2,048 slots), and generated hits start after it.
Every pair ends with an idle tail of `RELEASE_DELAY` plus 192 ticks, the join time and 2 µs, so that
every cluster closes inside the files.

A `t0_soft` line is a write of `CONTROL` with RUN and T0_SOFT. From that time on the chips stamp their
hits with the time since it, and the model restarts its own time there. The testbench makes the write at
that time and the image restarts its time a little later, so hits after it must be read out long enough
after their time to stay on time in both. Flag edges and triggers count from the first T0, so a scenario
with a `t0_soft` has neither after it. A `t0_pulse` line is a pulse on t0_in at that time, and the model
takes it as a `t0_soft`. The image restarts its time about two ticks after the pulse, so hits read out
10 ticks after their time stay on time in both. The rule on flag edges and triggers holds for it too.
The top-level testbench places the scenario's drops, reference losses, resets and timed register
writes in the generator's time, which runs on from the first T0 across every restart, and logs the
link and flag edges it sees in that time.

A word with a bad CRC (`crc_error`) is a hit word of zeros with its CRC inverted. Its characters take
the pair's idle slots from the first slot at or after its time, and the generator fails when a slot
or the one before is not idle.

In `truth.txt` a cluster holds the pixels the chips sent that are not masked. Columns 6 to 8 give
the deposited energy and its centroid, and columns 9 to 11 the double-precision inverse of the
integer ToT and its centroid. Centroids are in pixels with the pixel centre at +0.5. Comment lines
start with `#`.

The model writes each record as 40 hex digits, bits 159 to 0. `OUT` holds the cluster records chip
by chip, each chip in the order its clusters closed, and in triggered mode one copy per selecting
event in trigger order. `OUT.events` holds the event records in trigger order. `OUT.counters`
holds `NAME VALUE` lines, named per pair (`HITS_PAIR_05`) or per chip (`CLUSTERS_CHIP_3`).

## 4. Scenario Files

A scenario is a list of `key = value` lines, and `#` starts a comment. The keys are listed below
with their defaults.

| Key                                     | Default | Meaning                                                      |
|-----------------------------------------|---------|--------------------------------------------------------------|
| `seed`, `coefficient_seed`              | 1, 1    | seeds of the hits and of the coefficients                    |
| `duration_us`                           | 100     | time over which clusters are generated, after the lead       |
| `lead_us`                               | 64      | K28.5 at the start of every pair, at least 1 µs              |
| `chips`                                 | 8       | chips 0 to chips - 1 send hits, the others idle              |
| `occupancy`                             | 1.0     | Mhits/s per chip, during beam pulses when pulsed             |
| `photons`, `tracks`                     | 1, 0    | relative weights of the two kinds                            |
| `photon_min_kev`, `photon_max_kev`      | 3, 60   | range of the photon spectrum (lines and a continuum)         |
| `line_share`                            | 0.45    | share of photons from fluorescence lines                     |
| `photon_sigma_min`, `photon_sigma_max`  | 0.08, 0.35 | charge cloud sigma in pixels                              |
| `photon_pixels`                         | 0       | when set, the photon keeps its n largest shares              |
| `track_straight`, `track_diagonal`, `track_curled` | 1, 1, 1 | relative weights of the track shapes             |
| `track_min`, `track_max`                | 2, 64   | pixel count, drawn log-uniform                               |
| `mip_kev`                               | 16      | most probable loss per pixel pitch of path                   |
| `masked_per_chip`                       | 4       | masked pixels per chip                                       |
| `disorder_us`                           | 6.0     | largest readout delay after the arrival time                 |
| `chip_queue`                            | 1024    | chip output queue, hits                                      |
| `chip_threshold_kev`                    | 0.5     | a pixel is sent when its energy exceeds t by this much        |
| `mode`                                  | data    | `data` or `triggered`                                        |
| `trigger_rate_khz`                      | 0       | Poisson trigger rate                                         |
| `beam_period_us`, `beam_width_us`       | 0, 0    | pulsed beam, hits only inside pulses                         |
| `beam_phase_us`                         | 0       | pulses start at this time plus every multiple of the period  |
| `beam_trigger`, `beam_trigger_delay_us` | 0, 0.2  | one trigger per pulse, after its start                       |
| `drop`                                  |         | `TIME_US PAIR DURATION_US`, repeatable                       |
| `refloss`                               |         | `TIME_US DURATION_US`, repeatable                            |
| `reset`                                 |         | `TIME_US DOMAIN`, repeatable                                 |
| `t0_soft`                               |         | `TIME_US`, on a tick, repeatable                             |
| `t0_pulse`                              |         | `TIME_US`, on a tick, repeatable                             |
| `crc_error`                             |         | `TIME_US PAIR COUNT`: `COUNT` words with a bad CRC back to back, repeatable |
| `hit_series`                            |         | `START_US PERIOD_US COUNT CHIP ROW COL STEP KEV READOUT_US [PAIR]`: one-pixel hits placed by hand, the column stepping by `STEP`, each read out `READOUT_US` after its time, on pair `PAIR` (0 or 1) of the chip when given, repeatable |
| `register.NAME`                         |         | value of a configuration register, for example `register.JOIN_TIME` |

The default disorder is 6.0 µs and not 6.4 µs. A hit that waits behind 1,023 others leaves about
128.1 µs after its readout, so with 6.4 µs of disorder it could reach the buffer after its bucket
is released, and the late flag would then depend on the latency of the receiver.

Without a pair, a hit of `hit_series` takes whichever pair is free first, which for isolated hits is
always pair 0.

A line that starts with `#@` is not read by the generator. It goes to the top-level testbench
(`tb/top`), which reads most such lines in `tb_top.v`. By default the comparison leaves out the
records around every reset of clk_proc or clk_link. Two testbench lines change what is judged
around resets, as listed below.

| Line                  | Effect                                                                                  |
|-----------------------|-----------------------------------------------------------------------------------------|
| `reset_window off`    | no record is left out around a reset, so every record is compared                       |
| `reset_positions all` | the run fails unless the clk_proc resets after T0 end at all 16 values of tick bits 3:0 |

A link that stays broken is made with the testbench lines below. Times are in scenario time, and the
link events of the run hold the start and end of each damaged stretch and the time each chip sends a
status word.

| Line                                   | Effect                                                                                                                         |
|----------------------------------------|--------------------------------------------------------------------------------------------------------------------------------|
| `invalid_line US PAIR LENGTH_US`       | every character of `PAIR` goes out as an invalid code from `US` for `LENGTH_US`                                                |
| `invalid_line_in_reset PAIR LENGTH_US` | the same from the start of the first clk_proc reset after T0, and the run fails unless the pair unlocks before that reset ends |
| `relock_ignored CHIP FROM_US TO_US`    | the chip ignores every relock request from `FROM_US` to `TO_US`                                                                |

The checks below judge one flag of the cluster records of one chip by first-arrival time, over every
record received, around a reset too. Each fails when it finds no record to judge.

| Line                                              | Passes when                                                                         |
|---------------------------------------------------|-------------------------------------------------------------------------------------|
| `check flag_on FLAG CHIP FROM_US TO_US COUNT`     | exactly `COUNT` records lie in the span and each carries `FLAG`                     |
| `check flag_off FLAG CHIP [FROM_US TO_US]`        | no record in the span, or in the run, carries `FLAG`                                |
| `check flag_off_after_status FLAG CHIP MARGIN_US` | no record past the chip's last status word plus D, J and `MARGIN_US` carries `FLAG` |

## 5. Timing of the Model

A character is complete at the end of its slot, so a hit arrives at (n + 1) x 31.25 ns, with n the
slot of its last character. The time counter copy used for the time extension and the late test is
the tick that holds this instant. A gap in the slots of a pair is a loss at the end of the first
missing slot.

Events of the same fine time are taken in this order: flag edges, triggers, the release of a bucket
(every chip at once, with the markers, closes and trigger retirement), then characters in pair
order. A hit that arrives in the tick in which its bucket is released is therefore late. The model
stops after the last slot of the longest pair file, and clusters still open then give no record.

## 6. Readings of the Specification

The following choices are made where the specification leaves a point open.

1. A character with a code or disparity error takes a data position in the framing count, and its
   word is dropped. A K character after it, at positions 1 to 7, is a framing error.
2. After any loss the pair ignores characters until 16 consecutive K28.5 have been received.
3. When `flag_events.txt` is present it gives every link-loss, receiver data-loss and reference
   edge. Without it the model opens a link-loss interval at its own loss declarations, closes it at
   the next status word of that pair, and opens a data-loss interval at every word it drops. A
   `ref_open` at time zero stands for a reference flag already set at T0, so its interval starts D
   and J before T0 and covers every record from the start.
4. A data-loss interval of an ordering overflow is centred on the time of the dropped hit. One of
   a dropped word is centred on the time the word was dropped.
5. Interval ends are inclusive. A fifth interval extends the newest one to the new end, or leaves
   it open. A closed interval is retired when the end of the released bucket passes its end. The
   link-loss interval of a chip closes when both pairs that opened it have closed.
6. Intervals are applied to a hit when it leaves the ordering buffer, with the edges known then.
   An event record takes the intervals known when its trigger is taken, and its busy flag from the
   ordering buffers only, since the model has no output buffer.
7. A trigger is retired when T - (g - WINDOW_PRE + WINDOW_WIDTH + 16 x TRIGGER_RETAIN) > 0, after
   every chip has processed marker T. A trigger that finds 256 held is lost, with no event record
   and no event number, and counted in `TRIGGERS_LOST`. `TRIGGERS` counts the lost ones too. The
   model has no event builder, so it takes a trigger even while 16 event records would wait.
8. `LATE_CLUSTERS` counts clusters whose first arrival precedes the window start of the oldest
   trigger held, while at least one trigger is held. A closed cluster waits for matching until
   the time reaches its first arrival plus `WINDOW_PRE`.
9. An entry whose slot is free is not live, even when the generations are equal. The free list
   gives the lowest free slot. An early close in step 3 happens before the slot is taken, so the
   new cluster may take the slot just freed.
10. The saturation flag is set when the pixel count would pass 2,047.
11. The address check comes before the mask, so a mismatching word is never masked.
12. Sums leave the builder wrapped to the stream widths of `rtl/mfx_defs.vh`, which changes nothing
    below 2,048 pixels.
13. In data-driven mode the model drops no cluster, so `DROPPED_CLUSTERS` stays at zero.
14. At a `t0_soft` or `t0_pulse` the 128 buckets not yet released leave at once, each hit with the
    flags of the intervals that overlap its bucket, as at a release. Closing then goes on from the first
    bucket whose release tick is not past at the new time.
