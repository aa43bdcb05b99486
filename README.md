# Clamper-DCU

Clamper-DCU is the data-cache unit of an eight-core, 64-thread cluster,
in ASAP7 at 900 MHz. Each core has its own partition (`dcu_part`), an
8 KB four-way write-through L1 with its load-miss and store-acknowledgment
buffers, its invalidation matcher and a 64-entry fill queue. The
partition is hardened once and placed eight times on the switched rail
VDD_CL. The top (`dcu_top`) on VDD holds the per-core request queues and
the crossbar arbiter, the return-port broadcast, the always-on
invalidation responder, the register port and the clamps on every
partition output.

![Routed top with its eight partitions](runs/dcu_top_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst), chip integration
is described in [doc/integration.rst](doc/integration.rst), and the
release in [doc/release.rst](doc/release.rst).

## Targets and results

Every figure below comes from one run of `make signoff` on a clean
checkout of commit 94512c6 with an empty build folder
([runs/signoff_01_clean.rst](runs/signoff_01_clean.rst)): partition
layout 06 and top layout 19, both levels built from the sources to GDS,
the sign-off command on each with `--record`, and the project's own
checks. Figures on the SRAMs rest on the kit's typical-only SRAM views
and are estimates.

| Target | Specification | Measured |
|---|---|---|
| clk_core, partition | 1.111 ns at SS, setup and hold slack >= 0 in both modes | setup +87.5 ps (func SS), hold +6.7 ps (func FF) |
| clk_core, top | 1.111 ns at SS, setup and hold slack >= 0 in both modes | setup +1.7 ps (func SS), hold +3.5 ps (func FF) |
| Flat timing across the hierarchy | slack >= 0, func and shift at SS and FF | setup +1.7 ps (func SS), hold +4.7 ps (func FF), both levels' parasitics joined at every partition pin |
| Throughput | >= 99 % loads accepted per partition per cycle | 100.00 %, invalidations at the L2's full rate |
| Request wait | <= `REQ_WAIT_MAX` = 220 cycles | 142 cycles at the L2's rate and beyond it |
| Invalidation, pins to valid bits | <= 5 cycles | 2 (`inv_latency_max_cycles`) |
| Peak workload | a fill or an invalidation on every return cycle | 99.97 % of return cycles busy |
| Partition cells | 22,000 (limit 44,000) | 21,593, buffers and ties aside, at `SAB_DEPTH` 6 |
| Top cells | 15,000 (limit 30,000) | 25,775, buffers and ties aside; over the estimate because of the queue storage (plan, section 8) |
| Partition outline | 52 % utilization; die 18,200 to 18,950 um2 | 51.2 % after the tree and hold repair; die 18,573 um2 |
| Top outline | die at most 193,500 um2; channels <= 10 um | 189,131 um2; channels 9.936 and 9.990 um |
| SLVT share | <= 35 % of cells | 0.7 % partition, 12.1 % top |
| Static IR drop, partition | 0.8 % at the peak workload | VDD_CL 0.743 %, VSS 0.718 % (estimate) |
| Static IR drop, top | 1.6 % at the peak workload | VDD 0.964 %, VDD_CL 1.463 %, VSS 1.114 % (estimate) |
| Clock window | port registers within 30 ps of the mean | partition 15.1 ps, top 16.4 ps (SS) |
| Routing | partition to M6, top to M7 | 0 router violations at both levels |
| DRC and LVS | no class beyond a stock block's | pass at both levels |
| Off state | no top output or flop unknown, invalidations acknowledged | 24 of 24 acknowledged, 11,929 flops known |
| Coverage | 90 % lines and branches | partition 100 % and 100 %, top 99.8 % and 99.7 % |
| Mutants | 85 % of 30, 70 % of 20 in control | partition 96.7 % and 85 %, top 90 % and 90 % |
| Power (TT, peak workload) | for IR at 1.25 x | partition 32.48 mW, top 277.4 mW (estimate) |

## Status

Both levels are signed off: the clean run of `make signoff` gives
SIGNOFF PASS for `dcu_part` and for `dcu_top`, and every project check
passes in that run (scan flush of all 35 chains, reset X, off state,
parity, UPF, flat timing, floorplan and scan targets, SLVT share).
[signoff/pending](signoff/pending) is empty. The release runs and the
hand-off views are listed in [doc/release.rst](doc/release.rst).

Open points, none of which fails a check:

- Margins are thin in places: setup at func SS keeps 1.7 ps at the top,
  on the return bus's first flop, and hold at FF keeps 3.5 ps into
  `u_part6` (4.7 ps flat). VDD_CL's drop at the top keeps 0.14 % of the
  supply below its limit.
- A core that offers a 32-bit store every cycle to lines it holds is
  accepted on about two thirds of cycles, because two such
  acknowledgments to one row take three slots (plan, section 2.5). The
  testbench does not check this rate ([tb/README.rst](tb/README.rst),
  section 4).
- Nine surviving mutants cannot change any port; each has its argument in
  [tb/README.rst](tb/README.rst), section 4.

The RTL is frozen at commit 6a99c94. After the freeze an RTL change
needs a reason from a report, a review or a failing test. Three have
been made:

| Commit  | Change | Reason |
|---------|--------|--------|
| 56af1f9 | the partition's credit and store-share sums are formed ahead of the accept, which selects one | setup at func SS missed by 3.5 ps on `core*_req_thread[0]` (top run 07) |
| bfebe8b | the RTL checks arm after four consecutive reset cycles | gatesim of the final netlist failed from random start 1 |
| aa7f1df | an acknowledgment yields the request port to an aged request head on the cycle after an acknowledgment grant | with an invalidation on every return cycle no load or store left the DCU; the wait is now bounded by `REQ_WAIT_MAX` |

## Use

The project needs the installed sign-off command `signoff`, the open
tools of the ASAP7 flow (OpenROAD, KLayout, Verilator, Yosys), rumur for
the protocol models, and the four tools named in [tools/](tools/README.rst),
which holds everything that is specific to them.

| Command | Does |
|---|---|
| `make ci` | the test command: bench and mutants at both levels, the partition's flow through placement with its checks and equivalence proof, early sign-off of both levels, the reference model's tests |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and every project check |
| `make simchecks` | scan flush, reset X, off-state and parity checks |
| `make flat-timing` | both netlists timed flat, each partition copy with its own parasitics joined to the top's |
| `make targets-final` | floorplan, scan and SLVT targets on the finished layouts |
| `make ir-maps` | IR maps of every rail at both levels, into `runs/` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, IR maps and the off-state simulation of both levels in `build/handoff`, each read back |

CI runs `.ci/run`, which installs what it uses and calls `make ci`. The
runs and their records are in [runs/](runs/README.rst).
