.. ======================================================================
.. dcu_part_02_port_buffers.rst  Input buffers and whole sign-off of the partition
.. ======================================================================

=========================================
Run dcu_part 02: input buffers, 8 ps hold
=========================================

1 Run
=====

Run 01 was repeated with a buffer on every input port and a hold margin
of 8 ps in repair. The floorplan, placement settings and clock tree
settings were unchanged, but synthesis and placement ran again on the
way, and the new placement met the clock by 66.7 ps (ideal clock)
instead of 78 ps. The whole sign-off was then run on the final
DEF and GDS, with the trial configuration (no bench, no scan entries).

2 Results
=========

The stage figures of the flow and the sign-off figures are given below.
Flow slacks are on extracted wires in the flow's own timer.

=========================  =================  =====================
Item                       Flow               Sign-off
=========================  =================  =====================
setup, SS                  +34.8 ps           +62.8 ps
hold, FF                   +6.2 ps            +4.5 ps
clock latency, SS          191 ps             189 ps
register skew, SS          13.4 ps            19.3 ps
port skew, SS              (not measured)     5.5 ps
hold buffers               2,704              (not measured)
cells (without fill)       26,696             21,457 in synthesis
cell area                  8,988 um2 (1)      4,932 um2
=========================  =================  =====================

(1) Cells and SRAMs over the core, 54 % of it.

The verdicts of the sign-off checks are listed below.

==============================================  ==========  ===============================================
Checks                                          Verdict     Figure or cause
==============================================  ==========  ===============================================
slack, clocks, electrical, sdc, constrained     PASS        36, 10, 13, 20 and 19 items
drc, lvs                                        PASS        20,307 markers in 10 stock rules, not judged
placement, grid, macros, corners, parasitics    PASS
crossings, size, exceptions                     PASS
routing                                         FAIL        4 M4 spacing markers at abutted SRAMs
equiv, rtl                                      FAIL        scan not declared under [[inserted]]
structure                                       FAIL        7 unread inputs not under [[allow]]
design, bench, power, ir, gatesim, coverage,    FAIL,       no bench and no macro list in the trial
mutants                                         ERROR       design description
record                                          ERROR       no row in the sign-off record yet
==============================================  ==========  ===============================================

Lines from the report::

    PASS  electrical   13 of 13 items passed, 841 s
    PASS  slack        36 of 36 items passed, 842 s
    PASS  drc          3 of 3 items passed, 1455 s
    FAIL  routing      5 of 6 items passed, 805 s
            fail rules/Metal_Spacing/M4: 4 in routing/violations.txt
    hold/func/FF 0.004512 ns (at least 0), core_req_addr[8] to u_pipe.p0_dword[5]$_DFF_P_/D

3 Cause and fix
===============

The input buffers cleared the electrical check. Hold at FF still read
4.5 ps at sign-off against 6.2 ps in the flow, so the flow reads hold
about 1.7 ps better than sign-off, after extraction as well. The
hold margin was raised to 10 ps for run 03.

The worst hold paths start at core and return ports. Their registers
are clocked up to 18 ps after the reference register of the port
budgets at FF, and each such input needs about 35 ps of delay.

With a description that names the bench and the SRAMs, and with the
scan ports held under [[inserted]], the equivalence checks passed in a
separate call (equiv 6 of 6, rtl 6 of 6).
