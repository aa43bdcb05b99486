# ----------------------------------------------------------------------
# dcu_top_r121.toml  Sign-off of the top level at release 1.2.1
# ----------------------------------------------------------------------

include = "signoff/dcu_top.limits.toml"
design  = "designs/dcu_top_r121.json"

# The merged GDS holds eight partitions, and its rule deck runs for hours.
patience = 4

# The layout's stage (7_scan gives the hold ECO sign-off's parasitics of
# the changed top) and the partition's build
[vars]
stage = "8_final"
part  = "build/r12/dcu_part"

[files]
synth = "build/r121/r12/dcu_top/synth.v"
def   = "build/r121/r12/dcu_top/$stage.def"
gds   = "build/r121/r12/dcu_top/final.gds"

# ======================================================================
# Outline and pins of release 1.2
# ======================================================================

# Release 1.2.1 lays the top out again from the mended RTL, inside the
# outline and with the pins of release 1.2.
[frozen]
start  = "build/r12/dcu_top/8_final.def"
keep   = ["outline", "pins"]
reason = "release 1.2.1 places and routes the top's cells again and keeps the outline and every pin of release 1.2"

[[goal]]
figure = "bench_stream_store_accepts_pct"
min    = 99

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dcu_top.sdc", "constraints/dcu_top_r12.sdc"]
vars = { DCU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dcu_top.sdc", "constraints/dcu_top_r12.sdc"]
vars = { DCU_MODE = "shift" }

# ======================================================================
# Partition and memories
# ======================================================================

[[macro]]
name = "dcu_part"
lef  = "$part/views/dcu_part.lef"
gds  = "$part/final.gds"
lib  = { slow = "$part/views/dcu_part_SS.lib", typical = "$part/views/dcu_part_TT.lib", fast = "$part/views/dcu_part_FF.lib" }

# The partition's own run is that of its release 1.2 configuration.
report = "build/signoff/dcu_part_r12/report.json"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# ======================================================================
# Port budgets in shift mode
# ======================================================================

[[timing.port]]
name      = "xbar_*"
modes     = ["shift"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name      = "core*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ======================================================================
# Power
# ======================================================================

# Bumps on a 50 um array feed the M9 straps of each supply along each
# 25 um pad. The sources lines are generated: flow/dcu_top/bumps.py
# writes them (make place-top, build/dcu_top/bumps.toml), and
# scripts/ir_sources.py --in-place copies them here. Releases 1.1 and
# 1.2 keep the bump plan of release 1.0, which bumps.py shared out by
# that partition's 32.48 mW. Each partition draws the power of the
# release 1.2 partition's own sign-off run on the peak workload at TT,
# SRAMs included.
[power]
mode = "func"
macro_mw.dcu_part = 32.50
sources.VDD_CL = [["M9", 80.880, 16.225], ["M9", 80.880, 20.225], ["M9", 80.880, 24.225], ["M9", 80.880, 28.225], ["M9", 80.880, 32.225], ["M9", 80.880, 36.225], ["M9", 80.880, 40.225], ["M9", 75.280, 16.225], ["M9", 75.280, 20.225], ["M9", 75.280, 24.225], ["M9", 75.280, 28.225], ["M9", 75.280, 32.225], ["M9", 75.280, 36.225], ["M9", 75.280, 40.225], ["M9", 69.680, 16.225], ["M9", 69.680, 20.225], ["M9", 69.680, 24.225], ["M9", 69.680, 28.225], ["M9", 69.680, 32.225], ["M9", 69.680, 36.225], ["M9", 69.680, 40.225], ["M9", 64.080, 16.225], ["M9", 64.080, 20.225], ["M9", 64.080, 24.225], ["M9", 64.080, 28.225], ["M9", 64.080, 32.225], ["M9", 64.080, 36.225], ["M9", 64.080, 40.225], ["M9", 229.280, 16.225], ["M9", 229.280, 20.225], ["M9", 229.280, 24.225], ["M9", 229.280, 28.225], ["M9", 229.280, 32.225], ["M9", 229.280, 36.225], ["M9", 229.280, 40.225], ["M9", 220.880, 16.225], ["M9", 220.880, 20.225], ["M9", 220.880, 24.225], ["M9", 220.880, 28.225], ["M9", 220.880, 32.225], ["M9", 220.880, 36.225], ["M9", 220.880, 40.225], ["M9", 215.280, 16.225], ["M9", 215.280, 20.225], ["M9", 215.280, 24.225], ["M9", 215.280, 28.225], ["M9", 215.280, 32.225], ["M9", 215.280, 36.225], ["M9", 215.280, 40.225], ["M9", 209.680, 16.225], ["M9", 209.680, 20.225], ["M9", 209.680, 24.225], ["M9", 209.680, 28.225], ["M9", 209.680, 32.225], ["M9", 209.680, 36.225], ["M9", 209.680, 40.225], ["M9", 324.480, 16.225], ["M9", 324.480, 20.225], ["M9", 324.480, 24.225], ["M9", 324.480, 28.225], ["M9", 324.480, 32.225], ["M9", 324.480, 36.225], ["M9", 324.480, 40.225], ["M9", 318.880, 16.225], ["M9", 318.880, 20.225], ["M9", 318.880, 24.225], ["M9", 318.880, 28.225], ["M9", 318.880, 32.225], ["M9", 318.880, 36.225], ["M9", 318.880, 40.225], ["M9", 310.480, 16.225], ["M9", 310.480, 20.225], ["M9", 310.480, 24.225], ["M9", 310.480, 28.225], ["M9", 310.480, 32.225], ["M9", 310.480, 36.225], ["M9", 310.480, 40.225], ["M9", 478.480, 16.225], ["M9", 478.480, 20.225], ["M9", 478.480, 24.225], ["M9", 478.480, 28.225], ["M9", 478.480, 32.225], ["M9", 478.480, 36.225], ["M9", 478.480, 40.225], ["M9", 472.880, 16.225], ["M9", 472.880, 20.225], ["M9", 472.880, 24.225], ["M9", 472.880, 28.225], ["M9", 472.880, 32.225], ["M9", 472.880, 36.225], ["M9", 472.880, 40.225], ["M9", 467.280, 16.225], ["M9", 467.280, 20.225], ["M9", 467.280, 24.225], ["M9", 467.280, 28.225], ["M9", 467.280, 32.225], ["M9", 467.280, 36.225], ["M9", 467.280, 40.225], ["M9", 458.880, 16.225], ["M9", 458.880, 20.225], ["M9", 458.880, 24.225], ["M9", 458.880, 28.225], ["M9", 458.880, 32.225], ["M9", 458.880, 36.225], ["M9", 458.880, 40.225], ["M9", 579.280, 16.225], ["M9", 579.280, 20.225], ["M9", 579.280, 24.225], ["M9", 579.280, 28.225], ["M9", 579.280, 32.225], ["M9", 579.280, 36.225], ["M9", 579.280, 40.225], ["M9", 573.680, 16.225], ["M9", 573.680, 20.225], ["M9", 573.680, 24.225], ["M9", 573.680, 28.225], ["M9", 573.680, 32.225], ["M9", 573.680, 36.225], ["M9", 573.680, 40.225], ["M9", 568.080, 16.225], ["M9", 568.080, 20.225], ["M9", 568.080, 24.225], ["M9", 568.080, 28.225], ["M9", 568.080, 32.225], ["M9", 568.080, 36.225], ["M9", 568.080, 40.225], ["M9", 562.480, 16.225], ["M9", 562.480, 20.225], ["M9", 562.480, 24.225], ["M9", 562.480, 28.225], ["M9", 562.480, 32.225], ["M9", 562.480, 36.225], ["M9", 562.480, 40.225], ["M9", 556.880, 16.225], ["M9", 556.880, 20.225], ["M9", 556.880, 24.225], ["M9", 556.880, 28.225], ["M9", 556.880, 32.225], ["M9", 556.880, 36.225], ["M9", 556.880, 40.225], ["M9", 30.480, 66.225], ["M9", 30.480, 70.225], ["M9", 30.480, 74.225], ["M9", 30.480, 78.225], ["M9", 30.480, 82.225], ["M9", 30.480, 86.225], ["M9", 30.480, 90.225], ["M9", 24.880, 66.225], ["M9", 24.880, 70.225], ["M9", 24.880, 74.225], ["M9", 24.880, 78.225], ["M9", 24.880, 82.225], ["M9", 24.880, 86.225], ["M9", 24.880, 90.225], ["M9", 19.280, 66.225], ["M9", 19.280, 70.225], ["M9", 19.280, 74.225], ["M9", 19.280, 78.225], ["M9", 19.280, 82.225], ["M9", 19.280, 86.225], ["M9", 19.280, 90.225], ["M9", 10.880, 66.225], ["M9", 10.880, 70.225], ["M9", 10.880, 74.225], ["M9", 10.880, 78.225], ["M9", 10.880, 82.225], ["M9", 10.880, 86.225], ["M9", 10.880, 90.225], ["M9", 125.680, 66.225], ["M9", 125.680, 70.225], ["M9", 125.680, 74.225], ["M9", 125.680, 78.225], ["M9", 125.680, 82.225], ["M9", 125.680, 86.225], ["M9", 125.680, 90.225], ["M9", 120.080, 66.225], ["M9", 120.080, 70.225], ["M9", 120.080, 74.225], ["M9", 120.080, 78.225], ["M9", 120.080, 82.225], ["M9", 120.080, 86.225], ["M9", 120.080, 90.225], ["M9", 114.480, 66.225], ["M9", 114.480, 70.225], ["M9", 114.480, 74.225], ["M9", 114.480, 78.225], ["M9", 114.480, 82.225], ["M9", 114.480, 86.225], ["M9", 114.480, 90.225], ["M9", 108.880, 66.225], ["M9", 108.880, 70.225], ["M9", 108.880, 74.225], ["M9", 108.880, 78.225], ["M9", 108.880, 82.225], ["M9", 108.880, 86.225], ["M9", 108.880, 90.225], ["M9", 176.080, 66.225], ["M9", 176.080, 70.225], ["M9", 176.080, 74.225], ["M9", 176.080, 78.225], ["M9", 176.080, 82.225], ["M9", 176.080, 86.225], ["M9", 176.080, 90.225], ["M9", 170.480, 66.225], ["M9", 170.480, 70.225], ["M9", 170.480, 74.225], ["M9", 170.480, 78.225], ["M9", 170.480, 82.225], ["M9", 170.480, 86.225], ["M9", 170.480, 90.225], ["M9", 164.880, 66.225], ["M9", 164.880, 70.225], ["M9", 164.880, 74.225], ["M9", 164.880, 78.225], ["M9", 164.880, 82.225], ["M9", 164.880, 86.225], ["M9", 164.880, 90.225], ["M9", 159.280, 66.225], ["M9", 159.280, 70.225], ["M9", 159.280, 74.225], ["M9", 159.280, 78.225], ["M9", 159.280, 82.225], ["M9", 159.280, 86.225], ["M9", 159.280, 90.225], ["M9", 279.680, 66.225], ["M9", 279.680, 70.225], ["M9", 279.680, 74.225], ["M9", 279.680, 78.225], ["M9", 279.680, 82.225], ["M9", 279.680, 86.225], ["M9", 279.680, 90.225], ["M9", 274.080, 66.225], ["M9", 274.080, 70.225], ["M9", 274.080, 74.225], ["M9", 274.080, 78.225], ["M9", 274.080, 82.225], ["M9", 274.080, 86.225], ["M9", 274.080, 90.225], ["M9", 265.680, 66.225], ["M9", 265.680, 70.225], ["M9", 265.680, 74.225], ["M9", 265.680, 78.225], ["M9", 265.680, 82.225], ["M9", 265.680, 86.225], ["M9", 265.680, 90.225], ["M9", 260.080, 66.225], ["M9", 260.080, 70.225], ["M9", 260.080, 74.225], ["M9", 260.080, 78.225], ["M9", 260.080, 82.225], ["M9", 260.080, 86.225], ["M9", 260.080, 90.225], ["M9", 377.680, 66.225], ["M9", 377.680, 70.225], ["M9", 377.680, 74.225], ["M9", 377.680, 78.225], ["M9", 377.680, 82.225], ["M9", 377.680, 86.225], ["M9", 377.680, 90.225], ["M9", 369.280, 66.225], ["M9", 369.280, 70.225], ["M9", 369.280, 74.225], ["M9", 369.280, 78.225], ["M9", 369.280, 82.225], ["M9", 369.280, 86.225], ["M9", 369.280, 90.225], ["M9", 363.680, 66.225], ["M9", 363.680, 70.225], ["M9", 363.680, 74.225], ["M9", 363.680, 78.225], ["M9", 363.680, 82.225], ["M9", 363.680, 86.225], ["M9", 363.680, 90.225], ["M9", 528.880, 66.225], ["M9", 528.880, 70.225], ["M9", 528.880, 74.225], ["M9", 528.880, 78.225], ["M9", 528.880, 82.225], ["M9", 528.880, 86.225], ["M9", 528.880, 90.225], ["M9", 523.280, 66.225], ["M9", 523.280, 70.225], ["M9", 523.280, 74.225], ["M9", 523.280, 78.225], ["M9", 523.280, 82.225], ["M9", 523.280, 86.225], ["M9", 523.280, 90.225], ["M9", 517.680, 66.225], ["M9", 517.680, 70.225], ["M9", 517.680, 74.225], ["M9", 517.680, 78.225], ["M9", 517.680, 82.225], ["M9", 517.680, 86.225], ["M9", 517.680, 90.225], ["M9", 512.080, 66.225], ["M9", 512.080, 70.225], ["M9", 512.080, 74.225], ["M9", 512.080, 78.225], ["M9", 512.080, 82.225], ["M9", 512.080, 86.225], ["M9", 512.080, 90.225], ["M9", 80.880, 116.225], ["M9", 80.880, 120.225], ["M9", 80.880, 124.225], ["M9", 80.880, 128.225], ["M9", 80.880, 132.225], ["M9", 80.880, 136.225], ["M9", 80.880, 140.225], ["M9", 75.280, 116.225], ["M9", 75.280, 120.225], ["M9", 75.280, 124.225], ["M9", 75.280, 128.225], ["M9", 75.280, 132.225], ["M9", 75.280, 136.225], ["M9", 75.280, 140.225], ["M9", 69.680, 116.225], ["M9", 69.680, 120.225], ["M9", 69.680, 124.225], ["M9", 69.680, 128.225], ["M9", 69.680, 132.225], ["M9", 69.680, 136.225], ["M9", 69.680, 140.225], ["M9", 64.080, 116.225], ["M9", 64.080, 120.225], ["M9", 64.080, 124.225], ["M9", 64.080, 128.225], ["M9", 64.080, 132.225], ["M9", 64.080, 136.225], ["M9", 64.080, 140.225], ["M9", 229.280, 116.225], ["M9", 229.280, 120.225], ["M9", 229.280, 124.225], ["M9", 229.280, 128.225], ["M9", 229.280, 132.225], ["M9", 229.280, 136.225], ["M9", 229.280, 140.225], ["M9", 220.880, 116.225], ["M9", 220.880, 120.225], ["M9", 220.880, 124.225], ["M9", 220.880, 128.225], ["M9", 220.880, 132.225], ["M9", 220.880, 136.225], ["M9", 220.880, 140.225], ["M9", 215.280, 116.225], ["M9", 215.280, 120.225], ["M9", 215.280, 124.225], ["M9", 215.280, 128.225], ["M9", 215.280, 132.225], ["M9", 215.280, 136.225], ["M9", 215.280, 140.225], ["M9", 209.680, 116.225], ["M9", 209.680, 120.225], ["M9", 209.680, 124.225], ["M9", 209.680, 128.225], ["M9", 209.680, 132.225], ["M9", 209.680, 136.225], ["M9", 209.680, 140.225], ["M9", 324.480, 116.225], ["M9", 324.480, 120.225], ["M9", 324.480, 124.225], ["M9", 324.480, 128.225], ["M9", 324.480, 132.225], ["M9", 324.480, 136.225], ["M9", 324.480, 140.225], ["M9", 318.880, 116.225], ["M9", 318.880, 120.225], ["M9", 318.880, 124.225], ["M9", 318.880, 128.225], ["M9", 318.880, 132.225], ["M9", 318.880, 136.225], ["M9", 318.880, 140.225], ["M9", 310.480, 116.225], ["M9", 310.480, 120.225], ["M9", 310.480, 124.225], ["M9", 310.480, 128.225], ["M9", 310.480, 132.225], ["M9", 310.480, 136.225], ["M9", 310.480, 140.225], ["M9", 428.080, 116.225], ["M9", 428.080, 120.225], ["M9", 428.080, 124.225], ["M9", 428.080, 128.225], ["M9", 428.080, 132.225], ["M9", 428.080, 136.225], ["M9", 428.080, 140.225], ["M9", 422.480, 116.225], ["M9", 422.480, 120.225], ["M9", 422.480, 124.225], ["M9", 422.480, 128.225], ["M9", 422.480, 132.225], ["M9", 422.480, 136.225], ["M9", 422.480, 140.225], ["M9", 414.080, 116.225], ["M9", 414.080, 120.225], ["M9", 414.080, 124.225], ["M9", 414.080, 128.225], ["M9", 414.080, 132.225], ["M9", 414.080, 136.225], ["M9", 414.080, 140.225], ["M9", 408.480, 116.225], ["M9", 408.480, 120.225], ["M9", 408.480, 124.225], ["M9", 408.480, 128.225], ["M9", 408.480, 132.225], ["M9", 408.480, 136.225], ["M9", 408.480, 140.225], ["M9", 478.480, 116.225], ["M9", 478.480, 120.225], ["M9", 478.480, 124.225], ["M9", 478.480, 128.225], ["M9", 478.480, 132.225], ["M9", 478.480, 136.225], ["M9", 478.480, 140.225], ["M9", 472.880, 116.225], ["M9", 472.880, 120.225], ["M9", 472.880, 124.225], ["M9", 472.880, 128.225], ["M9", 472.880, 132.225], ["M9", 472.880, 136.225], ["M9", 472.880, 140.225], ["M9", 467.280, 116.225], ["M9", 467.280, 120.225], ["M9", 467.280, 124.225], ["M9", 467.280, 128.225], ["M9", 467.280, 132.225], ["M9", 467.280, 136.225], ["M9", 467.280, 140.225], ["M9", 458.880, 116.225], ["M9", 458.880, 120.225], ["M9", 458.880, 124.225], ["M9", 458.880, 128.225], ["M9", 458.880, 132.225], ["M9", 458.880, 136.225], ["M9", 458.880, 140.225], ["M9", 579.280, 116.225], ["M9", 579.280, 120.225], ["M9", 579.280, 124.225], ["M9", 579.280, 128.225], ["M9", 579.280, 132.225], ["M9", 579.280, 136.225], ["M9", 579.280, 140.225], ["M9", 573.680, 116.225], ["M9", 573.680, 120.225], ["M9", 573.680, 124.225], ["M9", 573.680, 128.225], ["M9", 573.680, 132.225], ["M9", 573.680, 136.225], ["M9", 573.680, 140.225], ["M9", 568.080, 116.225], ["M9", 568.080, 120.225], ["M9", 568.080, 124.225], ["M9", 568.080, 128.225], ["M9", 568.080, 132.225], ["M9", 568.080, 136.225], ["M9", 568.080, 140.225], ["M9", 562.480, 116.225], ["M9", 562.480, 120.225], ["M9", 562.480, 124.225], ["M9", 562.480, 128.225], ["M9", 562.480, 132.225], ["M9", 562.480, 136.225], ["M9", 562.480, 140.225], ["M9", 556.880, 116.225], ["M9", 556.880, 120.225], ["M9", 556.880, 124.225], ["M9", 556.880, 128.225], ["M9", 556.880, 132.225], ["M9", 556.880, 136.225], ["M9", 556.880, 140.225], ["M9", 30.480, 166.225], ["M9", 30.480, 170.225], ["M9", 30.480, 174.225], ["M9", 30.480, 178.225], ["M9", 30.480, 182.225], ["M9", 30.480, 186.225], ["M9", 30.480, 190.225], ["M9", 24.880, 166.225], ["M9", 24.880, 170.225], ["M9", 24.880, 174.225], ["M9", 24.880, 178.225], ["M9", 24.880, 182.225], ["M9", 24.880, 186.225], ["M9", 24.880, 190.225], ["M9", 19.280, 166.225], ["M9", 19.280, 170.225], ["M9", 19.280, 174.225], ["M9", 19.280, 178.225], ["M9", 19.280, 182.225], ["M9", 19.280, 186.225], ["M9", 19.280, 190.225], ["M9", 10.880, 166.225], ["M9", 10.880, 170.225], ["M9", 10.880, 174.225], ["M9", 10.880, 178.225], ["M9", 10.880, 182.225], ["M9", 10.880, 186.225], ["M9", 10.880, 190.225], ["M9", 125.680, 166.225], ["M9", 125.680, 170.225], ["M9", 125.680, 174.225], ["M9", 125.680, 178.225], ["M9", 125.680, 182.225], ["M9", 125.680, 186.225], ["M9", 125.680, 190.225], ["M9", 120.080, 166.225], ["M9", 120.080, 170.225], ["M9", 120.080, 174.225], ["M9", 120.080, 178.225], ["M9", 120.080, 182.225], ["M9", 120.080, 186.225], ["M9", 120.080, 190.225], ["M9", 114.480, 166.225], ["M9", 114.480, 170.225], ["M9", 114.480, 174.225], ["M9", 114.480, 178.225], ["M9", 114.480, 182.225], ["M9", 114.480, 186.225], ["M9", 114.480, 190.225], ["M9", 108.880, 166.225], ["M9", 108.880, 170.225], ["M9", 108.880, 174.225], ["M9", 108.880, 178.225], ["M9", 108.880, 182.225], ["M9", 108.880, 186.225], ["M9", 108.880, 190.225], ["M9", 229.280, 166.225], ["M9", 229.280, 170.225], ["M9", 229.280, 174.225], ["M9", 229.280, 178.225], ["M9", 229.280, 182.225], ["M9", 229.280, 186.225], ["M9", 229.280, 190.225], ["M9", 220.880, 166.225], ["M9", 220.880, 170.225], ["M9", 220.880, 174.225], ["M9", 220.880, 178.225], ["M9", 220.880, 182.225], ["M9", 220.880, 186.225], ["M9", 220.880, 190.225], ["M9", 215.280, 166.225], ["M9", 215.280, 170.225], ["M9", 215.280, 174.225], ["M9", 215.280, 178.225], ["M9", 215.280, 182.225], ["M9", 215.280, 186.225], ["M9", 215.280, 190.225], ["M9", 209.680, 166.225], ["M9", 209.680, 170.225], ["M9", 209.680, 174.225], ["M9", 209.680, 178.225], ["M9", 209.680, 182.225], ["M9", 209.680, 186.225], ["M9", 209.680, 190.225], ["M9", 324.480, 166.225], ["M9", 324.480, 170.225], ["M9", 324.480, 174.225], ["M9", 324.480, 178.225], ["M9", 324.480, 182.225], ["M9", 324.480, 186.225], ["M9", 324.480, 190.225], ["M9", 318.880, 166.225], ["M9", 318.880, 170.225], ["M9", 318.880, 174.225], ["M9", 318.880, 178.225], ["M9", 318.880, 182.225], ["M9", 318.880, 186.225], ["M9", 318.880, 190.225], ["M9", 310.480, 166.225], ["M9", 310.480, 170.225], ["M9", 310.480, 174.225], ["M9", 310.480, 178.225], ["M9", 310.480, 182.225], ["M9", 310.480, 186.225], ["M9", 310.480, 190.225], ["M9", 428.080, 166.225], ["M9", 428.080, 170.225], ["M9", 428.080, 174.225], ["M9", 428.080, 178.225], ["M9", 428.080, 182.225], ["M9", 428.080, 186.225], ["M9", 428.080, 190.225], ["M9", 422.480, 166.225], ["M9", 422.480, 170.225], ["M9", 422.480, 174.225], ["M9", 422.480, 178.225], ["M9", 422.480, 182.225], ["M9", 422.480, 186.225], ["M9", 422.480, 190.225], ["M9", 414.080, 166.225], ["M9", 414.080, 170.225], ["M9", 414.080, 174.225], ["M9", 414.080, 178.225], ["M9", 414.080, 182.225], ["M9", 414.080, 186.225], ["M9", 414.080, 190.225], ["M9", 408.480, 166.225], ["M9", 408.480, 170.225], ["M9", 408.480, 174.225], ["M9", 408.480, 178.225], ["M9", 408.480, 182.225], ["M9", 408.480, 186.225], ["M9", 408.480, 190.225], ["M9", 528.880, 166.225], ["M9", 528.880, 170.225], ["M9", 528.880, 174.225], ["M9", 528.880, 178.225], ["M9", 528.880, 182.225], ["M9", 528.880, 186.225], ["M9", 528.880, 190.225], ["M9", 523.280, 166.225], ["M9", 523.280, 170.225], ["M9", 523.280, 174.225], ["M9", 523.280, 178.225], ["M9", 523.280, 182.225], ["M9", 523.280, 186.225], ["M9", 523.280, 190.225], ["M9", 517.680, 166.225], ["M9", 517.680, 170.225], ["M9", 517.680, 174.225], ["M9", 517.680, 178.225], ["M9", 517.680, 182.225], ["M9", 517.680, 186.225], ["M9", 517.680, 190.225], ["M9", 512.080, 166.225], ["M9", 512.080, 170.225], ["M9", 512.080, 174.225], ["M9", 512.080, 178.225], ["M9", 512.080, 182.225], ["M9", 512.080, 186.225], ["M9", 512.080, 190.225], ["M9", 80.880, 216.225], ["M9", 80.880, 220.225], ["M9", 80.880, 224.225], ["M9", 80.880, 228.225], ["M9", 80.880, 232.225], ["M9", 80.880, 236.225], ["M9", 80.880, 240.225], ["M9", 75.280, 216.225], ["M9", 75.280, 220.225], ["M9", 75.280, 224.225], ["M9", 75.280, 228.225], ["M9", 75.280, 232.225], ["M9", 75.280, 236.225], ["M9", 75.280, 240.225], ["M9", 69.680, 216.225], ["M9", 69.680, 220.225], ["M9", 69.680, 224.225], ["M9", 69.680, 228.225], ["M9", 69.680, 232.225], ["M9", 69.680, 236.225], ["M9", 69.680, 240.225], ["M9", 64.080, 216.225], ["M9", 64.080, 220.225], ["M9", 64.080, 224.225], ["M9", 64.080, 228.225], ["M9", 64.080, 232.225], ["M9", 64.080, 236.225], ["M9", 64.080, 240.225], ["M9", 176.080, 216.225], ["M9", 176.080, 220.225], ["M9", 176.080, 224.225], ["M9", 176.080, 228.225], ["M9", 176.080, 232.225], ["M9", 176.080, 236.225], ["M9", 176.080, 240.225], ["M9", 170.480, 216.225], ["M9", 170.480, 220.225], ["M9", 170.480, 224.225], ["M9", 170.480, 228.225], ["M9", 170.480, 232.225], ["M9", 170.480, 236.225], ["M9", 170.480, 240.225], ["M9", 164.880, 216.225], ["M9", 164.880, 220.225], ["M9", 164.880, 224.225], ["M9", 164.880, 228.225], ["M9", 164.880, 232.225], ["M9", 164.880, 236.225], ["M9", 164.880, 240.225], ["M9", 159.280, 216.225], ["M9", 159.280, 220.225], ["M9", 159.280, 224.225], ["M9", 159.280, 228.225], ["M9", 159.280, 232.225], ["M9", 159.280, 236.225], ["M9", 159.280, 240.225], ["M9", 279.680, 216.225], ["M9", 279.680, 220.225], ["M9", 279.680, 224.225], ["M9", 279.680, 228.225], ["M9", 279.680, 232.225], ["M9", 279.680, 236.225], ["M9", 279.680, 240.225], ["M9", 274.080, 216.225], ["M9", 274.080, 220.225], ["M9", 274.080, 224.225], ["M9", 274.080, 228.225], ["M9", 274.080, 232.225], ["M9", 274.080, 236.225], ["M9", 274.080, 240.225], ["M9", 265.680, 216.225], ["M9", 265.680, 220.225], ["M9", 265.680, 224.225], ["M9", 265.680, 228.225], ["M9", 265.680, 232.225], ["M9", 265.680, 236.225], ["M9", 265.680, 240.225], ["M9", 260.080, 216.225], ["M9", 260.080, 220.225], ["M9", 260.080, 224.225], ["M9", 260.080, 228.225], ["M9", 260.080, 232.225], ["M9", 260.080, 236.225], ["M9", 260.080, 240.225], ["M9", 377.680, 216.225], ["M9", 377.680, 220.225], ["M9", 377.680, 224.225], ["M9", 377.680, 228.225], ["M9", 377.680, 232.225], ["M9", 377.680, 236.225], ["M9", 377.680, 240.225], ["M9", 369.280, 216.225], ["M9", 369.280, 220.225], ["M9", 369.280, 224.225], ["M9", 369.280, 228.225], ["M9", 369.280, 232.225], ["M9", 369.280, 236.225], ["M9", 369.280, 240.225], ["M9", 363.680, 216.225], ["M9", 363.680, 220.225], ["M9", 363.680, 224.225], ["M9", 363.680, 228.225], ["M9", 363.680, 232.225], ["M9", 363.680, 236.225], ["M9", 363.680, 240.225], ["M9", 478.480, 216.225], ["M9", 478.480, 220.225], ["M9", 478.480, 224.225], ["M9", 478.480, 228.225], ["M9", 478.480, 232.225], ["M9", 478.480, 236.225], ["M9", 478.480, 240.225], ["M9", 472.880, 216.225], ["M9", 472.880, 220.225], ["M9", 472.880, 224.225], ["M9", 472.880, 228.225], ["M9", 472.880, 232.225], ["M9", 472.880, 236.225], ["M9", 472.880, 240.225], ["M9", 467.280, 216.225], ["M9", 467.280, 220.225], ["M9", 467.280, 224.225], ["M9", 467.280, 228.225], ["M9", 467.280, 232.225], ["M9", 467.280, 236.225], ["M9", 467.280, 240.225], ["M9", 458.880, 216.225], ["M9", 458.880, 220.225], ["M9", 458.880, 224.225], ["M9", 458.880, 228.225], ["M9", 458.880, 232.225], ["M9", 458.880, 236.225], ["M9", 458.880, 240.225], ["M9", 579.280, 216.225], ["M9", 579.280, 220.225], ["M9", 579.280, 224.225], ["M9", 579.280, 228.225], ["M9", 579.280, 232.225], ["M9", 579.280, 236.225], ["M9", 579.280, 240.225], ["M9", 573.680, 216.225], ["M9", 573.680, 220.225], ["M9", 573.680, 224.225], ["M9", 573.680, 228.225], ["M9", 573.680, 232.225], ["M9", 573.680, 236.225], ["M9", 573.680, 240.225], ["M9", 568.080, 216.225], ["M9", 568.080, 220.225], ["M9", 568.080, 224.225], ["M9", 568.080, 228.225], ["M9", 568.080, 232.225], ["M9", 568.080, 236.225], ["M9", 568.080, 240.225], ["M9", 562.480, 216.225], ["M9", 562.480, 220.225], ["M9", 562.480, 224.225], ["M9", 562.480, 228.225], ["M9", 562.480, 232.225], ["M9", 562.480, 236.225], ["M9", 562.480, 240.225], ["M9", 556.880, 216.225], ["M9", 556.880, 220.225], ["M9", 556.880, 224.225], ["M9", 556.880, 228.225], ["M9", 556.880, 232.225], ["M9", 556.880, 236.225], ["M9", 556.880, 240.225], ["M9", 30.480, 266.225], ["M9", 30.480, 270.225], ["M9", 30.480, 274.225], ["M9", 30.480, 278.225], ["M9", 30.480, 282.225], ["M9", 30.480, 286.225], ["M9", 30.480, 290.225], ["M9", 24.880, 266.225], ["M9", 24.880, 270.225], ["M9", 24.880, 274.225], ["M9", 24.880, 278.225], ["M9", 24.880, 282.225], ["M9", 24.880, 286.225], ["M9", 24.880, 290.225], ["M9", 19.280, 266.225], ["M9", 19.280, 270.225], ["M9", 19.280, 274.225], ["M9", 19.280, 278.225], ["M9", 19.280, 282.225], ["M9", 19.280, 286.225], ["M9", 19.280, 290.225], ["M9", 10.880, 266.225], ["M9", 10.880, 270.225], ["M9", 10.880, 274.225], ["M9", 10.880, 278.225], ["M9", 10.880, 282.225], ["M9", 10.880, 286.225], ["M9", 10.880, 290.225], ["M9", 125.680, 266.225], ["M9", 125.680, 270.225], ["M9", 125.680, 274.225], ["M9", 125.680, 278.225], ["M9", 125.680, 282.225], ["M9", 125.680, 286.225], ["M9", 125.680, 290.225], ["M9", 120.080, 266.225], ["M9", 120.080, 270.225], ["M9", 120.080, 274.225], ["M9", 120.080, 278.225], ["M9", 120.080, 282.225], ["M9", 120.080, 286.225], ["M9", 120.080, 290.225], ["M9", 114.480, 266.225], ["M9", 114.480, 270.225], ["M9", 114.480, 274.225], ["M9", 114.480, 278.225], ["M9", 114.480, 282.225], ["M9", 114.480, 286.225], ["M9", 114.480, 290.225], ["M9", 108.880, 266.225], ["M9", 108.880, 270.225], ["M9", 108.880, 274.225], ["M9", 108.880, 278.225], ["M9", 108.880, 282.225], ["M9", 108.880, 286.225], ["M9", 108.880, 290.225], ["M9", 229.280, 266.225], ["M9", 229.280, 270.225], ["M9", 229.280, 274.225], ["M9", 229.280, 278.225], ["M9", 229.280, 282.225], ["M9", 229.280, 286.225], ["M9", 229.280, 290.225], ["M9", 220.880, 266.225], ["M9", 220.880, 270.225], ["M9", 220.880, 274.225], ["M9", 220.880, 278.225], ["M9", 220.880, 282.225], ["M9", 220.880, 286.225], ["M9", 220.880, 290.225], ["M9", 215.280, 266.225], ["M9", 215.280, 270.225], ["M9", 215.280, 274.225], ["M9", 215.280, 278.225], ["M9", 215.280, 282.225], ["M9", 215.280, 286.225], ["M9", 215.280, 290.225], ["M9", 209.680, 266.225], ["M9", 209.680, 270.225], ["M9", 209.680, 274.225], ["M9", 209.680, 278.225], ["M9", 209.680, 282.225], ["M9", 209.680, 286.225], ["M9", 209.680, 290.225], ["M9", 324.480, 266.225], ["M9", 324.480, 270.225], ["M9", 324.480, 274.225], ["M9", 324.480, 278.225], ["M9", 324.480, 282.225], ["M9", 324.480, 286.225], ["M9", 324.480, 290.225], ["M9", 318.880, 266.225], ["M9", 318.880, 270.225], ["M9", 318.880, 274.225], ["M9", 318.880, 278.225], ["M9", 318.880, 282.225], ["M9", 318.880, 286.225], ["M9", 318.880, 290.225], ["M9", 310.480, 266.225], ["M9", 310.480, 270.225], ["M9", 310.480, 274.225], ["M9", 310.480, 278.225], ["M9", 310.480, 282.225], ["M9", 310.480, 286.225], ["M9", 310.480, 290.225], ["M9", 528.880, 266.225], ["M9", 528.880, 270.225], ["M9", 528.880, 274.225], ["M9", 528.880, 278.225], ["M9", 528.880, 282.225], ["M9", 528.880, 286.225], ["M9", 528.880, 290.225], ["M9", 523.280, 266.225], ["M9", 523.280, 270.225], ["M9", 523.280, 274.225], ["M9", 523.280, 278.225], ["M9", 523.280, 282.225], ["M9", 523.280, 286.225], ["M9", 523.280, 290.225], ["M9", 517.680, 266.225], ["M9", 517.680, 270.225], ["M9", 517.680, 274.225], ["M9", 517.680, 278.225], ["M9", 517.680, 282.225], ["M9", 517.680, 286.225], ["M9", 517.680, 290.225], ["M9", 512.080, 266.225], ["M9", 512.080, 270.225], ["M9", 512.080, 274.225], ["M9", 512.080, 278.225], ["M9", 512.080, 282.225], ["M9", 512.080, 286.225], ["M9", 512.080, 290.225]]
sources.VDD = [["M9", 16.480, 16.225], ["M9", 16.480, 20.225], ["M9", 16.480, 24.225], ["M9", 16.480, 28.225], ["M9", 16.480, 32.225], ["M9", 16.480, 36.225], ["M9", 16.480, 40.225], ["M9", 128.480, 16.225], ["M9", 128.480, 20.225], ["M9", 128.480, 24.225], ["M9", 128.480, 28.225], ["M9", 128.480, 32.225], ["M9", 128.480, 36.225], ["M9", 128.480, 40.225], ["M9", 106.080, 16.225], ["M9", 106.080, 20.225], ["M9", 106.080, 24.225], ["M9", 106.080, 28.225], ["M9", 106.080, 32.225], ["M9", 106.080, 36.225], ["M9", 106.080, 40.225], ["M9", 262.880, 16.225], ["M9", 262.880, 20.225], ["M9", 262.880, 24.225], ["M9", 262.880, 28.225], ["M9", 262.880, 32.225], ["M9", 262.880, 36.225], ["M9", 262.880, 40.225], ["M9", 419.680, 16.225], ["M9", 419.680, 20.225], ["M9", 419.680, 24.225], ["M9", 419.680, 28.225], ["M9", 419.680, 32.225], ["M9", 419.680, 36.225], ["M9", 419.680, 40.225], ["M9", 509.280, 16.225], ["M9", 509.280, 20.225], ["M9", 509.280, 24.225], ["M9", 509.280, 28.225], ["M9", 509.280, 32.225], ["M9", 509.280, 36.225], ["M9", 509.280, 40.225], ["M9", 173.280, 116.225], ["M9", 173.280, 120.225], ["M9", 173.280, 124.225], ["M9", 173.280, 128.225], ["M9", 173.280, 132.225], ["M9", 173.280, 136.225], ["M9", 173.280, 140.225], ["M9", 374.880, 166.225], ["M9", 374.880, 170.225], ["M9", 374.880, 174.225], ["M9", 374.880, 178.225], ["M9", 374.880, 182.225], ["M9", 374.880, 186.225], ["M9", 374.880, 190.225], ["M9", 576.480, 166.225], ["M9", 576.480, 170.225], ["M9", 576.480, 174.225], ["M9", 576.480, 178.225], ["M9", 576.480, 182.225], ["M9", 576.480, 186.225], ["M9", 576.480, 190.225], ["M9", 61.280, 266.225], ["M9", 61.280, 270.225], ["M9", 61.280, 274.225], ["M9", 61.280, 278.225], ["M9", 61.280, 282.225], ["M9", 61.280, 286.225], ["M9", 61.280, 290.225], ["M9", 173.280, 266.225], ["M9", 173.280, 270.225], ["M9", 173.280, 274.225], ["M9", 173.280, 278.225], ["M9", 173.280, 282.225], ["M9", 173.280, 286.225], ["M9", 173.280, 290.225], ["M9", 262.880, 266.225], ["M9", 262.880, 270.225], ["M9", 262.880, 274.225], ["M9", 262.880, 278.225], ["M9", 262.880, 282.225], ["M9", 262.880, 286.225], ["M9", 262.880, 290.225], ["M9", 419.680, 266.225], ["M9", 419.680, 270.225], ["M9", 419.680, 274.225], ["M9", 419.680, 278.225], ["M9", 419.680, 282.225], ["M9", 419.680, 286.225], ["M9", 419.680, 290.225], ["M9", 576.480, 266.225], ["M9", 576.480, 270.225], ["M9", 576.480, 274.225], ["M9", 576.480, 278.225], ["M9", 576.480, 282.225], ["M9", 576.480, 286.225], ["M9", 576.480, 290.225]]
sources.VSS = [["M9", 178.880, 16.225], ["M9", 178.880, 20.225], ["M9", 178.880, 24.225], ["M9", 178.880, 28.225], ["M9", 178.880, 32.225], ["M9", 178.880, 36.225], ["M9", 178.880, 40.225], ["M9", 167.680, 16.225], ["M9", 167.680, 20.225], ["M9", 167.680, 24.225], ["M9", 167.680, 28.225], ["M9", 167.680, 32.225], ["M9", 167.680, 36.225], ["M9", 167.680, 40.225], ["M9", 162.080, 16.225], ["M9", 162.080, 20.225], ["M9", 162.080, 24.225], ["M9", 162.080, 28.225], ["M9", 162.080, 32.225], ["M9", 162.080, 36.225], ["M9", 162.080, 40.225], ["M9", 156.480, 16.225], ["M9", 156.480, 20.225], ["M9", 156.480, 24.225], ["M9", 156.480, 28.225], ["M9", 156.480, 32.225], ["M9", 156.480, 36.225], ["M9", 156.480, 40.225], ["M9", 380.480, 16.225], ["M9", 380.480, 20.225], ["M9", 380.480, 24.225], ["M9", 380.480, 28.225], ["M9", 380.480, 32.225], ["M9", 380.480, 36.225], ["M9", 380.480, 40.225], ["M9", 372.080, 16.225], ["M9", 372.080, 20.225], ["M9", 372.080, 24.225], ["M9", 372.080, 28.225], ["M9", 372.080, 32.225], ["M9", 372.080, 36.225], ["M9", 372.080, 40.225], ["M9", 366.480, 16.225], ["M9", 366.480, 20.225], ["M9", 366.480, 24.225], ["M9", 366.480, 28.225], ["M9", 366.480, 32.225], ["M9", 366.480, 36.225], ["M9", 366.480, 40.225], ["M9", 360.880, 16.225], ["M9", 360.880, 20.225], ["M9", 360.880, 24.225], ["M9", 360.880, 28.225], ["M9", 360.880, 32.225], ["M9", 360.880, 36.225], ["M9", 360.880, 40.225], ["M9", 358.080, 16.225], ["M9", 358.080, 20.225], ["M9", 358.080, 24.225], ["M9", 358.080, 28.225], ["M9", 358.080, 32.225], ["M9", 358.080, 36.225], ["M9", 358.080, 40.225], ["M9", 78.080, 66.225], ["M9", 78.080, 70.225], ["M9", 78.080, 74.225], ["M9", 78.080, 78.225], ["M9", 78.080, 82.225], ["M9", 78.080, 86.225], ["M9", 78.080, 90.225], ["M9", 72.480, 66.225], ["M9", 72.480, 70.225], ["M9", 72.480, 74.225], ["M9", 72.480, 78.225], ["M9", 72.480, 82.225], ["M9", 72.480, 86.225], ["M9", 72.480, 90.225], ["M9", 66.880, 66.225], ["M9", 66.880, 70.225], ["M9", 66.880, 74.225], ["M9", 66.880, 78.225], ["M9", 66.880, 82.225], ["M9", 66.880, 86.225], ["M9", 66.880, 90.225], ["M9", 58.480, 66.225], ["M9", 58.480, 70.225], ["M9", 58.480, 74.225], ["M9", 58.480, 78.225], ["M9", 58.480, 82.225], ["M9", 58.480, 86.225], ["M9", 58.480, 90.225], ["M9", 226.480, 66.225], ["M9", 226.480, 70.225], ["M9", 226.480, 74.225], ["M9", 226.480, 78.225], ["M9", 226.480, 82.225], ["M9", 226.480, 86.225], ["M9", 226.480, 90.225], ["M9", 223.680, 66.225], ["M9", 223.680, 70.225], ["M9", 223.680, 74.225], ["M9", 223.680, 78.225], ["M9", 223.680, 82.225], ["M9", 223.680, 86.225], ["M9", 223.680, 90.225], ["M9", 212.480, 66.225], ["M9", 212.480, 70.225], ["M9", 212.480, 74.225], ["M9", 212.480, 78.225], ["M9", 212.480, 82.225], ["M9", 212.480, 86.225], ["M9", 212.480, 90.225], ["M9", 206.880, 66.225], ["M9", 206.880, 70.225], ["M9", 206.880, 74.225], ["M9", 206.880, 78.225], ["M9", 206.880, 82.225], ["M9", 206.880, 86.225], ["M9", 206.880, 90.225], ["M9", 327.280, 66.225], ["M9", 327.280, 70.225], ["M9", 327.280, 74.225], ["M9", 327.280, 78.225], ["M9", 327.280, 82.225], ["M9", 327.280, 86.225], ["M9", 327.280, 90.225], ["M9", 321.680, 66.225], ["M9", 321.680, 70.225], ["M9", 321.680, 74.225], ["M9", 321.680, 78.225], ["M9", 321.680, 82.225], ["M9", 321.680, 86.225], ["M9", 321.680, 90.225], ["M9", 316.080, 66.225], ["M9", 316.080, 70.225], ["M9", 316.080, 74.225], ["M9", 316.080, 78.225], ["M9", 316.080, 82.225], ["M9", 316.080, 86.225], ["M9", 316.080, 90.225], ["M9", 313.280, 66.225], ["M9", 313.280, 70.225], ["M9", 313.280, 74.225], ["M9", 313.280, 78.225], ["M9", 313.280, 82.225], ["M9", 313.280, 86.225], ["M9", 313.280, 90.225], ["M9", 430.880, 66.225], ["M9", 430.880, 70.225], ["M9", 430.880, 74.225], ["M9", 430.880, 78.225], ["M9", 430.880, 82.225], ["M9", 430.880, 86.225], ["M9", 430.880, 90.225], ["M9", 425.280, 66.225], ["M9", 425.280, 70.225], ["M9", 425.280, 74.225], ["M9", 425.280, 78.225], ["M9", 425.280, 82.225], ["M9", 425.280, 86.225], ["M9", 425.280, 90.225], ["M9", 416.880, 66.225], ["M9", 416.880, 70.225], ["M9", 416.880, 74.225], ["M9", 416.880, 78.225], ["M9", 416.880, 82.225], ["M9", 416.880, 86.225], ["M9", 416.880, 90.225], ["M9", 411.280, 66.225], ["M9", 411.280, 70.225], ["M9", 411.280, 74.225], ["M9", 411.280, 78.225], ["M9", 411.280, 82.225], ["M9", 411.280, 86.225], ["M9", 411.280, 90.225], ["M9", 475.680, 66.225], ["M9", 475.680, 70.225], ["M9", 475.680, 74.225], ["M9", 475.680, 78.225], ["M9", 475.680, 82.225], ["M9", 475.680, 86.225], ["M9", 475.680, 90.225], ["M9", 470.080, 66.225], ["M9", 470.080, 70.225], ["M9", 470.080, 74.225], ["M9", 470.080, 78.225], ["M9", 470.080, 82.225], ["M9", 470.080, 86.225], ["M9", 470.080, 90.225], ["M9", 461.680, 66.225], ["M9", 461.680, 70.225], ["M9", 461.680, 74.225], ["M9", 461.680, 78.225], ["M9", 461.680, 82.225], ["M9", 461.680, 86.225], ["M9", 461.680, 90.225], ["M9", 456.080, 66.225], ["M9", 456.080, 70.225], ["M9", 456.080, 74.225], ["M9", 456.080, 78.225], ["M9", 456.080, 82.225], ["M9", 456.080, 86.225], ["M9", 456.080, 90.225], ["M9", 570.880, 66.225], ["M9", 570.880, 70.225], ["M9", 570.880, 74.225], ["M9", 570.880, 78.225], ["M9", 570.880, 82.225], ["M9", 570.880, 86.225], ["M9", 570.880, 90.225], ["M9", 565.280, 66.225], ["M9", 565.280, 70.225], ["M9", 565.280, 74.225], ["M9", 565.280, 78.225], ["M9", 565.280, 82.225], ["M9", 565.280, 86.225], ["M9", 565.280, 90.225], ["M9", 559.680, 66.225], ["M9", 559.680, 70.225], ["M9", 559.680, 74.225], ["M9", 559.680, 78.225], ["M9", 559.680, 82.225], ["M9", 559.680, 86.225], ["M9", 559.680, 90.225], ["M9", 27.680, 116.225], ["M9", 27.680, 120.225], ["M9", 27.680, 124.225], ["M9", 27.680, 128.225], ["M9", 27.680, 132.225], ["M9", 27.680, 136.225], ["M9", 27.680, 140.225], ["M9", 22.080, 116.225], ["M9", 22.080, 120.225], ["M9", 22.080, 124.225], ["M9", 22.080, 128.225], ["M9", 22.080, 132.225], ["M9", 22.080, 136.225], ["M9", 22.080, 140.225], ["M9", 13.680, 116.225], ["M9", 13.680, 120.225], ["M9", 13.680, 124.225], ["M9", 13.680, 128.225], ["M9", 13.680, 132.225], ["M9", 13.680, 136.225], ["M9", 13.680, 140.225], ["M9", 8.080, 116.225], ["M9", 8.080, 120.225], ["M9", 8.080, 124.225], ["M9", 8.080, 128.225], ["M9", 8.080, 132.225], ["M9", 8.080, 136.225], ["M9", 8.080, 140.225], ["M9", 122.880, 116.225], ["M9", 122.880, 120.225], ["M9", 122.880, 124.225], ["M9", 122.880, 128.225], ["M9", 122.880, 132.225], ["M9", 122.880, 136.225], ["M9", 122.880, 140.225], ["M9", 117.280, 116.225], ["M9", 117.280, 120.225], ["M9", 117.280, 124.225], ["M9", 117.280, 128.225], ["M9", 117.280, 132.225], ["M9", 117.280, 136.225], ["M9", 117.280, 140.225], ["M9", 111.680, 116.225], ["M9", 111.680, 120.225], ["M9", 111.680, 124.225], ["M9", 111.680, 128.225], ["M9", 111.680, 132.225], ["M9", 111.680, 136.225], ["M9", 111.680, 140.225], ["M9", 276.880, 116.225], ["M9", 276.880, 120.225], ["M9", 276.880, 124.225], ["M9", 276.880, 128.225], ["M9", 276.880, 132.225], ["M9", 276.880, 136.225], ["M9", 276.880, 140.225], ["M9", 271.280, 116.225], ["M9", 271.280, 120.225], ["M9", 271.280, 124.225], ["M9", 271.280, 128.225], ["M9", 271.280, 132.225], ["M9", 271.280, 136.225], ["M9", 271.280, 140.225], ["M9", 268.480, 116.225], ["M9", 268.480, 120.225], ["M9", 268.480, 124.225], ["M9", 268.480, 128.225], ["M9", 268.480, 132.225], ["M9", 268.480, 136.225], ["M9", 268.480, 140.225], ["M9", 257.280, 116.225], ["M9", 257.280, 120.225], ["M9", 257.280, 124.225], ["M9", 257.280, 128.225], ["M9", 257.280, 132.225], ["M9", 257.280, 136.225], ["M9", 257.280, 140.225], ["M9", 380.480, 116.225], ["M9", 380.480, 120.225], ["M9", 380.480, 124.225], ["M9", 380.480, 128.225], ["M9", 380.480, 132.225], ["M9", 380.480, 136.225], ["M9", 380.480, 140.225], ["M9", 372.080, 116.225], ["M9", 372.080, 120.225], ["M9", 372.080, 124.225], ["M9", 372.080, 128.225], ["M9", 372.080, 132.225], ["M9", 372.080, 136.225], ["M9", 372.080, 140.225], ["M9", 366.480, 116.225], ["M9", 366.480, 120.225], ["M9", 366.480, 124.225], ["M9", 366.480, 128.225], ["M9", 366.480, 132.225], ["M9", 366.480, 136.225], ["M9", 366.480, 140.225], ["M9", 360.880, 116.225], ["M9", 360.880, 120.225], ["M9", 360.880, 124.225], ["M9", 360.880, 128.225], ["M9", 360.880, 132.225], ["M9", 360.880, 136.225], ["M9", 360.880, 140.225], ["M9", 358.080, 116.225], ["M9", 358.080, 120.225], ["M9", 358.080, 124.225], ["M9", 358.080, 128.225], ["M9", 358.080, 132.225], ["M9", 358.080, 136.225], ["M9", 358.080, 140.225], ["M9", 526.080, 116.225], ["M9", 526.080, 120.225], ["M9", 526.080, 124.225], ["M9", 526.080, 128.225], ["M9", 526.080, 132.225], ["M9", 526.080, 136.225], ["M9", 526.080, 140.225], ["M9", 520.480, 116.225], ["M9", 520.480, 120.225], ["M9", 520.480, 124.225], ["M9", 520.480, 128.225], ["M9", 520.480, 132.225], ["M9", 520.480, 136.225], ["M9", 520.480, 140.225], ["M9", 514.880, 116.225], ["M9", 514.880, 120.225], ["M9", 514.880, 124.225], ["M9", 514.880, 128.225], ["M9", 514.880, 132.225], ["M9", 514.880, 136.225], ["M9", 514.880, 140.225], ["M9", 506.480, 116.225], ["M9", 506.480, 120.225], ["M9", 506.480, 124.225], ["M9", 506.480, 128.225], ["M9", 506.480, 132.225], ["M9", 506.480, 136.225], ["M9", 506.480, 140.225], ["M9", 78.080, 166.225], ["M9", 78.080, 170.225], ["M9", 78.080, 174.225], ["M9", 78.080, 178.225], ["M9", 78.080, 182.225], ["M9", 78.080, 186.225], ["M9", 78.080, 190.225], ["M9", 72.480, 166.225], ["M9", 72.480, 170.225], ["M9", 72.480, 174.225], ["M9", 72.480, 178.225], ["M9", 72.480, 182.225], ["M9", 72.480, 186.225], ["M9", 72.480, 190.225], ["M9", 66.880, 166.225], ["M9", 66.880, 170.225], ["M9", 66.880, 174.225], ["M9", 66.880, 178.225], ["M9", 66.880, 182.225], ["M9", 66.880, 186.225], ["M9", 66.880, 190.225], ["M9", 58.480, 166.225], ["M9", 58.480, 170.225], ["M9", 58.480, 174.225], ["M9", 58.480, 178.225], ["M9", 58.480, 182.225], ["M9", 58.480, 186.225], ["M9", 58.480, 190.225], ["M9", 178.880, 166.225], ["M9", 178.880, 170.225], ["M9", 178.880, 174.225], ["M9", 178.880, 178.225], ["M9", 178.880, 182.225], ["M9", 178.880, 186.225], ["M9", 178.880, 190.225], ["M9", 167.680, 166.225], ["M9", 167.680, 170.225], ["M9", 167.680, 174.225], ["M9", 167.680, 178.225], ["M9", 167.680, 182.225], ["M9", 167.680, 186.225], ["M9", 167.680, 190.225], ["M9", 162.080, 166.225], ["M9", 162.080, 170.225], ["M9", 162.080, 174.225], ["M9", 162.080, 178.225], ["M9", 162.080, 182.225], ["M9", 162.080, 186.225], ["M9", 162.080, 190.225], ["M9", 156.480, 166.225], ["M9", 156.480, 170.225], ["M9", 156.480, 174.225], ["M9", 156.480, 178.225], ["M9", 156.480, 182.225], ["M9", 156.480, 186.225], ["M9", 156.480, 190.225], ["M9", 276.880, 166.225], ["M9", 276.880, 170.225], ["M9", 276.880, 174.225], ["M9", 276.880, 178.225], ["M9", 276.880, 182.225], ["M9", 276.880, 186.225], ["M9", 276.880, 190.225], ["M9", 271.280, 166.225], ["M9", 271.280, 170.225], ["M9", 271.280, 174.225], ["M9", 271.280, 178.225], ["M9", 271.280, 182.225], ["M9", 271.280, 186.225], ["M9", 271.280, 190.225], ["M9", 268.480, 166.225], ["M9", 268.480, 170.225], ["M9", 268.480, 174.225], ["M9", 268.480, 178.225], ["M9", 268.480, 182.225], ["M9", 268.480, 186.225], ["M9", 268.480, 190.225], ["M9", 257.280, 166.225], ["M9", 257.280, 170.225], ["M9", 257.280, 174.225], ["M9", 257.280, 178.225], ["M9", 257.280, 182.225], ["M9", 257.280, 186.225], ["M9", 257.280, 190.225], ["M9", 475.680, 166.225], ["M9", 475.680, 170.225], ["M9", 475.680, 174.225], ["M9", 475.680, 178.225], ["M9", 475.680, 182.225], ["M9", 475.680, 186.225], ["M9", 475.680, 190.225], ["M9", 470.080, 166.225], ["M9", 470.080, 170.225], ["M9", 470.080, 174.225], ["M9", 470.080, 178.225], ["M9", 470.080, 182.225], ["M9", 470.080, 186.225], ["M9", 470.080, 190.225], ["M9", 461.680, 166.225], ["M9", 461.680, 170.225], ["M9", 461.680, 174.225], ["M9", 461.680, 178.225], ["M9", 461.680, 182.225], ["M9", 461.680, 186.225], ["M9", 461.680, 190.225], ["M9", 456.080, 166.225], ["M9", 456.080, 170.225], ["M9", 456.080, 174.225], ["M9", 456.080, 178.225], ["M9", 456.080, 182.225], ["M9", 456.080, 186.225], ["M9", 456.080, 190.225], ["M9", 27.680, 216.225], ["M9", 27.680, 220.225], ["M9", 27.680, 224.225], ["M9", 27.680, 228.225], ["M9", 27.680, 232.225], ["M9", 27.680, 236.225], ["M9", 27.680, 240.225], ["M9", 22.080, 216.225], ["M9", 22.080, 220.225], ["M9", 22.080, 224.225], ["M9", 22.080, 228.225], ["M9", 22.080, 232.225], ["M9", 22.080, 236.225], ["M9", 22.080, 240.225], ["M9", 13.680, 216.225], ["M9", 13.680, 220.225], ["M9", 13.680, 224.225], ["M9", 13.680, 228.225], ["M9", 13.680, 232.225], ["M9", 13.680, 236.225], ["M9", 13.680, 240.225], ["M9", 8.080, 216.225], ["M9", 8.080, 220.225], ["M9", 8.080, 224.225], ["M9", 8.080, 228.225], ["M9", 8.080, 232.225], ["M9", 8.080, 236.225], ["M9", 8.080, 240.225], ["M9", 122.880, 216.225], ["M9", 122.880, 220.225], ["M9", 122.880, 224.225], ["M9", 122.880, 228.225], ["M9", 122.880, 232.225], ["M9", 122.880, 236.225], ["M9", 122.880, 240.225], ["M9", 117.280, 216.225], ["M9", 117.280, 220.225], ["M9", 117.280, 224.225], ["M9", 117.280, 228.225], ["M9", 117.280, 232.225], ["M9", 117.280, 236.225], ["M9", 117.280, 240.225], ["M9", 111.680, 216.225], ["M9", 111.680, 220.225], ["M9", 111.680, 224.225], ["M9", 111.680, 228.225], ["M9", 111.680, 232.225], ["M9", 111.680, 236.225], ["M9", 111.680, 240.225], ["M9", 226.480, 216.225], ["M9", 226.480, 220.225], ["M9", 226.480, 224.225], ["M9", 226.480, 228.225], ["M9", 226.480, 232.225], ["M9", 226.480, 236.225], ["M9", 226.480, 240.225], ["M9", 223.680, 216.225], ["M9", 223.680, 220.225], ["M9", 223.680, 224.225], ["M9", 223.680, 228.225], ["M9", 223.680, 232.225], ["M9", 223.680, 236.225], ["M9", 223.680, 240.225], ["M9", 212.480, 216.225], ["M9", 212.480, 220.225], ["M9", 212.480, 224.225], ["M9", 212.480, 228.225], ["M9", 212.480, 232.225], ["M9", 212.480, 236.225], ["M9", 212.480, 240.225], ["M9", 206.880, 216.225], ["M9", 206.880, 220.225], ["M9", 206.880, 224.225], ["M9", 206.880, 228.225], ["M9", 206.880, 232.225], ["M9", 206.880, 236.225], ["M9", 206.880, 240.225], ["M9", 327.280, 216.225], ["M9", 327.280, 220.225], ["M9", 327.280, 224.225], ["M9", 327.280, 228.225], ["M9", 327.280, 232.225], ["M9", 327.280, 236.225], ["M9", 327.280, 240.225], ["M9", 321.680, 216.225], ["M9", 321.680, 220.225], ["M9", 321.680, 224.225], ["M9", 321.680, 228.225], ["M9", 321.680, 232.225], ["M9", 321.680, 236.225], ["M9", 321.680, 240.225], ["M9", 316.080, 216.225], ["M9", 316.080, 220.225], ["M9", 316.080, 224.225], ["M9", 316.080, 228.225], ["M9", 316.080, 232.225], ["M9", 316.080, 236.225], ["M9", 316.080, 240.225], ["M9", 313.280, 216.225], ["M9", 313.280, 220.225], ["M9", 313.280, 224.225], ["M9", 313.280, 228.225], ["M9", 313.280, 232.225], ["M9", 313.280, 236.225], ["M9", 313.280, 240.225], ["M9", 430.880, 216.225], ["M9", 430.880, 220.225], ["M9", 430.880, 224.225], ["M9", 430.880, 228.225], ["M9", 430.880, 232.225], ["M9", 430.880, 236.225], ["M9", 430.880, 240.225], ["M9", 425.280, 216.225], ["M9", 425.280, 220.225], ["M9", 425.280, 224.225], ["M9", 425.280, 228.225], ["M9", 425.280, 232.225], ["M9", 425.280, 236.225], ["M9", 425.280, 240.225], ["M9", 416.880, 216.225], ["M9", 416.880, 220.225], ["M9", 416.880, 224.225], ["M9", 416.880, 228.225], ["M9", 416.880, 232.225], ["M9", 416.880, 236.225], ["M9", 416.880, 240.225], ["M9", 411.280, 216.225], ["M9", 411.280, 220.225], ["M9", 411.280, 224.225], ["M9", 411.280, 228.225], ["M9", 411.280, 232.225], ["M9", 411.280, 236.225], ["M9", 411.280, 240.225], ["M9", 526.080, 216.225], ["M9", 526.080, 220.225], ["M9", 526.080, 224.225], ["M9", 526.080, 228.225], ["M9", 526.080, 232.225], ["M9", 526.080, 236.225], ["M9", 526.080, 240.225], ["M9", 520.480, 216.225], ["M9", 520.480, 220.225], ["M9", 520.480, 224.225], ["M9", 520.480, 228.225], ["M9", 520.480, 232.225], ["M9", 520.480, 236.225], ["M9", 520.480, 240.225], ["M9", 514.880, 216.225], ["M9", 514.880, 220.225], ["M9", 514.880, 224.225], ["M9", 514.880, 228.225], ["M9", 514.880, 232.225], ["M9", 514.880, 236.225], ["M9", 514.880, 240.225], ["M9", 506.480, 216.225], ["M9", 506.480, 220.225], ["M9", 506.480, 224.225], ["M9", 506.480, 228.225], ["M9", 506.480, 232.225], ["M9", 506.480, 236.225], ["M9", 506.480, 240.225], ["M9", 380.480, 266.225], ["M9", 380.480, 270.225], ["M9", 380.480, 274.225], ["M9", 380.480, 278.225], ["M9", 380.480, 282.225], ["M9", 380.480, 286.225], ["M9", 380.480, 290.225], ["M9", 372.080, 266.225], ["M9", 372.080, 270.225], ["M9", 372.080, 274.225], ["M9", 372.080, 278.225], ["M9", 372.080, 282.225], ["M9", 372.080, 286.225], ["M9", 372.080, 290.225], ["M9", 366.480, 266.225], ["M9", 366.480, 270.225], ["M9", 366.480, 274.225], ["M9", 366.480, 278.225], ["M9", 366.480, 282.225], ["M9", 366.480, 286.225], ["M9", 366.480, 290.225], ["M9", 360.880, 266.225], ["M9", 360.880, 270.225], ["M9", 360.880, 274.225], ["M9", 360.880, 278.225], ["M9", 360.880, 282.225], ["M9", 360.880, 286.225], ["M9", 360.880, 290.225], ["M9", 358.080, 266.225], ["M9", 358.080, 270.225], ["M9", 358.080, 274.225], ["M9", 358.080, 278.225], ["M9", 358.080, 282.225], ["M9", 358.080, 286.225], ["M9", 358.080, 290.225], ["M9", 475.680, 266.225], ["M9", 475.680, 270.225], ["M9", 475.680, 274.225], ["M9", 475.680, 278.225], ["M9", 475.680, 282.225], ["M9", 475.680, 286.225], ["M9", 475.680, 290.225], ["M9", 470.080, 266.225], ["M9", 470.080, 270.225], ["M9", 470.080, 274.225], ["M9", 470.080, 278.225], ["M9", 470.080, 282.225], ["M9", 470.080, 286.225], ["M9", 470.080, 290.225], ["M9", 461.680, 266.225], ["M9", 461.680, 270.225], ["M9", 461.680, 274.225], ["M9", 461.680, 278.225], ["M9", 461.680, 282.225], ["M9", 461.680, 286.225], ["M9", 461.680, 290.225], ["M9", 456.080, 266.225], ["M9", 456.080, 270.225], ["M9", 456.080, 274.225], ["M9", 456.080, 278.225], ["M9", 456.080, 282.225], ["M9", 456.080, 286.225], ["M9", 456.080, 290.225]]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's nine chains are stitched after placement and cut into pieces by the release 1.2 stage"

# ======================================================================
# Structure and crossings
# ======================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable registers use bits 7 to 0 and bit 16 only, and writes ignore the rest"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each passed through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xfer_req", "u_regs.core_ack"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_write", "u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.core_rdata"]
reason = "held words: the clk_reg side holds its access until the acknowledge falls, and core_rdata is loaded only on the edge at which the acknowledge rises and held until clk_reg has taken it and lowered its request"
