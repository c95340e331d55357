# manzanita-fex readout image

Production image of the eight-chip pixel-module readout board, for the LFE5U-85F (grade 8,
CABGA554). The image takes 16 LVDS pairs at 320 Mb/s from eight 256 x 256 pixel chips, orders
each chip's hits in time, converts ToT to energy with per-pixel coefficients from a 512K x 72
SRAM, builds clusters, computes their centroid, energy, first-arrival time and principal axes,
and sends 20-byte records in UDP datagrams over RGMII. The same port carries the register
protocol.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, exact arithmetic, clustering rule, flags, rates and their derivations |
| `doc/interface.rst` | ports, interface timing budgets, register protocol, register map, outcome where requests meet |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/pin_bank_plan.rst` | every port's pin, bank and standard, written by `flow/pin_plan.py` |
| `doc/clock_reset_plan.rst` | clocks, link clock switch, resets of each domain, clock crossings |
| `model/README.md` | the bit-exact model: programs, file formats, scenario keys |
| `runs/` | records of the runs that decided something, failed ones too |

## Build and test

The test command, which CI runs through `.ci/run`, is

```
make test
```

It runs, side by side: Verilator lint of the whole image, the datasheet check, the model's unit
tests, every unit testbench (`tb/unit/*/run.sh`) under Icarus and Verilator, the top-level
testbench against the model on the smoke scenario and on a reset of clk_proc alone in mid-traffic
(`reset_proc`), the top-level testbench from random initial values on six Verilator seeds
(`powerup`), the Icarus four-state run, synthesis of the
whole image, packing for the device with the pin check and the fan-out check (no net other
than a clock above 1,100 sinks), a place and route of a two-chip image with the real
constraints, the clock-crossing check on that routed image, and the mutation check of `tests/mutants.tsv`. It prints one line per check and closes with
`N passed, M failed`. A check that fails and is listed in `tests/known_misses.txt` is reported as
a listed miss with its reason. The routed two-chip image is judged by two checks:
`pnr-reduced` fails on a missing clock, on a constraint that differs from the specification's
and on a miss of any clock but clk_proc, the one that misses today, and
`timing-reduced` judges clk_proc alone and is a listed miss. On this machine a run of commit
29274f2 from a clean clone with an empty HOME took 11 min 0 s. It passed 25 checks, with
`timing-reduced` as its listed miss, and caught 4 of 4 mutants. Synthesis of the whole image took
631 s of it.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make sim-full` | every other top-level scenario of `tests/cases/top` under Verilator |
| `make sim-netlist` | the smoke scenario on a synthesized two-chip netlist against the model, with the project's own cell models (about 17 min) |
| `make pnr-reduced-seeds` | place and route of the two-chip image with the CI settings on seeds 1 to 4 side by side, every clock of each seed listed |
| `make pnr` | place and route of the whole image on seeds 1 to 4 side by side, all four reported, the clock-crossing check on the committed seed and the placement picture |
| `make bitstream` | compressed bitstream of the committed seed and the packed-size check |
| `make coverage` | line coverage of the RTL by the top-level scenarios, 90 % required |
| `make model` | the Murphi models of the register protocol and the SRAM arbiter (rumur from Debian) |
| `make precision` | the model's precision run, 100,000 photon clusters and 100,000 tracks |
| `make release` | all of the above from a clean checkout |

`build/` holds every output and is not tracked; it may be a link to a cache folder.

## Status

Each figure names the commit and the record it comes from.

| Target | Status | Figure and source |
|---|---|---|
| Precision, photons, 99 % within 0.5 % in energy and 1/64 pixel | met | 100.000 %, commit 0763162, `runs/precision.md` |
| Precision, tracks | met | 99.740 %, commit 0763162, `runs/precision.md`; every miss is a track cut by a masked or sub-threshold pixel |
| Record for record against the model | met | commit cd39362, every one of the 37 scenarios of `tests/cases/top` under Verilator (`make sim-full` and the CI's three), `runs/link_loss_reset.md` |
| Data-driven line rate, at least 5 M clusters/s | met in simulation | top scenario `data_line_rate`, every pair at peak with six-pixel clusters: 5.905 M records/s on the line, 72-record datagrams 12.19 µs apart, commit dcdaa17, `runs/rate_runs.md`; 3.75 M records/s before the solver dispatch was mended (review finding IM-09) |
| Data-driven, 4.9 M six-pixel clusters/s with no drop | met in simulation | top scenario `data_sustained`: 3,183 of 3,183 records, no drop counted anywhere, commit dcdaa17, `runs/rate_runs.md` |
| Triggered mode, 16 pairs at 8 Mhits/s, 100 kHz triggers, 1 µs windows, no hit lost | met in simulation | top scenario `triggered_peak`: 577 cluster and 26 event records equal to the model's, no drop, 1 trigger withheld while busy, commit dcdaa17, `runs/rate_runs.md` |
| Triggered mode, pulsed beam with every cluster in a window, no hit lost | met in simulation | top scenario `triggered_pulsed`: 4,605 cluster and 40 event records equal to the model's, no drop, 5 triggers withheld while busy, commit dcdaa17, `runs/rate_runs.md` |
| Data-driven peak, 64 Mhits/s of small clusters | met in simulation | top scenario `peak` (clusters of 4.2 pixels on average): every missing record is a counted admission drop, `runs/top_sim.md` |
| Busy raised and released, events flagged | met in simulation | top scenario `busy`, commit 55d5784: busy rose and fell five times, 8 of 21 events flagged, 291 cluster and 21 event records and 48 of 48 counters equal to the model's, `runs/busy_scenario.md` |
| Relock of a pair at sustained peak | met in simulation | 2.4 µs after the loss, bound 45 µs, `runs/top_sim.md` |
| Replay rule and SRAM arbiter ordering, model-checked | met | `make model`, commit b2f3f77, `runs/murphi.md` |
| Every SRAM register in IOLOGIC (DR-11) | met on the SRAM pins | `tb/unit/sram/iologic_check.sh`, 95 of 95 pins |
| Every port with pin and I/O standard | met | `flow/check_pins.py` after packing, 155 port bits |
| Image fits the device | met in cell counts, not routed | commit cd39362 (the checks of `make test`): 75,600 of 83,640 LUT4s (90 %), 80,515 logic cells with the carry feed cells (96 %), 58,353 FF, 201 of 208 block RAM, 84 of 156 multipliers. Commit 3249bfe, before the timing mends of `runs/timing_check.md` section 7 and the pair loss levels: 72,795 LUT4s (87 %), 77,554 logic cells (92 %), 57,295 FF. Commit 9333b88: 68,044 LUT4s (81 %), 72,291 logic cells (86 %), `runs/full_image_pnr.md` section 7 |
| Full image placed and routed | **placed, not routed** | commit 6b52326: with placement for wire length and router2's alternate weights the overused wires level out at about 19,200 after 55 passes (seed 1, stopped at 2 h); with the default settings they rise again after the sixth pass. Commit 9333b88: 29,860 and 30,782 at passes 41 and 38 of seeds 1 and 3 under the `make pnr` settings. Commits 40328c2 and 97c5cfe alike, `runs/full_image_pnr.md` sections 3, 6 and 7 |
| Timing of every clock, full image | **not met** | estimates after placement only. Commit 9333b88, placement for wire length, seeds 1 and 3: clk_proc 50.8 and 51.8, clk_link 71.3 and 62.0, clk_sram 109.1 and 107.6, clk_tx 94.3 and 87.1, clk_rx 85.9 and 82.0 MHz. Commit 6b52326, timing-driven placement, seeds 1 to 4: clk_proc 54.8 to 60.8 MHz, `runs/full_image_pnr.md` |
| Timing of the two-chip image in CI | **not met** | commit cd39362, seeds 1 (committed) to 4: clk_proc 80.78, 89.06, 86.34 and 89.29 MHz missed (check `timing-reduced`, listed), below the 85.87 MHz of a23382f on seed 1; clk_link 175.1 to 195.5, clk_tx 133.4 to 144.4, clk_rx 159.8 to 175.0 and clk_sram 135.9 to 155.0 MHz met on every seed, judged with every constraint by `pnr-reduced` and `make pnr-reduced-seeds` (`runs/timing_check.md` section 7). Commit 46aab4b: clk_proc 78.08 to 89.14 MHz, clk_link and clk_sram missed on seed 3 |
| Every clock crossing synchronized and bounded in routed delays | met on the two-chip image | 102 crossing groups, commit 8c2632d; commit cb0bec4 (CI run on a clean clone), `runs/clock_crossings.md` |
| Hold timing | **not run** | nextpnr-ecp5 reports no hold analysis, and the project has no hold check yet |
| 90 % line coverage | met | 93.1 % of 5,306 lines by the 30 top scenarios, runs of commit a3fc554 reported by the script of 24d6a65, `runs/coverage.md` section 9 |
| Netlist smoke run | met on a two-chip netlist | commit e6e0e3f (RTL of 5760d4a): 59 of 59 cluster records and 48 of 48 counters equal to the model's and to the RTL run's, zero-delay, 803 s, `make sim-netlist`, `runs/netlist_smoke.md` section 8 |
| Bitstream and packed size against 2 MB | **not run** | needs a routed image |

Resources per unit at commit 55d5784, from a synthesis of the whole image that keeps the
hierarchy (`synth_ecp5 -nowidelut -noflatten`), are given below. Logic cells count LUT4, two per
CCU2C and six per LUT RAM block. The flat synthesis of `make synth` packs about 4 % smaller.
Out-of-context timing is at about a third above the unit's clock, on three seeds side by side.

| Unit | Count | Logic cells each | FF each | EBR each | MULT18 each | Out of context, MHz | Record |
|---|---|---|---|---|---|---|---|
| cluster builder | 8 | 3,486 | 2,939 | 12 | 8 | 122.1, 113.4, 118.5 against 120 (commit 6c99d8d, 3,563 cells and 2,917 FF out of context; 117.1, 113.2, 114.9 at 25d9871) | `runs/cluster_builder.md` section 7, `runs/timing_check.md` sections 6 and 7, 10.81 cycles per hit at peak |
| ordering buffer | 8 | 1,575 | 1,042 | 7 | 0 | 123.0, 121.6, 125.6 against 120 (commit 629db15, 2,102 LUT4 and 1,232 FF out of context; 123.1, 124.2, 126.8 and 2,044 LUT4 at 46aab4b) | `runs/order_buffer.md`, `runs/flush_mends.md`, `runs/closeout_slots.md` |
| link group, two chips | 4 | 1,446 | 1,371 | 2 | 0 | clk_link 254.4, 240.0, 237.3 against 213 (commit 771388e, with the pair loss levels: 1,270 LUT4 and 1,482 FF out of context, against 1,120 and 1,376) | `runs/link_timing.md`, `runs/link_loss_reset.md` |
| register file | 1 | 5,053 | 2,922 | 4 | 0 | 131.5, 130.2, 125.9 against 120 (commit 3326bcd, count pulses registered: 4,998 LUT4 and 3,313 FF out of context; 101.1, 100.7, 108.6 at 264a6e5) | `runs/register_file_area.md`, `runs/timing_check.md` section 7 |
| feature solver | 2 | 2,666 | 2,036 | 0 | 4 | 132.6, 134.8, 135.2 against 120 for the first solver (commit 25efc5e, radix-4 divider: 3,035 logic cells and 2,162 FF out of context, against 124.0, 126.1, 122.4 and 2,744 at d001c4d) | `runs/event_merge_area.md`, `runs/timing_check.md` section 7 |
| event unit | 1 | 3,824 | 1,586 | 28 | 0 | 127.5, 128.1, 125.4 (clk_proc, commit bdbe15f, 3,966 LUT4 and 1,763 FF out of context); 191.6, 197.0, 197.2 (clk_tx, commit 40328c2) | `runs/event_merge_area.md`, `runs/flush_mends.md` |
| Ethernet and register protocol | 1 | 2,654 | 3,192 | 4 | 0 | | |
| SRAM arbiter and controller | 1 | 2,043 | 1,851 | 4 | 0 | clk_sram 188.4, 187.0, 187.2 against 167 | `runs/sram_reset_and_timing.md` |
| inversion | 4 | 1,075 | 760 | 0 | 3 | 150.0, 155.4, 151.7 against 120 | `tb/unit/inversion/ooc_timing.sh` |

The out-of-context figures of the inversion unit and the event unit's clk_tx were taken on
commit 40328c2, whose RTL of those parts is unchanged since.

## Known issues

- The full image places but does not route. At commit 9333b88 it fills 86 % of the logic cells
  once nextpnr adds the feed cells of the carry chains, and 201 of the 208 block RAMs. Under the
  `make pnr` settings (placement for wire length, router2's alternate weights) the overused wires
  level out at 20,000 to 30,000 instead of converging (`runs/full_image_pnr.md` sections 6 and 7).
  A quarter of the overuse is in the builders' moment sums and a sixth in the ordering buffers,
  and it peaks in the band of block RAM rows 70 and 82, where five of the eight builders sit.
  The cluster builders (3,486 cells each against a plan estimate of 1,800), the ordering buffers
  (1,575 against 1,200) and the register file (5,053, not in the plan's estimate) are the largest
  parts over the plan, and the builders hold 96 of the block RAMs (12 each against 6). The
  image of commit 8c2632d packs to 91 % of the logic cells (the chips' wider pre-counts and the
  ordering buffers' list halves, list state in LUT RAM and close-out after a jump) and has not
  been placed.
- Splitting high-fanout enables into registered copies (solvers, merge, builders' sums) brought
  no measurable routing gain in the full image. The same image with the event unit and solvers
  as before came out about 4 % lower in overuse at the fourth pass, within the 10 % spread of the
  seeds.
- The routed two-chip image misses clk_proc on every seed, 80.78 / 89.06 / 86.34 / 89.29 MHz on
  seeds 1 to 4 at commit cd39362 against 90, and on the committed seed 1 it stays below the
  85.87 MHz of a23382f. clk_link, clk_tx, clk_rx and clk_sram meet on all four seeds, with 6.8 %
  margin in clk_tx and 9.4 % in clk_link on seed 3 as the smallest. The worst clk_proc paths are
  routing dominated, 8.5 to 9 ns of each: a builder's square made from the head of its operation
  queue (seed 1), the time copy into an ordering buffer's placement decision (seeds 2 and 4) and
  a builder's own way choice into the read address of table X (seed 3). The square is made in
  the step before it is used, so it has no spare cycle. Out of context the cluster builder
  reaches 113.4 to 122.1 MHz against 120. The figures move by several per cent with any change of
  the netlist: seed 1 gave 78.1 to 91.1 MHz over the trees of `runs/timing_check.md` section 7.
  CI lists the check of clk_proc (`timing-reduced`) as a miss.
- The model has no resets, and the top bench leaves the records around a reset out of the
  comparison unless a scenario sets `reset_window off`. The trigger filter restarts its event
  number after a reset of clk_proc and the model does not, so no event record around such a
  reset is compared, and no triggered case shows the L flag of event records after it.
- In simulation only the synchronizers, the handshakes and the SRAM controller state start at
  their power-up values, hidden from synthesis; every other register with a reset reads a random
  value until the first edge of its clock. Seeds 1 to 40 of the scenario `powerup` brought the
  image up, and no seed above 40 was run. The power-up values rest on configuration leaving each
  flip-flop at its reset value, which was not checked on hardware.
- The top bench stamps a pair's lock edges with the clk_proc time copy, which reads zero during
  a reset of clk_proc, so a pair that loses lock in such a reset is logged at time zero and the
  model rerun leaves out its characters from then. The scenario `reset_proc_loss_in_reset`
  carries no hits on that pair.
- The builder's join takes the target as the root of the hit's cluster without comparing the
  two, on an invariant of its resolve stage that only a simulation check watches.
- The reply's last-byte flag in clk_tx is loaded, in the cycle of a delivery, from the length
  that clk_proc holds during the delivery handshake, through look-up tables selected by the
  synchronized delivery flag and not through a clock enable. Between deliveries that length can
  change while it is not selected. The crossing check accepts it as a held value (7.13 ns routed
  against 8 ns on the two-chip image of cd39362).
- The timing mends of `runs/timing_check.md` section 7 and the pair loss levels raised the whole
  image by about 2,800 LUT4 and 1,060 FF to 96 % of the logic cells with the carry feed cells,
  which leaves less room for the routing of the full image.
- Hold timing is not analysed. nextpnr-ecp5 reports none, and no project check exists.
- The netlist smoke run covers the two-chip netlist on the smoke scenario only, with zero delays.
  It has a full block RAM model of its own (`tb/models/netlist`), and the RTL runs still use the
  1,024 x 18 model.
- The RGMII receive delay of 84 taps rests on an assumed tap size and clock insertion delay, with
  0.1 ns of setup and hold slack. It has to be set from measurements on the board
  (`RX_DELAY_TAPS`).
- An event record carries only the loss intervals open when its trigger is taken; a loss
  declared later flags the event's clusters but not the record (review finding SP-04).
- A stale pixel-store entry can join a hit to the wrong cluster once its slot's 12-bit generation
  comes round, after about 2^20 closes (review finding SP-02).
- Triggers that arrive while clk_link is held in reset for a clock switch (about 0.2 µs) are lost,
  which falls short of an event for every trigger through a reference loss (DR-04).
- A reset of clk_link alone or a reference switch leaves every pair unlocked for 270 to 360 µs
  while it sweeps its delay again. The reference flag covers those records; the hits themselves
  are lost.
- A command frame cut by a clk_link reset is completed with zeros by the chip, which can turn a
  stop into a start.
- An access in the first cycle after a domain reset ends cannot be reached through the register
  protocol; the earliest reached is 3 to 5 cycles after.
- In the ordering buffer, a late hit dropped at a full late queue or store opens a data-loss
  interval that can end before the next bucket closes, so one or two buckets get a C flag that no
  interval covers. The unit bench's reference queues such a hit instead of dropping it, so no case
  shows this. The interval bounds wrap after about 4,096 buckets of closing lag.
- mfx_top keeps its own open bit per pair of the link-loss intervals for the event flags, a twin
  of the ordering buffers' interval state.
- Busy in the image follows the ordering buffers' levels 0.2 to 1.4 µs after the model's,
  because hits pass through the receivers and leave a buffer one at a time, so a trigger that
  close to a mark crossing may carry either flag. The specification (section 11.3) states this
  latency from the simulation only, and the top scenario `busy` keeps its triggers at least
  3.4 µs from the crossings (`runs/busy_scenario.md`).
- The top-level comparison reports the counter table against the model's but does not fail on a
  difference. The closed-cluster counters of two chips were 2 short in the `busy` scenario until
  the chips' pre-counts were widened (review finding IM-06). A pair's code errors can come faster
  than its 8-bit thermometer is swept, which no bench drives.
- The clock-crossing check matches its allow-list on register and file names, gives crossings
  through dual-clock RAM no routed delay, and cannot time the PLL lock inputs. The status word's
  SRAM delay tap may be read mid-change during training.
- The full top-level scenarios run under Verilator only. Under Icarus the PLL model starts the
  90° transmit clock in phase with clk_tx, so only the four-state run is used there.
- The DCSC select encoding (SEL 01 for CLK0, 10 for CLK1) and the PLL phase settings are as the
  simulation models take them, not checked against hardware.
- The 512-bin energy spectrum per chip is not started.
- Hits taken between two jumps of time inside one flush leave with the newest time's buckets
  that share their slot, so at the wrong time. Hits accepted in the two cycles between a change
  of `now` and the jump being seen are judged against the old time. If the time copy never
  becomes valid, the ordering buffers stay in reset.
- After a jump of time, closing of the new time waits until the old buckets that had not closed
  are closed against the intervals (128 closings, one every second cycle when no hit waits, so
  256 cycles to about 5 µs at peak). Meanwhile a hit is judged late against the bucket that was
  due at the jump, and the flush and the first new buckets leave that much later.
- The model keeps a closed flag interval that stands at a jump of time and compares its bounds,
  counted in the old time, with the hits of the new time, while the image keeps it for the old
  buckets only. A bad-CRC word 1 µs before a T0 pulse at 150 µs, at the default `RELEASE_DELAY`,
  gave C on 30 of 33 records of the new time in the model and on none in the image (a run outside
  the scenarios); with the pulse at 400 µs the two agreed. The specification does not say what a
  jump does to a closed interval, and no scenario of `tests/cases/top` has such a case.
- The top scenario `t0_closeout_link` would catch a place kept for the old buckets being taken
  only inside a narrow window. Its last link loss is declared about 0.15 µs after the ordering
  buffer sees the jump and about 0.22 µs before the close-out passes the end of the last kept
  interval, so a change of the loss declaration or relock timing can move it out of that window.
- The ordering buffer clears its list state in the first 19 cycles of its reset. Every clk_proc
  reset of the image lasts at least 32 cycles; a shorter one would hold the hit ports until the
  clear ends. The cluster builders sweep their RAMs for 512 cycles after every clk_proc reset
  and hold their input meanwhile; the ordering buffers keep the hits, so none is lost, but the
  builders' first input is taken late.
- The trigger filter counts a builder's marker time only while it is not ahead of the current
  time, so it cannot tell the old time's markers from the new time's when the two lie close: a
  T0 given within about D + 12 µs of the previous one can retire a trigger early when
  `TRIGGER_RETAIN` is under about 12 µs, and an old cluster sent by the flush can be copied into
  a new event. When the old time lies more than 2^31 ticks (53.7 s, modulo 107 s) behind the
  new one, the old clusters sent by the flush are counted in `LATE_CLUSTERS` while a new trigger
  is held. An exact rule needs the time's epoch carried with the markers and clusters.
- An event record of a trigger taken in the first few cycles after T0 takes its high time bits
  from the time before T0, since the time copy follows T0 up to 9 cycles late.
- `WINDOW_PRE` must be less than 16 x `RELEASE_DELAY` + `JOIN_TIME` - 165 fine units
  (specification 11.1); the image does not check a register setting against it.
- With `RELEASE_DELAY` 400 at six-pixel peak, chips 0 and 6 see about 170 late hits, and the
  image drops 10 and 18 of them at the ordering buffer's 16-entry late queue while the model
  drops none, so those records carry a C flag that the model's lack. The rate scenarios run at
  1,024 ticks.
- In `triggered_peak` the image raised busy 347 to 459 µs after T0 while the model's ordering
  buffers never held more than 1,093 hits, so the image held a backlog of at least 190 hits that
  the solvers do not explain; the cause is not traced. The model has no backlog, so its busy flag
  on events can differ from the image's whenever the image holds one; the rate scenarios send
  no trigger while busy is high.
- The solver unit bench runs only the first solver, whose frame ends are fixed; its latency
  check does not hold for the second, which waits for its job. The event unit bench's stand-in
  solver takes a job at any time, so it cannot show a dispatch loss.
- The reference flag is held for a fixed 4 to 5 µs after a return to PLL_LINK, sized for the
  phase alignment and sync (about 2.2 µs), not ended by the sync itself. After a reference loss
  shorter than the monitor's 100 µs window, a return can follow on the PLL lock alone, and a
  second switch follows when the window that holds the loss ends. A soft reset restarts time
  and the pairs but does not raise the reference flag.
- When a trigger comes after a link-loss interval has closed but within its D and J tail, the
  model sets L on the event record and the image does not; specification 10.4 does not say
  which is meant. A trial run on the local oscillator showed it on 7 of 10 events; the committed
  scenarios pass.
- The forwarded clock is aligned to the phase count at the pin with the project's one-cycle
  ODDRX1F model; pad and board delays are not included.
- A register request cut by a clk_proc reset is counted in none of the Ethernet and protocol
  counters. Receive bursts without a whole preamble can end 16 ns apart, faster than the
  toggle crossing to clk_proc (about 22 ns), so counters 263 and 265 can miss such bursts.
- When a sync moves a chip's time, the chip emulator's hit stream keeps its generated schedule,
  which the model also uses, so hit times do not follow the chip's counter. A chip behind image
  time is seen only by the bench's chip-time and trigger-stamp checks. The image's capture model
  of the pairs has no setup and hold window.
- The top bench gives a reset of clk_proc no earlier than 2 µs after T0, so `reset_proc_flush`
  resets 3.8 µs after T0, still inside the flush. `reset_proc_twice` puts both `RESET_DOMAINS`
  writes in one request, 2.2 to 2.4 µs apart; two requests sent 1 µs apart by the bench were
  executed 8.3 µs apart, which is not traced. After two resets with no datagram between them,
  the datagram sequence check accepts one more restart of the sequence.
- The top bench drives no trigger earlier than about 4 µs after a T0 pulse with RUN written
  after it (2.9 µs after T0_SOFT), and a chip that starts sending in the middle of a hit loses
  its pair's lock, so a scenario that writes RUN at T0 needs a K28.5 lead past about 2.1 µs.
  The model has no 16-record event queue, so it never loses a trigger for that reason, and
  `TRIGGERS` and `TRIGGERS_LOST` are judged only through the checks `no_drops` and
  `events_equal_triggers`, and `LATE_CLUSTERS` by no check.
- The model takes flag edges and triggers in the time of the first T0 only, so the scenarios
  with a T0_SOFT in mid-run have none after it. Their hits after the T0_SOFT are read out 3 µs
  after their time, because the image restarts its time about 2 µs after the write.
- The order of late hits of a chip's two pairs is stated free within 6 clk_proc cycles
  (specification 6.2), a bound derived from the bit offsets and the crossing, not measured.
