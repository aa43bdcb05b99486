.. ======================================================================
.. release.rst  Release notes of Clamper-DCU 1.0
.. ======================================================================

==========================
Clamper-DCU release 1.0
==========================

1 Release
=========

Release 1.0 hands over ``dcu_top``, with the eight copies of the
hardened partition ``dcu_part``, as signed off by one run of
``make signoff`` on a clean checkout with an empty build folder
(``runs/signoff_01_clean.rst``). The design of the release commit is
that of commit 94512c6, on which that run was made. The release commit
adds the recorded figures, the records and the documents, and is tagged
``v1.0``. The tag's message carries the verdicts of
``signoff run --release`` on both levels at the release commit, run on
the databases of the clean run.

2 Views
=======

``make handoff`` writes the views below into ``build/handoff`` from the
finished layouts and their sign-off runs, and reads every one back. A
manifest lists each file with its size, checksum and source.

.. table:: Hand-off views

   ===================  ===================================================  ========================================
   View                 Files                                                Read back by
   ===================  ===================================================  ========================================
   GDS                  ``gds/dcu_part.gds``, ``gds/dcu_top.gds`` with the   one top cell, eight partition
                        partitions merged                                    placements, only SRAMs empty
   SRAM black boxes     ``blackboxes.txt``                                   the GDS check
   LEF abstracts        ``lef/dcu_part.lef``, ``lef/dcu_top.lef``            size, pins against the netlist ports,
                                                                             supply pins on M6 and M9, obstructions
   Liberty              ``lib/LEVEL_MODE_CORNER.lib``, func and shift at     the timer with the top netlist, one
                        SS, TT and FF, one session each                      corner and mode a session
   Netlists             ``netlist/LEVEL.v`` and ``LEVEL.pg.v``               the same sessions
   SPEF                 ``spef/LEVEL_CORNER.spef``                           the same sessions
   SDC                  ``sdc/LEVEL_MODE.sdc``, with no environment          each against its netlist, no object
                        variable and no sign-off installation                unmatched
   UPF                  ``upf/dcu_part.upf``, ``upf/dcu_top.upf``            the UPF check
   IR maps              ``ir/LEVEL_RAIL.png`` for VDD, VDD_CL and VSS, with  the manifest
                        scale and power
   Off-state            ``offstate/``: the testbench, the command and its    the off-state simulation on the handed
   simulation           result                                               top netlist
   ===================  ===================================================  ========================================

The read-back fails on a missing or unreadable view, and two spoiled
views in ``tests/cases`` (an SDC naming a port that does not exist, a
partition LEF without a pin) make it fail.

Every Liberty view rests on the kit's typical-only SRAM views, so its
figures on paths through the SRAMs are estimates. The SRAMs have no
layout in the kit and are empty cells in both GDS files.

3 Sign-off
==========

The clean run gave the verdicts below. Every project check passed in
the same run.

.. table:: Verdicts of the clean run

   ================  =======================================================
   Level             Verdict
   ================  =======================================================
   ``dcu_part``      SIGNOFF PASS, 28 checks passed, none failed
   ``dcu_top``       SIGNOFF PASS, 29 checks passed, none failed
   ================  =======================================================

The main figures are given in the README's table of targets, each from
that run. The figures of power and static drop rest on typical-only
SRAM views, in which each SRAM draws 2.6 to 6.2 times the
specification's figure, so they are upper estimates (Clamper-DCU
specification, section 4.7).

4 Open items
============

No check fails, and ``signoff/pending`` is empty. The points below
stand open without failing a check.

* Setup at func SS keeps 1.7 ps at the top, on the return bus's first
  flop, and hold at FF keeps 3.5 ps into ``u_part6``.
* A core that offers a 32-bit store every cycle to lines that it holds
  is accepted on about two thirds of cycles, because two such
  acknowledgments to one row take three slots (Clamper-DCU
  specification, section 2.5). The testbench does not check this rate.
* Nine surviving mutants cannot change any port. Each is argued in the
  testbench plan, section 4.
* The SRAMs are black boxes with typical-only timing and power.
