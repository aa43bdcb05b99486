.. ======================================================================
.. signoff_04_clean.rst  Clean run of release 1.3, stopped in flat timing
.. ======================================================================

==============================================================
Sign-off 04: release 1.3 from a clean clone, stopped early
==============================================================

1 Run
=====

``make signoff SIGNOFF_J=12 SIGNOFF_FLAGS=--release`` was started on a
fresh clone of commit 57fb898 with an empty build folder. It did not run
through. It was stopped after 1 hour 39 minutes, during the flat timing
of ``make r12-checks``, by a script that was meant to stop it only
when the release 1.3 steps began (section 3). No release 1.3 step ran
in this clone, so the run gives no figure of release 1.3 and no added
time.

The clone was moved to commit c8e0cd4 at about 00:42, while the top's 1.2
stages ran. That commit changes only ``scripts/r13.mk``, which no 1.2
step reads. The steps below are timed by the files that each wrote,
from 05:49:22.

=====  ==========  ===========================================================
Step   Done at     Work
=====  ==========  ===========================================================
1      00:00:00    start, commit 57fb898
2      00:01:00    release 1.0 partition, synthesis to GDS and views
3      00:05:31    release 1.0 top to GDS
4      00:18:14    release 1.1 ECO of both levels
5      00:18:22    release 1.2 partition with its spares
6      00:35:02    ``signoff run signoff/dcu_part_r12.toml --release``
7      00:38:56    release 1.2 top
8      01:24:41    ``signoff run signoff/dcu_top_r12.toml --release``
9      01:39:18    stopped in ``make r12-checks``, after the simulation
                   checks and 14 minutes into flat timing
=====  ==========  ===========================================================

The pattern generation and the gate-level pattern checks of release
1.3 ran at the same time in the working build folder, so every step
here shared the 15 cores with them. The top's sign-off took 46 minutes
against 27 in the clean run of release 1.2.

2 Verdicts
==========

Both 1.2 levels signed off with ``--release`` on layouts whose
netlists equal those of the working build byte for byte
(``8_final.v`` of the partition, MD5 77e372e2..., and of the top,
b9624414...).

.. code-block:: text

   SIGNOFF PASS dcu_part_r12: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dcu_top_r12: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  record       33 of 33 items passed, 0 s

The ``lock`` check was not applicable in either run, because the clone
had no copy of the locked limits beside it when the run started.
``signoff lock`` in the clone passed afterwards (``LOCK PASS``, 0 of 2
locked files missing or changed). Every other check that passed in the
clean run of release 1.2 passed here too, and ``record`` found every
figure within its bound of ``runs/signoff.csv``.

The simulation checks of ``make r12-checks`` ran to their verdicts
before the stop:

.. code-block:: text

   scan-flush: PASS [part_routed: 1 x 1882 flops 3 x 1884 flops (8_final.v)] [top: 1 x 1483 flops
               8 x 1882 flops 24 x 1884 flops 7 x 1484 flops 1 x 58 flops (8_final.v)]
   xprop-reset: PASS [rtl: ...] [gate: 20 loads, 4 stores, 20 responses, 4 of 4 invalidations acknowledged]
   off-state: PASS 24 of 24 invalidations acknowledged, no unknown output or flop among 12021
   parity-test: PASS set 37 way 0, rsp_error seen, data d2d2d22468acf4b0, way invalidated, 3 loads sent

Flat timing, the UPF check, the IR maps, the chain table and the spare
and floorplan checks of ``make r12-checks`` did not run.

3 What failed
=============

The stopping script waited for the command line
``make -j 2 r13-patterns r13-capture-timing`` to appear, so as to hand
the cores to the pattern generation of the working build. That string
also stands in the command line of the shell that runs the whole
``make signoff`` recipe, which was already running, so the script
matched at its first look after the top's sign-off and stopped the
run. A one-off script of this kind should match a process by its
parent and start time, not by a string of its command line.

A clean run of release 1.3 from end to end is still to be made, and
with it the added time that design review R21 asks for. The times of
the release 1.3 steps measured in the working build folder are given
in run atpg 01.

4 A second start
================

The machine was then replaced, and the working build folder, with the
pattern sets of run ATPG 01, was lost with it. ``make signoff
SIGNOFF_J=12 SIGNOFF_FLAGS=--release`` was started again at commit
d68a2f9 in an empty build folder, with the locked limits beside the
checkout. It cannot reach the end of the release 1.3 steps in the time
left to this record, so it gives no added time either. Section 5 gives
how far it got.

5 How far the second start got
==============================

Times from the start, by the files that each step wrote:

=====  ==========  ===========================================================
Step   Done at     Work
=====  ==========  ===========================================================
1      00:00:00    start, commit d68a2f9, empty build folder
2      00:41:45    release 1.2 partition (``build/r12/dcu_part/8_final.v``)
3      01:07:03    ``signoff run signoff/dcu_part_r12.toml --release``
=====  ==========  ===========================================================

.. code-block:: text

   SIGNOFF PASS dcu_part_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the locked limits beside the checkout, ``lock`` ran and passed
this time. The 1.2 top was being routed when this record was written;
its sign-off and every release 1.3 step are still to run.
