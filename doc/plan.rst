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
store stream (1.1)          at least 99 % of 32-bit stores accepted, eight threads each storing to
                            consecutive addresses of resident lines, a store offered every cycle
full-mask stream (1.1)      at least 99 % of full-mask stores accepted in the same stream
scattered stores (1.1)      32-bit stores to resident lines, each to another row, accepted at least
                            as often as in release 1.0
invalidation                valid bits cleared and entries marked within five ``clk_core`` edges
partition utilization       52 %
routing layers              partition up to M6, top up to M7, M8 and M9 for power only
SLVT cells                  at most 35 % of the cells of each level
static IR drop              3 % of the supply on each rail at 1.25 times the peak workload's power
bump pitch                  50 um for VDD, VDD_CL and VSS
scan chains                 every chain within one supply and one clock
top chain length (1.2)      no top chain longer than the longest partition chain (1,884 flops in 1.1)
spare cells (1.2)           every standard-cell site within 25 um (partition) or 50 um (top) of a
                            spare cluster
partition utilization       51 to 53 % of the frozen core, spare cells counted
(1.2)
==========================  ==========================================================================

The store rates are targets of release 1.1 and hold under the
conditions of section 9.5. Release 1.2 keeps every target of release
1.1 and adds the last three rows (section 10).

1.3 Parameters
--------------

The parameters below size the design in each release. The crossbar
credits, the responder queue and the top request queue are given in
Clamper-DCU interface.

======================  =====  =====  ================================================================
Parameter               1.0    1.1    Use
======================  =====  =====  ================================================================
``SAB_DEPTH``           6      5      store-acknowledgment entries per thread, 4 to 12 (section 8)
``COMBINE_ROWS``        none   8      rows of the store-combining buffer (section 9)
``FILLQ_DEPTH``         64     64     fill-queue entries per partition
``FILLQ_LOAD_SHARE``    8      8      fill-queue entries kept for load misses
``INV_GUARD``           4      4      cycles after a partition reset in which ``inv_done`` is forced
``AGE_LIMIT``           64     64     cycles after enqueue at which a queue head joins the aged class
======================  =====  =====  ================================================================

1.4 Releases
------------

Release 1.0 is the signed-off design. Release 1.1 adds store combining
to the partition (section 9) and lowers ``SAB_DEPTH`` to 5 to pay for
it. A statement that names no release holds for both.

Release 1.1 is made as an ECO of the signed-off 1.0 partition inside
its frozen outline. The die, the core area, the pins, the macro places
and the power grid of ``dcu_part`` are kept, so the top keeps its
floorplan and takes the new partition views. The 1.0 RTL and scripts
stay as they are and still build release 1.0. The RTL change is a
patch applied to a copy, and an ECO stage on the routed 1.0 partition
database brings in the changed logic, places it, connects its flops to
the clock tree, repairs timing and reroutes. The top gets an ECO stage
of its own only where the boundary needs one. Each level's ECO has its
own sign-off configuration with the same limits, a table of what is
frozen (outline and pins at the partition, logic, outline and pins at
the top) and its own store-rate target.

Release 1.2 prepares the base layers for tapeout and changes no
function (section 10). Both levels get spare-cell clusters, and the
top's two ``clk_core`` chains are cut into eight, which adds six
``scan_in`` and six ``scan_out`` bits. Its only RTL change widens the
top's scan ports, as a second patch applied after the store-combining
one. Both levels start from their routed 1.1 databases: placed cells
keep their places, and only new cells and the nets they touch are
placed and routed.

Release 1.2.1 mends the top's register and power sequences (sections
3.1, 3.3, 3.4 and 5.2), as a third patch applied after those of release
1.2. The partition is that of release 1.2. The top is placed and routed
again from the mended RTL inside the outline, pins, grid and bumps of
release 1.2, by the top's own flow followed by the release 1.2 stage.

Release 1.3 adds the stuck-at test of the 1.2 layouts at both levels
(section 11): pattern sets for the flat top and the partition, made by
the project's own ATPG and checked against the routed netlists. It
changes no RTL and no layout.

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
                 miss and store allocation, per-thread ready, and in 1.1 the load's compare with the
                 combining buffer and its byte overlay
``part_valid``   128 x 4 valid bits in flops, read by set, cleared by up to four pairs a cycle, set by
                 fill replay
``part_lmb``     load-miss buffer, one entry per thread, holding the line address, requested word, set,
                 way, install flag and mark
``part_sab``     store-acknowledgment buffer, ``SAB_DEPTH`` entries per thread, each holding the dword
                 address, byte mask, data, hit flag, set, way and mark
``part_inv``     invalidation matcher, four set-and-way pairs against the valid bits, all
                 ``8 + 8 x SAB_DEPTH`` entries (56 in 1.0, 48 in 1.1) and the requests in P1 to P3, in
                 one cycle
``part_fillq``   fill queue, payload in two SRAMs and headers in flops, replayed in arrival order, with a
                 one-row merge buffer in 1.0 and the combining buffer of section 9 in 1.1
``part_req``     request formatting, credit counters for the top queue and the fill queue
``part_rtn``     return bus capture, classification, and the drop of fills and acknowledgments with epoch 1
===============  ==========================================================================================

2.2 Top units
-------------

The top contains the units below.

=================  ========================================================================================
Unit               Function
=================  ========================================================================================
``top_rtn``        return port capture (``rtn_s0``) in the east column, one broadcast stage (``rtn_s1``)
                   per column
``top_reqq``       one queue per core of ``REQ_QUEUE_DEPTH`` entries with credit return, the granted-head
                   register and one stage of the row request bus, placed beside its partition
``top_arb``        crossbar arbiter with the age-order matrix, the crossbar's credits and the request
                   output register
``top_arb_copy``   the arbiter's copy of one queue, holding the class and enqueue time of each entry
``top_invresp``    invalidation responder and its acknowledgment queue of ``INV_QUEUE_DEPTH`` entries
``top_drain``      per-core count of loads and stores at the crossbar, and the partition resets it holds
``top_regs``       register port on ``clk_reg``, its crossing into ``clk_core``, ``CLAMP``,
                   ``PART_RESET`` and ``STATUS``
``top_clamp``      clamp gates for every output of one partition, eight instances
=================  ========================================================================================

A queue entry holds 118 bits. Bit 129, the core field and bits
``[71:64]`` are the same in every load and store of one core, so they
are not stored, and the head is sent with them rebuilt as 0 and the
core number.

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
       LMB are compared, in 1.1 also a load's row number with the combining buffer
P2     the SRAM outputs arrive about 218 ps after the clock, tags and parity are checked and a way
       is selected, and in 1.1 a matching row's bytes are laid over the data (section 9.4)
P3     a hit response is registered, or an LMB or SAB entry is allocated and the request is
       registered toward the top queue
=====  ==============================================================================================

A thread has at most one request in P0 to P3. Its ready
(``req_ready[t]``) is registered. It falls when a request of that
thread is accepted and rises on the edge at which the request leaves
P3. One request a cycle is reached by interleaving threads. Ready also
stays low while the thread's LMB entry is busy, while its SAB is full
and while the partition holds too few top-queue credits, and
``req_store_ready`` holds back stores only, when the stores' share of
the fill queue is used up.

P1 cannot see the requests ahead of it, so P3 checks again against the
state as updated in the same cycle. A store that hit in P1 allocates as
a miss if its way has been cleared since, and every allocation compares
against the LMB, including the entry allocated one cycle before.

An allocating load takes the lowest empty way that no LMB entry holds.
With no such way, a round-robin pointer picks among the ways that no
LMB entry holds, and with none of those the load is sent as a
non-allocating load.

A tag parity error in a valid way of the set invalidates the ways in
error and marks the SAB entries that hold them. The L2 is not told. The
two kinds of request then continue as listed below.

=====  ========================================================================================
Kind   Outcome of a tag parity error
=====  ========================================================================================
load   sent to the L2 as a non-allocating miss, and its response has ``rsp_error`` set
store  the ways in error do not count as hits, so the store hits only an error-free way with a
       matching tag and otherwise allocates as a miss
=====  ========================================================================================

P3 formats the request packet. A non-installing load carries way 0, a
store takes the lowest free SAB entry of its thread, and bits 129, 121
and ``[71:64]`` are always 0. The partition never reads the
invalidation identifier or ``rtn_data[131:128]``.

2.5 Replay and SRAM slots
-------------------------

Fills and store acknowledgments leave the fill queue in arrival order
and share the SRAM ports with core requests. A core request uses the
SRAMs in P1. A slot is empty when no request is in P1, and a store slot
leaves the data SRAMs free. When the head of the queue needs a slot
that traffic does not leave, every thread's ready falls for one cycle,
one cycle ahead, which empties the slot. An installing fill steals in
the same way for its second slot while it takes the first.

In release 1.0 the replay operations use the slots below.

======================================  ====================  ===================================================
Operation                               Slot                  Work
======================================  ====================  ===================================================
installing fill, slot A                 empty                 requested word returned to the core, tag pair row
                                                              read, first data row written
installing fill, slot B                 any later empty slot  tag pair row written with both ways, second data
                                                              row written, fill closed
non-installing fill                     one empty             requested word returned to the core
acknowledgment, full mask or merge      one, empty or store   one data row written
buffer hit
acknowledgment, partial mask            two, empty or store   data row read, then merged and written in the next
                                                              free slot
acknowledgment of a miss or a marked    none                  entry freed
entry
======================================  ====================  ===================================================

A fill reads its tag pair row first because the row also holds the tag
of the partner way. Its LMB entry stays until the edge that closes slot
B, where the valid bit is set unless the rules of section 2.7 forbid
it.

An acknowledgment copies its SAB entry's hit, way and mark when it
reaches the head of the queue. A mark that lands after that does not
stop its write. This is safe because a cleared way is rewritten in full
by its next fill before its valid bit is set again.

The merge buffer holds one data row with its way and row number. Every
acknowledgment write updates it, and every fill row write and every
reset empties it. Consecutive partial acknowledgments to one row
therefore share a single read.

Release 1.1 replaces the merge buffer with the combining buffer of
section 9, and an acknowledgment no longer writes the data SRAMs
itself. The fill rows of the table above stand, and slot A also drops
rows of the buffer (section 2.7). The other operations of release 1.1
use the slots below.

==========================================  ============================  ===========================================
Operation                                   Slot                          Work
==========================================  ============================  ===========================================
acknowledgment of a hit, unmarked entry     none                          bytes merged into the row of its way and
                                                                          row number, or into a free row, entry freed
acknowledgment of a miss or a marked entry  none                          entry freed
full-row write                              one, empty or store           row written, then freed
eviction of a full row                      one, empty or store           row written, then freed
eviction of a partial row                   two, empty or store           row read and filled with the SRAM bytes
                                                                          outside its mask, then written as a full
                                                                          row and freed
drain of a partial row                      one empty, fill queue empty   row read and filled in the same way, then
                                                                          written as a full row
==========================================  ============================  ===========================================

Slots go first to the needs of the head of the queue, then to full-row
writes, oldest row first, and last to drains. The head's needs are the
slots of a fill and those of an eviction that the head's acknowledgment
waits for, and the head takes them as in release 1.0, stealing where
traffic does not leave them. Full-row writes and drains use only the
slots that traffic and the head leave, and never lower ready.

2.6 Fill queue and credits
--------------------------

The fill queue holds up to 64 fills and acknowledgments. A partition
sends a load or store only when it holds a credit for its top queue and
a reserved fill-queue entry for the return, so the return port never
needs backpressure. Eight entries are kept for the eight LMB entries,
and all stores share the other 56. A load miss therefore never waits
behind stores, and threads share the 56 unevenly. A store takes its
share entry when it is accepted into P0, so stores in P0 to P3 count
against the share together with the SAB entries held.

In release 1.0, at ``SAB_DEPTH`` = 6, the stores can hold at most 48
entries, fewer than the share, so ``req_store_ready`` never falls. In
release 1.1, at a depth of 5, they hold at most 40 against the share of
56, and it never falls either. An acknowledgment of 1.1 leaves the
queue and frees its SAB entry at its merge, so the count is the same as
in 1.0. The share limit first takes effect at a depth of 8. At a depth
of 7 the SAB and LMB fill the queue exactly.

``REQ_QUEUE_DEPTH`` = 9 covers the credit loop of the top queue, which
is nine cycles long, so one core alone can send a request every cycle.
A ``req_credit`` pulse is counted in the cycle after it arrives. The
loop is given below, counting from the edge that accepts a request into
P0.

=====  ========================================================================================
Edge   Event
=====  ========================================================================================
0      request accepted, one credit taken
3      request registered in P3, toward the top
4      queue and the arbiter's copy written, across up to 650 um
5      grant registered in the east column
6      granted head registered beside the queue, ``req_credit`` high
7      credit captured by the partition, head crosses on the row bus into the crossbar register
8      ready register reflects the credit
9      the next request backed by that credit is accepted
=====  ========================================================================================

2.7 Coherence and replay rules
------------------------------

The rules below keep the L1 coherent while fills and acknowledgments
wait in the queue. They are the main job of the partition.

* An invalidation clears the valid bits of its pairs and marks every
  LMB and SAB entry with a matching set and way. It compares set and
  way only, with no tag.
* For requests in P1 to P3 an invalidation removes the cleared ways
  from the valid bits that P1 and P2 carry. P3 rechecks a store's way,
  so a store whose way was cleared allocates as a miss, and a load miss
  whose chosen way was cleared allocates its LMB entry marked.
* A fill keeps its LMB entry until the edge that sets its valid bit and
  reads the entry's mark on that edge. A marked fill returns its data
  to the core and is not installed. An invalidation clear wins over a
  fill's set in the same cycle.
* A fill is also not installed when a store in P1, P2 or P3 addresses
  its line (36-bit line address compare) on the installing edge. The
  data is still returned to the core. P1 never holds a store on that
  edge, because slot B needs P1 empty, so the P1 compare never fires.
* A marked acknowledgment does not write the L1.
* A load miss clears the victim's valid bit when it allocates, and
  marks the SAB entries that hold the same set and way. Its victim is
  never a way that an outstanding LMB entry holds (section 2.4).
* A load whose line matches an outstanding allocating LMB entry is sent
  as a non-allocating load, so one line never lands in two ways. A
  match found in P1 is carried to P3, so the load stays non-allocating
  even if that entry is freed meanwhile.
* A store whose line matches an outstanding load miss marks that LMB
  entry.
* A load that matches an outstanding store of its own thread to the
  same line is a miss even if the L1 holds the line. It is sent to the
  L2 as a non-allocating load, which the per-core queue keeps behind
  the store.
* A load that hits is performed at its lookup in P1. An invalidation
  applied on a later edge does not change its response, so the
  invalidation's acknowledgment can reach the crossbar before the core
  sees the response.
* Every request carries epoch 0, and a fill or acknowledgment with
  epoch 1 is dropped. Old returns are kept out by the drain of section
  3.3 and by the crossbar's reset exchange of section 3.1, and the
  epoch check only drops malformed returns. A toggling epoch would have
  to survive the partition reset and is unknown after power-up, so it
  is not used.

Because an invalidation compares no tag, an invalidation of an old line
also marks an LMB entry that has since taken the same way for a new
line. That fill answers its load and is not installed, which costs only
a later miss.

The marks of SAB entries have no effect that the ports can show. A
core's store acknowledgments replay before the fill of any load sent
after the store, and a fill rewrites both rows of its way before it
sets the valid bit, so an unmarked acknowledgment can only write a way
whose valid bit is clear. The clearing of the requests in P1 and P2 is
likewise covered by the P3 recheck. Both are kept as a second guard,
and the pipeline model finds no failure with either removed.

In release 1.1 the combining buffer of section 9 follows the rules
below.

* Acknowledgments take effect in arrival order, as in release 1.0. A
  later merge overwrites the bytes of an earlier one under its own
  mask, so a dword that two threads store ends with the bytes of the
  L2's order.
* Only an installing fill drops rows. In slot A, before its first data
  row is written, it drops every row of its set and way, a row between
  its read and its write included. That way was cleared
  when the load miss chose it, so its rows hold only bytes that the L2
  already has.
* A non-installing fill drops nothing, because its LMB entry can name a
  way that is still valid: a load sent past its own thread's store, a
  load after a tag parity error, or a second miss to one line.
* An invalidation and a tag parity error leave the buffer alone. The
  way's valid bit is clear, so no load uses its rows, and the next
  installing fill of that way drops them. An eviction that writes such
  a row writes a cleared way, which that fill rewrites in full.
* A load sees either all or none of the bytes of one acknowledgment,
  and sees every acknowledgment merged before its P1 cycle
  (section 9.4).
* A partition reset empties the buffer, and so does a ``clk_core``
  reset. With VDD_CL off its contents are lost with the L1. The rows
  hold only acknowledged bytes, which the L2 holds too.

The argument for the marks of SAB entries stands in release 1.1. An
unmarked acknowledgment of a way whose valid bit is clear merges into
a row of that way, and that way's next installing fill drops the row in
slot A before it writes and before it sets the valid bit.

2.8 Request arbiter
-------------------

Only queue heads compete, so each core's requests stay in order. The
arbiter grants by class first and by age within a class, following
QBNoC: QoS-aware bufferless NoC architecture (section 2.3 and
Algorithm 2) and A low-cost strategy to provide full QoS support in
Advanced Switching networks (section 4).

A queue head is a candidate when it is valid, its partition and its
queue are not in reset, and a request credit is free. An
acknowledgment is granted whenever one is queued and an acknowledgment
credit is free, except when the previous grant was an acknowledgment
and an aged head is a candidate. The acknowledgment then yields that
cycle to the requests. Acknowledgments and aged heads therefore
alternate, and otherwise acknowledgments keep their rank.
Heads compete only in a cycle in which no acknowledgment is granted.
The classes are listed below from the highest.

=====  ================  ===================================================================
Rank   Class             Members
=====  ================  ===================================================================
1      acknowledgment    the responder's invalidation acknowledgments, except in a yield
2      aged              candidates enqueued ``AGE_LIMIT`` or more cycles ago, sticky
3      load              other candidates that are loads
4      store             other candidates that are stores
=====  ================  ===================================================================

Within a class the earliest enqueue edge wins, and a tie goes to the
lower queue number. ``AGE_LIMIT`` lies below the 72 grants
(``8 x REQ_QUEUE_DEPTH``) that drain a full queue on every core. Below
saturation loads therefore go ahead of stores, while at saturation
every head is aged and service is oldest first, and no class of request
starves.

The yield is decided from registers only: the registered
acknowledgment grant, the heads' valid and aged flags, the two reset
terms of each queue and the request credit compare. It enters the
arbitration only through the candidate enable, in place of the
acknowledgment term, and adds no gate after the class select.

A load or store is on ``xbar_req`` at most ``REQ_WAIT_MAX`` = 220
cycles after the edge that accepts it into P0, provided the crossbar
returns request credits as Clamper-DCU interface, section 4, requires.
The bound holds at any invalidation rate. It rests on the facts below.

* The request is written into its queue and the arbiter's copy 4 edges
  after it is accepted (section 2.6). Every entry ahead of it in its
  queue is older, so from 64 cycles after that write the head of its
  queue is in the aged class.
* A partition sends a request only against a credit of its queue, so
  the top queues hold at most 72 requests at once. At most 71 are ahead
  of any one, counting those enqueued on the same edge in a
  lower-numbered queue.
* While an aged head is a candidate, every request grant goes to the
  oldest aged head, which is never younger than the waiting request.
* The alternation grants a request at least in every second cycle in
  which a request credit is free.
* A request credit taken in one cycle's arbitration can be taken again
  13 cycles later: one cycle each for the grant, the granted head, the
  output register, the pin register and the count, and at most
  ``REQ_CREDIT_RETURN`` = 8 at the crossbar. Eight credits in 13
  cycles exceed one grant in two cycles, so once the credits of earlier
  grants are back they never hold the alternation up. Eight grants made
  just before the request ages can hold every credit, which delays the
  first aged grant by at most 4 cycles.

The terms add up as in the table below.

==========================================================  ======
Term                                                        Cycles
==========================================================  ======
acceptance to the queue write                               4
queue write to the aged class                               64
71 grants ahead and its own, one in every two cycles        144
credits held by grants made before the request aged         4
grant, granted head and output registers                    3
sum                                                         219
==========================================================  ======

``REQ_WAIT_MAX`` is the sum rounded up to 220. The same terms bound the
wait from the queue write to the grant by 64 + 144 + 4 + 1 = 213
cycles. Ages are kept in 8 bits (``AGE_W``) and wrap at 256, so within
the rules every age compare and every aged flag is exact.

Above the L2's rate (Clamper-DCU interface, section 5), with an
invalidation on every return cycle, acknowledgments slow to one in two
cycles while an aged head waits, and the L2 is held back by its window
of ``INV_QUEUE_DEPTH`` = 16 unacknowledged invalidations. Within the
rate, acknowledgments leave at least half of the port's cycles to loads
and stores over time.

A crossbar that holds request credits back longer than
``REQ_CREDIT_RETURN`` can make a request wait 256 cycles or more. An
entry that becomes head after such a wait uses its wrapped age, so it
can rank as younger than it is and can miss the aged class. This
changes only the order of service. The order bits can then form a cycle
with no oldest head, and the lowest-numbered winner is granted, so a
grant is still made in every cycle that has a candidate.

The queues stand up to 650 um from the crossbar pins, which is about
one cycle of repeated wire at SS, so no cycle holds both a crossing and
the arbitration. The grant path is built as follows.

* The arbiter keeps a copy of each queue (``top_arb_copy``) in the east
  column, written on the same edge as the queue, with the class and
  enqueue time of every entry.
* An age-order matrix of the eight heads (28 flops, one per pair of
  queues) is updated on every edge from the enqueue time of the entry
  behind each head. The grant cycle therefore holds only the class
  masks and a priority select.
* The grant is registered and sent west. Each queue registers its
  granted head beside itself, so the crossing east starts at a flop.
* Each row has one 131-wire request bus (the packet and its valid) in
  its outer strip, built as an AND-OR chain of four stages, one per
  queue, from west to east (queues 0 to 3 in the north row, 4 to 7 in
  the south row). The arbiter ORs the two row buses and the
  acknowledgment into the ``xbar_req`` register beside the pins.

One queue can be granted on consecutive cycles, so a single core can
send a request every cycle. With this structure the placed timing of
the top at SS went from WNS -365 ps (TNS -55.8 ns) to +41 ps with no
failing endpoint (setup report of the ``dcu_top`` placement run).

The request port uses credits, with separate pools for invalidation
acknowledgments and for loads and stores. The arbiter grants only
against a credit of the right pool, so an acknowledgment never waits
behind a request that the crossbar cannot take, and no skid storage is
needed at the pins. A grant whose request slot reaches the output
register empty, because its queue was reset after the grant, returns
its request credit to the counter in that cycle.

The responder sees every invalidation at ``rtn_s0``, samples each
partition's ``inv_done`` at the fixed match latency, and queues one
acknowledgment when all eight have applied it. If a partition that is
neither clamped nor in reset has not reported the invalidation done at
that latency, no acknowledgment is sent and the sticky ``STATUS`` bit
16 is set.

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
releases through the register port. ``xbar_rtn_ready`` is a register
that is low in reset and until the DCU can take returns, and returns
are taken only while it is high. Meanwhile the crossbar performs the
reset exchange of Clamper-DCU interface, section 2.1. It discards this
DCU's requests and returns, resets both credit pools, and has the L2
send every unacknowledged invalidation again. No state of an earlier
request survives. The ``clk_core`` side of the register handshake has
no ``clk_core`` reset, so a register access that ``rst_core_n`` cuts is
performed exactly once, on one ``clk_core`` edge outside the reset, and
then acknowledged. A write performed before the reset is cleared by
it, and one performed after it is applied. A read returns the value
that the register held on that edge. The read data is loaded only on
that edge and stays stable until ``clk_reg`` has taken it.

3.2 Reset of clk_reg
--------------------

``rst_reg_n`` resets only the register port's ``clk_reg`` logic. The
clamp and partition-reset state is held in ``clk_core`` flops and is
left unchanged, so traffic goes on. An access in progress is either
completed in full on the ``clk_core`` side or not at all, and its
acknowledge is not given. The acknowledge synchronizer resets to 1, so
after the reset the ``clk_reg`` side takes no new access until it sees
the synchronized acknowledge low.

3.3 Reset of one partition
--------------------------

Writing 1 to bit N of ``PART_RESET`` holds partition N in reset, and
its credits return to their reset values. Its top queue keeps the
requests that the partition passed to it, and the arbiter goes on
granting them, so every transferred store is sent. Only ``rst_core_n``
clears the queues and the arbiter's copies.

Per core, the top counts a load or store as busy from the edge that
writes it into the top queue until its fill or acknowledgment returns:
in the queue, on the row bus and at the crossbar. The partition stays
in reset, even after bit N is cleared, until nothing of it is busy. No
return of an older request can then reach it, and its queue is empty
when its credits start again. ``STATUS`` shows both the reset and the
busy flag.

A bit of ``PART_RESET`` does not clear while the partition's clamp
enable (``CLAMP[N]`` and not ``test_mode``) is set. A write of 0 then
leaves the bit at 1, so no partition leaves reset behind a closed
clamp, in whatever order the writes arrive.

While the partition is clamped or in reset, and for ``INV_GUARD``
cycles after it leaves reset, its ``inv_done`` is forced to 1. Four
cycles cover every invalidation that entered ``rtn_s0`` before the
partition could capture it, because the responder samples ``inv_done``
four edges after ``rtn_s0``.

3.4 Power off and on
--------------------

VDD_CL serves all eight partitions, so every partition is turned off
and on together. The cores must be idle, with no request offered and no
load outstanding. Stores may still be in the top queues or at the
crossbar. Software then turns the rail off in the steps below.

1. Write ``0xff`` to ``CLAMP``.
2. Read ``STATUS`` until bits ``[15:8]`` are 0, which shows that no
   load or store of any partition is still in the top queues, on the
   row buses or at the crossbar.
3. Write ``0xff`` to ``PART_RESET``.
4. Switch VDD_CL off at its regulator.

A partition passes a transferred request to its top queue within four
cycles, far less than one register access, so every store is in the
top queue by the time the clamps close.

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

The clamps open and close two ``clk_core`` cycles after the ``CLAMP``
write is applied, and ``STATUS`` values are one cycle old when they are
read. Both delays are far shorter than one register access, so the
sequences need no wait beyond the accesses themselves.

3.5 Off state
-------------

While the partitions are off, every clamp holds its partition's outputs
at the clamp value. Every output is ANDed to 0 except ``inv_done``,
which is ORed to 1, so the responder still acknowledges every
invalidation. The top queues are empty and no top output or flop is
unknown. The clamp enable of partition N is ``CLAMP[N]`` AND NOT
``test_mode``, so ``test_mode`` opens every clamp during test.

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
its grants, credits and repeaters. The request bus passes the four
queues of its row as an AND-OR chain (section 2.8).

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
on M6. The top's grid reaches the partition supply pins through M7
vias. On M7 the straps repeat VDD, VSS, VDD_CL, VSS. On M8 and M9 they
stand in slots of 2.8 um, and each supply's share of the slots follows
its current: VDD_CL, which feeds the eight partitions, and VSS, which
returns both supplies, have seven slots in sixteen each, and VDD two.
An even split, with VDD and VDD_CL each on a quarter of the straps,
left VDD_CL at 5.17 % of drop at the top.

VDD, VDD_CL and VSS bumps lie on a 50 um array, which on the die of
617.166 x 306.45 um holds 12 x 6 sites, each with a 25 um pad that meets
every M9 strap of its net under it. The array is shifted in x until
every partition holds three columns of sites, because each partition
draws its VDD_CL current from the sites over its own outline. VDD takes
the sites nearest the top's cells, at least twelve, and VDD_CL and VSS
share the others as a checkerboard whose colour is chosen over each
partition's free sites, VDD_CL taking the larger one. The pads are given to the IR analysis as sources on the
M9 straps. The limit is shared between the levels below. Static drop
is linear in current, and the drops of the two levels add.

.. code-block:: text

   limit at 1.25 x P      3.0 %
   limit at P             3.0 / 1.25 = 2.4 %
   partition grid         0.8 %
   top grid               1.6 %

The power P is that of the peak workload, with all 64 threads missing
and a fill or an invalidation on every return cycle. Each SRAM counts
1.0 mW and each 1R1W SRAM 0.8 mW.

Sign-off's power takes each SRAM from its typical Liberty view, in
which it draws far more than these figures, as the table below shows
for the peak workload at TT (partition run 06).

.. table:: SRAM power in sign-off against the specification

   =====================  ======  ===========  =============  ==============
   SRAM                   Count   Sign-off     Specification  Ratio
   =====================  ======  ===========  =============  ==============
   ``fakeram_256x64``     4       2.56 mW      1.0 mW         2.6
   ``fakeram7_128x64``    2       2.57 mW      1.0 mW         2.6
   ``fakeregfile_64x64``  2       4.98 mW      0.8 mW         6.2
   all eight              8       25.3 mW      7.6 mW         3.3
   =====================  ======  ===========  =============  ==============

The SRAMs take 25.3 mW of the partition's 32.5 mW in sign-off, against
7.6 mW at the specification's figures, so the partition's power would
be about 14.8 mW. Most of each SRAM's figure is internal power that
lands at the SRAM's supply pins, so the IR figures of both levels err
high, by roughly the factor of the power where the SRAMs dominate. The
drops in the runs are therefore upper estimates.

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
``dcu_top``      2          clk_core    ``scan_in[33:32]``, ``scan_out[33:32]`` (1.0 and 1.1)
``dcu_top``      8          clk_core    ``scan_in[33:32]``, ``scan_in[40:35]``, and the same
                                        ``scan_out`` bits (1.2, section 10.2)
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

The top is timed with the partition's timing views, whose clock-to-
output arcs are taken at the partition's own 4 fF output load and carry
the late derate of its run. At FF a request bit's arc reads 180 to
187 ps there, where flat timing launches it in 152 ps, and hold from a
partition register into its top queue missed by 15 ps flat while the
views showed +8 ps. The layout flow's constraints (``DCU_MODE=flow``)
therefore derate the views' early delays by 0.85 in place of 0.95, so
that the top's hold repair leaves that margin on paths out of the
partitions. The sign-off modes keep 0.95, and flat timing judges the
result. Into the partitions the views are optimistic as well: from
``core6_req_thread[0]`` into a partition register, flat timing at SS
read 15.5 ps less setup slack than the views (run 15). The ECO stage
reads the constraints in a mode of its own (``eco``, func with the
views' setup checks scaled by 1.07), so that such a path gets back a
hold buffer that the fast corner can spare, also at a port where the
port's own buffer then remains. In the flow mode the same scaling
changed synthesis, placement and the clock tree, and the clock window
was lost (run 16). The flat figures of this paragraph were read before
flat timing joined the parasitics of both levels at the partition pins
(section 7.3), which dropped the wire of every boundary net. They erred
in the same direction as the views, so the derates stand.

5.2 clk_reg and the register crossing
-------------------------------------

``clk_reg`` clocks only the register port logic in the west strip. An
access crosses into ``clk_core`` by a four-phase level handshake. The
``clk_reg`` side holds the direction, address and data and raises a
request level, which the ``clk_core`` side sees through a two-stage
synchronizer. That side applies the access in one cycle, when it sees
the request, has not yet acknowledged it and is not in reset, and
raises an acknowledge level, which returns through a second two-stage
synchronizer. Both levels then fall in the same way. A write is
acknowledged with read data 0. The request synchronizer and the
acknowledge of the ``clk_core`` side have no ``clk_core`` reset, and the
acknowledge can fall but not rise during the reset, so a request still
held after a reset is never performed again.

The crossing signals are listed below.

=======================================  ==========  ==========  ===================================================
Signal                                   From        To          Scheme
=======================================  ==========  ==========  ===================================================
``xfer_req``                             clk_reg     clk_core    level, synchronizer ``u_regs.u_req_sync``
``core_ack``                             clk_core    clk_reg     level, synchronizer ``u_regs.u_ack_sync``, reset
                                                                 value 1
``hold_write``, ``hold_addr``,           clk_reg     clk_core    data word, no reset, launched with the request
``hold_wdata``                                                   level
``core_rdata`` to ``reg_rdata``          clk_core    clk_reg     data word, no reset, loaded only on the edge at
                                                                 which the acknowledge rises
=======================================  ==========  ==========  ===================================================

Each data word is launched on the same edge as its request or
acknowledge level and stays stable for at least two cycles of the
destination clock after that level is seen, so the words need no
synchronizer. ``core_rdata`` changes again only with the next access,
which needs the request to fall after ``clk_reg`` has taken the word. Every path between the two clocks is constrained with a
maximum delay of one ``clk_core`` period, which keeps the skew between
a word and its level below the two synchronizer stages.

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
the RTL, and carries its own reference model of the L2 and of the
values each load may return. Assertions hold the five-edge
invalidation bound in every run. Its runs are listed below.

=================  =======================================================================================
Run                Content
=================  =======================================================================================
``throughput``     every core offers a load every cycle, all hitting, while invalidations outside the working
                   set arrive at the L2's full rate. It prints ``FIGURE accepts_per_cycle_pct``, which must
                   be at least 99.
``workload``       the peak workload of section 4.7, which gives the activity for power and IR, with an
                   invalidation in every return cycle that no fill takes, within the L2's rate and window.
                   It prints ``FIGURE return_busy_pct`` and fails below 99.5.
``stores``         stores from every core to shared lines, one core storing every cycle, and sustained
                   32-bit stores to consecutive addresses with their acceptance rate
                   (``FIGURE partial_store_accepts_pct``, one store in five invalidating the writer's
                   copy), then the store-rate phases of section 9.5 on core 0, which print their
                   request-credit and L2 delays with each figure. The 32-bit stream
                   (``FIGURE stream_store_accepts_pct``) is a target of release 1.1 only, so the run
                   fails by design on release 1.0.
``races``          full SABs, store then load, a victim with stores to its set, misses meeting stores and
                   misses on one line or set, each at spacings of 1, 2 and 3 cycles, a store and a second
                   load across a fill's install, fills to one set under a stream of stores, the R9
                   sequence (a thread's load sent non-installing past its own store, with the
                   acknowledgment either before or after the fill), the R10 sequence (two threads'
                   acknowledgments to one dword 0 to 3 return cycles apart, the first full-mask, with
                   loads), and loads of a stored dword as soon as ``store_pending`` falls. For release
                   1.1 it adds a store to a line installed by the writer's own miss, 16 partial rows a
                   core with evictions and drains under loads, and a sentinel line that must keep its
                   value.
``invalidate``     loads at every offset after an invalidation launch, printing
                   ``FIGURE inv_latency_max_cycles``, and an invalidation swept over every cycle of a fill
``full``           full SAB, LMB, fill-queue share and top queue, and request credits withheld for 1,500
                   cycles while invalidations continue, run with ``+seed=5`` and ``+seed=8``. In release
                   1.1 a thread must hold exactly ``SAB_DEPTH`` stores.
``resets``         ``rst_core_n`` in mid-traffic with the crossbar reset exchange, ``rst_reg_n`` in
                   mid-traffic and during a register write, and ``PART_RESET`` in mid-traffic with the
                   drain, two resets with returns outstanding, a grant in flight and invalidations across
                   the release. In release 1.1 also a partition reset with merged rows not yet written.
``power``          the power-off and power-on sequence of section 3.4, with invalidations acknowledged
                   while off
``random``         mixed random traffic on all ports, run with ``+seed=1``
``sweep``          every line of every set on every core, every SAB entry of every thread, and loads
                   behind their own stores at spacings of 1 to 16 cycles. In release 1.1 also merges
                   while every other thread of the core loads the stored dword.
``request_wait``   loads and stores that miss on every thread, request credits returned at the latest that
                   Clamper-DCU interface, section 4, allows, invalidations at the L2's full rate and then
                   on every return cycle that its window leaves. It prints
                   ``FIGURE request_wait_max_cycles`` and fails when a load or store waits longer than
                   ``REQ_WAIT_MAX``.
=================  =======================================================================================

The plusarg ``+release=1.0`` or ``+release=1.1`` selects the rules that
the checks apply, with 1.0 by default, and the sign-off configurations
of release 1.1 add ``+release=1.1`` to every run. In release 1.1 a load
transferred in the last cycle in which ``store_pending`` is high is
looked up after the merge, so the writing core's older value stops
being legal one edge earlier. Each store of the 1.1 streams must be
acknowledged within 8 x ``SAB_DEPTH`` = 40 cycles of its acceptance, or
80 at the interface's limits, with ``req_store_ready`` never low. On
release 1.1 all 12 runs pass at both levels.

Every reset ends with an access on each port in the first cycle after
the reset ends. The ``full`` run with seed 5 hung before the arbiter
fell back to the lowest-numbered winner (section 2.8, commit 68580f2).
After 1,500 cycles of withheld request credits, heads with wrapped ages
left the order bits in a cycle with no oldest head, and no head was
granted again. Both seeds now pass.

Tag parity errors and unknown partition outputs cannot be reached from
the ports, so they are left to the project checks of section 7.3. The
testbench's rules, the protocol models and the Python reference model
are given in Clamper-DCU verification plan.

7.2 Models
----------

Two Murphi models check the rules of section 2.7 at the smallest size
at which requests collide, the ``messages`` model as exchanged messages
between the partition, the crossbar and the L2, and the ``pipeline``
model cycle by cycle. A separate Python model of the port behaviour,
with the arbiter of section 2.8 and its wait bound, has its tests under
``tests/model``.

For release 1.1 the ``pipeline`` model holds the combining buffer with
data values in two halves of a row, with merges, row writes, a merge in
a row's write cycle, eviction, idle drain, the load overlay and the
drops at slot A, and a non-installing fill over live rows can be
reached. With the buffer turned off it is run again as the release 1.0
model. Both forms run two threads, where the earlier model of release
1.0 ran three. Eight variants, each without one rule, give the
counterexamples kept in ``tests/cases``. Four of them remove a rule of
release 1.1, so that every fill drops rows, a row is freed in its write
cycle, an installing fill keeps the rows of its way, or it keeps the
row in mid-eviction. The Python model takes the number of combining
rows, 0 for release 1.0, and 35 of its 51 tests of release 1.0 also run
on release 1.1. The sizes, results and open points of the models are
given in Clamper-DCU verification plan, sections 2 and 5.

7.3 Project checks
------------------

The checks below are outside the sign-off command and are run by the
project's make targets. The spoiled inputs in the last column are kept
under ``tests/cases`` to show that each check can fail.

===================  ==================  =====================================================  ============================
Check                Target              Pass condition                                         Spoiled input
===================  ==================  =====================================================  ============================
scan flush           ``scan-flush``      a pattern shifted through every chain of the placed    ``scan_enable_cut.py``
                                         and routed partition and of the top (35 chains)
                                         comes out at the traced length and polarity
four-state reset     ``xprop-reset``     no control output is unknown after reset, on the RTL   ``flop_unreset.py``,
                                         and on the top netlist with the partition netlist      ``credits_unreset.py``
off state            ``off-state``       with every partition output of the top netlist         ``clamp_stuck_open.py``
                                         unknown, no top output or flop is unknown and every
                                         invalidation is acknowledged
tag parity           ``parity-test``     a load from a set whose installed tag has bad parity   ``parity_flipped.py``
                                         gets ``rsp_error``, correct data and the way
                                         invalidated
equivalence          ``equiv-part``      the placed, scan-stitched partition netlist is proved  none yet
                                         equal to the RTL with ``scan_en`` at 0
placed partition     ``ci-flow``         no unconstrained endpoint, no constraint that matches  ``renamed_port.tcl``,
                                         nothing, legal macros and connected supplies           ``open_output.tcl``,
                                                                                                ``macro_overlap.tcl``,
                                                                                                ``open_supply.tcl``
floorplan and scan   ``ci-flow``         utilization, keep-outs, pin sides, macro orientation,  ``bad_floorplan.def``,
                                         routing layers and chains as in section 4, and at      ``slvt_heavy.v``
                                         most 35 % SLVT cells
protocol models      ``model``           both models and the 1.0 form of the ``pipeline``       eight model variants
                                         model pass, with deadlock detection
reference model      ``ci-model``        the 113 tests of the Python model pass                 the old arbiter rule, and
                                                                                                each 1.1 drop and row-write
                                                                                                rule turned off
===================  ==================  =====================================================  ============================

Flat timing of the top with the eight partitions' netlists and
parasitics (``make flat-timing``, with the bad inputs
``spef_dropped_nets.py``, ``spef_dropped_ports.py`` and
``flat_tight_clock.sdc``) and the IR maps of section 4.7
(``make ir-maps``) run after sign-off, outside CI. Flat timing reads the
top's SPEF first and then each partition copy's SPEF, so that the
parasitics of both levels of every net through a partition pin are
joined at the pin, and a session fails if any such net lacks either
side. It reads the sign-off run's own constraints for each mode and
corner, so that port budgets count from the same reference register as
sign-off's. Read the other way round, the top's SPEF had replaced the
partition side of every boundary net and the timer had then dropped the
wire of the whole net, which made flat setup on partition launches up
to 56 ps optimistic. The tag parity check covers loads only.

8 Size
======

The estimate was 22,000 cells per partition, about 10,000 of them
flops, and 15,000 in the top, 191,000 in all. ``SAB_DEPTH`` moves the
partition most. One step of one entry per thread adds eight entries of
about 120 bits with their read mux and compares, about 1,900 cells by
estimate. The depth is set within 4 to 12 to the value whose count at
the first synthesis of the partition comes nearest 22,000.

The first synthesis of the partition, with one synthesis setting for
every depth, gave the counts below.

===========  ===========
Depth        Cells
===========  ===========
5            20,500
6            23,100
7            25,600
8            26,600
===========  ===========

Depth 6 is nearest, so release 1.0 sets ``SAB_DEPTH`` to 6. The flow's
synthesis of the committed RTL at that depth (``make synth-part``) gives
about 21,500 cells, of which about 18,700 are not buffers or inverters,
and about 7,800 registers. At this depth the stores cannot use up their
share of the fill queue (section 2.6), so ``req_store_ready`` never
falls.

Release 1.1 adds the combining buffer of section 9. Its eight rows of
83 bits (valid bit, way, row number, data and mask) take 664 flops,
and with their allocation order, the compares of the loads and the
merges and the overlay select they come to about 2,000 cells by
estimate. The partition must still fit its frozen core of
17,414 um2 at 51 to 53 %, so release 1.1 sets ``SAB_DEPTH`` to 5, which
the first synthesis put 2,600 cells below depth 6. The partition of
1.1 is then about 22,000 cells (20,500 at depth 5 in the first
synthesis, and 2,000 for the buffer), some 600 fewer than at depth 6. Its utilization
is derived below from the final 1.0 database, at about 0.23 um2 a cell
(section 4.1).

.. code-block:: text

   release 1.0            51.8 % of 17,414 um2          9,020 um2   (209 um2 below 53 %)
   buffer at depth 6      + 2,000 x 0.23 = + 460 um2    9,480 um2   ~54.4 %
   depth 6 to 5           - 2,600 x 0.23 = - 600 um2    8,880 um2   ~51.0 %

Depth 6 with the buffer would miss the target. At depth 5 the partition
lands near the lower edge of the band, which leaves the ECO's timing
repair room to grow. Forty SAB entries still carry one store a cycle
(section 9.5), and the stores cannot use up their share of the fill
queue.

At release 1.1 synthesis gives 22,603 cells with buffers and ties aside,
as sign-off's size check counts them (22,609 with them), against 21,593
for release 1.0 (21,599). Release 1.1 is therefore 603 cells, or 2.7 %,
over the estimate of 22,000. By estimate from the RTL,
the buffer takes about 1,800 cells and the load overlay, with a row
select and byte muxes for each way, about 1,700 more, against the 2,000
planned for the whole buffer. The step to depth 5 saved about 2,375
cells rather than 2,600. Counted from release 1.0's 21,593 cells, these
estimates give about 22,700. The registers number 7,534 against 1.0's
7,804, because the lower depth removes 912 SAB registers, the one-row
merge buffer's 75 are gone, and the combining buffer adds 717. After the
clock tree the partition fills 52.4 % of its frozen core, so the excess
still lands inside the band of 51 to 53 %.

The estimate of 15,000 cells for the top is below what its storage
needs. Each request queue holds ``REQ_QUEUE_DEPTH`` = 9 entries of 118
bits (``REQ_W`` less the 12 bits rebuilt on sending, section 2.2) and a
118-bit granted head, so the eight queues alone hold 9,440 bits in
flops, and each bit also takes its share of a 9:1 select. The
arbiter's copies add ``1 + AGE_W`` bits per entry.

The table below derives the top unit by unit. A register bit, clock
gate, clamp, bus stage or output inverter counts as one cell, a bit of
a 9:1 select as five and an 8-bit compare or subtraction as 12. The
synthesized column counts the top of layout 17 (25,663 cells without
buffers and ties), with each gate assigned to the unit whose registers
or outputs it feeds.

=========================================  =========  =======  ===========
Unit                                       Registers  Derived  Synthesized
=========================================  =========  =======  ===========
request queues (8)                         9,728      16,000   16,024
arbiter's queue copies and time counter    992        2,000    2,545
age-order matrix                           28         760      706
row buses and output register              131        1,440    2,062
return capture and broadcast               731        1,400    1,466
responder                                  218        700      777
clamps of the core ports                   0          720      720
registers, drain, credits and resets       253        850      903
gates shared by several units              0          0        460
total                                      12,081     23,870   25,663
=========================================  =========  =======  ===========

The derivation comes within 7 % of the synthesized top. The function is
kept as it is, so the top stays over the 15,000-cell estimate, because
of the queue storage, and under the limit of 30,000 cells by about
4,300. The flow's synthesis of the RTL with the yield of section 2.8
gives 25,775 cells without buffers and ties, with the same 11,929
registers.

9 Store combining (release 1.1)
===============================

9.1 Combining buffer
--------------------

In release 1.0 every acknowledgment of a hit writes its data row as it
leaves the fill queue, and a partial mask needs the row read first. A
core whose threads store 32-bit words to consecutive addresses of lines
they hold therefore needs up to two SRAM slots per acknowledgment and
is accepted on one half to two thirds of cycles, depending on how often
consecutive acknowledgments share a row. Release 1.1 merges
acknowledgments into a combining buffer of ``COMBINE_ROWS`` = 8 rows in
the replay engine, one for each thread that streams stores, and writes
a row to its SRAM only when its mask is full or the row is evicted.

A row holds the fields below.

=========  ====  ==============================================================
Field      Bits  Content
=========  ====  ==============================================================
valid      1     the row holds merged bytes
way        2     way of the data SRAM
row        8     data SRAM row, the set and the dword within the line
                 (``addr[10:3]``)
data       64    the merged bytes
mask       8     one bit for each byte merged
=========  ====  ==============================================================

No two valid rows hold the same way and row number. The rows are also
kept in allocation order. A row takes the youngest place when it is
allocated from free and keeps its place while it stays valid. Freeing a
row clears its valid bit only. The rules that keep the buffer coherent,
its drops and its resets are given in section 2.7, and the slots that
it uses in section 2.5.

9.2 Acknowledgments
-------------------

An acknowledgment at the head of the fill queue reads its SAB entry's
hit, way and mark as in release 1.0. For a hit and an unmarked entry it
merges the entry's data under the entry's byte mask into the valid row
with its way and row number, or takes a free row when none matches.
The merge takes one cycle and no SRAM slot, and at most one
acknowledgment merges in a cycle. The SAB entry is freed on the edge
that ends the merge cycle, so ``store_pending`` can fall then, and the
acknowledgment leaves the queue. An acknowledgment of a miss or of a
marked entry frees its entry as in release 1.0.

When no row matches and none is free, the acknowledgment waits at the
head while the oldest row is evicted, and then takes that row. The
queue behind it waits as it waits behind a fill.

9.3 Row writes, eviction and drain
----------------------------------

A row whose mask is full is written in the next empty or store slot and
is then freed. A row that takes a merge in the cycle of its write stays
valid with the merged bytes and is written again, because the write
carries the bytes from before that merge.

An eviction takes the oldest row. A full row is written in one slot. A
partial row is read in one slot, and its data arrives in the next cycle
like a load's. It fills only the bytes outside the row's mask as the
mask stands after any merge of that cycle, so a merge during the read
is never overwritten. The row, now full, is written in a second slot
and freed. Both slots are needs of the head.

While the fill queue is empty, partial rows are drained oldest first.
A drained row is read in an empty slot, filled in the same way and then
written as a full row. Draining leaves rows free for later
acknowledgments, which then need no eviction.

A row is freed only on the edge that ends its write or a fill's slot A,
and neither slot holds a load in P1. A load in P2 therefore never finds
the row that it matched in P1 reallocated.

9.4 Loads
---------

A load compares its row number with every valid row in P1. In P2 the
matching row of the way that hits lays its bytes over that way's SRAM
data under the row's mask. The bytes and the mask are taken from the
row's next state, so a merge in the load's P1 or P2 cycle into a row
that it matched in P1 is seen. A row that a merge allocates in the
load's P1 cycle was not valid at the compare and is not seen.

A load therefore sees every acknowledgment merged before its P1 cycle,
and one merged in its P1 or P2 cycle into a row that it matched in P1.
It sees either all or none of the bytes of one acknowledgment, because
an acknowledgment changes one row in one cycle. The bytes of a row are
seen by every thread's loads from the cycle after the merge at the
latest. A fill's requested word comes from the L2, which already holds
every acknowledged byte, and is not overlaid.

9.5 Store rates
---------------

The store targets of section 1.2 hold under the conditions below. The
``stores`` run prints its request-credit and L2 delays with each
figure.

* The core under test is the only source of loads and stores on both
  crossbar ports, and no invalidation arrives.
* The crossbar returns each request credit within 3 cycles of its
  packet.
* The L2 acknowledges each store early enough that it merges less than
  8 x ``SAB_DEPTH`` = 40 cycles after the core's transfer.

The rates derived below and the figures that the testbench prints are
listed in the table.

=============================================  ===================================  ==========
Case                                           Figure                               Derived
=============================================  ===================================  ==========
32-bit stream, eight threads each storing to   ``stream_store_accepts_pct``         100 %
consecutive addresses of resident lines
full-mask stream                               ``stream_full_store_accepts_pct``    100 %
32-bit stores to resident lines, each to       ``scattered_store_accepts_pct``      50 %
another row
32-bit stream at the interface's own limits    ``limit_store_accepts_pct``          50 %
=============================================  ===================================  ==========

The figure ``partial_store_accepts_pct`` of release 1.0, 32-bit stores
with one in five invalidating the writer's copy, keeps its name and
meaning.

At one store a cycle every cycle is a store slot. In the 32-bit stream
the second store of a thread to a dword fills its row, which is written
in the next store slot, so the buffer needs one slot in every two
cycles. A full row is written in the cycle after it fills, before its
thread's next acknowledgment, so each thread holds at most one row. The
eight rows therefore never run out, and no acknowledgment waits for an
eviction. In the full-mask stream every acknowledgment fills its row, which takes
one slot for each store against one slot each cycle.

The request side carries one store a cycle under the same conditions.
The top queue's nine credits cover its nine-cycle loop (section 2.6). A
crossbar credit returned within 3 cycles is granted again 5 + 3 = 8
cycles after its last grant (section 2.8), so the eight credits carry a
store every cycle. Each of the eight threads then stores every eighth
cycle on average, and its five SAB entries cover 40 cycles from
acceptance to merge. The
stores hold at most 40 entries of the fill queue's share of 56.

Scattered stores never complete a row. Once all eight rows are partial,
every acknowledgment evicts the oldest with a read and a write, two
slots, while its store left one. The head steals the other, so a store
is accepted in every second cycle. Release 1.0 spends the same two
slots on each such acknowledgment, because its merge buffer never hits,
so the rate is the same as in 1.0.

At the interface's own limits the request port bounds the rate. These
are request credits returned at P + ``REQ_CREDIT_RETURN`` = P + 8 and
invalidations, outside the lines stored to, at the L2's full rate of
``INV_RATE_COUNT`` = 4 in any ``INV_RATE_WINDOW`` = 8 cycles (Clamper-DCU
interface, sections 4 and 5). A credit can then be granted again 13
cycles after its last grant (section 2.8), so the eight credits carry at most 8 stores in 13
cycles, 62 %. The acknowledgments of the invalidations take up to 4 of
every 8 request-port cycles and outrank stores, which leaves at most
50 %. A store that waits for a free cycle keeps its credit, so the two
limits do not multiply. With the invalidations in bursts of four in
every eight cycles, as the ``stores`` run sends them, the four stores
granted in one gap between bursts get their credits back 13 cycles
later, mostly inside a burst, and use them in the next gap. The rate
settles at 4 stores in 8 cycles, 50 %. The return port then carries 4
invalidations and 4 acknowledgments in every 8 cycles, so it does not
lower the figure, and at one store in two cycles the 40 SAB entries
allow 80 cycles from acceptance to merge. Other timings of the
invalidations within the rate can return more credits inside bursts
and give a few percent less, so the figure holds for the bursts only.

10 Base layers for tapeout (release 1.2)
========================================

Release 1.1 holds no spare cells, so a fault found after the base masks
are made could only be fixed by a full-mask respin. Its top also
shifts its 11,871 ``clk_core`` flops through two chains of 5,935 and
5,936, three times the length of a partition chain, and every scan
pattern takes that many shift cycles. Release 1.2 fixes both in the
base layers and changes no function.

10.1 Spare cells
----------------

Both levels hold spare-cell clusters spread over their standard-cell
rows, so that every site lies within 25 um of a cluster centre in the
partition and within 50 um in the top. The top's rows are the west
strip, the channels, the north and south strips and the east column.
A cluster holds the cells below.

==========================  =======  ===============================================================
Cell                        Count    Use
==========================  =======  ===============================================================
``NAND2x1``, ``NOR2x1``     2 each   the netlists' most used two-input gates
``INVx1``                   2        inversion, and the select of a multiplexer
``AOI21x1``, ``OAI21x1``    1 each   compound gates
``AO22x1``                  1        a two-input multiplexer with one inverter, since the kit has no
                                     multiplexer cell
``AO32x1``                  1        among the netlists' most used logic cells
``AND2x2``                  1        top only, among its most used cells
``BUFx2``                   2        buffering of a changed net
``DFFHQNx1``                2        a plain register
``ICGx1``                   1        a gated register
``TIELOx1``                 2 or 3   ties every spare input, 16 inputs each at most, 2 in the
                                     partition and 3 in the top, where a spare more than 10 um
                                     from its tie gets one of its own
==========================  =======  ===============================================================

Every input of a spare is tied low and its outputs are left open. The
spare flops are not scan flops, join no chain and take no reset. Their
clock pins are connected to a leaf net of ``clk_core`` that reaches the
clock port through buffers and inverters only, never through a clock
gate, so their state is known from the first edge and a fix that uses
one gets a register of the ungated clock. A leaf serves at most a few
clusters, and leaves whose registers have little hold slack are passed
by. The spare clock gate has every input tied, including its clock, and
a fix that needs a gated register connects it to a leaf. Every spare
is ``dont_touch`` and named ``spare_`` followed by its cluster and
cell. Spares count in utilization, which stays within 51 to 53 % of the
frozen partition core. Each level's spare list (instance, cell,
location, and for a flop its clock leaf) is a hand-off view.

The spares are placed into free sites of the routed 1.1 database of
each level. No placed cell moves, and only the tie nets and the spare
flops' clock leaves are routed again, so the partition keeps its pins,
outline, macros and grid.

10.2 Top scan chains
--------------------

Each of the top's two ``clk_core`` chains is cut into four pieces in
its present order, so that eight chains of about 1,484 flops replace
them, none longer than the longest partition chain. The first piece of
chain 32 keeps bits 32, and the next three take bits 35 to 37 in shift
order. Chain 33 keeps bit 33 and continues on bits 38 to 40. The
``clk_reg`` chain 34 and the partition chains 0 to 31 are unchanged,
so the top has 41 chains.

The cuts fall in the top queues of cores 1 to 3 and 5 to 7, up to
700 um of routing from the west edge. Each new net between a cut and
its pin follows the middle channel and has repeaters at most 100 um
apart, so that it meets the slew and load limits. The six new
``scan_in`` and six new ``scan_out`` pins stand on the west edge,
between the pins of the existing scan groups. Their constraints are
those of the other ``clk_core`` scan bits, given in a second
constraint file that is read after the top's own. Each chain stays
within one supply and one clock.

10.3 Metal-only fixes
---------------------

A fault found after the base masks are made is fixed with the spares
and the metal layers only:

1. The fix is written as an RTL patch on the released RTL, and the
   patched RTL is synthesised for the equivalence proof.
2. Each new register takes a spare flop from the spare list of a
   nearby cluster. A register that must load only under an enable takes
   the cluster's clock gate, whose clock pin is connected to the spare
   flop's leaf. A register that needs a reset takes a gate on its data
   input.
3. The new logic is mapped onto spare gates, nearest cluster first.
   Nets are moved from their tie onto the logic nets, and no instance is
   created, moved, resized or removed.
4. A scripted stage makes the connections on the routed database,
   removes the wiring of every changed net and routes those nets again.
5. The fix has a sign-off configuration that holds the base layers
   frozen against the released layout and proves the new netlist
   equivalent to the patched RTL. The spares used leave the spare list.

11 Manufacturing test (release 1.3)
===================================

Release 1.2.1 mends the top's register and power sequences (sections
3.1, 3.3, 3.4 and 5.2), as a third patch applied after those of release
1.2. The partition is that of release 1.2. The top is placed and routed
again from the mended RTL inside the outline, pins, grid and bumps of
release 1.2, by the top's own flow followed by the release 1.2 stage.

Release 1.3 adds the stuck-at test of the 1.2 layouts at both levels
and changes no layout. The patterns are made by the project's own
ATPG (``atpg/``) from the routed netlists and the kit's cell functions,
and are checked against the same netlists by gate-level simulation and
by proofs that do not use the ATPG (section 11.6).

11.1 Fault model
----------------

The fault list holds a stuck-at-0 and a stuck-at-1 on every pin of
every standard-cell instance of the routed netlist, the clock tree,
hold buffers, scan repeaters, spares and tie cells included, and on
every pin of the SRAM macros. The insides of the SRAMs belong to
memory test and are not in the list. Faults are collapsed by
equivalence only: the output of a net's driver with the single pin it
drives, and a cell input with the cell output where the input's stuck
value makes the cell's function constant. Targets count the collapsed
list, and the full list is reported beside it.

Each fault is given one of the classes below.

=====  ===========================================  ===================================================
Class  Meaning                                      Granted when
=====  ===========================================  ===================================================
DT     detected                                     a capture pattern shows the fault at an observed
                                                    output or scan cell
DI     detected by implication                      fault simulation of the chain test pattern shows it
                                                    at a ``scan_out`` pin
UT     untestable by structure, with its cause:     ``tied``: the stuck value is the tie's value;
       ``tied``, ``unused``, ``blocked`` or         ``unused``: no path to an observed point;
       ``redundant``                                otherwise a proof on the capture model without the
                                                    test constraints
AU     untestable under the test constraints, with  a proof on the capture model with the constraints
       the constraint as its cause                  as constants that fails without them
ND     not detected, aborted faults included        otherwise
=====  ===========================================  ===================================================

Test coverage is (DT + DI) / (all - UT), and fault coverage is
(DT + DI) / all. The capture model used for a proof has every flop
output free, every flop input and every observed output compared, and
the test constraints as constants. A proof never starts from reset and
never runs the pattern set, and a fault whose proof is aborted or
undecided is ND. Faults on ``scan_en`` pins stuck at 1 and on clock
gate enables do not disturb the chain test, so they are targeted by
capture patterns.

11.2 Protocol at the pins
-------------------------

A pattern is a load of all 41 chains, a capture and an unload, and the
unload of one pattern overlaps the load of the next. The signals are
driven as the table below gives.

==========================  ===========================  ===============================================
Step                        Signals                      Timing
==========================  ===========================  ===============================================
load and unload             ``scan_en`` 1,               1,884 cycles of both clocks at 10 ns (the
                            ``test_mode`` 1              longest chain), ``scan_in`` driven and
                                                         ``scan_out`` strobed in every cycle
dead cycle                  clocks stopped low           ``scan_en`` and ``test_mode`` change only here,
                                                         so their transitions need no timing
capture, ``capture`` and    ``scan_en`` 0,               inputs applied, outputs strobed, then one pulse
``ramseq`` groups           ``test_mode`` 1              of ``clk_core`` or of ``clk_reg``, or for
                                                         ``ramseq`` up to three ``clk_core`` pulses at
                                                         10 ns
capture, group ``tm0``      ``scan_en`` 0,               as above with one pulse, so that the clamps
                            ``test_mode`` 0              follow ``clamp_near``, which is loaded on the
                                                         ``clk_reg`` chain
dead cycle                  clocks stopped low           ``scan_en`` and ``test_mode`` return to 1
==========================  ===========================  ===============================================

``clk_core`` and ``clk_reg`` never capture in the same pattern, since
they are asynchronous. The reset pins are ordinary synchronous inputs
in capture. A clock gate passes a capture pulse when its enable, which
its latch holds while the clock is high, is 1, and a register behind a
closed gate keeps its value. The SRAMs' contents and read data are
unknown after a load, since their inputs toggle while the chains
shift. A ``ramseq`` pattern writes a known word and reads it back
within its three pulses, so that the logic around an SRAM can be
tested through it. The non-scan spare flops are unknown after a load.

The first pattern of each set is the chain test: it shifts
``0011`` repeated through every chain and unloads it, with no capture.

11.3 Port assumptions
---------------------

Three pattern sets are made, one for each way the block can meet a
tester.

=================  ================================================  ============================================
Set                Functional inputs and outputs                     Use
=================  ================================================  ============================================
``top``            every input driven and every output strobed,      the main figure, for a chip whose boundary
                   as the chip's boundary wrappers would allow       wrappers control and observe the DCU's ports
``top_unwrapped``  every input unknown in every pattern, captures    a chip without wrappers, whose cores and
                   fed from an input masked, no output strobed       crossbar shift and capture with the DCU
``part``           the partition's own ports driven and strobed      a partition tested on its own
=================  ================================================  ============================================

In every set the chip drives ``scan_en``, ``test_mode``, both clocks
and every ``scan_in`` bit, and strobes every ``scan_out`` bit. In the
unwrapped set ``rst_core_n`` and ``rst_reg_n`` are held high (no
reset) through the test, which the chip must supply.

11.4 Targets
------------

The targets of release 1.3 are listed below. Every other figure is
that of release 1.2.

============================================================  ==========================================
Item                                                          Target
============================================================  ==========================================
stuck-at test coverage, ``top`` (collapsed list)              at least 98 %
stuck-at test coverage, ``part`` (collapsed list)             at least 98 %
clamp enables                                                 detected in the ``tm0`` group
fault coverage, ``top_unwrapped`` coverage, SRAM shadow       reported, with UT and AU by cause
with black-box and RAM models, pattern count, test time
patterns                                                      every pattern passes gate-level simulation
                                                              of its routed netlist, and a serial sample
                                                              passes at the top's pins
fault samples                                                 every sampled DT or DI fault is detected by
                                                              its pattern, and every sampled UT or AU
                                                              fault is proved
capture timing                                                flat timing with ``scan_en`` 0 and
                                                              ``test_mode`` 1 and 0 at 10 ns passes at SS
                                                              and FF
``make signoff``                                              about an hour more than release 1.2's
============================================================  ==========================================

11.5 SRAMs
----------

About 8 % of the partition's faults lie in the shadow of its SRAMs:
logic between an SRAM's read data and the next flop (tag compares, way
selects, the fill queue's read data) and logic that feeds only SRAM
inputs. With the SRAMs as black boxes these faults are AU, which caps
test coverage near 93 %. The ATPG therefore models each macro as the
synchronous RAM of its simulation model (one-cycle read, a write
replaces the row, the fill queue's register file with its separate
read and write ports and write mask), with unknown contents at the
start of each capture. The report gives each macro's shadow with the
black-box model first and then with the RAM model.

11.6 Checks of the patterns
---------------------------

Every pattern is applied to the routed netlist of its level in
gate-level simulation with the kit's cell models and the SRAM models.
The scan cells are loaded directly with the clock low and the clock
gates' latches open, the SRAMs' contents and read data are set to
random values before each capture, and every captured bit and output
that the pattern expects is compared. The unwrapped set runs with
random functional inputs that change in every pattern. A sample of the
top's patterns is also shifted through all 41 chains at the top's
pins, from the STIL view. A random sample of the faults claimed DT or
DI is injected one at a time, and each must be detected by the pattern
that claims it. A sample of the faults claimed UT or AU is proved on
the capture model by a tool other than the ATPG. Each of these checks
is seen to fail on a bad input: a pattern with one expected bit
flipped, an SRAM model with one read bit flipped, a netlist with one
partition's ``isolate`` held at 0, an undetected fault in the DT
sample, and a detectable fault claimed untestable.
