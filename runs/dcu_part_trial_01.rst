.. ======================================================================
.. dcu_part_trial_01.rst  Metal-only trial on the release 1.2 partition
.. ======================================================================

==============================================================
Run dcu_part trial 01: a late fix made with spare cells only
==============================================================

1 Run
=====

The trial shows that the spare cells of release 1.2 serve a metal-only
fix. It changes the partition's function in one small way, written as
``eco/trial.patch`` on the release 1.1 RTL, and makes the same change
in the routed 1.2 partition (``build/r12/dcu_part``) by connecting
spare cells and routing the changed nets, with every cell and fill cell
left in place. ``make trial-part`` ran ``flow/trial.tcl`` with eight
layout threads, and ``signoff run signoff/dcu_part_trial.toml --record``
judged the result against the trial RTL. The trial is not released,
and release 1.2 does not contain it.

2 Change
========

The partition's ``inv_done`` is held for a second cycle, so that the
top could sample it one edge later than the match latency. The pulse of
release 1.1 becomes the register ``inv_applied``, and a register
without reset on the ungated ``clk_core`` holds it for one more cycle.
The behaviour at the partition pin is given below, for an invalidation
captured on edge C.

=====================  ===========================  ===========================
Item                   Release 1.1 and 1.2          Trial
=====================  ===========================  ===========================
``inv_done`` rises     edge C + 1                   edge C + 1
``inv_done`` falls     edge C + 2                   edge C + 3
back-to-back           one cycle high for each      one cycle longer than the
invalidations          invalidation                 run of pulses
known after power-up   second edge with reset low   third edge with reset low
=====================  ===========================  ===========================

The top's responder samples ``inv_done`` only on edge C + 2 of an
invalidation that is due, so no top port changes while every partition
applies every invalidation, and the twelve runs of the top testbench
pass unchanged on the trial RTL. The change is seen at the partition's
own pins, by the partition-level bench ``tests/trial/trial_tb.sv``
(``make trial-bench``). It drives installs, isolated and back-to-back
invalidations, pairs one to three cycles apart and 400 random return
slots into ``dcu_part``, and checks ``inv_done`` on every cycle against
the one-cycle pulse, or with ``+trial=1`` against the held pulse. The
five cases below ran on this layout, and each gave its expected
outcome.

.. code-block:: text

   trial-bench trial_rtl: PASS as expected, two-cycle pulse, 191 invalidations, 71 pulses and 309 high cycles in 677 cycles checked
   trial-bench trial_gate: PASS as expected, two-cycle pulse, 191 invalidations, 71 pulses and 309 high cycles in 677 cycles checked
   trial-bench r12_rtl: PASS as expected, one-cycle pulse, 191 invalidations, 118 pulses and 191 high cycles in 677 cycles checked
   trial-bench r12_trial: FAIL as expected, 118 mismatches in 677 cycles, 0 other errors (two-cycle pulse, 191 invalidations)
   trial-bench trial_plain: FAIL as expected, 118 mismatches in 677 cycles, 0 other errors (one-cycle pulse, 191 invalidations)
   trial-bench: PASS

``trial_gate`` is the trial's routed netlist. The release 1.2 RTL fails
the trial's check and the trial RTL fails the released one, on each of
the 118 pulses.

3 Spares and nets
=================

``flow/trial.tcl`` takes the spare flop nearest to the register
``u_rtn.inv_done``, and an inverter and an AO22 of the same cluster.
The AO22 serves as an AND gate of the two QN outputs, with B1 and B2
left on their tie. The cells used are listed below.

=========================  ========================  ===================  ==========================
Spare                      Cell                      Place (um)           Use
=========================  ========================  ===================  ==========================
``spare_c07_DFFHQNx1_1``   DFFHQNx1_ASAP7_75t_R      67.338, 41.850       ``inv_applied_last``
``spare_c07_INVx1_0``      INVx1_ASAP7_75t_R         67.230, 42.660       ``inv_applied`` to D
``spare_c07_AO22x1_0``     AO22x1_ASAP7_75t_R        66.042, 43.200       both QN, the inverse of
                                                                          ``inv_done``
=========================  ========================  ===================  ==========================

The three cells lie 11 to 12 um from the register. The spare flop is on
``clknet_leaf_26_clk_core``, the register on ``clknet_leaf_28_clk_core``,
which the spare stage passed by for its hold slack, so no cluster has a
flop on the register's own leaf. The pin's own inverter (``_23154_``)
now takes its input from the AO22, so the pin net is unchanged. The
register's QN keeps the next flop of its scan chain.

``scripts/def_wiring.py`` compares the routed wiring of the 1.2 and
trial DEFs. The components, pins and special nets are equal, and six
nets changed, as below (wire length in um by layer, and vias of all
layers).

=============================  ======================  ======================  ===========
Net                            Before                  After                   Vias
=============================  ======================  ======================  ===========
``_07533_`` (register QN)      M2 0.04, M3 0.43,       M2 2.07, M3 8.51,       8 to 17
                               M4 1.55                 M4 6.80
``spare_c07_tie0``             M2 2.87, M3 2.58,       M2 3.14, M3 1.94        32 to 26
                               M4 0.79
``spare_c07_tie1``             M2 4.16, M3 2.92        M2 2.84, M3 3.10,       33 to 34
                                                       M4 0.40
``trial_inv_applied``          new                     M2 0.29, M3 0.67        4
``trial_inv_applied_last_n``   new                     M2 0.45, M3 1.35,       6
                                                       M4 1.76
``trial_inv_done_n``           new                     M2 2.47, M3 6.06,       16
                                                       M4 2.42, M5 3.22,
                                                       M6 1.54
=============================  ======================  ======================  ===========

The changed layers are M2 to M6 and the vias V1 to V5. The router
touched no other net, and sign-off's frozen check found no change of a
base layer, a pin or the outline.

4 Timing
========

The stage reports the changed paths on the flow's constraints (with
the top's budgets of release 1.1) before the edit, on the 1.2
parasitics, and after it, on its own extraction. Setup is at the slow
corner and hold at the fast one.

==============================  ==============  ==============  ==============  ==============
Path                            Setup before    Setup after     Hold before     Hold after
==============================  ==============  ==============  ==============  ==============
register to ``inv_done``        +167.3 ps       +69.6 ps        +47.7 ps        +87.1 ps
register to spare flop          n/a             +907.9 ps       n/a             +28.0 ps
spare flop to ``inv_done``      n/a             +101.1 ps       n/a             +76.9 ps
worst of the design             +31.4 ps        +31.4 ps        +7.4 ps         +7.4 ps
==============================  ==============  ==============  ==============  ==============

The AO22 and the longer QN net cost the pin 98 ps of its setup margin.
The new register-to-register path crosses from leaf 28 to leaf 26 and
keeps 28 ps of hold. Sign-off's figures of the 1.2 partition (run
dcu_part 08) and of the trial are given below.

=================================  ==============  ==============
Item                               Layout 08       Trial
=================================  ==============  ==============
cells added, removed, moved        425, 0, 0 (1)   0, 0, 0
nets rerouted                      80 (1)          6
registers                          7,534           7,535
setup, func SS                     +47.4 ps        +47.4 ps
hold, func SS                      +17.2 ps        +18.6 ps
hold, func FF                      +6.0 ps         +6.4 ps
power, TT, peak workload           32.50 mW        32.50 mW
router violations, DRC             0, 0            0, 0
=================================  ==============  ==============

(1) Against layout 07.

5 Checks
========

``signoff run signoff/dcu_part_trial.toml --record`` gave the verdict
below. Its ``frozen`` table holds the base layers, the pins and the
outline of layout 08, and its ``equiv`` check proves the trial's
routed netlist against the netlist synthesized from the trial RTL
(``make trial-synth``), which its ``rtl`` check proves against the
RTL.

.. code-block:: text

   PASS  frozen       base_layers: 0 changes, pins: 0 changes, outline: 0 changes
   PASS  equiv        7535 of 7535 registers' next states proved equal to the synthesised netlist
   PASS  routing      0 violations, 0 of 30004 signal nets open
   PASS  lvs          0 shorts, 0 of 30006 nets open
   PASS  drc          ran 258 rules, 0 violations
   SIGNOFF PASS dcu_part_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top testbench's twelve runs passed on the trial RTL and the trial's
netlists. Its mutants scored 96.7 % over all modules and 90 % in
control logic, against 100 % and 90 % on the released RTL.

6 Not checked
=============

No top was built or timed around the trial partition, so its views and
the top's hold at its pins are not checked. The top testbench does not
see the change, since no top port changes; only the partition-level
bench does. The trial used a spare flop, an inverter and an AO22; the
spare clock gate and the other gate types were not tried. Power rests
on the kit's typical-only SRAM views and is an estimate.
