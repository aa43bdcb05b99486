.. ======================================================================
.. dcu_top_07_eco.rst  Release 1.1 top around the ECO partition
.. ======================================================================

=====================================================
Run dcu_top 20: the released top with partition 07
=====================================================

1 Run
=====

Run 20 takes top layout 19, the signed-off top of release 1.0, around
partition layout 07 (``runs/dcu_part_07_eco.rst``) with ``make
eco-top``. It starts from layout 19's routed database after its ECO
stage, with its bump plan, runs the top's ECO stage again with the new
partition views, then fill, extraction and the GDS merge with the new
partition GDS. Its sign-off ran with ``--record`` on
``signoff/dcu_top_eco.toml``, whose ``[frozen]`` table holds the logic,
pins and outline of layout 19. Figures are from that run unless another
is named.

2 Boundary
==========

The partition's clock latency was matched to layout 06's, and its
ports were held to the times they met in layout 19, so the boundary
came out close to release 1.0's. Before any edit the ECO stage found
its fast-corner hold at -2.41 ps (layout 19: +5.06 ps) on ten partition
inputs, and at the slow corner only the three setup paths into the
return bus that layout 19 also had.

.. code-block:: text

   before: fast corner setup 171.53 ps, hold -2.41 ps
   delay  u_part6/core_req_thread[0]               fast hold slack  -2.41 ps
   delay  u_part0/core_req_thread[0]               fast hold slack  -0.54 ps
   removed 3 buffers, inserted 10, rerouted 23 nets

The stage put one BUFx2 hold buffer at each of the ten inputs and took
back three hold buffers on the paths into ``u_rtn.s0_data`` where the
fast corner kept their hold. Sign-off's frozen check passed on logic,
pins and outline: only buffers differ from layout 19.

A dry run of the ECO with ``SAB_DEPTH`` 5 alone, before the latency
match, showed what the match avoids: a partition tree 21 ps later in
its view put hold at -7 ps on the partition inputs, and the ECO stage's
hold buffers there then cost up to 45 ps of setup.

3 Results
=========

Layout 19 (the clean run of release 1.0) and layout 20 are compared
below.

=================================  ==============  ==============
Item                               Layout 19       Layout 20
=================================  ==============  ==============
partition                          layout 06       layout 07
setup, func SS                     +1.7 ps         +1.8 ps
hold, func FF                      +3.5 ps         +1.8 ps
partition power (TT)               32.48 mW        32.42 mW
top power (TT, peak workload)      277.4 mW        276.9 mW
port skew, SS                      16.4 ps         16.4 ps
mutants (all / control)            90 / 90 %       90 / 100 %
coverage (lines / branches)        99.8 / 99.7 %   99.8 / 99.7 %
IR drop VDD                        0.964 %         0.963 %
IR drop VDD_CL                     1.463 %         1.460 %
IR drop VSS                        1.114 %         1.112 %
=================================  ==============  ==============

The worst setup path at func SS runs from ``xbar_rtn_data[134]`` into
``u_rtn.s0_data[134]``, a path of the top alone (layout 19:
``xbar_rtn_data[72]``). The worst hold path at FF runs from
``core1_req_thread[0]`` into ``u_part1`` (layout 19: ``core6_req_thread[0]``
into ``u_part6``), 1.7 ps thinner than in layout 19. The ECO stage's
own timing put this path above its 5 ps target, so it got no buffer,
and sign-off reads it lower.

Flat timing (``make eco-checks``) read both netlists with both levels'
parasitics joined at every partition pin and passed in both modes at SS
and FF. The worst path across a partition pin keeps 48.7 ps of setup at
func SS (release 1.0: 6.8 ps), since the partition's ports were held to
their context in the top.

.. code-block:: text

   run             setup       hold  cross setup   cross hold  setup TNS   hold TNS  verdict
   func_SS           1.8       25.3         48.7         25.4        0.0        0.0  PASS
   func_FF         168.2        2.4        295.3          2.4        0.0        0.0  PASS
   shift_SS        506.4       25.3       8937.7         25.4        0.0        0.0  PASS
   shift_FF        790.4        2.4       9184.3          2.4        0.0        0.0  PASS

4 Not checked
=============

The bump plan is release 1.0's, shared out by the 1.0 partition's
power, which is 0.2 % above the new one. Power and IR drop rest on the
kit's typical-only SRAM views and are estimates.
