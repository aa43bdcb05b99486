.. ======================================================================
.. verification.rst  Testbench rules, protocol models and reference model
.. ======================================================================

==================================
Clamper-DCU verification plan
==================================

1 Testbench
===========

1.1 Crossbar and L2
-------------------

The testbench drives all eight cores and the register port of
``dcu_top`` and plays the crossbar and the L2. The L2 keeps a directory
of each core's L1 lines by core, set and way, not by line, so a line
recorded in two ways of one core shows as a fault. Its runs are listed
in Clamper-DCU specification, section 7.1.

Where the interface leaves the L2's behaviour open, the testbench makes
the choices below.

* A store invalidates every recorded pair of its 64-byte block in the
  other cores. In the ``stores`` and ``random`` runs a store may also
  invalidate the writing core.
* A store's acknowledgment waits until its invalidations have been
  acknowledged.
* The assertion of each reset is checked from the fourth edge after it.
* The L2 takes a store's entry from the request packet.
* The L2 sends at most ``INV_RATE_COUNT`` = 4 invalidations in any
  ``INV_RATE_WINDOW`` = 8 cycles, and fills a return cycle with an
  invalidation only where the rate and its 16 unacknowledged leave
  room. The second phase of the ``request_wait`` run lifts the rate on
  purpose, and the rest of every run is checked against it at the
  return port.
* The crossbar returns a request credit a few cycles after the L2 takes
  the request. In the ``request_wait`` run it returns every request and
  acknowledgment credit in cycle P + 8 of a packet in cycle P, the
  latest that Clamper-DCU interface, section 4, allows, and in the
  ``full`` run it withholds them for 1,500 cycles. In the store streams
  of the ``stores`` run it returns each request credit in cycle P + 3,
  and the L2 acknowledges each store in cycle P + 6. At the interface's
  limits both kinds of credit come back in cycle P + 8, with
  invalidations at the L2's full rate outside the working set
  (Clamper-DCU testbench, section 3.3).
* In one case of the ``races`` run the crossbar returns a fill ahead of
  the acknowledgment of an earlier store of the same core, beyond the
  return order that the interface promises.

The wait of a request is counted from the edge that ends its transfer
cycle on the core port to the cycle in which its packet is on
``xbar_req`` (Clamper-DCU testbench, section 3.2). The ``request_wait``
run fails as soon as one load or store has waited longer than
``REQ_WAIT_MAX`` = 220 cycles, at the rate and beyond it.

1.2 Load legality
-----------------

Every dword keeps the sequence of values it has held in the L2 model,
each with the edge at which the L2 applied it. A value stops being
legal for core c at a kill edge, which is set when the next value is
applied, as listed below.

===========================================================  ================================================
Case                                                         Kill edge of the older value for core c
===========================================================  ================================================
core c's directory holds no record of the line               the apply edge of the new value
core c records the line, or had it removed by an             launch edge of the invalidation naming core c's
invalidation that is not yet in effect                       pair, plus the five-edge bound
core c wrote the new value and still records the line        first edge at which the writing thread's
                                                             ``store_pending`` is seen low after the
                                                             acknowledgment was sent
core c is reset                                              the edge at which core c's ready rises again
===========================================================  ================================================

A load transferred at edge T may return value j when no later value
has a kill edge at or before T for core c, and j is not older than the
thread's own last store to the dword before T.

1.3 Reach
---------

The testbench reaches the design only through its ports. Tag parity
errors and unknown partition outputs therefore cannot be produced, and
they are covered by the ``parity-test`` and ``off-state`` checks of
Clamper-DCU specification, section 7.3. The rows "load miss
victimizing a way that store entries hold" and "invalidation against
an acknowledgment" of the interface's conflict table describe state
that the ports cannot show (section 2.4).

2 Protocol models
=================

2.1 Models
----------

The two Murphi models are run by ``make model`` with Rumur v2025.02.02,
deadlock detection on and four checker threads. Both pass with every
rule in place, including the liveness check. Their sizes and the
figures of the last run are given below.

==============  =========================================================  ==========  ========
Model           Size                                                       States      Time (s)
==============  =========================================================  ==========  ========
``messages``    one partition with 2 threads, one set of 2 ways, 2 lines,  4,855,994   155
                2 SAB entries per thread, a store share of 2, a top queue
                of 1, 1 request credit, 2 invalidations outstanding, up
                to 2 stores per line, and a second core that stores at
                the L2
``pipeline``    3 threads, one set of 2 ways, 2 lines, 2 SAB entries per   1,056,638   233
                thread, a store share of 2, 2 request credits, 1
                invalidation outstanding, each line stored at most once
==============  =========================================================  ==========  ========

The ``messages`` model holds the partition, the crossbar and the L2
directory as exchanged messages, and a message that a state does not
expect is an error. Each lookup, allocation and replay is one step.
The ``pipeline`` model holds P0 to P3, the valid bits, the LMB, the SAB
and the fill queue, and each rule is one ``clk_core`` edge. Both check
ownership, data, order and freedom from deadlock.

2.2 What the models leave out
-----------------------------

The ``messages`` model leaves out the following.

* byte masks, the requested word and the merge buffer, because data is
  a version number per line
* the L1 of the second core, which only stores at the L2
* cycle timing, the ``INV_GUARD`` window, the race between a grant and
  a partition reset, and the register crossing

Returns reach the partition in the step that sends them. No behaviour
is lost, because the partition cannot see the L2 in between and the
crossbar keeps their order. The responder queue and the crossbar's
acknowledgment path are one queue.

The ``pipeline`` model leaves out the following.

* a second store to one line, which keeps the run under five minutes,
  so two stores to one line are covered by the ``messages`` model only
* resets, tag parity errors, the merge buffer and byte masks
* an acknowledgment that writes a way whose valid bit is clear,
  because a fill rewrites both rows before it sets the bit

The L2 and the crossbar may answer in no cycles at all, so every round
trip is shorter than in the design. An invalidation is acknowledged on
the edge that applies it.

2.3 Variants
------------

Each rule below is shown necessary by a variant that sets one constant
of the model to false. ``make -C model variants`` builds them with one
checker thread and no liveness check, and each must fail. The
counterexamples are kept under ``tests/cases``.

===========================  ====================================  =====================================  ==============================================
Variant                      Constant set false                    Counterexample                         Failed check
===========================  ====================================  =====================================  ==============================================
``messages_records``         ``L2_DROPS_OTHER_RECORDS``            ``model_cex_directory_two_ways.txt``   an invalidation must name two ways of one set
``messages_drain``           ``PART_RESET_DRAINS``                 ``model_cex_drain_skipped.txt``        an acknowledgment with no store outstanding
``pipeline_stores``          ``INSTALL_CHECKS_STORES``             ``model_cex_store_p3_at_install.txt``  the L1 holds no data older than the core may
                                                                                                          read
``pipeline_carry``           ``LOAD_CARRIES_LMB_MATCH``            ``model_cex_load_match_dropped.txt``   a line is held in one way only
===========================  ====================================  =====================================  ==============================================

A fifth counterexample, ``model_cex_store_p2_at_install.txt``, came
from a copy of the ``pipeline`` model with the install check limited to
P3. It shows that a store in P2 must also stop the install.

The models also fail when any of the rules below is removed. Each was
checked once by editing a copy and is not kept as a variant.

* the P3 recheck of a store's way
* the P3 recheck of the LMB for a load, including the entry allocated
  the cycle before
* a load matching an allocating LMB entry being sent non-allocating
* a store marking an LMB entry of its line
* an invalidation marking the LMB entries of its set and way
* the P1 compare with the thread's own store entries
* a victim never taken from a way that an LMB entry holds
* the request credit pool restarting in the ``clk_core`` reset exchange
* the L2 sending unacknowledged invalidations again after that reset

The liveness check fails when the L2 stops taking acknowledgments.

2.4 Findings
------------

With all other rules in place, the ``pipeline`` model finds no failure
when SAB entries are left unmarked by invalidations, by victim
allocations or by marked requests, or when an invalidation does not
clear the requests in P1 and P2. These marks are kept as a second
guard, for the reason given in Clamper-DCU specification, section 2.7.

The models settle the L2 choices below, which Clamper-DCU interface
states as rules.

* The L2 removes a directory record when it sends the invalidation that
  names it. Removal on the acknowledgment was not modelled.
* Invalidations that the L2 creates while ``xbar_rtn_ready`` is low are
  sent after it rises, with those that were unacknowledged at the
  reset.
* Invalidation identifiers are distinct among the unacknowledged
  invalidations. The ``messages`` model reuses the lowest free
  identifier, and acknowledgments reach the L2 in invalidation order.
* A thread's store acknowledgments return in the order of its stores,
  and the models treat an acknowledgment for any entry but the oldest
  as an error.

3 Reference model
=================

``model/dcu_model.py`` is a transaction-level model of the behaviour at
the ports, separate from the testbench's own reference model. Its 51
tests under ``tests/model`` cover the conflict table, the resets, the
drain, the packet fields and the request arbiter with its wait bound,
and run with ``make ci-model``. A cycle model of the request port holds
the queues, the arbiter and both credit loops, and the old rule, with
acknowledgments always first, is kept as a case that its bound test
must fail.

The model leaves out fill slot stealing, the one-cycle ready drop and
the merge buffer, and the order between replay
and core access is free. It accepts any legal way that the design
chooses for a miss, and applies tag parity errors to loads only. A
grant that reaches a queue cleared by a partition reset sends nothing
and returns its credit, and the ``INV_GUARD`` window starts in the
cycle the partition leaves reset.

One of its choices differs from the design. It allocates store entries
in rotation rather than lowest free first. Its sizes are the design's,
and the one test that needs eight store entries builds its own model
with ``SAB_DEPTH`` 8.
