.. ======================================================================
.. dcu_part_01_first_route.rst  First routed partition and its quick sign-off
.. ======================================================================

=====================================
Run dcu_part 01: first routed layout
=====================================

1 Run
=====

The partition was taken from the committed placement (52.1 %
utilization, WNS +78 ps with an ideal clock) through the clock tree,
global and detailed routing, fill and GDS, with the back-end scripts
uncommitted on top of commit b3c9162. Slack, electrical and clock checks
of the sign-off command were then run on the final DEF, and the routing,
placement and grid checks in a second call.

2 Clock tree
============

The first tree hung every SRAM clock pin on the leaf net of the nearest
register. Two faults showed in the clock report. The leaf chosen for one
data SRAM lay below a store-buffer clock gate, which would have stopped
that SRAM whenever the entry was idle, and the search was restricted to
leaves that reach ``clk_core`` through tree buffers alone. Each SRAM
clock pin also loads 25 fF, as much as 50 register clock pins, and the
leaf that took both fill-queue register files arrived 68 ps late. Each
SRAM now gets a leaf buffer of its own, driven by the parent net of the
nearest ungated register leaf.

The table below gives the clock report of both tries after the tree, at
SS on placement estimates.

===============================  ===========  ============  =============  =====================
Try                              Skew (ps)    Worst from    Latest SRAM    Verdict (30 ps
                                              mean (ps)     from mean      window)
===============================  ===========  ============  =============  =====================
SRAM pins on shared leaves       69.4         55.7          +67.5 ps       FAIL
SRAM pins on own leaf buffers    29.2         15.3          +6.4 ps        PASS
===============================  ===========  ============  =============  =====================

3 Results
=========

The route closed in 16 s of detailed routing with 4 markers left. The
sign-off figures are listed below.

=========================  =====================================================
Item                       Result
=========================  =====================================================
setup, func SS             +63.3 ps (``core_req_thread[0]`` to ``u_pipe.core_req_ready[3]``)
hold, func FF              +4.6 ps (``rtn_data[118]`` to ``u_rtn.captured[118]``)
clock latency, SS          185 ps, skew 28.7 ps, port skew 14.6 ps
clock slew, TT             38.2 ps
global-route overflow      0
router markers             4
cells (without fill)       26,329
cell area                  4,884 um2
=========================  =====================================================

Lines from the reports::

    FAIL  electrical   12 of 13 items passed, 304 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between:
            core_req_store, core_req_thread[1], core_req_thread[2], core_req_valid, req_credit and 1 more
    PASS  slack        36 of 36 items passed, 305 s
    PASS  clocks       10 of 10 items passed, 606 s
    FAIL  routing      5 of 6 items passed, 464 s
            fail rules/Metal_Spacing/M4: 4 in routing/violations.txt: _07869_ and
            inst:u_pipe.g_data[3].u_data.u_macro at 113.324 68.184 um, ...

4 Cause and fix
===============

Six inputs reached logic gates directly, because the placement had no
port buffers and hold repair had put buffers only on the other inputs.
Every input now gets a buffer at the start of the clock-tree stage.

Hold at FF was 4.6 ps, under the 5 ps that the partition keeps for
flat timing at the top. The flow's estimate had read 6 ps. The hold
margin of repair was raised from 6 to 8 ps.

The 4 router markers are wide-metal spacing on M4 between the lowest
output pin of a data SRAM (48 nm above its edge) and the obstruction of
the SRAM that abuts it from below. The rule needs 72 nm, so stacked
SRAMs need a gap of at least one row. The floorplan places them
abutted, and this is not fixed by routing.
