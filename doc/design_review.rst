.. ===========================================================================
.. design_review.rst
.. Review findings, fixes and covering tests
.. ===========================================================================

=====================================================
manzanita-fex Readout Image: Design Review Record
=====================================================

1. Scope
========

The architecture plan was reviewed against the requirements before design
work began, by reviewers who worked concrete cases through it. A second
review of the plan added six cases, writing the specification, the model
and the protocol models found further faults, and the integration of the
units, their place and route and the clock-crossing check found the last
group. Each finding below gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Test names refer to the unit testbenches under
``tb/unit``, the top-level scenarios under ``tests/cases/top``, the model's
unit tests and runs, and the Murphi models under ``model/murphi``.

2. Findings of the Plan Review
==============================

The table below lists the findings of the first review.

====== ======== ============================================ ============================================ ==============================================
Id     Severity Failing case                                 Fix                                          Covered by
====== ======== ============================================ ============================================ ==============================================
DR-01  high     A pair at peak carries no comma, so after a  The pair asks its chip for a comma burst     ``tb_link_lane`` (loss at peak, relock on the
                loss it waits for one forever.                over the command line and relocks on it.     burst), top scenario ``linkdrop``
DR-02  high     A loss marker entering the ordered stream    The loss goes around the ordering buffer     ``tb_order_buffer`` (intervals before, inside
                at its own time misses clusters that close   and flags hits from the loss less D and J    and after a cluster), top scenario
                before it arrives.                           to the relock plus D and J.                  ``linkdrop`` (flag check)
DR-03  high     A reset of clk_sram or clk_proc alone        Reads carry chip, tag and epoch, pending     ``tb_sram_arbiter`` (each reset alone in
                pairs later hits with the wrong words.       reads are re-issued, stale words dropped.    traffic), Murphi ``sram_arbiter``, top
                                                                                                          scenarios ``reset_sram``, ``reset_proc``
DR-04  high     A reference switch stopped clk_link and      PLL_LOCAL runs always, a DCSC selects the    top scenario ``refloss``
                lost triggers.                               link clock, events during loss are flagged.
DR-05  medium   The replay store in clk_proc was cleared     The store lives in the Ethernet domains and  Murphi ``register_protocol``, ``tb_eth``
                by the soft reset it answered.               a soft reset acts after its reply has left.  (repeated soft reset), top ``softreset_repeat``
DR-06  high     A 6.4 µs release delay keeps 51 hits of a    The delay covers the chip's readout queue    model precision run, top scenario
                256-hit track in order.                      (136 µs) and the buffer holds 2,048 hits.    ``tracks512``
DR-07  high     One in-order return stream for four units    Reads are issued per chip against credit,    ``tb_sram_arbiter`` (throughput at peak with
                gave 36 to 47 Mhits/s.                       and the inversion takes a hit per cycle.     stalls), top scenario ``peak``
DR-08  high     Closing on a free-running horizon made       Time travels in band as markers, and         ``tb_order_buffer`` and ``tb_cluster_builder``
                records depend on stalls.                    builders close only on markers.              (stall patterns give identical output)
DR-09  high     A window compared against all pairs in 11    A pixel store gives the neighbours           ``tb_cluster_builder`` (tracks to 512 pixels,
                cycles held 118 pixels.                      directly (section 9 of the specification).   store overflow), model precision run
DR-10  medium   One-pixel clusters in triggered mode         Solver interval of 24 cycles; the line rate  specification 13.2, top scenario ``triggered``
                exceed the solvers and the line.             bound is recorded, busy throttles below it.
DR-11  high     SRAM DQ registers on two clocks in one       Every SRAM register is on clk_sram in its    ``iologic_check`` (SRAM registers placed in
                IOLOGIC stop nextpnr.                        IOLOGIC, capture edge from the budget.       IOLOGIC after nextpnr)
DR-12  high     An uncompressed image with its RAM data      Both images are packed with compression      ``check_image_size`` in ``make bitstream``
                does not fit its 2 MB flash slot.            and the packed size is checked.
DR-13  medium   CI stopped at packing, so a lowered clock    CI places and routes a reduced image with    mutation row M05 in ``timing.lpf``,
                constraint passed every check.               the real constraints and checks every        caught by CI's ``pnr-reduced``
                                                             constraint value and every clock's presence.
DR-14  medium   A 1,522-byte frame read as an untagged       Wording corrected: frame 1,502 bytes, IP     ``tb_eth``, ``tb_event_builder``, top
                frame over the limit.                        datagram 1,484 bytes.                        testbench frame size check
====== ======== ============================================ ============================================ ==============================================

3. Findings of the Second Review
================================

The table below lists the cases of the second review.

====== ======== ============================================ ============================================ ==============================================
Id     Severity Failing case                                 Fix                                          Covered by
====== ======== ============================================ ============================================ ==============================================
SR-01  high     With a pulsed beam every cluster lies in a   Busy also watches the ordering buffers, and  ``tb_busy_logic``, ``tb_event_unit``
                window. The solvers fall behind and the      in triggered mode the filter stalls the      (triggered stall without loss)
                ordering buffers overflow before busy rises. builders (specification 11.2, 13.4).
SR-02  high     A bit error turning D28.5 into K28.5 at a    Characters are counted modulo 8 in clk_link  ``tb_link_lane`` (D to K error at peak,
                pair at peak shifts every later hit, and a   and the hit start is marked through the      clk_proc reset in traffic)
                clk_proc reset restarts mid-hit.             FIFO. A K inside a hit is a link loss.
SR-03  high     Two queued 512-hit tracks on one chip        The release delay covers the chip's output   model scenario ``tracks512``, top scenario
                arrive behind a 70.4 µs release point.       queue (136 µs). Late hits are flagged and    ``tracks512``
                                                             counted.
SR-04  high     A loss 50 µs into a 64 µs track readout      The interval starts at the loss less the     ``tb_order_buffer`` (interval cases), top
                starts its interval after the track's time.  full release delay and the join time.        scenario ``linkdrop``
SR-05  medium   The forwarded 40 MHz clock takes a random    After each PLL_LINK lock the phase count is  ``tb_time_base`` (phase alignment)
                phase against the reference after a switch.  aligned to the sampled reference.
SR-06  high     A runt pulse from the non-glitchless switch  The whole clk_link domain is held in reset   ``tb_time_base`` (reload), top scenario
                can corrupt clk_link state never reset.      across the switch, and the time counter is   ``refloss``
                                                             reloaded from its clk_proc copy.
====== ======== ============================================ ============================================ ==============================================

4. Findings of the Specification Work
=====================================

The table below lists the faults found while the specification, the model and
the protocol models were written.

====== ======== ============================================ ============================================ ==============================================
Id     Severity Failing case                                 Fix                                          Covered by
====== ======== ============================================ ============================================ ==============================================
SP-01  high     The set index {row[4:0], col[3:0]} puts a    Skewed ways with their own index (section    model precision run, ``builder_skewed_ways``,
                fifth pixel of a row in one set after 64     9.1), and a full set flags instead of        ``builder_store_overflow_flags_owner``
                columns. Only 96.4 % of tracks stay whole.   closing another cluster.
SP-02  medium   A lowest-first free list reuses slot 0 for   Free slots are reused first in, first out,   ``builder_generation_wraps``
                most clusters, so its 12-bit generation      so a generation comes round only after
                comes round and stale entries join hits.     about a million closes. A residual chance
                                                             remains (README known issues).
SP-03  medium   A hit read out at the end of both the        The release delay gains one bucket, 5,440    model scenario ``peak`` (closest hit to late)
                disorder and the queue bound can arrive      ticks.
                after its bucket has left.
SP-04  low      An event record leaves when its trigger is   None yet. The record carries the intervals   README known issues
                taken, so a loss declared later cannot flag  known when it leaves, and its clusters carry
                it, while the plan flags every overlapping   their own flags.
                event.
SP-05  low      The CORDIC's arithmetic shifts leave Y at    None. The angle is one count (0.18°) low at  model tests ``features_*``
                -1, so an exact diagonal gives 127 for 128.  most, and the rule is exact in model and
                                                             RTL.
SP-06  note     The top edge has 72 pins, the SRAM needs 96. Data across the top, address and controls    specification 13.1, ``pin_plan.py``
                                                             on the upper side banks.
SP-07  note     One-pixel clusters at 10 % occupancy need    The bound of 1.1 pixels is recorded and      specification 13.2
                6.4 M records/s against 5.91 M/s.            busy throttles below it.
====== ======== ============================================ ============================================ ==============================================

5. Findings of the Protocol Models
==================================

The register protocol and the SRAM arbiter pipeline were model-checked in
Murphi before their final RTL. The table below lists what the models found.
Each counterexample is a test case under ``tests/cases/murphi``, and ``make
model`` requires each planted variant to fail.

====== ======== ============================================ ============================================ ==============================================
Id     Severity Failing case                                 Fix                                          Covered by
====== ======== ============================================ ============================================ ==============================================
MC-01  high     A delayed copy of request N that arrives     Only newer sequence numbers are executed.    Murphi ``register_protocol`` (variant
                after N+1 is executed again: an old write    Older ones are dropped and counted           ``SPEC_RULE`` fails), cases
                overwrites a newer one, or a soft reset      (specification 12.2).                        ``rp_delayed_duplicate_write``,
                acts twice.                                                                               ``rp_delayed_duplicate_soft_reset``
MC-02  medium   A clk_sram reset drops a coefficient write   The interface states the completion rule     Murphi ``sram_arbiter`` (variant
                and issues it again after a hit read that    instead: reads issued after the write's      ``ISSUE_RULE`` fails), case
                was issued later, so the issue-order rule    acknowledgement reaches clk_proc see it.     ``sa_write_meets_hit_read``
                of the interface fails.
MC-03  medium   A reset of the Ethernet side while clk_proc  The stored number and reply are cleared by   Murphi ``register_protocol`` (variant
                holds a request lets its repeat run twice.   no domain reset.                             ``TX_CLEARS`` fails), case
                                                                                                          ``rp_ethernet_reset_in_request``
MC-04  medium   A clk_proc reset during a request leaves     The reset abandons the request, and its      Murphi ``register_protocol``, case
                the Ethernet side waiting for ever.          repeat is executed.                          ``rp_proc_reset_in_request``
MC-05  medium   A grant in the cycle that handles the        Nothing is granted in that cycle.            Murphi ``sram_arbiter`` (variant ``BUG=4``
                re-issue after a clk_sram reset deadlocks a                                               fails), case ``sa_grant_in_reissue_cycle``
                chip.
MC-06  low      With tags modulo 2 and a credit of 2, a      The credit of a chip is below the number of  Murphi ``sram_arbiter`` (variant ``TAGS=2``
                repeated word pairs with a later hit.        tags.                                        fails), case ``sa_late_reset_end``
====== ======== ============================================ ============================================ ==============================================

6. Findings of the Implementation
=================================

The table below lists the faults found while the units were integrated,
placed and routed, each with the test or run that now covers it.

====== ======== ============================================ ============================================ ==============================================
Id     Severity Failing case                                 Fix                                          Covered by
====== ======== ============================================ ============================================ ==============================================
IM-01  medium   The image-wide counters (clusters into the   Counters 256 and above have 8-bit            ``tb_reg_file`` (``wide_counter_every_cycle``,
                filter, SRAM reads issued) can count every   pre-counts, and the pair counters 8-bit      ``wide_counter_bursts``,
                cycle, and a 4-bit pre-count swept once in   thermometers.                                ``pair_counter_rate``)
                80 cycles saturated, so their totals fell
                short at peak.
IM-02  high     A coefficient command written just after a   The command waits for the arbiter's          top scenario ``reset_proc``, ``tb_reg_file``
                clk_proc reset reached the arbiter while it  release, and a time-out is kept until the    (``coef_arbiter_in_reset``,
                was still in reset and was lost, and the     next command.                                ``coef_completion_near_limit``)
                time limit wrapped, so the reply carried no
                error bit and the previous word.
IM-03  high     The status word read lane locks, training    The status bits pass two flops in clk_proc,  ``check_crossings.py`` on the routed
                state and PLL locks from clk_link, clk_sram  and a training failure is counted once from  two-chip image (CI check ``crossings``)
                and the PLLs without a synchronizer, and     its edge through a pulse synchronizer.
                the training failure, a clk_sram level,
                was counted in clk_proc on every cycle.
IM-04  high     RXC reaches the receive registers through    A fixed input delay of 84 taps on RXD and    ``tb_eth`` and the top scenarios, which put
                the clock tree later than the data, a hold   RX_CTL (interface 5.2).                      3 ns of insertion on RXC
                slack of -2.0 ns with the assumed figures.
IM-05  medium   Counter and coefficient addresses past the   Both blocks decode their whole range,        ``tb_reg_file`` (``unmapped_counter``,
                last register were answered without the      counter reads are held 16 cycles apart,      ``unmapped_coef``,
                error bit, reads at the full bus rate held   a counter not yet cleared after a reset      ``read_while_counting_bus_rate``,
                the sweep past its bound, and a read just    reads zero, and the coefficient data         ``first_cycle_after_reset``,
                after a reset returned the count from        registers hold one word that a read          ``coef_registers``)
                before it.                                   command loads.
IM-06  medium   The chips' counters had 4-bit pre-counts,    The chips' counters have 8-bit pre-counts,   ``tb_reg_file`` (``chip_counter_every_cycle``),
                but a builder can close a cluster every      which one sweep cannot fill.                 top scenario ``busy``
                second cycle, so the closed-cluster count
                of chips 3 and 5 fell 2 short in the top
                scenario ``busy``.
IM-07  medium   Synthesis merged the identical reset         The synchronizer's register is kept, so      ``flow/check_fanout.py`` after packing (CI
                synchronizers of the blocks into one net of  every block drives its own reset net.        check ``pack``), which fails on the netlist
                9,585 sinks across the die, the most                                                      of commit 6b52326
                congested net of the full-size routing.
IM-08  low      A good frame to another unicast MAC address  Every received frame is counted in 263 and   ``tb_eth`` (frame to another MAC address,
                or to the board on another UDP port was      every dropped one in exactly one of 264 to   frame to another UDP port)
                dropped but counted nowhere.                 266 (interface 5.1).
IM-09  high     The solver queue offers jobs to the two      The second solver holds a frame end that     top scenarios ``data_line_rate``,
                solvers in turn and each takes one only at   finds no job for up to six cycles, so the    ``data_sustained``, ``triggered_pulsed``
                its frame end. With the frame ends in step   two take 7.5 M jobs/s at any phase.
                they took one job a frame, 3.75 M clusters/s
                in all, and a pulsed beam overflowed the
                ordering buffers.
IM-10  medium   CI listed the whole two-chip timing check    ``pnr-reduced`` judges every constraint,     mutation row M05, caught by ``pnr-reduced``;
                as a miss, so a lowered constraint or a new  every clock's presence and every clock not   ``runs/timing_check.md``
                miss of another clock passed.                listed as a miss, and only
                                                             ``timing-reduced`` is listed.
IM-11  high     After a jump of time (T0, T0_SOFT, a jump    The list RAM has two halves. At a jump the   top scenarios ``t0_traffic``,
                ahead) every hit taken during the 12 µs      other half takes the new time's buckets      ``t0_soft_traffic``, ``tb_order_buffer``
                flush of the old buckets went to the late    while the old one is flushed.                (``t0``, ``time_jump``)
                queue and left as a one-pixel cluster with
                T.
IM-12  medium   After a reset of clk_proc alone the ordering Whether a list word holds a list is kept in  top scenario ``reset_proc_peak`` (check
                buffers held their hit ports for the         LUT RAM, which every reset clears in its     ``reset_resume``)
                256-cycle list sweep, and the decoders       first 19 cycles, so the hit ports take hits
                dropped 9 to 11 hits per pair.               from the first cycle after it and the list
                                                             RAM is never swept.
IM-13  medium   Cluster records made while the image ran on  The reference interval is opened whenever    top scenarios ``refstart``, ``refadopt``
                the local oscillator from power-up, or       the flag is set after a board reset, a       (check ``reference_records``)
                after a clk_proc reset with the flag set,    clk_proc reset or a soft reset.
                carried no R, while event records did.
IM-14  high     The forwarded clock stops while clk_link is  Every reload of the time counter asks for    top scenarios ``reset_link_local``,
                in reset, and on the local oscillator no     a sync to every chip.                        ``refloss_local``
                sync followed, so chip time stayed 16 ticks
                behind image time.
IM-15  medium   The forwarded clock was high in phases 2     The clock register takes the phase two       top scenario ``clock_phase``,
                and 3 at the pin, so every trigger was       ahead, and frames and the sync payload       ``tb_time_base``
                stamped 12.5 ns late against the hit times.  moved with it.
IM-16  high     In triggered mode a trigger taken during the A marker time counts only while it is not    top scenarios ``trigger_jump``,
                flush after a jump of time was retired at    ahead of the current time, no trigger leaves ``trigger_jump_short``, ``trigger_two_chips``
                once whenever the old time's markers lay     in the 31 cycles after T0 or a reset, and
                ahead of its limit, so its event lost its    the builders absent from a smaller image
                clusters. In the two-chip image the absent   count as passed.
                builders' tied marker time held every
                trigger, and from the 257th on every trigger
                was lost.
IM-17  medium   Buckets that had not closed when a jump of   The flush first closes the old buckets       top scenarios ``t0_soft_flags``,
                time came were sent by the flush with no L,  against the intervals as they stand at the   ``t0_soft_loss``, ``tb_order_buffer``
                C or R, so the records of hits of the last D jump.                                        (``flush_flags``)
                + 64 ticks before a T0 or T0_SOFT lost their
                flags.
IM-18  medium   A reset of clk_proc during a flush, or about As IM-12: the list state is cleared inside   top scenarios ``reset_proc_flush``,
                2 µs after the previous one, found no list   every reset.                                 ``reset_proc_twice`` (check ``reset_resume``),
                half known to be clear and held the hit                                                   ``tb_order_buffer`` (``reset_flush``,
                ports for about 300 cycles after it ended,                                                ``reset_sweep``)
                so about 20 hits of a busy chip were
                dropped.
IM-19  medium   After a clk_proc reset with the reference    The reopen wait counts only cycles in which  top scenarios ``reset_proc_reference`` (36
                flag set, the reference interval was not     the time copy is valid, and the decoders     resets ending at every position of the 16-tick
                opened again when the time copy became valid hold link-loss opens until five cycles after cycle), ``softreset_reference``,
                13 or more cycles after the reset, because   it is valid.                                 ``tb_reference_reopen`` (time copy held back 0
                the open reached the ordering buffers while                                               to 32 cycles)
                they were still in reset. A link-loss open
                in those cycles was lost the same way, and
                the records that followed lacked R or L.
IM-20  medium   After the flush and reset mends the routed   The candidate test takes two signs from      run ``make pnr-reduced-seeds`` at a23382f:
                two-chip image fell on the committed seed    registers, the solver jobs take a register   clk_proc 85.9 to 87.3 MHz, clk_link, clk_tx,
                from 82.1 to 78.0 MHz in clk_proc and from   copy of the queue entry, the command lines   clk_rx and clk_sram met on seeds 1 to 4
                155.9 to 131.8 MHz in clk_link. The worst    take requests from their pending registers,  (``runs/timing_check.md`` section 6); check
                paths were long paths in unchanged logic (a  the time base and link resets are split and  ``pnr-reduced``
                builder's candidate test, the filter queue   the clk_rx hand-off follows its decision by
                RAM into the solvers, pair requests into the a cycle.
                command lines), moved by the new placement.
IM-21  medium   When four intervals of one kind opened while Five places per kind with at most four       top scenarios ``t0_closeout_data``,
                the old buckets of a jump of time were being intervals current. A place kept for the old  ``t0_closeout_link`` (a link loss declared 0.3
                closed, the fourth took the place kept for   buckets is never taken, a new interval that  µs after the pulse with four closed link-loss
                an interval standing at the jump, and the    finds none free extends the newest one, and  intervals kept), ``tb_order_buffer``
                old buckets closed after it lost that flag   the fifth place is free at every jump.       (``aside_link``, ``aside_data``,
                (10 of 36 records without C in the data-loss                                              ``aside_full``, check ``unit-order_aside``)
                case).
IM-22  high     After a reset of clk_proc alone while pair 0 Each pair keeps its loss in clk_link until   top scenarios ``reset_proc_link_lost``,
                of chip 0 stayed lost (broken line, chip     the status word that ends the relock, by the ``reset_proc_loss_in_reset`` (8 of 8 records
                ignoring relock requests), its link-loss     decoder's own word rule. After the reset the with L after the reset, none on chip 1 or
                interval was not opened again: 0 of the 8    decoder opens the interval of every such     after the status word), ``tb_hit_decode``
                records of chip 0 after the reset carried L, pair six cycles after the time copy is       reopen and close cases, ``tb_link_lane`` loss
                and none when the loss was declared during   valid.                                       level watch
                the reset.
IM-23  medium   From random initial values the simulation    Every check judges from the first reset of   check ``top-powerup`` (seeds 1, 3, 10, 12, 25
                checks judged the image before its resets    its clock on and not while it is asserted.   and 49), 200-seed and 40-seed power-up runs
                had acted: at power-up 84 of 200 seeds fired In simulation the synchronizers, the         (``runs/link_loss_reset.md``)
                the trigger filter's entry copy check or the handshakes and the SRAM controller state
                SRAM and PHY model checks, and seeds 1, 6,   start at their reset values, where
                10, 11 and 21 of 40 did not bring the image  configuration leaves them.
                up (a delivery before reset filled the
                replay store, or SRAM training read as
                finished).
IM-24  medium   After the fifth interval places the routed   Count pulses registered into the register    run ``make pnr-reduced-seeds`` at cd39362:
                two-chip image fell on the committed seed    file, radix-4 solver divider, builder        clk_link, clk_tx, clk_rx and clk_sram met on
                from 85.87 to 78.08 MHz in clk_proc, and     enables and compares from registers, SRAM    seeds 1 to 4; clk_proc 80.78 MHz on seed 1
                seed 3 missed clk_link (148.68 MHz) and      delay controls per byte lane, MAC and        stays open (86.34 to 89.29 on seeds 2 to 4),
                clk_sram (118.50 MHz), on long routed paths  receive enables from registers, a receive    check ``timing-reduced`` listed; builder join
                in units the mend did not change.            reset of its own for the frame path.         check seen to fail when inverted

====== ======== ============================================ ============================================ ==============================================
