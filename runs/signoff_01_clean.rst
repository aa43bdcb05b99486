.. ======================================================================
.. signoff_01_clean.rst  One clean sign-off run of both levels
.. ======================================================================

=============================================
Sign-off 01: make signoff from a clean clone
=============================================

1 Run
=====

``make signoff SIGNOFF_J=12 SIGNOFF_FLAGS=--record`` ran on a fresh
clone of commit 94512c6 with an empty build folder, at eight layout
threads. It built the partition (layout 06) and the top (layout 19)
from the RTL to GDS and views, ran the sign-off command on each level
with ``--record``, and then the project's own checks: the scan flush,
reset X, off-state and parity simulations, flat timing across the
hierarchy in both modes at SS and FF, the UPF check, the IR maps, the
partition's flow through placement with its checks and its equivalence
proof, and the floorplan, scan and SLVT targets of the finished
layouts. The run took 1 hour 17 minutes, most of it in the top's
sign-off and the flat timing sessions.

Every figure that the clean run shares with partition run 06 and top
run 19 came out the same, and the bump plan of its top gave the same IR
sources. The
recorded figures are in ``runs/signoff.csv``.

2 Verdicts
==========

Both levels signed off, as shown below.

.. code-block:: text

   SIGNOFF PASS dcu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``. ``levels`` at
the top found the partition's report of the same run passing. The
project's checks gave the lines below.

.. code-block:: text

   SCAN PASS: 35 chains, 96 pattern bits each
   XPROP PASS: no unknown control output, 20 loads, 4 stores, 20 responses, 4 of 4 invalidations acknowledged
   OFF-STATE PASS: 24 of 24 invalidations acknowledged, no unknown output or flop among 11929
   PARITY PASS: set 37 way 0, rsp_error seen, data d2d2d22468acf4b0, way invalidated, 3 loads sent
   check_upf: PASS, 16 isolation rules cover every partition output
   FLOORPLAN CHECK PASSED   (partition placed 51.9 %, after the tree 51.2 %; top; both final SLVT shares)
   Verdict: EQUIVALENT (exit 0)   (the partition's placed netlist against its RTL)

3 Figures
=========

The main figures of both levels are listed below (sign-off, extracted
parasitics, 5 % OCV).

=============================  ==============  ==============
Item                           dcu_part        dcu_top
=============================  ==============  ==============
die area                       18,573 um2      189,131 um2
goal on die area               18,200-18,950   <= 193,500
cells, buffers and ties aside  21,593          25,775
setup, func SS                 +87.5 ps        +1.7 ps
setup, func TT                 +244.0 ps       +112.4 ps
setup, func FF                 +324.6 ps       +168.0 ps
hold, func SS                  +32.7 ps        +25.3 ps
hold, func TT                  +18.0 ps        +12.1 ps
hold, func FF                  +6.7 ps         +3.5 ps
setup, shift SS                +8,976.5 ps     +506.4 ps
hold, shift FF                 +6.7 ps         +3.5 ps
port registers from the mean   15.1 ps         16.4 ps
(SS)
power, TT, peak workload       32.48 mW        277.4 mW
IR drop VDD                                    0.964 %
IR drop VDD_CL                 0.743 %         1.463 %
IR drop VSS                    0.718 %         1.114 %
coverage, lines / branches     100 / 100 %     99.8 / 99.7 %
mutants, all / control         96.7 / 85 %     90 / 90 %
router violations              0               0
DRC windows                    40 of 196       385 of 1,922
=============================  ==============  ==============

The testbench's figures were the same at both levels:
``return_busy_pct`` 99.97, ``request_wait_max_cycles`` 142 at the L2's
rate and beyond it, ``accepts_per_cycle_pct`` 100,
``inv_latency_max_cycles`` 2 and ``sab_entries_max`` 6.

Flat timing read both netlists, the top's SPEF and each partition
copy's SPEF joined at the pins (3,245 boundary nets, none annotated on
one side only), and sign-off's own constraints of each mode and corner.
Its sessions gave the figures below, in ps.

=========  ======  ======  ==============  =============
Session    Setup   Hold    Boundary setup  Boundary hold
=========  ======  ======  ==============  =============
func SS    +1.7    +25.3   +6.8            +41.5
func FF    +168.0  +4.7    +293.1          +6.1
shift SS   +506.4  +25.3   +8,895.8        +41.5
shift FF   +790.4  +4.7    +9,182.1        +6.1
=========  ======  ======  ==============  =============

The worst flat hold, +4.7 ps at FF, runs from ``core6_req_thread[0]``
into ``u_part6/u_pipe.p0_thread[0]``, the path whose hold buffer the
ECO took back; the views read +3.5 ps there. The worst boundary setup
at SS, +6.8 ps, runs from ``core2_req_thread[0]`` into
``u_part2/u_pipe.core_store_pending[1]``.

4 After the run
===============

``make targets-final`` gained a check that the top's sign-off
configuration holds the IR sources of the layout's own bump plan
(``scripts/ir_sources.py --check``). The bump plan is not on the path
to the GDS, so ``make signoff`` had not written it. Run afterwards on
the clean run's layout, it gave ``IR SOURCES PASS``, and on the sources
of top run 18 it failed on all three nets.

5 Release runs and hand-off
===========================

``signoff run --release`` ran on both levels at the release commit
dbcc93a, which adds only records and documents to the design of the
clean run, on the clean run's databases, with its own output folders.
With the figures of the clean run recorded, ``record`` passed as well.

.. code-block:: text

   SIGNOFF PASS dcu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same databases wrote 45 views and the manifest,
and read every one back.

.. code-block:: text

   OFF-STATE PASS: 24 of 24 invalidations acknowledged, no unknown output or flop among 11929
   readback dcu_part_func_SS: PASS, dcu_part links 27059 instances, 496 signal ports
   readback dcu_top_func_SS: PASS, dcu_top links 59941 instances, 2055 signal ports
   (the same for func and shift at SS, TT and FF at both levels)
   check_upf: PASS, 16 isolation rules cover every partition output
   handoff-readback: PASS on build/handoff

The commit is tagged ``v1.0``, and the tag's message carries the two
verdicts above.

6 Not checked
=============

SRAM power and timing rest on the kit's typical-only views, so the
power, IR and SRAM path figures are estimates. DRC ran on a drawn share
of the windows, as the sign-off command sets it. The kit has no
antenna rules.
