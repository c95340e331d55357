# Top-Level Simulation Against the Model

## 1. Runs

The top-level testbench was run on the image sources of commit 3a0efc9 with Verilator 5.046 for
every scenario of `tests/cases/top` and with Icarus 13.0 for the four-state run. The bench
sources are those of commit 0262bfc. The build machine has 15 hardware threads and carried other
jobs during the runs (load average 6 to 10), so the wall times below vary by a third from run to
run. Each scenario was started with the command below, four at a time, and all of them shared
one Verilator build.

```
bash tb/top/run.sh verilator SCENARIO OUTDIR
bash tb/top/run.sh icarus xcheck OUTDIR
```

The results are listed below. Records are given as received against expected, clusters and
then events. The build time includes the model build and the wait for the shared build when a
run was not the one that made it. For the four-state run the whole run is given.

| Scenario         | Simulated | Build  | Simulation | Records received | Records expected | Result |
|------------------|-----------|--------|------------|------------------|------------------|--------|
| smoke            | 841 µs    | 106 s  | 179 s      | 353 / 0          | 353 / 0          | pass   |
| peak             | 1,033 µs  | 101 s  | 233 s      | 745 / 0          | 965 / 0          | pass   |
| triggered        | 975 µs    | 96 s   | 214 s      | 188 / 15         | 188 / 15         | pass   |
| linkdrop         | 1,099 µs  | 91 s   | 245 s      | 1,000 / 0        | 2,041 / 0        | pass   |
| refloss          | 1,003 µs  | 53 s   | 165 s      | 17 / 14          | 17 / 14          | fail   |
| tracks512        | 1,049 µs  | 44 s   | 161 s      | 72 / 0           | 72 / 0           | pass   |
| reset_proc       | 1,054 µs  | 41 s   | 159 s      | 640 / 0          | 782 / 0          | fail   |
| reset_sram       | 1,030 µs  | 39 s   | 167 s      | 747 / 0          | 747 / 0          | pass   |
| reset_link       | 1,241 µs  | 39 s   | 201 s      | 217 / 0          | 217 / 0          | pass   |
| softreset_repeat | 1,208 µs  | 37 s   | 194 s      | 228 / 0          | 228 / 0          | pass   |
| xcheck (Icarus)  | 27 µs     | -      | 119 s      | none             | none             | pass   |

In peak and linkdrop the records missing are exactly the clusters that each chip counted as
dropped at admission, since 64 Mhits/s of small clusters exceed the 5 M records/s that
data-driven mode ships. In reset_proc the records whose first arrival lies in the reset window
are left out of the comparison, 323 expected and 181 received, and the other 459 match. The
smoke run alone, from an empty output directory and with the machine at a load average of 9,
took 4 min 50 s before the bench's request code was shared and 3 min 35 s after (section 4),
of which 87 s were the model and Verilator builds and 125 s the simulation.

## 2. What the Runs Show

Every run first compares the emulator's 8b/10b encoder and CRC with the model's, 602 entries,
and they agree. The smoke run sent 3 code errors and dropped pair 6 for 1.5 µs. The image
declared the loss 128 fine units (200 ns) after the drop, locked again 0.5 µs after the line came
back, and all 353 records matched the model rerun on the characters the chips sent, flags
included. Its summary gives these lines.

```
streams: 5 of 16 pairs sent differently from the generated streams, 68 hits lost to link events, 3 to code errors
link loss flag check: 3 records near lost hits, 0 without L
code error flag check: 5 records near lost hits, 0 without C
counters: 48 of 48 equal to the model's
```

The peak run took 64 Mhits/s on all 16 pairs. The image counted the same hits per pair as the
model, the chips dropped none, and its largest data frame was 1,502 bytes (IP datagram 1,484
bytes), inside the 1,518 and 1,500 byte limits. The linkdrop run dropped three pairs at peak for
3 µs, 0.4 µs and 12 µs. Each relocked at most 2.4 µs after the later of the loss declaration and
the line's return, against the 45 µs bound, and the 13 records near a lost hit all carry L. The
triggered run had 15 triggers and 15 event records, all equal to the model's. The reset_sram run
matched the model record for record through the reset, and the coefficient read after it
returned the SRAM word. The softreset_repeat run logged the line below and then matched the model
after the image was configured again.

```
soft reset repeat: 1 reset(s), 1 request(s) answered from the store, reply of 66 bytes with 0 payload bytes changed
```

The four-state run saw no unknown value on busy_out, the command and clock lines, the SRAM
clock and controls, RGMII TX_CTL and TXC, the flash select, the PHY reset or the LEDs from the
end of reset (1.31 µs) for 26 µs, during which a register request came in and a reply went
out. The same run on
a copy of the image with one LED driven from a register that is never set logged the unknown
value and failed. The other checks were each seen to fail once on a bad input: the encoder table
with one disparity entry changed, the comparison with one energy bit and one L flag changed in
the smoke run's records (both reported field by field), and the loss-flag check with the L flag
removed from the record of chip 3 next to the hits lost in the drop.

## 3. Failures

The two failing scenarios stay in the set. Their evidence is given here.

**Coefficient read after a reset of clk_proc alone.** The request of reset_proc writes the
coefficient address, the RESET_DOMAINS bit, one refused operation and the read command, which
reaches the arbiter 3 clk_proc cycles after the reset has ended. The reply carries no error
bit, but its data is the word of the access before the reset, not the addressed one.

```
reset of domain 1: coefficient command 3 clk_proc cycles after the release, filler 18 cycles (1/0/0)
coefficient 2a5c3 read 07024d8b40f2753bad, SRAM holds c802e78c78d2a14218
```

The word 07024d8b40f2753bad is SRAM word 1, which the bench had written and read back before
the run. The read command was taken while the arbiter could not serve it, and the register file
returned its last result. The reset_sram run, whose command came 4 cycles after its reset, got
the right word.

**Event flags after a reference loss.** In refloss the reference was stopped at 110 µs for
25 µs. The image switched clk_link, every pair was unlocked from 110 µs to 473 µs, and the
reference interval ran from 70,416 to 302,976 fine units. No loss was declared, so no link-loss
interval opened, yet 11 of the 14 event records carry L as well as R.

```
event record 3: differs
    flags    expected -R------  received LR------
```

The event builder takes L from the lock state of the pairs, while the specification gives an
event the L flag of the open link-loss intervals. All 14 triggers, 11 of them taken while
the reference flag was set, had their event records, and the 17 cluster records matched.

**Notes that do not fail a run.** Every reset request reached the arbiter later than the first
cycle after the reset: 5 cycles for clk_link, 3 for clk_proc and 4 for clk_sram. Register
operations are 18 to 21 cycles apart and the reset holds for 32 cycles, so the bridge cannot
place an access on the first cycle. After the clk_link reset every pair swept its delay again
and was unlocked for up to 273 µs, and after the reference loss for 363 µs. No link-loss interval
opens in either case, so the hits lost then are not flagged L. The comparison leaves them out
through the model input, which drops the characters a pair took in while it was not locked.

## 4. Bench Changes That Decided Something

The changes below each followed a failed or slow run. The figures before and after are from the
same scenario on the same sources.

| Change                                                        | Before                        | After                          |
|---------------------------------------------------------------|-------------------------------|--------------------------------|
| Verilator output split into small functions                   | build 17 min                  | build 95 s                     |
| One host process for every register request                   | build 95 to 200 s, smoke 4 min 50 s | build 33 s, smoke 3 min 35 s |
| Run ends once the output has drained for 40 µs                | peak: 357 missing, 185 counted | peak: missing equal to counted |
| Counters compared as the change over the run                  | 0 of 48 equal                 | 48 of 48 equal                 |
| Model input without characters taken while a pair is unlocked | refloss: 17 of 69 records received | refloss: 17 of 17 received |
| Soft-reset repeat sent right after the first request          | repeat dropped, no reply      | stored reply returned          |

The first peak runs ended 40 µs after the streams while the output still held a backlog, so
records seemed lost. Counter writes are refused by the register file (interface 6.3), so the
counters are read before the run and after it. The register protocol answers only the sequence
number after the stored one and the stored one itself, so the repeated soft-reset request must
follow the first directly.

Runs on working copies before commit 3a0efc9 also showed every record of chip 5 with the L flag
under randomized initial values, after pairs 10 and 11 reported a loss 1.4 µs after power-up
that never closed. That edge does not appear on 3a0efc9.

## 5. Not Run or Not Checked

A full scenario under Icarus fails at the first register reply, 8.3 µs into the run, with a bad
FCS and preamble. Under Icarus the PLL model starts CLKOS2 of PLL_MEM without its quarter-period
offset, so clk_txc and clk_tx have their edges at the same time (7,655,299 ps in a waveform of
the four-state run) and the PHY model samples TXD as it changes. The four-state run does not
judge frames, so it passes. The PHY model cannot stall the image's transmitter, so the smoke run
takes the line from the data frames with register and ARP replies every 8 µs instead. The PLL
model rounds every half period to 1 ps, which hides a local oscillator offset below about
160 ppm from PLL_LOCAL and PLL_MEM and moves clk_proc by 80 ppm. Line coverage was not measured,
the smoke test was not run on the synthesized netlist, and no scenario ran longer than 1.3 ms.

## 6. Every Scenario at Commit 6b52326

Every scenario of `tests/cases/top` was run under Verilator at commit 6b52326 with
`python3 flow/run_checks.py --only sim-full --jobs 4` (12 min 40 s), and the smoke scenario in the
CI run of the same commit. All ten passed their rules. The table below gives the records the
model expected and the image sent. At peak load the missing records are clusters that admission
dropped and counted, and in the reset scenarios they are the records inside the reset window,
which the pass rule leaves out.

| Scenario | Records expected, cluster and event | Records received | Run time |
|---|---|---|---|
| `smoke` | 353 and 0 | 353 and 0 | 226 s |
| `peak` | 965 and 0 | 753 and 0 | 332 s |
| `linkdrop` | 2,041 and 0 | 1,006 and 0 | 352 s |
| `tracks512` | 72 and 0 | 72 and 0 | 252 s |
| `triggered` | 188 and 15 | 188 and 15 | 194 s |
| `refloss` | 17 and 14 | 17 and 14 | 324 s |
| `reset_link` | 217 and 0 | 120 and 0 | 378 s |
| `reset_proc` | 782 and 0 | 459 and 0 | 242 s |
| `reset_sram` | 747 and 0 | 747 and 0 | 242 s |
| `softreset_repeat` | 228 and 0 | 228 and 0 | 274 s |

Since the runs of section 1, `reset_proc` passes because a coefficient command written while the
SRAM arbiter is still in reset waits for its release, and the testbenches put 3 ns of clock
insertion on RXC because the image now delays the RGMII receive data by 84 taps.

## 7. Every Scenario at Commit cdf7f33

`make sim-full` ran the ten scenarios other than `smoke` on a clean export of commit cdf7f33
(five at a time), and all ten passed. The new scenario `busy` is described in
`runs/busy_scenario.md`. The counter table, which the comparison reports but does not judge, was
equal to the model's in every scenario except `reset_proc`, whose reset in mid-run clears 16
of the counters.

| Scenario | Cluster records expected | Received | Event records | Counters equal | Run time |
|---|---|---|---|---|---|
| `busy` | 291 | 291 | 21 of 21 | 48 of 48 | 263 s |
| `peak` | 965 | 753 | 0 | 48 of 48 | 283 s |
| `linkdrop` | 2,041 | 1,007 | 0 | 48 of 48 | 279 s |
| `tracks512` | 72 | 72 | 0 | 48 of 48 | 220 s |
| `triggered` | 188 | 188 | 15 of 15 | 48 of 48 | 236 s |
| `refloss` | 17 | 17 | 14 of 14 | 48 of 48 | 267 s |
| `reset_link` | 120 | 120 | 0 | 48 of 48 | 324 s |
| `reset_proc` | 459 | 459 | 0 | 32 of 48 | 225 s |
| `reset_sram` | 747 | 747 | 0 | 48 of 48 | 220 s |
| `softreset_repeat` | 228 | 228 | 0 | 48 of 48 | 265 s |

With the DCSC model change of commit 049d90d, all eleven scenarios and the Icarus four-state run
passed again (run_checks `--only sim-full --only top-smoke --only top-x-icarus` on a clean export,
12 of 12). The smoke run's summary was the same as before the change.

## 8. Hits Through T0 and After a clk_proc Reset, Commit 9f19931

Three scenarios and two ordering buffer cases were added, each from a rule of the
specification, and run on the image sources of commit d6e2749, which 9f19931 leaves unchanged.
The machine carried other top-level runs at the same time.

| Case | Rule | Result on d6e2749 | Run time |
|---|---|---|---|
| top `t0_traffic` | hits through a T0 pulse, RUN written at once, come out whole and without T (specification 6.1, 6.2) | fail | 154 s |
| top `t0_soft_traffic` | the same through T0_SOFT written together with RUN | fail | 164 s |
| top `reset_proc_peak` | every hit decoded after a clk_proc reset is taken (clock and reset plan 3.2) | fail | 135 s |
| unit order `t0` | after `now` goes back, the 128 old buckets leave and every later hit leaves in its bucket | fail | 2 min for the bench |
| unit order `time_jump` | the same after `now` runs 81,920 buckets ahead | fail | |
| top `smoke` and `reset_proc` in CI | `reset_proc` moved into CI's `sim` group | pass, pass | 191 s and 214 s, 3 min 34 s side by side |

Both T0 scenarios send 8 chips of photons and tracks up to 8 pixels from 4 µs to 20 µs after T0,
each hit read out at most 0.2 µs after its time, with `RELEASE_DELAY` 400. The model counts no
late hit, the chips sent every generated hit (they started 2.0 and 1.7 µs after T0), and yet
the image flagged most of the records:

```
late check: 195 received records with T, late hits 270 in the image and 0 in the model, 0 generated hits before the chips started to send
  chip 0 cluster record 0: differs
      flags    expected --------  received ---T----
      count    expected 2            received 1
late check: 155 received records with T, late hits 221 in the image and 0 in the model, 0 generated hits before the chips started to send
```

The ordering buffer bench shows the same at the unit. Its reference now releases the 128 buckets
at a jump of `now` and restarts closing at the bucket due at the new time, and a marker that falls
due within 4,096 cycles of a jump is not held to the release latency bound. The first 70 items,
the old buckets' hits among them, match, and then a new hit leaves with T in the middle of the
flush. Late hits depend on the output stalls, and the long-stall copy drops hits at its full
late queue.

```
  dut 1 item 70: got 00866b0000000095579 expected 0005efa000085502148
dut 0: 422 items, 186 hits in, 57 late, 0 dropped, 236 markers, level max 34
dut 2: 392 items, 186 hits in, 107 late, 19 dropped, 225 markers, level max 36
FAIL t0: 828 errors
FAIL time_jump: 860 errors
```

`reset_proc_peak` sends two-pixel photons on chip 0 at 10 Mhits/s into a chip queue of 16, so
both pairs carry hits back to back from 65 µs to 168 µs, and resets clk_proc at 124 µs. The
reset ran from fine 80,500 to 80,748. The new check reads counter 8p + 7 over the run and looks
for C on every record whose first arrival lies past the reset's end plus D, J, one tick and the
rest of that bucket (fine 97,280).

```
reset resume: clk_proc reset ended at fine 80748, 20 hits dropped at decoder output queues (pairs 0: 10, 1: 10)
  record of chip 0 at 97283, 16535 fine after the reset's end, carries C: ... count=1 ...
reset resume: 235 records with first arrival from fine 97280 on, 14 with C
```

The same check applied to the `reset_proc` run of CI finds 11 queue drops (pairs 4, 8, 9 and 13)
and 3 records with C past the bound, so that scenario can take the check once the fault is mended.

A reset of clk_proc was tried in `smoke` first (duration 180 µs, reset at 180 µs) and dropped.
With `FLUSH_TIME` 100 the datagrams hold about four records, the line carries about 3 M
records/s against the 6.3 M clusters/s that smoke makes, and the output buffer lagged 78 µs at
the reset. The records it held are lost by the reset, as specified, but lie before the window
that the reset rule leaves out (125 records from 105 µs to 128 µs). The same run showed a
false bench failure: a datagram that began before the reset ended after it, so the sequence went
65 and then 0 after one reset edge. The bench now accepts the restart to zero once per reset,
and the repeated run passed the bench checks.

Not run: the link unit benches got no new case, since the fault lies between the decoder and the
ordering buffer and either side may be mended; the top-level case covers it.
