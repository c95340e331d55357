# Full-Size Place and Route

## 1. Attempt on the image of commit 40328c2

The whole image of commit 40328c2 was synthesized with `make synth CHIPS=8` (17 min 51 s)
and packed for the LFE5U-85F.

```
Info:     Total LUT4s:     79024/83640    94%
Info:         logic LUTs:  53090/83640    63%
Info:         carry LUTs:  17612/83640    21%
Info:           RAM LUTs:   5548/10455    53%
Info:          RAMW LUTs:   2774/20910    13%
Info: 	              DP16KD:     201/    208    96%
Info: 	          MULT18X18D:      45/    156    28%
Info: 	          TRELLIS_FF:   49049/  83640    58%
Info: 	        TRELLIS_COMB:   83435/  83640    99%
```

The placer works on TRELLIS_COMB cells, which number about 4,400 more than the LUT4s. The
difference is the feed-in and feed-out cells nextpnr adds to carry chains whose carry leaves
the chain, which every comparator built on CCU2C has (a 16-bit compare takes 8 CCU2C and 4 more
cells). Seeds 1 and 2 were run side by side with the `make pnr` settings. Both legalised the
81,865 cells at 99.75 % and finished the annealing refinement after 1,750 s. The estimate after
placement, seed 2, is given below.

```
Info: Max frequency for clock                        'clk_link': 87.19 MHz (FAIL at 160.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_tx': 75.36 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 105.36 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_sram': 86.16 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_proc': 63.23 MHz (FAIL at 90.00 MHz)
```

router2 started with 134,377 overused wires, came down to 64,000 by its fifth pass and rose
again to 71,391 at the eighth, each pass taking about 3.5 min. Both runs were stopped after
70 min without a routed result. At this fill the routing does not converge, so the units were
reworked for area before the next attempt (the cluster builder, ordering buffer, register file,
link and SRAM records in `runs/`).

## 2. Attempt on the image of commit 97c5cfe

After the first reworks (cluster builders to 4,292 cells, ordering buffers to 1,565, register
file, link and SRAM timing changes) the image of commit 97c5cfe was synthesized in 14 min 50 s
and packed as follows.

```
Info:     Total LUT4s:     75383/83640    90%
Info: 	              DP16KD:     201/    208    96%
Info: 	          MULT18X18D:      77/    156    49%
Info: 	          TRELLIS_FF:   52000/  83640    62%
Info: 	        TRELLIS_COMB:   79790/  83640    95%
```

Seeds 1 and 2 legalised 82,624 cells and ended the annealing after 1,262 s. The estimate after
placement, seed 1, was clk_proc 62.4, clk_link 77.2, clk_sram 81.6, clk_tx 88.1 and clk_rx
80.7 MHz. router2 went from 128,790 overused wires on its first pass to 48,649 on its seventh
and back up to 65,639 on its twelfth, so the runs were stopped after 35 min of routing. The
same router converges on the two-chip image (35 % of the logic, 60 block RAMs) in about 6 min.
Both the logic at 95 % and the block RAM at 96 % are near the device's limit, and the pins and
block RAM columns fix much of the placement.

## 3. Attempt on the image of commit 6b52326

With the second round of the cluster builder (3,498 cells out of context) and the register file
and clock-crossing fixes, the image of commit 6b52326 was synthesized in 14 min 58 s and packed
as follows.

```
Info:     Total LUT4s:     69203/83640    82%
Info:         logic LUTs:  48081/83640    57%
Info:         carry LUTs:  17024/83640    20%
Info:           RAM LUTs:   2732/10455    26%
Info:          RAMW LUTs:   1366/20910     6%
Info: 	              DP16KD:     201/    208    96%
Info: 	          MULT18X18D:      85/    156    54%
Info: 	          TRELLIS_FF:   54480/  83640    65%
Info: 	        TRELLIS_COMB:   73430/  83640    87%
Info: 	        TRELLIS_RAMW:     683/  10455     6%
```

The image uses 155 of the 365 I/O sites, all four EHXPLLL and one DCSC. `make pnr` ran seeds 1 to 4
side by side. Every seed legalised its 82,164 cells, and the annealing took 858 to 986 s. The
estimates after placement are given below in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_proc | 90 | 59.8 | 54.8 | 57.1 | 60.8 |
| clk_link | 160 | 69.9 | 77.6 | 79.1 | 75.4 |
| clk_sram | 125 | 65.9 | 76.2 | 94.9 | 74.1 |
| clk_tx | 125 | 108.7 | 82.3 | 100.8 | 96.0 |
| clk_rx | 125 | 52.9 | 111.2 | 72.3 | 102.2 |

router2 behaved as on the larger images. The overused wires of seed 1 fell from 121,612 on the
first pass to 46,952 on the sixth and rose to 74,152 by the fourteenth; seed 4 reached its
lowest, 43,973, on the seventh pass and 68,552 on the fifteenth, and seeds 2 and 3 stood at
70,788 and 68,476 on their thirteenth. The four runs were stopped after about 45 min of routing,
70 min in all. A run of seed 1 with the HeAP placer
instead gave clk_proc 46.8 MHz after placement and started routing with 129,780 overused wires.
Its congestion report (`--router2-heatmap`) spreads the overuse over the middle of the die rather
than one region. The nets with the most overuse are control nets of high fanout, which are
routed in the fabric like data.

| Net | Overused wires on the second pass |
|---|---|
| `arbiter_rst_proc`, reset of the SRAM arbiter, also the register file's coefficient hold | 1,015 |
| a LUT chain of the register file's counter fold | 500 and 437 |
| `job_a_ready`, `job_b_ready`, the two solvers' input ready | 435 and 409 |
| `u_event.u_merge.granted_chip`, the merge's grant into its 326-bit select | 308 to 344 each |
| `eth_rst_proc`, the Ethernet side's clk_proc reset | 271 |
| the eight builders' `sums.freeze` | 158 to 216 each |

The picture `placement_full_image.png` shows the placement of seed 1 as the share of used cells
in bins of about one by one tile, white empty and dark red full. The logic fills the whole die.

## 4. Fixes that follow

Each of the three attempts placed and none routed. The next run needs less logic and less
wiring demand, and the reports point at the following changes.

1. Replicate the reset synchronizers of the SRAM arbiter, the Ethernet side and the builders per
   block of a few hundred flip-flops, so no reset crosses the die. The register file's
   coefficient hold has had its own synchronizer since commit a483067, which no routing run has
   measured yet.
2. Register and replicate the solvers' input ready and the merge's grant, so each copy drives one
   slice of the 326-bit select.
3. Cut the cluster builders toward the plan's estimate: the 93-bit operation queue, the third
   lane's write path and the slot-table address multiplexers hold about 570 of the 3,498 cells
   (`runs/cluster_builder.md`), and the 12 block RAMs per builder are twice the plan's.
4. Share the four reference-interval slots of the eight ordering buffers, which hold the same
   intervals (`runs/order_buffer.md`), and narrow the register file's configuration read
   multiplexer (708 LUT4).
5. Break the routing-dominated paths of the two-chip image: the solver's divider chain, the
   event unit's ready into the builders, the builder's close path, and the command line's reset.

## 5. Units out of context

Each unit below was synthesized alone and placed and routed with `nextpnr-ecp5 --out-of-context
--placer static` on seeds 1 to 3 side by side, at about a third above its clock (90 MHz for all
three). The inversion and solver figures come from the tree of commit 40328c2, whose RTL of those
units is unchanged at 6b52326, and the builder's from commit 30fc036.

| Unit | Target, MHz | Seed 1 | Seed 2 | Seed 3 | Script |
|---|---|---|---|---|---|
| cluster builder | 120 | 110.52 | 110.64 | 108.97 | `tb/unit/cluster/ooc_timing.sh` |
| inversion | 120 | 149.99 | 155.42 | 151.70 | `tb/unit/inversion/ooc_timing.sh` |
| feature solver | 120 | 124.81 | 123.08 | 123.46 | `tb/unit/solver/ooc_timing.sh` |

The builder misses its margin. Its worst paths run from a control register through the
operation word into the operation queue's LUT RAM (seeds 1 and 2) and from `r3_last` into
`target_last` (seed 3).
