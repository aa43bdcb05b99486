.. ======================================================================
.. design_review.rst  Design review findings and their fixes
.. ======================================================================

==========================
Clamper-DCU design review
==========================

1 Review
========

The plan was reviewed by reading it against the requirements and
working concrete cases through it. The findings of that review were
fixed in the plan before design work began. A second set of cases was
raised later, and its answers are binding parts of the specification
and the interface. The store combining of release 1.1 was reviewed in
the same way against the released specification, interface and
partition RTL before its RTL patch was written, and its findings are
fixed in Clamper-DCU specification, sections 2.7, 8 and 9. The base
layers of release 1.2 were reviewed against the routed 1.1 layouts and
the project's checks, and its findings are fixed in Clamper-DCU
specification, section 10. The stuck-at test of release 1.3 was
reviewed against the whole plan and the built 1.2 layouts, and its
findings are fixed in Clamper-DCU specification, section 11.

A finding is rated high when its case loses data, a transfer or an
acknowledgment, deadlocks, or misses a target, and medium when it costs
throughput only. Release 1.2 changes no function, so there a finding is
high when its case misses a target of the release or leaves a spare
unusable, and medium when sign-off or a project check would reject the
layout. The last column names where each case is exercised, and does
not record a result. The names used there are listed below.

======================================  ============================================================================
Name                                    Meaning
======================================  ============================================================================
``races``, ``full`` and the like        a run of the sign-off testbench (Clamper-DCU specification, section 7.1)
``messages``, ``pipeline``              a protocol model, with the variant constant set false where one is named
                                        (Clamper-DCU verification plan, section 2)
``test_...``                            a test of the Python reference model under ``tests/model``
``off-state``, ``parity-test`` and      a project check (Clamper-DCU specification, section 7.3)
the like
ECO record                              the run record of the release 1.1 partition ECO, with its synthesis count
                                        and the floorplan check's utilization
``dcu_part_r12``, ``dcu_top_r12``       the sign-off configurations of release 1.2 (Clamper-DCU releases,
                                        section 3.3)
spare check                             the project's check of the spare clusters of a 1.2 layout, which writes
                                        that level's spare list
1.2 top record                          the run record of the release 1.2 top, with its list of new scan nets
trial                                   the metal-only trial on the 1.2 partition, run dcu_part trial 01, which
                                        is not part of any release
``atpg-...``, ``patterns-...``,         a make target of release 1.3's pattern generation or of its checks
``proofs-...``                          (Clamper-DCU specification, section 11.6)
======================================  ============================================================================

Cases marked *model only* are exercised by the models but cannot be
produced at the ports, and cases marked *not at the ports* change state
that the ports cannot show.

2 First review
==============

The findings of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 34 7 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - P1 compares only allocated entries and ready is registered, so
       requests in flight escape the checks. A thread with seven SAB
       entries sends five stores in five cycles and four reach P3 with
       no entry, and a load one cycle behind a store to its line hits
       the stale row.
     - high
     - One request per thread in P0 to P3, with ready falling on
       acceptance. P3 checks again against the state updated in that
       cycle, and an invalidation clears the ways that requests in P1
       to P3 carry.
     - ``races`` (a thread offering 14 stores into its SAB, store then
       load at spacings of 1, 2 and 3 cycles, a victim with stores to
       its set), ``full`` (SAB full), ``pipeline`` (P3 rechecks and the
       own-store compare, each removed in a copy). The clearing of
       requests in P1 and P2 is *not at the ports*.
   * - R2
     - An invalidation of a fill's set and way arrives while the fill's
       rows are written, after the fill read its mark, and is
       acknowledged. The fill then sets valid on a line the L2 has
       removed. Two misses to one set can also take one way, or one
       line can land in two ways.
     - high
     - The LMB entry and its mark live until the edge that sets valid,
       and a clear wins over a set. A miss never takes a way held by
       an LMB entry, and a load matching an allocating entry is
       non-allocating.
     - ``invalidate`` (an invalidation swept over every cycle of a
       fill), ``races`` (misses on one line and on one set),
       ``pipeline``, ``test_invalidation_clear_wins_over_fill_set``,
       ``test_miss_cannot_take_held_way``
   * - R3
     - A fill's tag write in a store slot collides with the store's
       tag read at another set, so either the store sees a false hit or
       the write is lost. Writing one way also overwrites the partner
       way's tag in the same row.
     - high
     - A fill reads its tag pair row in slot A and writes it with both
       ways in slot B, both in empty slots. Store slots carry only
       acknowledgment data writes.
     - ``races`` (fills to one set under a stream of stores, both ways
       read back from two cores)
   * - R4
     - A queue head 650 um from the pins needs a crossing, an
       arbitration and two more crossings in one cycle, about 1,500 ps.
       When the crossbar stops taking requests, granted requests have
       nowhere to go, and an invalidation acknowledgment waits behind a
       store that the L2 holds for that acknowledgment.
     - high
     - Grants from a copy of the queues in the east column with an
       age-order matrix kept a cycle ahead, the grant registered west,
       and the granted head registered beside its queue before it
       crosses east. ``REQ_QUEUE_DEPTH`` = 9 sized to its credit loop.
       A credit-based request port with a separate pool for
       acknowledgments.
     - placed timing of the top at SS, WNS +41 ps after the crossing
       was registered (-365 ps before), ``stores`` (one core storing
       every cycle), ``full`` with ``+seed=5`` and ``+seed=8`` (request
       credits withheld for 1,500 cycles, then a grant in every cycle
       with a credit and a request),
       ``test_request_credits_hold_loads_and_stores_not_acks``
   * - R5
     - An invalidation that arrives during ``rst_core_n`` is taken with
       no ready and never acknowledged. After the reset an old fill,
       matched only by core and thread, is installed under a new
       miss's tag.
     - high
     - ``xbar_rtn_ready`` is low during a ``clk_core`` reset. Old
       returns are kept out by the crossbar's reset exchange (S5) and
       the drain (S3). The epoch field is fixed at 0, and a return
       with epoch 1 is dropped.
     - ``resets`` (clk_core reset), ``test_core_reset_mid_traffic_and_first_access_after``,
       ``test_old_epoch_return_is_dropped``
   * - R6
     - ``rst_reg_n`` alone resets the clamp registers to clamped, and a
       request that spent its credits and a load response are ANDed
       to 0. A partition reset leaves its top queue full against fresh
       credits, and a partition in reset with its clamp open never
       raises ``inv_done``.
     - high
     - Clamp and partition-reset state in ``clk_core`` flops, loaded
       by a handshake that ``rst_reg_n`` leaves alone. Each top queue
       resets with its partition. ``inv_done`` forced to 1 while
       clamped or in reset.
     - ``resets`` (clk_reg and partition resets), ``off-state``, ``xprop-reset``,
       ``test_reg_reset_keeps_clamp_state``
   * - R7
     - Seven threads hold eight stores and a miss each and the eighth
       holds one store, which uses all 64 fill-queue entries. The
       eighth thread's next store stalls every thread although its SAB
       has room. One step of ``SAB_DEPTH`` also costs about 1,900 cells,
       not 1,000.
     - high
     - Eight fill-queue entries kept for the LMB, with stores sharing
       the other 56 under ``req_store_ready``. Size figures corrected.
       Keeping ``SAB_DEPTH`` at 8 regardless of size was not adopted,
       because 4 to 12 is accepted and the planned size is asked for.
       ``SAB_DEPTH`` is 6 after the first synthesis.
     - ``full`` (every SAB full, then a miss on each thread), cell
       counts of the first synthesis (Clamper-DCU specification,
       section 8), ``test_store_share_holds_stores_only``. At a depth
       of 6 the store share cannot be used up, so its limit is
       *model only*.
   * - R8
     - Sustained 32-bit stores to consecutive addresses each need a
       read and a write of one data SRAM at acknowledgment, so
       acceptance falls to half.
     - medium
     - A one-row merge buffer lets consecutive acknowledgments to one
       row share the read.
     - ``stores`` (sustained partial stores on cores 0 and 5, printing
       their acceptance rates)

3 Second review
===============

The cases of the second review are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 34 7 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A store to line X reads valid 0 in P1 while X's fill is being
       installed. The fill's closing edge frees the LMB entry, so the
       store finds no entry to mark, allocates as a miss, and later
       loads hit stale data.
     - high
     - A fill is not installed when a store in P1 to P3 addresses its
       line on the installing edge. A load's P1 match against an
       allocating LMB entry is carried to P3.
     - ``races`` (a store, and a second load, at every offset across a
       fill's install), ``pipeline`` with ``INSTALL_CHECKS_STORES``
       and with ``LOAD_CARRIES_LMB_MATCH``,
       ``test_store_in_pipeline_blocks_install``,
       ``test_miss_matched_in_p1_stays_non_allocating``
   * - S2
     - The L2 can record one line in two ways of a core, while an
       invalidation names only one of them.
     - high
     - An installing load replaces the record of its set and way and
       removes every other record of the line for that core. A
       non-allocating load changes no record.
     - ``races`` (a second load across a fill's install, then an
       outside store) and ``random`` against the testbench's directory
       by core, set and way, ``messages`` with
       ``L2_DROPS_OTHER_RECORDS``,
       ``test_install_replaces_record_and_drops_other_ways``. The path
       through a tag parity error is *model only*.
   * - S3
     - A one-bit epoch accepts an old return after two resets or a
       power cycle.
     - high
     - A partition put in reset by ``PART_RESET`` stays in reset until
       the top's count of its loads and stores at the crossbar is
       zero, shown in ``STATUS``. For ``rst_core_n`` the crossbar's
       reset exchange discards returns. The epoch is fixed at 0.
     - ``resets`` (the bit set and cleared twice with returns
       held), ``power``, ``messages`` with ``PART_RESET_DRAINS``,
       ``test_partition_reset_waits_for_drain``
   * - S4
     - An invalidation already in the return pipeline when a partition
       leaves reset is never applied by it and never acknowledged.
     - high
     - ``inv_done`` is forced to 1 for ``INV_GUARD`` cycles after the
       partition leaves reset, covering the latency from ``rtn_s0`` to
       the responder's sample.
     - ``resets`` (an invalidation on every return cycle across the
       release), ``test_invalidation_done_forced_in_reset_and_guard``.
       Not in the protocol models.
   * - S5
     - A reset of ``clk_core`` alone loses invalidation
       acknowledgments and crossbar credits.
     - high
     - While ``xbar_rtn_ready`` is low the crossbar discards this DCU's
       requests and returns, both credit pools return to their reset
       values, and the L2 then resends every unacknowledged
       invalidation.
     - ``resets`` (returns held and acknowledgment credits withheld
       at the reset, then every credit pool checked), ``messages``
       (credit restart and resend, each removed in a copy)
   * - S6
     - A partition reset between a grant and the queue read leaks a
       crossbar request credit.
     - high
     - Only ``rst_core_n`` clears a top queue, its copy and the
       grants, so every granted slot reaches the output register,
       which an assertion of the arbiter checks.
     - ``resets`` on the release 1.2.1 top (partition reset while
       credits return to filled queues, then every credit pool
       checked), with that assertion. Not in the protocol models.

4 Review of release 1.1
=======================

The findings of the review of release 1.1 are listed below.

.. list-table:: Review of release 1.1
   :header-rows: 1
   :widths: 5 34 7 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - Line X is valid in set 5, way 2. Thread 0 stores to X word 0, a
       hit in way 2, and then loads it. The load matches its own SAB
       entry and is sent non-installing while its LMB entry names way
       2. The acknowledgment returns first and merges into the row of
       way 2 and row {5, 0}. The fill then drops that row, so every
       later load of X word 0 returns the bytes from before the store.
     - high
     - Only an installing fill drops rows, in slot A, for the way that
       its miss cleared. A non-installing fill, a load after a tag
       parity error and a second miss to one line drop nothing.
     - ``races`` (the R9 sequence, ``race_own_load_fill``, and in
       release 1.1 the installer case), ``pipeline`` with
       ``NON_INSTALLING_KEEPS_ROWS`` (a non-installing fill over live
       rows, counterexample
       ``model_cex_non_installing_fill_drops_row.txt``),
       ``test_non_installing_fill_keeps_rows``. Whether a run needs
       the drop itself is open (Clamper-DCU verification plan,
       section 5).
   * - R10
     - Thread 0's full-mask acknowledgment fills row R in cycle k, and
       R is written and freed in cycle k + 1, the cycle in which
       thread 1's 4-byte acknowledgment to the same dword merges into
       R. Thread 1's bytes never reach the SRAM, and loads return
       thread 0's bytes although the later store must win.
     - high
     - A row that takes a merge in its write cycle stays valid with the
       merged bytes and is written again.
     - ``races`` (the R10 sequence, ``race_ack_pair``), ``pipeline``
       with ``MERGED_ROW_STAYS`` (a merge in the write cycle,
       counterexample ``model_cex_merge_in_write_cycle.txt``),
       ``test_merge_in_write_cycle_keeps_row``
   * - R11
     - The frozen partition core is 17,414 um2, filled to 51.8 %. The
       buffer's 660 flops with their compares, muxes and repair growth
       need more than the 209 um2 that 53 % leaves, and would put the
       partition near 54.5 %, outside the utilization target.
     - high
     - ``SAB_DEPTH`` from 6 to 5, within 4 to 12, which the first
       synthesis put about 2,600 cells lower. The partition stays near
       22,000 cells and within 51 to 53 % of the frozen core, and 40
       SAB entries still carry one store a cycle while acceptance to
       merge stays under 40 cycles.
     - the ECO record, run dcu_part 07 (a synthesis count of 22,603
       cells, buffers and ties aside, and 52.4 % utilization after the clock tree, which the
       floorplan check holds to 51 to 53 %)
   * - R12
     - Each crossbar port carries one packet a cycle for the whole DCU.
       With request credits returned at the interface's limit of 8
       cycles, 8 credits serve 8 stores in 13 cycles and acceptance
       falls to about 62 % whatever the combining. Acknowledgments of
       invalidations at the L2's rate outrank stores at the request
       port and lower it further. Short credit and L2 delays in the
       testbench would hide both.
     - medium
     - The store targets hold with the core as the only source, no
       invalidation arriving, credits returned within 3 cycles and
       acceptance to merge under 8 x ``SAB_DEPTH`` cycles. The
       specification also derives the rate at the interface's own
       limits, 50 %.
     - ``stores`` (the four store-rate phases of core 0, which print
       their delays, with credits after 3 cycles and the L2 after 6 at
       the target conditions, and 8 and 7 at the interface's limits),
       ``limit_store_accepts_pct`` against the specification's 50 %

5 Review of release 1.2
=======================

The findings of the review of release 1.2 are listed below.

.. list-table:: Review of release 1.2
   :header-rows: 1
   :widths: 5 34 7 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The top's ``clk_core`` chains hold 5,935 and 5,936 flops. With
       five cuts in their present order, one chain is cut into three
       pieces only, which average 1,979 flops, above the 1,884 of the
       longest partition chain.
     - high
     - Each chain is cut into four, giving eight chains of about 1,484
       flops on six new ``scan_in`` and ``scan_out`` bits, 41 chains in
       all.
     - ``scan-flush`` on the 1.2 top, which traces the 41 chains,
       prints each length and fails on a chain longer than 1,884
       flops. The chain table of Clamper-DCU integration notes, section
       12.2, is generated from that run.
   * - R14
     - The cuts fall 250 to 430 um east of the west strip. An
       unrepeated net of 390 um has a transition of about 580 ps
       against the 320 ps limit, and at 570 um a BUFx2 exceeds its
       maximum load.
     - medium
     - Every new net between a cut and its pin follows the middle
       channel with repeaters at most 100 um apart.
     - slew, capacitance and ``shift`` timing in the ``dcu_top_r12``
       sign-off, and the 1.2 top record, which lists each new net with
       its length and repeaters
   * - R15
     - About 6,000 of the partition's 7,534 registers sit behind 192
       clock gates, and about 27 leaf nets are ungated. A spare flop on
       a gated leaf loads only while its gate is enabled.
     - high
     - Spare flops are clocked only from ungated leaves, which the
       spare list records, and each cluster holds a spare clock gate
       for a register that needs an enable.
     - the spare check, which lists the clock path of each spare flop
       and fails on a gate (``spare_flop_gated.py``), the trial, whose
       fix uses a spare flop and is proved equivalent to its RTL, and
       ``off-state`` on the 1.2 top, which counts its spare flops
       among the flops that must be known
   * - R16
     - The top's constraints name scan bits 0 to 34 only, so bits 35
       to 40 would have no input or output delay in either mode.
     - medium
     - The ports are widened by a second RTL patch, applied after the
       store-combining one, and bits 35 to 40 take the budget of the
       other ``clk_core`` scan bits from a constraint file read after
       the top's own.
     - the constraint and port-budget checks of the ``dcu_top_r12``
       sign-off in ``func`` and ``shift``, and its proof of the 1.2
       top netlist against the patched RTL
   * - R17
     - The top's frozen check keeps the pins of release 1.1, so the
       twelve new scan pins fail it. The chain checks take every flop
       without scan and every SE pin that ``scan_en`` does not reach as
       a fault, so the spare flops and the spare clock gate's tied SE
       pin fail them as well.
     - medium
     - The frozen table of the 1.2 top excepts only the twelve new scan
       pins. Spare flops are plain flops, the scan flush passes a plain
       flop named ``spare_`` and fails a spare of a scan type, and the
       floorplan check leaves the SE pins of spares out of its count.
     - the frozen checks of ``dcu_part_r12`` and ``dcu_top_r12``,
       ``scan-flush`` on both 1.2 netlists, and the floorplan check on
       both 1.2 layouts

6 Review of release 1.3
=======================

The findings of the review of release 1.3 are listed below.

.. list-table:: Review of release 1.3
   :header-rows: 1
   :widths: 5 34 7 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A cone count on an earlier partition netlist puts about 1,230
       cells behind SRAM read data and 844 that feed only SRAM inputs,
       about 7.8 % of the partition's faults. As AU they stay in the
       denominator, so test coverage tops out near 93 % at both
       levels. One capture pulse cannot write, read and capture, and
       the arrays hold unknown data after a load.
     - high
     - Captures of up to three ``clk_core`` pulses. The ATPG models
       each macro as the synchronous RAM of its simulation model, and
       the report gives each macro's shadow with the black-box model
       and with the RAM model.
     - the SRAM shadow table of the ``atpg-part`` and ``atpg-top``
       reports, ``patterns-sim-part`` and ``patterns-sim-top`` on the
       ``ramseq`` patterns, and the bad-input run with one SRAM read
       bit flipped
   * - R19
     - ``scan_en`` stuck at 1 on a flop or a clock gate still shifts,
       so the chain test does not detect it, yet it would be credited
       as DI (about 3 % of all faults). Simulating the pattern set on a
       fault that it misses does not show the fault untestable, and a
       proof from reset misses states that only a scan load reaches.
     - high
     - DI only for faults that fault simulation of the chain test
       pattern detects. ``scan_en`` and clock-gate enable faults are
       targeted by capture. UT and AU claims are proved on the capture
       model with every flop output free, by a tool other than the
       ATPG, and DI claims are sampled too.
     - ``atpg-unit`` (a ``scan_en`` stuck at 1 comes out DT), the
       ``patterns-faults-...`` samples of DT and DI faults, and the
       ``proofs-...`` samples of UT and AU faults with their planted
       wrong claim
   * - R20
     - ``isolate = clamp_near && !test_mode`` is 0 in every pattern
       that holds ``test_mode`` at 1, so about 1,770 clamp enable
       faults are AU. A die with a clamp stuck open passes test.
     - medium
     - A capture group with ``test_mode`` at 0, after a dead cycle, in
       which the clamps follow ``clamp_near`` from the ``clk_reg``
       chain. Flat timing gets that capture case.
     - the clamp rows of the ``atpg-top`` report, ``patterns-sim-top``
       on a netlist with one ``isolate`` held at 0, and the flat timing
       sessions ``capture0`` at SS and FF
   * - R21
     - Three ATPG runs over about 2.3 M faults, gate-level simulation
       of every pattern on 240,000 cells and a whole-set simulation for
       each sampled untestable fault would add hours to a
       ``make signoff`` of about 70 minutes.
     - medium
     - Pattern generation and its checks are make targets keyed on the
       content of their netlists, untestable samples are proved rather
       than simulated, and the budget is about an hour over release
       1.2's run.
     - the times of the clean run's record
   * - R22
     - Without wrappers the cores and the crossbar shift and capture
       with the DCU, so about 1,130 functional inputs carry whatever
       their own loads left. Patterns that hold them at constants fail
       on good silicon.
     - medium
     - The unwrapped set takes every functional input as unknown,
       masks captures fed from input pins and strobes no output.
     - ``patterns-sim-top_unwrapped``, with random functional inputs
       that change in every pattern
