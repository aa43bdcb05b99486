.. ======================================================================
.. release.rst  Release notes of Clamper-DCU
.. ======================================================================

==========================
Clamper-DCU releases
==========================

1 Release 1.1
=============

1.1 Change
----------

Release 1.1 removes release 1.0's one listed miss against the
requirements: a core whose threads store 32-bit words to lines they
hold was accepted on one half of cycles (``stream_store_accepts_pct``
50.00 on the 1.0 RTL), against one load or store a cycle. The
partition's one-row merge buffer gives way to a store-combining buffer
of eight rows, which merges acknowledgments without an SRAM slot and
writes whole rows, and ``SAB_DEPTH`` goes from 6 to 5 to pay for it
(Clamper-DCU specification, sections 1.4 and 9). The same stream is now
accepted on 100 % of cycles.

The change is an ECO of the signed-off release 1.0. The RTL patch is
``eco/combine.patch``, which ``make eco-rtl`` applies to a copy of the
released RTL. The partition is placed and routed again inside the
released outline, with its pins, macro places, taps and power grid
unchanged (``runs/dcu_part_07_eco.rst``). The top keeps its logic,
floorplan, pins and bump plan, and its own ECO stage adds or removes
only hold buffers (``runs/dcu_top_07_eco.rst``). ``make`` still builds
release 1.0 from ``rtl/``, and ``make signoff-1.0`` runs its sign-off;
there its ``stores`` run now fails on purpose, at the stream figure.

1.2 Views
---------

``make handoff`` writes release 1.1's views into
``build/eco/handoff``, in the set and form of release 1.0 (section 2.2),
and reads every one back. ``make handoff-1.0`` writes release 1.0's.
What changed for chip integration is listed in Clamper-DCU integration
notes, section 11.

1.3 Sign-off
------------

The release 1.1 configurations are ``signoff/dcu_part_eco.toml`` and
``signoff/dcu_top_eco.toml``. Each includes the locked limits and has a
``[frozen]`` table against release 1.0's layout (pins and outline at the
partition; logic, pins and outline at the top) and a goal of at least 99
on ``bench_stream_store_accepts_pct``. The clean run gave the verdicts
below (``runs/signoff_02_clean.rst``).

.. table:: Verdicts of the clean run with ``--release``

   ====================  =======================================================
   Level                 Verdict
   ====================  =======================================================
   ``dcu_part_eco``      SIGNOFF PASS, 30 checks passed, none failed
   ``dcu_top_eco``       SIGNOFF PASS, 31 checks passed, none failed
   ====================  =======================================================

``record`` passed at both levels, against the figures of runs
dcu_part 07 and dcu_top 20, which the clean run reproduced. The clean
run needed one fix of the build on the way and was therefore not one
``make signoff`` from end to end; its steps and commits are listed in
the record. Every project check passed on the ECO layouts in that run.
The commit is tagged ``v1.1``, and the tag's message carries the two
verdicts.

The main figures are given in the README's table of targets. Power and
static drop rest on typical-only SRAM views and are upper estimates, as
in release 1.0.

1.4 Open items
--------------

No check fails, and ``signoff/pending`` is empty. The points below
stand open without failing a check.

* Margins at the top are thinner than in release 1.0: setup at func SS
  keeps 1.8 ps into the return bus's first flop, and hold at FF keeps
  1.8 ps on the views (2.4 ps flat) into ``u_part1``.
* The partition synthesizes to 22,603 cells, 603 over the
  specification's estimate of 22,000, because the load overlay costs
  about as much as the buffer itself (Clamper-DCU specification,
  section 8). Utilization is 52.4 %, inside 51 to 53 %.
* No testbench run needs the drop of live rows by an installing fill:
  with the drop removed every run still passes. The rule is held by the
  pipeline model, whose variant without it fails.
* The 1.1 pipeline model finishes with two threads. Runs with three
  threads passed 7.0 million states without an error and were stopped
  unfinished.
* Five mutants survive and are argued in the testbench plan, section 4:
  two in the partition (tag parity), three at the top.
* Row writes take only the slots that the queue's head leaves, so an
  unbroken run of installing fills could hold full rows back. Their
  bytes stay visible to loads meanwhile, and a core has at most eight
  load misses outstanding.
* Two descriptions predate this release and disagree with the
  specification: the reference model and ``model/messages.m`` send a
  load that meets a tag parity error as an installing miss, and the
  interface's section 4 claims that an invalidation on every return
  cycle is sustained with acknowledgment credits returned within 8
  cycles, which the credit loop given in the same section does not
  support for eight credits. The L2's rate of four invalidations in
  eight cycles keeps the design well inside either reading.
* The SRAMs are black boxes with typical-only timing and power.

2 Release 1.0
=============

2.1 Release
-----------

Release 1.0 hands over ``dcu_top``, with the eight copies of the
hardened partition ``dcu_part``, as signed off by one run of
``make signoff`` on a clean checkout with an empty build folder
(``runs/signoff_01_clean.rst``). The design of the release commit is
that of commit 94512c6, on which that run was made. The release commit
adds the recorded figures, the records and the documents, and is tagged
``v1.0``. The tag's message carries the verdicts of
``signoff run --release`` on both levels at the release commit, run on
the databases of the clean run.

2.2 Views
---------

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

2.3 Sign-off
------------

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

2.4 Open items
--------------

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
