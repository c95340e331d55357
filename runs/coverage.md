# Line Coverage of the RTL by the Top-Level Testbench

## 1. Method

The testbench must cover 90 % of the RTL's lines. The coverage is taken with `flow/coverage.sh`,
which builds the top-level testbench under Verilator 5.046 with `--coverage-line`, runs every
scenario of `tests/cases/top` through `tb/top/run.sh` on that build, merges the coverage files
with `verilator_coverage --write` and reads the hits per line from `verilator_coverage
--write-info`. The build is the bench's own Verilator command with the one flag added, so the
simulated image and the comparison against the model are those of the top-level run. The script
works on a copy of the committed tree made with `git archive HEAD`.

A line counts when Verilator places a line or branch point on it. These are the statements of
always, initial, task and function bodies and the arms of if and case statements. Continuous
assignments, declarations, instances and generate branches that are not elaborated carry no
point and are left out. A line is hit when any point on it counted at least once, summed over
all instances and scenarios. Only files `rtl/**/*.v` are counted, so the bench, the primitive
models in `tb/models` and the included `.vh` files are not.

The check fails when the total is below 90 %, when a scenario leaves no coverage file, an
incomplete one or none that reached the bench's verdict, and when an RTL file with procedural
code has no coverage point at all, since its lines could not be counted. A scenario that runs to
its end and fails its comparison still adds its hits and is listed as failed.

## 2. Runs

The run was made on commit 2125842, whose RTL, bench and scenarios are those of commit c4422ff,
with the command below. Six scenarios ran side by side on the 15-thread machine, which carried
other jobs at a load average of about 20. The instrumented build took 98 s and the whole run
10 min 3 s.

```
bash flow/coverage.sh run build/coverage
```

Every scenario passed its comparison against the model. The times below are the whole
`run.sh` run, model build included.

| Scenario         | Result | Time  | Coverage points |
|------------------|--------|-------|-----------------|
| smoke            | pass   | 186 s | 5,389           |
| peak             | pass   | 248 s | 5,389           |
| triggered        | pass   | 216 s | 5,389           |
| linkdrop         | pass   | 274 s | 5,389           |
| refloss          | pass   | 243 s | 5,389           |
| tracks512        | pass   | 223 s | 5,389           |
| reset_proc       | pass   | 249 s | 5,389           |
| reset_sram       | pass   | 254 s | 5,389           |
| reset_link       | pass   | 309 s | 5,389           |
| softreset_repeat | pass   | 254 s | 5,389           |

An earlier run of the same script on commit c4422ff gave the same figures line for line.

## 3. Result

The testbench hits 4,707 of 5,077 counted lines, which is 92.7 % and meets the 90 % target. The
smoke scenario alone hit 4,595 lines (90.5 %) in the run on c4422ff. The script printed these lines.

```
coverage: 4707 of 5077 RTL lines hit (92.7 %) at 2125842 over 10 scenarios
coverage: passed, threshold 90 %
```

The ten files with the lowest shares are listed below. Of the other 46 files with points, 35 are
fully hit and 11 lie between 95.1 % and 99.5 %. The files eth_core, eth_port, rgmii_tx and
event_unit hold only instances and continuous assignments, so they carry no point.

| File                        | Lines | Hit | Share  |
|-----------------------------|-------|-----|--------|
| rtl/link/decode_8b10b.v     | 147   | 4   | 2.7 %  |
| rtl/flash/flash_ctrl.v      | 124   | 63  | 50.8 % |
| rtl/top/mfx_top.v           | 20    | 12  | 60.0 % |
| rtl/eth/eth_mac_rx.v        | 84    | 67  | 79.8 % |
| rtl/eth/reg_protocol.v      | 181   | 159 | 87.8 % |
| rtl/top/reg_file.v          | 267   | 235 | 88.0 % |
| rtl/event/cluster_merge.v   | 43    | 39  | 90.7 % |
| rtl/order/order_intervals.v | 102   | 95  | 93.1 % |
| rtl/event/busy_logic.v      | 31    | 29  | 93.5 % |
| rtl/event/trigger_search.v  | 60    | 57  | 95.0 % |

## 4. Lines Not Hit

Of the 370 lines not hit, 155 lie in functions that are evaluated only at elaboration. These are
the table functions of decode_8b10b that fill the DP16KD initialization (143 lines), the
live_counters function of mfx_top (8 lines) and the first_field function of cluster_merge
(4 lines). Verilator places points in them but folds every call to a constant, so they never
count, although the decode table they build is read on every character of every run. Without
them the share would be 4,707 of 4,922 lines (95.6 %). The script does not leave them out.

The other lines are behaviour that no scenario drives. They are the following.

1. The flash controller is never given a command. Its shift, gap and register access states
   and the flash window of the register file are not reached (61 lines in flash_ctrl and 7 in
   reg_file).
2. The bench sends no bad frame to the MAC. Frames with a bad preamble, RX_ER, an excess length
   or a bad FCS, and their drop and error counts, are not reached (17 lines in eth_mac_rx).
3. No register request arrives while the previous one is still being handed to clk_proc, no
   request carries an older sequence number than the stored reply, and every reply is delivered
   (22 lines in reg_protocol).
4. The registers relock_burst, busy_out_high, busy_out_low, the PHY management register,
   board_mac, board_ip and data_port are never written, and four of them are never read. No
   coefficient read runs into its time limit, the pending status is never read, no read falls
   outside the decoded offsets and two default arms are not reached (25 lines in reg_file).
5. Busy is never raised. Neither the ordering buffers nor the output buffer pass their high
   levels in any scenario, so the busy hysteresis is exercised only in its release branch
   (2 lines in busy_logic).
6. No more than four link-loss or four reference intervals are open at once, so the merge into
   the newest interval is not reached (7 lines in order_intervals).
7. No trigger is retired from the search table (3 lines in trigger_search).

The remaining 71 lines lie in the 11 files with a share between 95.1 % and 99.5 %, most of them
in cluster_builder (31), order_buffer (10), eth_mac_tx (8) and sram_ctrl (7). They were not
traced one by one. The annotated sources
are written to `build/coverage/annotated`, where a line not hit is marked `%000000`.

## 5. Checks of the Script

The report stage was run again on copies of the run data with bad inputs, and each run exited
non-zero with the message shown.

| Input                                                  | Message                                                |
|--------------------------------------------------------|--------------------------------------------------------|
| smoke coverage file cut in the middle of a line        | smoke listed as "no data", incomplete coverage data    |
| peak coverage file empty                               | peak listed as "no data", incomplete coverage data     |
| smoke coverage file cut after 5,000 of 5,389 points    | scenarios differ in their number of coverage points    |
| smoke alone, cut after 2,000 points                    | 20 files with procedural code but no coverage point    |
| scenario list naming a scenario that does not exist    | nosuch listed as "no data"                             |
| full data with the threshold set to 95 %               | total below 95 %                                       |
| tree with an added module that nothing instantiates    | rtl/spare.v has procedural code but no coverage point  |

`verilator_coverage` itself accepts an empty or cut file without an error, which is why the
script checks the format and the point count of every file before the merge.

## 6. Not Run

The four-state Icarus run is not part of the coverage. Toggle, expression and branch coverage
were not taken, and lines inside continuous assignments are not measured at all, so a share
here says nothing of the logic built from `assign` statements.

## 7. Rerun at Commit 393582c

`bash flow/coverage.sh run` was run again on commit 393582c, after the second round of the
cluster builder, the register file fixes, the status synchronizers and the RGMII receive delay.
All ten scenarios passed, and the run took 9 min 15 s with five scenarios side by side.

```
coverage: 4736 of 5100 RTL lines hit (92.9 %) at 393582c over 10 scenarios
coverage: passed, threshold 90 %
```

The least-covered files are the same as in section 3. The register file rose to 88.2 %
(246 of 279), and `mfx_top` to 66.7 % (16 of 24).

## 8. Rerun at Commit 26918c7

`JOBS=6 make coverage BUILD=build/rel1` ran the 23 scenarios of `tests/cases/top` on commit
26918c7, six at a time, in about 19 minutes, and every run reached its verdict with exit 0.

```
coverage: 4914 of 5285 RTL lines hit (93.0 %) at 26918c7 over 23 scenarios
coverage: passed, threshold 90 %
```

The lines not hit were not listed again for this run.

## 9. Rerun at Commit a3fc554

`make coverage BUILD=build/rel6` ran the 30 scenarios of `tests/cases/top` on commit a3fc554,
with an instrumented two-chip build for `trigger_two_chips`, which names that image. A first
run on e6e0e3f had failed, because `trigger_two_chips` ran on an uninstrumented build and left
no coverage data. On a3fc554 every run reached its verdict with exit 0, and the report then
failed on the point counts, 5,687 for the two-chip build against 5,860 for the others.
Commit 24d6a65 compares the counts among the runs of one image size, and its report of the same
runs (`flow/coverage.sh report`) passed. With one point removed from the file of `busy` the
report failed on the counts.

```
coverage: 4939 of 5306 RTL lines hit (93.1 %) at a3fc554 over 30 scenarios
coverage: passed, threshold 90 %
```

The lines not hit were not listed again for this run.
