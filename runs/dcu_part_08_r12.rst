.. ======================================================================
.. dcu_part_08_r12.rst  Release 1.2 partition: spares in layout 07
.. ======================================================================

=====================================================
Run dcu_part 08: spare clusters in the 1.1 partition
=====================================================

1 Run
=====

Run 08 builds the release 1.2 partition with ``make r12-part`` at eight
layout threads. It starts from the routed database of layout 07, the
signed-off partition of release 1.1, and adds the spare clusters of
Clamper-DCU specification, section 10.1. The RTL and the synthesized
netlist are those of release 1.1. The sign-off ran with ``--record`` on
``signoff/dcu_part_r12.toml`` and gave the verdict below. Every figure
here is from that run unless another source is named.

.. code-block:: text

   SIGNOFF PASS dcu_part_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2 Spare stage
=============

``flow/dcu_part/r12_spares.tcl`` reads layout 07 with its final
parasitics, removes the fill and sources ``flow/spares.tcl``. That
script plans cluster centres on a 29.7 um grid (half diagonal 21 um,
4 um under the 25 um radius), takes each cell of a cluster onto the
free site nearest its centre, widest cell first, and never moves a
placed cell. Ties take 16 inputs each. The spare flops go on the
nearest ungated ``clk_core`` leaf, at most three clusters to a leaf.
Of the 20 ungated leaves, five whose registers hold by less than 12 ps
on layout 07's parasitics were passed by, since rerouting a leaf moves
its registers' clock by a few picoseconds. Only the 50 tie nets and the
14 leaves that gained flops were routed again, 80 nets in all by
sign-off's count.

.. code-block:: text

   spares: 25 clusters on a 29.7 um grid (5 by 5) over 608 rows
   spares: 20 ungated leaves of clk_core, 5 passed by for hold
   spares: 25 clusters, 425 cells, 49.94 um2, 50 ties, farthest sampled site 19.34 um of 25.0

Each cluster holds 17 cells: two each of NAND2x1, NOR2x1, INVx1 and
BUFx2, one each of AOI21x1, OAI21x1, AO22x1 and AO32x1, two DFFHQNx1,
one ICGx1 and two TIELOx1. The spare check (``make r12-part-checks``)
gave the lines below on the final DEF, and one clock line for each of
the 50 spare flops, each tracing its leaf through buffers only to
``clk_core``.

.. code-block:: text

   PASS  names      425 cells added, 0 not named spare_*
   PASS  spacing    867914 sites, 25 clusters, farthest site 19.32 um at (78.975, 2.295), limit 25 um
   PASS  scan       0 spare flops of a scan type
   PASS  ties       0 spare inputs not on a tie cell
   PASS  clock      spare_c00_DFFHQNx1_0 on clknet_leaf_35_clk_core: clkbuf_leaf_35_clk_core (BUFx16f_ASAP7_75t_L) < ... < clk_core

The check failed, as it must, on the three spoiled copies of
``tests/cases``: a spare flop moved onto a gated leaf, one cluster
removed (a site 26.0 um from the nearest cluster) and a DEF cut off in
its nets.

3 Results
=========

Layout 07 (its release 1.1 sign-off run, ``runs/signoff.csv``) and
layout 08 are compared below.

=================================  ==============  ==============
Item                               Layout 07       Layout 08
=================================  ==============  ==============
spare cells                        none            425 in 25 clusters
cells added, moved, removed        n/a             425, 0, 0
cell area (sign-off)               5,115 um2       5,165 um2
utilization, spares counted (1)    52.4 % (2)      53.0 %
wire length                        274,700 um      275,400 um
setup, func SS                     +50.9 ps        +47.4 ps
hold, func SS                      +18.2 ps        +17.2 ps
hold, func FF                      +6.3 ps         +6.0 ps
port skew, SS                      15.4 ps         15.7 ps
power, TT, peak workload           32.42 mW        32.50 mW
IR drop VDD_CL                     0.743 %         0.743 %
abstract (LEF)                     n/a             equal to layout 07's, byte for byte
=================================  ==============  ==============

(1) Floorplan check, ``--final``, on ``8_final.def``: 52.96 % of the
17,414 um2 core, against the plan's 51 to 53 %.
(2) After the tree, on ``5_cts.def``.

The utilization lies 0.04 points under the band's top. The spares add
50 um2, the plan's share, to a partition that was at 52.4 % after its
tree, so little of the band is left for a later change of the base
layers. The floorplan check still
counts every chain (four of 1,882 to 1,884 flops) and 7,726 SE pins
reached by ``scan_en``, the 25 spare clock gates' tied SE pins left
out.

Setup and hold moved by 3.5 ps and 0.3 ps. The worst clock slew of the
partition is now at a spare flop, ``spare_c02_DFFHQNx1_1`` with
56.2 ps at TT against the limit of 60 ps, on a leaf whose nearest
register stands 33 um from the cluster. The abstract is unchanged, so
the top needs no new floorplan.

4 Not checked
=============

Power and IR drop rest on the kit's typical-only SRAM views and are
estimates. No functional fix uses these spares in the released layout.
The metal-only trial (run dcu_part trial 01) uses three of them, in a
layout that is not released.
