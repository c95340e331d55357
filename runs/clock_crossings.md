# Clock Crossings of the Routed Two-Chip Image

## 1. Method

`flow/check_crossings.py` reads the synthesized netlist (yosys `write_json`) and the nextpnr report
written with `--detailed-timing-report`. It traces the clock pin of every flip-flop, block RAM, LUT
RAM and DDR register back through DCCA buffers to a PLL output, the DCSC or the `rgmii_rxc` pin, and
follows every data, enable and reset input back through the logic to the registers, pins, PLL locks
and RAM contents that feed it. A connection between two clocks passes when it ends in the first stage
of `mfx_sync`, `mfx_pulse_sync` or `mfx_reset_sync`, in the reset of any stage of them, in a register
that reads the LUT RAM of an `mfx_async_fifo`, or in a register or block RAM of the allow-list, whose
rows each name a row of the clock and reset plan. Everything else fails as an unknown crossing.

The synchronizer stages are found by their RTL location (`rtl/common/...`) and by whether their data
input comes from another stage, because synthesis drops the names of many second stages. The routed
delay of a crossing is the latest arrival nextpnr reports at the destination pin over every launching
clock, so it is an upper bound of the crossing's own delay. Gray pointer synchronizers, multi-bit
two-flop synchronizers and the handshake, quasi-static and held captures of the allow-list are bounded
by one period of the faster of their two clocks (6.25 ns with clk_link, 8 ns between clk_proc and the
125 MHz clocks), taken from the constraints in the same report.

## 2. Runs

The work was done on an export of commit c4422ff. The commands were these.

```
make synth CHIPS=2 BUILD=build/cdc_check                                    (4 min 25 s)
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/cdc_check/synth/mfx_top_2.json \
  --lpf constraints/pins.lpf --lpf constraints/timing.lpf --placer static --router router2 --seed 1 \
  --report build/cdc_check/pnr/report.json --detailed-timing-report ...       (about 12 min)
python3 flow/check_crossings.py build/cdc_check/synth/mfx_top_2.json build/cdc_check/pnr/report.json
```

The check takes about 6 s and finds 111 crossing groups. The route itself failed timing on this
seed (clk_link 134.9 MHz, clk_proc 68.3 MHz), which does not change the set of crossings but makes
the routed delays those of a failing placement. The table below gives the worst group of each kind
that has a bound.

| Crossing group | From | To | Routed (ns) | Bound (ns) |
|---|---|---|---|---|
| coefficient write data (`u_sram.write_hold`) | clk_proc | clk_sram | 6.66 | 8.00 |
| time counter reload (`time_copy` into `time_base`, 24 logic levels) | clk_proc | clk_link | 3.90 | 6.25 |
| register replies (delivery capture in `reg_protocol`) | clk_proc | clk_tx | 4.40 | 8.00 |
| addresses and ports (`u_tx_config.hold`) | clk_proc | clk_tx | 2.66 | 8.00 |
| Gray pointers (`u_time.u_triggers.u_rg`) | clk_proc | clk_link | 2.34 | 6.25 |
| time counter high bits (`u_time_copy.u_high`, 44 bits) | clk_link | clk_proc | 2.16 | 6.25 |
| coefficient read-back word (`u_arbiter.coef_rdata`) | clk_sram | clk_proc | 1.63 | 8.00 |

Every bounded group is inside its bound. The 6.66 ns of the coefficient write data includes the
arrival from the clk_sram select logic at the same flip-flops, so the crossing itself is shorter.

## 3. Findings

The check fails on the committed image with 13 unknown groups, all of them real connections from
another clock into clk_proc logic without a synchronizer.

| Source | From | Destination | RTL |
|---|---|---|---|
| `train_fail` as a counter event | clk_sram | `u_regs.wide_count` (enables), fold sums at `reg_file.v:391` and `:402` | `rtl/top/mfx_top.v` line 732 |
| `train_fail`, `train_done`, `train_tap` in the status word | clk_sram | read data register, `reg_file.v:493` | `rtl/top/mfx_top.v` line 762 |
| `lane_locked` in the status word | clk_link | read data register, `reg_file.v:493` | `rtl/top/mfx_top.v` line 762 |
| `plls_locked` (three PLL locks) in the status word | PLL | read data register, `reg_file.v:493` | `rtl/top/mfx_top.v` line 762 |

The read data cells carry synthesized names such as
`u_eth.u_core.u_protocol.u_bridge.reply_mark_TRELLIS_FF_Q_CE_LUT4_Z_..._LUT4_Z_46_C_TRELLIS_FF_Q`,
and the counter cells are `u_regs.wide_count_TRELLIS_FF_Q_21` and its neighbours. The counter finding
is also a functional one, since `train_fail` is a level that stays high after a failed training
(`rtl/sram/sram_ctrl.v` line 547), so the counter counts every clk_proc cycle from then on. The
status bits are read back by the host only, but a metastable read data bit can still reach the
reply. `u_lanes_locked` (`mfx_top.v` line 279) passes,
though it synchronizes an AND of several clk_link registers, which can glitch.

As a cross-check, a scratch copy of the RTL (not committed) took the status bits and `train_fail`
through one 26-bit `mfx_sync` in clk_proc and was synthesized and routed the same way. On it the
check passes with 101 groups, and the new synchronizer shows 1.87 ns from clk_link and 1.81 ns from
clk_sram against bounds of 6.25 ns and 8 ns. That route failed timing as well (clk_link 133.4 MHz,
clk_proc 70.5 MHz).

## 4. The check seen to fail

The first two bad inputs below were made by scratch scripts from the passing inputs of the scratch
copy of section 3, and again from the committed image, where each adds exactly one failing group to
the 13 findings. The last three were made by hand.

| Input | Result |
|---|---|
| netlist with the Q of `u_time.phase_TRELLIS_FF_Q` (clk_link) on the data input of `u_regs.mode_triggered_TRELLIS_FF_Q` (clk_proc) | group `u_time.phase -> u_regs.mode_triggered`, UNKNOWN CROSSING, 102 groups, exit 1 |
| report with the arrivals at `u_time.u_triggers.u_wg.meta` raised to 7.0 ns | `u_time.u_triggers.u_wg` 7.00 ns against 6.25 ns, OVER BOUND, exit 1 |
| report path that does not exist | "cannot read", exit 1 |
| report without `detailed_net_timings` | "no detailed_net_timings", exit 1 |
| report with one endpoint event `sometime clk` | "unparsed clock event", exit 1 |

## 5. Not checked

Only seed 1 of the two-chip image was routed, and the eight-chip image was not run. The DCSC select
inputs and `USRMCLK` are not flip-flops and are not checked. Inside a dual-clock RAM the write and the
read are each timed in their own clock, so these rows show no routed delay. The PLL locks have no
timing arc in nextpnr, so the reset synchronizers they feed show no delay either. Hold is not checked.
A register that reads the LUT RAM of an `mfx_async_fifo` passes in any clock other than the write
clock, without a check that it is the read clock of that FIFO. Registered multipliers and cell types
other than those of this netlist stop the check with an error rather than being passed.

## 6. A Bound Missed and Its Fix

After the coefficient data registers were made to hold the read-back word (commit f1c900d),
the clk_sram word reached them through the multiplexer that also takes the bus's write data.
In the CI run of commit 77151a3 the check failed on that group, because it takes the latest
arrival at a capture pin over every launching clock.

```
u_arbiter.coef_rdata -> rtl/top/reg_file.v    clk_sram  clk_proc  72  1  8.91  8.00  coefficient read-back word  OVER BOUND
```

The word is now captured by flip-flops with only their enable in front and copied into the data
registers a cycle later (commit 801352a). In the CI run of that commit the group measured 1.57 ns
against 8 ns, and all 102 groups passed.
