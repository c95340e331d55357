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

The placement of seed 1 filled the whole die, as the one of section 7 does.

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

## 6. Router and placer settings on the image of commit 6b52326

The placement of seed 1 was written once with `--no-route --write` and routed again from that
file with `--no-pack --no-place`, so each router met the same placement. A second placement of
seed 1 was made with `--no-tmdriv`, which places for wire length alone. The overused wires
after the given passes are listed below.

| Placement | Router | Pass 1 | Pass 4 | Pass 10 | Pass 20 | Last pass | Outcome |
|---|---|---|---|---|---|---|---|
| timing-driven | router2 (section 3) | 121,612 | 52,670 | 54,539 | | 74,152 at 14 | rising from pass 6 |
| timing-driven | router2, `--router2-alt-weights` | 77,323 | 52,967 | 41,480 | 37,063 | 36,035 at 47 | level from pass 25, stopped at 90 min |
| timing-driven | router1 | | | | | | 189,000 arcs routed and 242,000 left after 520 s, slowing, stopped |
| wire length | router2 | 117,950 | 41,096 | 40,308 | | 48,003 at 12 | lowest 34,662 at pass 6, then rising |
| wire length | router2, `--router2-alt-weights` | 69,614 | 38,712 | 27,532 | 23,045 | 19,223 at 85 | level at about 19,200 from pass 55, stopped at 2 h |

Placement for wire length lowered the placer's wire estimate from 676,807 to 634,790 and the
clk_proc estimate from 59.8 to 48.5 MHz. With the alternate weights router2 no longer raises the
overuse, but it levels out instead of converging. The congestion of the timing-driven run at its
pass 47 (`--router2-heatmap`) was 24 % in the builders' moment sums, 18 % in the ordering buffers,
4 % in the builders' lookup and at most 3 % in any other block. By wire type, the local wires
into the slices (9,603), the vertical length-2 wires (7,857) and the horizontal length-6 and
length-2 wires (5,362 and 4,668) held most of it. Along the die, the overuse peaks in rows 58 to
84, where block RAM rows 70 and 82 hold five of the eight builders, and again in rows 12 to 24
around block RAM row 22 (ordering buffers, arbiter, register file, Ethernet).

Two placements were tried and failed. The HeAP placer with `--placer-heap-beta 0.8` could not
legalise the image ("Unable to find legal placement for cell ... TRELLIS_FF after 10001
attempts"). Region constraints that kept each whole builder to a quarter of the die's width
(`ctx.constrainCellToRegion` from a `--pre-place` script) left the static placer's strict
legalisation running for more than 20 min, and the run was stopped.

## 7. Attempt on the image of commit 9333b88

The image of commit 9333b88 has the reset synchronizers kept apart, the solvers' and the merge's
enables split into registered copies, the builders' third round and the register file's LUT RAM
shadow (`runs/cluster_builder.md` section 7, `runs/event_merge_area.md`,
`runs/register_file_area.md`). Its largest net other than a clock has 1,038 sinks, against
9,585 at commit 6b52326 (`flow/check_fanout.py`). It was synthesized in 13 min 15 s and packed
as follows.

```
Info:     Total LUT4s:     68044/83640    81%
Info: 	        TRELLIS_COMB:   72291/  83640    86%
Info: 	          TRELLIS_FF:   54960/  83640    65%
Info: 	              DP16KD:     201/    208    96%
Info: 	          MULT18X18D:      84/    156    53%
```

Seeds 1, 2 and 3 were placed for wire length and routed with the alternate weights, seed 1 timing
driven too, and seed 1 again with the builders' and ordering buffers' block RAMs assigned to rows
(two builders and two buffers to each of the four rows, `--pre-place flow/floorplan.py`, which
`make pnr` does not use). The clk_proc estimate
after placement was 50.8, 51.8 and 50.1 MHz. The overused wires are listed below.

| Run | Pass 1 | Pass 4 | Pass 10 | Pass 20 | Last pass |
|---|---|---|---|---|---|
| seed 1 | 73,235 | 44,737 | 35,757 | 31,699 | 29,860 at 41 |
| seed 3 | 73,132 | 46,031 | 35,832 | 32,521 | 30,782 at 38 |
| seed 2 | 74,169 | | | | 39,307 at 8, stopped |
| seed 1, timing driven | | | | | 69,515 at 2, stopped |
| seed 1, block RAM rows | 72,100 | 43,467 | 34,175 | | 32,299 at 13 |
| seed 1, reset synchronizers merged as before | 73,198 | 47,496 | | | stopped at 4 |

This image routes worse than the one of commit 6b52326 under the same settings (44,737 against
38,712 at pass 4 of seed 1), although it is 1,159 LUT4s smaller. Keeping the reset synchronizers
apart is not the cause, since the same image with them merged came out higher still. To find the
change that cost the routing, the image was built again with the builders, or the event unit
and solvers, or the register file as at commit ff03510, and each was placed and routed to its
fourth pass.

| Image | Total LUT4s | Seed 1 | Seed 2 | Seed 3 | Mean |
|---|---|---|---|---|---|
| 9333b88 | 68,044 | 44,737 | 47,262 | 46,031 | 46,010 |
| builders as at ff03510 | 68,738 | 41,819 | 48,443 | 49,612 | 46,625 |
| event unit and solvers as at ff03510 | 67,969 | 41,761 | 44,653 | 46,181 | 44,198 |
| register file as at ff03510 | 68,855 | 53,541 at pass 3 | | | |

No one change accounts for the difference. The seeds of one image spread by about 10 %, and the
enable copies of the event unit and solvers cost about 4 % on the mean, which is within that
spread, so they were kept. The single placement of commit 6b52326 may have been a favourable
one. Which placement routes best cannot be told before the router's fourth pass.

The picture `placement_full_image.png` shows the placement of seed 1 of this image as the share of
used cells in bins of about one by one tile, white empty and dark red full. The logic fills the
whole die, and the white rows are the block RAM and multiplier rows.

## 8. Fixes that follow the fourth attempt

The image levels out at about 20,000 to 30,000 overused wires, so it needs a large cut in wiring
demand, not a setting. The builders' moment sums (a quarter of the overuse), the ordering
buffers (a sixth) and the band around block RAM rows 70 and 82, where five builders sit, are
where it must come from.

1. Rewrite the builders' moment sums so that the lane read data does not fan out to the record
   fields and the adders at once, and share one adder between lanes A and B
   (`runs/cluster_builder.md` section 7).
2. Narrow the builders' and ordering buffers' full-width time comparisons once the specification
   bounds the time spans they compare. The two units hold about 4,900 of the image's 8,900 CCU2C
   (hierarchical synthesis of commit 6b52326).
3. Give each builder fewer block RAMs (12 against the plan's 6), so that the builders can spread
   over all four block RAM rows. Assigning the block RAMs to rows by hand lowered the overuse by
   about 4 % at pass 11.
4. Make the register file's counter sweep one-hot, which drives the row clears directly and turns
   the 32:1 selections into AND-OR (about 300 logic cells by estimate,
   `runs/register_file_area.md`).
