.. ======================================================================
.. dcu_top_02_unit_fences.rst  Placement fences after the arbiter's fallback
.. ======================================================================

====================================================
Run dcu_top 04: unit fences for shared arbiter logic
====================================================

1 Run
=====

The RTL that grants the lowest-numbered winner when the age order has
no oldest head was synthesized again. Placed with the unit fences as
they stood, the top failed by 727 ps. Every failing path left the
arbiter in the east column, passed gates fenced in a strip 150 to
560 um away, and came back.

The fences are built by flow/dcu_top/units.tcl. Each gate joins the
unit whose flops reach it first, and global placement keeps it inside
that unit's area. The arbiter shares gates with the queues (their
counts and resets) and with the register port (the in_reset terms of
STATUS). A gate that two units read can only stand at one end when it
is fenced.

2 Results
=========

The variants of the claim rule are listed below in the order they were
tried, on the same netlist and placement settings. Global routing is
the first route after the clock tree.

================================================  ==========  ===========  ========================
Claim rule                                        Place WNS   Place HPWL   Global route
================================================  ==========  ===========  ========================
first unit to reach a gate claims it (as before)  -727 ps                  WNS -844 ps
the same, repair keeps synthesized logic          -875 ps
the register port claims last                     -452 ps
the arbiter wins ties                             -647 ps
gates claimed through their outputs               -224 ps     863,000 um
gates two units reach within one step are free    -28 ps                   381 % at (565, 154)
gates the arbiter shares are free (1,105)         +72.8 ps    691,000 um   445 % at (565, 154)
as above, free only where the arbiter is first    -52.9 ps    635,000 um   145 % at (455, 153)
as above, 10 um band left free in the east        -59.5 ps    563,000 um   overflow 0, 762,000 um
================================================  ==========  ===========  ========================

The line of the placement log for the last variant reads::

    units: 361 gates shared with a hub unit left free

3 Cause and fix
===============

Freed gates first overflowed the central channel. The global placer
keeps every cell that is not a member out of every fence, and the
fences cover the strips, the east column and the west strip, so the
central channel was the only free row area. Fencing the channel as
well stops the placer, which then finds no free row area at all.

The rule that stands is given below.

* A gate that the arbiter's column reaches no later than any other
  unit, and that another unit reaches as soon, stays free
  (hub_units).
* The register port claims only gates that no other unit reaches as
  soon (late_units).
* The east fence leaves a band of 10 um along its west edge, beside the
  arbiter and the ends of the strips, where the free gates stand
  (hub_free_band).

With the partition views of 19:42 and the RTL that starts the
assertions after the first reset, the same rule placed the top at
-51.7 ps. After the clock tree and global routing it read -17.9 ps
setup at SS (TNS -44 ps) and +10.1 ps hold at FF, with no overflow,
and detailed routing ended with no violation (run 05).

The remaining setup misses are the core inputs into the partitions
(core*_req_thread), as in run 01. The claim rule was not tried on the
netlist before the arbiter change.
