# First Synthesis and Place and Route of the Image

## 1. Full synthesis, first integration

The whole image (CHIPS = 8) was synthesized with `yosys -p "read_verilog ...; synth_ecp5
-nowidelut"` as soon as every unit had a first version, on the top of commit 997561b with the
units of that hour. It took 24 min 19 s, of which `memory_libmap` took 304 s and `abc9_exe` 250 s.

```
    84731   LUT4
    18233   CCU2C
     1695   TRELLIS_DPR16X4
    77295   TRELLIS_FF
      183   DP16KD
       81   MULT18X18D
```

That is about 125,000 logic cells (LUT4, two per CCU2C, LUT RAM) and 77,000 flip-flops against
83,640 of each in the LFE5U-85F. Synthesis of each unit alone gave the table below (LUT4, CCU2C,
LUT RAM blocks, flip-flops, block RAM, multipliers).

| Unit | Count | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| link lane | 16 | 591 | 87 | 19 | 541 | 0 | 0 |
| ordering buffer | 8 | 1,795 | 755 | 43 | 2,449 | 7 | 0 |
| SRAM arbiter | 1 | 1,810 | 224 | 75 | 2,530 | 4 | 0 |
| inversion | 4 | 685 | 337 | 42 | 2,993 | 0 | 4 |
| cluster builder | 8 | 5,551 | 821 | 167 | 3,739 | 12 | 14 |
| feature solver | 2 | 2,296 | 901 | 0 | 2,815 | 0 | 4 |
| event unit | 1 | 3,495 | 886 | 83 | 4,426 | 32 | 0 |
| Ethernet | 1 | 1,744 | 311 | 0 | 2,867 | 2 | 0 |
| register file | 1 | 7,929 | 1,632 | 0 | 3,751 | 1 | 1 |

The cluster builders alone needed about 69,000 cells, the ordering buffers 27,000 and the link
lanes 15,500. Every unit was then given a budget and reworked to a leaner micro-architecture with
the same behaviour: the builders to block RAM sums updated through shared adders, the ordering
buffers to per-bucket flag intervals kept in a flag RAM, the lanes to one hit decoder per chip, a
block RAM 8b/10b table and one eye sweep per two chips, the inversion units to LUT RAM delay lines,
the solvers to narrower data paths with one divider for both centroids, and the counters to
4-bit pre-counts folded into block RAM. The figures after each rework are in the unit records and
in the README.

## 2. First place and route of the whole image

nextpnr-ecp5 was run on that netlist with the real constraints. It stopped at packing:

```
ERROR: Failed to pack flipflop 'u_sram.dq_t_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
ERROR: Packing design failed.
```

The top drove the SRAM data pins with a tristate assignment, so the output-enable register did not
reach the pad directly. Each data pin became an explicit `BB` whose `T` input is the register
itself (commit "Top level wired to every unit..."). The image was too large to place in any case.

## 3. Reduced image, two attempts

The one-chip image (42,341 logic cells, 50 %, 33,229 FF) was placed and routed with
`--placer static` on seed 1.

| Run | Router | Result |
|---|---|---|
| C | router1 | 32,000 of 185,000 arcs routed after 1,000 s; stopped |
| D | router2 | done in 12 min 33 s, timing missed |

Run D reported these clocks after routing.

```
ERROR: Max frequency for clock                '$glbnet$clk_sram': 100.48 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                        'clk_link': 121.11 MHz (FAIL at 160.00 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_proc': 64.66 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_tx': 135.70 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 130.89 MHz (PASS at 125.00 MHz)
```

The worst paths and the fixes that followed are listed below.

| Clock | Worst path | Fix |
|---|---|---|
| clk_link | 7.57 ns of routing from one reset flip-flop to every lane | a reset synchronizer per unit instance |
| clk_rx | 6.96 ns of routing on the receive reset | the same |
| clk_link, next | the time base's 48-bit increment to its Gray copy | the next count kept in a register |
| clk_sram | a DQ input register straight into the 72-bit training compare | open |
| clk_proc | the first cluster builder's close-list unlink, 15.5 ns | builder rework |

Every later run uses router2, and the reduced image of CI was cut to two chips with only the
arbiter and inversion units those chips use.

## 4. Full image after the first reworks

The whole image of commit d0c0853, with the reworked link unit, inversion units, solvers, first
reworks of the ordering buffers and cluster builders, and the original event unit, was
synthesized with `make synth CHIPS=8` in 19 min 23 s and placed with `make pnr` on seeds 1 to 4
side by side.

```
    57770   LUT4
     9527   CCU2C
     1506   TRELLIS_DPR16X4
    51522   TRELLIS_FF
      205   DP16KD
       45   MULT18X18D
```

nextpnr counted the logic after packing as follows, and every seed stopped in legalisation.

```
Info: 	          TRELLIS_FF:   51284/  83640    61%
Info: 	        TRELLIS_COMB:   91175/  83640   109%
Info: 	              DP16KD:     205/    208    98%
Info: 	          MULT18X18D:      45/    156    28%
Info: Strict legalising 88006 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The image was still 9 % larger than the device in logic and used 205 of its 208 block RAMs, so
it was not placed and no timing was obtained at full size. The largest parts were the eight
cluster builders (about 4,000 cells each at that commit), the eight ordering buffers (about 2,000
each), the register file and the event unit (about 5,500 each). Further reworks of these units
are listed in the README with their figures.

## 5. Two-chip image in CI after the reworks

The CI run on commit dac1a90 placed and routed the two-chip image (33,990 logic cells, 83 block
RAMs) with router2 on seed 1. The per-unit reset synchronizers and the time base register moved
three clocks, and one got worse with the reworked SRAM arbiter.

| Clock | Target | 3a0efc9 | dac1a90 | Worst path at dac1a90 |
|---|---|---|---|---|
| clk_link | 160 | 132.5 | 138.1 | `command_tx` run and hold decision, 7.24 ns |
| clk_proc | 90 | 65.4 | 77.6 | register bridge address into the register file's read multiplexer, 12.9 ns |
| clk_sram | 125 | 103.0 | 90.0 | return FIFO room through command accept into the 72-bit write hold enable, 11.1 ns |
| clk_tx | 125 | 106.4 | 142.1 | met |
| clk_rx | 125 | 122.5 | 149.4 | met |

The next fixes follow from these paths: a registered request stage in the register file before
its decode, a registered return-room flag in the SRAM controller, and a registered run decision
in the command line. They were not made in this run's commit.

A picture of this placement was made with `flow/placement_png.py` from nextpnr's
`--placed-svg` output. The logic filled the middle of the die in one region. It has been
replaced by the picture of the full image, `placement_full_image.png` (`full_image_pnr.md`).
