# Area of the Ordering Buffer, Third Round

## 1. Cause

Eight ordering buffers are in the image, and the image does not fit the LFE5U-85F. One buffer
packed to 1,740 LUT4s out of context on commit 40328c2, against a budget of 1,500 and a goal of
1,200, with 7 DP16KD. The whole image uses 201 of the 208 DP16KD, so no block RAM could be added.
The round below kept the item stream, the counters and the port timing of the unit as the unit
bench checks them, and every step was committed on its own.

## 2. Measurements

Area is nextpnr's pack figure "Total LUT4s", which counts logic LUTs, two LUTs per CCU2C and six
per DPR16X4. Timing is the out-of-context place and route at 120 MHz on seeds 1 to 3 side by side.
Both come from the unit's own script, run from the repository root, which synthesizes with
`synth_ecp5 -nowidelut` once per module and once flattened, and places with `nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --placer static --freq 120`. The script now prints
the pack figure for every seed.

```
bash tb/unit/order/ooc_timing.sh build/order_area/ooc .
```

The checks of every step were the unit bench and the top-level smoke test, each on a copy of the
tree of commit 40328c2 with the unit's files of that step.

```
bash tb/unit/order/run.sh build/order_area/unit
tb/top/run.sh verilator smoke build/order_area/smoke
```

## 3. Steps

The figures of each step are given below. Logic, carry and RAM are the three parts of the pack
figure, RAM including the write LUTs of the LUT RAM.

| Commit  | Change                                         | Total LUT4s | Logic | Carry | RAM | FF    | DPR16X4 | EBR | Fmax, seeds 1-3       |
|---------|------------------------------------------------|-------------|-------|-------|-----|-------|---------|-----|-----------------------|
| 40328c2 | before                                         | 1,740       | 920   | 694   | 126 | 1,079 | 21      | 7   | 130.0 / 128.2 / 132.5 |
| ba47e9c | link RAM without read-during-write bypass      | 1,704       | 884   | 694   | 126 | 1,040 | 21      | 7   | 133.8 / 140.9 / 127.2 |
| 84f3cf5 | data-loss ends written from one source         | 1,699       | 879   | 694   | 126 | 1,040 | 21      | 7   | 135.1 / 136.0 / 134.2 |
| 415caa3 | held count in one chain                        | 1,675       | 867   | 682   | 126 | 1,040 | 21      | 7   | 134.8 / 134.1 / 133.5 |
| b7d718e | overflow bounds from the edge bound sums       | 1,628       | 864   | 638   | 126 | 1,038 | 21      | 7   | 141.0 / 130.5 / 137.0 |
| 732ed19 | bucket flags in a byte lane of the list RAM    | 1,565       | 849   | 638   | 78  | 1,042 | 13      | 7   | 133.1 / 129.7 / 132.8 |

The per-module figures from yosys (`-noflatten`) before and after the round follow. The list and
link RAMs now sit in the buffer's own module, which accounts for its 3 DP16KD.

| Module          | LUT4 before | CCU2C before | FF before | DPR16X4 before | LUT4 after | CCU2C after | FF after | DPR16X4 after |
|-----------------|-------------|--------------|-----------|----------------|------------|-------------|----------|---------------|
| order_buffer    | 637         | 168          | 652       | 21             | 614        | 140         | 654      | 13            |
| order_intervals | 255         | 179          | 388       | 0              | 243        | 179         | 388      | 0             |

## 4. Changes

The link RAM was the one RAM for which the synthesis tool added a bypass, because a walk frees the
entry it sends and reads the next link in the same cycle. It is now written out in the buffer
with the `no_rw_check` attribute. No read that is used meets a write of the same entry, since a
walk reads the entry after the one it frees and the free stack is refilled in an even cycle, in
which no list is written. The bypass took 36 LUTs and 39 flip-flops.

A fifth data-loss interval now writes the newest slot's end only when its own end is later, so
every end write of a data-loss slot takes the request's end and the per-slot select went away.
The held count adds one or minus one in a single chain, because a store falls in an even cycle
and a push in an odd one.

A dropped hit's data-loss bounds came from two sums of their own. The hit's time now waits for a
cycle after which no interval edge is registered, is taken by the bound sums of the edges in that
cycle, and the interval is requested in the next. Insertion waits while a dropped hit waits, so
no second drop can overwrite the first. The interval therefore counts one cycle later than
before, and later still if edges arrive in every cycle.

The 128 x 3 flag RAM in LUT RAM is gone. A closed bucket's flags are written into the top byte
lane of the list word of its pair 0 list, which the list writes leave alone, and the engine's
list read at the start of a bucket brings them. The write takes the list RAM port a cycle after
the closing, or a cycle later when an insert writes its list then. The engine skips one step
while the flags are stored and starts no bucket before, and an insert does not read its list in
that cycle. A closing in the cycle before an insert's list write makes the next closing wait one
cycle, which can only matter while closing catches up one bucket a cycle. The init sweep clears
the flag lane, so a bucket sent by a flush now carries zero flags where it carried an unknown
value before.

## 5. Worst paths

The worst paths on commit 732ed19 are listed below. None of them is new in kind, and the lowest
seed keeps 9.7 MHz above the target.

| Seed | Fmax       | From                   | Through                                           | To                          |
|------|------------|------------------------|---------------------------------------------------|-----------------------------|
| 1    | 133.14 MHz | closing point register | backlog difference, bucket start decision         | list RAM read enable        |
| 2    | 129.72 MHz | sweep end register     | closing, retired slots, first free slot, births   | late-query note of a hold   |
| 3    | 132.84 MHz | sweep end register     | closing point, start comparisons, first free slot | counted slots register      |

## 6. Tried and not kept

Retiring closed slots by an equality of the low 12 bits of their end with the closing point, with
one shared comparison that marks an end already due when it is written, replaced the four end
chains. It gave 1,547 Total LUT4s at 123.6, 126.7 and 131.6 MHz, and 1,559 at 135.6, 122.6 and
124.1 MHz with the shared comparison taken off the closing increment, because a 12-bit equality
maps to almost as many LUTs as its share of the chain. Dropping the masks of slots that close from
the end check gave 3 LUT4s more. Six slots to a comparison chain instead of three left the pack
figure unchanged.

## 7. Checks

The unit bench passed all eight cases on Icarus and Verilator with the three stall patterns after
every step (16 runs each), and the smoke test passed after every step with every record equal to
the model's. The final unit files were checked again on the tree of commit c97bfc4, the head at
the end of the round. Both unit files are lint clean under `verilator --lint-only -Wall`, with
one waiver for the two pad bits of the list word. The bench has no case in which closing catches
up, so the changed closing wait of section 4 was not run, and no flush after a jump of time, so
the zero flags of a flushed bucket were not run either.

## 8. Open

The buffer is 65 LUT4s over its budget of 1,500 and 365 over the goal of 1,200. The figures below
show where the 1,565 LUT4s of commit 732ed19 go.

| Part                                               | LUT4s, about |
|----------------------------------------------------|--------------|
| interval start and end comparisons (168 CCU2C)     | 336          |
| interval slot logic and fifth-interval check       | 265          |
| bound sums, margin and overflow time select        | 90           |
| closing, due and release counters (56 CCU2C)       | 112          |
| hold checks on arrival (25 CCU2C)                  | 50           |
| hold selection of 64 bits                          | 64           |
| late queue in LUT RAM (12 DPR16X4)                 | 72           |
| the rest, engine, RAM ports, free stack, emission  | 576          |

Only the interval comparisons are large enough to close the gap. They stay parallel because a
bucket's flags are taken in its closing cycle, closing catches up one bucket a cycle after a lower
release delay, and a late hit is compared against every slot it saw. A serial interval unit with
its bounds in LUT RAM would save about 190 LUT4s by estimate, but it would close at most one
bucket every four cycles while catching up and delay every late hit by up to four cycles, which
the specification leaves open and the bench does not cover. The interval bounds still wrap after
4,096 buckets of closing lag, as before.

# Area of the Ordering Buffer, Fourth Round

## 9. Serial Interval Unit

### 9.1 Cause

After the third round the twelve interval slots were still the largest part of the buffer, with
168 CCU2C for their start and end comparisons. A serial interval unit was proposed, with the
slot bounds in LUT RAM and a few comparators that visit the slots in turn. It would close at
most one bucket every four cycles while closing catches up, which still catches up 36 times
faster than time runs, and it would find a late hit's flags up to four cycles later. Neither
changes a record as long as the order of the items and every flag stay the same. The round
built the unit, checked it and measured it against commit 732ed19 with the same script.

```
bash tb/unit/order/ooc_timing.sh build/order_round2/t1_ooc .
bash tb/unit/order/run.sh build/order_round2/t1_unit
```

### 9.2 Design Built

Every kind kept its four slots as four rows of LUT RAM, one for the starts and one for the
ends, and the rows of the three kinds were read together, one row a cycle. Two link-loss slots
can close in the same cycle, so the four link-loss ends stayed in flip-flops behind a 4:1
select. Each row was compared against the next closing point for its start and its end, and
the results were kept per slot as a started bit, a passed bit for starts 2,048 buckets behind
and an ending bit. A slot that was taken got its started bit from one comparison of the
request's start, and an end that was written cleared the ending bit. Every move of the closing
point made the next evaluation wait until all four rows had been compared again, so an
evaluation counted the started live slots and retired the ending closed ones without a
comparator of its own. A late hit's bucket was compared against the rows in the four cycles
after its insert with three comparators of its own, against the slots it saw less those taken
since. Its late queue entry was counted only once the flags were stored, and no bucket started
meanwhile.

### 9.3 Result

The unit bench passed all eight cases on Icarus and Verilator with the three stall patterns
(16 runs). The area grew, as the figures below show. The lower bound is a variant that is not
correct as built. It lets the late query share the row comparators through a select of the
compared time and writes the link-loss ends into LUT RAM as if two of them never closed
together. It was synthesized and packed only.

| Build                                 | Total LUT4s | Intervals LUT4 | Intervals CCU2C | Intervals DPR16X4 | FF    | Fmax, seeds 1-3       |
|---------------------------------------|-------------|----------------|-----------------|-------------------|-------|-----------------------|
| 732ed19, parallel slots               | 1,565       | 243            | 179             | 0                 | 1,042 | 133.1 / 129.7 / 132.8 |
| serial unit as built                  | 1,617       | 374            | 81              | 20                | 825   | 125.9 / 127.7 / 126.0 |
| serial unit, lower bound              | 1,564       | 356            | 60              | 24                | n/a   | not placed            |

The comparisons shrank from 179 to 81 CCU2C, which saved 196 LUT4s, but the estimate of about
190 LUT4s saved missed three costs that took more than that back. A DPR16X4 holds 16 words of
4 bits, and a row set of four slots uses 4 of them, so the five 13-bit row sets took 20
DPR16X4, or 120 LUT4s. The per slot bits need update logic where the parallel slots had none.
The late query needs either three comparators of its own or a select of its compared time and
a rule that keeps it away from the evaluations. The logic LUT4s of the unit grew from 243 to
374. Removing parts of the built unit in synthesis gave these shares.

| Part of the serial unit                        | CCU2C | LUT4 |
|------------------------------------------------|-------|------|
| late query, its comparators and row selects    | 21    | 73   |
| passed bits, used by the late query only       | 0     | 33   |
| started bits and the comparison of a new start | 7     | 37   |

### 9.4 Decision

The serial unit was not committed, and the buffer keeps its parallel slots at 1,565 Total
LUT4s. The main branch is unchanged by this round apart from this record.

### 9.5 Narrower Bounds, Measured Only

Interval bounds, closing point and lateness are compared modulo 2^13 because the buffer
accepts every value of the 16-bit `RELEASE_DELAY` and `JOIN_TIME` and assumes late hits at
most 1,025 buckets late. With the bounds, the interval comparisons, the lateness check and the
span check narrowed to 10 bits, and the passed mark moved to the top bits, the buffer packs to
1,460 Total LUT4s, 105 fewer. That build was synthesized and packed only, not simulated. It
would be exact only if `RELEASE_DELAY` were held to the 8,000 ticks of section 6.2 of the
specification and the lateness and earliness of a hit the buffer must still order were stated
and bounded to a few hundred buckets, which the specification does not do. Keeping a 12-bit
span check at the register's full range would add a few LUT4s back.

A smaller step keeps the lateness and span checks and narrows only the interval bounds to 12
bits, with a passed mark at 1,536 buckets behind. It packs to 1,540 Total LUT4s, 25 fewer, and
was also synthesized and packed only. By the ranges stated in the interval unit it stays exact
for a `RELEASE_DELAY` up to about 28,000 ticks and for late hits up to 1,025 buckets late, but a
dropped hit whose time lies more than about 1,200 buckets after the closing point would get
interval bounds that alias, where the 13-bit bounds hold as far as the span check itself, about
2,000 buckets. It was not taken,
because that range is the buffer's own behaviour for hits with a broken time and the
specification does not state it.

### 9.6 Checks

The unit bench and the top-level smoke test were run on the committed tree of this record,
where the unit's RTL is that of commit 732ed19. The serial unit was run in the unit bench only,
since it was not kept, and it was not run in the smoke test.

### 9.7 Open

A reading of the slot logic, not run in any bench, found one corner in which the buffer flags
more than the specification's rule. A late hit that is dropped, because the late queue or the
store is full, opens a data-loss interval centred on its own time. If the hit is later than the
release delay and the join time together, that interval ends before the next bucket to close.
The slot is then counted at every evaluation until it is retired, one or two buckets later,
since an evaluation counts a live slot by its start alone, so those buckets carry the C flag
although no interval overlaps them. The unit bench has no case of it, and its reference model
queues a late hit even when the store is full, where the buffer drops it as the specification
says.
