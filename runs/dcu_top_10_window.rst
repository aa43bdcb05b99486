.. ======================================================================
.. dcu_top_10_window.rst  Release 1.2.1 top: the clock window mended
.. ======================================================================

==================================================
Run dcu_top 26: the clock window of release 1.2.1
==================================================

1 Cause
=======

Run dcu_top 24, the release 1.2.1 top as first signed off
(``dcu_top_09_r121.rst``), clocked ``g_queue[2].clamp_near``, a port
register, 31.2 ps after the mean of the top's registers at SS, and
three registers of ``g_queue[5]``'s entry 5 30.1 to 30.3 ps after it,
against the 30 ps of Clamper-DCU specification, section 5.1. The
flow's final clock report read 30.9 ps at slow. Rebuilt from commit
ae8daf3, run 24 gave the same DEF (SHA-256 641da48c...), and
``scripts/check_clock_window.py``, new in that commit, fails on its
report.

``make r121-clock-late`` (``flow/dcu_top/clock_late.tcl``) lists the
registers more than 20 ps late at slow on the flow's extraction, and
the tree above each leaf. Two causes stood out:

* ``clkbuf_11_1__f`` (BUFx12f at x = 478 um in the north strip) drives
  seven leaves across 240 um: ``clkbuf_leaf_100`` to ``102`` 87 to
  125 um west, ``103`` to ``105`` beside it, ``106`` 131 um east.
  Their inputs saw 112 to 145 ps of slew, and their leaves drove the
  clock out at 578 to 581 ps against a mean of 557 ps. Under them lie
  ``g_queue[2].clamp_near`` (+30.9 ps), ``g_queue[3].clamp_near``
  (+25.8 ps) and 36 registers of ``u_arb`` and ``u_drain`` (+25.9 ps).
* The clock gate of ``g_queue[5]``'s entry 5 hangs on
  ``clkbuf_leaf_92``, 73 um west of it, and its input saw 78 ps of
  slew; its 120 registers sat at +24 to +28 ps.

Other late registers, 20 to 25 ps after the mean, lie behind the clock
gates of the other ``g_queue[5]`` entries and of ``g_queue[1]``'s
entry 3, whose gate hangs 61 um from its leaf with 155 ps of slew.

2 Mend
======

The scan stage (``flow/dcu_top/r12_scan.tcl``) mends the tree before
its incremental route, so that the hold ECO and every later stage see
the change. Its ``clock_leaf_moves``, which already fed
``clkbuf_leaf_120`` from a nearer net, now serves clock gates too, and
refuses a move between nets under different clock gates. Its new
``clock_leaf_drivers`` adds a clock buffer from a named net of the tree
and moves named cells of the tree onto it. ``flow/dcu_top/r121_settings.tcl``
sets:

* ``clkbuf_window_0``, a BUFx4f from ``clkbuf_leaf_15``'s net (the
  input of ``clkbuf_11_1__f``), placed at x = 425 um, for
  ``clkbuf_leaf_100`` to ``102``;
* the clock gate of ``g_queue[5]``'s entry 5 on
  ``clknet_10_6__f_clk_core``, 11 um from it, which drove one sink.

3 Trials
========

The choice was first judged by estimates on run 24's final database
(the edits, then placement-based and global-route-based parasitics
before and after; neither matched the flow's extraction, so only
their changes were read), then by two trial builds of the release 1.2
stage from run 24's base, each at eight threads:

====================================  ===========  ==============  ============
Trial                                 Window, SS   Latest, SS      Earliest, SS
====================================  ===========  ==============  ============
A: the two edits of section 2         25.7 ps      +24.7 ps        -25.7 ps
B: A, and ``g_queue[1]``'s entry 3    26.0 ps      +24.5 ps        -26.0 ps
   gate on ``clknet_leaf_11``
====================================  ===========  ==============  ============

A BUFx12f in place of the BUFx4f brought the western leaves' registers
28 to 37 ps before the mean in the placement estimate, and 38 to 64 ps
earlier than before in the global-route estimate. In trial B the
entry 3 registers moved from the latest side to the earliest, so it
was not kept. Both trial builds ran in build folders of their own, and
their hold ECOs read sign-off parasitics of run 24, whose sign-off
configuration names the release folder; their hold figures were not
used.

4 Run 26
========

Run 26 is ``make r121-top`` with the settings of section 2 and one
more, ``r12_hold_buffers`` raised to 4, which its hold ECO never
reached (one buffer an endpoint) and which the committed settings leave
out. Its DEF has SHA-256 401cb245.... The flow's final figures:

=====================================  ==============  ==============
Flow's figure                          Run 24          Run 26
=====================================  ==============  ==============
top registers from the mean, slow      30.9 ps (FAIL)  25.7 ps
top registers from the mean, fast      23.5 ps         22.9 ps
setup, SS                              +5.8 ps         +6.0 ps
hold, FF                               +6.2 ps         +6.2 ps
hold ECO                               none            3 buffers at
                                                       ``g_queue[2]``
                                                       scan inputs
=====================================  ==============  ==============

The hold ECO put one BUFx2 on each of three scan inputs of
``g_queue[2]``, whose chain predecessors the western leaves now clock
earlier (shift mode at FF, -7.3 to +2.3 ps before the ECO).

5 Sign-off of run 26
====================

Clean run 06 (``signoff_06_clean.rst``), one ``make signoff`` from an
empty build folder at commit e867fb4, laid the top out again from the
committed settings and gave run 26's DEF (SHA-256 401cb245...) and the
same hold ECO. On it:

.. code-block:: text

   SIGNOFF PASS dcu_top_r121: 31 passed; not applicable: antenna, rebuilt, faults
     clk_core slow: top registers within 25.7 ps of their mean
     clk_core fast: top registers within 22.9 ps of their mean
   clock window: PASS, build/r121/r12/dcu_top/reports/final_clock.rpt, window 30.0 ps, 0 misses

=====================================  ==============  ==============
Sign-off figure                        Run 24          Run 26
=====================================  ==============  ==============
setup, func SS                         +7.0 ps         +7.0 ps
hold, func FF                          +5.7 ps         +5.4 ps
port window of ``clk_core``, SS        31.1 ps         20.1 ps
port window of ``clk_core``, TT, FF    25.5, 23.7 ps   13.4, 15.1 ps
flat timing, hold at func FF           +7.3 ps         +5.6 ps
worst path across a partition pin      +20.7 ps        +20.6 ps
static IR drop, VDD                    1.341 %         1.340 %
power, TT (estimate)                   275.5 mW        275.4 mW
=====================================  ==============  ==============

The worst hold at func FF is ``core0_req_thread[0]`` into
``u_part0``, 0.3 ps below run 24's worst.
