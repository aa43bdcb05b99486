.. ======================================================================
.. integration.rst  Notes for chip integration of Clamper-DCU
.. ======================================================================

===============================
Clamper-DCU integration notes
===============================

1 Block
=======

Clamper-DCU is delivered as the hard block ``dcu_top``, the data-cache
unit of one eight-core cluster. It contains eight hardened partitions
(``dcu_part``), one per core, on the switched supply VDD_CL, and the
top's own logic on VDD, which clamps every partition output. The
ports, packets and registers are given in Clamper-DCU interface, and
the function and sequences in Clamper-DCU specification.

The outline, pins and bumps in sections 2 and 3 are those of the
released layout, top layout 19 built on partition layout 06. Every
measured figure comes from the clean sign-off run of both levels
(``runs/signoff_01_clean.rst``) unless another run is named.

2 Outline and pins
==================

2.1 Outline
-----------

The block is 617.166 x 306.450 um. The partitions, 134.352 x 138.240 um
each, stand in two rows of four. Partition N is in the north row for
N = 0 to 3 and in the south row for N = 4 to 7, counted from the west,
and the south row is mirrored about the x axis (MX). The regions of the
outline are listed below.

=============================  ============  =====================================================
Region                         Size (um)     Contents
=============================  ============  =====================================================
partitions                     134.352 x     one core's L1, buffers and invalidation matcher
                               138.240 each
west strip                     9.936 wide    register, clock, reset and scan pins, register logic
north and south strips         9.990 high    core pins, each core's request queue and clamps
central channel                9.990 high    return-bus broadcast
channels between partitions    9.936 wide    spacing and top wiring
east column                    40.014 wide   crossbar pins, arbiter and invalidation responder
=============================  ============  =====================================================

The width is 9.936 + 4 x 134.352 + 3 x 9.936 + 40.014 = 617.166 um,
and the height 3 x 9.990 + 2 x 138.240 = 306.450 um.

2.2 Pins
--------

The block has 2,055 signal pins, all on its edges. Each pin is
0.024 um wide and reaches 0.084 um in from the edge. The pin map below
is taken from the final DEF of top layout 19. Pitch is the distance
between neighbouring pin centres.

=======  ========================================  =====  =======  ================
Edge     Ports                                     Layer  Pins     Pitch (um)
=======  ========================================  =====  =======  ================
north    ``core0_`` to ``core3_``                  M5     4 x 203  0.336 to 0.384
south    ``core4_`` to ``core7_``                  M5     4 x 203  0.336 to 0.384
east     ``xbar_req_``, ``xbar_rtn_``              M4     280      1.056 to 1.104
west     ``reg_``, clocks, resets, scan,           M4     151      1.968 to 2.016
         ``test_mode``
=======  ========================================  =====  =======  ================

Each core group stands directly over the core pins of its partition.
The groups of cores 0 and 4 span x = 14.460 to 89.148 um, and each
column of partitions to the east repeats them 144.288 um further on.
Within a group the pins run from west to east in the order
``req_addr``, ``req_mask``, ``req_ready``, ``req_store``,
``req_store_ready``, ``req_thread``, ``req_valid``, ``req_wdata``,
``rsp_error``, ``rsp_rdata``, ``rsp_thread``, ``rsp_valid`` and
``store_pending``, each bus with bit 0 to the west.

The east and west edges hold the groups below, from the south, each
bus with bit 0 to the south. Positions are pin centres, from the
block's lower-left corner.

=======  ==============================  ===================
Edge     Ports                           y (um)
=======  ==============================  ===================
east     ``xbar_req_data[64:0]``         2.556 to 71.676
east     ``xbar_req_credit[1:0]``        72.732 to 73.836
east     ``xbar_rtn_ready``              74.892
east     ``xbar_rtn_valid``              75.996
east     ``xbar_rtn_data[144:0]``        77.052 to 232.620
east     ``xbar_req_valid``              233.676
east     ``xbar_req_data[129:65]``       234.780 to 303.900
west     ``reg_req``                     2.988
west     ``reg_write``                   5.004
west     ``reg_addr[7:0]``               7.020 to 21.036
west     ``reg_wdata[31:0]``             23.052 to 85.116
west     ``rst_reg_n``                   87.132
west     ``clk_reg``                     89.148
west     ``scan_in[34:0]``               91.116 to 159.228
west     ``scan_en``                     161.244
west     ``test_mode``                   163.260
west     ``scan_out[34:0]``              165.228 to 233.340
west     ``clk_core``                    235.356
west     ``rst_core_n``                  237.372
west     ``reg_ack``                     239.340
west     ``reg_rdata[31:0]``             241.356 to 303.468
=======  ==============================  ===================

2.3 Routing over the block
--------------------------

The partitions use M1 to M6. The top routes signals on M2 to M7 and
its supply grid on M7 to M9, with M8 and M9 for supplies only. The
top's abstract blocks M1 to M9 over the whole outline, so the chip
routes nothing over the block and meets its signal pins at the edges.

3 Supplies and bumps
====================

3.1 Supplies
------------

The block uses the supplies below, all at the same voltage (0.63 V at
SS, 0.70 V at TT, 0.77 V at FF). Their pins are M9 straps, 1.76 um
wide, which run from south to north across the block in slots of
2.8 um. Of every 16 slots VDD_CL and VSS take seven each and VDD two,
because VDD_CL feeds the eight partitions and VSS returns both
supplies.

=========  ====================================  ===================  ==========
Supply     Serves                                Switching            M9 straps
=========  ====================================  ===================  ==========
VDD        the top, its clamps and registers     always on            27
VDD_CL     the eight partitions                  off-chip, by the     96
                                                 cluster's regulator
VSS        both                                  never                97
=========  ====================================  ===================  ==========

There is no on-chip switch and no isolation or level-shifter cell. The
clamps are ordinary gates of the top on VDD. The block drew 277.4 mW
at TT on the peak workload (Clamper-DCU specification, section 4.7),
259.8 mW of it in the eight partitions at 32.48 mW each.

3.2 Bump plan
-------------

The supplies enter through bumps on a 50 um array of 12 x 6 sites,
shifted in x so that every partition holds three columns of sites. VDD
takes the 13 sites nearest the top's cells, and VDD_CL (34 sites) and
VSS (25 sites) share the others as a checkerboard whose colour is
chosen over each partition's own sites. VDD keeps at least twelve sites in any layout, because
the top's cells lie along three strips 600 um long and the east column.
Every site carries a 25 x 25 um pad, which meets every M9 strap of its
net under it. The chip must supply pads of that size at exactly these
sites, on these nets.

The map below gives the net of each site of the released layout (top
layout 19). Columns give x and rows give y of the pad centres, in um
from the block's lower-left corner, with north at the top. ``make
place-top`` writes the same list for each layout, with the site names
(``build/dcu_top/bumps.csv``), and ``make targets-final`` checks that
the sign-off configuration's IR sources are those of this plan.

=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
y        18.500   68.500   118.500  168.500  218.500  268.500  318.500  368.500  418.500  468.500  518.500  568.500
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
278.225  VDD_CL   VDD      VDD_CL   VDD      VDD_CL   VDD      VDD_CL   VSS      VDD      VSS      VDD_CL   VDD
228.225  VSS      VDD_CL   VSS      VDD_CL   VSS      VDD_CL   VSS      VDD_CL   VSS      VDD_CL   VSS      VDD_CL
178.225  VDD_CL   VSS      VDD_CL   VSS      VDD_CL   VSS      VDD_CL   VDD      VDD_CL   VSS      VDD_CL   VDD
128.225  VSS      VDD_CL   VSS      VDD      VDD_CL   VSS      VDD_CL   VSS      VDD_CL   VDD_CL   VSS      VDD_CL
78.225   VDD_CL   VSS      VDD_CL   VDD_CL   VSS      VDD_CL   VSS      VDD_CL   VSS      VSS      VDD_CL   VSS
28.225   VDD      VDD_CL   VDD      VSS      VDD_CL   VDD      VDD_CL   VSS      VDD      VDD_CL   VDD      VDD_CL
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

3.3 Static drop
---------------

The specification allows 3 % of the supply on each rail at 1.25 times
the peak workload's power, which is 2.4 % at that power. The
partitions take 0.8 % and the top 1.6 %, and the two drops add. The
block's analysis takes the pads as ideal sources on the M9 straps, so
any drop above the bumps adds to the block's and is not covered by
this budget. The drops of the latest recorded runs are listed below.

=========  ================  ================  ==========  ==========
Rail       Partition limit   Partition         Top limit   Top
=========  ================  ================  ==========  ==========
VDD                                            1.6 %       0.964 %
VDD_CL     0.8 %             0.743 %           1.6 %       1.463 %
VSS        0.8 %             0.718 %           1.6 %       1.114 %
=========  ================  ================  ==========  ==========

SRAM power comes from typical views, in which each SRAM draws 2.6 to
6.2 times the specification's figure, so all these drops are upper
estimates.

4 Clocks, resets and modes
==========================

The block needs the clocks and control inputs below.

================  =================================================================
Port              Requirement
================  =================================================================
``clk_core``      1.111 ns (900 MHz) in ``func``, met at SS, 0.63 V, 100 C, with
                  33 ps of setup and 8 ps of hold uncertainty. 10 ns in ``shift``.
``clk_reg``       10 ns (100 MHz), asynchronous to ``clk_core``
``rst_core_n``    active low, asynchronous, held for at least three ``clk_core``
                  cycles with ``clk_core`` running
``rst_reg_n``     active low, asynchronous, held for at least three ``clk_reg``
                  cycles with ``clk_reg`` running
``scan_en``       0 in ``func``, 1 while the chains shift
``test_mode``     0 in ``func``, 1 in test
================  =================================================================

Each reset passes a two-flop synchronizer in its own domain and is
then used synchronously, because no ASAP7 scan flop has an
asynchronous reset. Both clocks must therefore run while their resets
are asserted. Each reset may be asserted alone and in any order with
the other. ``rst_reg_n`` resets only the register port and leaves the
clamps, the partition resets and all traffic unchanged.

The block is timed in the two modes below.

=========  ============  ============  =========================
Mode       ``clk_core``  ``clk_reg``   ``scan_en``, ``test_mode``
=========  ============  ============  =========================
func       1.111 ns      10 ns         0, 0
shift      10 ns         10 ns         1, 1
=========  ============  ============  =========================

5 Port timing
=============

The block meets its timing with the external delays below on inputs
and outputs alike, with a minimum of 0 ps. Each is the part of the
cycle that the chip may spend outside the block.

=================================================  ===========  ================
Ports                                              Clock        External delay
=================================================  ===========  ================
``xbar_*``                                         clk_core     720 ps
``core*``                                          clk_core     450 ps
``reg_*``                                          clk_reg      4 ns
``scan_en``, ``test_mode``, chains 0 to 33         clk_core     200 ps
chain 34 (``scan_in[34]``, ``scan_out[34]``)       clk_reg      200 ps
=================================================  ===========  ================

Every delay counts from the mean arrival of its clock at the block's
port registers, not from the clock pin. The top constraints take as
reference the register whose arrival lies nearest that mean at every
corner. The block's Liberty views time the ports from the clock pins,
with the clock's insertion delay in their arcs, so the chip checks
its side of each budget with those views. The budgets assume a
``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output. The
resets need no timing outside the block.

6 Crossbar and L2
=================

6.1 Obligations
---------------

The crossbar and the L2 must keep the rules below (Clamper-DCU
interface, sections 4 and 5).

==========================  =======================================================================
Item                        Rule
==========================  =======================================================================
request credits             a pool of ``XBAR_REQ_CREDITS`` = 8. The credit of a load or store sent
                            in cycle P returns as a pulse on ``xbar_req_credit[0]`` no later than
                            cycle P + 8 (``REQ_CREDIT_RETURN``), whether or not the L2 has taken it.
acknowledgment credits      a pool of ``XBAR_ACK_CREDITS`` = 8 on ``xbar_req_credit[1]``. An
                            invalidation on every return cycle is sustained only when each credit
                            returns within 3 cycles of its acknowledgment. Credits returned after
                            8 cycles carry 8 acknowledgments in 13 cycles, which covers the L2's
                            rate (Clamper-DCU interface, section 4).
return port                 nothing is sent while ``xbar_rtn_ready`` is low. Each return copies the
                            epoch bit of its request, which is always 0.
invalidation rate           at most ``INV_RATE_COUNT`` = 4 invalidations in any
                            ``INV_RATE_WINDOW`` = 8 consecutive ``clk_core`` cycles
outstanding invalidations   at most ``INV_QUEUE_DEPTH`` = 16 unacknowledged, each with an 8-bit
                            identifier distinct from the others
store acknowledgment        sent only after the DCU has acknowledged every invalidation of the
                            store's 64-byte block that the L2 created before it processed the
                            store, and every one that the store caused
answer order                the requests of one core are answered in the order sent, and the
                            crossbar keeps that order on the return port. An invalidation that
                            names core c reaches the return port before every answer to core c of
                            a request that the L2 processes after creating it.
directory                   per core, the L1 lines by set and way. An installing load replaces the
                            record of its set and way and removes every other record of its line,
                            and a non-allocating load changes none. An invalidation names every set
                            and way that holds its block, and its records are removed when it is
                            sent.
==========================  =======================================================================

The store order matters because a core that sees its store
acknowledged can signal other cores, whose loads must no longer hit the
old copies.

6.2 Guarantees
--------------

In return the block guarantees the behaviour below.

==========================  =======================================================================
Item                        Guarantee
==========================  =======================================================================
returns                     one return taken every cycle while ``xbar_rtn_ready`` is high, with no
                            backpressure
invalidation                applied in every partition within five ``clk_core`` edges of the edge
                            that launches it outside the DCU, then one acknowledgment with the same
                            identifier, in invalidation order
request wait                every load and store on ``xbar_req`` at most ``REQ_WAIT_MAX`` = 220
                            cycles after the edge that ends its transfer on the core port, while the
                            credit rule holds, at any invalidation rate
request share               within the invalidation rate, acknowledgments leave at least half of the
                            request port's cycles to loads and stores
request order               the requests of one core leave in the order the core sent them
missed invalidation         if a partition that is neither clamped nor in reset does not apply an
                            invalidation in time, no acknowledgment is sent and ``STATUS`` bit 16
                            is set
==========================  =======================================================================

6.3 Reset exchange
------------------

``rst_core_n`` clears every L1 valid bit, buffer, queue and credit
count, and ``xbar_rtn_ready`` stays low from the start of the reset
until the block can take returns. The block keeps no state of earlier
requests, so while ``xbar_rtn_ready`` is low the crossbar and the L2
must do the following:

* discard every request of this DCU that they still hold, and every
  return addressed to it,
* reset both credit pools to 8 on both sides,
* once ``xbar_rtn_ready`` rises, send again every invalidation that
  this DCU has not acknowledged, with those created meanwhile.

7 Register port and power sequencing
====================================

7.1 Registers
-------------

The register port uses a four-phase handshake on ``clk_reg``
(Clamper-DCU interface, section 6). Every access is applied on a
``clk_core`` edge, so ``clk_core`` must run, and an access takes about
five ``clk_reg`` cycles. The registers that the sequences use are
listed below.

========  ==============  ======  ===============  ================================================
Address   Name            Access  Reset value      Bits
========  ==============  ======  ===============  ================================================
``0x00``  ``CLAMP``       RW      ``0xff``         ``[7:0]`` 1 clamps every output of partition N
``0x04``  ``PART_RESET``  RW      ``0xff``         ``[7:0]`` 1 holds partition N in reset. A bit
                                                   stays 1 while ``CLAMP[N]`` is 1 outside test
                                                   mode.
``0x08``  ``STATUS``      RO                       ``[7:0]`` partition N in reset, drain included.
                                                   ``[15:8]`` partition N has loads or stores in
                                                   its top queue, on the row bus or at the
                                                   crossbar. ``[16]`` an invalidation missed its
                                                   result, sticky, cleared by a write of 1.
``0x0c``  ``ID``          RO      ``0x0dc0_0001``  identifier
========  ==============  ======  ===============  ================================================

The clamps follow a ``CLAMP`` write two ``clk_core`` cycles after it
is applied, and ``STATUS`` is one cycle old when read. Both delays are
far shorter than one access, so the sequences below need no wait
beyond the accesses themselves.

7.2 After a clk_core reset
--------------------------

After ``rst_core_n`` every partition is clamped and held in reset.
Software writes ``0x00`` to ``CLAMP`` and then, in a later access,
``0x00`` to ``PART_RESET``. The clamps must open first, because a
partition that runs behind a closed clamp can accept a request whose
ready its core never saw and lose its own responses and requests. The
DCU keeps a ``PART_RESET`` bit at 1 while its clamp is closed, so a
write of ``0x00`` that takes effect before the ``CLAMP`` write, or after
a clk_core reset has closed the clamps again, leaves the partitions in
reset.

An access that ``rst_core_n`` cuts is performed exactly once, either
before the reset, which then clears it, or after it (Clamper-DCU
interface, section 2.1). Software that sees a clk_core reset during the
sequence reads ``CLAMP`` and ``PART_RESET`` back and starts again from
the ``CLAMP`` write.

7.3 Power off
-------------

VDD_CL serves all eight partitions, so they are turned off together.
The cores must be idle, with no request offered and no load
outstanding. Stores may still be outstanding. Software then turns the
rail off in the steps below.

1. Write ``0xff`` to ``CLAMP``.
2. Read ``STATUS`` until bits ``[15:8]`` are 0, so that no load or
   store of any partition is still in the top queues, on the row buses
   or at the crossbar.
3. Write ``0xff`` to ``PART_RESET``.
4. Switch VDD_CL off at its regulator.

While VDD_CL is off, every clamp holds its partition's outputs at 0
except ``inv_done``, which is held at 1, so every invalidation is
still acknowledged. The top queues are empty and no top output or
flop is unknown. The off-state check passed on the final netlist of
the released top.

7.4 Power on
------------

Software turns the rail on in the steps below, with ``clk_core``
running throughout.

1. Switch VDD_CL on and wait until the rail is stable.
2. Read ``STATUS`` once, with ``PART_RESET`` still at ``0xff``. This
   gives the synchronous partition reset time to act on the newly
   powered flops.
3. Write ``0x00`` to ``CLAMP``.
4. Write ``0x00`` to ``PART_RESET``.

The clamps must open only after the reset has acted, because the flops
come up with unknown values that would otherwise reach the top queues
and the responder. They must open before the reset is released, for
the reason given in section 7.2.

8 Scan and test
===============

The block has 35 scan chains in releases 1.0 and 1.1, and 41 in
release 1.2, which cuts the top's two ``clk_core`` chains into eight
(section 12.2). Each chain lies within one supply and one clock, and
the clock gates take ``scan_en`` at their test input. The chains shift
at 10 ns on both clocks with ``scan_en`` and ``test_mode`` high.
``test_mode`` opens every clamp, so that the partition chains reach
the top pins, and VDD_CL must therefore be on whenever ``test_mode``
is high.

The chains of release 1.0 are listed below. Their lengths and
polarities were traced by the scan flush (``make scan-flush``) on the
final netlists of partition layout 06 and top layout 18, which shifted
a pattern through all 35 chains and passed. Top layout 19 changed only hold buffers, and
the clean run's scan flush passed on all 35 chains of its netlist.

====================================  ============  ========  ===============  ===============
Chains (``scan_in``, ``scan_out``)    Clock         Supply    Flops            Output inverted
====================================  ============  ========  ===============  ===============
``[4N+3:4N]``, partition N            clk_core      VDD_CL    1,951 each       yes
``[32]``, top                         clk_core      VDD       5,936            no
``[33]``, top                         clk_core      VDD       5,935            yes
``[34]``, top                         clk_reg       VDD       58               no
====================================  ============  ========  ===============  ===============

In release 1.0 the block holds 74,361 scan flops, 62,432 of them in
the partitions.

9 Views
=======

9.1 Hand-off
------------

``make handoff`` writes the views below from the finished layouts and
their sign-off runs, lists them with their sources in a manifest, and
reads every view back. The views of ``dcu_part`` are needed only to
rebuild or analyse the top. From release 1.2 the views include each
level's spare list, which the read-back matches against the level's
netlist.

============================  ===========================================================
View                          Content
============================  ===========================================================
GDS                           ``dcu_part``, and ``dcu_top`` merged with the eight
                              partitions, four of them mirrored
black-box list                the SRAM cells that stand empty in both GDS files
LEF abstracts                 ``dcu_top`` for the chip, ``dcu_part`` for the top
Liberty                       each level in ``func`` and ``shift`` at SS, TT and FF
netlists                      Verilog of each level as signed off, with and without
                              supply pins
SPEF                          each level at SS, TT and FF
SDC                           each level in ``func`` and ``shift``
UPF                           PD_TOP on VDD, PD_CL on VDD_CL, and the clamps as isolation
                              with no cell to insert
IR maps                       static drop of every rail at each level, with a table
off-state simulation          the testbench, file list and result of the off-state check
                              on the handed-off top netlist
spare lists (1.2)             the spare cells of each level with their places and clock
                              leaves (section 12.3)
stuck-at test (1.3)           the ``top``, ``top_unwrapped`` and ``part`` pattern sets in
                              STIL, a coverage report of each by class and cause, and the
                              test program notes (section 13)
============================  ===========================================================

9.2 What the views assume
-------------------------

The views rest on the assumptions below.

* The partition's abstract blocks M1 to M6 over its outline and has
  its supply pins (VDD_CL, VSS) on M6. The top's abstract blocks M1 to
  M9 and has its supply pins (VDD, VDD_CL, VSS) on M9.
* Each Liberty view is written in a session of its own corner. With
  several corners loaded, the fast view would take the slow
  clock-to-output and hide hold misses.
* The Liberty views are written without ``set_driving_cell``, because
  the clock port's driver would otherwise be counted into every arc.
  The drivers of the ports, the clocks' included, are timed by the
  chip.
* The top's Liberty views are written with the partition's handed-off
  views of the same mode and corner, and leave out the exceptions of
  the ``clk_core`` and ``clk_reg`` crossings, so their checks on those
  paths may be too tight.
* The kit gives the SRAMs typical views only, derated by 10 % either
  way in place of slow and fast views. Every timing and power figure
  that involves an SRAM is therefore an estimate.
* The kit has one set of extraction rules, which serves every corner.
* The handed-off SDC is written by the timer with all three corners
  loaded, so its reference registers are those of the port budgets at
  SS, TT and FF. It states its units (ps and fF) and needs neither the
  project's environment nor the sign-off installation.

10 Known limits
===============

The SRAMs have no layout in the kit and are black boxes in the GDS.
Their LEF gives the outline and pins, and the chip must merge their
layout before tape-out. The block holds the SRAMs below.

=======================  ===============  ==============  ========
Cell                     Size (um)        Per partition   In block
=======================  ===============  ==============  ========
``fakeram_256x64``       16.72 x 42.0     4               32
``fakeram7_128x64``      16.72 x 21.6     2               16
``fakeregfile_64x64``    8.36 x 28.0      2               16
=======================  ===============  ==============  ========

The remaining limits and thin margins are listed below.

============================  ==========================================================  ==================
Item                          Figure                                                      Run
============================  ==========================================================  ==================
DRC coverage                  385 of 1,922 windows checked at the top, 40 of 196 in the   clean run
                              partition. Markers of the rules that stock blocks also
                              break are not judged (498,070 at the top in 14 rules,
                              21,795 in the partition in 10).
antenna                       not checked, since the kit has no antenna rules             clean run
setup at func SS              +1.7 ps at the top, from ``xbar_rtn_data[72]`` into the     clean run
                              return bus's first flop
hold at FF                    +3.5 ps at the top, from ``core6_req_thread[0]`` into       clean run
                              ``u_part6``; +6.7 ps inside the partition
VDD_CL drop at the top        0.14 % of the supply below its limit (section 3.3)          clean run
clock window                  port registers within 16.4 ps of the mean arrival at SS,    clean run
                              of the 30 ps allowed
============================  ==========================================================  ==================

Flat timing joins the parasitics of both levels at every partition pin
and passed in both modes at SS and FF in the clean run.

11 Release 1.1
==============

Release 1.1 changes the inside of ``dcu_part`` only: an eight-row
store-combining buffer takes the place of the merge buffer, and each
thread holds five stores awaiting acknowledgment instead of six
(Clamper-DCU specification, sections 1.4 and 9). It is an ECO of
release 1.0, laid out inside the released partition outline
(``runs/dcu_part_07_eco.rst``) and integrated in the released top
(``runs/dcu_top_07_eco.rst``). The sections above give release 1.0's
figures where they name its runs. The tables below list what changes
for chip integration and what does not.

.. table:: Unchanged in release 1.1

   ===============================  ========================================================
   Item                             State
   ===============================  ========================================================
   ports, packets, registers        as in Clamper-DCU interface; no port, field or register
                                    is added, removed or changed
   outline and pins of the block    identical: the top's frozen check passed on pins and
                                    outline against top layout 19
   partition abstract               the LEF of ``dcu_part`` is byte-identical to release
                                    1.0's
   bumps, supplies, UPF, SDC        as in sections 3, 4 and 5
   sequences                        the resets, clamps and power sequences of section 7
   partition clock insertion        matched to release 1.0's mean register latency within
                                    3 ps at both corners, so the top's tree stands
   ===============================  ========================================================

.. table:: Changed in release 1.1

   ===============================  ========================================================
   Item                             Change
   ===============================  ========================================================
   partition GDS, netlist, SPEF,    new; the partition is placed and routed again inside
   Liberty                          its outline
   top netlist, SPEF, Liberty, GDS  ten BUFx2 hold buffers added at partition inputs and
                                    three removed on the return bus, and the new partition
                                    merged
   store behaviour                  an acknowledgment frees its store at its merge, so
                                    ``core_store_pending`` can fall earlier, and a store's
                                    bytes are seen by every thread from the merge
                                    (Clamper-DCU interface, section 8)
   store rate                       one 32-bit store a cycle from a core's eight threads to
                                    lines they hold (release 1.0: one in two cycles)
   partition scan chains            four chains of 1,882 to 1,884 flops each (release 1.0:
                                    1,951); the block holds 72,201 scan flops, 60,272 of
                                    them in the partitions
   partition power                  32.42 mW at TT on the peak workload (release 1.0:
                                    32.48 mW)
   top timing margins               setup +1.8 ps at func SS into the return bus's first
                                    flop, hold +1.8 ps at FF into ``u_part1``
   ===============================  ========================================================

The chip's test program must take the new chain lengths. Software and
the cores see no change beyond the faster store acceptance and the
earlier fall of ``core_store_pending``.

12 Release 1.2
==============

Release 1.2 prepares the base layers for tapeout and changes no
function (Clamper-DCU specification, section 10). Both levels hold
clusters of spare cells for later metal-only fixes, and the top's two
``clk_core`` scan chains are cut into eight, which widens ``scan_in``
and ``scan_out`` to 41 bits. Both levels are built on the routed
layouts of release 1.1, and every placed cell keeps its place. The
changes of release 1.1 in section 11 stand. The tables below list what
changes for chip integration and what does not.

.. table:: Unchanged in release 1.2

   ===============================  ========================================================
   Item                             State
   ===============================  ========================================================
   function                         ports other than the scan ports, packets, registers and
                                    behaviour as in Clamper-DCU interface and section 11
   outline                          as in section 2.1
   pins of release 1.1              every pin keeps its layer and place. The frozen check of
                                    the 1.2 top compares the outline, the pins and every
                                    cell's place with release 1.1's and excepts only the
                                    twelve new pins.
   partition abstract               compared byte for byte with release 1.1's by the checks
                                    of release 1.2
   bumps, supplies, UPF             as in section 3 and section 9.1
   clocks, resets, modes            as in section 4
   port timing                      the budgets of section 5. Bits 35 to 40 take the 200 ps
                                    of the other ``clk_core`` scan bits.
   sequences                        the resets, clamps and power sequences of section 7
   ===============================  ========================================================

.. table:: Changed in release 1.2

   ===============================  ========================================================
   Item                             Change
   ===============================  ========================================================
   scan ports                       ``scan_in[40:0]`` and ``scan_out[40:0]``, 41 chains
                                    (releases 1.0 and 1.1: ``[34:0]``, 35 chains)
   signal pins                      2,067, 163 of them on the west edge (section 12.1)
   top scan chains                  eight ``clk_core`` chains of about 1,484 flops in place
                                    of two of 5,935 and 5,936 (section 12.2)
   spare cells                      clusters in both levels, so that every standard-cell
                                    site lies within 25 um (partition) or 50 um (top) of one
   GDS, netlists, SPEF, Liberty     both levels hold their spares, and the top also the
                                    repeaters of its new scan nets and the changes of its
                                    hold ECO
   views                            the spare list of each level is added (section 12.3)
   ===============================  ========================================================

12.1 Scan pins
--------------

The six new ``scan_in`` and six new ``scan_out`` pins stand on the west
edge on M4, each midway between two pins of its own group and on a
track. ``scan_in[35+k]`` is placed between ``scan_in[28+k]`` and
``scan_in[29+k]``, and ``scan_out[35+k]`` between ``scan_out[k]`` and
``scan_out[k+1]``, for k = 0 to 5, so the pitch falls to about 1 um
there. The groups keep the extents of section 2.2, and every other pin
keeps its place. The new pins of the final DEF of the 1.2 top (run
dcu_top 21) are listed below, with the y of each pin's centre at
x = 0.042 um.

===============  =====  =======  ================  =====  =======
Port             Layer  y (um)   Port              Layer  y (um)
===============  =====  =======  ================  =====  =======
``scan_in[35]``  M4     148.236  ``scan_out[35]``  M4     166.236
``scan_in[36]``  M4     150.204  ``scan_out[36]``  M4     168.252
``scan_in[37]``  M4     152.220  ``scan_out[37]``  M4     170.268
``scan_in[38]``  M4     154.236  ``scan_out[38]``  M4     172.236
``scan_in[39]``  M4     156.252  ``scan_out[39]``  M4     174.252
``scan_in[40]``  M4     158.220  ``scan_out[40]``  M4     176.268
===============  =====  =======  ================  =====  =======

12.2 Scan chains
----------------

Each of the top's two ``clk_core`` chains is cut into four pieces in
its stitched order. The first piece of chain 32 keeps bit 32, and
the next three take bits 35, 36 and 37 in shift order. Chain 33 keeps
bit 33 and continues on bits 38, 39 and 40. The partition chains 0 to
31 and the ``clk_reg`` chain 34 are unchanged. Every chain lies within
one supply and one clock, and the shift conditions of section 8 stand.

The table below is generated from the scan flush of the release 1.2.1
top (``make chain-table-r121``), and ``make r121-checks`` fails when it
no longer matches that run. The 1.2.1 top is placed again, so its
``clk_core`` pieces hold 1,484 or 1,485 flops and some invert their
output where release 1.2's did not (``doc/chain_table_r12.rst``, which
``make r12-checks`` holds to the 1.2 top).

.. include:: chain_table_r121.rst

The chip's test program must take the 41 chains with the lengths and
polarities of the table. The shift cycles of each pattern are set by
the longest chain, now a partition chain of 1,884 flops, in place of
the 5,936 of chain 32 in release 1.1, so a pattern shifts in about a
third of the time.

12.3 Spare lists
----------------

The spare list of each level is handed off as a CSV file
(``spares/dcu_part_spares.csv``, ``spares/dcu_top_spares.csv``) with
one row per spare cell and the columns below.

==============  ==================================================================
Column          Content
==============  ==================================================================
``instance``    instance name, ``spare_`` followed by the cluster and the cell
``cell``        library cell
``x_um``        x of the cell's placement origin, in um, as in the level's DEF
``y_um``        y of the same point
``cluster``     cluster name (``cNN``)
``clock_leaf``  for a spare flop, the ungated ``clk_core`` leaf net at its clock
                pin, and empty for every other cell
==============  ==================================================================

The places in the partition's list are in the partition's own
coordinates, so for partition N they follow its placement and, in the
south row, its mirroring (section 2.1). Every spare is ``dont_touch``,
its inputs are tied low and its outputs are left open, and the spare
flops join no chain. A chip flow that reads the block's netlists must
keep the spares.

12.4 Metal-only fixes
---------------------

A fault found after the base masks are made is fixed with the spares
and the metal layers only, by the procedure of Clamper-DCU
specification, section 10.3. No instance is created, moved, resized or
removed, and the outline and pins stay, so the abstracts and the bump
plan stand. The fix is signed off with the base layers held frozen
against the released layout. It is handed over with new GDS, netlists,
parasitics and Liberty views, and with spare lists from which the
spares it used are removed. The procedure has been tried once, on the
partition, in a trial that is not part of any release.

13 Release 1.3: test program
============================

Release 1.3 adds the stuck-at patterns of the 1.2 layouts and changes
no view of release 1.2 (Clamper-DCU specification, section 11). The
chip's test program applies them through the 41 chains of section
12.2.

13.1 Protocol
-------------

Every pattern loads all chains, captures and unloads, and the unload
of one pattern overlaps the load of the next. The pins are driven as
the table below gives.

====================  =========  ===========  ========================================================
Step                  scan_en    test_mode    Clocks and pins
====================  =========  ===========  ========================================================
load and unload       1          1            1,884 cycles of both clocks at 10 ns, ``scan_in``
                                              driven and ``scan_out`` strobed in every cycle
dead cycle            changes    changes      both clocks stopped low
capture               0          1 or 0       inputs applied and outputs strobed, then one pulse of
                                              ``clk_core`` or ``clk_reg``, or up to three
                                              ``clk_core`` pulses at 10 ns
dead cycle            changes    changes      both clocks stopped low
====================  =========  ===========  ========================================================

``test_mode`` is 0 in capture only in the patterns of the ``tm0``
group, which test the clamps. ``scan_en`` and ``test_mode`` change only
in a dead cycle, so their transitions are not timed. The capture cases
of flat timing (``capture1`` and ``capture0``: ``scan_en`` 0,
``test_mode`` 1 or 0, both clocks at 10 ns) pass at SS and FF on the
1.2 layouts, with hold at FF of +4.3 ps, the same as in ``shift``.

13.2 What the chip must supply
------------------------------

The chip must provide the items below in test.

* Direct control of ``scan_en``, ``test_mode``, ``clk_core``,
  ``clk_reg`` and all 41 ``scan_in`` bits, and a strobe of all 41
  ``scan_out`` bits, in every pattern.
* VDD_CL on, since ``test_mode`` opens the clamps (section 8).
* For the ``top`` set, boundary wrappers that drive every functional
  input of the DCU and strobe every functional output. Without them
  the ``top_unwrapped`` set applies, which needs ``rst_core_n`` and
  ``rst_reg_n`` held high through the test and nothing else of the
  neighbouring blocks.

13.3 Pattern sets
-----------------

The sets are handed off in STIL (section 9.1) with a coverage report
each, as listed below. Test time counts the shift cycles of every
load at 100 MHz and the capture cycles, with the unload of the last
pattern.

=================  ===========  ===========  ==============  =====================================
Set                Patterns     Test time    Test coverage   Port assumption
=================  ===========  ===========  ==============  =====================================
``top``            7,296        137.6 ms     94.46 %         wrapped: every functional input
                                                             driven, every output strobed
``top_unwrapped``  5,496        103.6 ms     84.68 %         every functional input unknown, no
                                                             output strobed
``part``           5,570        105.0 ms     94.79 %         the partition alone, its own ports
=================  ===========  ===========  ==============  =====================================

The figures are those of run ATPG 02 (``runs/atpg_02_r13.rst``), made
again with the same figures in clean run 06
(``runs/signoff_06_clean.rst``). Both targets of 98 % are missed. The handed-off files carry
the figures of the build that writes them.

The fault classes and coverage figures are defined in Clamper-DCU
specification, section 11.1. Test coverage counts the collapsed fault
list.
