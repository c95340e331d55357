# Murphi Checks of the Register Protocol and the SRAM Arbiter

## 1. Runs

The register protocol and the SRAM arbiter pipeline are checked with rumur 2025.02.02 (Debian
package rumur). The verifier C is compiled with `cc -std=c11 -O2 -mcx16` and runs on the 15
hardware threads of the build machine, which carried a load average of 6 to 20 from other jobs.
The check was made on commit b2f3f77 with the following command, which `make model` calls from the
top. It took 2 min 33 s in all.

```
make -C model/murphi check
```

The passing runs are listed below. Each must finish within 300 s, or the check fails.

| Model             | Size                                                        | States    | Rules fired | Time |
|-------------------|-------------------------------------------------------------|-----------|-------------|------|
| register_protocol | 3 sequence numbers, 2 datagrams per direction, 3 values     | 706,224   | 4,180,134   | 13 s |
| sram_arbiter      | chip 0: 2 pixels, credit 2, queue 2; chip 1: 1, 1, 1; FIFOs 2; latency 2; tags 4; epochs 4 | 9,398,416 | 46,505,934 | 26 s |

Both runs ended with these lines, among others.

```
murphi: register_protocol passed, 706224 states, 4180134 rules fired in 13s.
murphi: sram_arbiter passed, 9398416 states, 46505934 rules fired in 26s.
```

## 2. What Is Checked

The register protocol model holds the host with its sequence number, both directions of the
network with loss, duplication and reordering, the Ethernet side with its replay store, the
crossing to clk_proc, the register bus with one register, and resets of the Ethernet side and of
clk_proc alone, besides the soft reset. A message that a state does not expect stops the run. The
model asserts that no request is executed twice, that no soft reset acts twice, that every reply
matches its request, and that a read returns the value of the last write the host saw answered.
A liveness property requires that from every state the host can come to issue a new request.
Because faults can stop for good in any state, this must hold without the help of a reset or a lost
datagram. The deadlock search is on in both models.

The SRAM arbiter model steps clk_proc and clk_sram one cycle at a time, in any interleaving, so
every clock ratio is covered. It holds the pending hit queues, credit, the register bus's access
port, the request FIFO, the SRAM with its read pipeline, the return FIFO, the tag and epoch check
at the head of each queue, and resets of clk_sram and of clk_proc alone. The grant goes to any
requester that may issue, so every priority order is covered. The model asserts that every hit
leaves with its own pixel's word and never before its read was issued, that no hit takes a word
older than the last write completed before its first issue, that a read-back returns the last
completed write, that no word is discarded unless a reset happened, and that credit is never
exceeded. Progress is checked by the deadlock search in the states after resets and new work
stop, where every step moves work on.

Cover points prove that the cases of interest were reached. A cover point that is never hit fails
the run. The counts of the passing runs are given below.

| Model             | Cover point                                   | Hits       |
|-------------------|-----------------------------------------------|------------|
| register_protocol | old reply ignored                             | 713,172    |
| register_protocol | older request dropped                         | 116,208    |
| register_protocol | reply stored after an Ethernet reset          | 41,232     |
| register_protocol | soft reset replayed after it acted            | 18,882     |
| register_protocol | soft reset acts after a replay                | 7,014      |
| register_protocol | request abandoned by a clk_proc reset         | 65,040     |
| sram_arbiter      | hit gets a written word                       | 378,958    |
| sram_arbiter      | word of an old epoch discarded                | 477,900    |
| sram_arbiter      | repeated word discarded                       | 2,846,704  |
| sram_arbiter      | read-back of a written word                   | 141,768    |
| sram_arbiter      | hit read issued again                         | 2,031,924  |
| sram_arbiter      | register access issued again                  | 937,828    |
| sram_arbiter      | controller waits for return FIFO room         | 5,159,948  |
| sram_arbiter      | hit waits for credit                          | 4,893,480  |

## 3. Variants That Must Fail

The check also builds each variant below from a model by changing one constant, runs it on one
thread so that its trace is the shortest, and fails unless the variant stops with the message
given. The BUG rows are faults planted in the design. The others are rules that the models show
to be wrong.

| Variant                          | Change                                              | First error                              | Trace steps | States    |
|----------------------------------|-----------------------------------------------------|------------------------------------------|-------------|-----------|
| register_protocol BUG=1          | soft reset acts on execution (DR-05)                | soft reset performed twice               | 10          | 588       |
| register_protocol BUG=2          | a replay carries the reset again                    | soft reset performed twice               | 13          | 2,834     |
| register_protocol SPEC_RULE=true | every number but the stored one is executed (12.2)  | request executed twice                   | 20          | 27,827    |
| register_protocol TX_CLEARS=true | an Ethernet reset empties the store                 | request executed twice                   | 12          | 1,343     |
| sram_arbiter BUG=1               | pairing by order, no tag, epoch or re-issue (DR-03) | hit paired before its read was issued    | 9           | 9,071     |
| sram_arbiter BUG=2               | a write is done when issued                         | hit read issued after a write saw the old word | 11    | 45,388    |
| sram_arbiter BUG=3               | re-issue at the start of a clk_sram reset           | deadlock                                 | 7           | 7,350     |
| sram_arbiter BUG=4               | a grant in the cycle that handles the re-issue      | deadlock                                 | 17          | 1,185,216 |
| sram_arbiter TAGS=2              | tags modulo 2 with a credit of 2                    | hit paired before its read was issued    | 19          | 1,347,030 |
| sram_arbiter ISSUE_RULE=true     | a read issued after a write's issue must see it     | hit read issued after a write saw the old word | 11    | 38,450    |

With the proc reset rule turned off, order-only pairing gives the clk_sram half of DR-03 in 11
steps: hit A's read is dropped by the reset, hit B's read is issued after it, and A leaves with
pixel 1's word ("hit paired with another pixel's word").

Every counterexample is written up for the testbenches in `tests/cases/murphi/`.

## 4. Findings

### 4.1 Delayed copies under the replay rule

The replay rule of specification 12.2 executes every request whose number differs from the
stored one. A copy of request N that the network delays past request N+1 therefore runs again.
The shortest trace (20 steps) repeats a read. Others write an old value over a newer one, so that
the host's next read returns the old value, and repeat a soft reset after the host has moved on,
against the sentence that a soft reset is never executed twice. The model passes with the rule
that executes only a newer number and drops an older one. Test cases
`rp_delayed_duplicate_write` and `rp_delayed_duplicate_soft_reset` cover it.

### 4.2 Ethernet-side reset during a request

In the first draft the Ethernet side, after its own reset, took the repeated copy of a request
that clk_proc still held and passed it on, and clk_proc executed it twice. The fix is that the
Ethernet side passes a request only when clk_proc holds none, that clk_proc keeps its reply until
the Ethernet side takes it, and that the store takes every such reply. The store must survive the
reset too: with TX_CLEARS, an Ethernet reset after the reply was stored lets the repeat run again
(12 steps). Test cases `rp_ethernet_reset_in_request` and `rp_ethernet_reset_before_reset_reply`
cover it.

### 4.3 clk_proc reset during a request

With the Ethernet side waiting for the reply of a request that a clk_proc reset discarded, the
host was never answered once faults stopped, and the deadlock search stopped the run (8 steps). The Ethernet side now
abandons the request, and the repeat is executed. Test case `rp_proc_reset_in_request` covers it.

### 4.4 Grant in the re-issue cycle

If the clk_proc cycle that receives the end of a clk_sram reset also grants a hit's first read,
that read escapes the re-issue mark. Its word returns before the repeated read of the hit ahead
of it, is discarded, and the hit waits for ever (BUG=4, 17 steps). The arbiter therefore grants
nothing in that cycle. Test case `sa_grant_in_reissue_cycle` covers it.

### 4.5 Tag width

Reads that the arbiter issues between the end of a clk_sram reset and its arrival in clk_proc are
served and then issued again, so their second words are discarded. With tags modulo 2 and a
credit of 2, such a word met a later hit of the same tag (19 steps). Tags modulo 3 and 4 pass,
so the credit of a chip must stay below the number of tags, which 8-bit tags meet by far. Test
case `sa_late_reset_end` covers the case.

### 4.6 Hit read between a write's issue and its completion

A clk_sram reset can drop a coefficient write that was issued before a hit read, and the write is
issued again after the read. A hit read issued after the write's issue can then see the old word
(ISSUE_RULE, 11 steps). The rule that holds is the completion rule: a hit read first issued after
the write's acknowledgement has reached clk_proc sees the new word or a later one. Test case
`sa_write_meets_hit_read` covers it.

## 5. Cuts and What the Models Leave Out

The SRAM arbiter model was first written with both chips at 2 pixels, credit 2 and queue 2, and
the register protocol model with four sequence numbers. Both were run once more on the models of
commit b2f3f77, as listed below. Both passed with every cover point hit, but the first exceeds the
300 s limit and the second leaves too little margin on a shared machine, so chip 1 was cut to one
pixel, one credit and one queue entry, and the sequence numbers to three.

| Run                           | Change from the check | States      | Rules fired | Time  | Result         |
|-------------------------------|-----------------------|-------------|-------------|-------|----------------|
| sram_arbiter, chips symmetric | chip 1: 2, 2, 2       | 156,912,460 | 859,033,622 | 430 s | No error found |
| register_protocol, 4 numbers  | SEQS 4                | 9,381,544   | 59,586,504  | 168 s | No error found |

The cut leaves out interleavings in which chip 1 holds two pixels or two credits. Chip 1 keeps a
pixel of its own, so a word of one chip taken by the other is still caught.

Beyond the cut, the models leave out the following. The register protocol model has one
operation per request and one register, so the order of operations within a request, counters,
T0_SOFT and the flash commands are not modelled. Sequence numbers are reused only after every
datagram of two turns back has gone, which stands for the 32-bit space. Resets of clk_rx and
clk_tx are one Ethernet-side reset, a datagram dropped by a full receive queue is a lost datagram,
and the host does not restart. The soft reset resets clk_proc only. The SRAM arbiter model has two
chips and two coefficient values, and the register bus writes one address. Time markers, which
pass through the pending queues in order with hits, the coefficient check field and the mask are
not modelled. The dual-clock FIFOs move a word in one step, a reset of clk_proc is one step, and a
word is taken never to outlive three resets of clk_proc, because each reset lasts longer than the
SRAM read pipeline. The TAG_MISMATCH count is reached by cover points but its value is not
checked.
