# Precision of the Fixed-Point Chain

## 1. Run

The run compares the fixed-point chain with a double-precision chain on isolated clusters. It was
made on commit e18fa4e with the following command, from `model/`, in 66 s on one core.

```
make all && ../build/model/mfx_precision 100000 100000 1
```

Each cluster goes alone through the ordering buffer (hits in readout order, alternately on the two
pairs), the inversion with the quantized SRAM word, a fresh cluster builder and the feature solver.
The double-precision chain takes the same integer ToT values, inverts them with the true
coefficients, applies the 2 keV threshold to its own energies and takes the centroid as
sum(E x) / sum(E) + 0.5. Photons span 3 to 60 keV with charge sharing over 1 to about 9 pixels.
Tracks are straight, diagonal and curled in equal parts, 2 to 512 pixels, log-uniform.

## 2. Result

The bar is met for photons and missed for tracks. The figures per kind are given below, where
"store" counts clusters split into several records by the pixel store, "gap" those split at a
masked or unsent pixel, and "whole %" the share within both bars among clusters that left as one
record.

| Kind     | Clusters | Energy within 0.5 % | Centroid within 1/64 | Store | Gap | Whole % |
|----------|----------|---------------------|----------------------|-------|-----|---------|
| photon   | 100,000  | 100.000 %           | 100.000 %            | 0     | 0   | 100.000 |
| track    | 100,000  | 96.424 %            | 96.424 %             | 3,346 | 230 | 100.000 |
| straight | 33,237   | 91.491 %            | 91.491 %             | 2,735 | 93  | 100.000 |
| diagonal | 33,409   | 99.389 %            | 99.389 %             | 135   | 69  | 100.000 |
| curled   | 33,354   | 98.369 %            | 98.369 %             | 476   | 68  | 100.000 |

The arithmetic itself keeps a wide margin, as these lines of the report show.

```
photon    largest error when whole: energy 0.3142 %, centroid 0.00236 pixel
track     largest error when whole: energy 0.2218 %, centroid 0.00421 pixel
outside: 3576 clusters
straight   108088 pixels  257 records 77 flags 04 energy    14.3750  4478.7128 keV (-99.6790 %) ...
target 99 % in energy and in centroid per kind: NOT met
```

## 3. Cause

Every track outside the bars left as more than one record. The store set of a pixel is
{row[4:0], col[3:0]}, so a track along a row puts one pixel in the same set every 16 columns, and
one along a column every 32 rows. Beyond 64 pixels on a row, or 128 on a column, a fifth pixel of
one set either loses its entry or closes another piece of the same track early, because hits
arrive in readout order and the pieces have not yet merged. Of the 3,576 clusters outside, 3,546
have more than 64 pixels. The 230 splits at a gap are physical: a masked pixel or a pixel below
the chip threshold cuts the track.

## 4. Fix

The store became skewed: each of the four ways has its own index,
(col + M row) mod 512 with M = 45, 83, 197 and 237, and a full set overwrites an entry and flags its
owner instead of closing another cluster early. Linear indices with one multiplier for all ways
were tried first on 20,000 tracks (seed 7): the best, M = 197, kept 99.42 % of tracks, the
worst, M = 19, 98.65 %, each failing on tracks along one short vector of its index lattice.
Four different multipliers, one per way, removed every store split in the same trial.

## 5. Run after the fix

The same command, run on commit 0763162 in 67 s, gave the figures below. The bar is met for both
kinds.

| Kind     | Clusters | Energy within 0.5 % | Centroid within 1/64 | Store | Gap | Whole % |
|----------|----------|---------------------|----------------------|-------|-----|---------|
| photon   | 100,000  | 100.000 %           | 100.000 %            | 0     | 0   | 100.000 |
| track    | 100,000  | 99.740 %            | 99.740 %             | 0     | 260 | 100.000 |
| straight | 33,237   | 99.651 %            | 99.651 %             | 0     | 116 | 100.000 |
| diagonal | 33,409   | 99.790 %            | 99.790 %             | 0     | 70  | 100.000 |
| curled   | 33,354   | 99.778 %            | 99.778 %             | 0     | 74  | 100.000 |

```
photon    largest error when whole: energy 0.3142 %, centroid 0.00236 pixel
track     largest error when whole: energy 0.2218 %, centroid 0.00421 pixel
```

The 260 tracks outside are each cut by a masked or sub-threshold pixel and leave as two records;
the program prints every one of them. Clusters in full traffic, merges of neighbouring clusters
and link losses are outside this run. The scenario runs of `tests/cases/model` cover them
against the RTL.
