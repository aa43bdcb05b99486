.. ======================================================================
.. signoff_05_clean.rst  Clean run of release 1.3, from an empty build folder
.. ======================================================================

==========================================================
Sign-off 05: release 1.3 in one make signoff, run through
==========================================================

1 Run
=====

``make signoff SIGNOFF_J=12 SIGNOFF_FLAGS=--release`` ran in the
checkout, with an empty build folder and the locked limits beside it,
from 16:02:04 to 18:42:41: 2 hours 40 minutes 37 seconds. It started at
commit 1b56b64. While the release 1.2 steps ran, the checkout moved to
commit 4710a11 (commits 9e3bd14 to 4710a11: the ATPG, its coverage
reports, the planted-claim check and their tests), which no 1.2 step
reads; every release 1.3 step ran at 4710a11. During
``make r13-checks`` the checkout moved to commit e9bac6d, which changes
the unit listing of the coverage reports and a run record, after the
steps that read them had run.

From 16:14 to 17:09, while the 1.2 steps ran, a trial of the ATPG on
the release 1.0 netlists ran beside them at 6 threads
(``runs/atpg_02_r13.rst``, section 4). The release 1.3 steps had the
machine to themselves.

Times from the start, by the files that each step wrote:

=====  ==========  ===========================================================
Step   Done at     Work
=====  ==========  ===========================================================
1      00:00:00    start, commit 1b56b64, empty build folder
2      00:00:39    release 1.0 partition to GDS and views
3      00:03:31    release 1.0 top to GDS
4      00:13:54    release 1.1 ECO of both levels
5      00:14:01    release 1.2 partition with its spares
6      00:25:50    ``signoff run signoff/dcu_part_r12.toml --release``
7      00:28:34    release 1.2 top
8      00:59:59    ``signoff run signoff/dcu_top_r12.toml --release``
9      01:13:26    ``make r12-checks``: simulation checks, flat timing, UPF,
                   IR sources, chain table, spare and floorplan checks
10     01:30:51    partition pattern set, beside the capture timing
11     01:42:01    capture timing, four cases
12     02:06:22    wrapped top pattern set
13     02:16:42    unwrapped top pattern set, both beside each other
14     02:17:46    ATPG unit tests and the three coverage reports
15     02:40:37    pattern checks, bad inputs, proofs, planted claims: the
                   run ends, failed (section 3)
=====  ==========  ===========================================================

Release 1.2 took 1 hour 13 minutes (70 minutes in its own clean run,
``signoff_03_clean.rst``, on a machine not shared). **The release 1.3
steps added 1 hour 27 minutes (steps 10 to 15), against the target of
about an hour of design review R21: missed.** Pattern generation took
63 minutes of it, since the two top sets start from the partition set
and run after it, and the checks 24 minutes.

2 Verdicts of release 1.2
=========================

Both 1.2 levels signed off with ``--release``, the lock check
included:

.. code-block:: text

   SIGNOFF PASS dcu_part_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dcu_top_r12: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       33 of 33 items passed, 0 s

The project checks of ``make r12-checks`` passed:

.. code-block:: text

   scan-flush: PASS [part_routed: 1 x 1882 flops 3 x 1884 flops (8_final.v)] [top: 1 x 1483 flops
               8 x 1882 flops 24 x 1884 flops 7 x 1484 flops 1 x 58 flops (8_final.v)]
   xprop-reset: PASS [rtl: 20 loads, 4 stores, 20 responses, 4 of 4 invalidations acknowledged] [gate: ...]
   off-state: PASS 24 of 24 invalidations acknowledged, no unknown output or flop among 12021
   parity-test: PASS set 37 way 0, rsp_error seen, data d2d2d22468acf4b0, way invalidated, 3 loads sent
   func_SS  setup 2.9  hold 25.3  PASS     func_FF   setup 169.9  hold 4.3   PASS
   shift_SS setup 506.4 hold 25.3 PASS     shift_FF  setup 790.4  hold 4.3   PASS
   SPARE CHECK PASSED, FLOORPLAN CHECK PASSED,
   IR SOURCES PASS: signoff/dcu_top_r12.toml holds the sources of build/r12/dcu_top/bumps.toml

3 Release 1.3 in the run
========================

The pattern sets are those of run ATPG 02 (``runs/atpg_02_r13.rst``).
The capture cases of flat timing passed:

.. code-block:: text

   capture1_SS  setup 506.4  hold 25.3  PASS     capture1_FF  setup 790.4  hold 4.3  PASS
   capture0_SS  setup 506.4  hold 25.3  PASS     capture0_FF  setup 790.4  hold 4.3  PASS

``make r13-checks`` gave these verdicts:

.. code-block:: text

   patterns-sim-part: PASS 5570 patterns, 42498133 bits compared, 0 mismatches (part, 4 jobs, 34 s)
   patterns-sim-top: PASS 7296 patterns, 525828596 bits compared, 0 mismatches (top, 4 jobs, 508 s)
   patterns-sim-top_unwrapped: PASS 5496 patterns, 386091058 bits compared, 0 mismatches
                               (top_unwrapped, 4 jobs, 370 s)
   patterns-stil-part: PASS 5570 patterns, 4 chains, 88 MB read back in 1 s (part)
   patterns-stil-top: PASS 7296 patterns, 41 chains, 1086 MB read back in 13 s (top)
   patterns-stil-top_unwrapped: PASS 5496 patterns, 41 chains, 819 MB read back in 11 s (top_unwrapped)
   patterns-serial-top: PASS patterns 0, 1, 5271, 5336 serially, 5 loads and unloads, 9438 cycles,
                        288591 bits compared, 0 mismatches (top, 29 s)
   patterns-faults-part: PASS DT 100 of 100 detected, DI 20 of 20 detected (part, seed 1, 13 s)
   patterns-faults-top: PASS DT 100 of 100 detected, DI 20 of 20 detected (top, seed 1, 112 s)
   patterns-faults-top_unwrapped: PASS DT 100 of 100 detected, DI 20 of 20 detected
   patterns-case-bit_flipped, ram_read_flipped, isolate_held, stil_data_flipped,
     stil_line_unparsed, serial_data_flipped, fault_undetected: PASS, each check failed on its bad input
   proofs-part: PASS 40 of 40 claims proved
   proofs-top: PASS 40 of 40 claims proved
   proofs-top_unwrapped: FAIL 36 of 40 claims proved (AU input_unknown 3/7, ...)
   proofs cases: six of six as expected

The unwrapped set's simulation drives every functional input with a
new random value in every pattern (design review R22). The netlist with
one ``isolate`` held at 0 failed the ``tm0`` patterns with 14,488
mismatches (design review R20).

Two things failed, so ``make signoff`` ended with an error:

* ``proofs-top_unwrapped``: four of the seven sampled AU
  ``input_unknown`` claims were disproved; the solver found each fault
  detected at a flop "for every X value" of the unknown inputs. The
  ATPG's model takes an unknown input as a third value, which cannot
  see an unknown that reaches a gate by two paths and cancels, so an
  UNSAT answer at that step is no proof. The claims were wrong.
* The planted-claim check named no claims file: its make macro was
  expanded with the shell's loop variable inside, so every set got
  ``tests/cases/proofs/.txt``. The check said so, since it now asks the
  solver to disprove the planted claim and not only the run to fail.
  The macro came in with commit d68a2f9, after run ATPG 01, whose
  check of the partition's planted claim used a fixed path; this was
  its first run.

Commit 13bfa6a fixes both: a fault that only the unknown-input step
makes UNSAT is ND ``input_unknown``, not AU, and the check names each
set's claims file. Test coverage does not change, since AU and ND both
count as undetected. Section 4 gives the rerun.

4 Rerun of the release 1.3 steps at commit 13bfa6a
==================================================

The kernel changed, so ``make -j 2 r13-patterns`` made all three sets
again in the same build folder, and ``make r13-checks`` ran every
check again.

It ran from 19:25:12 to 20:57:09 (patterns done at 20:24:48), beside a
CI run of 19 minutes, so its times are not those of a clean run. The
partition and top sets came out with the same counts and pattern
figures as in the clean run, and the unwrapped set differs only in its
11,846 ``input_unknown`` faults, now ND (``runs/atpg_02_r13.rst``).
``make r13-checks`` passed:

.. code-block:: text

   patterns-sim-part: PASS 5570 patterns, 42498133 bits compared, 0 mismatches (part, 4 jobs, 43 s)
   patterns-sim-top: PASS 7296 patterns, 525828596 bits compared, 0 mismatches (top, 4 jobs, 733 s)
   patterns-sim-top_unwrapped: PASS 5496 patterns, 386091058 bits compared, 0 mismatches
   patterns-stil-part, -top, -top_unwrapped: PASS (88, 1086 and 819 MB read back)
   patterns-serial-top: PASS patterns 0, 1, 5271, 5336 serially, 9438 cycles, 0 mismatches
   patterns-faults-part, -top, -top_unwrapped: PASS DT 100 of 100 detected, DI 20 of 20 detected
   patterns-case-*: PASS, each of the seven checks failed on its bad input (isolate_held:
                    14488 mismatches in the 65 tm0 patterns)
   proofs-part: PASS 40 of 40 claims proved
   proofs-top: PASS 40 of 40 claims proved
   proofs-top_unwrapped: PASS 40 of 40 claims proved (AU non-scan_flop 8/8, AU output_unobserved 8/8,
                         AU reset_held 8/8, AU scan_en_held_0 8/8, UT redundant 8/8)
   r13-checks: proofs-part failed on the planted claim, which the solver disproved, as it must
   r13-checks: proofs-top failed on the planted claim, which the solver disproved, as it must
   r13-checks: proofs-top_unwrapped failed on the planted claim, which the solver disproved, as it must
   proofs cases: six of six as expected; ATPG unit tests: 24 passed

``make handoff`` then wrote and read back the views of release 1.2 and
the test views on these sets, from 21:00:53 to 21:05:37:

.. code-block:: text

   handoff-stil-top: PASS 7296 patterns, 41 chains, 1086 MB read back in 18 s
   handoff-stil-top_unwrapped: PASS 5496 patterns, 41 chains, 819 MB read back in 12 s
   handoff-stil-part: PASS 5570 patterns, 4 chains, 88 MB read back in 2 s
   test_program: build/r12/handoff/test/test_program.rst agrees with top, top_unwrapped, part
   handoff-readback: PASS on build/r12/handoff

The coverage reports of this rerun put the spare cells' faults under
``spares`` (commit 2d0ea1f); in the clean run's reports, written
before that commit, they stood under ``ports``.

``.ci/run`` passed in a fresh clone of commit dec2c6a, which holds
every source change above, with an empty HOME: ``CI rc=0 in 1124 s``,
on the machine shared with the rerun. A first attempt with the whole
environment emptied, not HOME alone, stopped in synthesis because
``FLOW_HOME``, which the machine sets, was missing.

Every release 1.3 check has now passed on the sets of commit 13bfa6a,
but not within one ``make signoff`` from an empty build folder: the
clean run that the release asks for is still to be made at that
commit, and v1.3 waits for it.
