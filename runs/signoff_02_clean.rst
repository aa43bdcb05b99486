.. ======================================================================
.. signoff_02_clean.rst  Release 1.1 signed off from a clean clone
.. ======================================================================

==================================================
Sign-off 02: release 1.1 from a clean clone
==================================================

1 Run
=====

``make signoff SIGNOFF_J=12 SIGNOFF_FLAGS=--release`` ran on a fresh
clone of commit 9c3ea74 with an empty build folder, at eight layout
threads. It built release 1.0 of both levels from the RTL to GDS
(partition layout 06, top layout 19), applied the ECO of release 1.1
(partition layout 07) and signed off the ECO partition with
``--release``. The runs are listed below in the order they were made,
with the commit the checkout stood at.

=====  ===============  =========================================================
Step   Commit           Work
=====  ===============  =========================================================
1      9c3ea74          release 1.0 of both levels to GDS and views
2      50ba560          the ECO partition and its views; ``make eco-top`` stopped,
                        because an empty build folder has no bump plan of release
                        1.0 (``finish-top`` does not ask for it)
3      50ba560,         ``signoff run signoff/dcu_part_eco.toml --release``, make
       7d77636          signoff's own step; 7d77636 arrived during it
4      7d77636          make signoff's top sign-off failed at once on the missing
                        ECO top, and the run was stopped in its own checks
5      ee6e759          ``make eco-top``, ``signoff run signoff/dcu_top_eco.toml
                        --release``, then ``make eco-checks`` and ``make handoff``
                        side by side
=====  ===============  =========================================================

The checkout was moved forward during the run, before each step that
reads what a commit changed. From 9c3ea74 to ee6e759 the commits add
the recorded figures of runs dcu_part 07 and dcu_top 20, point the
top's ``levels`` check at the ECO partition's own run, build the bump
plan before the top's ECO (3b696b9), write the ECO floorplan plan's
macro names as valid JSON (ee6e759, which reran the partition's
floorplan stage to a byte-identical database), and run the ECO checks
four at a time. None of them changes a layout: every database and
netlist of step 1 was used as built, and every figure below equals the
one of runs dcu_part 07 and dcu_top 20 in the working build.

2 Verdicts
==========

Both ECO levels signed off with ``--release``, as shown below.

.. code-block:: text

   SIGNOFF PASS dcu_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dcu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed at both levels against ``runs/signoff.csv``, and
``frozen`` against layouts 06 and 19. The project's checks on the ECO
layouts gave the lines below.

.. code-block:: text

   SCAN PASS: 35 chains, 96 pattern bits each   (partition chains 1 x 1882 and 3 x 1884 flops)
   XPROP PASS: no unknown control output, 20 loads, 4 stores, 20 responses, 4 of 4 invalidations acknowledged
   OFF-STATE PASS: 24 of 24 invalidations acknowledged, no unknown output or flop among 11929
   PARITY PASS: set 37 way 0, rsp_error seen, data d2d2d22468acf4b0, way invalidated, 3 loads sent
   check_upf: PASS, 16 isolation rules cover every partition output
   Verdict: EQUIVALENT (exit 0)   (the ECO partition's placed netlist against the 1.1 RTL)
   FROZEN PASS   (outline, rows, macros, taps, pins and grid against layout 06)
   IR SOURCES PASS: signoff/dcu_top_eco.toml holds the sources of build/eco/dcu_top/bumps.toml
   FLOORPLAN CHECK PASSED   (partition placed 52.3 %, after the tree 52.4 %; top; both final SLVT shares)
   handoff-readback: PASS on build/eco/handoff   (45 views and the manifest)

3 Figures
=========

The main figures of both levels are listed below (sign-off, extracted
parasitics, 5 % OCV).

=============================  ==============  ==============
Item                           dcu_part        dcu_top
=============================  ==============  ==============
die area                       18,573 um2      189,131 um2
cells, buffers and ties aside  22,603          25,775
setup, func SS                 +50.9 ps        +1.8 ps
hold, func FF                  +6.3 ps         +1.8 ps
power, TT, peak workload       32.42 mW        276.9 mW
IR drop VDD                                    0.963 %
IR drop VDD_CL                 0.743 %         1.460 %
IR drop VSS                    0.718 %         1.112 %
coverage, lines / branches     100 / 100 %     99.8 / 99.7 %
mutants, all / control         100 / 90 %      90 / 100 %
``stream_store_accepts_pct``   100.00          100.00
=============================  ==============  ==============

Flat timing read both netlists with both levels' parasitics joined at
every partition pin, and sign-off's own constraints of each mode and
corner. Its sessions gave the figures below, in ps.

=========  ======  ======  ==============  =============
Session    Setup   Hold    Boundary setup  Boundary hold
=========  ======  ======  ==============  =============
func SS    +1.8    +25.3   +48.7           +25.4
func FF    +168.2  +2.4    +295.3          +2.4
shift SS   +506.4  +25.3   +8,937.7        +25.4
shift FF   +790.4  +2.4    +9,184.3        +2.4
=========  ======  ======  ==============  =============

``make handoff`` wrote release 1.1's 45 views and the manifest into
``build/eco/handoff`` and read every one back, with the off-state
simulation passing on the handed-off top netlist.

4 Not checked
=============

The run was not one invocation of ``make signoff`` from end to end, for
the reason of step 2. SRAM power and timing rest on the kit's
typical-only views, so the power, IR and SRAM path figures are
estimates. DRC ran on a drawn share of the windows, as the sign-off
command sets it. The kit has no antenna rules.
