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
| `doc/interface.rst` | ports, SRAM budget, register protocol, register map, outcome where requests meet |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `model/README.md` | the bit-exact model: programs, file formats, scenario keys |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which CI runs through `.ci/run`, is

```
make test
```

It runs, side by side: Verilator lint of the whole image, the model's unit tests, every unit
testbench under Icarus and Verilator, the top-level testbench against the model, the Icarus
four-state run, synthesis of the whole image and packing for the device, a timing-checked place
and route of a reduced image (one chip) with the real constraints, and the mutation check. It
prints one line per check and closes with `N passed, M failed`. A check that fails and is
listed in `tests/known_misses.txt` is reported as a listed miss with its reason.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | place and route of the whole image on seeds 1 to 4 side by side, all four reported |
| `make bitstream` | compressed bitstream of the committed seed and the packed-size check |
| `make sim-full` | long Verilator runs at the stated rates |
| `make model` | the Murphi models of the register protocol and the SRAM arbiter (rumur) |
| `make precision` | the model's precision run, 100,000 photon clusters and 100,000 tracks |
| `make release` | all of the above from a clean checkout |

`build/` holds every output; it may be a link to a cache folder.

## Status

Figures name the commit and the run record they come from.

| Target | Status | Figure and source |
|---|---|---|
| Precision, photons, 99 % within 0.5 % energy and 1/64 pixel | met | 100.000 %, `runs/precision.md`, commit 0763162 |
| Precision, tracks | met | 99.740 %, `runs/precision.md`, commit 0763162 |

## Known issues

- The image does not fit the device yet. The first synthesis of the whole image needed about
  125,000 logic cells and 77,000 flip-flops against 83,640 of each; the cluster builder
  (about 8,650 cells each, eight of them), the ordering buffers and the link lanes are being
  reworked to leaner micro-architectures with the same behaviour.
