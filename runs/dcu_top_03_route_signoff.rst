.. ======================================================================
.. dcu_top_03_route_signoff.rst  Routed top, merged GDS and its sign-off
.. ======================================================================

===============================================
Runs dcu_top 05 and 06: routed top and sign-off
===============================================

1 Runs
======

Run 05 took the placement of run 04 (dcu_top_02_unit_fences.rst), with
the partition views and GDS of 19:42, through the clock tree, global
and detailed routing, fill and the GDS. The top is streamed with empty
partitions, and flow/dcu_top/merge_gds.py then places the partition's
own GDS under the eight copies, four of them mirrored (MX). The SRAMs
stay empty cells, as in the partition's GDS. The quick sign-off (slack,
electrical, clocks) was run on it.

Run 06 added a buffer on every output port, because the clamp gates
drove the core outputs directly, and was taken to the GDS again. The
whole sign-off was run on it.

2 Results
=========

The flow's figures are on the flow's own extraction, and the sign-off
figures on its own.

===================================  ==================  ==================
Item                                 Run 05              Run 06
===================================  ==================  ==================
global route overflow                0                   0
global route wire length             751,567 um          (not kept)
detailed route                       77 s, 0 markers     188 s, 0 markers
setup WNS, flow, SS                  -7.6 ps             -9.4 ps
hold WNS, flow, FF                   -5.4 ps             -14.0 ps
setup WNS, sign-off, func SS         -8.2 ps (5 ends)    -13.1 ps (24 ends)
hold WNS, sign-off, func FF          +0.5 ps             -11.1 ps (4 ends)
electrical, sign-off                 FAIL, 238 outputs   PASS
top cells, fill and taps aside       (not counted)       50,982
===================================  ==================  ==================

The clock report of run 06 on extracted wires is summarized below, at
SS (FF in brackets).

====================  ==================================  =================
Clock                 Top registers                       Partitions' own
====================  ==================================  =================
clk_core, 11,871      mean 600 ps (395), skew 61.5 ps     -25 to -10 ps
                      (44.0), worst 33.0 ps from mean     (-17 to 0) from
                      (25.3)                              the mean
clk_reg, 58           mean 126 ps, skew 16.8 ps           none
====================  ==================================  =================

The verdicts of the whole sign-off of run 06 are listed below.

=========================================  =======  ==================================================
Checks                                     Verdict  Figure or cause
=========================================  =======  ==================================================
lock, size, design, equiv, rtl, placement  PASS     equiv with scan_en = 0 and test_mode = 0
bench, grid, macros, coverage              PASS
lvs, parasitics, electrical, corners       PASS     partitions traced to their pins
power, routing                             PASS     top 17.05 mW at TT, partitions counted as 0
clocks, sdc, constrained, exceptions       PASS     16, 21, 19 and 3 items
slack                                      FAIL     setup -13.1 ps, hold -11.1 ps, see below
ir                                         FAIL     VDD 3.22 %, VDD_CL 0.00 %, VSS 0.64 %
structure                                  FAIL     23 unread inputs not under [[allow]]
crossings                                  FAIL     no [[crossing]] entries for the top
levels (run alone)                         FAIL     no run of dcu_part has judged its GDS
drc                                        stopped  38 of 366 windows in 26 min
gatesim, mutants, faults, goals, record    stopped  not reached
=========================================  =======  ==================================================

Lines from the sign-off log::

    fail setup/func/SS: -0.013092 ns (at least 0), core2_req_thread[2] to
         u_part2/core_req_thread[2]; 24 of 26098 endpoints miss, by 0.1108 ns in all
    fail hold/func/FF: -0.011071 ns (at least 0), scan_in[32] to
         u_regs.core_rdata[28]$_DFFE_PP_/SI; 4 of 26096 endpoints miss
    fail drop/VDD: 3.2203 % (at most 1.6), 22.5 mV at clkbuf_leaf_11_clk_core

3 Cause and fix
===============

The setup misses are all core inputs into the partitions
(core*_req_thread). The partition view asks 320 ps of setup there at
SS, and its hold at FF on the same pins is within 1 ps of failing, so
no delay at the top can serve both. The partition must give these
inputs more of its own budget.

The hold misses at FF (scan_in[32], a queue entry and a crossbar output
flop) are up to 11 ps, below the 10 ps margin that repair keeps in the
flow. The flow reads these paths better than sign-off, so the margin
should rise to about 20 ps in the next run.

The VDD drop comes from having only six VDD bumps, placed where the top
has most cells. The north strip between them reads the largest drop.
The bump plan should give VDD about twelve bumps along the strips.
VDD_CL carries no current in this run, because the partition's own run
did not pass and its power was therefore taken as 0, so its drop is
not yet known.

DRC of the merged GDS checks 366 windows of 10 um and took about 40 s a
window, so a whole run of the top needs about 4 hours for drc alone.
The run was stopped after 57 minutes to keep to the time available. The
38 windows that were checked hold 10,221 markers of V6.S.1-2-3 in the
top grid's via stacks from M2 to M7, which have no cut pitch, and a
few hundred of other rules (GCUT.AUX.1, M4.W.5, V1.M2.EN.2, M2.A.1 and
one the deck leaves unnamed). The M2 to M7 connection of the grid needs
the same cut pitch as the partition connection on V6.

The levels check, run alone, fails because no run of the partition has
judged the partition GDS of 19:42. Until one passes, the partitions'
power is taken as 0 at the top.

After the run, the configuration gained an allow entry for the 23
reserved bits of ``reg_wdata`` and crossing entries for the two reset
pins and the register port's request/acknowledge handshake with its
held words. ``signoff run --only structure,crossings`` on the same
layout then passed both checks (7 of 7 and 5 of 5 items).
