.. ======================================================================
.. dcu_part_06_outline.rst  Partition outline at 52 % utilization
.. ======================================================================

==============================================
Run dcu_part 06: outline at 52 % utilization
==============================================

1 Run
=====

Run 06 took the partition from its floorplan to its views twice, with
the RTL and synthesis of run 05 and eight layout threads. Layout 06a
had the new outline with the fill files placed as before. Its whole
sign-off ran on a working tree in which the testbench was being
changed, so its mutant check failed on a half-changed run list, and it
is used here for its layout figures only. Layout 06 (commit 737fab7)
moved the fill files onto their strap pairs. Its whole sign-off ran at
six threads with the testbench of commit 4e8d00e, which adds the peak
workload and the request-wait run. It did not use ``--record``, so it
fails only ``record``, on the figures that the new outline and runs
change.

2 Cause and fix
===============

Layout 05 held standard cells and SRAMs at 54.5 % of its core after the
clock tree and hold repair, against the specification's 52 %. The
floorplan had sized the core with a growth of 5 % over the synthesized
area, where layout 05 grew by 14.8 % (4,402 um2 synthesized with the
scan flops, 5,054 um2 after the tree and hold repair). The floorplan
now takes ``repair_growth`` = 1.148 from layout 05, which gives a core
of 130.032 x 133.92 um and a die of 134.352 x 138.24 um (18,573 um2).

The floorplan check now holds utilization within 51 to 53 %. A placed
design is judged by its area times ``tree_growth`` = 1.082, the growth
of layout 05 from placement to the tree (4,644 to 5,025 um2 with taps).
On layout 05's placed and clock-tree databases the check fails:

.. code-block:: text

   FAIL  utilization    54.5 % of 16572 um2 (cells 5025 placed x 1.082, macros 3999; plan 52 +- 1)
   FAIL  utilization    54.5 % of 16572 um2 (cells 5025 after the tree, macros 3999; plan 52 +- 1)

The first layout on the new outline (06a) failed the static IR check
on both rails.

.. code-block:: text

   fail drop/VDD_CL: 1.1209 % (at most 0.8), 7.85 mV at u_fillq.g_payload[1].u_payload.u_macro (71.644, 16.08)
   fail drop/VSS: 1.0507 % (at most 0.8), 7.36 mV at u_fillq.g_payload[0].u_payload.u_macro (62.996, 16.08)

Each fill-queue register file draws about 5 mW in sign-off's power.
The solver takes its current from the M4 rails at the file's centre,
and the current of each rail runs along M4 to the M5 straps that cross
it. In layout 05 the west file's centre lay 0.04 um from the midpoint
of a VDD_CL/VSS strap pair. The wider core moved both files by 1.08 um
against the 5.4 um strap period, so 1 to 1.2 um of M4 rail came between
each centre and its nearest strap. The floorplan now centres each file
on a strap pair, two strap periods apart, from the strap settings that
the grid script also reads.

3 Results
=========

The sign-off figures of layout 05 (run 05, with ``--record``) and of
layout 06 are compared below.

=================================  ==============  ==============
Item                               Layout 05       Layout 06
=================================  ==============  ==============
die area                           17,703 um2      18,573 um2
core area                          16,572 um2      17,414 um2
utilization after the tree (1)     54.5 %          51.2 %
cell area (sign-off)               5,054 um2       4,968 um2
wire length                        264,700 um      256,600 um
setup, func SS                     +79.5 ps        +87.5 ps
setup, func TT                     +269.9 ps       +244.0 ps
setup, func FF                     +335.5 ps       +324.6 ps
hold, func SS                      +19.5 ps        +32.7 ps
hold, func TT                      +12.2 ps        +18.0 ps
hold, func FF                      +5.8 ps         +6.7 ps
port skew, SS                      13.5 ps         15.1 ps
power, TT                          32.58 mW        32.48 mW (2)
IR drop VDD_CL                     0.777 %         0.743 %
IR drop VSS                        0.734 %         0.718 %
mutants (all / control)            96.7 / 75 %     96.7 / 75 %
coverage (lines / branches)        100 / 100 %     100 / 100 %
=================================  ==============  ==============

(1) Floorplan check, ``--after-tree``, on ``5_cts.def``; 51.8 % on the
final database with its routing repairs.

(2) On the peak workload of commit 4e8d00e, with a fill or an
invalidation in 99.97 % of the return cycles.

The drop of 06a's files off their strap pairs (1.12 %) came down to
0.743 % once they stood on them, measured by ``signoff run --only ir``
on layout 06 with the testbench of run 05.

4 Not checked
=============

The figures of the top around these partitions are in
``dcu_top_06_outline.rst``. SRAM power rests on the kit's typical-only
views, so power and IR drop are estimates.
