# ----------------------------------------------------------------------
# dcu_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/dcu_top.limits.toml"
design  = "design.json"

# The merged GDS holds eight partitions, and its rule deck runs for hours.
patience = 4

[files]
synth = "build/dcu_top/synth.v"
def   = "build/dcu_top/8_final.def"
gds   = "build/dcu_top/final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dcu_top.sdc"]
vars = { DCU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dcu_top.sdc"]
vars = { DCU_MODE = "shift" }

# ======================================================================
# Partition and memories
# ======================================================================

[[macro]]
name = "dcu_part"
lef  = "build/dcu_part/views/dcu_part.lef"
gds  = "build/dcu_part/final.gds"
lib  = { slow = "build/dcu_part/views/dcu_part_SS.lib", typical = "build/dcu_part/views/dcu_part_TT.lib", fast = "build/dcu_part/views/dcu_part_FF.lib" }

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
# scripts/ir_sources.py --in-place copies them here. Each partition draws
# the power of its own sign-off run on the peak workload at TT (layout 06),
# SRAMs included; bumps.py shares the sites out by this figure too.
[power]
mode = "func"
macro_mw.dcu_part = 32.48
sources.VDD_CL = [["M9", 94.880, 16.225], ["M9", 94.880, 20.225], ["M9", 94.880, 24.225], ["M9", 94.880, 28.225], ["M9", 94.880, 32.225], ["M9", 94.880, 36.225], ["M9", 94.880, 40.225], ["M9", 86.480, 16.225], ["M9", 86.480, 20.225], ["M9", 86.480, 24.225], ["M9", 86.480, 28.225], ["M9", 86.480, 32.225], ["M9", 86.480, 36.225], ["M9", 86.480, 40.225], ["M9", 80.880, 16.225], ["M9", 80.880, 20.225], ["M9", 80.880, 24.225], ["M9", 80.880, 28.225], ["M9", 80.880, 32.225], ["M9", 80.880, 36.225], ["M9", 80.880, 40.225], ["M9", 75.280, 16.225], ["M9", 75.280, 20.225], ["M9", 75.280, 24.225], ["M9", 75.280, 28.225], ["M9", 75.280, 32.225], ["M9", 75.280, 36.225], ["M9", 75.280, 40.225], ["M9", 190.080, 16.225], ["M9", 190.080, 20.225], ["M9", 190.080, 24.225], ["M9", 190.080, 28.225], ["M9", 190.080, 32.225], ["M9", 190.080, 36.225], ["M9", 190.080, 40.225], ["M9", 184.480, 16.225], ["M9", 184.480, 20.225], ["M9", 184.480, 24.225], ["M9", 184.480, 28.225], ["M9", 184.480, 32.225], ["M9", 184.480, 36.225], ["M9", 184.480, 40.225], ["M9", 176.080, 16.225], ["M9", 176.080, 20.225], ["M9", 176.080, 24.225], ["M9", 176.080, 28.225], ["M9", 176.080, 32.225], ["M9", 176.080, 36.225], ["M9", 176.080, 40.225], ["M9", 394.480, 16.225], ["M9", 394.480, 20.225], ["M9", 394.480, 24.225], ["M9", 394.480, 28.225], ["M9", 394.480, 32.225], ["M9", 394.480, 36.225], ["M9", 394.480, 40.225], ["M9", 388.880, 16.225], ["M9", 388.880, 20.225], ["M9", 388.880, 24.225], ["M9", 388.880, 28.225], ["M9", 388.880, 32.225], ["M9", 388.880, 36.225], ["M9", 388.880, 40.225], ["M9", 383.280, 16.225], ["M9", 383.280, 20.225], ["M9", 383.280, 24.225], ["M9", 383.280, 28.225], ["M9", 383.280, 32.225], ["M9", 383.280, 36.225], ["M9", 383.280, 40.225], ["M9", 377.680, 16.225], ["M9", 377.680, 20.225], ["M9", 377.680, 24.225], ["M9", 377.680, 28.225], ["M9", 377.680, 32.225], ["M9", 377.680, 36.225], ["M9", 377.680, 40.225], ["M9", 489.680, 16.225], ["M9", 489.680, 20.225], ["M9", 489.680, 24.225], ["M9", 489.680, 28.225], ["M9", 489.680, 32.225], ["M9", 489.680, 36.225], ["M9", 489.680, 40.225], ["M9", 484.080, 16.225], ["M9", 484.080, 20.225], ["M9", 484.080, 24.225], ["M9", 484.080, 28.225], ["M9", 484.080, 32.225], ["M9", 484.080, 36.225], ["M9", 484.080, 40.225], ["M9", 478.480, 16.225], ["M9", 478.480, 20.225], ["M9", 478.480, 24.225], ["M9", 478.480, 28.225], ["M9", 478.480, 32.225], ["M9", 478.480, 36.225], ["M9", 478.480, 40.225], ["M9", 472.880, 16.225], ["M9", 472.880, 20.225], ["M9", 472.880, 24.225], ["M9", 472.880, 28.225], ["M9", 472.880, 32.225], ["M9", 472.880, 36.225], ["M9", 472.880, 40.225], ["M9", 593.280, 16.225], ["M9", 593.280, 20.225], ["M9", 593.280, 24.225], ["M9", 593.280, 28.225], ["M9", 593.280, 32.225], ["M9", 593.280, 36.225], ["M9", 593.280, 40.225], ["M9", 587.680, 16.225], ["M9", 587.680, 20.225], ["M9", 587.680, 24.225], ["M9", 587.680, 28.225], ["M9", 587.680, 32.225], ["M9", 587.680, 36.225], ["M9", 587.680, 40.225], ["M9", 579.280, 16.225], ["M9", 579.280, 20.225], ["M9", 579.280, 24.225], ["M9", 579.280, 28.225], ["M9", 579.280, 32.225], ["M9", 579.280, 36.225], ["M9", 579.280, 40.225], ["M9", 573.680, 16.225], ["M9", 573.680, 20.225], ["M9", 573.680, 24.225], ["M9", 573.680, 28.225], ["M9", 573.680, 32.225], ["M9", 573.680, 36.225], ["M9", 573.680, 40.225], ["M9", 41.680, 66.225], ["M9", 41.680, 70.225], ["M9", 41.680, 74.225], ["M9", 41.680, 78.225], ["M9", 41.680, 82.225], ["M9", 41.680, 86.225], ["M9", 41.680, 90.225], ["M9", 36.080, 66.225], ["M9", 36.080, 70.225], ["M9", 36.080, 74.225], ["M9", 36.080, 78.225], ["M9", 36.080, 82.225], ["M9", 36.080, 86.225], ["M9", 36.080, 90.225], ["M9", 30.480, 66.225], ["M9", 30.480, 70.225], ["M9", 30.480, 74.225], ["M9", 30.480, 78.225], ["M9", 30.480, 82.225], ["M9", 30.480, 86.225], ["M9", 30.480, 90.225], ["M9", 24.880, 66.225], ["M9", 24.880, 70.225], ["M9", 24.880, 74.225], ["M9", 24.880, 78.225], ["M9", 24.880, 82.225], ["M9", 24.880, 86.225], ["M9", 24.880, 90.225], ["M9", 145.280, 66.225], ["M9", 145.280, 70.225], ["M9", 145.280, 74.225], ["M9", 145.280, 78.225], ["M9", 145.280, 82.225], ["M9", 145.280, 86.225], ["M9", 145.280, 90.225], ["M9", 139.680, 66.225], ["M9", 139.680, 70.225], ["M9", 139.680, 74.225], ["M9", 139.680, 78.225], ["M9", 139.680, 82.225], ["M9", 139.680, 86.225], ["M9", 139.680, 90.225], ["M9", 131.280, 66.225], ["M9", 131.280, 70.225], ["M9", 131.280, 74.225], ["M9", 131.280, 78.225], ["M9", 131.280, 82.225], ["M9", 131.280, 86.225], ["M9", 131.280, 90.225], ["M9", 125.680, 66.225], ["M9", 125.680, 70.225], ["M9", 125.680, 74.225], ["M9", 125.680, 78.225], ["M9", 125.680, 82.225], ["M9", 125.680, 86.225], ["M9", 125.680, 90.225], ["M9", 243.280, 66.225], ["M9", 243.280, 70.225], ["M9", 243.280, 74.225], ["M9", 243.280, 78.225], ["M9", 243.280, 82.225], ["M9", 243.280, 86.225], ["M9", 243.280, 90.225], ["M9", 234.880, 66.225], ["M9", 234.880, 70.225], ["M9", 234.880, 74.225], ["M9", 234.880, 78.225], ["M9", 234.880, 82.225], ["M9", 234.880, 86.225], ["M9", 234.880, 90.225], ["M9", 229.280, 66.225], ["M9", 229.280, 70.225], ["M9", 229.280, 74.225], ["M9", 229.280, 78.225], ["M9", 229.280, 82.225], ["M9", 229.280, 86.225], ["M9", 229.280, 90.225], ["M9", 344.080, 66.225], ["M9", 344.080, 70.225], ["M9", 344.080, 74.225], ["M9", 344.080, 78.225], ["M9", 344.080, 82.225], ["M9", 344.080, 86.225], ["M9", 344.080, 90.225], ["M9", 338.480, 66.225], ["M9", 338.480, 70.225], ["M9", 338.480, 74.225], ["M9", 338.480, 78.225], ["M9", 338.480, 82.225], ["M9", 338.480, 86.225], ["M9", 338.480, 90.225], ["M9", 332.880, 66.225], ["M9", 332.880, 70.225], ["M9", 332.880, 74.225], ["M9", 332.880, 78.225], ["M9", 332.880, 82.225], ["M9", 332.880, 86.225], ["M9", 332.880, 90.225], ["M9", 324.480, 66.225], ["M9", 324.480, 70.225], ["M9", 324.480, 74.225], ["M9", 324.480, 78.225], ["M9", 324.480, 82.225], ["M9", 324.480, 86.225], ["M9", 324.480, 90.225], ["M9", 444.880, 66.225], ["M9", 444.880, 70.225], ["M9", 444.880, 74.225], ["M9", 444.880, 78.225], ["M9", 444.880, 82.225], ["M9", 444.880, 86.225], ["M9", 444.880, 90.225], ["M9", 439.280, 66.225], ["M9", 439.280, 70.225], ["M9", 439.280, 74.225], ["M9", 439.280, 78.225], ["M9", 439.280, 82.225], ["M9", 439.280, 86.225], ["M9", 439.280, 90.225], ["M9", 433.680, 66.225], ["M9", 433.680, 70.225], ["M9", 433.680, 74.225], ["M9", 433.680, 78.225], ["M9", 433.680, 82.225], ["M9", 433.680, 86.225], ["M9", 433.680, 90.225], ["M9", 428.080, 66.225], ["M9", 428.080, 70.225], ["M9", 428.080, 74.225], ["M9", 428.080, 78.225], ["M9", 428.080, 82.225], ["M9", 428.080, 86.225], ["M9", 428.080, 90.225], ["M9", 422.480, 66.225], ["M9", 422.480, 70.225], ["M9", 422.480, 74.225], ["M9", 422.480, 78.225], ["M9", 422.480, 82.225], ["M9", 422.480, 86.225], ["M9", 422.480, 90.225], ["M9", 542.880, 66.225], ["M9", 542.880, 70.225], ["M9", 542.880, 74.225], ["M9", 542.880, 78.225], ["M9", 542.880, 82.225], ["M9", 542.880, 86.225], ["M9", 542.880, 90.225], ["M9", 534.480, 66.225], ["M9", 534.480, 70.225], ["M9", 534.480, 74.225], ["M9", 534.480, 78.225], ["M9", 534.480, 82.225], ["M9", 534.480, 86.225], ["M9", 534.480, 90.225], ["M9", 528.880, 66.225], ["M9", 528.880, 70.225], ["M9", 528.880, 74.225], ["M9", 528.880, 78.225], ["M9", 528.880, 82.225], ["M9", 528.880, 86.225], ["M9", 528.880, 90.225], ["M9", 523.280, 66.225], ["M9", 523.280, 70.225], ["M9", 523.280, 74.225], ["M9", 523.280, 78.225], ["M9", 523.280, 82.225], ["M9", 523.280, 86.225], ["M9", 523.280, 90.225], ["M9", 94.880, 116.225], ["M9", 94.880, 120.225], ["M9", 94.880, 124.225], ["M9", 94.880, 128.225], ["M9", 94.880, 132.225], ["M9", 94.880, 136.225], ["M9", 94.880, 140.225], ["M9", 86.480, 116.225], ["M9", 86.480, 120.225], ["M9", 86.480, 124.225], ["M9", 86.480, 128.225], ["M9", 86.480, 132.225], ["M9", 86.480, 136.225], ["M9", 86.480, 140.225], ["M9", 80.880, 116.225], ["M9", 80.880, 120.225], ["M9", 80.880, 124.225], ["M9", 80.880, 128.225], ["M9", 80.880, 132.225], ["M9", 80.880, 136.225], ["M9", 80.880, 140.225], ["M9", 75.280, 116.225], ["M9", 75.280, 120.225], ["M9", 75.280, 124.225], ["M9", 75.280, 128.225], ["M9", 75.280, 132.225], ["M9", 75.280, 136.225], ["M9", 75.280, 140.225], ["M9", 293.680, 116.225], ["M9", 293.680, 120.225], ["M9", 293.680, 124.225], ["M9", 293.680, 128.225], ["M9", 293.680, 132.225], ["M9", 293.680, 136.225], ["M9", 293.680, 140.225], ["M9", 288.080, 116.225], ["M9", 288.080, 120.225], ["M9", 288.080, 124.225], ["M9", 288.080, 128.225], ["M9", 288.080, 132.225], ["M9", 288.080, 136.225], ["M9", 288.080, 140.225], ["M9", 279.680, 116.225], ["M9", 279.680, 120.225], ["M9", 279.680, 124.225], ["M9", 279.680, 128.225], ["M9", 279.680, 132.225], ["M9", 279.680, 136.225], ["M9", 279.680, 140.225], ["M9", 274.080, 116.225], ["M9", 274.080, 120.225], ["M9", 274.080, 124.225], ["M9", 274.080, 128.225], ["M9", 274.080, 132.225], ["M9", 274.080, 136.225], ["M9", 274.080, 140.225], ["M9", 394.480, 116.225], ["M9", 394.480, 120.225], ["M9", 394.480, 124.225], ["M9", 394.480, 128.225], ["M9", 394.480, 132.225], ["M9", 394.480, 136.225], ["M9", 394.480, 140.225], ["M9", 388.880, 116.225], ["M9", 388.880, 120.225], ["M9", 388.880, 124.225], ["M9", 388.880, 128.225], ["M9", 388.880, 132.225], ["M9", 388.880, 136.225], ["M9", 388.880, 140.225], ["M9", 383.280, 116.225], ["M9", 383.280, 120.225], ["M9", 383.280, 124.225], ["M9", 383.280, 128.225], ["M9", 383.280, 132.225], ["M9", 383.280, 136.225], ["M9", 383.280, 140.225], ["M9", 377.680, 116.225], ["M9", 377.680, 120.225], ["M9", 377.680, 124.225], ["M9", 377.680, 128.225], ["M9", 377.680, 132.225], ["M9", 377.680, 136.225], ["M9", 377.680, 140.225], ["M9", 489.680, 116.225], ["M9", 489.680, 120.225], ["M9", 489.680, 124.225], ["M9", 489.680, 128.225], ["M9", 489.680, 132.225], ["M9", 489.680, 136.225], ["M9", 489.680, 140.225], ["M9", 484.080, 116.225], ["M9", 484.080, 120.225], ["M9", 484.080, 124.225], ["M9", 484.080, 128.225], ["M9", 484.080, 132.225], ["M9", 484.080, 136.225], ["M9", 484.080, 140.225], ["M9", 478.480, 116.225], ["M9", 478.480, 120.225], ["M9", 478.480, 124.225], ["M9", 478.480, 128.225], ["M9", 478.480, 132.225], ["M9", 478.480, 136.225], ["M9", 478.480, 140.225], ["M9", 472.880, 116.225], ["M9", 472.880, 120.225], ["M9", 472.880, 124.225], ["M9", 472.880, 128.225], ["M9", 472.880, 132.225], ["M9", 472.880, 136.225], ["M9", 472.880, 140.225], ["M9", 593.280, 116.225], ["M9", 593.280, 120.225], ["M9", 593.280, 124.225], ["M9", 593.280, 128.225], ["M9", 593.280, 132.225], ["M9", 593.280, 136.225], ["M9", 593.280, 140.225], ["M9", 587.680, 116.225], ["M9", 587.680, 120.225], ["M9", 587.680, 124.225], ["M9", 587.680, 128.225], ["M9", 587.680, 132.225], ["M9", 587.680, 136.225], ["M9", 587.680, 140.225], ["M9", 579.280, 116.225], ["M9", 579.280, 120.225], ["M9", 579.280, 124.225], ["M9", 579.280, 128.225], ["M9", 579.280, 132.225], ["M9", 579.280, 136.225], ["M9", 579.280, 140.225], ["M9", 573.680, 116.225], ["M9", 573.680, 120.225], ["M9", 573.680, 124.225], ["M9", 573.680, 128.225], ["M9", 573.680, 132.225], ["M9", 573.680, 136.225], ["M9", 573.680, 140.225], ["M9", 41.680, 166.225], ["M9", 41.680, 170.225], ["M9", 41.680, 174.225], ["M9", 41.680, 178.225], ["M9", 41.680, 182.225], ["M9", 41.680, 186.225], ["M9", 41.680, 190.225], ["M9", 36.080, 166.225], ["M9", 36.080, 170.225], ["M9", 36.080, 174.225], ["M9", 36.080, 178.225], ["M9", 36.080, 182.225], ["M9", 36.080, 186.225], ["M9", 36.080, 190.225], ["M9", 30.480, 166.225], ["M9", 30.480, 170.225], ["M9", 30.480, 174.225], ["M9", 30.480, 178.225], ["M9", 30.480, 182.225], ["M9", 30.480, 186.225], ["M9", 30.480, 190.225], ["M9", 24.880, 166.225], ["M9", 24.880, 170.225], ["M9", 24.880, 174.225], ["M9", 24.880, 178.225], ["M9", 24.880, 182.225], ["M9", 24.880, 186.225], ["M9", 24.880, 190.225], ["M9", 145.280, 166.225], ["M9", 145.280, 170.225], ["M9", 145.280, 174.225], ["M9", 145.280, 178.225], ["M9", 145.280, 182.225], ["M9", 145.280, 186.225], ["M9", 145.280, 190.225], ["M9", 139.680, 166.225], ["M9", 139.680, 170.225], ["M9", 139.680, 174.225], ["M9", 139.680, 178.225], ["M9", 139.680, 182.225], ["M9", 139.680, 186.225], ["M9", 139.680, 190.225], ["M9", 131.280, 166.225], ["M9", 131.280, 170.225], ["M9", 131.280, 174.225], ["M9", 131.280, 178.225], ["M9", 131.280, 182.225], ["M9", 131.280, 186.225], ["M9", 131.280, 190.225], ["M9", 125.680, 166.225], ["M9", 125.680, 170.225], ["M9", 125.680, 174.225], ["M9", 125.680, 178.225], ["M9", 125.680, 182.225], ["M9", 125.680, 186.225], ["M9", 125.680, 190.225], ["M9", 243.280, 166.225], ["M9", 243.280, 170.225], ["M9", 243.280, 174.225], ["M9", 243.280, 178.225], ["M9", 243.280, 182.225], ["M9", 243.280, 186.225], ["M9", 243.280, 190.225], ["M9", 234.880, 166.225], ["M9", 234.880, 170.225], ["M9", 234.880, 174.225], ["M9", 234.880, 178.225], ["M9", 234.880, 182.225], ["M9", 234.880, 186.225], ["M9", 234.880, 190.225], ["M9", 229.280, 166.225], ["M9", 229.280, 170.225], ["M9", 229.280, 174.225], ["M9", 229.280, 178.225], ["M9", 229.280, 182.225], ["M9", 229.280, 186.225], ["M9", 229.280, 190.225], ["M9", 344.080, 166.225], ["M9", 344.080, 170.225], ["M9", 344.080, 174.225], ["M9", 344.080, 178.225], ["M9", 344.080, 182.225], ["M9", 344.080, 186.225], ["M9", 344.080, 190.225], ["M9", 338.480, 166.225], ["M9", 338.480, 170.225], ["M9", 338.480, 174.225], ["M9", 338.480, 178.225], ["M9", 338.480, 182.225], ["M9", 338.480, 186.225], ["M9", 338.480, 190.225], ["M9", 332.880, 166.225], ["M9", 332.880, 170.225], ["M9", 332.880, 174.225], ["M9", 332.880, 178.225], ["M9", 332.880, 182.225], ["M9", 332.880, 186.225], ["M9", 332.880, 190.225], ["M9", 324.480, 166.225], ["M9", 324.480, 170.225], ["M9", 324.480, 174.225], ["M9", 324.480, 178.225], ["M9", 324.480, 182.225], ["M9", 324.480, 186.225], ["M9", 324.480, 190.225], ["M9", 444.880, 166.225], ["M9", 444.880, 170.225], ["M9", 444.880, 174.225], ["M9", 444.880, 178.225], ["M9", 444.880, 182.225], ["M9", 444.880, 186.225], ["M9", 444.880, 190.225], ["M9", 439.280, 166.225], ["M9", 439.280, 170.225], ["M9", 439.280, 174.225], ["M9", 439.280, 178.225], ["M9", 439.280, 182.225], ["M9", 439.280, 186.225], ["M9", 439.280, 190.225], ["M9", 433.680, 166.225], ["M9", 433.680, 170.225], ["M9", 433.680, 174.225], ["M9", 433.680, 178.225], ["M9", 433.680, 182.225], ["M9", 433.680, 186.225], ["M9", 433.680, 190.225], ["M9", 428.080, 166.225], ["M9", 428.080, 170.225], ["M9", 428.080, 174.225], ["M9", 428.080, 178.225], ["M9", 428.080, 182.225], ["M9", 428.080, 186.225], ["M9", 428.080, 190.225], ["M9", 422.480, 166.225], ["M9", 422.480, 170.225], ["M9", 422.480, 174.225], ["M9", 422.480, 178.225], ["M9", 422.480, 182.225], ["M9", 422.480, 186.225], ["M9", 422.480, 190.225], ["M9", 542.880, 166.225], ["M9", 542.880, 170.225], ["M9", 542.880, 174.225], ["M9", 542.880, 178.225], ["M9", 542.880, 182.225], ["M9", 542.880, 186.225], ["M9", 542.880, 190.225], ["M9", 534.480, 166.225], ["M9", 534.480, 170.225], ["M9", 534.480, 174.225], ["M9", 534.480, 178.225], ["M9", 534.480, 182.225], ["M9", 534.480, 186.225], ["M9", 534.480, 190.225], ["M9", 528.880, 166.225], ["M9", 528.880, 170.225], ["M9", 528.880, 174.225], ["M9", 528.880, 178.225], ["M9", 528.880, 182.225], ["M9", 528.880, 186.225], ["M9", 528.880, 190.225], ["M9", 523.280, 166.225], ["M9", 523.280, 170.225], ["M9", 523.280, 174.225], ["M9", 523.280, 178.225], ["M9", 523.280, 182.225], ["M9", 523.280, 186.225], ["M9", 523.280, 190.225], ["M9", 94.880, 216.225], ["M9", 94.880, 220.225], ["M9", 94.880, 224.225], ["M9", 94.880, 228.225], ["M9", 94.880, 232.225], ["M9", 94.880, 236.225], ["M9", 94.880, 240.225], ["M9", 86.480, 216.225], ["M9", 86.480, 220.225], ["M9", 86.480, 224.225], ["M9", 86.480, 228.225], ["M9", 86.480, 232.225], ["M9", 86.480, 236.225], ["M9", 86.480, 240.225], ["M9", 80.880, 216.225], ["M9", 80.880, 220.225], ["M9", 80.880, 224.225], ["M9", 80.880, 228.225], ["M9", 80.880, 232.225], ["M9", 80.880, 236.225], ["M9", 80.880, 240.225], ["M9", 75.280, 216.225], ["M9", 75.280, 220.225], ["M9", 75.280, 224.225], ["M9", 75.280, 228.225], ["M9", 75.280, 232.225], ["M9", 75.280, 236.225], ["M9", 75.280, 240.225], ["M9", 190.080, 216.225], ["M9", 190.080, 220.225], ["M9", 190.080, 224.225], ["M9", 190.080, 228.225], ["M9", 190.080, 232.225], ["M9", 190.080, 236.225], ["M9", 190.080, 240.225], ["M9", 184.480, 216.225], ["M9", 184.480, 220.225], ["M9", 184.480, 224.225], ["M9", 184.480, 228.225], ["M9", 184.480, 232.225], ["M9", 184.480, 236.225], ["M9", 184.480, 240.225], ["M9", 176.080, 216.225], ["M9", 176.080, 220.225], ["M9", 176.080, 224.225], ["M9", 176.080, 228.225], ["M9", 176.080, 232.225], ["M9", 176.080, 236.225], ["M9", 176.080, 240.225], ["M9", 293.680, 216.225], ["M9", 293.680, 220.225], ["M9", 293.680, 224.225], ["M9", 293.680, 228.225], ["M9", 293.680, 232.225], ["M9", 293.680, 236.225], ["M9", 293.680, 240.225], ["M9", 288.080, 216.225], ["M9", 288.080, 220.225], ["M9", 288.080, 224.225], ["M9", 288.080, 228.225], ["M9", 288.080, 232.225], ["M9", 288.080, 236.225], ["M9", 288.080, 240.225], ["M9", 279.680, 216.225], ["M9", 279.680, 220.225], ["M9", 279.680, 224.225], ["M9", 279.680, 228.225], ["M9", 279.680, 232.225], ["M9", 279.680, 236.225], ["M9", 279.680, 240.225], ["M9", 274.080, 216.225], ["M9", 274.080, 220.225], ["M9", 274.080, 224.225], ["M9", 274.080, 228.225], ["M9", 274.080, 232.225], ["M9", 274.080, 236.225], ["M9", 274.080, 240.225], ["M9", 394.480, 216.225], ["M9", 394.480, 220.225], ["M9", 394.480, 224.225], ["M9", 394.480, 228.225], ["M9", 394.480, 232.225], ["M9", 394.480, 236.225], ["M9", 394.480, 240.225], ["M9", 388.880, 216.225], ["M9", 388.880, 220.225], ["M9", 388.880, 224.225], ["M9", 388.880, 228.225], ["M9", 388.880, 232.225], ["M9", 388.880, 236.225], ["M9", 388.880, 240.225], ["M9", 383.280, 216.225], ["M9", 383.280, 220.225], ["M9", 383.280, 224.225], ["M9", 383.280, 228.225], ["M9", 383.280, 232.225], ["M9", 383.280, 236.225], ["M9", 383.280, 240.225], ["M9", 377.680, 216.225], ["M9", 377.680, 220.225], ["M9", 377.680, 224.225], ["M9", 377.680, 228.225], ["M9", 377.680, 232.225], ["M9", 377.680, 236.225], ["M9", 377.680, 240.225], ["M9", 489.680, 216.225], ["M9", 489.680, 220.225], ["M9", 489.680, 224.225], ["M9", 489.680, 228.225], ["M9", 489.680, 232.225], ["M9", 489.680, 236.225], ["M9", 489.680, 240.225], ["M9", 484.080, 216.225], ["M9", 484.080, 220.225], ["M9", 484.080, 224.225], ["M9", 484.080, 228.225], ["M9", 484.080, 232.225], ["M9", 484.080, 236.225], ["M9", 484.080, 240.225], ["M9", 478.480, 216.225], ["M9", 478.480, 220.225], ["M9", 478.480, 224.225], ["M9", 478.480, 228.225], ["M9", 478.480, 232.225], ["M9", 478.480, 236.225], ["M9", 478.480, 240.225], ["M9", 472.880, 216.225], ["M9", 472.880, 220.225], ["M9", 472.880, 224.225], ["M9", 472.880, 228.225], ["M9", 472.880, 232.225], ["M9", 472.880, 236.225], ["M9", 472.880, 240.225], ["M9", 593.280, 216.225], ["M9", 593.280, 220.225], ["M9", 593.280, 224.225], ["M9", 593.280, 228.225], ["M9", 593.280, 232.225], ["M9", 593.280, 236.225], ["M9", 593.280, 240.225], ["M9", 587.680, 216.225], ["M9", 587.680, 220.225], ["M9", 587.680, 224.225], ["M9", 587.680, 228.225], ["M9", 587.680, 232.225], ["M9", 587.680, 236.225], ["M9", 587.680, 240.225], ["M9", 579.280, 216.225], ["M9", 579.280, 220.225], ["M9", 579.280, 224.225], ["M9", 579.280, 228.225], ["M9", 579.280, 232.225], ["M9", 579.280, 236.225], ["M9", 579.280, 240.225], ["M9", 573.680, 216.225], ["M9", 573.680, 220.225], ["M9", 573.680, 224.225], ["M9", 573.680, 228.225], ["M9", 573.680, 232.225], ["M9", 573.680, 236.225], ["M9", 573.680, 240.225], ["M9", 145.280, 266.225], ["M9", 145.280, 270.225], ["M9", 145.280, 274.225], ["M9", 145.280, 278.225], ["M9", 145.280, 282.225], ["M9", 145.280, 286.225], ["M9", 145.280, 290.225], ["M9", 139.680, 266.225], ["M9", 139.680, 270.225], ["M9", 139.680, 274.225], ["M9", 139.680, 278.225], ["M9", 139.680, 282.225], ["M9", 139.680, 286.225], ["M9", 139.680, 290.225], ["M9", 131.280, 266.225], ["M9", 131.280, 270.225], ["M9", 131.280, 274.225], ["M9", 131.280, 278.225], ["M9", 131.280, 282.225], ["M9", 131.280, 286.225], ["M9", 131.280, 290.225], ["M9", 125.680, 266.225], ["M9", 125.680, 270.225], ["M9", 125.680, 274.225], ["M9", 125.680, 278.225], ["M9", 125.680, 282.225], ["M9", 125.680, 286.225], ["M9", 125.680, 290.225], ["M9", 243.280, 266.225], ["M9", 243.280, 270.225], ["M9", 243.280, 274.225], ["M9", 243.280, 278.225], ["M9", 243.280, 282.225], ["M9", 243.280, 286.225], ["M9", 243.280, 290.225], ["M9", 234.880, 266.225], ["M9", 234.880, 270.225], ["M9", 234.880, 274.225], ["M9", 234.880, 278.225], ["M9", 234.880, 282.225], ["M9", 234.880, 286.225], ["M9", 234.880, 290.225], ["M9", 229.280, 266.225], ["M9", 229.280, 270.225], ["M9", 229.280, 274.225], ["M9", 229.280, 278.225], ["M9", 229.280, 282.225], ["M9", 229.280, 286.225], ["M9", 229.280, 290.225]]
sources.VDD = [["M9", 38.880, 16.225], ["M9", 38.880, 20.225], ["M9", 38.880, 24.225], ["M9", 38.880, 28.225], ["M9", 38.880, 32.225], ["M9", 38.880, 36.225], ["M9", 38.880, 40.225], ["M9", 128.480, 16.225], ["M9", 128.480, 20.225], ["M9", 128.480, 24.225], ["M9", 128.480, 28.225], ["M9", 128.480, 32.225], ["M9", 128.480, 36.225], ["M9", 128.480, 40.225], ["M9", 285.280, 16.225], ["M9", 285.280, 20.225], ["M9", 285.280, 24.225], ["M9", 285.280, 28.225], ["M9", 285.280, 32.225], ["M9", 285.280, 36.225], ["M9", 285.280, 40.225], ["M9", 442.080, 16.225], ["M9", 442.080, 20.225], ["M9", 442.080, 24.225], ["M9", 442.080, 28.225], ["M9", 442.080, 32.225], ["M9", 442.080, 36.225], ["M9", 442.080, 40.225], ["M9", 531.680, 16.225], ["M9", 531.680, 20.225], ["M9", 531.680, 24.225], ["M9", 531.680, 28.225], ["M9", 531.680, 32.225], ["M9", 531.680, 36.225], ["M9", 531.680, 40.225], ["M9", 195.680, 116.225], ["M9", 195.680, 120.225], ["M9", 195.680, 124.225], ["M9", 195.680, 128.225], ["M9", 195.680, 132.225], ["M9", 195.680, 136.225], ["M9", 195.680, 140.225], ["M9", 173.280, 116.225], ["M9", 173.280, 120.225], ["M9", 173.280, 124.225], ["M9", 173.280, 128.225], ["M9", 173.280, 132.225], ["M9", 173.280, 136.225], ["M9", 173.280, 140.225], ["M9", 374.880, 166.225], ["M9", 374.880, 170.225], ["M9", 374.880, 174.225], ["M9", 374.880, 178.225], ["M9", 374.880, 182.225], ["M9", 374.880, 186.225], ["M9", 374.880, 190.225], ["M9", 576.480, 166.225], ["M9", 576.480, 170.225], ["M9", 576.480, 174.225], ["M9", 576.480, 178.225], ["M9", 576.480, 182.225], ["M9", 576.480, 186.225], ["M9", 576.480, 190.225], ["M9", 38.880, 266.225], ["M9", 38.880, 270.225], ["M9", 38.880, 274.225], ["M9", 38.880, 278.225], ["M9", 38.880, 282.225], ["M9", 38.880, 286.225], ["M9", 38.880, 290.225], ["M9", 195.680, 266.225], ["M9", 195.680, 270.225], ["M9", 195.680, 274.225], ["M9", 195.680, 278.225], ["M9", 195.680, 282.225], ["M9", 195.680, 286.225], ["M9", 195.680, 290.225], ["M9", 173.280, 266.225], ["M9", 173.280, 270.225], ["M9", 173.280, 274.225], ["M9", 173.280, 278.225], ["M9", 173.280, 282.225], ["M9", 173.280, 286.225], ["M9", 173.280, 290.225], ["M9", 330.080, 266.225], ["M9", 330.080, 270.225], ["M9", 330.080, 274.225], ["M9", 330.080, 278.225], ["M9", 330.080, 282.225], ["M9", 330.080, 286.225], ["M9", 330.080, 290.225], ["M9", 442.080, 266.225], ["M9", 442.080, 270.225], ["M9", 442.080, 274.225], ["M9", 442.080, 278.225], ["M9", 442.080, 282.225], ["M9", 442.080, 286.225], ["M9", 442.080, 290.225], ["M9", 531.680, 266.225], ["M9", 531.680, 270.225], ["M9", 531.680, 274.225], ["M9", 531.680, 278.225], ["M9", 531.680, 282.225], ["M9", 531.680, 286.225], ["M9", 531.680, 290.225]]
sources.VSS = [["M9", 246.080, 16.225], ["M9", 246.080, 20.225], ["M9", 246.080, 24.225], ["M9", 246.080, 28.225], ["M9", 246.080, 32.225], ["M9", 246.080, 36.225], ["M9", 246.080, 40.225], ["M9", 237.680, 16.225], ["M9", 237.680, 20.225], ["M9", 237.680, 24.225], ["M9", 237.680, 28.225], ["M9", 237.680, 32.225], ["M9", 237.680, 36.225], ["M9", 237.680, 40.225], ["M9", 232.080, 16.225], ["M9", 232.080, 20.225], ["M9", 232.080, 24.225], ["M9", 232.080, 28.225], ["M9", 232.080, 32.225], ["M9", 232.080, 36.225], ["M9", 232.080, 40.225], ["M9", 226.480, 16.225], ["M9", 226.480, 20.225], ["M9", 226.480, 24.225], ["M9", 226.480, 28.225], ["M9", 226.480, 32.225], ["M9", 226.480, 36.225], ["M9", 226.480, 40.225], ["M9", 223.680, 16.225], ["M9", 223.680, 20.225], ["M9", 223.680, 24.225], ["M9", 223.680, 28.225], ["M9", 223.680, 32.225], ["M9", 223.680, 36.225], ["M9", 223.680, 40.225], ["M9", 341.280, 16.225], ["M9", 341.280, 20.225], ["M9", 341.280, 24.225], ["M9", 341.280, 28.225], ["M9", 341.280, 32.225], ["M9", 341.280, 36.225], ["M9", 341.280, 40.225], ["M9", 335.680, 16.225], ["M9", 335.680, 20.225], ["M9", 335.680, 24.225], ["M9", 335.680, 28.225], ["M9", 335.680, 32.225], ["M9", 335.680, 36.225], ["M9", 335.680, 40.225], ["M9", 327.280, 16.225], ["M9", 327.280, 20.225], ["M9", 327.280, 24.225], ["M9", 327.280, 28.225], ["M9", 327.280, 32.225], ["M9", 327.280, 36.225], ["M9", 327.280, 40.225], ["M9", 321.680, 16.225], ["M9", 321.680, 20.225], ["M9", 321.680, 24.225], ["M9", 321.680, 28.225], ["M9", 321.680, 32.225], ["M9", 321.680, 36.225], ["M9", 321.680, 40.225], ["M9", 92.080, 66.225], ["M9", 92.080, 70.225], ["M9", 92.080, 74.225], ["M9", 92.080, 78.225], ["M9", 92.080, 82.225], ["M9", 92.080, 86.225], ["M9", 92.080, 90.225], ["M9", 89.280, 66.225], ["M9", 89.280, 70.225], ["M9", 89.280, 74.225], ["M9", 89.280, 78.225], ["M9", 89.280, 82.225], ["M9", 89.280, 86.225], ["M9", 89.280, 90.225], ["M9", 78.080, 66.225], ["M9", 78.080, 70.225], ["M9", 78.080, 74.225], ["M9", 78.080, 78.225], ["M9", 78.080, 82.225], ["M9", 78.080, 86.225], ["M9", 78.080, 90.225], ["M9", 72.480, 66.225], ["M9", 72.480, 70.225], ["M9", 72.480, 74.225], ["M9", 72.480, 78.225], ["M9", 72.480, 82.225], ["M9", 72.480, 86.225], ["M9", 72.480, 90.225], ["M9", 192.880, 66.225], ["M9", 192.880, 70.225], ["M9", 192.880, 74.225], ["M9", 192.880, 78.225], ["M9", 192.880, 82.225], ["M9", 192.880, 86.225], ["M9", 192.880, 90.225], ["M9", 187.280, 66.225], ["M9", 187.280, 70.225], ["M9", 187.280, 74.225], ["M9", 187.280, 78.225], ["M9", 187.280, 82.225], ["M9", 187.280, 86.225], ["M9", 187.280, 90.225], ["M9", 181.680, 66.225], ["M9", 181.680, 70.225], ["M9", 181.680, 74.225], ["M9", 181.680, 78.225], ["M9", 181.680, 82.225], ["M9", 181.680, 86.225], ["M9", 181.680, 90.225], ["M9", 178.880, 66.225], ["M9", 178.880, 70.225], ["M9", 178.880, 74.225], ["M9", 178.880, 78.225], ["M9", 178.880, 82.225], ["M9", 178.880, 86.225], ["M9", 178.880, 90.225], ["M9", 290.880, 66.225], ["M9", 290.880, 70.225], ["M9", 290.880, 74.225], ["M9", 290.880, 78.225], ["M9", 290.880, 82.225], ["M9", 290.880, 86.225], ["M9", 290.880, 90.225], ["M9", 282.480, 66.225], ["M9", 282.480, 70.225], ["M9", 282.480, 74.225], ["M9", 282.480, 78.225], ["M9", 282.480, 82.225], ["M9", 282.480, 86.225], ["M9", 282.480, 90.225], ["M9", 276.880, 66.225], ["M9", 276.880, 70.225], ["M9", 276.880, 74.225], ["M9", 276.880, 78.225], ["M9", 276.880, 82.225], ["M9", 276.880, 86.225], ["M9", 276.880, 90.225], ["M9", 271.280, 66.225], ["M9", 271.280, 70.225], ["M9", 271.280, 74.225], ["M9", 271.280, 78.225], ["M9", 271.280, 82.225], ["M9", 271.280, 86.225], ["M9", 271.280, 90.225], ["M9", 391.680, 66.225], ["M9", 391.680, 70.225], ["M9", 391.680, 74.225], ["M9", 391.680, 78.225], ["M9", 391.680, 82.225], ["M9", 391.680, 86.225], ["M9", 391.680, 90.225], ["M9", 386.080, 66.225], ["M9", 386.080, 70.225], ["M9", 386.080, 74.225], ["M9", 386.080, 78.225], ["M9", 386.080, 82.225], ["M9", 386.080, 86.225], ["M9", 386.080, 90.225], ["M9", 380.480, 66.225], ["M9", 380.480, 70.225], ["M9", 380.480, 74.225], ["M9", 380.480, 78.225], ["M9", 380.480, 82.225], ["M9", 380.480, 86.225], ["M9", 380.480, 90.225], ["M9", 372.080, 66.225], ["M9", 372.080, 70.225], ["M9", 372.080, 74.225], ["M9", 372.080, 78.225], ["M9", 372.080, 82.225], ["M9", 372.080, 86.225], ["M9", 372.080, 90.225], ["M9", 495.280, 66.225], ["M9", 495.280, 70.225], ["M9", 495.280, 74.225], ["M9", 495.280, 78.225], ["M9", 495.280, 82.225], ["M9", 495.280, 86.225], ["M9", 495.280, 90.225], ["M9", 492.480, 66.225], ["M9", 492.480, 70.225], ["M9", 492.480, 74.225], ["M9", 492.480, 78.225], ["M9", 492.480, 82.225], ["M9", 492.480, 86.225], ["M9", 492.480, 90.225], ["M9", 481.280, 66.225], ["M9", 481.280, 70.225], ["M9", 481.280, 74.225], ["M9", 481.280, 78.225], ["M9", 481.280, 82.225], ["M9", 481.280, 86.225], ["M9", 481.280, 90.225], ["M9", 475.680, 66.225], ["M9", 475.680, 70.225], ["M9", 475.680, 74.225], ["M9", 475.680, 78.225], ["M9", 475.680, 82.225], ["M9", 475.680, 86.225], ["M9", 475.680, 90.225], ["M9", 596.080, 66.225], ["M9", 596.080, 70.225], ["M9", 596.080, 74.225], ["M9", 596.080, 78.225], ["M9", 596.080, 82.225], ["M9", 596.080, 86.225], ["M9", 596.080, 90.225], ["M9", 590.480, 66.225], ["M9", 590.480, 70.225], ["M9", 590.480, 74.225], ["M9", 590.480, 78.225], ["M9", 590.480, 82.225], ["M9", 590.480, 86.225], ["M9", 590.480, 90.225], ["M9", 584.880, 66.225], ["M9", 584.880, 70.225], ["M9", 584.880, 74.225], ["M9", 584.880, 78.225], ["M9", 584.880, 82.225], ["M9", 584.880, 86.225], ["M9", 584.880, 90.225], ["M9", 582.080, 66.225], ["M9", 582.080, 70.225], ["M9", 582.080, 74.225], ["M9", 582.080, 78.225], ["M9", 582.080, 82.225], ["M9", 582.080, 86.225], ["M9", 582.080, 90.225], ["M9", 44.480, 116.225], ["M9", 44.480, 120.225], ["M9", 44.480, 124.225], ["M9", 44.480, 128.225], ["M9", 44.480, 132.225], ["M9", 44.480, 136.225], ["M9", 44.480, 140.225], ["M9", 33.280, 116.225], ["M9", 33.280, 120.225], ["M9", 33.280, 124.225], ["M9", 33.280, 128.225], ["M9", 33.280, 132.225], ["M9", 33.280, 136.225], ["M9", 33.280, 140.225], ["M9", 27.680, 116.225], ["M9", 27.680, 120.225], ["M9", 27.680, 124.225], ["M9", 27.680, 128.225], ["M9", 27.680, 132.225], ["M9", 27.680, 136.225], ["M9", 27.680, 140.225], ["M9", 22.080, 116.225], ["M9", 22.080, 120.225], ["M9", 22.080, 124.225], ["M9", 22.080, 128.225], ["M9", 22.080, 132.225], ["M9", 22.080, 136.225], ["M9", 22.080, 140.225], ["M9", 142.480, 116.225], ["M9", 142.480, 120.225], ["M9", 142.480, 124.225], ["M9", 142.480, 128.225], ["M9", 142.480, 132.225], ["M9", 142.480, 136.225], ["M9", 142.480, 140.225], ["M9", 136.880, 116.225], ["M9", 136.880, 120.225], ["M9", 136.880, 124.225], ["M9", 136.880, 128.225], ["M9", 136.880, 132.225], ["M9", 136.880, 136.225], ["M9", 136.880, 140.225], ["M9", 134.080, 116.225], ["M9", 134.080, 120.225], ["M9", 134.080, 124.225], ["M9", 134.080, 128.225], ["M9", 134.080, 132.225], ["M9", 134.080, 136.225], ["M9", 134.080, 140.225], ["M9", 122.880, 116.225], ["M9", 122.880, 120.225], ["M9", 122.880, 124.225], ["M9", 122.880, 128.225], ["M9", 122.880, 132.225], ["M9", 122.880, 136.225], ["M9", 122.880, 140.225], ["M9", 246.080, 116.225], ["M9", 246.080, 120.225], ["M9", 246.080, 124.225], ["M9", 246.080, 128.225], ["M9", 246.080, 132.225], ["M9", 246.080, 136.225], ["M9", 246.080, 140.225], ["M9", 237.680, 116.225], ["M9", 237.680, 120.225], ["M9", 237.680, 124.225], ["M9", 237.680, 128.225], ["M9", 237.680, 132.225], ["M9", 237.680, 136.225], ["M9", 237.680, 140.225], ["M9", 232.080, 116.225], ["M9", 232.080, 120.225], ["M9", 232.080, 124.225], ["M9", 232.080, 128.225], ["M9", 232.080, 132.225], ["M9", 232.080, 136.225], ["M9", 232.080, 140.225], ["M9", 226.480, 116.225], ["M9", 226.480, 120.225], ["M9", 226.480, 124.225], ["M9", 226.480, 128.225], ["M9", 226.480, 132.225], ["M9", 226.480, 136.225], ["M9", 226.480, 140.225], ["M9", 223.680, 116.225], ["M9", 223.680, 120.225], ["M9", 223.680, 124.225], ["M9", 223.680, 128.225], ["M9", 223.680, 132.225], ["M9", 223.680, 136.225], ["M9", 223.680, 140.225], ["M9", 341.280, 116.225], ["M9", 341.280, 120.225], ["M9", 341.280, 124.225], ["M9", 341.280, 128.225], ["M9", 341.280, 132.225], ["M9", 341.280, 136.225], ["M9", 341.280, 140.225], ["M9", 335.680, 116.225], ["M9", 335.680, 120.225], ["M9", 335.680, 124.225], ["M9", 335.680, 128.225], ["M9", 335.680, 132.225], ["M9", 335.680, 136.225], ["M9", 335.680, 140.225], ["M9", 327.280, 116.225], ["M9", 327.280, 120.225], ["M9", 327.280, 124.225], ["M9", 327.280, 128.225], ["M9", 327.280, 132.225], ["M9", 327.280, 136.225], ["M9", 327.280, 140.225], ["M9", 321.680, 116.225], ["M9", 321.680, 120.225], ["M9", 321.680, 124.225], ["M9", 321.680, 128.225], ["M9", 321.680, 132.225], ["M9", 321.680, 136.225], ["M9", 321.680, 140.225], ["M9", 436.480, 116.225], ["M9", 436.480, 120.225], ["M9", 436.480, 124.225], ["M9", 436.480, 128.225], ["M9", 436.480, 132.225], ["M9", 436.480, 136.225], ["M9", 436.480, 140.225], ["M9", 430.880, 116.225], ["M9", 430.880, 120.225], ["M9", 430.880, 124.225], ["M9", 430.880, 128.225], ["M9", 430.880, 132.225], ["M9", 430.880, 136.225], ["M9", 430.880, 140.225], ["M9", 425.280, 116.225], ["M9", 425.280, 120.225], ["M9", 425.280, 124.225], ["M9", 425.280, 128.225], ["M9", 425.280, 132.225], ["M9", 425.280, 136.225], ["M9", 425.280, 140.225], ["M9", 545.680, 116.225], ["M9", 545.680, 120.225], ["M9", 545.680, 124.225], ["M9", 545.680, 128.225], ["M9", 545.680, 132.225], ["M9", 545.680, 136.225], ["M9", 545.680, 140.225], ["M9", 540.080, 116.225], ["M9", 540.080, 120.225], ["M9", 540.080, 124.225], ["M9", 540.080, 128.225], ["M9", 540.080, 132.225], ["M9", 540.080, 136.225], ["M9", 540.080, 140.225], ["M9", 537.280, 116.225], ["M9", 537.280, 120.225], ["M9", 537.280, 124.225], ["M9", 537.280, 128.225], ["M9", 537.280, 132.225], ["M9", 537.280, 136.225], ["M9", 537.280, 140.225], ["M9", 526.080, 116.225], ["M9", 526.080, 120.225], ["M9", 526.080, 124.225], ["M9", 526.080, 128.225], ["M9", 526.080, 132.225], ["M9", 526.080, 136.225], ["M9", 526.080, 140.225], ["M9", 92.080, 166.225], ["M9", 92.080, 170.225], ["M9", 92.080, 174.225], ["M9", 92.080, 178.225], ["M9", 92.080, 182.225], ["M9", 92.080, 186.225], ["M9", 92.080, 190.225], ["M9", 89.280, 166.225], ["M9", 89.280, 170.225], ["M9", 89.280, 174.225], ["M9", 89.280, 178.225], ["M9", 89.280, 182.225], ["M9", 89.280, 186.225], ["M9", 89.280, 190.225], ["M9", 78.080, 166.225], ["M9", 78.080, 170.225], ["M9", 78.080, 174.225], ["M9", 78.080, 178.225], ["M9", 78.080, 182.225], ["M9", 78.080, 186.225], ["M9", 78.080, 190.225], ["M9", 72.480, 166.225], ["M9", 72.480, 170.225], ["M9", 72.480, 174.225], ["M9", 72.480, 178.225], ["M9", 72.480, 182.225], ["M9", 72.480, 186.225], ["M9", 72.480, 190.225], ["M9", 192.880, 166.225], ["M9", 192.880, 170.225], ["M9", 192.880, 174.225], ["M9", 192.880, 178.225], ["M9", 192.880, 182.225], ["M9", 192.880, 186.225], ["M9", 192.880, 190.225], ["M9", 187.280, 166.225], ["M9", 187.280, 170.225], ["M9", 187.280, 174.225], ["M9", 187.280, 178.225], ["M9", 187.280, 182.225], ["M9", 187.280, 186.225], ["M9", 187.280, 190.225], ["M9", 181.680, 166.225], ["M9", 181.680, 170.225], ["M9", 181.680, 174.225], ["M9", 181.680, 178.225], ["M9", 181.680, 182.225], ["M9", 181.680, 186.225], ["M9", 181.680, 190.225], ["M9", 178.880, 166.225], ["M9", 178.880, 170.225], ["M9", 178.880, 174.225], ["M9", 178.880, 178.225], ["M9", 178.880, 182.225], ["M9", 178.880, 186.225], ["M9", 178.880, 190.225], ["M9", 290.880, 166.225], ["M9", 290.880, 170.225], ["M9", 290.880, 174.225], ["M9", 290.880, 178.225], ["M9", 290.880, 182.225], ["M9", 290.880, 186.225], ["M9", 290.880, 190.225], ["M9", 282.480, 166.225], ["M9", 282.480, 170.225], ["M9", 282.480, 174.225], ["M9", 282.480, 178.225], ["M9", 282.480, 182.225], ["M9", 282.480, 186.225], ["M9", 282.480, 190.225], ["M9", 276.880, 166.225], ["M9", 276.880, 170.225], ["M9", 276.880, 174.225], ["M9", 276.880, 178.225], ["M9", 276.880, 182.225], ["M9", 276.880, 186.225], ["M9", 276.880, 190.225], ["M9", 271.280, 166.225], ["M9", 271.280, 170.225], ["M9", 271.280, 174.225], ["M9", 271.280, 178.225], ["M9", 271.280, 182.225], ["M9", 271.280, 186.225], ["M9", 271.280, 190.225], ["M9", 495.280, 166.225], ["M9", 495.280, 170.225], ["M9", 495.280, 174.225], ["M9", 495.280, 178.225], ["M9", 495.280, 182.225], ["M9", 495.280, 186.225], ["M9", 495.280, 190.225], ["M9", 492.480, 166.225], ["M9", 492.480, 170.225], ["M9", 492.480, 174.225], ["M9", 492.480, 178.225], ["M9", 492.480, 182.225], ["M9", 492.480, 186.225], ["M9", 492.480, 190.225], ["M9", 481.280, 166.225], ["M9", 481.280, 170.225], ["M9", 481.280, 174.225], ["M9", 481.280, 178.225], ["M9", 481.280, 182.225], ["M9", 481.280, 186.225], ["M9", 481.280, 190.225], ["M9", 475.680, 166.225], ["M9", 475.680, 170.225], ["M9", 475.680, 174.225], ["M9", 475.680, 178.225], ["M9", 475.680, 182.225], ["M9", 475.680, 186.225], ["M9", 475.680, 190.225], ["M9", 44.480, 216.225], ["M9", 44.480, 220.225], ["M9", 44.480, 224.225], ["M9", 44.480, 228.225], ["M9", 44.480, 232.225], ["M9", 44.480, 236.225], ["M9", 44.480, 240.225], ["M9", 33.280, 216.225], ["M9", 33.280, 220.225], ["M9", 33.280, 224.225], ["M9", 33.280, 228.225], ["M9", 33.280, 232.225], ["M9", 33.280, 236.225], ["M9", 33.280, 240.225], ["M9", 27.680, 216.225], ["M9", 27.680, 220.225], ["M9", 27.680, 224.225], ["M9", 27.680, 228.225], ["M9", 27.680, 232.225], ["M9", 27.680, 236.225], ["M9", 27.680, 240.225], ["M9", 22.080, 216.225], ["M9", 22.080, 220.225], ["M9", 22.080, 224.225], ["M9", 22.080, 228.225], ["M9", 22.080, 232.225], ["M9", 22.080, 236.225], ["M9", 22.080, 240.225], ["M9", 142.480, 216.225], ["M9", 142.480, 220.225], ["M9", 142.480, 224.225], ["M9", 142.480, 228.225], ["M9", 142.480, 232.225], ["M9", 142.480, 236.225], ["M9", 142.480, 240.225], ["M9", 136.880, 216.225], ["M9", 136.880, 220.225], ["M9", 136.880, 224.225], ["M9", 136.880, 228.225], ["M9", 136.880, 232.225], ["M9", 136.880, 236.225], ["M9", 136.880, 240.225], ["M9", 134.080, 216.225], ["M9", 134.080, 220.225], ["M9", 134.080, 224.225], ["M9", 134.080, 228.225], ["M9", 134.080, 232.225], ["M9", 134.080, 236.225], ["M9", 134.080, 240.225], ["M9", 122.880, 216.225], ["M9", 122.880, 220.225], ["M9", 122.880, 224.225], ["M9", 122.880, 228.225], ["M9", 122.880, 232.225], ["M9", 122.880, 236.225], ["M9", 122.880, 240.225], ["M9", 246.080, 216.225], ["M9", 246.080, 220.225], ["M9", 246.080, 224.225], ["M9", 246.080, 228.225], ["M9", 246.080, 232.225], ["M9", 246.080, 236.225], ["M9", 246.080, 240.225], ["M9", 237.680, 216.225], ["M9", 237.680, 220.225], ["M9", 237.680, 224.225], ["M9", 237.680, 228.225], ["M9", 237.680, 232.225], ["M9", 237.680, 236.225], ["M9", 237.680, 240.225], ["M9", 232.080, 216.225], ["M9", 232.080, 220.225], ["M9", 232.080, 224.225], ["M9", 232.080, 228.225], ["M9", 232.080, 232.225], ["M9", 232.080, 236.225], ["M9", 232.080, 240.225], ["M9", 226.480, 216.225], ["M9", 226.480, 220.225], ["M9", 226.480, 224.225], ["M9", 226.480, 228.225], ["M9", 226.480, 232.225], ["M9", 226.480, 236.225], ["M9", 226.480, 240.225], ["M9", 223.680, 216.225], ["M9", 223.680, 220.225], ["M9", 223.680, 224.225], ["M9", 223.680, 228.225], ["M9", 223.680, 232.225], ["M9", 223.680, 236.225], ["M9", 223.680, 240.225], ["M9", 341.280, 216.225], ["M9", 341.280, 220.225], ["M9", 341.280, 224.225], ["M9", 341.280, 228.225], ["M9", 341.280, 232.225], ["M9", 341.280, 236.225], ["M9", 341.280, 240.225], ["M9", 335.680, 216.225], ["M9", 335.680, 220.225], ["M9", 335.680, 224.225], ["M9", 335.680, 228.225], ["M9", 335.680, 232.225], ["M9", 335.680, 236.225], ["M9", 335.680, 240.225], ["M9", 327.280, 216.225], ["M9", 327.280, 220.225], ["M9", 327.280, 224.225], ["M9", 327.280, 228.225], ["M9", 327.280, 232.225], ["M9", 327.280, 236.225], ["M9", 327.280, 240.225], ["M9", 321.680, 216.225], ["M9", 321.680, 220.225], ["M9", 321.680, 224.225], ["M9", 321.680, 228.225], ["M9", 321.680, 232.225], ["M9", 321.680, 236.225], ["M9", 321.680, 240.225], ["M9", 436.480, 216.225], ["M9", 436.480, 220.225], ["M9", 436.480, 224.225], ["M9", 436.480, 228.225], ["M9", 436.480, 232.225], ["M9", 436.480, 236.225], ["M9", 436.480, 240.225], ["M9", 430.880, 216.225], ["M9", 430.880, 220.225], ["M9", 430.880, 224.225], ["M9", 430.880, 228.225], ["M9", 430.880, 232.225], ["M9", 430.880, 236.225], ["M9", 430.880, 240.225], ["M9", 425.280, 216.225], ["M9", 425.280, 220.225], ["M9", 425.280, 224.225], ["M9", 425.280, 228.225], ["M9", 425.280, 232.225], ["M9", 425.280, 236.225], ["M9", 425.280, 240.225], ["M9", 545.680, 216.225], ["M9", 545.680, 220.225], ["M9", 545.680, 224.225], ["M9", 545.680, 228.225], ["M9", 545.680, 232.225], ["M9", 545.680, 236.225], ["M9", 545.680, 240.225], ["M9", 540.080, 216.225], ["M9", 540.080, 220.225], ["M9", 540.080, 224.225], ["M9", 540.080, 228.225], ["M9", 540.080, 232.225], ["M9", 540.080, 236.225], ["M9", 540.080, 240.225], ["M9", 537.280, 216.225], ["M9", 537.280, 220.225], ["M9", 537.280, 224.225], ["M9", 537.280, 228.225], ["M9", 537.280, 232.225], ["M9", 537.280, 236.225], ["M9", 537.280, 240.225], ["M9", 526.080, 216.225], ["M9", 526.080, 220.225], ["M9", 526.080, 224.225], ["M9", 526.080, 228.225], ["M9", 526.080, 232.225], ["M9", 526.080, 236.225], ["M9", 526.080, 240.225], ["M9", 92.080, 266.225], ["M9", 92.080, 270.225], ["M9", 92.080, 274.225], ["M9", 92.080, 278.225], ["M9", 92.080, 282.225], ["M9", 92.080, 286.225], ["M9", 92.080, 290.225], ["M9", 89.280, 266.225], ["M9", 89.280, 270.225], ["M9", 89.280, 274.225], ["M9", 89.280, 278.225], ["M9", 89.280, 282.225], ["M9", 89.280, 286.225], ["M9", 89.280, 290.225], ["M9", 78.080, 266.225], ["M9", 78.080, 270.225], ["M9", 78.080, 274.225], ["M9", 78.080, 278.225], ["M9", 78.080, 282.225], ["M9", 78.080, 286.225], ["M9", 78.080, 290.225], ["M9", 72.480, 266.225], ["M9", 72.480, 270.225], ["M9", 72.480, 274.225], ["M9", 72.480, 278.225], ["M9", 72.480, 282.225], ["M9", 72.480, 286.225], ["M9", 72.480, 290.225], ["M9", 290.880, 266.225], ["M9", 290.880, 270.225], ["M9", 290.880, 274.225], ["M9", 290.880, 278.225], ["M9", 290.880, 282.225], ["M9", 290.880, 286.225], ["M9", 290.880, 290.225], ["M9", 282.480, 266.225], ["M9", 282.480, 270.225], ["M9", 282.480, 274.225], ["M9", 282.480, 278.225], ["M9", 282.480, 282.225], ["M9", 282.480, 286.225], ["M9", 282.480, 290.225], ["M9", 276.880, 266.225], ["M9", 276.880, 270.225], ["M9", 276.880, 274.225], ["M9", 276.880, 278.225], ["M9", 276.880, 282.225], ["M9", 276.880, 286.225], ["M9", 276.880, 290.225], ["M9", 271.280, 266.225], ["M9", 271.280, 270.225], ["M9", 271.280, 274.225], ["M9", 271.280, 278.225], ["M9", 271.280, 282.225], ["M9", 271.280, 286.225], ["M9", 271.280, 290.225], ["M9", 391.680, 266.225], ["M9", 391.680, 270.225], ["M9", 391.680, 274.225], ["M9", 391.680, 278.225], ["M9", 391.680, 282.225], ["M9", 391.680, 286.225], ["M9", 391.680, 290.225], ["M9", 386.080, 266.225], ["M9", 386.080, 270.225], ["M9", 386.080, 274.225], ["M9", 386.080, 278.225], ["M9", 386.080, 282.225], ["M9", 386.080, 286.225], ["M9", 386.080, 290.225], ["M9", 380.480, 266.225], ["M9", 380.480, 270.225], ["M9", 380.480, 274.225], ["M9", 380.480, 278.225], ["M9", 380.480, 282.225], ["M9", 380.480, 286.225], ["M9", 380.480, 290.225], ["M9", 372.080, 266.225], ["M9", 372.080, 270.225], ["M9", 372.080, 274.225], ["M9", 372.080, 278.225], ["M9", 372.080, 282.225], ["M9", 372.080, 286.225], ["M9", 372.080, 290.225], ["M9", 495.280, 266.225], ["M9", 495.280, 270.225], ["M9", 495.280, 274.225], ["M9", 495.280, 278.225], ["M9", 495.280, 282.225], ["M9", 495.280, 286.225], ["M9", 495.280, 290.225], ["M9", 492.480, 266.225], ["M9", 492.480, 270.225], ["M9", 492.480, 274.225], ["M9", 492.480, 278.225], ["M9", 492.480, 282.225], ["M9", 492.480, 286.225], ["M9", 492.480, 290.225], ["M9", 481.280, 266.225], ["M9", 481.280, 270.225], ["M9", 481.280, 274.225], ["M9", 481.280, 278.225], ["M9", 481.280, 282.225], ["M9", 481.280, 286.225], ["M9", 481.280, 290.225], ["M9", 475.680, 266.225], ["M9", 475.680, 270.225], ["M9", 475.680, 274.225], ["M9", 475.680, 278.225], ["M9", 475.680, 282.225], ["M9", 475.680, 286.225], ["M9", 475.680, 290.225], ["M9", 596.080, 266.225], ["M9", 596.080, 270.225], ["M9", 596.080, 274.225], ["M9", 596.080, 278.225], ["M9", 596.080, 282.225], ["M9", 596.080, 286.225], ["M9", 596.080, 290.225], ["M9", 590.480, 266.225], ["M9", 590.480, 270.225], ["M9", 590.480, 274.225], ["M9", 590.480, 278.225], ["M9", 590.480, 282.225], ["M9", 590.480, 286.225], ["M9", 590.480, 290.225], ["M9", 584.880, 266.225], ["M9", 584.880, 270.225], ["M9", 584.880, 274.225], ["M9", 584.880, 278.225], ["M9", 584.880, 282.225], ["M9", 584.880, 286.225], ["M9", 584.880, 290.225], ["M9", 582.080, 266.225], ["M9", 582.080, 270.225], ["M9", 582.080, 274.225], ["M9", 582.080, 278.225], ["M9", 582.080, 282.225], ["M9", 582.080, 286.225], ["M9", 582.080, 290.225]]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's three chains are stitched after placement"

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
reason = "held words, read only while the synchronized request or acknowledge shows them stable"
