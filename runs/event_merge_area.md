# Wiring of the Event Unit Input and the Solver Hand-off

## 1. Cause

The full image at commit 6b52326 placed but did not route, with 88 % of the TRELLIS_COMB cells in
use. Two groups of nets in the flat netlist stood out. In the feature solver the frame end, which
is also the job ready of the port, was one combinational net that enabled every stage register. In
the event unit the merge of the eight builder streams selected a 326-bit cluster word with four
grant bits, one chip-number bit and one load enable that each reached the whole word.

The fan-out of these nets in the flat synthesis of each unit (`synth_ecp5 -nowidelut`) is given
below, counted as the inputs of cells that they drive.

| Net                                  | LUT inputs | Flip-flop enables | Flip-flop resets |
|--------------------------------------|------------|-------------------|------------------|
| solver frame end (job ready)         | 315        | 796               | 88               |
| merge grant pair bits (four nets)    | 290 each   | 0                 | 0                |
| merge odd chip bit                   | 378        | 0                 | 0                |
| merge transfer                       | 0          | 329               | 0                |

## 2. Changes

The solver registers its frame end one beat ahead, from the beat counter and from the next state
of the record register. The frame then advances exactly as before, so the records and the
interval of 24 cycles do not change. The register is kept in fifteen copies, one for each group of
stage registers, and yosys is kept from merging them by a keep attribute on their processes. The
divisor, which fed the eight trial subtractors of the four dividers from one register, is now held
in one copy per divider, loaded with that divider's start.

The merge keeps its round robin and its grant one cycle ahead of the transfer. The 290 chain bits
of the select are cut into seven slices of up to 42 bits. Each slice has its own registered copy
of the pair and odd grant and of next_valid, and forms its own load enable from that copy and the
ready of the filter. The 36 bits of the first arrival keep the AND-OR of the one-hot grant itself,
as before, because they feed the window compares in the same cycle. A keep attribute on the
process of each slice stops yosys from merging the copies, which was checked in the flat netlist.

## 3. Runs

The figures were taken with the commands below, run from the repository root or from a copy of
the tree holding the files of the commit named. The "before" tree is that of commit ff03510.

```
bash tb/unit/event/ooc_timing.sh <out>          (synthesis, pack and place, seeds 1-3 at 120 / 167 MHz)
bash tb/unit/solver/ooc_timing.sh <out> .       (synthesis, pack and place, seeds 1-3 at 120 MHz)
bash tb/unit/event/run.sh <out>                 (lint, three benches under Icarus and Verilator)
bash tb/unit/solver/run.sh <out>                (lint, both simulators, model cross-check)
bash tb/top/run.sh verilator smoke <out>        (top-level records against the model)
yosys -p "read_verilog -Irtl rtl/event/event_select.v rtl/event/cluster_merge.v; synth_ecp5 -nowidelut -top cluster_merge"
```

The cell counts below are those of the flat synthesis. Fmax is that of clk_proc in the placed
and routed out-of-context run.

| Unit           | Tree    | LUT4  | CCU2C | FF    | Largest grant or enable net | Fmax, seeds 1 / 2 / 3 (MHz) |
|----------------|---------|-------|-------|-------|-----------------------------|-----------------------------|
| feature solver | ff03510 | 1,603 | 495   | 1,926 | 1,199                       | 124.81 / 123.08 / 123.46    |
| feature solver | 75dcd85 | 1,609 | 494   | 2,034 | 155                         | 125.61 / 122.76 / 128.75    |
| cluster merge  | ff03510 | 1,397 | 0     | 354   | 330                         | not run alone               |
| cluster merge  | 5002a67 | 1,403 | 0     | 390   | 45                          | not run alone               |
| event unit     | ff03510 | 2,943 | 457   | 1,696 | 378                         | 128.85 / 129.77 / 132.54    |
| event unit     | 5002a67 | 2,940 | 457   | 1,732 | 80                          | 132.36 / 130.04 / 134.19    |

The job ready of the solver now has 10 sinks inside the solver. The solver's count of LUT4s as
nextpnr packs them went from 2,593 to 2,597, and that of the event unit from 3,929 to 3,926.

The solver bench passed 415 of 415 records on both simulators with the model cross-check, with
the latency of 97 cycles and the interval of 24 cycles, the same as on the tree of ff03510. The event unit bench gained a
merge rotation case: four masks of chips with equal backlogs must be taken in strict rotation, one
cluster a cycle, or every second cycle from a single chip. It passes on the old and the new merge
and fails on a merge without its round-robin pointer. Every other case of the event bench gave the
same figures (records, stall cycles, drops) before and after the change, on both simulators (52 of
52 runs at 5002a67). A scratch testbench, not committed, ran the old and the new merge side by side
for 200,000 cycles of random valids, data, readies and resets and found no difference in any
output, and it found differences at once on the merge without the pointer. The smoke run passed on
the tree of 5002a67, with 353 of 353 cluster records equal to the model's. The solver of 75dcd85
was smoke-run only beside an earlier form of the merge, which the same scratch testbench found
equal to the old one.

## 4. Attempts Not Kept

Two other forms of the merge were timed and dropped. Giving the first-arrival bits their own grant
copy lowered the event unit to 126.63 / 127.63 / 121.88 MHz on seeds 1-3 (128.67 / 125.06 MHz on
seeds 4-5, where the old merge gave 129.62 / 123.35 MHz). Cutting those bits into two slices of 18
with a grant copy each gave 123.49 / 119.02 / 123.76 MHz. In the first, the worst path ran from
the grant copy through the first-arrival select into the compares of the trigger cursors, with
about 2.5 ns of logic and 5.5 ns of routing. In the second, it moved to the trigger filter's own
control, with about 6 ns of routing. The form kept drives the first-arrival select from the grant
register of the round robin, as the old merge did.

## 5. Not Done

The select itself was not made smaller. An eight-way select of one bit needs at least four LUT4s,
since a tree of three LUT4s has only ten inputs for eight data bits and a three-bit choice, so
the 1,160 LUT4s of the chain bits are the floor of this structure. The largest further saving in
the event unit is the word select of the event builder, which puts five words of each solver
record, three of the event record and the header onto the 32-bit buffer port and takes about 370
LUT4s. It was not changed. The full image was not synthesized, placed or routed with these
changes, so their effect on the congestion of the image is not measured.
