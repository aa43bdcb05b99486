.. ======================================================================
.. dcu_part_04_sram_gap.rst  Gaps between neighbouring macros
.. ======================================================================

=============================================
Run dcu_part 04: gaps between the macros
=============================================

1 Run
=====

Run 03 was repeated from the floorplan on, at commit 82dca35 with the
floorplan change below, to clear its four router markers. Layout 04b
was made from the floorplan script as committed in 26275c8.
Synthesis ran again because commit 6a99c94 had changed the assertion
blocks of five partition sources, and the netlist came out
byte-identical to run 03's. The outline and pins were kept, because the
top is being routed against the partition's LEF. The LEF written by this
run is byte-identical to run 03's (SIZE 132.192 BY 133.92, 498 pins).

Two layouts were made. Layout 04a moved both fill-queue register files
apart and received the whole sign-off, in which IR drop failed. Layout
04b keeps the west register file in place and is the one the committed
floorplan script produces. Seven checks of the layout were rerun on it.

2 Cause and fix
===============

The lowest ``rd_out[0]`` pin of each upper SRAM is an M4 shape 48 nm
above its lower edge. The SRAM below abutted it, and its M4 obstruction
counts as wide metal, for which M4 needs 72 nm. This gave one marker at
every junction in both columns (y = 68.16 um, data above data, and
y = 110.16 um, tag above data). The final check of the flow also
reported four M4 spacing markers between the VDD_CL and VSS rails of
the stacked SRAMs at the same heights.

The floorplan script now leaves ``macro_gap`` (0.288 um) between stacked
SRAMs and between the two fill-queue register files. This is one row
(0.27 um) rounded up to six M4 tracks of 48 nm, so that every SRAM pin
stays on the M4 track grid as it was when abutted. The data SRAMs move
down by 0.288 um and 0.576 um. The stacked column, now 106.18 um tall,
still leaves the core height at 129.6 um, which the area sets.

In layout 04a the register files moved apart by 0.144 um each. The west
file has a single VDD strap across it, and the static drop at its
supply rose from 5.20 mV in run 03 to 5.84 mV at the same power. In
layout 04b the west file keeps its place and the east file moves
0.288 um east. Both register files then carry the same straps and vias
as in run 03, and the worst drop of 5.44 mV (0.777 %) lies at the east file.

3 Results
=========

The flow and sign-off figures of the three layouts are compared below.
Slacks and clock figures are those of the sign-off command.

=============================  ===============  ===============  ===============
Item                           Run 03           Layout 04a       Layout 04b
=============================  ===============  ===============  ===============
router markers                 4                0                0
markers of the final check     8                0                0
setup, func SS                 +64.3 ps         +68.8 ps         +44.1 ps
hold, func FF                  +6.5 ps          +5.3 ps          +7.3 ps
hold buffers                   3,287            3,147            3,561
cell area (without fill)       5,004 um2        5,006 um2        5,031 um2
wire length                    262,588 um       260,875 um       261,707 um
power, workload at TT          32.90 mW         32.84 mW         32.72 mW
IR drop, VDD_CL                0.781 %          0.834 %          0.777 %
IR drop, VSS                   0.741 %          0.739 %          0.735 %
=============================  ===============  ===============  ===============

The power and IR figures of run 03 come from its separate call
(``build/signoff/part_power3``). The workload of layout 04b ran on the
testbench of commit 6e3004b, which changed after the run on 04a, so
its power is not compared like for like. The SRAMs' Liberty power sets
the IR peak and did not change (25.34 mW). A static analysis of 04b's
placed database with the cell power of 04a also gave 5.44 mV. The worst setup path of layout 04b runs
from ``core_req_thread[0]`` to ``u_pipe.core_req_ready[3]``, as in
runs 01 and 03.

4 Sign-off
==========

The whole sign-off ran on layout 04a with the committed configuration
and ``--record`` (``build/signoff/part_full4``, 43 minutes). It passed 25
checks and failed two::

    FAIL  ir           1 of 2 items passed, 2034 s
            fail drop/VDD_CL: 0.83443 % (at most 0.8), 5.84 mV at
            u_fillq.g_payload[0].u_payload.u_macro (61.772, 16.08)
    FAIL  mutants      1 of 2 items passed, 2573 s
            fail all: 76.667 % (at least 85), 23 of 30 caught
            (1 others proved equivalent)
    SIGNOFF FAIL dcu_part (not signed off): 25 passed; failed: mutants, ir

The verdict of every check is listed below. Frozen, antenna, rebuilt,
levels, goals, faults and record did not apply.

=============  ==========  ==========  ===========================================
Check          04a         04b         Figures
=============  ==========  ==========  ===========================================
lock           PASS
design         PASS
bench          PASS
coverage       PASS                    lines 100 % (410), branches 100 % (135)
mutants        FAIL                    all 76.7 % (23 of 30), control 70 % (14 of 20)
gatesim        PASS
size           PASS
equiv          PASS
rtl            PASS
structure      PASS
crossings      PASS
placement      PASS        PASS
macros         PASS        PASS
grid           PASS        PASS
routing        PASS        PASS        0 violations, 0 opens, 0 shorts
power          PASS        PASS        see section 3
ir             FAIL        PASS        see section 3
drc            PASS                    0 judged markers (40 of 196 windows)
lvs            PASS
corners        PASS
parasitics     PASS
slack          PASS        PASS        see the table below
clocks         PASS                    skew 17.2 ps, port skew 8.1 ps, slew 39.4 ps
electrical     PASS
sdc            PASS
constrained    PASS
exceptions     PASS
=============  ==========  ==========  ===========================================

Placement, grid, macros, slack, routing, power and IR were then rerun
on layout 04b with ``--record`` (``build/signoff/part_b4``, 22 minutes),
and all seven passed::

    PASS  ir           2 of 2 items passed, 1310 s
    SIGNOFF PARTIAL dcu_part (not signed off): 7 passed; not applicable: record

The worst slacks of layout 04b per mode and corner follow. Those of
layout 04a were +68.8 ps setup at SS and +5.3 ps hold at FF.

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      +44.1        +30.2
func    TT      +193.0       +18.8
func    FF      +270.3       +7.3
shift   SS      +8,933.1     +30.2
shift   TT      +9,082.0     +18.8
shift   FF      +9,159.3     +7.3
======  ======  ===========  ==========

5 Bottom corners
================

The hatched areas beside the register files in the layout picture are
ordinary placement rows between y = 2.16 um and 23.5 um. They hold
filler cells almost exclusively and are neither blockage nor halo. In
layout 04b the western rows (1,138 um2) hold 186 um2 of cells and taps,
and the eastern rows (1,142 um2) hold 65 um2. The logic gathers between
the SRAM columns, near the pins of the outer edge and of the SRAMs, and
cells fill only about 40 % of the core outside the macros. The area
could be recovered only with a smaller outline, which must stay as it
is while the top is routed, so nothing was changed.

6 Open items
============

The mutant check fails on the testbench, not on the layout. Seven of
thirty mutants survive, among them stuck bits of the fill-queue data,
the line-match buffer and the store-buffer entries.

The whole sign-off has not been run on layout 04b. Bench, coverage and
mutants do not depend on the layout, but gate simulation, equivalence,
DRC, LVS, clocks, electrical rules and the constraint checks were not
rerun on it. The figures of ``runs/signoff.csv`` come from layout 04a,
except cell area, wire length, power and the two slacks, which the run
on 04b renewed.
