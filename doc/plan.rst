.. ======================================================================
.. plan.rst  Specification, floorplan and clocking of Clamper-DCU
.. ======================================================================

==========================
Clamper-DCU specification
==========================

1 Design
========

Clamper-DCU is the data-cache unit of an eight-core, 64-thread server
cluster in ASAP7. Each core has its own partition with an 8 KB four-way
write-through L1 data cache of 16-byte lines and the buffers that track
its misses and stores. Load misses and every store leave through a
per-core queue in the top and one arbiter onto the crossbar request
port. Every packet on the crossbar return port is broadcast to all
eight partitions, which queue their own fills and store
acknowledgments and apply every invalidation.

The partitions sit on VDD_CL, which is switched off-chip to idle the
cluster. The top stays on VDD and clamps every partition output, so
invalidations are still acknowledged while the partitions are off. The
ports, packets and registers are given in Clamper-DCU interface.

1.1 Levels
----------

The design is built as two levels, listed below.

==============  =========  ===========  =================================================================
Level           Supply     Instances    Contents
==============  =========  ===========  =================================================================
``dcu_part``    VDD_CL     8            one core's L1, buffers and invalidation matcher
``dcu_top``     VDD        1            crossbar interface, queues, arbiter, responder, registers, clamps
==============  =========  ===========  =================================================================

``dcu_part`` is hardened once and placed eight times. Both supplies
have the same voltage, and VSS is shared.

1.2 Targets
-----------

The design must meet the targets below.

==========================  ==========================================================================
Item                        Target
==========================  ==========================================================================
``clk_core``                1.111 ns (900 MHz) at SS, 0.63 V, 100 C
``clk_reg``                 10 ns, asynchronous to ``clk_core``
scan shift                  10 ns on both clocks
clock uncertainty           33 ps setup, 8 ps hold, at every corner
modes                       ``func`` and ``shift``
throughput                  one load or store accepted per partition per cycle
invalidation                valid bits cleared and entries marked within five ``clk_core`` edges
partition utilization       52 %
routing layers              partition up to M6, top up to M7, M8 and M9 for power only
SLVT cells                  at most 35 % of the cells of each level
static IR drop              3 % of the supply on each rail at 1.25 times the peak workload's power
bump pitch                  50 um for VDD, VDD_CL and VSS
scan chains                 every chain within one supply and one clock
==========================  ==========================================================================

1.3 Parameters
--------------

The parameters below size the design. The crossbar credits, the
responder queue and the top request queue are given in Clamper-DCU
interface.

======================  =======  ====================================================================
Parameter               Value    Use
======================  =======  ====================================================================
``SAB_DEPTH``           8        store-acknowledgment entries per thread, 4 to 12 (section 8)
``FILLQ_DEPTH``         64       fill-queue entries per partition
``FILLQ_LOAD_SHARE``    8        fill-queue entries kept for load misses
``INV_GUARD``           4        cycles after a partition reset in which ``inv_done`` is forced
``AGE_LIMIT``           64       cycles after enqueue at which a queue head joins the aged class
======================  =======  ====================================================================

2 Function
==========

2.1 Partition units
-------------------

The partition contains the units below, one module per file under the
partition top.

===============  ==========================================================================================
Unit             Function
===============  ==========================================================================================
``part_pipe``    core request capture, SRAM access, tag compare with parity, way select, hit response,
                 miss and store allocation, per-thread ready
``part_valid``   128 x 4 valid bits in flops, read by set, cleared by up to four pairs a cycle, set by
                 fill replay
``part_lmb``     load-miss buffer, one entry per thread, holding the line address, requested word, set,
                 way, install flag and mark
``part_sab``     store-acknowledgment buffer, ``SAB_DEPTH`` entries per thread, each holding the dword
                 address, byte mask, data, hit flag, set, way and mark
``part_inv``     invalidation matcher, four set-and-way pairs against the valid bits, all
                 ``8 + 8 x SAB_DEPTH`` entries and the requests in P1 to P3, in one cycle
``part_fillq``   fill queue, payload in two SRAMs and headers in flops, replayed in arrival order, with a
                 one-row merge buffer
``part_req``     request formatting, reset epoch, credit counters for the top queue and the fill queue
``part_rtn``     return bus capture, classification, and the drop of returns from an earlier epoch
===============  ==========================================================================================

2.2 Top units
-------------

The top contains the units below.

=================  ========================================================================================
Unit               Function
=================  ========================================================================================
``top_rtn``        return port capture (``rtn_s0``) in the east column, one broadcast stage (``rtn_s1``)
                   per column
``top_reqq``       one queue per core of ``REQ_QUEUE_DEPTH`` 130-bit entries, with credit return, placed
                   beside its partition
``top_arb``        crossbar arbiter over the eight queues and the responder, with the crossbar's credits
``top_invresp``    invalidation responder, its acknowledgment queue of ``INV_QUEUE_DEPTH`` entries, and
                   the per-core count of loads and stores at the crossbar
``top_regs``       register port on ``clk_reg``, status, and the crossing that loads the clamp and
                   partition-reset state
``top_clamp``      clamp gates for every output of one partition, eight instances
=================  ========================================================================================

2.3 Memories
------------

Each partition contains the eight SRAM macros below, 64 in the design.
They are the ASAP7 fakeram views, instantiated behind project wrappers.

======================  =====  ======================  ===============
Use                     Count  Macro                   Size (um)
======================  =====  ======================  ===============
data, one per way       4      ``fakeram_256x64``      16.72 x 42.0
tags, two ways per row  2      ``fakeram7_128x64``     16.72 x 21.6
fill-queue payload      2      ``fakeregfile_64x64``   8.36 x 28.0
======================  =====  ======================  ===============

A line is two dwords, so a data SRAM holds the 128 sets of its way in
256 rows. A tag row holds two ways, each a 29-bit tag and its parity
bit. Every data and tag SRAM has one port and no write mask. The fill
queue holds 128 bits per entry across its two 1R1W SRAMs.

The simulation models of the 64x64 register file and the 128x64 SRAM
are written from the Liberty pins, because the PDK's model of the
first has ports unlike its LEF and the second has none.

2.4 Load and store pipeline
---------------------------

The pipeline has four stages, listed below.

=====  ==============================================================================================
Stage  Work
=====  ==============================================================================================
P0     the core request is registered at the partition pins
P1     SRAM addresses are applied from the P0 flops, both tag SRAMs are read, all four data SRAMs are
       read for a load (none for a store), and the valid bits, the thread's own SAB entries and the
       LMB are compared
P2     the SRAM outputs arrive about 218 ps after the clock, tags and parity are checked and a way
       is selected
P3     a hit response is registered, or an LMB or SAB entry is allocated and the request is
       registered toward the top queue
=====  ==============================================================================================

A thread has at most one request in P0 to P3. Its ready
(``req_ready[t]``) is registered, falls when a request of that thread
is accepted and rises as the request leaves P3. One request a cycle is
reached by interleaving threads. Ready also stays low while the
thread's LMB entry is busy or its SAB is full, and ``req_store_ready``
holds back stores only, when the stores' share of the fill queue is
used up.

P1 cannot see the requests ahead of it, so P3 checks again against the
state as updated in the same cycle. A store that hit in P1 allocates as
a miss if its valid bit has dropped since, and every allocation
compares against the LMB, including the entry allocated one cycle
before.

A tag parity error in a valid way of the set invalidates the ways in
error and serves the load as a miss, with ``rsp_error`` on its
response.

2.5 Replay and SRAM slots
-------------------------

Fills and store acknowledgments leave the fill queue in arrival order
and share the SRAM ports with core requests. A core request uses the
SRAMs in P1. A slot is empty when no request is in P1, and a store slot
leaves the data SRAMs free. The replay engine lowers every thread's
ready one cycle ahead to steal a slot when the head of the queue needs
one that traffic does not leave, or when the head has waited too long.

The replay operations use the slots below.

================================  =====================  ==============================================
Operation                         Slots                  SRAM access
================================  =====================  ==============================================
fill, first slot                  stolen or empty        tag row read, first data row written
fill, second slot                 stolen or empty        tag row written with both ways, second data
                                                         row written
acknowledgment, full mask         store or empty         one data row written
acknowledgment, partial mask      two, store or empty    data row read into the merge buffer, then
                                                         written
================================  =====================  ==============================================

A fill reads its tag row first because the row also holds the tag of
the partner way. The fill returns the requested word to its core, and
its LMB entry stays until the edge that closes the second slot, where
the valid bit is set. An acknowledgment writes the L1 only when its
entry hit and is unmarked. The merge buffer holds one data row, so
consecutive partial acknowledgments to one row share a single read.

2.6 Fill queue and credits
--------------------------

The fill queue holds up to 64 fills and acknowledgments. A partition
sends a load or store only when it holds a credit for its top queue and
a reserved fill-queue entry for the return, so the return port never
needs backpressure. Eight entries are kept for the eight LMB entries,
and all stores share the other 56. A load miss therefore never waits
behind stores, and threads share the 56 unevenly. At ``SAB_DEPTH`` = 7
the SAB and LMB fill the queue exactly.

``REQ_QUEUE_DEPTH`` covers the credit loop of the top queue, which is
nine cycles long, so one core alone can send a request every cycle. The
loop is given below, counting from the edge that accepts a request into
P0.

=====  ================================================================
Edge   Event
=====  ================================================================
0      request accepted, one credit taken
3      request registered in P3, toward the top
4      queue and the arbiter's copy written, across up to 650 um
5      grant registered in the east column
6      grant registered beside the queue, head read, ``req_credit`` high
7      credit captured by the partition, head in the crossbar register
8      ready register reflects the credit
9      the next request backed by that credit is accepted
=====  ================================================================

2.7 Coherence and replay rules
------------------------------

The rules below keep the L1 coherent while fills and acknowledgments
wait in the queue. They are the main job of the partition.

* An invalidation clears the valid bits of its pairs and marks every
  LMB and SAB entry with a matching set and way. It also marks the
  requests in P1 to P3 with a matching set and way, so an entry
  allocated in the same or a later cycle is allocated marked.
* A fill keeps its LMB entry until the edge that sets its valid bit and
  reads the entry's mark on that edge. A marked fill returns its data
  to the core and is not installed. An invalidation clear wins over a
  fill's set in the same cycle.
* A fill is also not installed when a store in P1, P2 or P3 addresses
  its line (36-bit line address compare) on the installing edge. The
  data is still returned to the core.
* A marked acknowledgment does not write the L1.
* A load miss clears the victim's valid bit when it allocates, and
  marks the SAB entries that hold the same set and way. It never takes
  a way that an outstanding LMB entry holds. With no such way free it
  is sent as a non-allocating load.
* A load whose line matches an outstanding allocating LMB entry is sent
  as a non-allocating load, so one line never lands in two ways. A
  match found in P1 is carried to P3, so the load stays non-allocating
  even if that entry is freed meanwhile.
* A store whose line matches an outstanding load miss marks that LMB
  entry.
* A load that matches an outstanding store of its own thread is sent to
  the L2 as a non-allocating load, which the per-core queue keeps
  behind the store.
* Each request carries a one-bit reset epoch that its return echoes. A
  partition drops fills and acknowledgments of an earlier epoch.

2.8 Request arbiter
-------------------

Only queue heads compete, so each core's requests stay in order. The
arbiter grants by class first and by age within a class, following
QBNoC: QoS-aware bufferless NoC architecture (section 2.3 and
Algorithm 2) and A low-cost strategy to provide full QoS support in
Advanced Switching networks (section 4). The classes are listed below
from the highest.

=====  ================  ============================================================
Rank   Class             Heads in the class
=====  ================  ============================================================
1      acknowledgment    the responder's invalidation acknowledgments
2      aged              any head enqueued ``AGE_LIMIT`` or more cycles ago
3      load              loads
4      store             stores
=====  ================  ============================================================

Within a class the head with the earliest enqueue time wins.

The queues stand up to 650 um from the crossbar pins, which is about
one cycle of repeated wire at SS, so no cycle holds both a crossing and
the arbitration. The arbiter keeps a copy of each queue's
head classes and enqueue times in the east column, grants there, sends
the grant west in one registered stage, and the granted head crosses
back east on its row bus in another. One queue can be granted on
consecutive cycles, so a single core can send a request every cycle.

The request port uses credits, with separate pools for invalidation
acknowledgments and for loads and stores. The arbiter grants only
against a credit of the right pool, so an acknowledgment never waits
behind a request that the crossbar cannot take, and no skid storage is
needed at the pins.

The responder sees every invalidation at ``rtn_s0``, samples each
partition's ``inv_done`` at the fixed match latency, and queues one
acknowledgment when all eight have applied it.

3 Resets and power sequencing
=============================

Each reset is asynchronous at its pin, passes through a synchronizer in
its own domain and is used synchronously, because no ASAP7 scan flop
has an asynchronous reset. No port accepts a transfer while the logic
behind it is in reset.

3.1 Reset of clk_core
---------------------

``rst_core_n`` clears every valid bit, buffer, queue and credit count,
sets every clamp and holds every partition in reset, which software
releases through the register port. ``xbar_rtn_ready`` is low until the
DCU can take returns, and meanwhile the crossbar performs the reset
exchange of Clamper-DCU interface, section 2.1. It discards this DCU's
requests and returns, resets both credit pools, and has the L2 send
every unacknowledged invalidation again. No state of an earlier request
survives. A register access in progress completes after the reset.

3.2 Reset of clk_reg
--------------------

``rst_reg_n`` resets only the register port's ``clk_reg`` logic. The
clamp and partition-reset state is held in ``clk_core`` flops and is
left unchanged, so traffic goes on. An access in progress is either
completed in full on the ``clk_core`` side or not at all, and its
acknowledge is not given. After the reset the ``clk_reg`` side waits
for the synchronized acknowledge to be low before it takes a new
access.

3.3 Reset of one partition
--------------------------

Writing 1 to bit N of ``PART_RESET`` holds partition N in reset. Its
top queue and the arbiter's copy of that queue are cleared in the same
cycle, and its credits return to their reset values. A grant already
issued that reaches the cleared queue, or finds no head, sends nothing
and returns its crossbar request credit to the arbiter's counter in
that cycle.

The top counts, per core, the loads and stores sent to the crossbar
whose fill or acknowledgment has not yet returned. The partition stays
in reset, even after bit N is cleared, until that count is zero. No
return of an older request can then reach it, and the epoch bit remains
only as a second guard. ``STATUS`` shows both the reset and the count.

While the partition is clamped or in reset, and for ``INV_GUARD``
cycles after it leaves reset, its ``inv_done`` is forced to 1. Four
cycles cover every invalidation that entered ``rtn_s0`` before the
partition could capture it, because the responder samples ``inv_done``
four edges after ``rtn_s0``.

3.4 Power off and on
--------------------

VDD_CL serves all eight partitions, so every partition is turned off
and on together. The cores must be idle, with no request offered and no
load outstanding. Software then turns the rail off in the steps below.

1. Write ``0xff`` to ``CLAMP``.
2. Write ``0xff`` to ``PART_RESET``.
3. Read ``STATUS`` until bits ``[15:8]`` are 0, which shows that no
   load or store of any partition is still at the crossbar.
4. Switch VDD_CL off at its regulator.

Software turns the rail on in the steps below. ``clk_core`` must run
throughout.

1. Switch VDD_CL on and wait until the rail is stable.
2. Read ``STATUS`` once, with ``PART_RESET`` still at ``0xff``. The
   partition reset is synchronous and acts on the newly powered flops
   within a few ``clk_core`` cycles, well inside one register access.
3. Write ``0x00`` to ``CLAMP``.
4. Write ``0x00`` to ``PART_RESET``.

The clamps must open only after the reset has acted, because the flops
come up with unknown values that would otherwise reach the top queues
and the responder. They must open before the reset is released, because
a running partition behind a closed clamp would accept requests whose
ready the core never saw and lose its own responses and requests.

3.5 Off state
-------------

While the partitions are off, every clamp holds its partition's outputs
at the clamp value. Every output is ANDed to 0 except ``inv_done``,
which is ORed to 1, so the responder still acknowledges every
invalidation. The top queues are cleared and no top output or flop is
unknown. The input ``test_mode`` opens every clamp during test.

4 Floorplan
===========

4.1 Partition
-------------

The partition outline follows from the cell estimate and the
utilization target of 52 % (cells and macros over core area). The
first estimate is derived below.

.. code-block:: text

   cells    22,000 cells, about 10,000 flops    ~5,000 um2 after scan and repair
   macros   4 x 702.2 + 2 x 361.2 + 2 x 234.1    ~4,000 um2
   area     (5,000 + 4,000) / 0.52              ~17,300 um2
   outline  square root of 17,300               ~132 x 132 um

The outline is set again from the first synthesis and its placed cell
area. The data and tag SRAMs stand along the west and east edges with
their pins toward the logic, near the core-side pipeline. The
fill-queue SRAMs stand near the return-bus edge. The core and request
pins are on the outer edge, and the return-bus pins on the inner edge.

4.2 Die
-------

The die holds two rows of four partitions, with the south row mirrored
about the x axis (MX). Because the pins are on the outer and inner
edges, the mirrored row keeps the same netlist. Its size follows from
the outline.

.. code-block:: text

   width    10 + 4 x 132 + 3 x 10 + 40      ~610 um   (west strip, channels, east column)
   height   10 + 2 x 132 + 10 + 10          ~295 um   (north strip, central channel, south strip)

The top's regions are listed below.

=============================  ============  ======================================================================
Region                         Width (um)    Contents
=============================  ============  ======================================================================
north and south strips         10            core pins, each partition's top queue and clamps, the row's request bus
central channel                10            return bus and the four ``rtn_s1`` copies
channels between partitions    10            spacing, and north-south top wiring below M7
west strip                     10            clock, reset, scan and register pins, ``top_regs``
east column                    ~40           crossbar pins and flops, ``rtn_s0``, ``top_arb``, ``top_invresp``
=============================  ============  ======================================================================

4.3 Routing tracks
------------------

The top may route only M7 over a partition, and M7 is vertical, so
every east-west top wire lies in a strip or channel. The tracks of a
10 um channel are derived below from the pitches in the ASAP7
technology LEF (``asap7_tech_1x_201209.lef``, in microns at 1x scale).

.. code-block:: text

   M4   pitch 0.048 um   10 / 0.048   208 tracks
   M6   pitch 0.064 um   10 / 0.064   156 tracks
   total                              364 horizontal tracks

The two row request buses (131 wires each with their valid) and the
return bus (146 wires with its valid) need 408 tracks, more than one
channel holds. The return bus therefore runs in the central channel
and each row's request bus in its outer strip, each with room left for
its grants, credits and repeaters.

4.4 Invalidation path
---------------------

An invalidation must clear its valid bits and mark its entries within
five ``clk_core`` edges, counted from the edge that launches it outside
the DCU. The edges are used as listed below.

====  ==================================  ==========================================================================
Edge  Register                            Path before it
====  ==================================  ==========================================================================
1     ``rtn_s0``, east column             pins to flop, 391 ps less uncertainty and derate
2     ``rtn_s1``, one per column          across up to 590 um of the central channel
3     partition capture                   column flop to the two partitions of its column
4     valid bits and marks                the core's pairs against the valid bits, ``8 + 8 x SAB_DEPTH`` entries
                                          and P1 to P3
5     spare                               margin inside the bound
====  ==================================  ==========================================================================

The estimates used below are for SS. A scan flop takes 110 to 135 ps
from clock to output, a BUFx4 stage about 40 ps, and a repeated wire
about 0.55 ns/mm on M6 and 0.8 ns/mm on M4. Edge 2 has the longest wire.

.. code-block:: text

   edge 2 on M6   135 + 590 x 0.55 + 33   ~490 ps of 1,111 ps
   edge 2 on M4   135 + 590 x 0.80 + 33   ~640 ps of 1,111 ps

4.5 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers.
The first and last flop of each port path therefore sit beside its
pins. The time left inside the DCU is given below, after 33 ps of
uncertainty and up to 30 ps of clock skew.

===============  =============  ============  ==================
Port             External (ps)  Inside (ps)   Left (ps)
===============  =============  ============  ==================
crossbar         720            391           328
core             450            661           598
register         4,000          6,000         5,937
===============  =============  ============  ==================

An output path first spends up to 135 ps in its launching flop, which
leaves about 190 ps of wire and buffering at the crossbar outputs and
about 460 ps at the core outputs, where the clamp gate also sits. The
crossbar flops are therefore in the east column at the pins, and the
partition's core flops are at its outer edge.

4.6 Partition boundary
----------------------

Every partition output is driven by a flop and every input goes to a
flop, because each partition output also passes a clamp gate. The
partition is hardened against the external delays below, counted from
the mean clock arrival. Each covers the top's side of the path, with a
clamp gate of about 25 ps on every output, and leaves the partition
the rest of the cycle less 33 ps of uncertainty.

=================================  =============  =================================================  ===========
Ports                              External (ps)  Top side of the path                               Left (ps)
=================================  =============  =================================================  ===========
core inputs                        500            450 ps outside, port buffer, outer strip           578
core outputs                       530            clamp, port buffer, 450 ps outside                 548
``req_valid``, ``req_data``        350            clamp, up to 130 um of strip, queue write          728
``req_credit``                     250            queue flop, one buffer, strip wire                 828
``rtn_valid``, ``rtn_data``        300            ``rtn_s1`` flop, one buffer, 70 um of M4           778
``inv_done``                       450            clamp, up to 590 um to the responder               628
``rst_n``, ``core_id``, scan       550            up to 600 um from the west side                    528
=================================  =============  =================================================  ===========

4.7 Power grid and IR drop
--------------------------

Each partition has its own grid on M1, M2, M5 and M6, with supply pins
on M6. The top's grid uses M8 and M9, where VDD and VDD_CL straps
alternate between VSS straps, so each of the two supplies has half the
straps of a single-supply grid. It reaches the partition supply pins
through M7 vias.

VDD, VDD_CL and VSS bumps lie on a 50 um array, which on a die of about
610 x 295 um holds 12 x 6 sites. The sites are assigned to the rails by
their current and are given to the IR analysis as sources on the M9
straps. The limit is shared between the levels below. Static drop is
linear in current, and the drops of the two levels add.

.. code-block:: text

   limit at 1.25 x P      3.0 %
   limit at P             3.0 / 1.25 = 2.4 %
   partition grid         0.8 %
   top grid               1.6 %

The power P is that of the peak workload, with all 64 threads missing
and a fill or an invalidation on every return cycle. Each SRAM counts
1.0 mW and each 1R1W SRAM 0.8 mW.

4.8 Scan
--------

Scan is inserted in both levels, with the chains below. No chain
crosses a supply or a clock, and the clock gates take ``scan_en`` at
their test input. In ``shift`` both clocks run at 10 ns and
``test_mode`` is held high, which opens the clamps so that the
partition chains reach the top pins.

===============  =========  ==========  ========================================================
Level            Chains     Clock       Ports (partition N)
===============  =========  ==========  ========================================================
``dcu_part``     4 each     clk_core    ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
``dcu_top``      2          clk_core    ``scan_in[33:32]``, ``scan_out[33:32]``
``dcu_top``      1          clk_reg     ``scan_in[34]``, ``scan_out[34]``
===============  =========  ==========  ========================================================

5 Clocking
==========

5.1 clk_core
------------

Each partition has its own ``clk_core`` tree, built when it is
hardened. The top's tree drives the eight partition clock pins and the
top's own flops, and it balances the top flops against each
partition's internal insertion delay. Every register on a port path or
a partition-boundary path must see its clock within 30 ps of the mean
arrival. Multicycle and false paths inside one clock are not used.

5.2 clk_reg and the register crossing
-------------------------------------

``clk_reg`` clocks only the register port logic in the west strip. An
access crosses into ``clk_core`` by a four-phase level handshake. The
``clk_reg`` side holds the address, data and direction and raises a
request level, which the ``clk_core`` side sees through a two-stage
synchronizer. That side performs the access and raises an acknowledge
level, which returns through a second two-stage synchronizer, and both
levels then fall in the same way. The held bits are stable whenever the
synchronized request is high, so they need no synchronizer. They are
constrained with a maximum delay of one ``clk_core`` period.

6 Power intent
==============

The power intent is described in UPF with the two domains below.

===========  ============  ===================================================
Domain       Supplies      Contents
===========  ============  ===================================================
PD_TOP       VDD, VSS      ``dcu_top`` with its clamps, always on
PD_CL        VDD_CL, VSS   the eight ``dcu_part`` instances, switched off-chip
===========  ============  ===================================================

There is no on-chip switch. The clamps are written as isolation on
PD_CL's outputs, with clamp value 0 (1 for ``inv_done``), the enable
from the ``CLAMP`` flops in PD_TOP, and location in the parent. The
ASAP7 library has no isolation cells, so the strategy is implemented by
the ordinary gates of ``top_clamp`` in the RTL, and no cell is inserted
for it. The clamp enables and every top flop are on VDD.

7 Verification
==============

7.1 Testbench
-------------

The self-checking testbench drives the top with eight cores and models
the crossbar and an L2 that keeps each core's directory by set and way.
The partitions are tested where they stand in the top. The testbench
is written from this specification and Clamper-DCU interface, not from
the RTL. Assertions hold the five-cycle invalidation bound in
every run. Its runs are listed below.

==============  ==========================================================================================
Run             Content
==============  ==========================================================================================
``throughput``  every core offers a load every cycle, all hitting, while every return cycle carries an
                invalidation outside the working set. It prints ``FIGURE accepts_per_cycle_pct``,
                which must be 100.
``workload``    the peak workload of section 4.7, which gives the activity for power and IR
``stores``      stores and acknowledgments, one core storing every cycle, and sustained 32-bit stores to
                consecutive addresses with their acceptance rate
``races``       invalidations, fills, stores and misses meeting on one set and way at every spacing that
                section 2.7 makes matter, tag parity errors, and every model counterexample
``full``        full SAB, LMB, fill-queue share and top queue, and request credits withheld while
                invalidations continue
``reset_core``  ``rst_core_n`` in mid-traffic with the crossbar reset exchange
``reset_reg``   ``rst_reg_n`` in mid-traffic and during a register access, with no request lost
``reset_part``  ``PART_RESET`` in mid-traffic with the drain, a grant in flight and invalidations across
                the release
``power``       the power-off and power-on sequence of section 3.4, with invalidations acknowledged
                while off
``random``      mixed random traffic on all ports, checked against the reference model
==============  ==========================================================================================

Every reset run ends with an access on each port in the first cycle
after the reset ends.

7.2 Protocol models
-------------------

The coherence and replay rules of section 2.7 are model-checked in
Murphi before the partition RTL is written. The ``messages`` model
holds the partition, the L2 directory and the crossbar as exchanged
messages, and a message that a state does not expect is an error. The
``pipeline`` model holds P0 to P3, the valid bits, LMB, SAB and fill
queue cycle by cycle, with only the stalls and bypasses stated here.
Both run at the smallest size at which requests collide and check
ownership, data, order and freedom from deadlock. Every counterexample
becomes a case of the ``races`` run.

7.3 Reference model
-------------------

A Python reference model of the partitions and the L2 predicts every
load response, every request packet and every acknowledgment from the
accepted requests and the returns. The testbench compares against it in
every run.

7.4 Project checks
------------------

The checks below are outside the sign-off command and are run by the
project's own scripts.

=====================  ==========================================================================================
Check                  Pass condition
=====================  ==========================================================================================
scan shift             a pattern shifted through each of the 35 chains comes out unchanged
four-state reset       no control output is unknown after reset
off state              with every partition output of the top netlist unknown, no top output or flop is
                       unknown and every invalidation is acknowledged
flat timing            the top with the eight partitions' netlists and parasitics meets the clock and port
                       targets
floorplan and scan     utilization, channels, pin sides, mirroring, macro orientation, routing layers and
                       chains as in section 4
SLVT share             at most 35 % of the cells of each level
IR maps                a map of each rail, within the limits of section 4.7
=====================  ==========================================================================================

8 Size
======

The estimate is 22,000 cells per partition, about 10,000 of them
flops, and 15,000 in the top, 191,000 in all. ``SAB_DEPTH`` moves the
partition most. One step of one entry per thread adds eight entries of
about 120 bits with their read mux and compares, about 1,900 cells. The listed contents come to about 25,000
cells at a depth of 8, so the count may well come nearest 22,000 at 6
or 7. The depth is set within 4 to 12 after the first synthesis of the
partition, to the value whose count is nearest 22,000.
