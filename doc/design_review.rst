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
and the interface.

A finding is rated high when its case loses data, a transfer or an
acknowledgment, deadlocks, or misses a target, and medium when it costs
throughput only. The last column names the testbench run, protocol
model or timing run that covers it.

2 First review
==============

The findings of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 36 8 30 21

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
       cycle, and the matcher marks requests in P1 to P3.
     - ``races`` (each case at spacings of 1, 2 and 3 cycles),
       ``pipeline`` model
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
     - ``races`` (invalidation swept over every cycle of a fill, two
       threads missing on one line and on one set), ``pipeline`` model
   * - R3
     - A fill's tag write in a store slot collides with the store's
       tag read at another set, so either the store sees a false hit or
       the write is lost. Writing one way also overwrites the partner
       way's tag in the same row.
     - high
     - A fill reads and rewrites its tag row in two stolen or empty
       slots. Store slots carry only acknowledgment data writes.
     - ``races`` (fills to one set under a stream of stores, partner
       tag and parity checked)
   * - R4
     - A queue head 650 um from the pins needs a crossing, an
       arbitration and two more crossings in one cycle, about 1,500 ps.
       When the crossbar stops taking requests, granted requests have
       nowhere to go, and an invalidation acknowledgment waits behind a
       store that the L2 holds for that acknowledgment.
     - high
     - Grants from a copy of the queue heads in the east column, with a
       registered stage each way. ``REQ_QUEUE_DEPTH`` sized to its
       credit loop. A credit-based request port with a separate pool
       for acknowledgments.
     - placed and flat timing of the top, ``stores`` (one core storing
       every cycle), ``full`` (request credits withheld)
   * - R5
     - An invalidation that arrives during ``rst_core_n`` is taken with
       no ready and never acknowledged. After the reset an old fill,
       matched only by core and thread, is installed under a new
       miss's tag.
     - high
     - ``xbar_rtn_ready`` is low during a ``clk_core`` reset. Every
       request carries a reset epoch that its return echoes, and
       returns of an earlier epoch are dropped.
     - ``reset_core``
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
     - ``reset_reg``, ``reset_part``, off-state simulation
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
     - ``full`` (every SAB full, then a miss on each thread), cell
       count of the first synthesis
   * - R8
     - Sustained 32-bit stores to consecutive addresses each need a
       read and a write of one data SRAM at acknowledgment, so
       acceptance falls to half.
     - medium
     - A one-row merge buffer lets consecutive acknowledgments to one
       row share the read.
     - ``stores`` (sustained partial stores with their acceptance rate)

3 Second review
===============

The cases of the second review are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 36 8 30 21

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
     - ``races`` (a store at every cycle across a fill's install),
       ``pipeline`` model
   * - S2
     - The L2 can record one line in two ways of a core, while an
       invalidation names only one of them.
     - high
     - An installing load replaces the record of its set and way and
       removes every other record of the line for that core. A
       non-allocating load changes no record.
     - ``random`` and ``races`` against the testbench's directory by
       core, set and way, ``messages`` model
   * - S3
     - A one-bit epoch accepts an old return after two resets or a
       power cycle.
     - high
     - A partition put in reset by ``PART_RESET`` stays in reset until
       the top's count of its loads and stores at the crossbar is
       zero, shown in ``STATUS``. For ``rst_core_n`` the crossbar's
       reset exchange discards returns. The epoch stays as a second
       guard.
     - ``reset_part`` (two resets with returns outstanding), ``power``
   * - S4
     - An invalidation already in the return pipeline when a partition
       leaves reset is never applied by it and never acknowledged.
     - high
     - ``inv_done`` is forced to 1 for ``INV_GUARD`` cycles after the
       partition leaves reset, covering the latency from ``rtn_s0`` to
       the responder's sample.
     - ``reset_part`` (invalidations across the release)
   * - S5
     - A reset of ``clk_core`` alone loses invalidation
       acknowledgments and crossbar credits.
     - high
     - While ``xbar_rtn_ready`` is low the crossbar discards this DCU's
       requests and returns, both credit pools return to their reset
       values, and the L2 then resends every unacknowledged
       invalidation.
     - ``reset_core``
   * - S6
     - A partition reset between a grant and the queue read leaks a
       crossbar request credit.
     - high
     - The queue and the arbiter's copy of it are cleared together. A
       grant that reaches a cleared or empty queue sends nothing and
       returns its credit in that cycle.
     - ``reset_part`` (reset with a grant in flight)
