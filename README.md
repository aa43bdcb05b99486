# Clamper-DCU

Clamper-DCU is the data-cache unit of an eight-core, 64-thread cluster,
in ASAP7 at 900 MHz. Each core has its own partition (`dcu_part`), an
8 KB four-way write-through L1 with its load-miss and store-acknowledgment
buffers, its invalidation matcher, a 64-entry fill queue and, from
release 1.1, an eight-row store-combining buffer. The
partition is hardened once and placed eight times on the switched rail
VDD_CL. The top (`dcu_top`) on VDD holds the per-core request queues and
the crossbar arbiter, the return-port broadcast, the always-on
invalidation responder, the register port and the clamps on every
partition output.

![Routed top of release 1.2.1 with its eight partitions, spare clusters marked](runs/dcu_top_r121_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst), chip integration
is described in [doc/integration.rst](doc/integration.rst), and the
releases in [doc/release.rst](doc/release.rst).

## Releases

Release 1.2.1 mends three faults of the top's register port and power
sequences, which releases 1.0, 1.1 and 1.2 carry: a partition reset
dropped the stores still in its top queue at power-off, a `PART_RESET`
write cut by `rst_core_n` could release the partitions behind closed
clamps, and the register read data could change while `clk_reg`
captured it after such a reset. The RTL change is
[eco/top_sequences.patch](eco/top_sequences.patch), applied after the
patches of release 1.2. The partition is that of release 1.2. The top
is placed and routed again from the mended RTL inside the outline,
pins, grid and bump plan of release 1.2
([runs/dcu_top_09_r121.rst](runs/dcu_top_09_r121.rst)), with three
places of its clock tree mended so that every top register sees its
clock within the specification's 30 ps window
([runs/dcu_top_10_window.rst](runs/dcu_top_10_window.rst)). The power-off
sequence now reads `STATUS` before the `PART_RESET` write
([doc/integration.rst](doc/integration.rst), section 7.3). No earlier
script or patch drops out of the build: the 1.2.1 top runs the release
1.2 stage on a layout of its own, its partition is built through
releases 1.0, 1.1 and 1.2, and its `frozen` check reads the 1.2 top.

Release 1.2 prepares the base layers for tapeout and changes no
function. Both levels hold clusters of spare cells for later
metal-only fixes (every standard-cell site within 25 um of a cluster in
the partition and 50 um in the top), and the top's two `clk_core` scan
chains of 5,935 and 5,936 flops are cut into eight of 1,483 and 1,484,
on six new `scan_in` and `scan_out` bits. The only RTL change is
[eco/scan_ports.patch](eco/scan_ports.patch), applied after release
1.1's patch. Both levels start from their routed 1.1 databases and
move no placed cell ([runs/dcu_part_08_r12.rst](runs/dcu_part_08_r12.rst),
[runs/dcu_top_08_r12.rst](runs/dcu_top_08_r12.rst)). A metal-only trial
on the 1.2 partition, which is not part of the release, shows that the
spares serve ([runs/dcu_part_trial_01.rst](runs/dcu_part_trial_01.rst)).

Release 1.1 added a store-combining buffer to the partition, so that a
core streaming 32-bit stores to lines it holds is accepted every cycle,
as the requirements ask. Release 1.0 accepted such a stream on half of
the cycles. 1.1 is an ECO of the signed-off 1.0: the RTL change is the
patch [eco/combine.patch](eco/combine.patch), applied by make to a copy
of the released RTL in `rtl/`, the partition is placed again inside its
released outline, pins, macros and grid
([runs/dcu_part_07_eco.rst](runs/dcu_part_07_eco.rst)), and the top keeps
its logic, floorplan and bumps, with ten hold buffers added and three
taken back at the partition boundary
([runs/dcu_top_07_eco.rst](runs/dcu_top_07_eco.rst)). `make` still builds
release 1.0, and make builds 1.1 and 1.2 on it.

## Targets and results

The 1.2.1 figures come from clean run 06
([runs/signoff_06_clean.rst](runs/signoff_06_clean.rst): top layout
26, [runs/dcu_top_10_window.rst](runs/dcu_top_10_window.rst)): the
top's `--release` sign-off run, `make r121-checks`, and the 1.2
partition's sign-off run again with `--release`. The 1.2
figures come from the clean run of release 1.2
([runs/signoff_03_clean.rst](runs/signoff_03_clean.rst): partition layout
08, top layout 21), in which both 1.2 levels were signed off with
`--release` and every project check ran on the 1.2 layouts. The 1.1
figures come from the clean run of release 1.1
([runs/signoff_02_clean.rst](runs/signoff_02_clean.rst): partition layout
07, top layout 20), and the 1.0 figures from the clean run of release
1.0 ([runs/signoff_01_clean.rst](runs/signoff_01_clean.rst): partition
layout 06, top layout 19). Figures on the SRAMs rest on the kit's
typical-only SRAM views and are estimates.

| Target | Specification | Release 1.2.1 | Release 1.3 (open) | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|---|
| clk_core, partition | 1.111 ns at SS, setup and hold slack >= 0 in both modes | the 1.2 partition, signed off again: setup +47.4 ps (func SS), hold +6.0 ps (func FF) | as 1.2 (the 1.2 layouts) | setup +47.4 ps (func SS), hold +6.0 ps (func FF) | setup +50.9 ps (func SS), hold +6.3 ps (func FF) | setup +87.5 ps, hold +6.7 ps |
| clk_core, top | 1.111 ns at SS, setup and hold slack >= 0 in both modes | setup +7.0 ps (func SS), hold +5.4 ps (func FF) | as 1.2 (the 1.2 layouts) | setup +2.9 ps (func SS), hold +4.1 ps (func FF) | setup +1.8 ps (func SS), hold +1.8 ps (func FF) | setup +1.7 ps, hold +3.5 ps |
| Flat timing across the hierarchy | slack >= 0, func and shift at SS and FF | setup +7.0 ps (func SS), hold +5.6 ps (func FF); worst path across a partition pin +20.6 ps setup at SS | as 1.2 (the 1.2 layouts) | setup +2.9 ps (func SS), hold +4.3 ps (func FF); worst path across a partition pin +49.3 ps setup at SS | setup +1.8 ps (func SS), hold +2.4 ps (func FF); worst path across a partition pin +48.7 ps setup at SS | setup +1.7 ps, hold +4.7 ps |
| Store stream, one core | one load or store a cycle: >= 99 % of 32-bit stores to resident lines | 100.00 % | as 1.2 (the 1.2 layouts) | 100.00 % | 100.00 % (`stream_store_accepts_pct`; credits after 3 cycles, L2 after 6) | 50.00 %, fails |
| Full-mask store stream | >= 99 % | 100.00 % | as 1.2 (the 1.2 layouts) | 100.00 % | 100.00 % | 100.00 % |
| Scattered 32-bit stores | no lower than 1.0 | 50.00 % | as 1.2 (the 1.2 layouts) | 50.00 % | 50.00 % | 50.00 % |
| Stores at the interface's limits | 50 % (specification) | 50.00 % | as 1.2 (the 1.2 layouts) | 50.00 % | 50.00 % (credits after 8 cycles, invalidations at the L2's rate) | 50.00 % |
| Throughput | >= 99 % loads accepted per partition per cycle | 100.00 % | as 1.2 (the 1.2 layouts) | 100.00 % | 100.00 %, invalidations at the L2's full rate | 100.00 % |
| Request wait | <= `REQ_WAIT_MAX` = 220 cycles | 142 cycles | as 1.2 (the 1.2 layouts) | 142 cycles | 142 cycles at the L2's rate and beyond it | 142 cycles |
| Invalidation, pins to valid bits | <= 5 cycles | 4 edges, counted from the load's valid-bit read | as 1.2 (the 1.2 layouts) | 4 by the present bench; 2 in its clean run, counted from the load's transfer | 4 by the present bench; 2 (`inv_latency_max_cycles`) in its clean run | 4 by the present bench; 2 in its clean run |
| Peak workload | a fill or an invalidation on every return cycle | 99.97 % | as 1.2 (the 1.2 layouts) | 99.97 % | 99.97 % of return cycles busy | 99.97 % |
| Partition cells | 22,000 (limit 44,000) | as 1.2 | as 1.2 (the 1.2 layouts) | 22,603 and 425 spares | 22,603, buffers and ties aside, at `SAB_DEPTH` 5 and 8 combining rows; 603 over the estimate (plan, section 8) | 21,593 at `SAB_DEPTH` 6 |
| Top cells | 15,000 (limit 30,000) | 25,844, buffers and ties aside, and 932 spares | as 1.2 (the 1.2 layouts) | 25,735, buffers and ties aside, from the 1.2 RTL, and 960 spares; the layout keeps 1.1's cells | 25,775, buffers and ties aside; over the estimate because of the queue storage (plan, section 8) | 25,775 |
| Partition outline | 52 % utilization; die 18,200 to 18,950 um2 | as 1.2 | as 1.2 (the 1.2 layouts) | 53.0 % of the frozen core with the tree, hold repair and spares (`--final`); 18,573 um2, released outline | 52.4 % after the tree and hold repair; die 18,573 um2, released outline | 51.2 %; 18,573 um2 |
| Top outline | die at most 193,500 um2; channels <= 10 um | outline and pins of release 1.2 (`frozen`) | as 1.2 (the 1.2 layouts) | released outline | 189,131 um2; channels 9.936 and 9.990 um, released outline | the same |
| SLVT share | <= 35 % of cells | 1.4 % partition, 10.1 % top | as 1.2 (the 1.2 layouts) | 1.4 % partition, 11.9 % top | 1.5 % partition, 12.1 % top | 0.7 %, 12.1 % |
| Static IR drop, partition | 0.8 % at the peak workload | as 1.2 | as 1.2 (the 1.2 layouts) | VDD_CL 0.743 %, VSS 0.718 % (estimate) | VDD_CL 0.743 %, VSS 0.718 % (estimate) | 0.743 %, 0.718 % |
| Static IR drop, top | 1.6 % at the peak workload | VDD 1.340 %, VDD_CL 1.464 %, VSS 1.112 % (estimate) | as 1.2 (the 1.2 layouts) | VDD 0.998 %, VDD_CL 1.464 %, VSS 1.115 % (estimate) | VDD 0.963 %, VDD_CL 1.460 %, VSS 1.112 % (estimate) | 0.964 %, 1.463 %, 1.114 % |
| Clock window | port registers within 30 ps of the mean | top port registers 20.1 ps (SS), 13.4 ps (TT), 15.1 ps (FF); every top register within 25.7 ps at slow and 22.9 ps at fast (flow's final clock report); clock slew at most 45.7 ps (TT) | as 1.2 (the 1.2 layouts) | partition 15.7 ps, top 16.2 ps (SS); clock slew at most 49.7 ps (TT) | partition 15.4 ps, top 16.4 ps (SS); partition registers within 27.0 ps of the top's mean | 15.1 ps, 16.4 ps |
| Routing | partition to M6, top to M7 | 0 router violations | as 1.2 (the 1.2 layouts) | 0 router violations at both levels | 0 router violations at both levels | the same |
| DRC and LVS | no class beyond a stock block's | pass | as 1.2 (the 1.2 layouts) | pass at both levels | pass at both levels | pass |
| Off state | no top output or flop unknown, invalidations acknowledged | 24 of 24 acknowledged, 12,027 flops known | as 1.2 (the 1.2 layouts) | 24 of 24 acknowledged, 12,021 flops known, the 92 spare flops included | 24 of 24 acknowledged, 11,929 flops known | 24 of 24, 11,929 flops |
| Coverage | 90 % lines and branches | top 99.8 % and 99.7 % | as 1.2 (the 1.2 layouts) | partition 100 % and 100 %, top 99.8 % and 99.7 % | partition 100 % and 100 %, top 99.8 % and 99.7 % | 100/100 %, 99.8/99.7 % |
| Mutants | 85 % of 30, 70 % of 20 in control | top 90 % and 100 % | as 1.2 (the 1.2 layouts) | partition 100 % and 90 %, top 90 % and 100 % | partition 100 % and 90 %, top 90 % and 100 % | 96.7/85 %, 90/90 % |
| Top scan chains (1.2) | none longer than the longest partition chain, 1,884 flops | 41 chains; the top's eight `clk_core` chains of 1,484 and 1,485 flops, scan flush of all 41 | as 1.2 (the 1.2 layouts) | 41 chains; the top's eight `clk_core` chains of 1,483 and 1,484 flops, scan flush of all 41 | two of 5,935 and 5,936 | the same |
| Spare cells (1.2) | every standard-cell site within 25 um (partition) or 50 um (top) of a cluster | partition as 1.2; top 46 clusters, spare check | as 1.2 (the 1.2 layouts) | partition 25 clusters, farthest site 19.3 um; top 46 clusters, 38.3 um; spare check | none | none |
| Top hold at FF (1.2) | at least release 1.0's +3.5 ps; setup no lower than 1.1's +1.8 ps | hold +5.4 ps, setup +7.0 ps (func FF and SS) | as 1.2 (the 1.2 layouts) | hold +4.1 ps, setup +2.9 ps (func FF and SS) | hold +1.8 ps, setup +1.8 ps | hold +3.5 ps |
| Power (TT, peak workload) | for IR at 1.25 x | top 275.4 mW (estimate) | as 1.2 (the 1.2 layouts) | partition 32.50 mW, top 277.7 mW (estimate) | partition 32.42 mW, top 276.9 mW (estimate) | 32.48 mW, 277.4 mW |
| Stuck-at test coverage, flat top wrapped (1.3) | >= 98 % of the collapsed list | not made (release 1.3 is of the 1.2 netlists) | **94.46 %, missed** (full list 95.51 %; fault coverage 87.15 %; 7,296 patterns, 137.6 ms at 100 MHz; run ATPG 02, made again in clean run 06) | none | none | none |
| Stuck-at test coverage, partition alone (1.3) | >= 98 % | not made (release 1.3 is of the 1.2 netlists) | **94.79 %, missed** (full list 95.52 %; fault coverage 87.54 %; 5,570 patterns, 105.0 ms; run ATPG 02) | none | none | none |
| Stuck-at test coverage, flat top unwrapped (1.3) | reported | not made (release 1.3 is of the 1.2 netlists) | 84.68 % (full list 85.02 %; fault coverage 78.12 %; 5,496 patterns, 103.6 ms; run ATPG 02) | none | none | none |
| Pattern checks (1.3) | every pattern simulated on the routed netlist; samples injected and proved | not made (release 1.3 is of the 1.2 netlists) | all three sets simulated with no mismatch (unwrapped with random functional inputs), STIL read back, serial sample, fault samples (120 of 120 each), `isolate` held at 0 caught, bad inputs caught; proofs 40 of 40 in each set, every planted claim disproved (clean run 06) | none | none | none |
| Capture timing (1.3) | slack >= 0, `capture1` and `capture0` at SS and FF | not made (release 1.3 is of the 1.2 netlists) | setup +506.4 ps (SS), hold +25.3 ps (SS) and +4.3 ps (FF) (clean run 06) | none | none | none |
| Added `make signoff` time (1.3) | about an hour over release 1.2's 70 minutes | not made (release 1.3 is of the 1.2 netlists) | **1 h 48 min, missed** (clean run 06, after 1 h 24 min of release 1.2 and 54 min of 1.2.1) | none | none | none |

## Status

Release 1.2.1 (`make signoff-1.2.1`) is signed off. In clean run 06
([runs/signoff_06_clean.rst](runs/signoff_06_clean.rst)), one `make
signoff` from an empty build folder at commit e867fb4, the 1.2
partition and the 1.2.1 top (layout 26,
[runs/dcu_top_10_window.rst](runs/dcu_top_10_window.rst)) give SIGNOFF
PASS with `--release`, and every check of `make r121-checks` passes,
the clock window of the specification among them. `signoff/pending`
is empty. Its open points are in [doc/release.rst](doc/release.rst),
section 1.4:

- The top's spare flops are clocked up to 109.6 ps after the mean of
  the top's registers at slow. They are on no path; an ECO that uses
  one must bring its clock into the window.
- The stuck-at patterns of release 1.3 are of the 1.2 netlists and must
  be made again on the 1.2.1 top.
- The reference model keeps the partition reset of release 1.2, which
  clears the top queue.

Release 1.3, the stuck-at test of both levels, is open and not
tagged ([doc/release.rst](doc/release.rst), section 2). Its ATPG, pattern
checks, proofs and test views are in the repository, and `make signoff`
builds them on the 1.2 netlists. In clean run 06 every release 1.3
check passes, and the pattern sets have the figures of run ATPG 02
([runs/atpg_02_r13.rst](runs/atpg_02_r13.rst)). Its misses and open
points:

- **Test coverage targets missed**: the flat top (ports wrapped) has
  94.46 % and the partition 94.79 % on the collapsed list, against the
  specification's 98 % (run ATPG 02, which lists the faults left by
  unit and cause and points to a costed design fix). A test figure
  that misses its target is listed here and in the release notes; a
  sign-off item that misses would stay in `signoff/pending`.
- **Added time missed**: the 1.3 steps added 1 h 48 min to `make
  signoff` in clean run 06, against about an hour.
- Its sets are of the 1.2 netlists and must be made again on the
  1.2.1 top; `v1.3` is not tagged until then.

Release 1.2 (`make signoff-1.2`, tag `v1.2`) carries the three faults
that 1.2.1 mends, as do releases 1.0 and 1.1. In its clean run one
`make signoff` built releases 1.0, 1.1 and 1.2 from an empty build
folder and ran through: both 1.2 configurations give SIGNOFF PASS with
`--release` (`signoff/dcu_part_r12.toml`, `signoff/dcu_top_r12.toml`),
and every project check passes on the 1.2 layouts
([runs/signoff_03_clean.rst](runs/signoff_03_clean.rst)). The release runs and the
hand-off views are listed in [doc/release.rst](doc/release.rst).

Release 1.1 (`make signoff-1.1`, tag `v1.1`) and release 1.0 (`make
signoff-1.0`, tag `v1.0`) still build. On release 1.0 the `stores` run
fails on purpose, at its `stream_store_accepts_pct` of 50.00: that
figure is the reason for release 1.1.

Open points of release 1.2, none of which fails a check (each is in
[doc/release.rst](doc/release.rst), section 3.4):

- Margins at the top are thin: setup at func SS keeps 2.9 ps into the
  return bus's first flop, and hold at FF keeps 4.1 ps into `u_part6`
  (4.3 ps flat). Release 1.2.1 keeps +7.0 ps and +5.4 ps (5.6 ps flat).
- The partition is 603 cells over the specification's estimate of
  22,000 (plan, section 8), and with its spares it fills 52.96 % of its
  frozen core, 0.04 points under the band's top.
- Surviving mutants cannot change any port; each has its argument in
  [tb/README.rst](tb/README.rst), section 4.
- The metal-only procedure has been tried on the partition only, with
  a spare flop, an inverter and an AO22.

The RTL of release 1.0 is frozen at commit 6a99c94. After the freeze an
RTL change needs a reason from a report, a review or a failing test.
Six have been made:

| Commit  | Change | Reason |
|---------|--------|--------|
| 56af1f9 | the partition's credit and store-share sums are formed ahead of the accept, which selects one | setup at func SS missed by 3.5 ps on `core*_req_thread[0]` (top run 07) |
| bfebe8b | the RTL checks arm after four consecutive reset cycles | gatesim of the final netlist failed from random start 1 |
| aa7f1df | an acknowledgment yields the request port to an aged request head on the cycle after an acknowledgment grant | with an invalidation on every return cycle no load or store left the DCU; the wait is now bounded by `REQ_WAIT_MAX` |
| 184ea52 | release 1.1: the eight-row combining buffer and `SAB_DEPTH` 5, as the patch `eco/combine.patch` | the `stores` run's `stream_store_accepts_pct` of 50.00 on release 1.0 (commit be87948) |
| ab1edc8 | release 1.2: `scan_in` and `scan_out` of the top widened to 41 bits, as the patch `eco/scan_ports.patch` after `eco/combine.patch` | the top's `clk_core` chains held 5,935 and 5,936 flops against 1,882 to 1,884 in each partition chain, so every pattern took three times the partitions' shift cycles |
| 33058ea | release 1.2.1: the top queues drain under a partition reset and `STATUS[15:8]` counts them, a `PART_RESET` bit stays 1 while its clamp is closed, and the register handshake's `clk_core` side has no `clk_core` reset, as the patch `eco/top_sequences.patch` after the two of release 1.2 | the `power_drain`, `reset_cut` and `regs-bench` cases, which fail on the 1.2 RTL: stores lost at power-off, partitions released behind closed clamps, read data changing at its capture |

## Use

The project needs the installed sign-off command `signoff`, the open
tools of the ASAP7 flow (OpenROAD, KLayout, Verilator, Yosys), rumur for
the protocol models, and the four tools named in [tools/](tools/README.rst),
which holds everything that is specific to them.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage of the released configurations (the 1.2 partition, the 1.2.1 top), the top bench's register handshake check on a spoiled `top_regs.sv`, the partition's flow through placement with its checks and equivalence proof for releases 1.0 and 1.1, early sign-off of the released configurations, the reference model's tests, the ATPG's unit tests |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | release 1.0 of every level from a clean checkout to GDS, the ECO of release 1.1 on it and release 1.2 on that, the sign-off command on each 1.2 level and every project check on the 1.2 layouts, the 1.2.1 top with its sign-off and checks, then the 1.3 patterns of the 1.2 netlists |
| `make signoff-1.2.1` | the release 1.2.1 top (`make r121-top`: base stage and release 1.2 stage), its sign-off and `make r121-checks`, on a built release 1.2 |
| `make r121-checks` | on the 1.2.1 top: scan flush of all 41 chains and the chain table, reset X, off state, parity, flat timing, UPF, IR maps, the spare, floorplan, SLVT, IR-source and clock window checks, `regs-bench`, and the invalidation bound and register handshake on spoiled RTL |
| `make handoff-1.2.1` | the hand-off views of release 1.2.1 (the 1.2 partition's and the 1.2.1 top's) in `build/r121/r12/handoff`, each read back |
| `make signoff-1.1`, `make signoff-1.0` | release 1.1 or 1.0 alone, as it was signed off |
| `make r12-part`, `make r12-top` | the 1.2 stage of each level, in `build/r12` |
| `make r12-checks` | on the 1.2 layouts: scan flush of all 41 chains, the chain table, reset X, off state, parity, flat timing, UPF, IR maps, the spare checks and spare lists, the floorplan, scan and SLVT targets, the top's clock window |
| `make r12-pictures` | the layout pictures of both 1.2 levels with their spares |
| `make r13-patterns` | the three stuck-at pattern sets (`top`, `top_unwrapped`, `part`) of the 1.2 routed netlists, in `build/r13/atpg` |
| `make r13-checks` | the ATPG's unit tests, the coverage reports, every pattern check, the bad inputs, the proofs and their planted claims |
| `make r13-capture-timing` | flat timing of the capture cases `capture1` and `capture0` at SS and FF |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, IR maps, the off-state simulation and the spare lists of release 1.2 and the stuck-at test views (STIL of the three sets, coverage reports, test program notes) in `build/r12/handoff`, each read back; `make handoff-1.1` and `make handoff-1.0` for the earlier releases |
| `make trial-part`, `make signoff-trial`, `make trial-bench` | the metal-only trial on the 1.2 partition (not released), its sign-off and its partition-level bench |
| `make eco-part`, `make eco-top`, `make eco-checks` | the 1.1 ECO of each level in `build/eco`, and the project checks on it |

CI runs `.ci/run`, which installs what it uses and calls `make ci`. The
runs and their records are in [runs/](runs/README.rst).
