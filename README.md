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

![Routed top with its eight partitions, release 1.1](runs/dcu_top_eco_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst), chip integration
is described in [doc/integration.rst](doc/integration.rst), and the
releases in [doc/release.rst](doc/release.rst).

## Releases

Release 1.1 adds a store-combining buffer to the partition, so that a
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
release 1.0.

## Targets and results

The 1.1 figures come from the clean run of release 1.1
([runs/signoff_02_clean.rst](runs/signoff_02_clean.rst): partition layout
07, top layout 20), in which both ECO levels were signed off with
`--release` and every project check ran on the ECO layouts; each equals
the figure of runs dcu_part 07 and dcu_top 20. The 1.0 figures come from
the clean run of release 1.0
([runs/signoff_01_clean.rst](runs/signoff_01_clean.rst): partition layout
06, top layout 19). Figures on the SRAMs rest on the kit's typical-only
SRAM views and are estimates.

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| clk_core, partition | 1.111 ns at SS, setup and hold slack >= 0 in both modes | setup +50.9 ps (func SS), hold +6.3 ps (func FF) | setup +87.5 ps, hold +6.7 ps |
| clk_core, top | 1.111 ns at SS, setup and hold slack >= 0 in both modes | setup +1.8 ps (func SS), hold +1.8 ps (func FF) | setup +1.7 ps, hold +3.5 ps |
| Flat timing across the hierarchy | slack >= 0, func and shift at SS and FF | setup +1.8 ps (func SS), hold +2.4 ps (func FF); worst path across a partition pin +48.7 ps setup at SS | setup +1.7 ps, hold +4.7 ps |
| Store stream, one core | one load or store a cycle: >= 99 % of 32-bit stores to resident lines | 100.00 % (`stream_store_accepts_pct`; credits after 3 cycles, L2 after 6) | 50.00 %, fails |
| Full-mask store stream | >= 99 % | 100.00 % | 100.00 % |
| Scattered 32-bit stores | no lower than 1.0 | 50.00 % | 50.00 % |
| Stores at the interface's limits | 50 % (specification) | 50.00 % (credits after 8 cycles, invalidations at the L2's rate) | 50.00 % |
| Throughput | >= 99 % loads accepted per partition per cycle | 100.00 %, invalidations at the L2's full rate | 100.00 % |
| Request wait | <= `REQ_WAIT_MAX` = 220 cycles | 142 cycles at the L2's rate and beyond it | 142 cycles |
| Invalidation, pins to valid bits | <= 5 cycles | 2 (`inv_latency_max_cycles`) | 2 |
| Peak workload | a fill or an invalidation on every return cycle | 99.97 % of return cycles busy | 99.97 % |
| Partition cells | 22,000 (limit 44,000) | 22,603, buffers and ties aside, at `SAB_DEPTH` 5 and 8 combining rows; 603 over the estimate (plan, section 8) | 21,593 at `SAB_DEPTH` 6 |
| Top cells | 15,000 (limit 30,000) | 25,775, buffers and ties aside; over the estimate because of the queue storage (plan, section 8) | 25,775 |
| Partition outline | 52 % utilization; die 18,200 to 18,950 um2 | 52.4 % after the tree and hold repair; die 18,573 um2, released outline | 51.2 %; 18,573 um2 |
| Top outline | die at most 193,500 um2; channels <= 10 um | 189,131 um2; channels 9.936 and 9.990 um, released outline | the same |
| SLVT share | <= 35 % of cells | 1.5 % partition, 12.1 % top | 0.7 %, 12.1 % |
| Static IR drop, partition | 0.8 % at the peak workload | VDD_CL 0.743 %, VSS 0.718 % (estimate) | 0.743 %, 0.718 % |
| Static IR drop, top | 1.6 % at the peak workload | VDD 0.963 %, VDD_CL 1.460 %, VSS 1.112 % (estimate) | 0.964 %, 1.463 %, 1.114 % |
| Clock window | port registers within 30 ps of the mean | partition 15.4 ps, top 16.4 ps (SS); partition registers within 27.0 ps of the top's mean | 15.1 ps, 16.4 ps |
| Routing | partition to M6, top to M7 | 0 router violations at both levels | the same |
| DRC and LVS | no class beyond a stock block's | pass at both levels | pass |
| Off state | no top output or flop unknown, invalidations acknowledged | 24 of 24 acknowledged, 11,929 flops known | 24 of 24, 11,929 flops |
| Coverage | 90 % lines and branches | partition 100 % and 100 %, top 99.8 % and 99.7 % | 100/100 %, 99.8/99.7 % |
| Mutants | 85 % of 30, 70 % of 20 in control | partition 100 % and 90 %, top 90 % and 100 % | 96.7/85 %, 90/90 % |
| Power (TT, peak workload) | for IR at 1.25 x | partition 32.42 mW, top 276.9 mW (estimate) | 32.48 mW, 277.4 mW |

## Status

Release 1.1 is the current release, tagged `v1.1`. In its clean run
both ECO configurations give SIGNOFF PASS with `--release`
(`signoff/dcu_part_eco.toml`, `signoff/dcu_top_eco.toml`), and every
project check passes on the ECO layouts. That run needed a fix of the
build on the way (the top's ECO missed release 1.0's bump plan in an
empty build folder), so it was not one `make signoff` from end to end;
[runs/signoff_02_clean.rst](runs/signoff_02_clean.rst) lists its steps.
[signoff/pending](signoff/pending) is empty. The release runs and the
hand-off views are listed in [doc/release.rst](doc/release.rst).

On release 1.0 (`make signoff-1.0`) the `stores` run now fails on
purpose, at its `stream_store_accepts_pct` of 50.00: that figure is the
reason for release 1.1.

Open points, none of which fails a check (each is in
[doc/release.rst](doc/release.rst), section 1.4):

- Margins at the top are thin: setup at func SS keeps 1.8 ps into the
  return bus's first flop, and hold at FF keeps 1.8 ps into `u_part1`
  (2.4 ps flat).
- The partition is 603 cells over the specification's estimate of
  22,000 (plan, section 8).
- No testbench run needs an installing fill to drop live rows; the
  pipeline model holds that rule.
- Five surviving mutants cannot change any port; each has its argument in
  [tb/README.rst](tb/README.rst), section 4.

The RTL of release 1.0 is frozen at commit 6a99c94. After the freeze an
RTL change needs a reason from a report, a review or a failing test.
Four have been made:

| Commit  | Change | Reason |
|---------|--------|--------|
| 56af1f9 | the partition's credit and store-share sums are formed ahead of the accept, which selects one | setup at func SS missed by 3.5 ps on `core*_req_thread[0]` (top run 07) |
| bfebe8b | the RTL checks arm after four consecutive reset cycles | gatesim of the final netlist failed from random start 1 |
| aa7f1df | an acknowledgment yields the request port to an aged request head on the cycle after an acknowledgment grant | with an invalidation on every return cycle no load or store left the DCU; the wait is now bounded by `REQ_WAIT_MAX` |
| 184ea52 | release 1.1: the eight-row combining buffer and `SAB_DEPTH` 5, as the patch `eco/combine.patch` | the `stores` run's `stream_store_accepts_pct` of 50.00 on release 1.0 (commit be87948) |

## Use

The project needs the installed sign-off command `signoff`, the open
tools of the ASAP7 flow (OpenROAD, KLayout, Verilator, Yosys), rumur for
the protocol models, and the four tools named in [tools/](tools/README.rst),
which holds everything that is specific to them.

| Command | Does |
|---|---|
| `make ci` | the test command: bench and mutants of release 1.1 at both levels, the partition's flow through placement with its checks and equivalence proof for both releases, early sign-off of release 1.0, the reference model's tests |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | release 1.0 of every level from a clean checkout to GDS, the ECO of release 1.1 on it, the sign-off command on each 1.1 level, and every project check on the 1.1 layouts |
| `make signoff-1.0` | release 1.0 alone, as it was signed off |
| `make eco-part`, `make eco-top` | the 1.1 ECO of each level, in `build/eco` |
| `make eco-checks` | on the 1.1 layouts: scan flush, reset X, off state, parity, flat timing, UPF, IR maps, the placed partition's proof, the frozen floorplan and the floorplan, scan and SLVT targets |
| `make simchecks`, `make flat-timing`, `make targets-final`, `make ir-maps` | the same checks on the release 1.0 layouts |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, IR maps and the off-state simulation of release 1.1 in `build/eco/handoff`, each read back; `make handoff-1.0` for release 1.0 |

CI runs `.ci/run`, which installs what it uses and calls `make ci`. The
runs and their records are in [runs/](runs/README.rst).
