.. ======================================================================
.. signoff_06_clean.rst  Clean run of release 1.2.1, from an empty build folder
.. ======================================================================

==============================================================
Sign-off 06: release 1.2.1 in one make signoff, run through
==============================================================

1 Run
=====

``make signoff SIGNOFF_J=12 SIGNOFF_FLAGS=--release`` ran in a fresh
clone of commit e867fb4, with an empty build folder and the locked
limits beside it, from 02:29:22 to 06:34:15 and ended with exit status
0: 4 hours 4 minutes 53 seconds. The checkout was not moved during the
run, and nothing else ran on the machine. It
built release 1.0 of both levels from the RTL to GDS, the ECO of
release 1.1 on them and release 1.2 on those, signed off both 1.2
levels with ``--release`` and ran ``make r12-checks``; it then laid
out the release 1.2.1 top (base stage and release 1.2 stage, with the
tree mends of run dcu_top 26), signed it off with ``--release``, ran
``make r121-checks``, and made and checked the stuck-at patterns of
release 1.3 on the 1.2 netlists.

A first attempt at the same commit, started 00:07:09 the same day,
was cut off at its release 1.3 patterns when the machine was shut
down. Its verdicts up to that point were those below.

Times from the start, by the files that each step wrote:

=====  ==========  ===========================================================
Step   Done at     Work
=====  ==========  ===========================================================
1      00:00:00    start, commit e867fb4, empty build folder
2      00:01:01    release 1.0 partition, synthesis to GDS and views
3      00:04:47    release 1.0 top to GDS
4      00:16:37    release 1.1 ECO of both levels
5      00:16:52    release 1.2 partition with its spares
6      00:30:54    ``signoff run signoff/dcu_part_r12.toml --release``
7      00:35:43    release 1.2 top
8      01:07:31    ``signoff run signoff/dcu_top_r12.toml --release``
9      01:23:42    ``make r12-checks``: simulation checks, flat timing, UPF,
                   spare, floorplan, IR-source and clock window checks
10     01:27:34    release 1.2.1 top, base stage, to GDS
11     01:32:26    release 1.2.1 top, release 1.2 stage: chains, spares,
                   tree mends, sign-off's parasitics, hold ECO, fill, GDS
12     02:01:57    ``signoff run signoff/dcu_top_r121.toml --release``
13     02:17:22    ``make r121-checks``
14     02:36:42    partition pattern set, beside the capture timing
15     02:46:58    capture timing, four cases
16     03:19:44    wrapped top pattern set
17     03:32:32    unwrapped top pattern set, both beside each other
18     03:34:18    ATPG unit tests and the three coverage reports
19     04:04:53    pattern checks, bad inputs, proofs, planted claims: the
                   run ends, passed
=====  ==========  ===========================================================

2 Verdicts
==========

Both 1.2 levels and the 1.2.1 top signed off with ``--release``, the
lock check included:

.. code-block:: text

   SIGNOFF PASS dcu_part_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dcu_top_r12: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dcu_top_r121: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       33 of 33 items passed, 0 s   (dcu_top_r121)

The release 1.2.1 top is run dcu_top 26 again: its final DEF has the
same SHA-256 (401cb245...), and its hold ECO put the same three BUFx2
on scan inputs of ``g_queue[2]``:

.. code-block:: text

   delay  g_queue[2].u_reqq.g_entry[8].value[16]$_DFF_P_/SI hold   -7.26 ps, 1 buffers, now    4.94 ps
   delay  g_queue[2].u_reqq.send_head[94]$_DFF_P_/SI   hold   -2.60 ps, 1 buffers, now    9.85 ps
   delay  g_queue[2].u_reqq.g_entry[6].value[37]$_DFF_P_/SI hold    2.34 ps, 1 buffers, now   13.69 ps
   slow  setup    5.988  hold   16.807
   fast  setup  172.079  hold    6.183

Before that ECO, ``make`` runs the sign-off command's parasitics and
slack checks on the scan stage, so that the ECO works on sign-off's
parasitics and constraints. There the slack check fails, before the
ECO, with hold in shift mode at -7.3 ps (FF) and -0.6 ps (TT) into
``g_queue[2].u_reqq.g_entry[8].value[16]``'s scan input, the first
endpoint above; its line ``SIGNOFF FAIL dcu_top_r121 (not signed off):
1 passed; failed: slack`` in the log is that of the scan stage, not of
the release.

The sign-off figures of the 1.2.1 top, from its report:

=====================================  ==========================================
Figure                                 dcu_top_r121
=====================================  ==========================================
setup, func SS                         +7.0 ps (``xbar_rtn_data[54]`` to
                                       ``u_rtn.s0_data[54]``)
hold, func FF                          +5.4 ps (``core0_req_thread[0]`` to
                                       ``u_part0``)
port window of ``clk_core``            20.1 ps (SS); limit 55.6 ps
clock slew, worst                      45.7 ps (TT)
static IR drop                         VDD 1.340 %, VDD_CL 1.464 %, VSS 1.112 %
                                       (estimate)
power, TT, peak workload               275.4 mW (estimate)
mutants, all and control               90 % and 100 %
line and branch coverage               99.79 % and 99.71 %
cell area                              8,744 um2
DRC                                    0 violations in 385 of 1,922 windows
=====================================  ==========================================

The partition's figures are those of release 1.2: setup +47.4 ps,
hold +6.0 ps, port window 15.7 ps, clock slew 56.2 ps (TT).

3 Project checks
================

``make r12-checks`` passed on the 1.2 layouts, with the verdicts of
clean run 03 and the clock window of the 1.2 top:

.. code-block:: text

   clock window: PASS, build/r12/dcu_top/reports/final_clock.rpt, window 30.0 ps, 0 misses
   clock window: clock_report_late.py's copy fails, as it must

``make r121-checks`` passed on the 1.2.1 top:

.. code-block:: text

   scan-flush: PASS [top: 8 x 1882 flops 24 x 1884 flops 3 x 1484 flops 5 x 1485 flops 1 x 58 flops (8_final.v)]
   xprop-reset: PASS [rtl: 20 loads, 4 stores, 20 responses, 4 of 4 invalidations acknowledged] [gate: ...]
   off-state: PASS 24 of 24 invalidations acknowledged, no unknown output or flop among 12027
   parity-test: PASS set 37 way 0, rsp_error seen, data d2d2d22468acf4b0, way invalidated, 3 loads sent
   run             setup       hold  cross setup   cross hold  verdict
   func_SS           7.0       22.0         20.6         47.1  PASS
   func_FF         170.4        5.6        282.3          6.9  PASS
   shift_SS        301.6       22.0       8909.6         47.1  PASS
   shift_FF        681.0        5.6       9171.3          6.9  PASS
   check_upf: PASS, 16 isolation rules cover every partition output
   PASS  spacing    1544267 sites, 46 clusters, farthest site 39.26 um, limit 50 um
   SPARE CHECK PASSED
   PASS  utilization    39.3 % of the top's 22515 um2 of rows (cells 8860 um2, at most 55 %)
   FLOORPLAN CHECK PASSED
   slvt_pct       10.1
   IR SOURCES PASS: signoff/dcu_top_r121.toml holds the sources of build/r121/r12/dcu_top/bumps.toml
     clk_core slow: top registers within 25.7 ps of their mean
     clk_core slow: spare flops -23.0 to +109.6 ps from the mean, not judged
     clk_core fast: top registers within 22.9 ps of their mean
     clk_core fast: spare flops -20.4 to +79.7 ps from the mean, not judged
     clk_reg slow: top registers within 10.8 ps of their mean
     clk_reg fast: top registers within 8.4 ps of their mean
   clock window: PASS, build/r121/r12/dcu_top/reports/final_clock.rpt, window 30.0 ps, 0 misses
   clock window: clock_report_late.py's copy fails, as it must
   regs-bench r12: FAIL as expected, 89 late changes and 705 changes after the acknowledge was seen
   regs-bench r121: PASS as expected, 4440 trials, 2220 reads of CLAMP and 2220 of STATUS
   inv-bound: PASS [rtl: inv_latency_max_cycles 4] [clear_late: 6, caught] [marks_late: 6, caught]

Release 1.2 took 1 hour 24 minutes (steps 1 to 9), release 1.2.1 on
it 54 minutes (steps 10 to 13), and the release 1.3 steps 1 hour
48 minutes (steps 14 to 19): 77 minutes of pattern generation and 31 of
checks. **Against the target of about an hour of design review R21 the
1.3 steps miss again** (1 hour 27 minutes in clean run 05).

4 Release 1.3 in the run
========================

The three pattern sets came out with the figures of run ATPG 02
(``runs/atpg_02_r13.rst``):

.. code-block:: text

   atpg: part: test coverage 94.791 % collapsed, 95.522 % full, 5570 patterns
   atpg: top: test coverage 94.458 % collapsed, 95.506 % full, 7296 patterns
   atpg: top_unwrapped: test coverage 84.678 % collapsed, 85.023 % full, 5496 patterns

The capture cases of flat timing passed:

.. code-block:: text

   capture1_SS  setup 506.4  hold 25.3  PASS     capture1_FF  setup 790.4  hold 4.3  PASS
   capture0_SS  setup 506.4  hold 25.3  PASS     capture0_FF  setup 790.4  hold 4.3  PASS

``make r13-checks`` passed, at a commit after 13bfa6a:

.. code-block:: text

   ATPG unit tests: 24 passed
   patterns-sim-part: PASS 5570 patterns, 42498133 bits compared, 0 mismatches (part, 4 jobs, 53 s)
   patterns-sim-top: PASS 7296 patterns, 525828596 bits compared, 0 mismatches (top, 4 jobs, 726 s)
   patterns-sim-top_unwrapped: PASS 5496 patterns, 386091058 bits compared, 0 mismatches
                               (top_unwrapped, 4 jobs, 503 s)
   patterns-stil-part, -top, -top_unwrapped: PASS (88, 1086 and 819 MB read back)
   patterns-serial-top: PASS patterns 0, 1, 5271, 5336 serially, 9438 cycles, 288591 bits compared,
                        0 mismatches
   patterns-faults-part, -top, -top_unwrapped: PASS DT 100 of 100 detected, DI 20 of 20 detected
   patterns-case-*: PASS, each of the seven checks failed on its bad input (isolate_held:
                    14488 mismatches in the 65 tm0 patterns)
   proofs-part: PASS 40 of 40 claims proved
   proofs-top: PASS 40 of 40 claims proved
   proofs-top_unwrapped: PASS 40 of 40 claims proved (AU non-scan_flop 8/8, AU output_unobserved 8/8,
                         AU reset_held 8/8, AU scan_en_held_0 8/8, UT redundant 8/8)
   proofs cases: six of six as expected
   r13-checks: proofs-part failed on the planted claim, which the solver disproved, as it must
   r13-checks: proofs-top failed on the planted claim, which the solver disproved, as it must
   r13-checks: proofs-top_unwrapped failed on the planted claim, which the solver disproved, as it must

This is the run from an empty build folder that release 1.3 waited for
after clean run 05; its two 98 % coverage targets and the added time
stay missed, and its sets are of the 1.2 netlists.

5 Views
=======

``make handoff-1.2.1`` then ran in the same clone, from 06:35:05 to
06:39:06, and wrote and read back the views of release 1.2.1 on these
layouts:

.. code-block:: text

   handoff_manifest: 47 views of 11 kinds present as listed
   readback dcu_part_func_SS: PASS, dcu_part links 29560 instances, 496 signal ports   (and 5 more)
   readback dcu_top_func_SS: PASS, dcu_top links 56717 instances, 2067 signal ports    (and 5 more)
   check_upf: PASS, 16 isolation rules cover every partition output
   handoff_spares: PASS 425 spares of dcu_part match build/r121/r12/handoff/netlist/dcu_part.v
   handoff_spares: PASS 932 spares of dcu_top match build/r121/r12/handoff/netlist/dcu_top.v
   handoff-readback: PASS on build/r121/r12/handoff



6 After the run
===============

Beside the hand-off views, two more runs used the same build:

* ``signoff run signoff/dcu_top_r121.toml --only
  placement,routing,power,slack --record`` (06:35:44 to 06:47:07) wrote
  the eight ``dcu_top_r121`` figures of ``runs/signoff.csv`` from run
  26 in place of run 24's; its four checks passed.
* ``.ci/run`` passed in a fresh clone of commit e867fb4 with an empty
  HOME, in 17 minutes 16 seconds (``CI rc=0``).
