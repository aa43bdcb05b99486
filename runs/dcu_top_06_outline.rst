.. ======================================================================
.. dcu_top_06_outline.rst  Top around the larger partitions
.. ======================================================================

================================================
Runs dcu_top 18 and 19: the larger partitions
================================================

1 Runs
======

Run 18 rebuilt the top from synthesis at commit 4e8d00e, with the
arbiter's acknowledgment yield, partition layout 06 and eight layout
threads. Its whole sign-off ran at ten threads at commit 4ab9443, which
added the bump sources of its layout. Run 19 repeated the ECO
and the finishing stages with the port rule of commit 03fa01f, and ran
the sign-off command's ``slack`` and ``clocks`` checks on it. Two IR
probes (``signoff run COPY --only ir``) judged bump plans on the same
layout.

The die follows from the partitions: 9.936 + 4 x 134.352 + 3 x 9.936
+ 40.014 = 617.166 um by 3 x 9.990 + 2 x 138.24 = 306.45 um, which is
189,131 um2 against the goal of at most 193,500 um2. Channels stay at
9.936 and 9.990 um.

2 Setup into a partition
========================

Run 18's whole sign-off missed setup at func SS on one endpoint.

.. code-block:: text

   fail setup/func/SS: -0.001893 ns (at least 0), core5_req_thread[1] to u_part5/core_req_thread[1];
        1 of 26098 endpoints miss, by 0.001893 ns in all

The path runs from the port through ``hold49340`` (BUFx2, 31.6 ps at
SS) and the port buffer ``input10896`` (BUFx4, 44.1 ps) into the
partition, whose view asks 285.7 ps of setup at that pin. The flow's
hold repair had put the hold buffer between the port and its port
buffer. The ECO stage listed it among the setup misses with 39.0 ps of
fast hold slack, but kept every buffer that touches a port, since
sign-off asks for a buffer at every port. The ECO now takes back a
hold buffer at a port when the port then meets another buffer. Run 19
removed 18 hold buffers, nine of them on ``core*_req_thread`` pins.

3 Static drop on VDD_CL
=======================

Run 18 failed the IR check on VDD_CL.

.. code-block:: text

   fail drop/VDD_CL: 1.7606 % (at most 1.6), 12.3 mV at u_part3 (509.976, 226.077)

The 50 um array of 12 x 6 sites was centred on the die. On the wider
die its columns fell so that the partitions of the two eastern columns
held two columns of sites each and the others three. After VDD had
taken its 13 sites, the global checkerboard left ``u_part2`` and
``u_part3`` two VDD_CL sites each. Two changes followed, each judged by
an IR probe on layout 18.

* Probe 19: the checkerboard's colour is chosen over each partition's
  free sites, VDD_CL taking the larger one.
* Probe 20: as probe 19, and the array is shifted in x until every
  partition holds three columns of sites, most nearly centred on the
  partitions.

==========  ==============  ==============  ==============  ====================
Plan        VDD             VDD_CL          VSS             Sites (VDD/CL/SS)
==========  ==============  ==============  ==============  ====================
run 17 (1)  0.91 %          1.55 %          1.30 %          14 / 31 / 27
run 18      passed          1.761 %         passed          13 / 30 / 29
probe 19    0.875 %         1.573 %         1.298 %         13 / 32 / 27
probe 20    0.964 %         1.463 %         1.114 %         13 / 34 / 25
==========  ==============  ==============  ==============  ====================

(1) On the die of partition layout 05, for comparison.

Probe 20's plan was kept. VDD_CL's margin grows from 0.05 % of the
supply at run 17 to 0.14 %, and VSS's from 0.30 % to 0.49 %, while VDD
loses 0.05 % of its 0.69 %.

4 Results
=========

The figures of run 19 are compared with run 17 below (sign-off, with
extracted parasitics and 5 % OCV).

=============================  ==============  ==============
Item                           Run 17          Run 19
=============================  ==============  ==============
die area                       181,224 um2     189,131 um2
setup, func SS                 +7.5 ps         +1.7 ps
setup, func TT                 +116.1 ps       +112.4 ps
setup, func FF                 +174.6 ps       +168.0 ps
hold, func SS                  +22.0 ps        +25.3 ps
hold, func TT                  +13.5 ps        +12.1 ps
hold, func FF                  +7.0 ps         +3.5 ps
port registers from the mean   26.3 ps         26.3 ps
(SS)
mutants, all / control         86.7 / 80 %     90 / 90 %
coverage, lines / branches     99.8 / 99.7 %   99.8 / 99.7 %
=============================  ==============  ==============

The worst setup at func SS is now ``xbar_rtn_data[72]`` into
``u_rtn.s0_data[72]``, the return bus's first flop, and the worst hold
at FF is ``core6_req_thread[0]`` into ``u_part6``, whose hold buffer the
ECO took back. The mutant and coverage figures are those of the whole
run on commit 7a774b5's testbench.

5 Not checked
=============

Run 19's sign-off covered ``slack`` and ``clocks`` only, and its IR
figures are those of probe 20. The whole sign-off of the design is the
clean run of ``make signoff`` (``signoff_01_clean.rst``). SRAM power
rests on the kit's typical-only views, so power and IR drop are
estimates.
