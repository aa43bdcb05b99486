.. ======================================================================
.. atpg_01_r13.rst  Stuck-at pattern generation of release 1.3
.. ======================================================================

==========================================
ATPG 01: stuck-at patterns of release 1.3
==========================================

1 Runs
======

The project's ATPG (``atpg/``) ran on the routed netlists of partition
layout 08 and top layout 21, in the working build folder, at 6 threads
and with the options of ``atpg/atpg.mk``. The partition set ran first,
and both top sets started from its patterns, applied in all eight
partitions at once, and from its untestable claims. The figures below
are those of the last run of each set, made with the code of commit
a85ed8b, with the commands of ``atpg/atpg.mk`` of that commit. The working build folder was lost when the machine was replaced, so these figures are those that the runs printed and the logs gave before then; no report of them is kept (section 5).

=====================  ==============  ==============  ==============
Figure                 part            top             top_unwrapped
=====================  ==============  ==============  ==============
netlist                partition 08    top 21 with     top 21 with
                                       partition 08    partition 08
faults, full list      266,094         2,519,826       not read
faults, collapsed      204,316         1,858,176       not read
test coverage,         94.11 %         88.96 %         not read
collapsed (full)       (94.99 %)       (90.52 %)
fault coverage,        86.91 %         82.08 %         not read
collapsed (full)       (89.20 %)       (85.13 %)
target                 98 %, missed    98 %, missed    none
patterns               5,466           9,034           not read
by group               chain 1,        chain 1,        not read
                       capture 4,480,  capture 7,824,
                       ramseq 985      tm0 55,
                                       ramseq 1,154
test time at 100 MHz   103.1 ms        170.3 ms        not read
run time, 6 threads    1,450 s         2,996 s         2,483 s
=====================  ==============  ==============  ==============

The unwrapped set's run ended, but its figures were not read before
the build folder was lost, and it is not reported here.

2 Coverage by class
===================

Each set's collapsed faults are classed as below.

==============================  ============  ==============
Class and cause                 part          top
==============================  ============  ==============
DT                              141,757       1,182,030
DI                              35,814        343,062
UT redundant                    13,488        122,508
UT tied                         938           9,151
UT unused                       1,199         12,181
AU ``scan_en_held_0``           2,697         25,738
AU ``non-scan_flop``            175           1,716
ND ``sram_sequence``            6,337         139,033
ND aborted                      1,911         22,757
total                           204,316       1,858,176
==============================  ============  ==============

Test coverage is (DT + DI) / (all - UT): 177,571 of 188,691 in the
partition and 1,525,092 of 1,714,336 in the top.

SRAM shadow of the partition set (design review R18): the share of
each macro's shadow faults detected with the macro as a black box, then
with the RAM-sequential captures.

======================  ==========  ==============
Macro                   black box   RAM-sequential
======================  ==========  ==============
data0                   22.5 %      76.2 %
data1 to data3          0 to 8 %    53 to 59 %
tag0                    16.7 %      91.2 %
tag1                    14.6 %      86.2 %
fill queue payload0     8.8 %       83.6 %
fill queue payload1     0.0 %       63.0 %
======================  ==========  ==============

In the top set only ``u_part0`` reaches these figures. The RAM
sequences of the partition set are applied in all eight partitions at
once as seeds, but the top's own RAM sequences reach the shadows of
``u_part1`` to ``u_part7`` far less, and most of the top's 139,033
``sram_sequence`` faults lie there. This is a known weakness of the
ATPG, not of the design.

Clamps (design review R20): every fault in the cone of each
``clamp_near`` enable was detected in the top set, by the capture,
chain and ``tm0`` groups; the ``tm0`` group alone detects 251 to 283
faults for each of the eight clamps.

3 Slowest steps
===============

The time of each step is listed below, in seconds.

========================  =========  ==========
Step                      part       top
========================  =========  ==========
capture generation        not kept   840
RAM sequences             1,103      1,360
proofs of UT and AU       not kept   331
compaction                not kept   244
whole run                 1,450      2,996
========================  =========  ==========

The unwrapped top's whole run took 2,483 s. Only the figures above
were noted before the build folder was lost.

The RAM sequences take most of each run. Each solves a three-pulse
model of the fault's cone for a write, a read and a capture, and the
runs cap them at 8,192 targets, in waves that drop faults by
simulation before the next wave.

4 What failed on the way
========================

The first partition run (81.6 % test coverage) treated every ``scan_en``
pin stuck at 0 as AU, and its RAM sequences found 1,680 shadow faults.
The chain test then learned to follow a flop's D pin through the shift
when its SE pin is stuck at 0, which gives DI where D and the shifted
bit differ before any unknown reaches the flop. Seeding the RAM
sequences with one write and read of a row per macro, and then per
fault, brought the partition to 94.84 % with 8,197 patterns. That set
passed gate-level simulation of every pattern with no mismatch.

The first top run was stopped after 8 minutes. Random patterns left
646,000 of 1.86 million classes, the SAT phase handled about 260 a
second, and it already held 16,000 patterns at 15 % of its targets,
which pointed to over an hour and 40,000 patterns or more. Three
changes followed. Each solved cube now keeps only its care bits, and
later targets are tried under them before a new pattern is opened
(16 lanes, so that the result does not depend on the thread count). The
top starts from the partition set applied in all eight partitions,
which leaves 206,000 classes. Shadow faults that the RAM sequences do
not reach are ND with the cause ``sram_sequence``, since only the
black-box model proves them untestable.

A partition run with the RAM sequences capped at 4,096 targets fell to
87.12 %. The cap of 8,192 targets, in waves of 1,024, gives 94.11 % in
24 minutes, 0.73 points under the uncapped run.

The fault-injection check first missed 3 of 100 sampled DT faults. All
three were clock pins stuck at 1, switched on with the clock low, which
gave the flop a false rising edge in simulation. The fault is now
switched on during the last load pulse, as the ATPG's capture model
assumes.

5 Checks of the sets
====================

These checks ran on the sets above in the working build folder:

* ``patterns-sim-part``: PASS, 5,466 patterns, 41.7 million compared
  bits, no mismatch, 63 s.
* ``patterns-sim-top``: PASS, 9,034 patterns, 652 million compared
  bits, no mismatch, 845 s on 4 jobs.
* ``patterns-stil-part``: PASS (87 MB of STIL written and read back).
* ``patterns-faults-part``: PASS, DT 100 of 100 and DI 20 of 20 sampled
  faults detected by the pattern that claims them.
* ``proofs-part``: PASS, 40 of 40 sampled claims proved; the planted
  wrong claim failed it.
* The bad inputs of ``patterns-bad-inputs`` (an expected bit flipped,
  a RAM-sequential read bit flipped, STIL data flipped and an unparsed
  STIL line) each failed their check.

These did not run on the sets above: ``patterns-stil-top``,
``patterns-faults-top``, every check of the unwrapped set (its
simulation with random functional inputs, design review R22, among
them), ``proofs-top`` and ``proofs-top_unwrapped`` with their planted
claims, and the netlist with one ``isolate`` held at 0 (design review
R20). A serial run of 9,438 cycles passed, but which set it took was
not recorded, so it is not counted. Commit 2850cc3 changed how the
bench loads the chains after some of these runs; the committed bench
has not yet run on a whole set.

The working build folder was lost when the machine was replaced. A
clean ``make signoff`` was started again from an empty build folder
at commit d68a2f9 and had not reached the release 1.3 steps when this
record was written.

6 The 98 % target
=================

Both sets miss the 98 % target of Clamper-DCU specification, section
11.4: the partition by 3.89 points and the top by 9.04. The remaining
faults of the partition, by cause, are:

* ND ``sram_sequence`` (6,337, 3.4 points of the 188,691 testable
  faults): faults in the six macros' shadow (the logic that feeds their
  pins or takes their read data) that the RAM-sequential captures did
  not reach (the table in section 2).
* AU ``scan_en_held_0`` (2,697, 1.4 points): faults that are
  detectable only with ``scan_en`` at 1 in capture, which the protocol
  holds at 0.
* ND aborted (1,911, 1.0 point): faults whose generation reached the
  abort limit.
* AU ``non-scan_flop`` (175, 0.1 point): faults seen only through the
  non-scan spare flops of release 1.2.
* UT (15,625) is not counted in test coverage; it does count against
  fault coverage.

The faults were not yet listed by the logic (unit and module) behind
each cause when the build folder was lost. That listing is owed, and
the sets' ``faults.txt`` gives it once they are rebuilt.

The top's remaining faults fall into the same causes, and the weak
seeding of ``u_part1`` to ``u_part7`` (section 2) adds most of its
``sram_sequence`` faults.

Costed design fix for a later release, not in release 1.3's layout:

* An SRAM read-data bypass in the partition, which drives each
  macro's read data from its write data in test: 512 AO22x1 cells at
  0.13122 um2 each (67.2 um2), with select buffers about 70 um2, 0.40
  points of the 17,414 um2 core. Utilization would rise from 52.96 %
  to about 53.36 %, above the 51 to 53 % band, so about 63 um2 must be
  recovered elsewhere (for example by downsizing on paths with slack).
  The AO22x1 adds about 40 to 50 ps at SS on the read path, against
  the partition's setup slack of +47.4 ps; this delay is taken from
  the cell's Liberty tables at a typical load and was not timed on the
  layout, so the fix may need a pipeline change.
* For the AU ``scan_en_held_0`` faults, a chain order in which the
  shifted bit and the D input of each scan cell differ in the chain
  test, so that the chain test sees its SE pin stuck at 0 (0 cells;
  the order is set by the stitching script).

The bypass would turn most of the ``sram_sequence`` faults into
capture faults. Neither fix was tried.
