.. ======================================================================
.. dcu_top_08_r12.rst  Release 1.2 top: chains cut, spares added
.. ======================================================================

=========================================================
Run dcu_top 21: eight top chains and spares in layout 20
=========================================================

1 Run
=====

Run 21 builds the release 1.2 top with ``make r12-top`` at eight layout
threads. It starts from the routed database of layout 20, the
signed-off top of release 1.1, after its ECO stage, and takes the views
and GDS of partition layout 08 (``runs/dcu_part_08_r12.rst``). The RTL
is release 1.1's with ``eco/scan_ports.patch``, which widens
``scan_in`` and ``scan_out`` to 41 bits, and is synthesized again for
the proofs (``make r12-synth-top``). The sign-off ran with
``--record`` on ``signoff/dcu_top_r12.toml`` and gave the verdict
below. Every figure here is from that run unless another is named.

.. code-block:: text

   SIGNOFF PASS dcu_top_r12: 30 passed; not applicable: antenna, rebuilt, faults, record

2 Scan chains
=============

``flow/dcu_top/r12_scan.tcl`` cuts each of the top's two ``clk_core``
chains into four pieces in their stitched order, at the flops that
split them most evenly. The first piece keeps the chain's own bits, and
the other three take bits 35 to 37 (chain 32) and 38 to 40 (chain 33)
in shift order. The chains are listed below (``reports/r12_chains.rpt``).

======  ======  =====================================================
Bits    Flops   Runs through
======  ======  =====================================================
32      1,484   west strip to the queue of core 1
35      1,484   queues of cores 1 and 2
36      1,484   queues of cores 2 and 3
37      1,484   queue of core 3, east column
33      1,484   west strip to the queue of core 5
38      1,484   queues of cores 5 and 6
39      1,484   queues of cores 6 and 7
40      1,483   queue of core 7, east column
======  ======  =====================================================

The twelve new pins stand on the west edge on M4, each midway between
two pins of its own group (Clamper-DCU integration notes, section 12.1).
Each net between a pin and a cut runs along the middle channel and
across a partition row, with BUFx4f repeaters in the channel at most
100 um apart. The nets are listed below, with the straight path, the
routed length and the longest single net between repeaters.

=============  ========  ==========  ===========  =========
Port           Path um   Routed um   Longest um   Repeaters
=============  ========  ==========  ===========  =========
scan_out[32]   400.3     449.8       169.7        4
scan_in[35]    329.1     339.1       151.8        3
scan_out[35]   514.0     587.7       165.7        6
scan_in[36]    504.0     523.6       149.2        5
scan_out[36]   696.9     735.6       151.6        8
scan_in[37]    682.8     725.3       151.6        7
scan_out[33]   407.6     418.7       149.4        4
scan_in[38]    330.5     339.5       153.4        3
scan_out[38]   523.7     672.9       206.8        6
scan_in[39]    507.7     540.1       150.6        5
scan_out[39]   701.9     733.2       150.0        8
scan_in[40]    685.9     734.3       149.5        7
=============  ========  ==========  ===========  =========

The longest net between repeaters is the last one, which crosses a
partition row of 138 um with no site for a repeater. Sign-off's
electrical check holds every one of them to the kit's slew and
capacitance limits, and shift timing to the scan budget.

3 Spares
========

The same stage places 46 clusters with ``flow/spares.tcl``, at a
planning radius of 36 um against the 50 um of the target, since the
north and south strips are over 95 % full between 160 and 420 um from
the west edge and the legalizer scatters a cluster's cells there. A
spare more than 10 um from its tie gets a tie of its own (86 ties), and
each spare flop moves to the ungated leaf with the nearest register,
with at most six spare flops on a leaf, and never to one of the two
leaves whose flops already see 44 ps of clock slew or more at SS on
layout 20's parasitics (19 flops moved). The spare check gave
the lines below.

.. code-block:: text

   PASS  names      1029 cells added, 69 of them the stage's own, 0 other not named spare_*
   PASS  spacing    1544267 sites, 46 clusters, farthest site 38.31 um at (392.229, 7.695), limit 50 um
   PASS  scan       0 spare flops of a scan type
   PASS  ties       0 spare inputs not on a tie cell
   spares: 960 cells in 46 clusters, 101.68 um2

The 69 cells of the stage are the 66 repeaters and the ECO's three hold
buffers. The spares take 1.1 % of the top's 9,157 um2 of cell area.
Seven clusters are spread along the full strips, three of them over 80
to 150 um, so a fix there may need a longer wire than elsewhere.

4 Hold ECO
==========

The ECO stage times the changed top on sign-off's own parasitics and
constraints. ``make r12-top`` runs ``signoff run --only
parasitics,slack`` on the database after the scan stage, and four
sessions (func and shift, SS and FF, one corner each) read its SPEF
and its ``effective.sdc``. The fast corner found six inputs below the
4.0 ps target: three shift-mode SI pins in the queue of core 7 and
three partition inputs. A BUFx2 went to each SI pin and to two of the
partition inputs, whose setup lay more than 65 ps above the floor. The
third, ``u_part1/core_req_thread[0]``, is driven by the hold buffer
``hold28581`` alone, which moved from SLVT to LVT and gained 1.2 ps.

.. code-block:: text

   r12 eco query: func FF, 6 endpoints below 4.0 ps, setup 169.83 ps, hold 2.03 ps
   r12 eco query: func SS, 190 endpoints below 65.0 ps, setup 3.09 ps, hold 25.00 ps
   swap   u_part1/core_req_thread[0]                   hold    3.65 ps, hold28581 BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L, now    4.83 ps
   inserted 5 buffers and slowed 1 drivers at 6 endpoints, rerouted 10 nets, 0 endpoints short of 4.0 ps

A first build timed the ECO on the project's SDC instead. That showed
four partition inputs below 4.0 ps which sign-off does not see, and the
hold buffer for ``u_part1/core_req_thread[0]`` landed 26 um from its
pin in the full north strip, so that its detour missed setup at func
SS by 1.5 ps in sign-off. The same build hung the spare flops of
cluster c32 on a leaf whose driver stood 82 um away, with a clock slew
of 176 ps at TT against the limit of 60 ps. A second build, with the
ECO on sign-off's constraints and up to six spare flops a leaf, left
one register over the limit: ``u_arb.xbar_req_data[123]``, 65 um from
the driver of leaf 100, whose clock slew rose from 45 ps at SS to
72 ps at TT once two spare flops joined that leaf and it was routed
again. Leaves at 44 ps or more now take no spare flop (commits 6c713ea
and 880c56f).

5 Results
=========

Layout 20 (the clean run of release 1.1) and layout 21 are compared
below.

=================================  ==============  ==============
Item                               Layout 20       Layout 21
=================================  ==============  ==============
partition                          layout 07       layout 08
scan chains of the top             3               9
cells added, removed, moved        n/a             1,031, 0, 0
cells resized                      n/a             1 (``hold28581``)
nets rerouted                      n/a             969
cell area (sign-off)               8,931 um2       9,041 um2
wire length                        700,500 um      709,400 um
setup, func SS                     +1.8 ps         +2.9 ps
hold, func FF                      +1.8 ps         +4.1 ps
setup, shift SS                    n/a             +506.4 ps
clock slew, TT                     n/a             49.7 ps
port skew, SS                      16.4 ps         16.2 ps
partition power (TT)               32.42 mW        32.50 mW
top power (TT, peak workload)      276.9 mW        277.7 mW
IR drop VDD                        0.963 %         0.998 %
IR drop VDD_CL                     1.460 %         1.464 %
IR drop VSS                        1.112 %         1.115 %
mutants (all / control)            90 / 100 %      90 / 100 %
coverage (lines / branches)        99.8 / 99.7 %   99.8 / 99.7 %
=================================  ==============  ==============

The worst setup path at func SS runs from ``xbar_rtn_data[50]`` into
``u_rtn.s0_data[50]``, a path of the top alone, and the worst hold path
at FF from ``core6_req_wdata[20]`` into ``u_part6``. The setup target
of release 1.2 (no lower than 1.1's +1.8 ps) and its hold target (at
least release 1.0's +3.5 ps) are both met. The 1,031 added cells are
the 960 spares, the 66 repeaters and the ECO's five hold buffers. The
frozen check passed on outline, pins and placement, with only the
twelve new scan pins excepted.

Flat timing (``make r12-checks``) read both netlists with both levels'
parasitics joined at every partition pin, and sign-off's own
constraints of each mode and corner, and passed in both modes at SS and
FF, as below (ps).

.. code-block:: text

   run             setup       hold  cross setup   cross hold  setup TNS   hold TNS  verdict
   func_SS           2.9       25.3         49.3         26.1        0.0        0.0  PASS
   func_FF         169.9        4.3        296.8          4.3        0.0        0.0  PASS
   shift_SS        506.4       25.3       8938.3         26.1        0.0        0.0  PASS
   shift_FF        790.4        4.3       9185.8          4.3        0.0        0.0  PASS

6 Not checked
=============

Power and IR drop rest on the kit's typical-only SRAM views and are
estimates. No functional fix uses the top's spares. The spare clock
gates are tied and untimed until a fix connects one.
