.. ======================================================================
.. release.rst  Release notes of Clamper-DCU
.. ======================================================================

==========================
Clamper-DCU releases
==========================

1 Release 1.2.1
===============

1.1 Change
----------

Release 1.2.1 mends three faults of the top's register port and of the
power sequences that use it. Releases 1.0, 1.1 and 1.2 carry all three.
The partition is that of release 1.2 and is not changed.

.. table:: Faults mended in release 1.2.1

   ==================================  ==========================================  ==========================================
   Fault                               Cause in release 1.2                        Release 1.2.1
   ==================================  ==========================================  ==========================================
   stores lost at power-off            a partition reset cleared its top queue,    only ``rst_core_n`` clears the queues,
                                       and ``STATUS[15:8]`` counted only requests  which drain under a partition reset, and
                                       at the crossbar                             ``STATUS[15:8]`` counts the queue and the
                                                                                   row bus too
   partitions released behind closed   a ``PART_RESET`` write that ``rst_core_n``  the handshake's ``clk_core`` side has no
   clamps after ``rst_core_n``         cut was performed again after the reset     ``clk_core`` reset, and a ``PART_RESET``
                                                                                   bit stays 1 while its clamp enable is set
   read data changing while            the repeated access reloaded                each access is performed once, so
   ``clk_reg`` captures it             ``core_rdata``                              ``core_rdata`` holds until it is taken
   ==================================  ==========================================  ==========================================

The RTL change is ``eco/top_sequences.patch``, applied after the two
patches of release 1.2 (``make r121-rtl``). It touches ``top_regs``,
``top_drain``, ``top_arb``, ``top_reqq`` and ``dcu_top``, and no port
of the top or of the partition. The power-off sequence now polls
``STATUS`` before the ``PART_RESET`` write (Clamper-DCU integration
notes, section 7.3).

The top is laid out again from the mended RTL inside the outline, pins,
partition places, grid and bump plan of release 1.2. The base stage
runs the top's flow from the mended RTL in its release 1.1 form on the
views of the 1.2 partition, and the release 1.2 stage then adds the six
scan pins, cuts the eight ``clk_core`` chains, places the spares and
runs its hold ECO as in release 1.2 (``make r121-top``). In that stage,
before its incremental route, three places of the tree where a cell
hung far from its driver are mended, so that every top register sees
its clock within the 30 ps of Clamper-DCU specification, section 5.1
(``clock_leaf_moves`` and ``clock_leaf_drivers`` in
``flow/dcu_top/r121_settings.tcl``): the clock leaf of the register
port's flops in the west strip takes its input from a tree net 73 um
away in place of one 160 um away; the clock gate of ``g_queue[5]``'s
entry 5 takes its clock from a net 11 um away in place of one 73 um
away; and a BUFx4f of its own, ``clkbuf_window_0``, drives the three
western leaves of ``clkbuf_11_1__f``, among them those of
``g_queue[2].clamp_near`` and ``g_queue[3].clamp_near``, which that
buffer fed over 87 to 125 um. The
release 1.2 top's own stage (``eco/r12_top.mk`` on the 1.1 top) stays in the tree
and in ``make signoff-1.2``, which rebuilds release 1.2 as signed off.

1.2 Sign-off
------------

The release 1.2.1 configuration of the top is
``signoff/dcu_top_r121.toml``. It includes the locked limits, keeps the
goal on ``bench_stream_store_accepts_pct``, and has a ``[frozen]``
table that holds the outline and every pin to the final layout of the
release 1.2 top. Its bench runs ``power_drain`` and ``reset_cut`` in
place of ``power`` and ``resets``, since a bench holds at most twelve
runs, and each of them makes the steps of the run it replaces as well.
The partition is signed off again with ``signoff/dcu_part_r12.toml``.

.. table:: Verdicts of release 1.2.1

   ====================  =======================================================
   Level                 Verdict
   ====================  =======================================================
   ``dcu_part_r12``      SIGNOFF PASS with ``--release``, 30 checks passed,
                         4 not applicable
   ``dcu_top_r121``      SIGNOFF PASS with ``--release``, 31 checks passed,
                         3 not applicable
   ====================  =======================================================

``make r121-checks`` passes on the signed-off layout (run dcu_top 26):
the scan flush of all 41 chains and the chain table of the integration
notes, reset X, the off state, parity, flat timing (setup +7.0 ps at
func SS, hold +5.6 ps at func FF), the UPF check, the spare, floorplan,
SLVT and IR-source checks, the clock window of Clamper-DCU
specification, section 5.1, on the flow's final clock report (every
top register within 25.7 ps of the mean at slow and 22.9 ps at fast),
``regs-bench`` and the invalidation bound on spoiled RTL. Sign-off's
port window of the top is 20.1 ps at SS. The verdicts and checks above
come from clean run 06 (``runs/signoff_06_clean.rst``), one ``make
signoff`` from an empty build folder; the layout runs are in
``runs/dcu_top_09_r121.rst`` and ``runs/dcu_top_10_window.rst``.

1.3 Views
---------

``make handoff-1.2.1`` writes release 1.2.1's views into
``build/r121/r12/handoff``, in the set and form of release 1.2
(section 3.2): the 1.2 partition's and the 1.2.1 top's GDS, abstracts,
Liberty views for both modes at three corners, netlists, parasitics,
constraints, UPF, IR results, off-state files and spare lists. It
first runs the 1.2 partition's checks, which write that level's spare
list. After clean run 06, on its build of run dcu_top 26, it wrote 47
views of 11 kinds and read all of them back in 4 minutes
(``handoff-readback: PASS``), the spare lists (425 of the partition,
932 of the top) matched against both netlists.

1.4 Open items
--------------

* The spare flops of the top are clocked up to 109.6 ps after the mean
  of the top's registers at slow (flow's final clock report), since the
  far ones take two buffers of their own. They are on no path; an ECO
  that puts one on a port or boundary path must bring its clock into
  the window.
* ``.ci/run`` passed in 12 minutes 48 seconds in a fresh clone of
  commit c72d84f with an empty HOME and nothing else running, within
  the 20 minutes that Clamper-DCU verification plan, section 4, aims
  at; at commit e867fb4, beside the hand-off views and a sign-off run,
  it took 17 minutes 16 seconds, and at commit 9e1a945 30 minutes
  43 seconds. Its time depends on the machine, and the margin is small.
* Release 1.3's pattern sets are of the 1.2 netlists and must be made
  again on the 1.2.1 top before that release.
* The reference model and its tests keep the partition reset of release
  1.2, which clears the top queue (Clamper-DCU verification plan,
  section 3).
* The top bench takes 50 to 66 s of simulation in all, over the 40 s
  at which sign-off notes that gate-level runs and mutants slow down.
  ``reset_cut`` takes about 11 s of it.
* The top bench's host lowers ``reg_req`` half a clk_reg cycle after
  it reads ``reg_ack`` high and never holds it longer. The bench fails
  when ``reg_ack`` falls on an edge at which ``reg_req`` is high, and
  ``make r121-reg-handshake`` shows this on a spoiled ``top_regs.sv``
  (commit c72d84f, after clean run 06), but no run reaches the second
  access that such a DCU would start for a request held high.
* ``regs-bench`` watches ``top_regs`` inside, so it runs as a project
  check and not in the sign-off bench. The invalidation bound sees the
  load-miss marks but not the store-entry marks, which no port shows.
* ``runs/signoff.csv`` keeps the old invalidation figure of the
  metal-only trial (``dcu_part_trial``), whose bench was not run again.

2 Release 1.3 (open, not tagged)
================================

2.1 Change
----------

Release 1.3 adds the stuck-at test of both levels and changes no
layout (Clamper-DCU specification, section 11). The layouts, netlists
and sign-off are those of release 1.2. New in the repository:

* the project's stuck-at ATPG (``atpg/``): a Liberty and netlist front
  end that reads the kit's cell functions where the kit is installed,
  and a compiled kernel (C++, with the CaDiCaL SAT solver) that runs
  random-pattern fault simulation with fault dropping, deterministic
  generation with an abort limit, RAM-sequential captures of up to
  three ``clk_core`` pulses, proofs of untestable claims and
  compaction, at a pinned thread count;
* the pattern checks (``scripts/patterns.mk``): gate-level simulation
  of every pattern on the routed netlists, STIL written and read back,
  a serial sample through all 41 chains, fault injection of sampled
  DT and DI claims, and bad inputs that must fail;
* proofs of sampled UT and AU claims on the capture model with Yosys
  and ABC (``scripts/proofs.mk``), with a planted wrong claim in each
  set;
* the capture cases of flat timing (``capture1`` and ``capture0``);
* the test views of ``make handoff`` and the test program notes of the
  integration notes, section 13.

2.2 Figures
-----------

The sets of the release are those of run ATPG 02
(``runs/atpg_02_r13.rst``), made again with the same figures in clean
run 06 (``runs/signoff_06_clean.rst``), one ``make signoff`` from an
empty build folder. **Both 98 % targets are missed**: the flat top's
test coverage is 94.46 % and the partition's 94.79 %, on the collapsed
list. The
record lists the faults left by unit and by cause, with the costed
design fix of run ATPG 01 for a later release.

==================  ==============  ==============  ==========  ==========
Set                 Test coverage   Fault coverage  Patterns    Test time
==================  ==============  ==============  ==========  ==========
``top``             94.46 %         87.15 %         7,296       137.6 ms
``part``            94.79 %         87.54 %         5,570       105.0 ms
``top_unwrapped``   84.68 %         78.12 %         5,496       103.6 ms
==================  ==============  ==============  ==========  ==========

Against run ATPG 01 the flat top gains 5.50 points with 1,738 fewer
patterns: its patterns now repeat their care bits in all eight
partitions, its seeds drive the partition inputs from the top's inputs
and flops, and its RAM sequences target the SRAM shadows before the
aborted faults.

The capture cases of flat timing pass at SS and FF on the 1.2 layouts:
setup +506.4 ps (SS), hold +25.3 ps (SS) and +4.3 ps (FF). Every pattern
of the three sets passes gate-level simulation on the routed netlists
with no mismatch, and the STIL, serial, fault-injection and proof
checks and their bad inputs pass, every planted claim disproved
(clean run 06, section 4).

2.3 Open items
--------------

* **The 98 % test coverage targets of the flat top and of the
  partition are missed** (figures above). A test figure that misses its
  target is listed here and in the README; it is not a sign-off item,
  and ``signoff/pending`` stays empty.
* **The added ``make signoff`` time of design review R21 is missed**:
  the release 1.3 steps took 1 hour 48 minutes in clean run 06,
  against about an hour. The two top sets wait for the partition set,
  whose patterns seed them.
* **v1.3 is not tagged.** Its sets are of the 1.2 netlists and must be
  made again on the release 1.2.1 top before the tag.
* The AU ``output_unobserved`` claims of the unwrapped set rest on the
  ATPG's three-valued model of unknown inputs, as the ``input_unknown``
  claims that the proofs disproved did; they passed their sampled
  proofs (8 of 8 in clean run 06).
* The unwrapped set's RAM sequences find no sequence of their own; its
  SRAM shadows stay near their black-box figures.

3 Release 1.2
=============

3.1 Change
----------

Release 1.2 prepares the base layers for tapeout and changes no
function (Clamper-DCU specification, section 10). Both levels get
clusters of spare cells, so that a fault found after the base masks
are made can be fixed in the metal layers alone. The clusters are
placed so that every standard-cell site lies within 25 um of one in
the partition and within 50 um in the top. The top's two ``clk_core`` chains of 5,935 and 5,936 flops
are each cut into four in their present order, on six new ``scan_in``
and six new ``scan_out`` bits (35 to 40). No chain is then longer than
the longest partition chain, and a scan pattern takes about a third of
the shift cycles of release 1.1.

The only RTL change is ``eco/scan_ports.patch``, which widens the
top's scan ports to 41 bits and is applied after ``eco/combine.patch``
(``make r12-rtl``). Both levels start from the routed databases of
release 1.1, and every placed cell keeps its place. The partition gains
its spares with their tie and clock wiring, inside the outline, pins,
macros and grid of release 1.1. The top gains the twelve new pins on
its west edge, the repeated nets to the cuts, its spares and a hold ECO
on sign-off's own parasitics. Bits 35 to 40 are constrained in
``constraints/dcu_top_r12.sdc``, which is read after the top's own
constraints. ``make signoff`` now builds release 1.2 on top of
releases 1.0 and 1.1, and ``make signoff-1.1`` and ``make signoff-1.0``
run the earlier sign-offs.

The metal-only trial on the 1.2 partition (run dcu_part trial 01) is
not part of release 1.2. It shows the procedure of Clamper-DCU
specification, section 10.3, and nothing that the release hands off
depends on it.

3.2 Views
---------

``make handoff`` writes release 1.2's views into
``build/r12/handoff``, in the set and form of release 1.0 (section 5.2)
with the spare list of each level added, and reads every one back.
The read-back also matches each spare list against its level's netlist.
After the clean run it wrote 47 views of 11 kinds and read all of them
back. Its first try there stopped at the manifest, which knew no spare
view, and ran again after commit d7feee2 (``runs/signoff_03_clean.rst``).
``make handoff-1.1`` and ``make handoff-1.0`` write the views of the
earlier releases. What changed for chip integration is listed in
Clamper-DCU integration notes, section 12.

3.3 Sign-off
------------

The release 1.2 configurations are ``signoff/dcu_part_r12.toml`` and
``signoff/dcu_top_r12.toml``. Each includes the locked limits, keeps
the goal of at least 99 on ``bench_stream_store_accepts_pct``, and has
a ``[frozen]`` table against release 1.1's final layout, which keeps
the outline, the pins and the place of every cell. At the top only the
twelve new scan pins are excepted. The partition's RTL is that of
release 1.1, so its synthesized netlist stands, and the top is
synthesized again from the patched RTL. The top reads both constraint
files in ``func`` and ``shift``.

``make r12-checks`` runs the project's checks on the 1.2 layouts: the
scan flush on all 41 chains with a limit of 1,884 flops a chain, a
comparison of the integration notes' chain table with the one that the
flush gives, flat timing, the UPF check, the IR maps, the spare check
of each level, the floorplan check with the spares counted, and a byte
comparison of the partition abstract with release 1.1's.

The clean run of release 1.2 (``runs/signoff_03_clean.rst``) gave the
verdicts below.

.. table:: Verdicts of the release 1.2 sign-off run

   ====================  =======================================================
   Level                 Verdict
   ====================  =======================================================
   ``dcu_part_r12``      SIGNOFF PASS, 30 checks passed, 4 not applicable
   ``dcu_top_r12``       SIGNOFF PASS, 31 checks passed, 3 not applicable
   ====================  =======================================================

``make r12-checks`` passed in the same run. The scan flush traced all
41 chains (the top's eight ``clk_core`` chains at 1,483 and 1,484
flops), the chain table matched it, flat timing passed in both modes at
SS and FF (setup +2.9 ps at func SS, hold +4.3 ps at func FF), the
off-state run found none of the 12,021 top flops unknown, the spare,
floorplan, SLVT and IR-source checks passed at both levels, and the
partition abstract equals release 1.1's byte for byte. The whole run,
from an empty build folder through releases 1.0 and 1.1, took 70
minutes, and every figure equals that of runs dcu_part 08 and dcu_top
21.

Power and static drop rest on typical-only SRAM views and are upper
estimates, as in the earlier releases.

3.4 Open items
--------------

Two open items of release 1.1 are closed by commit ac14f17. The
``races`` run has a directed case, ``race_install_over_row``, that
fails when the installing fill's drop of live rows is removed
(``combine_install_keeps_row.py``), so a testbench run now needs the
drop. The reference model and ``model/messages.m`` send a load that
meets a tag parity error non-installing, as the specification and the
RTL do, and model tests fail on the old behaviour. The interface's
section 4 now derives the acknowledgment credit loop: one invalidation
a return cycle needs each credit back within 3 cycles, and credits back
after 8 cycles carry 8 acknowledgments in 13 cycles.

The points below stand open.

* Margins at the top are thin. Release 1.1 keeps 1.8 ps of setup at
  func SS into the return bus's first flop and 1.8 ps of hold at FF on
  the views (2.4 ps flat) into ``u_part1``. Release 1.2 keeps
  2.9 ps of setup at func SS into ``u_rtn.s0_data[50]`` and 4.1 ps of
  hold at FF on the views (4.3 ps flat) into ``u_part6``, which meet
  the release's targets of +1.8 ps and +3.5 ps.
* The partition synthesizes to 22,603 cells, 603 over the
  specification's estimate of 22,000, because the load overlay costs
  about as much as the buffer itself (Clamper-DCU specification,
  section 8). Release 1.2 keeps that synthesis. With the spares counted
  the partition fills 52.96 % of its frozen core, 0.04 points under
  the top of the 51 to 53 % that the floorplan check holds.
* The 1.1 pipeline model finishes with two threads. Runs with three
  threads passed 7.0 million states without an error and were stopped
  unfinished.
* Five mutants survived in release 1.1 and are argued in the testbench
  plan, section 4: two in the partition (tag parity), three at the top.
  The 1.2 configurations drew the same five, which survived again.
* Row writes take only the slots that the queue's head leaves, so an
  unbroken run of installing fills could hold full rows back. Their
  bytes stay visible to loads meanwhile, and a core has at most eight
  load misses outstanding.
* The metal-only procedure has been tried on the partition only, in
  the trial, and no fix has been tried at the top.
* The SRAMs are black boxes with typical-only timing and power.

4 Release 1.1
=============

4.1 Change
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

4.2 Views
---------

``make handoff-1.1`` writes release 1.1's views into
``build/eco/handoff``, in the set and form of release 1.0 (section 5.2),
and reads every one back. ``make handoff-1.0`` writes release 1.0's.
What changed for chip integration is listed in Clamper-DCU integration
notes, section 11.

4.3 Sign-off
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

4.4 Open items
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

5 Release 1.0
=============

5.1 Release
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

5.2 Views
---------

``make handoff-1.0`` writes the views below into ``build/handoff`` from
the finished layouts and their sign-off runs, and reads every one back. A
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

5.3 Sign-off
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

5.4 Open items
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
