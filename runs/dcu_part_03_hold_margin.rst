.. ======================================================================
.. dcu_part_03_hold_margin.rst  Hold margin of 10 ps and whole sign-off
.. ======================================================================

====================================
Run dcu_part 03: 10 ps hold margin
====================================

1 Run
=====

Run 02 was repeated with a hold margin of 10 ps in the repairs after the
clock tree and after global routing, everything else unchanged. The
whole sign-off was run on the final DEF and GDS with a configuration
that adds the testbench, the SRAM list, the scan ports under
[[inserted]] and the seven unread inputs under [[allow]].

2 Results
=========

The figures of runs 02 and 03 are compared below.

=========================  ============  ============
Item                       Run 02        Run 03
=========================  ============  ============
setup, SS (sign-off)       +62.8 ps      +64.3 ps
hold, FF (sign-off)        +4.5 ps       +6.5 ps
hold, FF (flow)            +6.2 ps       +6.5 ps
hold buffers               2,704         3,287
utilization (flow)         54 %          55 %
global-route overflow      0             0
router markers             4             4
=========================  ============  ============

Lines from the report::

    PASS  slack        36 of 36 items passed, 738 s
    PASS  clocks       10 of 10 items passed, 1833 s
    FAIL  routing      5 of 6 items passed, 1554 s
            fail rules/Metal_Spacing/M4: 4 in routing/violations.txt
    FAIL  gatesim      0 of 2 items passed, 1465 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones:
            %Error: top_drain.sv:98: Assertion failed in dcu_tb.dut.u_drain

3 Cause and fix
===============

Hold at FF now meets the 5 ps kept for flat timing, at the price of 583
more buffers. Of the 3,299 hold buffers in the final netlist, 2,530
drive the scan input of a flop, 254 a data input, 132 other logic and
378 another hold buffer, so shift paths between neighbours on
different clock leaves take most of them. Stitching each chain in the
order of the clock leaves would remove most of that skew, and was not
tried.

The routing markers are those of run 01 and need a gap between the
stacked SRAMs in the floorplan. The gate-level workload fails in the
top's own assertion from every start, on the synthesized netlist as
well as on the routed one, while equivalence of both netlists with the
RTL passes. The power and IR checks could not run in the whole sign-off,
because the workload of the testbench as it stood then failed on the
final netlist. In a separate call on this layout 40 minutes later, with
the testbench as it then stood, they passed with the figures below. The SRAM power is that of their
Liberty views, so both figures are estimates.

=========================  ========================  ===========
Item                       Result                    Limit
=========================  ========================  ===========
power, workload at TT      32.9 mW (SRAMs 25.3 mW)
IR drop, VDD_CL            0.781 %                   0.8 %
IR drop, VSS               0.741 %                   0.8 %
=========================  ========================  ===========

Both peaks lie at the east fill-queue register file, where the grid
reaches the SRAM's M4 rails only through the M5 straps above it.
