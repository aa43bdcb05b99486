.. ======================================================================
.. signoff_03_clean.rst  Release 1.2 signed off from a clean clone
.. ======================================================================

==================================================
Sign-off 03: release 1.2 from a clean clone
==================================================

1 Run
=====

``make signoff SIGNOFF_J=12 SIGNOFF_FLAGS=--release`` ran once, on a
fresh clone of commit 73fd9a8 with an empty build folder, at eight
layout threads, and ran through from end to end with exit status 0 in
69 minutes 44 seconds. It built release 1.0 of both levels from
the RTL to GDS (partition layout 06, top layout 19), the ECO of release
1.1 on them (partition layout 07, top layout 20) and release 1.2 on
those (partition layout 08, top layout 21), signed off both 1.2 levels
with ``--release`` and ran ``make r12-checks`` on the 1.2 layouts. The
checkout was not moved during the run. The steps below are timed by
the files that each wrote.

=====  ==========  ===========================================================
Step   Done at     Work
=====  ==========  ===========================================================
1      00:05:08    start, commit 73fd9a8
2      00:05:56    release 1.0 partition, synthesis to GDS and views
3      00:08:49    release 1.0 top to GDS
4      00:18:50    release 1.1 ECO of both levels, the top's context budgets
                   of the partition first
5      00:19:13    release 1.2 partition (spares) with its views, and the
                   1.2 top synthesized from the patched RTL
6      00:30:11    ``signoff run signoff/dcu_part_r12.toml --release``
7      00:34:31    release 1.2 top (chains, spares, sign-off's parasitics
                   and constraints, hold ECO, fill, GDS)
8      01:01:20    ``signoff run signoff/dcu_top_r12.toml --release``
9      01:14:53    ``make r12-checks``, end of ``make signoff``
=====  ==========  ===========================================================

``make handoff`` then ran in the same clone and stopped at the
hand-off manifest, which knew no view of the kind ``spares``. Commit
d7feee2 taught the manifest that view and nothing else, the clone was
moved to it, and ``make handoff`` ran again on the same layouts and
sign-off runs. It wrote 47 views of 11 kinds, the two spare lists
among them, and read every one back in 2 minutes 30 seconds:

.. code-block:: text

   handoff_manifest: 47 views of 11 kinds present as listed
   readback dcu_part_func_SS: PASS, dcu_part links 29560 instances, 496 signal ports   (and 5 more)
   readback dcu_top_func_SS: PASS, dcu_top links 60979 instances, 2067 signal ports    (and 5 more)
   handoff_spares: PASS 425 spares of dcu_part match build/r12/handoff/netlist/dcu_part.v
   handoff_spares: PASS 960 spares of dcu_top match build/r12/handoff/netlist/dcu_top.v
   handoff-readback: PASS on build/r12/handoff

2 Verdicts
==========

Both 1.2 levels signed off with ``--release``, as shown below.

.. code-block:: text

   SIGNOFF PASS dcu_part_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dcu_top_r12: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed at both levels against ``runs/signoff.csv``, whose
rows for ``dcu_part_r12`` and ``dcu_top_r12`` come from the working
runs of layouts 08 and 21 at the same commit. ``frozen`` passed against
layouts 07 and 20. The project's checks on the 1.2 layouts gave the
lines below.

.. code-block:: text

   scan-flush: PASS [part_routed: 1 x 1882 flops 3 x 1884 flops (8_final.v)] [top: 1 x 1483 flops 8 x 1882 flops 24 x 1884 flops 7 x 1484 flops 1 x 58 flops (8_final.v)]
   xprop-reset: PASS [rtl: 20 loads, 4 stores, 20 responses, 4 of 4 invalidations acknowledged] [gate: ... (8_final.v, 8_final.v)]
   off-state: PASS 24 of 24 invalidations acknowledged, no unknown output or flop among 12021 (50 still unknown 20 cycles after reset), register port answering (8_final.v)
   parity-test: PASS set 37 way 0, rsp_error seen, data d2d2d22468acf4b0, way invalidated, 3 loads sent
   chain table: doc/chain_table_r12.rst equal to the one written from the scan flush
   flat-timing: func_SS setup 2.9 hold 25.3, func_FF setup 169.9 hold 4.3, shift_SS setup 506.4, shift_FF hold 4.3, all PASS
   check_upf: PASS, 16 isolation rules cover every partition output
   cmp build/r12/dcu_part/views/dcu_part.lef build/eco/dcu_part/views/dcu_part.lef   (equal)
   SPARE CHECK PASSED   (partition: 25 clusters, farthest site 19.32 um of 25)
   FLOORPLAN CHECK PASSED   (partition --final: utilization 53.0 %, four chains, 7,726 SE pins)
   SPARE CHECK PASSED   (top: 46 clusters, farthest site 38.31 um of 50)
   FLOORPLAN CHECK PASSED   (top: nine chains, 11,929 scan flops on chains)
   IR SOURCES PASS: signoff/dcu_top_r12.toml holds the sources of build/r12/dcu_top/bumps.toml

3 Figures
=========

The main figures of both levels are listed below (sign-off, extracted
parasitics).

=============================  ==============  ==============
Item                           dcu_part        dcu_top
=============================  ==============  ==============
die area                       18,573 um2      189,131 um2
cells, buffers and ties aside  22,603          25,735
spare cells                    425             960
setup, func SS                 +47.4 ps        +2.9 ps
hold, func FF                  +6.0 ps         +4.1 ps
power, TT, peak workload       32.50 mW        277.7 mW
IR drop VDD                                    0.998 %
IR drop VDD_CL                 0.743 %         1.464 %
IR drop VSS                    0.718 %         1.115 %
coverage, lines / branches     100 / 100 %     99.8 / 99.7 %
mutants, all / control         100 / 90 %      90 / 100 %
``stream_store_accepts_pct``   100.00          100.00
=============================  ==============  ==============

The IR maps that ``make r12-checks`` wrote into ``runs/`` equal the
committed ones byte for byte, and so do the figures above those of runs
dcu_part 08 and dcu_top 21 in the working build, whose ``--record``
runs gave the rows of ``runs/signoff.csv`` that this run's ``record``
checks compared against.

CI (``.ci/run``, which calls ``make ci SIGNOFF_J=12``) passed on a
fresh clone of commit d7feee2 with an empty home folder in 13 minutes
32 seconds: the bench and mutants of both 1.2 configurations, the
partition's flow through placement with its checks and proof for
releases 1.0 and 1.1, the early sign-off of release 1.0 and the 113
model tests.

4 Not checked
=============

SRAM power and timing rest on the kit's typical-only views, so the
power, IR and SRAM path figures are estimates. DRC ran on a drawn share
of the windows, as the sign-off command sets it. The kit has no antenna
rules. The metal-only trial is not part of this run
(``runs/dcu_part_trial_01.rst``).
