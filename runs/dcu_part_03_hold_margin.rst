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

Hold at FF now meets the 5 ps kept for flat timing. The extra 583
buffers sit mostly on scan shift paths and on the core and return
inputs, whose registers are clocked after the reference register of
the port budgets.

The routing markers are those of run 01 and need a gap between the
stacked SRAMs in the floorplan. The gate-level workload fails in the
top's own assertion from every start, on the synthesized netlist as
well as on the routed one, while equivalence of both netlists with the
RTL passes. The power and IR checks could not run on this layout,
because the workload of the testbench as it stood then failed on the
final netlist. On run 02's layout the same checks passed an hour
earlier (32.9 mW, IR drop 0.78 % on VDD_CL against the 0.8 % limit).
