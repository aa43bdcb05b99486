.. ======================================================================
.. dcu_top_01_clock_tree.rst  First clock trees and global routes of the top
.. ======================================================================

=============================================
Runs dcu_top 01 to 03: clock trees of the top
=============================================

1 Runs
======

The top was placed with the routed partition's views (dcu_part.lef and
the SS and FF Liberty) and taken through the clock tree and global
route. The tree builder reads each partition's clock pin as a sink with
the insertion delay of its view (max_clock_tree_path, about 190 ps at
SS and 118 ps at FF), so it clocks the partition pins that much earlier
than the top's own flops. The partitions' registers then sit near the
mean arrival of the top's registers, which the port budgets count from.

Run 01 used the tool's default rule for clock nets and clock trunks on
M4 to M7. Run 02 put the double-spacing rule on half the tree levels.
Run 03, on the next netlist, kept the trunks on M6 and M7. The netlist
was that of the RTL with 8 acknowledgment credits and a responder queue
of 16 entries, until run 03.

2 Results
=========

The flow's figures after each stage are given below. Clock figures are
the top's registers of clk_core at SS, as the clock report of the top
measures them (flow/dcu_top/clock_report.tcl).

==========================  ==============  ==============  ==============
Item                        Run 01          Run 02          Run 03
==========================  ==============  ==============  ==============
clock rule                  all levels      half            half
trunk layers                M4 to M7        M4 to M7        M6 to M7
insertion, tree (SS)        615 ps          615 ps          643 ps
skew, tree estimate         22 ps           22 ps           44 ps
skew, routed estimate       98 ps           82 ps           76 ps
overflow, first route       2 tracks        0               1 track
overflow, after repair      2 tracks        1 track         1 track
setup WNS (SS), route est.  -16.5 ps        -36.6 ps        (1)
hold WNS (FF), route est.   -46 ps          -23.7 ps        (1)
hold buffers, tree stage    5,063           5,063           (1)
==========================  ==============  ==============  ==============

(1) The placement of run 03 failed by 727 ps on the new netlist, see
run 04 (dcu_top_02_unit_fences.rst).

Lines from the reports of run 01 after the tree::

    slow   registers    601.5   614.6   623.7   22.2   13.1  PASS
    slow   u_part3      pin  418.1 + view  190.4 =  608.5  from mean   -6.1
    slow   u_part0      pin  434.5 + view  190.5 =  625.1  from mean  +10.5

and after global routing, which ended with 2 tracks of overflow::

    slow   registers    646.2   691.4   744.4   98.2   53.0  FAIL

3 Cause and fix
===============

By default the tree builder put its double-spacing rule on every level,
because the partitions cover more than a quarter of the core. The
strips could not hold it, and global routing ended with 2 tracks over
on a clock leaf in the north strip. With the rule on half the levels
the first route has no overflow.

The routed estimate clocked the registers 40 to 84 ps later than the
tree's own estimate, the more the further east, so the balanced tree
came apart by about 80 ps. The trunks then ran 600 um east on M4 and
M5 with detours through the strips. Held to M6 and M7, the layers of
least resistance below the grid, the trunks lose less, and the spread
between the two estimates fell to 17 to 56 ps (standard deviation
10 ps). An attempt to even out the tree on the routed estimates changed
nothing and was dropped.

Hold at FF failed by 20 ps on twelve core inputs into the partitions
(core*_req_thread into u_part*). Their setup at SS has only 8 to 38 ps
left, so hold buffers there are taken back by setup repair. The
partition budgets 50 ps of its 500 ps core-input delay for the top,
and the top's clock tree adds about 20 ps of derate between the
reference register of the port budgets and the partition pins. This is
left open for the partition's input budget.
