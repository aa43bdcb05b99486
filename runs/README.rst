.. ======================================================================
.. README.rst  Table of layout runs and their records
.. ======================================================================

==================
Clamper-DCU runs
==================

1 Runs
======

Each layout run that decided something has a record in this folder,
named after its level and number. The table below gives the stage each
run reached and its figures. Slacks are those of the sign-off command
(setup at SS, hold at FF, on extracted wires) unless the stage is
placement, where they are the flow's with an ideal clock. Overflow is
that of the final global route, and DRC counts the markers of the
router's checker. Area is the standard-cell area without fill and taps.
The placement row is the one that runs 02 and 03 started from.

=================  ==========================  ===================  ==========  ==========  ===========  ========  =====  ==========
Run                Commit or state             Stage reached        WNS (ps)    TNS (ps)    Hold WNS     Overflow  DRC    Area (um2)
                                                                                            (ps)
=================  ==========================  ===================  ==========  ==========  ===========  ========  =====  ==========
dcu_part place     b3c9162                     placement            +66.7       0           n/a          n/a       n/a    4,569
dcu_part 01        b3c9162 and back-end        GDS, quick           +63.3       0           +4.6         0         4      4,884
                   scripts, uncommitted        sign-off
dcu_part 02        as 01, input buffers,       GDS, views, whole    +62.8       0           +4.5         0         4      4,932
                   8 ps hold margin            sign-off
dcu_part 03        as 02, 10 ps hold margin    GDS, views, whole    +64.3       0           +6.5         0         4      5,004
                                               sign-off
dcu_part 04a       82dca35, macro gaps on      GDS, views, whole    +68.8       0           +5.3         0         0      5,006
                   every side, uncommitted     sign-off
dcu_part 04b       26275c8, west register      GDS, views, layout   +44.1       0           +7.3         0         0      5,031
                   file kept in place          checks
dcu_part 05        bfebe8b, credit adders      GDS, views, whole    +79.5       0           +5.8         0         0      5,054
                   off the input path          sign-off, PASS
dcu_top 01         c43e3ce, back-end scripts   global route         -16.5 (1)   -749 (1)    -46 (1)      2         n/a    n/a
                   uncommitted
dcu_top 02         as 01, clock rule on half   global route         -36.6 (1)   n/a         -23.7 (1)    1         n/a    n/a
                   the levels
dcu_top 04         6a99c94, shared gates of    global route         -17.9 (1)   -44 (1)     +10.1 (1)    0         n/a    n/a
                   the arbiter left free
dcu_top 05         as 04, routed and streamed  GDS, quick sign-off  -8.2        -20         +0.5         0         0      n/a
dcu_top 06         as 05, output port buffers  GDS, whole sign-off  -13.1       -111        -11.1        0         0      n/a
                                               (stopped in drc)
dcu_top 07         2300fe5, grid cut pitch,    GDS, whole sign-off  -3.5        -8          +3.7         0         n/a    n/a
                   twelve VDD bumps, ECO       (stopped in drc)
dcu_top 08         as 07, M5 and M6 straps     detailed route       -8.8 (1)    -28 (1)     +7.5 (1)     5         0      n/a
                   in the strips
dcu_top 09         c6b6fb1, partition 05,      GDS, whole sign-off  +8.4        0           +5.3         7         0      8,711
                   grid of 08, corrected ECO   (OPEN)
dcu_top 10         06dfa4d, rebuild of 09      GDS, IR check        n/a         n/a         n/a          n/a       0      n/a
dcu_top 11         M8/M9 in 2.8 um slots,      GDS, slack, clocks,  +6.1        0           +8.3         0         0      n/a
                   VDD_CL 3 in 8               IR check
dcu_top 12         VDD_CL 7 in 16, 25 um       GDS, IR check        +7.1 (1)    0 (1)       +7.4 (1)     0         0      n/a
                   pads, checkerboard bumps
dcu_top 13         VDD_CL 8 in 16              GDS, IR check        +5.3 (1)    0 (1)       +4.7 (1)     0         0      n/a
dcu_top 14         b15f04d, grid of 12,        GDS, whole sign-off  +24.0       0           +7.7         0         0      8,441
                   view derate in the flow     PASS
dcu_top 15         6d785f5, BUFx16f in the     GDS, whole sign-off  +7.5        0           +7.0         0         0      8,059
                   tree, ECO hold 5 ps         PASS
dcu_top 16         4e5cb7e, views' setup       GDS (stopped)        +10.3 (1)   0 (1)       +5.2 (1)     0         0      n/a
                   checks x 1.07 in the flow
dcu_top 17         5689c6d, run 15 with the    GDS, whole sign-off  +7.5        0           +7.0         0         0      8,059
                   scaling in the ECO alone    PASS, flat PASS
dcu_part 06a       outline at 52 %, fill       GDS, views, whole    +48.7       0           +4.9         0         0      4,956
                   files as before             sign-off (IR fails)
dcu_part 06        737fab7, fill files on      GDS, views, whole    +87.5       0           +6.7         0         0      4,968
                   their strap pairs           sign-off (2)
dcu_top 18         4e8d00e, partition 06,      GDS, whole sign-off  -1.9        -2          +4.0         0         0      8,931
                   acknowledgment yield        (setup, IR fail)
dcu_top 19         03fa01f, hold buffers at    GDS, slack, clocks,  +1.7        0           +3.5         0         0      n/a
                   ports taken back            IR probe 20
clean run          94512c6, make signoff on    GDS, views, whole    +87.5 and   0 and 0     +6.7 and     0 and 0   0, 0   4,968 and
(part and top)     an empty build folder       sign-off PASS at     +1.7                    +3.5                            8,931
                                               both levels, own
                                               checks PASS
dcu_part 07        9c3ea74, release 1.1 ECO    GDS, views, whole    +50.9       0           +6.3         0         0      5,115
                   inside layout 06's outline  sign-off PASS
dcu_top 20         9c3ea74, layout 19 around   GDS, whole sign-off  +1.8        0           +1.8         0         0      8,931
                   partition 07                (3)
clean run 02       9c3ea74 to ee6e759, both    GDS, views, whole    +50.9 and   0 and 0     +6.3 and     0 and 0   0, 0   5,115 and
(part and top)     1.1 levels from an empty    sign-off with        +1.8                    +1.8                            8,931
                   build folder (4)            --release, PASS at
                                               both levels, own
                                               checks PASS
dcu_part 08        63328b3, spares in layout   GDS, views, whole    +47.4       0           +6.0         0         0      5,165
                   07                          sign-off PASS
dcu_part trial 01  fb2f2da, metal-only fix     GDS, whole sign-off  +47.4       0           +6.4         0         0      5,165
                   with three spares of 08     PASS (5)
dcu_top 21a        ab1edc8, chains cut,        GDS, whole sign-off  -1.5        -1.5        n/a (6)      0         0      n/a
                   spares, ECO on the flow's   (setup and clocks
                   SDC                         fail)
dcu_top 21b        6c713ea, ECO on sign-off's  GDS, whole sign-off  n/a (6)     n/a         n/a (6)      0         0      n/a
                   SDC, six flops a leaf       (clocks fail)
dcu_top 21         880c56f, leaves at 44 ps    GDS, whole sign-off  +2.9        0           +4.1         0         0      9,041
                   slew passed by              PASS, flat PASS
clean run 03       73fd9a8, releases 1.0, 1.1  GDS, views, whole    +47.4 and   0 and 0     +6.0 and     0 and 0   0, 0   5,165 and
(part and top)     and 1.2 from an empty       sign-off with        +2.9                    +4.1                            9,041
                   build folder in one make    --release, PASS at
                   signoff                     both levels, own
                                               checks PASS
dcu_top 22         33058ea, release 1.2.1      GDS, flow only       +5.3 (1)    0           +6.2 (1)     0         0      n/a
                   RTL, top's own flow
dcu_top 23a        001fa89, release 1.2 stage  GDS, whole sign-off  n/a (6)     n/a         n/a (6)      0         0      n/a
                   on run 22                   (clocks fail, 85.8
                                               ps at TT)
dcu_top 23b        as 23a, one buffer beside   scan stage, its own  n/a (6)     n/a         n/a (6)      0         0      n/a
                   the leaf driver             extraction (184 ps
                                               at spare flops)
dcu_top 23         7f517cf, two buffers for    GDS, whole sign-off  +6.4        0           +6.3         0         0      8,744
                   far spare flops             PASS (7), flat PASS
dcu_top 24         3c8cf84, the register       GDS, whole sign-off  +7.0        0           +5.7         0         0      n/a
                   port's leaf on a near net   PASS, flat PASS;
                                               window 30.9 ps (8)
dcu_top 25         as 24, two clock buffers    GDS, flow's reports  n/a         n/a         n/a          0         n/a    n/a
                   resized to BUFx16f          (window 37.4 ps)
dcu_top 26         098f0a8, clkbuf_window_0    GDS, whole sign-off  +7.0        0           +5.4         0         0      8,744
                   and entry 5's clock gate    PASS (9), flat PASS
                   on a near net               window 25.7 ps
clean run 06       e867fb4, releases 1.0 to    GDS, whole sign-off  +47.4 and   0 and 0     +6.0 and     0 and 0   0, 0   5,165 and
(part and top)     1.2.1 from an empty build   with --release,      +7.0                    +5.4                            8,744
                   folder in one make signoff  PASS at the 1.2
                                               partition and the
                                               1.2.1 top, own
                                               checks PASS
=================  ==========================  ===================  ==========  ==========  ===========  ========  =====  ==========

(1) The flow's slack, on global-route estimates or, for runs 08, 12,
13 and 16, on the flow's own extraction, since these runs did not
reach the sign-off command's timing when they were listed.

(2) Every check passed but ``record``, since the run was not recorded.

(3) Every check passed but ``levels``, which looked for release 1.0's
partition run; commit 7d77636 points it at the ECO partition's run.

(4) Not one ``make signoff`` from end to end: the steps and their
commits are listed in ``signoff_02_clean.rst``.

(5) Not released. Its partition-level bench is ``make trial-bench``.

(6) Not kept: the run was stopped in its rule deck once its setup or
clock checks had failed, and its report was not written.

(7) Recorded with ``--record``, then signed off with ``--release``
against that record (``dcu_top_09_r121.rst``, section 4).

(8) The flow's final clock report at slow, against the specification's
30 ps; ``scripts/check_clock_window.py`` fails on it.

(9) Signed off in clean run 06 (``signoff_06_clean.rst``), which laid
the top out again from its committed settings and gave the same DEF.

The records are listed below.

===================================  ===========================================================
Record                               Decision
===================================  ===========================================================
``dcu_part_01_first_route.rst``      SRAM clock pins on leaf buffers of their own, input port
                                     buffers, stacked SRAMs need a gap in the floorplan
``dcu_part_02_port_buffers.rst``     hold margin of repair raised to 10 ps
``dcu_part_03_hold_margin.rst``      hold at FF meets the 5 ps kept for flat timing, power and IR
``dcu_part_04_sram_gap.rst``         a gap of 0.288 um between neighbouring macros, the west
                                     register file kept over its VDD strap
``dcu_top_01_clock_tree.rst``        top trees balanced to the partitions' insertion delay,
                                     clock rule on half the levels, trunks on M6 and M7
``dcu_top_02_unit_fences.rst``       gates shared with the arbiter left free of the fences, with a
                                     free band in the east column
``dcu_top_03_route_signoff.rst``     output port buffers, open slack, IR and drc of the top
``dcu_top_04_grid_eco.rst``          cut pitch and M5/M6 straps in the top grid, twelve VDD bumps,
                                     the ECO stage, the whole sign-off of run 09
``dcu_part_05_credit_path.rst``      the core's accept taken out of the credit adders; the
                                     partition's whole sign-off passes
``dcu_top_05_grid_bumps.rst``        M8 and M9 slots shared by current, 25 um bump pads and a
                                     checkerboard of VDD_CL and VSS; the partition views' early
                                     delays derated in the layout flow; BUFx16f in the top's
                                     tree for the clock window; the views' setup checks scaled
                                     in the ECO; the whole sign-off of runs 14, 15 and 17
``dcu_part_06_outline.rst``          the partition sized at 52 % after the tree and hold repair;
                                     the fill files centred on their M5 strap pairs
``dcu_top_06_outline.rst``           the top around the larger partitions; hold buffers at ports
                                     taken back by the ECO; bump columns shifted so that every
                                     partition holds three, and the checkerboard per partition
``signoff_01_clean.rst``             one run of make signoff from a clean clone: both levels and
                                     every project check pass; the release's figures
``dcu_part_07_eco.rst``              release 1.1 placed again inside the released floorplan; the
                                     tree matched to 1.0's latency; port budgets from the top
``dcu_top_07_eco.rst``               the released top around partition 07, with ten hold
                                     buffers added and three taken back by its ECO stage
``signoff_02_clean.rst``             release 1.1 from a clean clone: both ECO levels pass with
                                     --release, and every project check passes
``dcu_part_08_r12.rst``              release 1.2: 25 spare clusters in the routed partition of
                                     release 1.1, no cell moved, utilization 52.96 %
``dcu_part_trial_01.rst``            a metal-only fix made with one spare flop and two spare
                                     gates, base layers frozen, equivalence with the trial RTL
``dcu_top_08_r12.rst``               release 1.2: the top's chains cut into eight with repeated
                                     nets to the cuts, 46 spare clusters, the hold ECO on
                                     sign-off's parasitics and constraints
``signoff_03_clean.rst``             releases 1.0, 1.1 and 1.2 from a clean clone in one make
                                     signoff: both 1.2 levels pass with --release
``signoff_04_clean.rst``             the clean run of release 1.3, stopped before its 1.3 steps;
                                     both 1.2 levels pass with --release again
``atpg_01_r13.rst``                  release 1.3's stuck-at pattern sets: coverage by class,
                                     SRAM shadow, slowest steps, checks, the 98 % misses
``signoff_05_clean.rst``             release 1.3 from an empty build folder in one make signoff:
                                     1.2 passes with --release and lock, 1.3 adds 1 h 27 min,
                                     two 1.3 checks fail and are fixed and run again
``atpg_02_r13.rst``                  the three sets of that run: copy groups, driven seeds and
                                     the RAM target order, faults left by unit
``dcu_top_09_r121.rst``              release 1.2.1: the top laid out again from the mended RTL in
                                     the outline and pins of release 1.2, far spare flops clocked
                                     through two buffers of their own, the register port's clock
                                     leaf driven from a near tree net, the window missed by 1.2 ps
                                     at SS, a buffer resize that was dropped
``dcu_top_10_window.rst``            the window's cause in run 24 (a driver of seven leaves over
                                     240 um, a clock gate on a leaf 73 um away); a buffer of their
                                     own for three leaves and the gate on a near net, run 26
``signoff_06_clean.rst``             release 1.2.1 from an empty build folder in one make signoff:
                                     the 1.2 partition and the 1.2.1 top pass with --release, every
                                     project check passes, the 1.3 steps on the 1.2 netlists
===================================  ===========================================================

2 Layout
========

The pictures below show the routed partition of release 1.1 (layout 07)
and of release 1.0 (layout 06), without their supply straps. The data
and tag SRAMs stand in the west and east columns, and the two
fill-queue register files at the middle of the south edge, in the same
places in both.

.. image:: dcu_part_eco_layout.png
   :width: 480

.. image:: dcu_part_layout.png
   :width: 480

The partition and top of release 1.2 (layouts 08 and 21) are shown
below with their spare clusters marked (``make r12-pictures``): each
level's own spares in yellow and, in the top, the partitions' spares in
magenta, over the dimmed metal of the layout, with the SRAMs in blue.

.. image:: dcu_part_r12_layout.png
   :width: 480

.. image:: dcu_top_r12_layout.png
   :width: 600

The top of release 1.2.1 (layout 23, ``make r121-pictures``) is drawn
in the same way. It keeps the outline, pins and partition places of
release 1.2, with its cells placed and routed again.

.. image:: dcu_top_r121_layout.png
   :width: 600

The routed top of release 1.1 (layout 20) is shown below; release 1.0's
is ``dcu_top_layout.png``.

.. image:: dcu_top_eco_layout.png
   :width: 600

3 IR maps
=========

The maps below show the static drop of the sign-off runs at the peak
workload's power, written by ``make ir-maps``: the partition's VDD_CL
and VSS, and the top's VDD, VDD_CL and VSS. At the top, VDD feeds the
cells in the strips and the east column, and each partition is one load
on VDD_CL, drawn over its outline at the drop of its supply pins. The
SRAMs count with their typical Liberty power, which is 2.6 to 6.2 times
the specification's figure, so every map is an upper estimate. The
maps named ``*_r121_*`` are those of the release 1.2.1 top (run dcu_top
26 in clean run 06, ``make r121-checks``; its partition is release
1.2's), those
named ``*_r12_*`` are those of release 1.2 (runs dcu_part 08 and
dcu_top 21, from ``make r12-checks``), those named ``*_eco_*`` of
release 1.1 (runs dcu_part 07 and dcu_top 20, from ``make
eco-checks``), and the others are release 1.0's clean run.

.. image:: dcu_top_r121_ir_VDD.png
   :width: 600

.. image:: dcu_top_r121_ir_VDD_CL.png
   :width: 600

.. image:: dcu_top_r121_ir_VSS.png
   :width: 600

.. image:: dcu_part_r12_ir_VDD_CL.png
   :width: 400

.. image:: dcu_part_r12_ir_VSS.png
   :width: 400

.. image:: dcu_top_r12_ir_VDD.png
   :width: 600

.. image:: dcu_top_r12_ir_VDD_CL.png
   :width: 600

.. image:: dcu_top_r12_ir_VSS.png
   :width: 600

.. image:: dcu_part_eco_ir_VDD_CL.png
   :width: 400

.. image:: dcu_part_eco_ir_VSS.png
   :width: 400

.. image:: dcu_top_eco_ir_VDD.png
   :width: 600

.. image:: dcu_top_eco_ir_VDD_CL.png
   :width: 600

.. image:: dcu_top_eco_ir_VSS.png
   :width: 600

.. image:: dcu_part_ir_VDD_CL.png
   :width: 400

.. image:: dcu_part_ir_VSS.png
   :width: 400

.. image:: dcu_top_ir_VDD.png
   :width: 600

.. image:: dcu_top_ir_VDD_CL.png
   :width: 600

.. image:: dcu_top_ir_VSS.png
   :width: 600
