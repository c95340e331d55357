# Smoke Run on the Synthesized Netlist

## 1. Method

`tb/top/netlist_run.sh` synthesizes a two-chip image with the script of the image's synthesis
rule (`read_verilog -Irtl -DSYNTHESIS`, `chparam -set CHIPS 2`, `synth_ecp5 -nowidelut`) and
writes the flat netlist with `write_verilog -noattr`. Three nets that the testbench watches
(`t0_done`, `coef_read` and `u_clocks.soft_reset_hold`) are marked `keep` before synthesis,
because a flat netlist keeps no name of a net that a LUT drives. The netlist is not committed.

Every cell type of the netlist must have a simulation model, or the run stops. The smoke
scenario is then run on the chips the image has: `chips` is set to 2, and the link drop and
the three code errors move to the pair numbers modulo 4 (the drop from pair 6 to pair 2, the
code errors to pairs 3, 0 and 1). The script runs this scenario first on the RTL of the same
size and then on the netlist, both with `tb/top/run.sh` under Verilator, and each run is
compared with the model record for record on the characters its own chips sent, exactly as the
RTL smoke run is. Any failure of either run fails the script. The command is given below.

```
bash tb/top/netlist_run.sh build/netlist
```

## 2. Cells and Models

The netlist of commit e71ff30 holds the cells listed below. Cells that already had a model
(CCU2C and the primitives the RTL instantiates) use the model of the RTL runs, marked as existing.
The block RAM model of the RTL runs covers only the 1,024 x 18 form, while synthesis uses the
widths 2, 4, 9, 18 and 36 with byte enables and read-before-write, so a full model stands in for
it in netlist runs (`tb/models/netlist/ecp5_dp16kd.v`).

| Cell            | Count  | Model                                  | Bench checks |
|-----------------|--------|----------------------------------------|--------------|
| TRELLIS_FF      | 22,870 | `tb/models/ecp5_trellis_ff.v`          | 12,001       |
| LUT4            | 18,464 | `tb/models/ecp5_lut4.v`                | 97           |
| CCU2C           | 3,889  | `tb/models/ecp5_ccu2c.v` (existing)    |              |
| TRELLIS_DPR16X4 | 252    | `tb/models/ecp5_trellis_dpr16x4.v`     | 12,012       |
| DELAYF          | 81     | `tb/models/ecp5_delayf.v` (existing)   |              |
| DP16KD          | 79     | `tb/models/netlist/ecp5_dp16kd.v`      | 42,001       |
| TRELLIS_IO      | 72     | `tb/models/ecp5_trellis_io.v`          |              |
| MULT18X18D      | 27     | `tb/models/ecp5_mult18x18d.v`          | 20,064       |
| ODDRX1F         | 11     | `tb/models/ecp5_oddrx1f.v` (existing)  |              |
| IDDRX1F         | 9      | `tb/models/ecp5_iddrx1f.v` (existing)  |              |
| EHXPLLL         | 4      | `tb/models/ecp5_ehxplll.v` (existing)  |              |
| DCSC            | 1      | `tb/models/ecp5_dcsc.v` (existing)     |              |
| USRMCLK         | 1      | `tb/models/ecp5_usrmclk.v` (existing)  |              |
| `$_TBUF_`       | 1      | `tb/models/netlist/yosys_tbuf.v`       |              |

The benches (`tb/unit/models/run.sh`, CI check `unit-models`) compare each new model with an
expectation written another way: the LUT table read by index, the flip-flop in sixteen
configurations of enable, clock and reset polarity, reset mode and set value against a
procedural state, the LUT RAM against an array, the multiplier against 64-bit signed integer
products, and the block RAM in seven width pairs (36/36, 18/18, 9/9, 18/4, 9/4 with an
asynchronous reset, 36/1, 9/2) against one 18,432-bit string in which 9, 18 and 36-bit words lie
end to end and the narrow widths skip every ninth bit. Every bench passes under Icarus and
Verilator. Two planted model faults were run once. A synchronous reset gated by the clock enable
failed 2,252 of 12,001 flip-flop checks under Icarus (2,313 under Verilator), and swapped byte
enables failed 10,602 of 42,001 block RAM checks (10,468). The 9/4 bench first failed on a glitch
of its own reset line, which the asynchronous model correctly took as a reset edge, and the bench
was fixed.

## 3. Results

The script was run on an export of commit e71ff30, whose RTL is that of bd40d82, with four
cores (`taskset -c 1-4`) on the shared build machine. It passed in 16 min 0 s. The steps and
their times are listed below.

| Step                                    | Time    | Figure                                  |
|-----------------------------------------|---------|-----------------------------------------|
| Synthesis and netlist, two chips        | 293 s   | 30.3 MB of Verilog, 45,761 cells        |
| RTL run, build and simulation           | 135 s   | build 81 s, 780 µs simulated in 52 s    |
| Netlist run, Verilator build            | 425 s   | 323 C++ files, 2.5 GB of memory         |
| Netlist run, simulation and comparison  | 106 s   | 626 µs simulated in 104 s (6.0 µs/s)    |

Both runs received the 59 cluster records the model gives for the characters their chips sent,
31 of chip 0 and 28 of chip 1, and none differs in any field. The summary lines of the netlist
run follow.

```
gate: TB PASS: 59 cluster records, 0 event records, 69 frames
gate: records: 59 cluster and 0 event records expected, 59 and 0 received
gate: counters: 48 of 48 equal to the model's
gate: compare: passed
streams: 4 of 16 pairs sent differently from the generated streams, 66 hits lost to link events, 3 to code errors
link loss flag check: 5 records near lost hits, 0 without L
code error flag check: 3 records near lost hits, 0 without C
```

The script was run again from an export of commit 7fa5e07, which carries the register file of
55d5784 and the corrected cell summary line of the script. The new netlist holds 18,529 LUT4,
3,985 CCU2C and 22,966 flip-flops, and the other cell counts are unchanged. Both runs again
received 59 of 59 records equal to the model's, and the script passed in 16 min 58 s.

The netlist run therefore passed the smoke test's every check: record for record, flags
included, the L and C flag checks, the 48 counters and the frame size limits. The eight-chip
RTL smoke run with the changed testbench (`tb/top/run.sh verilator smoke`) passed as before, 353
of 353 records, on commit 3358317 and again on commit 7fa5e07.

The comparison was seen to fail once on a bad netlist model. With the planted flip-flop fault of
section 2 (a synchronous reset gated by the clock enable) the same netlist locked its pairs and
answered the register requests, but sent no cluster record, and the run failed as shown below.

```
TB PASS: 0 cluster records, 0 event records, 42 frames
compare: cannot compare: no record received while the model expects 59 cluster and 0 event records
compare: FAILED
```

## 4. Bring-Up of the Link Clock

The RTL and netlist runs each match the model, but their record lists differ from each other in
one record. It is a cluster of chip 1 next to the link drop, with 2 pixels in the RTL run and 3
in the netlist run, since the drop cut 67 hits in one run and 66 in the other. The RTL run
locked its pairs 154 µs later, so the drop and the code errors fell at other phases of the
drifting clocks. Probes of the reset and lock nets, added to a copy of the testbench, show the
cause of the later lock.

```
RTL      DBG 0          rst_link 1     DBG 150384350 rst_link 0   DBG 416953100 lane_locked 1111
netlist  DBG 0          rst_link 1     DBG 1303549   rst_link 0   DBG 267065600 lane_locked 1111
```

In the RTL run clk_link does not run until the switch sequence selects PLL_LINK at 150 µs,
so the link reset is held that long, and the pairs read as locked (`1110`) from the random
initial state of their flip-flops. In the netlist run clk_link runs on PLL_LOCAL from 1.3 µs.
Both then take about 266 µs to sweep and lock. The DCSC model changes its selection only on a
change of its select or mode input and starts on CLK0 (PLL_LINK). When the random initial values
of `select_local` and `immediate_switch` already equal their reset values (1 and 1), the reset
changes nothing, the model stays on the stopped PLL_LINK and clk_link is dead. The netlist's
flip-flops start from their set or reset value, as the device's configuration leaves them, so
the select changes at time zero and the model follows it. The RTL run with the same build and
the Verilator seeds 1 to 6 instead of 7 confirms this: seeds 3 and 4 release the link reset at
1.30 µs as the netlist does, and seeds 1, 2, 5 and 6 hold it until the switch.

This is a dependence of the simulation on initial state, in the DCSC model, and not a
difference of synthesis. In the device both flip-flops leave configuration at 1 and the link
clock runs on PLL_LOCAL from the start, as in the netlist run. The DCSC model should follow its
select inputs in immediate mode at every time, including the start, so that an RTL run does not
depend on the seed.

## 5. Not Covered

The run is zero-delay. It checks the logic of the netlist and its cell models, not timing, and hold,
setup and clock insertion delays are left to the place and route runs. Only the two-chip image and
the smoke scenario were run. The eight-chip netlist and the other scenarios were not. No four-state
(Icarus) run of the netlist was made. The netlist differs from the one of `make synth CHIPS=2` by
the three kept nets: 18,464 LUT4 and 3,889 CCU2C against 18,469 and 3,885, with the same 22,870
flip-flops. The block RAM model's mapping of the narrow widths onto the 18-bit rows, and its result
for a read of a word the other port writes in the same cycle (the old word), are the model's choices
and are not checked against the device. The multiplier model covers the unregistered form only and
stops on any register option. The models of the RTL-instantiated primitives are shared with the RTL
runs, so a fault in them would show in both.

## 6. Rerun after the DCSC model change

The DCSC model now takes an immediate select that holds its value from the start (commit
049d90d). `tb/top/netlist_run.sh` was run again on a clean export of commit 2fc2aab and passed
in 923 s, with 59 of 59 records equal to the model's in both runs. One record still differs
between the RTL and the netlist run, and the RTL run still ends later (779 against 625 µs of
simulated time), so the DCSC start-up corner does not explain the later lock of the RTL run on
its own. The remaining cause has not been traced.

## 7. Rerun on the Mended Image

`make sim-netlist BUILD=build/rel1` was run on commit 26918c7, with the DCSC model that lets
clk_link run on PLL_LOCAL from power-up. It passed in 779 s.

```
rtl: records: 59 cluster and 0 event records expected, 59 and 0 received
rtl: counters: 48 of 48 equal to the model's
gate: records: 59 cluster and 0 event records expected, 59 and 0 received
gate: counters: 48 of 48 equal to the model's
netlist_run.sh: 59 netlist records equal to the model's, and to the RTL run's
```

Both runs took T0 at the same instant (385.68 µs) and ended at 659 µs of simulated time, where
the RTL run of commit 2fc2aab ended at 779 µs against the netlist's 625 µs. The RTL and netlist
records are now equal, so the later lock of the RTL run came from the DCSC model's start-up,
which held clk_link stopped until the first switch to PLL_LINK.

## 8. Rerun after the Flush and Reset Mends

`make sim-netlist BUILD=build/rel5` was run on commit e6e0e3f, whose RTL is that of 5760d4a,
with the ordering buffers' list state in LUT RAM and the trigger filter's marker rule. It
passed in 803 s.

```
rtl: records: 59 cluster and 0 event records expected, 59 and 0 received
rtl: counters: 48 of 48 equal to the model's
gate: records: 59 cluster and 0 event records expected, 59 and 0 received
gate: counters: 48 of 48 equal to the model's
netlist_run.sh: 59 netlist records equal to the model's, and to the RTL run's
```

The smoke scenario has no jump of time and no reset in mid-run, so the netlist run reaches the
list clear at power-up only and never the close-out after a jump.
