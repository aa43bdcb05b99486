.. ======================================================================
.. atpg_02_r13.rst  Stuck-at patterns of release 1.3, rebuilt in the clean run
.. ======================================================================

===============================================================
ATPG 02: stuck-at patterns of release 1.3, made in clean run 05
===============================================================

1 Runs
======

The three sets were made by ``make signoff`` in clean run 05
(``runs/signoff_05_clean.rst``), in an empty build folder, on the
routed netlists of partition layout 08 and top layout 21 that the same
run rebuilt. The ATPG is that of commit 4710a11, run at 6 threads with
the options of ``atpg/atpg.mk``; the partition set ran first and the
two top sets side by side after it. Run ATPG 01 (``atpg_01_r13.rst``)
gives the earlier figures, made with commit a85ed8b.

Three changes of the ATPG since run ATPG 01 (commits 9e3bd14 and
c4de62a) make the difference in the top sets:

* Copy groups. Each new top pattern repeats its cube's care bits in the
  other seven copies of each partition scan cell and of each per-core
  input pin, where the cube leaves them free. A pattern made for a
  fault in ``u_part0`` then shows the same fault in the other seven
  partitions, and fault simulation drops them before they are targeted.
* Driven seeds. When the partition set seeds a top set, a partition
  input that a top input or a top scan flop drives through buffers and
  inverters alone takes the partition pattern's value (in the top,
  2,168 partition input bits: 984 from top inputs, 1,184 from top scan
  flops). Before, the top's inputs and flops were random in the seeds.
* Target order of the RAM sequences. The faults that the black box or
  the non-scan flops hide are targeted before the aborted ones. In the
  top the top's own cells lead the fault list, so the cap of 8,192
  solver calls had been spent mostly on top logic that the one-pulse
  generation had already failed to solve.

=====================  ==============  ==============  ==============
Figure                 part            top             top_unwrapped
=====================  ==============  ==============  ==============
faults, full list      266,094         2,519,826       2,519,826
faults, collapsed      204,316         1,858,176       1,858,176
test coverage,         94.79 %         94.46 %         84.68 %
collapsed (full)       (95.52 %)       (95.51 %)       (85.02 %)
fault coverage,        87.54 %         87.15 %         78.12 %
collapsed (full)       (89.70 %)       (89.82 %)       (79.96 %)
target                 98 %, missed    98 %, missed    none
patterns               5,570           7,296           5,496
by group               chain 1,        chain 1,        chain 1,
                       capture 4,368,  capture 5,270,  capture 5,365,
                       ramseq 1,201    tm0 65,         tm0 74,
                                       ramseq 1,960    ramseq 56
test time at 100 MHz   105.0 ms        137.6 ms        103.6 ms
run time, 6 threads    1,037 s         2,131 s         2,081 s
=====================  ==============  ==============  ==============

Against run ATPG 01, the flat top gains 5.50 points (88.96 % to
94.46 %) with 1,738 fewer patterns, and the partition 0.68 points
(94.11 % to 94.79 %), from the target order alone.

2 Coverage by class
===================

Each set's collapsed faults are classed as below, as the sets were
made again at commit 13bfa6a (section 5). In the clean run the
unwrapped set's 11,846 ``input_unknown`` faults were AU; that commit
makes them ND, since the three-valued model of the unknown inputs
proves nothing, and changes no other figure.

==============================  ============  ==============  ==============
Class and cause                 part          top             top_unwrapped
==============================  ============  ==============  ==============
DT                              143,049       1,276,260       1,109,776
DI                              35,814        343,062         341,884
UT redundant                    13,488        122,508         122,508
UT tied                         938           9,151           9,151
UT unused                       1,199         12,181          12,181
AU ``scan_en_held_0``           2,697         25,738          26,866
AU ``non-scan_flop``            175           1,716           1,716
AU ``reset_held``               0             0               2
AU ``output_unobserved``        0             0               3,142
ND ``sram_sequence``            5,025         50,603          193,152
ND aborted                      1,931         16,957          25,952
ND ``input_unknown``            0             0               11,846
total                           204,316       1,858,176       1,858,176
==============================  ============  ==============  ==============

Test coverage is (DT + DI) / (all - UT): 178,863 of 188,691 in the
partition, 1,619,322 of 1,714,336 in the top and 1,451,660 of
1,714,336 in the unwrapped top.

SRAM shadow (design review R18): the share of each macro's shadow
faults detected with the macro as a black box, then with the
RAM-sequential captures, in the partition set and in the first and
last partition of the top set.

=======================  ==========  ===========  ===========  ===========
Macro                    black box   part,        top,         top,
                                     RAM-seq.     ``u_part0``  ``u_part7``
=======================  ==========  ===========  ===========  ===========
data0                    22.5 %      76.2 %       76.1 %       75.1 %
data1                    2.7 %       52.6 %       52.6 %       51.1 %
data2                    0.0 %       53.9 %       53.9 %       53.9 %
data3                    7.7 %       59.1 %       59.1 %       59.1 %
tag0                     16.7 %      91.5 %       91.7 %       91.2 %
tag1                     14.6 %      86.0 %       87.2 %       86.6 %
fill queue payload0      8.8 %       83.6 %       83.6 %       83.4 %
fill queue payload1      0.0 %       63.0 %       63.0 %       63.0 %
=======================  ==========  ===========  ===========  ===========

The top's last partition now reaches its shadow as the first does,
which run ATPG 01 listed as a weakness. In the unwrapped set the RAM
sequences find almost nothing (56 patterns): with every functional
input unknown, the shadows of ``u_part0`` stay at their black-box
figures except the fill queue's (35.2 % and 63.0 %).

Clamps (design review R20): in the top set, every fault in the cone of
each of the eight ``clamp_near`` enables is detected, 514 to 582 faults
on the full list each, and the ``tm0`` group alone detects 251 to 283
of them. In the unwrapped set 172 to 196 of each clamp's faults are AU
``output_unobserved`` (they show only at the functional outputs) and
the rest are detected, 165 to 195 by the ``tm0`` group.

3 Slowest steps
===============

Seconds per step, from each set's report:

========================  =========  ==========  ==============
Step                      part       top         top_unwrapped
========================  =========  ==========  ==============
front end                 12         49          50
chain test                7          45          46
seeds                     0          40          40
capture generation        143        591         468
proofs of UT and AU       87         213         617
RAM sequences             750        834         638
compaction                16         163         77
whole run                 1,037      2,131       2,081
========================  =========  ==========  ==============

The RAM sequences are still the slowest step in the partition and the
top. In the top, the 1,201 seeded RAM sequences of the partition set
detect 37,138 classes, and the eight waves of targets that the cap of
8,192 solver calls allows detect 122,960 more (30,734 in the first,
35,619 in the fourth), since the copy groups repeat each new pattern
in all eight partitions.

4 What failed on the way
========================

A trial of the copy groups and the target order, before the clean run
and outside the build folder, ran on the netlists of release 1.0
(partition layout 06, top layout 19), whose partition has no
combining buffer and no spares. With the copy groups alone, the RAM
sequences of the top found 59 faults in their first 4,146 targets,
because those targets were top logic that one pulse had failed to
solve; the run was stopped. With the target order and the driven
seeds added, the RAM seeds detected 36,052 classes against 29,138 and
the top set reached 94.25 % with 5,392 patterns. Those figures are of
another netlist and count for nothing here; they are why the three
changes went into the clean run.

The unwrapped set's RAM sequences spent their 8,192 calls in eight
waves without one detection: its 56 RAM-sequential patterns are those
of the seeds (8,584 classes) and of the row writes and reads (40).
With every functional input unknown, the solver finds no write and
read that does not depend on an input. This is listed, not fixed; the
set has no coverage target.

5 Checks of the sets and the rerun
==================================

The checks of ``make r13-checks`` in clean run 05 are listed with
their verdicts in ``runs/signoff_05_clean.rst``, section 3. The
unwrapped set's proofs disproved four of seven sampled AU
``input_unknown`` claims there. Commit 13bfa6a classes such faults ND,
and ``make -j 2 r13-patterns`` made the three sets again at that
commit in the same build folder, from 19:25 to 20:25, beside a CI run.
The partition and top sets came out identical in every count and
pattern figure, and the unwrapped set differs only in those 11,846
faults' class. The run times of section 3 are those of the clean
run.

6 The 98 % target
=================

The partition misses the 98 % target of Clamper-DCU specification,
section 11.4, by 3.21 points and the flat top by 3.54. The coverage
reports of the sets (``make r13-reports``) list the faults left AU or
ND by the unit behind them; for the top set:

=====================  ================  =================  ==========  ================  ======
Unit                   AU non-scan       AU scan_en         ND aborted  ND sram           All
                       flop              held 0                         sequence
=====================  ================  =================  ==========  ================  ======
``u_part*/u_pipe``     0                 1,354              3,261       46,807            51,422
``u_part*/u_fillq``    0                 7,170              3,069       3,796             14,035
``u_part*/u_sab``      0                 10,600             704         0                 11,304
``u_part*/u_lmb``      0                 1,296              5,864       0                 7,160
``u_part*/u_valid``    0                 1,088              2,878       0                 3,966
``g_queue[*].u_reqq``  0                 2,831              154         0                 2,985
spare cells            1,716             0                  0           0                 1,716
``u_arb``              0                 628                1,023       0                 1,651
other top units        0                 433                4           0                 437
other partition units  0                 338                0           0                 338
all                    1,716             25,738             16,957      50,603            95,014
=====================  ================  =================  ==========  ================  ======

The partition's faults left fall into the same units in the same
order (``u_pipe`` 5,047, ``u_fillq`` 1,795, ``u_sab`` 1,413, ``u_lmb``
895, ``u_valid`` 494, spares 175, ``u_req`` 9). By cause:

* ND ``sram_sequence`` (50,603 in the top, 2.95 points of its testable
  faults; 5,025 in the partition, 2.66 points): faults in the shadows
  of the data and tag SRAMs of ``u_pipe`` and the fill-queue payload
  register files that no RAM sequence reached. Data SRAM 0's shadow
  alone holds 11,639 of them in the top (1,455 a partition).
* AU ``scan_en_held_0`` (25,738, 1.50 points; 2,697, 1.43 points):
  faults that show only with ``scan_en`` at 1 in capture, which the
  protocol holds at 0, most in the store-combining buffer ``u_sab``
  and the fill queue, whose wide enabled registers hold their value
  through a scan-enable mux.
* ND aborted (16,957, 0.99 points; 1,931, 1.02 points): faults whose
  generation reached the conflict limit, most in the load-miss buffer
  ``u_lmb``, ``u_pipe``, ``u_fillq`` and ``u_valid``.
* AU ``non-scan_flop`` (1,716; 175): the non-scan spare flops of
  release 1.2, which drive nothing until a metal fix uses them.

The costed design fix of run ATPG 01, section 6 (an SRAM read-data
bypass in test for most of the ``sram_sequence`` faults, about 70 um2
and 0.40 points of the partition's utilization, which would leave the
51 to 53 % band unless 63 um2 is recovered, with 40 to 50 ps on the
read path against +47.4 ps of setup slack; and a chain order that
shows SE stuck at 0 in the chain test) addresses the two largest causes
here too. It is for a later release and was not tried.
