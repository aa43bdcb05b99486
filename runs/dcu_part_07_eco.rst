.. ======================================================================
.. dcu_part_07_eco.rst  Release 1.1 partition as an ECO of layout 06
.. ======================================================================

==========================================================
Run dcu_part 07: release 1.1 inside the released outline
==========================================================

1 Run
=====

Run 07 builds the release 1.1 partition (``eco/combine.patch`` on the
release 1.0 RTL) as an ECO of layout 06, the signed-off partition of
release 1.0, with ``make eco-part`` and eight layout threads. Its
sign-off ran with ``--record`` on ``signoff/dcu_part_eco.toml`` and
gave SIGNOFF PASS, 29 checks passed. Every figure below is from that
run unless another is named.

2 Reason
========

The testbench's ``stores`` run measures one core whose eight threads
store 32-bit words to consecutive addresses of lines they hold, a store
offered every cycle, with request credits returned after 3 cycles and
the L2 acknowledging after 6 and no invalidation arriving. On the
release 1.0 RTL both levels gave the figures below (commit be87948), so
1.0 misses the requirement that each partition accepts one load or
store a cycle.

.. code-block:: text

   FIGURE stream_store_accepts_pct 50.00
   ERROR cycle 17516 (19477000): stream stores: core 0 accepted on 50.00 % of cycles, below 99.00 %
   FIGURE stream_full_store_accepts_pct 100.00
   FIGURE scattered_store_accepts_pct 50.00
   FIGURE limit_store_accepts_pct 50.00

3 ECO stage
===========

3.1 Form of the ECO
-------------------

The netlist change is large. Of 7,804 registers of release 1.0, 912
(the SAB's sixth entries and the muxes behind them) and 75 (the merge
buffer) are gone, and 717 are new (the combining buffer), so 22 % of the
registers change, and with them the SAB's compares and selects, the
fill queue's replay logic and the P2 data select. Synthesis shares no
gate names between the two netlists. An incremental ECO would have had
to copy most of those cones into the routed database by hand, so the
standard cells are placed again inside the frozen floorplan instead.

``flow/eco_plan.tcl`` reads the routed database of layout 06 and writes
its die, core, macro places and orientations, and every pin shape as
plans for ``flow/floorplan.tcl``. The taps and the power grid are
rebuilt by the same settings. ``make eco-compare-part`` then dumps both
databases and fails on any change of outline, rows, macros, taps, pins
or grid.

.. code-block:: text

   frozen row: 608 equal
   frozen macro: 8 equal
   frozen tap: 2005 equal
   frozen pin: 546 equal
   frozen wire: 9926 equal
   frozen via: 29667 equal
   FROZEN PASS

Sign-off's own frozen check (pins and outline against layout 06's DEF)
passed. It counts 6,581 cells added, 4,505 removed and 22,545 moved,
which is the re-placement. The scan chains are stitched again within
VDD_CL by the placement step: four chains of 1,882 to 1,884 flops,
traced by the scan flush on the routed netlist.

3.2 Clock tree
--------------

The top's tree was balanced to layout 06's insertion delay. With 1.0's
tree settings the combining buffer's 80 clock gates made the tree seven
levels deep and its mean register latency 10 ps later (217.6 ps at SS
after the tree, against 207.7 ps), and a dry run of a later tree missed
hold at the top by 7 ps. Clusters of up to 64 sinks behind BUFx16f leaf
drivers keep the tree at five levels, 6 ps early, and
``flow/clock_match.tcl`` puts one buffer between the clock port and the
root, chosen by its effect on a sample of the registers.

.. code-block:: text

   start      slow   207.7 ps  fast   122.1 ps
   new tree   slow   201.7 ps  fast   119.8 ps
   pad BUFx6f_ASAP7_75t_SL: slow   208.6 ps  fast   125.0 ps, 2.9 ps from the start

After routing the mean register latency is 201.0 ps at SS and 120.8 ps
at FF (layout 06: 200.8 and 118.8 ps). The new flops sit within the
port-register window: sign-off's port skew is 15.4 ps at SS against the
55.6 ps it allows, and the top's clock report (run dcu_top 20) holds
every partition within 30 ps of the top's mean.

3.3 Budgets from the top
------------------------

With the specification's port budgets alone the partition met its own
sign-off, but in the frozen top ``core_req_store`` missed setup by
69 ps and ``core_req_thread`` by 55 ps. Layout 06's input paths had
been shorter than their budget, and the top's hold buffers had used the
difference. ``scripts/context_budget.tcl`` times layout 06 in top
layout 19 flat and gives each partition pin its latest arrival or
earliest requirement, counted from the copy's mean register clock.
``scripts/context_sdc.py`` adds 5 ps and writes the 245 of 472 pins
where that is tighter than the budget, for example:

.. code-block:: text

   set_input_delay {*}$outside -max 622.2 [get_ports {core_req_store}]  ;# u_part2, budget 500
   set_input_delay {*}$outside -max 580.9 [get_ports {core_req_valid}]  ;# u_part4, budget 500

Synthesis and layout of the ECO read these lines after the
specification's SDC. Sign-off keeps the specification's budgets.

Input hold lost 8 ps from global to detailed route (3.5 ps in layout
06), so the ECO's hold margin is 16 ps in place of 10 ps
(``flow/dcu_part/eco_settings.tcl``).

4 Results
=========

Layout 06 (its sign-off run with ``--record``) and layout 07 are
compared below.

=================================  ==============  ==============
Item                               Layout 06       Layout 07
=================================  ==============  ==============
RTL                                release 1.0     release 1.1
``SAB_DEPTH``, ``COMBINE_ROWS``    6, none         5, 8
cells, buffers and ties aside      21,593          22,603
registers                          7,804           7,534
die area                           18,573 um2      18,573 um2
core area                          17,414 um2      17,414 um2
utilization after the tree (1)     51.2 %          52.4 %
cell area (sign-off)               4,968 um2       5,115 um2
wire length                        256,600 um      274,700 um
setup, func SS                     +87.5 ps        +50.9 ps
setup, func TT                     +244.0 ps       +261.3 ps
setup, func FF                     +324.6 ps       +328.2 ps
hold, func SS                      +32.7 ps        +18.2 ps
hold, func TT                      +18.0 ps        +12.7 ps
hold, func FF                      +6.7 ps         +6.3 ps
port skew, SS                      15.1 ps         15.4 ps
SLVT share of cells                0.7 %           1.5 %
power, TT, peak workload           32.48 mW        32.42 mW
IR drop VDD_CL                     0.743 %         0.743 %
IR drop VSS                        0.718 %         0.718 %
mutants (all / control)            96.7 / 75 %     100 / 90 %
coverage (lines / branches)        100 / 100 %     100 / 100 %
``stream_store_accepts_pct``       50.00 (fails)   100.00
=================================  ==============  ==============

(1) Floorplan check, ``--after-tree``, on ``5_cts.def``.

The worst setup path at SS is release 1.0 logic, from
``u_pipe.p2_dword[5]`` to ``u_sab.marked[38]``. The worst hold path at
FF runs from ``rtn_data[15]`` to ``u_rtn.captured[15]``. The drop of
both rails peaks at the west fill-queue file, as in layout 06.

The cell count is 603 over the specification's estimate of 22,000: the
buffer took about 1,800 cells and the load overlay about 1,700 more,
against 2,000 planned for both, and ``SAB_DEPTH`` 5 saved about 2,375
rather than 2,600. Utilization stays inside 51 to 53 %.

5 Not checked
=============

Power and IR drop rest on the kit's typical-only SRAM views and are
estimates. No testbench run reaches an installing fill over a row that
is still live: with the drop at slot A removed, every run still passed.
The rule is held by the pipeline model, whose variant without it fails.
