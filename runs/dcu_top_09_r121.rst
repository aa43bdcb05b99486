.. ======================================================================
.. dcu_top_09_r121.rst  Release 1.2.1 top from the mended RTL
.. ======================================================================

================================================================
Runs dcu_top 22 to 25: the release 1.2.1 top, laid out again
================================================================

1 Runs
======

Release 1.2.1 mends the top's register and power sequences
(``eco/top_sequences.patch``). The top is laid out again from the
mended RTL in two stages, at eight layout threads, with the views and
GDS of partition layout 08 (release 1.2):

* run 22, ``make r121-base``: the top's own flow from floorplan to GDS,
  on the mended RTL in its release 1.1 form (35 scan bits), with the
  bump plan of the released top copied in. It took 7 minutes 22
  seconds.
* run 23, ``make r121-top``: the release 1.2 stage on run 22, which
  adds the six scan pins, cuts the eight ``clk_core`` chains, places
  the spares and runs the hold ECO on sign-off's parasitics. Its last
  try took 11 minutes 43 seconds, most of it in the sign-off run that
  extracts the changed top for the ECO.

The outline, the pins, the partition places, the grid and the bumps
are those of release 1.2, and sign-off's ``frozen`` check compares the
outline and every pin with the released top. Synthesis gives 25,678
cells against 25,780 for the release 1.1 form of release 1.2's RTL: the
credit refund for a grant to a cleared queue is gone, and the drain
counts eight more flops of the arbiter's grants.

2 Flow
======

The placement of run 22 met the flow's ideal clock with +8.3 ps, where
run 19 (release 1.0) had -16.8 ps. After routing, its ECO stage took
three hold buffers off ``core_req_thread[0]`` of partitions 0, 4 and
7, which held by 26 ps, and delayed one scan input. The flow's final
figures of both runs are below, with those of release 1.2 (run 21).

=======================  ============  ============  ============
Flow's final slack       Run 21 (1.2)  Run 22        Run 23
=======================  ============  ============  ============
setup, SS                +5.2 ps       +5.3 ps       +6.2 ps
hold, FF                 +4.4 ps       +6.2 ps       +6.2 ps
cell area (um2)          157,739       157,326       157,442
router violations        0             0             0
=======================  ============  ============  ============

Run 23 cut the chains into pieces of 1,484 and 1,485 flops (1,483 and
1,484 in release 1.2) and placed 932 spares in 46 clusters. Its hold
ECO added one buffer, at ``u_regs.clamp[3]``.

3 Clock slew at the spare flops
===============================

The first try of run 23 failed sign-off's ``clocks`` check at TT in
both modes:

.. code-block:: text

   fail slew/func/TT: 85.828 ps (at most 60), spare_c03_DFFHQNx1_1/CLK; 13 of 12027 pins over

Only 72 leaves of the tree are ungated, and few of them reach the
strips. The release 1.2 stage hangs each spare flop on the ungated
leaf with the nearest sink, and in this layout that took spare flops up
to 105 um from their leaf's driver. Their wires slowed every clock pin
of those leaves, ``g_queue[5].clamp_near`` included (75.2 ps). A single
buffer beside the driver, tried next, left a 120 um net through the
full south strip that changed layers many times and reached 184 ps at
the flops of cluster 03.

The fix clocks a cluster's spare flops that lie farther than 30 um
(``spare_clock_reach``) from their leaf's driver through two buffers of
their own, one beside the driver and one beside the flops, so the long
wire ends on a buffer input. It is set for release 1.2.1 alone
(``flow/dcu_top/r121_settings.tcl``). Run 23 added 30 such buffers for
28 flops of 15 clusters. On the stage's own parasitics no register
clock pin is over 50 ps at TT.

========================================  ==============  ==============
Worst register clock pin slew, TT         First try       Run 23
========================================  ==============  ==============
spare flops                               85.8 ps         45.6 ps
every register                            85.8 ps         45.6 ps
pins over 60 ps                           13              0
========================================  ==============  ==============

4 Sign-off of run 23
====================

The sign-off command cannot record figures and apply the release bars
in one run, so run 23 was signed off three times. A whole run with
``--record`` wrote the figures to ``runs/signoff.csv``. Its ``power``,
``ir`` and ``levels`` checks stopped with an error, because they read
the partition's report before the partition's own run had written it,
so ``power`` and ``ir`` were run again alone (``power_mw`` 275.46,
recorded). The run with ``--release`` then compared every figure with
the record:

.. code-block:: text

   FAIL  record       31 of 32 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL dcu_top_r121 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every check but ``record`` passed. The whole recorded run wrote its
figures after the ``power`` run had recorded ``power_mw`` and left that
figure out, since its own ``power`` check had stopped. The next step is
``signoff run signoff/dcu_top_r121.toml --only power --record`` and then
the ``--release`` run again. Until then the 1.2.1 top is not signed
off.

The figures of the recorded run are below, with release 1.2's from its
clean run.

=====================================  ==================  ==================
Figure                                 Release 1.2         Release 1.2.1
=====================================  ==================  ==================
setup, func SS                         +2.9 ps             +6.4 ps
hold, func FF                          +4.1 ps             +6.3 ps
flat timing, setup and hold            +2.9 and +4.3 ps    +6.4 and +6.3 ps
cells, buffers and ties aside          25,735              25,844
clock slew at TT, worst                49.7 ps             45.6 ps
port registers from the mean, SS       16.2 ps             44.5 ps
static drop, VDD, VDD_CL, VSS          0.998, 1.464,       1.341, 1.464,
                                       1.115 %             1.112 %
power, top at TT                       277.7 mW            275.5 mW
mutants, all and control               90 % and 100 %      90 % and 100 %
coverage, lines and branches           99.8 and 99.7 %     99.8 and 99.7 %
=====================================  ==================  ==================

The three surviving mutants lie in the partition and are those argued
in the testbench plan, section 4. The clock window is the one figure
that got worse. Sign-off's limit for ASAP7 is 5 % of the period
(55.6 ps), which it passes, but the specification holds every register
on a port path within 30 ps of the mean, and ``u_regs.core_rdata[18]``
is 44.5 ps late at SS (40.5 ps at TT, 38.0 ps at FF). It is the last
flop of chain 37 and so a port register of ``scan_out[37]``. Run 22
stitched chain 32 to end at this flop, in the west strip beside the
scan pins, and the last piece of a cut chain keeps the chain's end;
release 1.0's stitch ended it in the east column. On the same
parasitics ``u_regs.core_rdata[6]``, the end of chain 40, arrives
within 1 ps of it. The miss is listed in the README and the release
notes. A stitch or a tree that brings these flops into the window was
not tried.

``make r121-checks`` gave the verdicts below. The first call failed in
two steps that needed files not yet made: the chain table of release
1.2.1, which ``make chain-table-r121`` then wrote from this run's
flush, and the IR maps, which were drawn again from the ``ir`` run.

.. code-block:: text

   scan-flush: PASS [top: 8 x 1882 flops 24 x 1884 flops 3 x 1484 flops 5 x 1485 flops 1 x 58 flops (8_final.v)]
   xprop-reset: PASS [rtl: 20 loads, 4 stores, 20 responses, 4 of 4 invalidations acknowledged] [gate: ...]
   off-state: PASS 24 of 24 invalidations acknowledged, no unknown output or flop among 12027
   parity-test: PASS set 37 way 0, rsp_error seen, data d2d2d22468acf4b0, way invalidated, 3 loads sent
   func_SS  setup 6.4  hold 23.9  PASS     func_FF   setup 170.5  hold 6.3   PASS
   shift_SS setup 302.1 hold 23.9 PASS     shift_FF  setup 681.1  hold 6.3   PASS
   check_upf: PASS, 16 isolation rules cover every partition output
   SPARE CHECK PASSED, FLOORPLAN CHECK PASSED
   IR SOURCES PASS: signoff/dcu_top_r121.toml holds the sources of build/r121/r12/dcu_top/bumps.toml
   regs-bench r12: FAIL as expected, 89 late changes ... in 4440 trials
   regs-bench r121: PASS as expected, 4440 trials
   inv-bound: PASS [rtl: inv_latency_max_cycles 4] [clear_late: 6, caught] [marks_late: 6, caught]

The flow's own clock report of run 23 holds every top register to
30 ps and now fails there (109.5 ps at SS), because the spare flops
behind their two buffers are clocked late. They drive nothing, and no
sign-off check holds them to the window.

5 Runs 24 and 25: the clock window
==================================

Sign-off's ``clocks`` check holds the port registers to 5 % of the
period (55.6 ps) around their mean; the specification holds every
register on a port path or a partition-boundary path to 30 ps
(Clamper-DCU specification, section 5.1). The table below reads every
top register but the spare flops against the mean of all of them, from
sign-off's ``sink`` lines of the func mode.

The late registers of run 23 were the 23 sinks of ``clkbuf_leaf_120``,
the register port's flops in the west strip at y = 153 um, among them
``u_regs.core_rdata[18]`` and ``[6]``, which end scan chains 37 and 40.
The tree had hung that leaf buffer on ``clkbuf_11_4__f`` at
y = 299 um, 160 um of wire from it, and ``clkbuf_11_4__f`` itself on
``clkbuf_leaf_89``, 140 um east. The leaf buffer's input slew was
113 ps at SS.

Run 24 (commit 3c8cf84) drives that leaf buffer from
``clknet_12_2__f_clk_core``, 72.6 um away, whose other leaf clocks the
register port's flops beside them 1.3 ps after the mean. The scan stage
makes the change (``clock_leaf_moves`` in
``flow/dcu_top/r121_settings.tcl``) before its incremental route, so
the hold ECO and every later stage see it; the ECO added no buffer.
The same commit lists spare flops on a line of their own in the top's
clock report, since they are on no path. The base stage ran again for
that report and wrote the same DEF as run 22. The flow's final slack
is +5.8 ps setup and +6.2 ps hold.

=====================================  ==================  ==================
Top registers from their mean          Run 23              Run 24
=====================================  ==================  ==================
SS, latest and earliest                +45.1 and -27.1 ps  +31.2 and -26.8 ps
TT                                     +41.1 and -25.0 ps  +25.6 and -24.9 ps
FF                                     +38.6 and -23.4 ps  +25.0 and -23.3 ps
registers over 30 ps, SS / TT / FF     36 / 23 / 23        4 / 0 / 0
sign-off's port registers, SS          44.5 ps             31.1 ps
spare flops, latest at SS              +108.0 ps           +107.6 ps
=====================================  ==================  ==================

Four registers remain over 30 ps at SS: ``g_queue[2].clamp_near``
(+31.2 ps, a port register, 31.1 ps in sign-off's port window) and
``g_queue[5].u_reqq.g_entry[5].value[52]``, ``[66]`` and ``[69]``
(+30.1 to +30.3 ps), which take requests from partition 5. Both sat at
the same place in run 23, behind the register port's leaf. The flow's
own report, on its own extraction, reads 30.9 ps at slow and fails;
at fast it reads 23.5 ps. ``clamp_near``'s leaf hangs on
``clkbuf_11_1__f``, which drives 78 fF over seven branches with a
98 ps slew; the entry's clock gate sits on ``clkbuf_leaf_92``, which
drives 48 fF.

Run 25 resized those two buffers from BUFx12f to BUFx16f in the scan
stage. Timed on run 24's sign-off parasitics with only the cells
swapped, ``clamp_near`` came 3.4 ps earlier and the entry's registers
1.1 ps earlier. The stage then routed the two buffers' nets again, and
on its own sign-off parasitics ``u_arb.xbar_req_data[95]`` to ``[128]``
and registers of ``u_drain`` arrived 35.7 to 36.9 ps after the mean,
the flow's report read 37.4 ps at slow, and hold at FF missed by
2.5 ps from ``clamp_near`` before the ECO. The estimate had kept the
old wires of nets that the route changed. Run 25 was dropped, and run
24 was built again from its commit, which gave the same DEF
(SHA-256 641da48c...). The remaining miss is listed in the README and
the release notes.

6 Sign-off of run 24
====================

Run 24 was signed off twice at commit 3c8cf84. The first ``--release``
run, on the layout as first built, passed every check. The figures
that had moved since run 23 (slack and wire length) were then recorded
with ``--only slack,routing --record``, run 24 was built again after
run 25 (same DEF), and the second ``--release`` run, which the release
stands on, ends:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1737 s
   PASS  mutants      2 of 2 items passed, 2123 s
   PASS  drc          3 of 3 items passed, 3301 s
           note: the deck ran on 385 of the die's 1922 windows; --seed draws others
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS dcu_top_r121: 31 passed; not applicable: antenna, rebuilt, faults

=====================================  ==================  ==================
Figure                                 Run 23              Run 24
=====================================  ==================  ==================
setup, func SS                         +6.4 ps             +7.0 ps
hold, func FF                          +6.3 ps             +5.7 ps
flat timing, setup and hold            +6.4 and +6.3 ps    +7.0 and +7.3 ps
worst boundary path, flat              +19.9 ps            +20.7 ps (SS setup)
port registers from the mean, SS       44.5 ps             31.1 ps
clock slew at TT, worst                45.6 ps             46.7 ps
static drop, VDD, VDD_CL, VSS          1.341, 1.464,       1.341, 1.464,
                                       1.112 %             1.112 %
power, top at TT                       275.5 mW            275.5 mW
wire length                            705,034 um          704,961 um
=====================================  ==================  ==================

``make r121-checks`` passes on run 24 with the verdicts of section 4
but for flat timing, which reads:

.. code-block:: text

   run             setup       hold  cross setup   cross hold  verdict
   func_SS           7.0       23.9         20.7         48.2  PASS
   func_FF         169.9        7.3        281.9          7.3  PASS
   shift_SS        301.6       23.9       8909.7         48.2  PASS
   shift_FF        681.0        7.3       9170.9          7.3  PASS

7 Not checked
=============

The release 1.2 stage's other choices (the leaf with the nearest sink,
at most six spare flops a leaf, no leaf whose flops start at 44 ps at
SS) are those of release 1.2 and were not tried again.
