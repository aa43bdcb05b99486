.. ======================================================================
.. interface.rst  Ports, packets, registers and ordering rules
.. ======================================================================

================================
Clamper-DCU interface
================================

1 Overview
==========

Clamper-DCU connects eight cores to the cluster's crossbar. Each core
issues loads and stores to its own partition (``dcu_part``), which holds
an 8 KB four-way write-through L1 data cache. Load misses and every
store leave as requests on the crossbar request port. Fills, store
acknowledgments and invalidations arrive on the crossbar return port,
which is broadcast to all eight partitions. The register port, on its
own clock, controls the clamps and resets of the partitions.

This interface holds for releases 1.0, 1.1 and 1.2. Release 1.1
combines stores inside the partition and changes no port, pin, packet
field or register. Release 1.2 changes no function and widens the
top's scan ports from 35 to 41 bits (section 10). Where the releases
differ at the ports, each is given.

Addresses are 40-bit byte addresses. An L1 line is 16 bytes and a
dword is 8 bytes. The fields of an address are given in the table below.

.. table:: Address fields

   ==========  ============  =============================================
   Field       Bits          Use
   ==========  ============  =============================================
   offset      ``[2:0]``     byte within the dword, ignored
   word        ``[3]``       dword within the line
   set         ``[10:4]``    one of 128 sets
   tag         ``[39:11]``   29-bit tag
   line        ``[39:4]``    36-bit line address
   dword       ``[39:3]``    37-bit dword address
   ==========  ============  =============================================

2 Clocks and resets
===================

All ports except the register port are synchronous to ``clk_core``.
The register port is synchronous to ``clk_reg``, which is asynchronous
to ``clk_core``. Both resets are active low and asynchronous at the
pins. Each is synchronized inside its own domain, and its assertion
takes effect within three cycles of that domain's clock.

.. table:: Clock and reset ports

   ===============  =====  ====================================================
   Port             Dir    Description
   ===============  =====  ====================================================
   ``clk_core``     in     core clock, 1.111 ns (900 MHz)
   ``clk_reg``      in     register clock, 10 ns, asynchronous to clk_core
   ``rst_core_n``   in     reset of every clk_core register
   ``rst_reg_n``    in     reset of the register port's clk_reg logic
   ===============  =====  ====================================================

2.1 Reset of clk_core alone
---------------------------

While ``rst_core_n`` is asserted, and for a few cycles after it is
released, the DCU accepts no transfer on any port:
``coreN_req_ready`` and ``coreN_req_store_ready`` are low,
``xbar_rtn_ready`` is low and no request is sent. The reset clears every
L1 valid bit, buffer, queue and credit count. It sets every clamp and
holds every partition in reset (``CLAMP`` and ``PART_RESET`` read
``0xff``), so software must open them again through the register port.

The crossbar must honour the exchange below while ``xbar_rtn_ready`` is
low. The DCU keeps no state of earlier requests after the reset.

* The crossbar discards every request of this DCU that it still holds,
  and every return addressed to it.
* Both request credit pools return to their reset values
  (``XBAR_REQ_CREDITS`` and ``XBAR_ACK_CREDITS``) on both sides.
* After ``xbar_rtn_ready`` rises, the L2 sends again every invalidation
  that this DCU has not acknowledged, together with those it created
  while ``xbar_rtn_ready`` was low.

A register access that the host begins before or during a clk_core
reset is performed exactly once, on a ``clk_core`` edge outside the
reset, and ``reg_ack`` follows. A write performed before the reset is
cleared by it, and a write performed after it is applied. A read
returns the value that the register held on the edge at which it was
performed, and ``reg_rdata`` is stable when it is captured. Software
that sees a clk_core reset reads the registers back before it goes on.

2.2 Reset of clk_reg alone
--------------------------

``rst_reg_n`` resets only the register port's clk_reg logic.
``reg_ack`` is low while it is asserted and no access is accepted. The
clamp and partition-reset state, which is held on clk_core, is left
unchanged, and traffic on every other port goes on undisturbed. An
access in progress when the reset arrives is either completed in full
on the clk_core side or not at all. Its ``reg_ack`` is not given.

2.3 Reset of one partition
--------------------------

Writing 1 to bit N of ``PART_RESET`` holds partition N in reset. Its
core port then accepts nothing and its credits are reset, while its top
request queue keeps draining, so every request that it had passed to
the top is still sent. The partition stays in reset, even after bit N
is cleared, until every load and store that it had passed to the top
has been sent and has returned, so no return of an older request can
reach it afterwards. ``STATUS`` shows this drain. Bit N does not clear
while partition N's clamp enable (``CLAMP[N]`` and not ``test_mode``)
is set, so a partition never leaves reset behind a closed clamp. While a partition
is in reset, and for ``INV_GUARD`` cycles after it leaves reset, its
invalidation result is taken as done, so every invalidation in those
cycles is still acknowledged.

3 Core port
===========

Each core has its own port, prefixed ``core0_`` to ``core7_`` at the
top. The partition has the same signals with the prefix ``core_``.

.. table:: Core port signals

   ========================  =====  ==================================================
   Port                      Dir    Description
   ========================  =====  ==================================================
   ``req_valid``             in     a request is offered
   ``req_ready[7:0]``        out    per-thread ready, registered
   ``req_store_ready``       out    stores may be offered, registered
   ``req_store``             in     1 for a store, 0 for a load
   ``req_thread[2:0]``       in     thread of the request
   ``req_addr[39:0]``        in     byte address
   ``req_wdata[63:0]``       in     store data, byte lanes as in memory
   ``req_mask[7:0]``         in     store byte mask, ignored for a load
   ``rsp_valid``             out    a load response
   ``rsp_thread[2:0]``       out    thread of the response
   ``rsp_rdata[63:0]``       out    the addressed dword
   ``rsp_error``             out    a tag parity error was seen and corrected
   ``store_pending[7:0]``    out    per thread, stores awaiting acknowledgment
   ========================  =====  ==================================================

A request is transferred in a cycle in which ``req_valid`` and
``req_ready[req_thread]`` are high, and for a store also
``req_store_ready``. Both ready signals come from registers, so the core
can see before it offers which threads may send. A request that is not
transferred may be changed or withdrawn in the next cycle.

Each thread has at most one request inside the partition's pipeline, so
``req_ready[t]`` falls in the cycle after thread t's request is
transferred. It stays low while thread t's load miss holds its LMB
entry, which the fill's replay frees up to two cycles before the
load's response, while all of thread t's ``SAB_DEPTH`` store entries are in use (6 in
release 1.0, 5 in release 1.1), and while the partition holds too few
request credits for the requests in its pipeline. It also falls for one
cycle when the fill queue takes an SRAM slot (section 7).
``req_store_ready`` falls when the stores' share of the fill queue (56
entries) is used up. The stores hold at most 48 entries at a depth of 6
and 40 at a depth of 5, so ``req_store_ready`` never falls while the
partition runs.

A load that hits is answered four cycles after it is transferred (on
the fourth rising edge after the transfer cycle). A load that misses is
answered when its fill is replayed. Responses of different threads can
come in any order, and each thread gets its responses in request order.
Stores are not answered. ``store_pending[t]`` is high from the cycle
after a store of thread t is transferred until its last acknowledgment
has been replayed. In release 1.1 the acknowledgment of a store that
hit is replayed when it is merged into the partition's combining
buffer, which takes no SRAM slot.

``rsp_error`` is high on a response whose lookup found a tag parity
error in a valid way of its set. The ways in error are invalidated and
the load is sent to the L2 as a non-allocating miss, so its data is
correct. A store whose lookup finds a parity error invalidates the ways
in error as well, and hits only an error-free way with a matching tag.
Otherwise it is sent as a miss. In neither case is the L2 told of the
invalidated ways.

4 Crossbar request port
=======================

The DCU sends at most one 130-bit packet a cycle. There is no ready.
The DCU sends a load or store only against a request credit, and an
invalidation acknowledgment only against an acknowledgment credit.

.. table:: Request port signals

   =========================  =====  =============================================
   Port                       Dir    Description
   =========================  =====  =============================================
   ``xbar_req_valid``         out    a packet is sent
   ``xbar_req_data[129:0]``   out    the packet
   ``xbar_req_credit[1:0]``   in     one-cycle pulses, each returning one credit:
                                     bit 0 a request credit, bit 1 an
                                     acknowledgment credit
   =========================  =====  =============================================

The credit pools start at ``XBAR_REQ_CREDITS`` = 8 and
``XBAR_ACK_CREDITS`` = 8, and both are counted alike. The DCU counts a
returned credit two edges after its pulse and can send a packet
against it three cycles later. When the credit of a packet in cycle P
returns in cycle P + d, the credit therefore carries one packet in
every d + 5 cycles, and the eight credits of a pool carry a packet on
every cycle only when d is at most 3.

The crossbar must return the credit of each load or store at most
``REQ_CREDIT_RETURN`` = 8 cycles after its packet, whether or not the
L2 has taken the request. For a packet on ``xbar_req`` in cycle P, the
pulse on ``xbar_req_credit[0]`` falls in a cycle no later than P + 8.
A credit then serves one grant in every 13 cycles, and the eight
credits carry more than one load or store in every two cycles. The wait
bound of section 5 rests on this rule.

An acknowledgment leaves about nine cycles after its invalidation
arrives. An invalidation on every return cycle is sustained only when
the crossbar returns each acknowledgment credit within 3 cycles of its
acknowledgment, and while no queued load or store has waited
``AGE_LIMIT`` cycles (section 5). Credits returned in cycle P + 8
carry 8 acknowledgments in every 13 cycles, which covers the L2's rate
of 4 invalidations in 8 cycles, and above that rate the L2 is held back
by its window of ``INV_QUEUE_DEPTH`` unacknowledged invalidations.

.. table:: Request packet fields

   ============  ==============  ==================================================
   Field         Bits            Meaning
   ============  ==============  ==================================================
   kind          ``[129:128]``   0 load, 1 store, 2 invalidation acknowledgment
   core          ``[127:125]``   core number (0 in an acknowledgment)
   thread        ``[124:122]``   thread (0 in an acknowledgment)
   epoch         ``[121]``       always 0, echoed in the return (section 5)
   ============  ==============  ==================================================

.. table:: Load fields

   ============  ==============  ==================================================
   Field         Bits            Meaning
   ============  ==============  ==================================================
   install       ``[120]``       1 if the line will be installed in the L1
   way           ``[119:118]``   way chosen for the line if install is 1, else 0
   word          ``[117]``       requested dword within the line
   line          ``[116:81]``    line address
   ============  ==============  ==================================================

.. table:: Store fields

   ============  ==============  ==================================================
   Field         Bits            Meaning
   ============  ==============  ==================================================
   entry         ``[120:117]``   lowest free store-acknowledgment entry of the thread
   mask          ``[116:109]``   byte mask
   dword         ``[108:72]``    dword address
   data          ``[63:0]``      store data, ``req_wdata`` as transferred. The bytes
                                 outside the mask carry no meaning.
   ============  ==============  ==================================================

An acknowledgment carries the invalidation's identifier in ``[7:0]``.
Every bit not named is 0. In a load or store, bit 129 and bits
``[71:64]`` are therefore always 0.

The L2 must keep, for each core, a directory of its L1 lines by set and
way. An installing load of line X into set S and way W replaces the
record of (S, W) and removes every other record of X for that core. A
non-allocating load (install 0) changes no record. An invalidation must
name every (S, W) pair that the directory holds for the block, and the
L2 removes those records when it sends the invalidation.

The L2 answers the requests of one core in the order they are sent, and
the crossbar keeps that order on the return port. A thread's store
acknowledgments therefore return in the order of its stores, each for
the thread's oldest outstanding entry. An invalidation that names core
c reaches the return port before every answer to core c of a request
that the L2 processes after creating it. Returns of different cores may
otherwise be interleaved.

5 Crossbar return port
======================

The return port carries one 145-bit packet a cycle and has no flow
control in operation. ``xbar_rtn_ready`` is low from the start of a
clk_core reset until the DCU can take returns, and the crossbar sends
nothing while it is low.

.. table:: Return port signals

   =========================  =====  =============================================
   Port                       Dir    Description
   =========================  =====  =============================================
   ``xbar_rtn_valid``         in     a packet is delivered
   ``xbar_rtn_data[144:0]``   in     the packet
   ``xbar_rtn_ready``         out    the DCU can take returns
   =========================  =====  =============================================

.. table:: Return packet header

   ============  ==============  ==============================================
   Field         Bits            Meaning
   ============  ==============  ==============================================
   kind          ``[144:143]``   0 fill, 1 store acknowledgment, 2 invalidation
   core          ``[142:140]``   core addressed (fill and acknowledgment)
   thread        ``[139:137]``   thread addressed (fill and acknowledgment)
   epoch         ``[136]``       epoch copied from the request
   ============  ==============  ==============================================

A fill carries the whole 16-byte line in ``[127:0]``, dword 0 in
``[63:0]``. A store acknowledgment carries the entry in ``[135:132]``.

An invalidation names one 64-byte block, that is four consecutive sets
(``set = {base, pair}``). For each core c and pair p, the three bits
at ``[12c + 3p + 2 : 12c + 3p]`` hold a valid bit (the upper bit) and
a way. The set base ``addr[10:6]`` is in ``[100:96]`` and the
identifier in ``[111:104]``. Kind 3 is reserved and ignored.

Bits that the packet's kind does not name are ignored.

Every partition applies each invalidation within five ``clk_core``
edges of the one that launches it outside the DCU: its pairs' valid
bits are cleared, and every outstanding load miss and store entry with
a matching set and way is marked, by the fourth edge. The DCU then
sends one acknowledgment with the same identifier. The L2 may have at
most ``INV_QUEUE_DEPTH`` = 16 invalidations unacknowledged, which
covers the acknowledgment's round trip at one invalidation a cycle, and
their identifiers must be distinct. Acknowledgments leave in the order
of the invalidations. If
a partition that is neither clamped nor in reset fails to report an
invalidation done at the fixed latency, no acknowledgment is sent and
``STATUS`` bit 16 is set.

The L2 must send a store's acknowledgment only after the DCU has
acknowledged every invalidation of the store's 64-byte block that the
L2 created before it processed the store, and every one that the store
caused. The DCU relies on this order, because a core that sees its
store acknowledged can signal other cores, whose loads must no longer
hit the old copies.

The L2 must send at most ``INV_RATE_COUNT`` = 4 invalidations in any
``INV_RATE_WINDOW`` = 8 consecutive ``clk_core`` cycles, besides the
limit of ``INV_QUEUE_DEPTH`` unacknowledged. Acknowledgments outrank
loads and stores at the request port, except that an acknowledgment
yields one cycle to them after an acknowledgment grant while a queued
request has waited ``AGE_LIMIT`` = 64 cycles or more (Clamper-DCU
specification, section 2.8). Within the rate, acknowledgments leave at
least half of the request port to loads and stores.

Every load and store is on ``xbar_req`` at most ``REQ_WAIT_MAX`` = 220
cycles after the edge that ends its transfer cycle on the core port,
when the crossbar keeps the credit rule of section 4. The bound also
holds above the invalidation rate. With an invalidation on every return
cycle, acknowledgments slow to one in two cycles while such a request
waits, and the L2 is then held back by its window of
``INV_QUEUE_DEPTH`` unacknowledged invalidations.

The partition sends every request with epoch 0 and drops a fill or
acknowledgment with epoch 1. Old returns are kept out by the drain of
section 2.3 and the reset exchange of section 2.1, not by the epoch.

6 Register port
===============

The register port is synchronous to ``clk_reg`` and uses a four-phase
handshake. The host raises ``reg_req`` with ``reg_write``, ``reg_addr``
and ``reg_wdata`` stable. The DCU performs the access and raises
``reg_ack``, with ``reg_rdata`` valid for a read. The host then lowers
``reg_req``, and the DCU lowers ``reg_ack``. The host must hold its
inputs until ``reg_ack`` is high, and may raise ``reg_req`` again once
``reg_ack`` is low. Every access crosses into clk_core, so it takes
about five ``clk_reg`` cycles.

.. table:: Register port signals

   =======================  =====  ==============================================
   Port                     Dir    Description
   =======================  =====  ==============================================
   ``reg_req``              in     access requested
   ``reg_ack``              out    access done
   ``reg_write``            in     1 for a write
   ``reg_addr[7:0]``        in     byte address of a 32-bit register
   ``reg_wdata[31:0]``      in     write data
   ``reg_rdata[31:0]``      out    read data, valid while ``reg_ack`` is high, 0
                                   after a write
   =======================  =====  ==============================================

.. table:: Registers

   ========  ==============  ======  ======================================================
   Address   Name            Access  Bits
   ========  ==============  ======  ======================================================
   ``0x00``  ``CLAMP``       RW      ``[7:0]`` 1 clamps every output of partition N;
                                     reset ``0xff``
   ``0x04``  ``PART_RESET``  RW      ``[7:0]`` 1 holds partition N in reset, and a bit
                                     stays 1 while ``CLAMP[N]`` is 1 outside test mode;
                                     reset ``0xff``
   ``0x08``  ``STATUS``      RO      ``[7:0]`` partition N is in reset, drain included;
                                     ``[15:8]`` partition N has loads or stores in its
                                     top queue, on the row bus or at the crossbar;
                                     ``[16]`` an invalidation missed its result
                                     (sticky, cleared by a write of 1)
   ``0x0c``  ``ID``          RO      ``0x0dc0_0001``
   ========  ==============  ======  ======================================================

Other addresses read 0 and ignore writes. Bits not named read 0.

A write takes effect on the ``clk_core`` edge at which the access is
applied. The clamps of partition N open or close two ``clk_core``
cycles after a ``CLAMP`` write. ``STATUS`` bits ``[15:0]`` are one
``clk_core`` cycle old when a read is applied.

7 Ordering and conflict outcomes
================================

The cases below give the outcome wherever two requests can meet on one
address or resource.

.. table:: Outcomes of conflicts

   ===============================================  =================================================================
   Case                                             Outcome
   ===============================================  =================================================================
   store then load of one line, one thread          The load misses even if the L1 holds the line. It is sent to the
                                                    L2 as a non-allocating load behind the store and returns the
                                                    stored data.
   two threads store to one dword                   The L2's order decides, in the L2 and in every L1 that keeps the
                                                    line (section 8.2).
   load against a store of another thread           The load returns the bytes from before or after the store, all or
                                                    none of them (section 8.1).
   store to a line with a load miss outstanding     The load miss is marked. Its fill answers the load and is not
                                                    installed.
   store in the pipeline while a fill of its        The fill is not installed. A store that hit earlier is unaffected.
   line is installed
   two load misses to one line                      The second is sent as a non-allocating load.
   two load misses to one set                       The second never takes a way held by an outstanding miss. With no
                                                    free way it is sent as a non-allocating load.
   load miss victimizing a way that store entries   The victim's valid bit is cleared and those store entries are
   hold                                             marked, so their acknowledgments do not write the L1. Not
                                                    visible at the ports.
   invalidation against a fill                      A fill whose entry is marked before the edge that sets its valid
                                                    bit is not installed. A clear in the same cycle as the set wins.
   invalidation of an old line against a miss       The miss is marked, because an invalidation compares set and way
   that took its set and way for a new line         only. Its fill answers the load and is not installed.
   invalidation against an acknowledgment           A marked entry does not write the L1. Not visible at the ports.
   invalidation against combining rows of its set   In release 1.1 the rows stay until the way's next installing fill
   and way                                          drops them, and no load uses them. Not visible at the ports.
   fill against combining rows of its set and way   In release 1.1 an installing fill drops them, and a non-installing
                                                    fill keeps them. Not visible at the ports.
   invalidation against an allocation or a          The cleared way drops out of the request's lookup. A store whose
   request in the pipeline                          way was cleared allocates as a miss, and a load miss whose
                                                    chosen way was cleared allocates marked.
   invalidation after a load hit's lookup           The response carries the data read at the lookup. The
                                                    acknowledgment may reach the crossbar before the response.
   fill replay against core access                  Replay takes SRAM slots. Core ready falls one cycle ahead of a
                                                    taken slot, and the order between them is free. In release 1.1
                                                    the combining buffer's row writes take only slots that traffic
                                                    leaves, except an eviction that the queue's head waits for.
   SAB of a thread full                             That thread's ready falls until an acknowledgment is replayed.
   LMB entry busy                                   That thread's ready falls until its fill is replayed.
   fill queue store share full                      ``req_store_ready`` falls. Loads go on. Not reachable at a
                                                    ``SAB_DEPTH`` of 6 or 5.
   top request queue full                           All ready signals of the core fall.
   crossbar request credits used up                 No load or store is granted. Acknowledgments go on.
   request credits returned later than              A load or store can wait longer than ``REQ_WAIT_MAX``, and after
   ``REQ_CREDIT_RETURN``                            256 cycles it can be served out of age order. A grant is still
                                                    made in every cycle with a credit and a request.
   invalidations above the L2's rate                Loads and stores keep the ``REQ_WAIT_MAX`` bound. Acknowledgments
                                                    slow to one in two cycles while a request of 64 cycles or more
                                                    waits.
   responder queue full                             Not allowed by the L2 (at most ``INV_QUEUE_DEPTH`` outstanding).
   returns during a clk_core reset                  Not sent (``xbar_rtn_ready`` low).
   returns after a partition reset                  None can arrive. The partition leaves reset only when drained.
   ===============================================  =================================================================

The marks and the combining rows in the rows not visible at the ports
never change what a port shows (Clamper-DCU specification, section
2.7), so a testbench cannot observe them.

8 Stores
========

8.1 Visibility
--------------

The bytes of a store of thread t reach the loads of each core as
listed below. A load is looked up in its P1 cycle (Clamper-DCU
specification, section 2.4). In both releases a load returns either
all or none of the bytes of one store.

.. table:: Visibility of a store of thread t

   ====================  =========================================  ==================================================
   Loads of              Release 1.0                                Release 1.1
   ====================  =========================================  ==================================================
   thread t              every load transferred after the store     as in release 1.0
   other threads of      every load looked up after the cycle in    every load looked up after the cycle in which the
   the same core         which the acknowledgment writes its data   acknowledgment merges, and a load looked up in that
                         row                                        cycle or the one before when the buffer held bytes
                                                                    of an earlier store to the dword at that lookup
   other cores           through the L2, once the invalidation      as in release 1.0
                         that the store caused is applied
   ====================  =========================================  ==================================================

At the ports, every load of the core transferred on or after the edge
at which ``store_pending[t]`` is seen low returns the stored bytes or
newer ones, in both releases. Until then a load of another thread of
the core may return the bytes from before the store.

8.2 Order of stores to one dword
--------------------------------

When two threads store to one dword, each byte ends with the value of
the last store in the L2's order whose mask covers it, in the L2 and in
every L1 that keeps the line. Stores of one core reach the L2 in
transfer order, because the top queue keeps each core's order, and the
L2 answers them in that order. Their acknowledgments are replayed in
arrival order. In release 1.1 they merge in arrival order and a later
merge overwrites the earlier one's bytes under its own mask, also when
it falls in the cycle in which the row is written. Stores of two cores
are ordered by the L2, and the later store is acknowledged only after
every invalidation of its block that removes the other core's copy
(section 5). A load between
the two stores may return the bytes of either, as section 8.1 allows.

8.3 Store rates
---------------

The rates below are targets of release 1.1 for one core that offers a
store in every cycle, given as the share of cycles in which a store is
accepted. The first three hold while the core is the only source of
loads and stores on both crossbar ports, no invalidation arrives, the
crossbar returns every request credit within 3 cycles of its packet
and the L2 acknowledges each store in time for it to be merged less
than 8 x ``SAB_DEPTH`` = 40 cycles after its transfer.

.. table:: Store rates of release 1.1

   ===============================================  ==========================  ===================================
   Case                                             Rate                        Figure
   ===============================================  ==========================  ===================================
   32-bit stores from eight threads, each to        at least 99 %               ``stream_store_accepts_pct``
   consecutive addresses of resident lines
   the same with full masks                         at least 99 %               ``stream_full_store_accepts_pct``
   32-bit stores to resident lines, each to         at least release 1.0's,     ``scattered_store_accepts_pct``
   another dword                                    about 50 %
   the first case with request credits returned     50 %, derived               ``limit_store_accepts_pct``
   at P + 8 and invalidations at the L2's full
   rate in bursts of four every eight cycles
   ===============================================  ==========================  ===================================

In the fourth case the core is still the only source of loads and
stores, the invalidations name no line that it stores to, and 80 cycles
are allowed from transfer to merge, which the 40 entries cover at one
store in two cycles. At these limits the credit rule of section 4 lets the
eight request credits carry at most 8 stores in 13 cycles (62 %), and
acknowledgments, which outrank stores, take up to 4 of every 8
request-port cycles at the rate of section 5. A store that waits for a
free cycle keeps its credit, so the two limits do not multiply and the
rate settles at 50 % (Clamper-DCU specification, section 9.5). Other
timings of the invalidations within the rate can give a few percent
less. Release 1.0's figure ``partial_store_accepts_pct``, 32-bit
stores with one in five invalidating the writer's copy, keeps its name
and meaning.

9 Partition boundary
====================

The partition ``dcu_part`` is hardened once and placed eight times. Its
ports are listed below. Every output comes from a register and every
input goes to a register, because each partition output also passes a
clamp gate in the top.

.. table:: Partition ports

   ==============================  =====  ====================================================
   Port                            Dir    Description
   ==============================  =====  ====================================================
   ``clk_core``                    in     core clock
   ``rst_n``                       in     partition reset, active low, synchronous, from a
                                          top register
   ``core_id[2:0]``                in     core number, tied in the top
   ``core_req_ready[7:0]``         out    the ready signals of section 3
   ``core_req_store_ready``        out    the store ready signal of section 3
   other ``core_req_*``            in     the request signals of section 3
   ``core_rsp_*``                  out    the response signals of section 3
   ``core_store_pending[7:0]``     out    the store-pending flags of section 3
   ``req_valid``                   out    a request for the top queue
   ``req_data[129:0]``             out    the request packet of section 4
   ``req_credit``                  in     one-cycle pulse, one top-queue entry freed
   ``rtn_valid``                   in     return bus, broadcast from the top
   ``rtn_data[144:0]``             in     the return packet of section 5
   ``inv_done``                    out    one-cycle pulse, an invalidation applied
   ``scan_en``                     in     scan shift enable
   ``scan_in[3:0]``                in     scan chain inputs
   ``scan_out[3:0]``               out    scan chain outputs
   ==============================  =====  ====================================================

The partition starts with ``REQ_QUEUE_DEPTH`` = 9 request credits,
one for each entry of its top queue, and takes one when it accepts a
request into its pipeline. A load that hits gives its credit back as it
leaves the pipeline. The top queue returns one by raising
``req_credit`` for the cycle after the edge at which it registers a
granted head, and the partition counts it one cycle later.

The partition captures ``rtn_valid`` and ``rtn_data`` in registers on
every edge, and never reads the invalidation identifier or
``rtn_data[131:128]``. For an invalidation captured on edge C, the
valid bits are cleared and the entries marked on edge C + 1, and
``inv_done`` is high for the one cycle after edge C + 1. The top
samples it on edge C + 2.

10 Scan and test ports
======================

The top's scan and test ports are listed below. They are used in test
only, and ``scan_en`` and ``test_mode`` are held at 0 in functional
operation.

.. table:: Scan and test ports

   ====================  =====  ========================================================
   Port                  Dir    Description
   ====================  =====  ========================================================
   ``scan_en``           in     scan shift enable, 1 while the chains shift
   ``test_mode``         in     1 in test, which opens every clamp
   ``scan_in[40:0]``     in     scan chain inputs, ``scan_in[34:0]`` in releases 1.0
                                and 1.1
   ``scan_out[40:0]``    out    scan chain outputs, ``scan_out[34:0]`` in releases 1.0
                                and 1.1
   ====================  =====  ========================================================

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The chains are
assigned to the bits as below. In release 1.2 each of the top's
``clk_core`` chains 32 and 33 of release 1.1 is cut into four pieces
in its order, and its first piece keeps the chain's own bit.

.. table:: Scan bits

   ===============  ==========  ========  =======================================================
   Bits             Clock       Release   Chain
   ===============  ==========  ========  =======================================================
   ``[4N+3:4N]``    clk_core    all       the four chains of partition N
   ``[32]``         clk_core    all       top, in release 1.2 the first piece of chain 32
   ``[33]``         clk_core    all       top, in release 1.2 the first piece of chain 33
   ``[34]``         clk_reg     all       top, the ``clk_reg`` flops
   ``[37:35]``      clk_core    1.2       top, the second to fourth pieces of chain 32, in shift
                                          order from bit 35
   ``[40:38]``      clk_core    1.2       top, the second to fourth pieces of chain 33, in shift
                                          order from bit 38
   ===============  ==========  ========  =======================================================
