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

It runs, side by side: Verilator lint of the whole image, the model's unit tests, every unit
testbench (`tb/unit/*/run.sh`) under Icarus and Verilator, the top-level testbench against the
model on the smoke scenario, the Icarus four-state run, synthesis of the whole image, packing for
the device with the pin check, a timing-checked place and route of a two-chip image with the real
constraints, and the mutation check of `tests/mutants.tsv`. It prints one line per check and
closes with `N passed, M failed`. A check that fails and is listed in `tests/known_misses.txt`
is reported as a listed miss with its reason. On this machine a run takes about 40 minutes, most
of it in synthesis (about 20 minutes) and in the two place and route runs.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make sim-full` | every top-level scenario of `tests/cases/top` under Verilator |
| `make pnr` | place and route of the whole image on seeds 1 to 4 side by side, all four reported |
| `make bitstream` | compressed bitstream of the committed seed and the packed-size check |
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
| Record for record against the model | met on 9 of 10 scenarios | 8 of 10 on commit 3a0efc9, `runs/top_sim.md`; `refloss` passes since commit b31f87a; `reset_proc` fails (known issues) |
| Data-driven peak, 64 Mhits/s | met in simulation | every missing record is a counted admission drop, `runs/top_sim.md` |
| Relock of a pair at sustained peak | met in simulation | 2.4 µs after the loss, bound 45 µs, `runs/top_sim.md` |
| Replay rule and SRAM arbiter ordering, model-checked | met | `make model`, commit b2f3f77, `runs/murphi.md` |
| Every SRAM register in IOLOGIC (DR-11) | met on the SRAM pins | `tb/unit/sram/iologic_check.sh`, 95 of 95 pins |
| Every port with pin and I/O standard | met | `flow/check_pins.py` after packing, 155 port bits |
| Image fits the device | **not met** | commit d0c0853: 91,175 of 83,640 logic cells (109 %), 205 of 208 block RAM, `runs/first_synthesis_and_pnr.md` |
| Timing of every clock, full image | **not run** | the image does not place yet |
| Timing of the two-chip image in CI | **not met** | commit dac1a90: clk_proc 77.6, clk_link 138.1, clk_sram 90.0 MHz missed; clk_tx 142.1, clk_rx 149.4 MHz met; `runs/first_synthesis_and_pnr.md` |
| Bitstream and packed size against 2 MB | **not run** | needs a routed image |
| 90 % line coverage, netlist smoke run | **not run** | |

Resources per unit after the first reworks, from yosys and nextpnr out of context, are given
below (logic cells count LUT4, two per CCU2C and the LUT RAM cells).

| Unit | Count | Logic cells each | FF each | EBR each | Record |
|---|---|---|---|---|---|
| link unit, per pair | 16 | 380 | 340 | 0.5 | link unit commits 2eecb69 to 9e8d464 |
| ordering buffer | 8 | 1,866 | 1,079 | 7 | `runs/order_solver_area.md`, commit 22d7d23 |
| cluster builder | 8 | 4,605 | 2,363 | 12 | commit 53e3bc2; 101.6 to 105.1 MHz out of context, 10.84 cycles per hit at peak, 10.53 for one-pixel clusters |
| SRAM arbiter | 1 | 1,643 | 1,228 | 4 | commit 7d873be |
| inversion | 4 | 1,074 | 724 | 0 | commit d2de353 |
| feature solver | 2 | 2,735 | 1,926 | 0 | `runs/order_solver_area.md`, commit 96e5c4b |
| Ethernet and register protocol | 1 | 2,850 | 3,171 | 4 | commit 54cdc31 |
| event unit (merge, filter, event builder, busy) | 1 | 3,929 | 1,696 | 28 | commit d65df60 |

## Known issues

- The image does not fit the device. At commit d0c0853 it needed 109 % of the logic cells and 205
  of the 208 block RAMs, so no full-size placement or timing exists. The cluster builders (4,605 cells
  against a budget of 3,000), the ordering buffers (1,866 against 1,500) and the register file
  (about 5,400) are the largest parts, and their reworks are open. No whole-image synthesis has
  been run since the last reworks of the builders and the event unit.
- The routed two-chip image misses clk_proc, clk_link and clk_sram. At commit dac1a90 the worst
  paths were the register file's read multiplexer behind the register bridge (clk_proc), the
  command line's run decision (clk_link) and the SRAM return-room flag into the write hold enable
  (clk_sram); out of context the cluster builder reaches 101.6 to 105.1 MHz against its 120 MHz
  target. CI lists this check as a miss.
- A coefficient read in the first cycles after a reset of clk_proc alone returns the word of
  another address without the error bit (scenario `reset_proc`, listed miss).
- The RGMII receive budget shows a hold deficit of up to 2 ns with the assumed clock insertion
  delay. RXD and RX_CTL need a fixed input delay, which the image does not have yet.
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
- The full top-level scenarios run under Verilator only. Under Icarus the PLL model starts the
  90° transmit clock in phase with clk_tx, so only the four-state run is used there.
- The DCSC select encoding (SEL 01 for CLK0, 10 for CLK1) and the PLL phase settings are as the
  simulation models take them, not checked against hardware.
- CI takes about 40 minutes against an aim of 20, because synthesis of the whole image takes
  about 20.
- The 512-bin energy spectrum per chip is not started.
