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

In release 1.1 the writer's kill edge is one edge earlier, because a
load transferred in the last cycle in which ``store_pending`` is high is
looked up after the merge.

1.3 Reach
---------

The testbench reaches the design only through its ports. Tag parity
errors and unknown partition outputs therefore cannot be produced, and
they are covered by the ``parity-test`` and ``off-state`` checks of
Clamper-DCU specification, section 7.3. The rows "load miss
victimizing a way that store entries hold" and "invalidation against
an acknowledgment" of the interface's conflict table describe state
that the ports cannot show (section 2.4).

1.4 Release 1.1
---------------

The plusarg ``+release=1.0`` or ``+release=1.1`` selects the release
whose rules the checks apply, and 1.0 is taken when it is absent. The
1.1 sign-off configurations of both levels add ``+release=1.1`` to all
12 runs. Release 1.2 changes no function, and ``+release=1.2`` takes
the rules of 1.1. The width of the top's scan ports comes from the
define ``DCU_SCAN_CHAINS``, 35 by default and 41 for release 1.2. A run
of release 1.0 makes the same steps and random draws as before the
plusarg was added. Apart from the kill edge of section 1.2, release 1.1
changes the checks below (Clamper-DCU testbench, section 3.4).

===============================  ===================================================================
Check                            Rule in release 1.1
===============================  ===================================================================
acknowledgment slots             a 32-bit acknowledgment after a refill of its row replays as fast as
                                 a full-mask one, as it already does after a full-mask store
SAB depth                        a thread holds exactly ``SAB_DEPTH`` = 5 stores in the ``races``
                                 and ``full`` runs, where 1.0 accepts 4 to 12
store streams                    each store is acknowledged less than 8 x ``SAB_DEPTH`` = 40 cycles
                                 after its acceptance, 80 at the interface's limits, and
                                 ``req_store_ready`` never falls
===============================  ===================================================================

Release 1.1 also runs the cases below, whose steps are given in
Clamper-DCU testbench, section 3.5.

============  ============  =====================================================================
Case          Run           Check
============  ============  =====================================================================
merge         ``sweep``     Thread 0 stores to a resident dword while threads 1 to 7 load it on
                            every cycle. Every load hits, ``store_pending`` falls as many
                            cycles after the acknowledgment's return as on an idle core, and a
                            load in the last cycle in which it is high returns the stored
                            bytes.
installer     ``races``     A thread stores to a line that its own miss installed, so its
                            load-miss entry names the row's set and way. Every load after the
                            merge returns the stored bytes.
row drop      ``races``     A partial row stays in the buffer under loads while the L2 evicts
                            its line, and a miss on another line of the set installs in the
                            same way. Every thread then reads the new line's value in the
                            stored dword, so a row kept across slot A shows
                            (``race_install_over_row``, which fails with the drop removed by
                            ``combine_install_keeps_row.py``).
eviction      ``races``     Each core builds 16 partial rows with the acknowledgments held. The
                            8 beyond ``COMBINE_ROWS`` each wait for an eviction that steals
                            exactly two cycles, and the rows left are drained under loads with
                            no cycle in which every ready is low.
reset         ``resets``    A partition reset with merged rows not yet written, after which
                            every load returns the L2's value.
sentinel      ``races``     A line that no other case uses keeps its value through the run, so
                            a row written to the wrong place shows.
============  ============  =====================================================================

Both releases run the R9 sequence (``race_own_load_fill``) and the R10
sequence (``race_ack_pair``) of the ``races`` run, its loads of a
stored dword offered as soon as ``store_pending`` falls, and the four
store-rate phases of the ``stores`` run (Clamper-DCU testbench, section
3.3).

1.5 Results of release 1.1
--------------------------

With ``+release=1.1`` all 12 runs pass at both levels, in 23.7 s and
23.6 s of simulation. On the 1.0 RTL with the 1.0 rules, the ``stores``
run fails by design, because its 32-bit stream is accepted on 50.00 %
of cycles against a floor of 99 %, and the other eleven runs pass. The
figures of the store streams and of the SAB depth are compared below.

===================================  ===========  ===========
Figure                               Release 1.1  Release 1.0
===================================  ===========  ===========
``stream_store_accepts_pct``         100          50
``stream_full_store_accepts_pct``    100          100
``scattered_store_accepts_pct``      50           50
``limit_store_accepts_pct``          50           50
``sab_entries_max``                  5            6
===================================  ===========  ===========

Coverage and mutants of release 1.1 are listed below. The partition's
figures come from the sign-off run of the ECO partition, and the top's
from a run of the bench and mutant checks on the top's 1.1
configuration.

===========  ========  ========  ==============  ======================
Level        Lines     Branches  Mutants killed  Control mutants killed
===========  ========  ========  ==============  ======================
partition    100 %     100 %     100 % of 30     90 % of 20
top          99.79 %   99.71 %   90 %            100 %
===========  ========  ========  ==============  ======================

The surviving mutants are argued in Clamper-DCU testbench, section 4.

2 Protocol models
=================

2.1 Models
----------

The Murphi models are run by ``make model`` with Rumur v2025.02.02,
deadlock detection on and four checker threads. The ``pipeline`` model
is built twice, as release 1.1 and, with ``COMBINING`` false, as
release 1.0 (``pipeline_release10``). All three pass with every rule in
place, and each includes the liveness check. Their sizes and the
figures of the last run are given below.

========================  ====================================================  ==========  ========
Model                     Size                                                  States      Time (s)
========================  ====================================================  ==========  ========
``messages``              one partition with 2 threads, one set of 2 ways, 2    6,377,296   157
                          lines, 2 SAB entries per thread, a store share of 2,
                          a top queue of 1, 1 request credit, 2 invalidations
                          outstanding, up to 2 stores per line, and a second
                          core that stores at the L2
``pipeline``              2 threads, one set of 2 ways, 2 lines of one dword    953,559     320
                          in two halves, 2 SAB entries per thread, a store
                          share of 2, 2 request credits, 1 invalidation
                          outstanding, one combining row, 2 stores in all
                          from both cores, and a second core that stores
                          whole dwords at the L2
``pipeline_release10``    as ``pipeline``, with each acknowledgment written     751,803     226
                          in its own slot as in release 1.0
========================  ====================================================  ==========  ========

The ``messages`` model holds the partition, the crossbar and the L2
directory as exchanged messages, and a message that a state does not
expect is an error. Each lookup, allocation and replay is one step. A
load or store lookup can meet a tag parity error, which drops the way
in error without telling the L2, and such a load is sent
non-allocating. The ``pipeline`` model holds P0 to P3, the valid bits,
the LMB, the SAB and the fill queue, and each rule is one ``clk_core``
edge. In release 1.1 it also holds the combining buffer with data
values, and covers merges, row writes with a merge in the write cycle,
eviction, idle drain, the load overlay and the drops at slot A. A
non-installing fill over live rows can be reached. Both models check
ownership, data, order and freedom from deadlock.

Three-thread runs of the 1.1 ``pipeline`` model passed 7.0 million
states without error but were stopped unfinished after 11 minutes. The
1.0 behaviour was last checked at three threads (1,056,638 states) by
the ``pipeline`` model as it stood before the combining buffer was
added.

2.2 What the models leave out
-----------------------------

The ``messages`` model leaves out the following.

* byte masks, the requested word, the merge buffer and the combining
  buffer, because data is a version number per line
* the L1 of the second core, which only stores at the L2
* cycle timing, the ``INV_GUARD`` window, the race between a grant and
  a partition reset, and the register crossing

Returns reach the partition in the step that sends them. No behaviour
is lost, because the partition cannot see the L2 in between and the
crossbar keeps their order. The responder queue and the crossbar's
acknowledgment path are one queue.

The ``pipeline`` model leaves out the following.

* more than two stores in all, from both cores, which bounds the run
* more than one combining row and more than one dword a line, and byte
  masks finer than the two halves of a row
* resets and tag parity errors
* in the 1.0 form, the one-row merge buffer, the read of a partial row
  and an acknowledgment that writes a way whose valid bit is clear,
  because a fill rewrites both rows before it sets the bit

The L2 and the crossbar may answer in no cycles at all, so every round
trip is shorter than in the design. An invalidation is acknowledged on
the edge that applies it.

2.3 Variants
------------

Each rule below is shown necessary by a variant that sets one constant
of the model to false. ``make -C model variants`` builds them with one
checker thread and no liveness check, and each must fail. All eight
failed in the last run. The counterexamples are kept under
``tests/cases``.

==========================  ================================  ================================================  ================================
Variant                     Constant set false                Counterexample                                    Failed check
==========================  ================================  ================================================  ================================
``messages_records``        ``L2_DROPS_OTHER_RECORDS``        ``model_cex_directory_two_ways.txt``              an invalidation must name two
                                                                                                                ways of one set
``messages_drain``          ``PART_RESET_DRAINS``             ``model_cex_drain_skipped.txt``                   an acknowledgment with no store
                                                                                                                outstanding
``pipeline_stores``         ``INSTALL_CHECKS_STORES``         ``model_cex_store_p3_at_install.txt``             the L1 holds no data older than
                                                                                                                the core may read
``pipeline_carry``          ``LOAD_CARRIES_LMB_MATCH``        ``model_cex_load_match_dropped.txt``              a line is held in one way only
``pipeline_keep_rows``      ``NON_INSTALLING_KEEPS_ROWS``     ``model_cex_non_installing_fill_drops_row.txt``   the L1 holds no data older than
                                                                                                                the core may read
``pipeline_row_stays``      ``MERGED_ROW_STAYS``              ``model_cex_merge_in_write_cycle.txt``            the L1 holds no data older than
                                                                                                                the core may read
``pipeline_drop_rows``      ``INSTALL_DROPS_ROWS``            ``model_cex_install_keeps_rows.txt``              the L1 holds only values that
                                                                                                                the L2 has held
``pipeline_drop_evicting``  ``INSTALL_DROPS_EVICTING_ROW``    ``model_cex_evicting_row_kept.txt``               the L1 holds only values that
                                                                                                                the L2 has held
==========================  ================================  ================================================  ================================

The counterexample of ``messages_records`` was recorded while the
model still sent a load that meets a tag parity error as installing.
The variant still fails, now through a partition reset that empties
the fill queue of an installing fill, after which the line is installed
in the other way and the L2 keeps both records.

The last four are the rules of release 1.1. In ``pipeline_keep_rows``
every fill drops rows, in ``pipeline_row_stays`` a row that takes a
merge in its write cycle is freed, in ``pipeline_drop_rows`` an
installing fill keeps the rows of its way, and in
``pipeline_drop_evicting`` it keeps the row in mid-eviction. The
counterexamples of ``pipeline_stores`` and ``pipeline_carry`` were
recorded with the earlier three-thread model, and both variants still
fail with the present one.

Another counterexample, ``model_cex_store_p2_at_install.txt``, came
from a copy of the ``pipeline`` model with the install check limited to
P3. It shows that a store in P2 must also stop the install.

The models also fail when any of the rules below is removed. Each was
checked once by editing a copy of the earlier three-thread model, and
none is kept as a variant.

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
These runs were made with the earlier three-thread model.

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
the ports, separate from the testbench's own reference model. It takes
the number of combining rows, where 0 gives release 1.0 with its
one-row merge buffer, and counts the SRAM slots that each kind of
acknowledgment takes. Its 113 tests under ``tests/model`` run with
``make ci-model`` and pass. The 51 tests of release 1.0 are kept, 35 of
them run under both releases, and 21 tests cover the combining buffer
and one core's store rate at the request port. Two more, under both
releases, send a load that meets a tag parity error as a non-installing
miss, and two measure the acknowledgment credit loop of Clamper-DCU
interface, section 4. Credits back in cycle P + 3 carry an
acknowledgment on every cycle, and credits back in cycle P + 8 carry 8
in every 13 cycles (61.5 %). The tests cover the conflict table, the
resets, the drain, the packet fields, the request arbiter with its wait
bound, and the merges, row writes, evictions, drain and drops of the
buffer. A cycle model of the request port holds the queues, the arbiter
and both credit loops, and the old rule, with acknowledgments always
first, is kept as a case that its bound test must fail. Each of the
three drop and row-write rules of release 1.1 can be turned off, and
the tests of R9, R10 and the installing fill's drop must then see stale
data.

The model gives 0.5 slots per acknowledgment for the 32-bit stream in
release 1.1 against 2.0 in release 1.0, and 50 % store acceptance at the
interface's limits. It leaves out fill slot stealing and the one-cycle
ready drop, and the order between replay and core access is free. It
accepts any legal way that the design chooses for a miss, and applies
tag parity errors to loads only. It keeps the partition reset of
release 1.2, in which a grant that reaches a queue cleared by the reset
sends nothing and returns its credit. The RTL of release 1.2.1 clears
no queue on a partition reset. The ``INV_GUARD`` window starts in the
cycle the partition leaves reset.

One of its choices differs from the design. It allocates store entries
in rotation rather than lowest free first. Its sizes are the design's,
and the one test that needs eight store entries builds its own model
with ``SAB_DEPTH`` 8.

4 Continuous integration
========================

``make ci`` is the test command. Its targets are listed below.

==============  ==========================================================================
Target          Content
==============  ==========================================================================
``ci-bench``    the sign-off command's lock, design, bench, mutant and coverage checks on
                the released configurations, ``signoff/dcu_part_r12.toml`` (the release
                1.2 partition) and ``signoff/dcu_top_r121.toml`` (the release 1.2.1 top),
                on the RTL that make patches for them; then ``make r121-reg-handshake``,
                the top bench's ``workload`` run on the 1.2.1 RTL, which must pass, and
                on a spoiled copy whose DONE state lowers ``reg_ack`` while ``reg_req``
                is high, which must fail with the handshake message alone
``ci-flow``     the release 1.0 partition through placement, with its checks
``equiv-part``  the proof of the placed 1.0 partition netlist against its RTL
``ci-eco``      the ECO partition from the release 1.0 routed partition through placement,
                with the same checks and proof, against the specification's budgets
``ci-early``    the early sign-off of the released configurations, with their constraints:
                the partition's on the placed ECO partition of ``ci-eco``, and the top's on
                its netlist synthesized from the release 1.2.1 RTL
``ci-model``    the reference model's tests
``ci-atpg``     the stuck-at ATPG's unit tests and the small cases of its proofs
==============  ==========================================================================

A run of ``.ci/run`` in a fresh clone at commit c72d84f, with an empty
``HOME`` and nothing else running on the machine, took 12 minutes
48 seconds and passed, against the 20 minutes aimed at; its top
mutants took 433 s and the partition's 136 s. At commit 9e1a945, also
alone on the machine after its first minute, it had taken 30 minutes
43 seconds. Where the rest of the time goes was not measured. The bench, the mutants and
coverage no longer run on release 1.0 in CI,
because its ``stores`` run fails by design. The protocol models and
their variants run outside CI.

5 Open points
=============

The points below are known and not yet closed.

* The 1.1 ``pipeline`` model finishes at two threads only (section
  2.1).
