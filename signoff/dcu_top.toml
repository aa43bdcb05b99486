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
sources.VDD_CL = [["M9", 139.680, 11.905], ["M9", 139.680, 15.905], ["M9", 139.680, 19.905], ["M9", 139.680, 23.905], ["M9", 139.680, 27.905], ["M9", 139.680, 31.905], ["M9", 139.680, 35.905], ["M9", 131.280, 11.905], ["M9", 131.280, 15.905], ["M9", 131.280, 19.905], ["M9", 131.280, 23.905], ["M9", 131.280, 27.905], ["M9", 131.280, 31.905], ["M9", 131.280, 35.905], ["M9", 125.680, 11.905], ["M9", 125.680, 15.905], ["M9", 125.680, 19.905], ["M9", 125.680, 23.905], ["M9", 125.680, 27.905], ["M9", 125.680, 31.905], ["M9", 125.680, 35.905], ["M9", 120.080, 11.905], ["M9", 120.080, 15.905], ["M9", 120.080, 19.905], ["M9", 120.080, 23.905], ["M9", 120.080, 27.905], ["M9", 120.080, 31.905], ["M9", 120.080, 35.905], ["M9", 234.880, 11.905], ["M9", 234.880, 15.905], ["M9", 234.880, 19.905], ["M9", 234.880, 23.905], ["M9", 234.880, 27.905], ["M9", 234.880, 31.905], ["M9", 234.880, 35.905], ["M9", 229.280, 11.905], ["M9", 229.280, 15.905], ["M9", 229.280, 19.905], ["M9", 229.280, 23.905], ["M9", 229.280, 27.905], ["M9", 229.280, 31.905], ["M9", 229.280, 35.905], ["M9", 220.880, 11.905], ["M9", 220.880, 15.905], ["M9", 220.880, 19.905], ["M9", 220.880, 23.905], ["M9", 220.880, 27.905], ["M9", 220.880, 31.905], ["M9", 220.880, 35.905], ["M9", 338.480, 11.905], ["M9", 338.480, 15.905], ["M9", 338.480, 19.905], ["M9", 338.480, 23.905], ["M9", 338.480, 27.905], ["M9", 338.480, 31.905], ["M9", 338.480, 35.905], ["M9", 332.880, 11.905], ["M9", 332.880, 15.905], ["M9", 332.880, 19.905], ["M9", 332.880, 23.905], ["M9", 332.880, 27.905], ["M9", 332.880, 31.905], ["M9", 332.880, 35.905], ["M9", 324.480, 11.905], ["M9", 324.480, 15.905], ["M9", 324.480, 19.905], ["M9", 324.480, 23.905], ["M9", 324.480, 27.905], ["M9", 324.480, 31.905], ["M9", 324.480, 35.905], ["M9", 318.880, 11.905], ["M9", 318.880, 15.905], ["M9", 318.880, 19.905], ["M9", 318.880, 23.905], ["M9", 318.880, 27.905], ["M9", 318.880, 31.905], ["M9", 318.880, 35.905], ["M9", 86.480, 61.905], ["M9", 86.480, 65.905], ["M9", 86.480, 69.905], ["M9", 86.480, 73.905], ["M9", 86.480, 77.905], ["M9", 86.480, 81.905], ["M9", 86.480, 85.905], ["M9", 80.880, 61.905], ["M9", 80.880, 65.905], ["M9", 80.880, 69.905], ["M9", 80.880, 73.905], ["M9", 80.880, 77.905], ["M9", 80.880, 81.905], ["M9", 80.880, 85.905], ["M9", 75.280, 61.905], ["M9", 75.280, 65.905], ["M9", 75.280, 69.905], ["M9", 75.280, 73.905], ["M9", 75.280, 77.905], ["M9", 75.280, 81.905], ["M9", 75.280, 85.905], ["M9", 69.680, 61.905], ["M9", 69.680, 65.905], ["M9", 69.680, 69.905], ["M9", 69.680, 73.905], ["M9", 69.680, 77.905], ["M9", 69.680, 81.905], ["M9", 69.680, 85.905], ["M9", 190.080, 61.905], ["M9", 190.080, 65.905], ["M9", 190.080, 69.905], ["M9", 190.080, 73.905], ["M9", 190.080, 77.905], ["M9", 190.080, 81.905], ["M9", 190.080, 85.905], ["M9", 184.480, 61.905], ["M9", 184.480, 65.905], ["M9", 184.480, 69.905], ["M9", 184.480, 73.905], ["M9", 184.480, 77.905], ["M9", 184.480, 81.905], ["M9", 184.480, 85.905], ["M9", 176.080, 61.905], ["M9", 176.080, 65.905], ["M9", 176.080, 69.905], ["M9", 176.080, 73.905], ["M9", 176.080, 77.905], ["M9", 176.080, 81.905], ["M9", 176.080, 85.905], ["M9", 170.480, 61.905], ["M9", 170.480, 65.905], ["M9", 170.480, 69.905], ["M9", 170.480, 73.905], ["M9", 170.480, 77.905], ["M9", 170.480, 81.905], ["M9", 170.480, 85.905], ["M9", 288.080, 61.905], ["M9", 288.080, 65.905], ["M9", 288.080, 69.905], ["M9", 288.080, 73.905], ["M9", 288.080, 77.905], ["M9", 288.080, 81.905], ["M9", 288.080, 85.905], ["M9", 279.680, 61.905], ["M9", 279.680, 65.905], ["M9", 279.680, 69.905], ["M9", 279.680, 73.905], ["M9", 279.680, 77.905], ["M9", 279.680, 81.905], ["M9", 279.680, 85.905], ["M9", 274.080, 61.905], ["M9", 274.080, 65.905], ["M9", 274.080, 69.905], ["M9", 274.080, 73.905], ["M9", 274.080, 77.905], ["M9", 274.080, 81.905], ["M9", 274.080, 85.905], ["M9", 388.880, 61.905], ["M9", 388.880, 65.905], ["M9", 388.880, 69.905], ["M9", 388.880, 73.905], ["M9", 388.880, 77.905], ["M9", 388.880, 81.905], ["M9", 388.880, 85.905], ["M9", 383.280, 61.905], ["M9", 383.280, 65.905], ["M9", 383.280, 69.905], ["M9", 383.280, 73.905], ["M9", 383.280, 77.905], ["M9", 383.280, 81.905], ["M9", 383.280, 85.905], ["M9", 377.680, 61.905], ["M9", 377.680, 65.905], ["M9", 377.680, 69.905], ["M9", 377.680, 73.905], ["M9", 377.680, 77.905], ["M9", 377.680, 81.905], ["M9", 377.680, 85.905], ["M9", 369.280, 61.905], ["M9", 369.280, 65.905], ["M9", 369.280, 69.905], ["M9", 369.280, 73.905], ["M9", 369.280, 77.905], ["M9", 369.280, 81.905], ["M9", 369.280, 85.905], ["M9", 489.680, 61.905], ["M9", 489.680, 65.905], ["M9", 489.680, 69.905], ["M9", 489.680, 73.905], ["M9", 489.680, 77.905], ["M9", 489.680, 81.905], ["M9", 489.680, 85.905], ["M9", 484.080, 61.905], ["M9", 484.080, 65.905], ["M9", 484.080, 69.905], ["M9", 484.080, 73.905], ["M9", 484.080, 77.905], ["M9", 484.080, 81.905], ["M9", 484.080, 85.905], ["M9", 478.480, 61.905], ["M9", 478.480, 65.905], ["M9", 478.480, 69.905], ["M9", 478.480, 73.905], ["M9", 478.480, 77.905], ["M9", 478.480, 81.905], ["M9", 478.480, 85.905], ["M9", 472.880, 61.905], ["M9", 472.880, 65.905], ["M9", 472.880, 69.905], ["M9", 472.880, 73.905], ["M9", 472.880, 77.905], ["M9", 472.880, 81.905], ["M9", 472.880, 85.905], ["M9", 467.280, 61.905], ["M9", 467.280, 65.905], ["M9", 467.280, 69.905], ["M9", 467.280, 73.905], ["M9", 467.280, 77.905], ["M9", 467.280, 81.905], ["M9", 467.280, 85.905], ["M9", 587.680, 61.905], ["M9", 587.680, 65.905], ["M9", 587.680, 69.905], ["M9", 587.680, 73.905], ["M9", 587.680, 77.905], ["M9", 587.680, 81.905], ["M9", 587.680, 85.905], ["M9", 579.280, 61.905], ["M9", 579.280, 65.905], ["M9", 579.280, 69.905], ["M9", 579.280, 73.905], ["M9", 579.280, 77.905], ["M9", 579.280, 81.905], ["M9", 579.280, 85.905], ["M9", 573.680, 61.905], ["M9", 573.680, 65.905], ["M9", 573.680, 69.905], ["M9", 573.680, 73.905], ["M9", 573.680, 77.905], ["M9", 573.680, 81.905], ["M9", 573.680, 85.905], ["M9", 568.080, 61.905], ["M9", 568.080, 65.905], ["M9", 568.080, 69.905], ["M9", 568.080, 73.905], ["M9", 568.080, 77.905], ["M9", 568.080, 81.905], ["M9", 568.080, 85.905], ["M9", 41.680, 111.905], ["M9", 41.680, 115.905], ["M9", 41.680, 119.905], ["M9", 41.680, 123.905], ["M9", 41.680, 127.905], ["M9", 41.680, 131.905], ["M9", 41.680, 135.905], ["M9", 36.080, 111.905], ["M9", 36.080, 115.905], ["M9", 36.080, 119.905], ["M9", 36.080, 123.905], ["M9", 36.080, 127.905], ["M9", 36.080, 131.905], ["M9", 36.080, 135.905], ["M9", 30.480, 111.905], ["M9", 30.480, 115.905], ["M9", 30.480, 119.905], ["M9", 30.480, 123.905], ["M9", 30.480, 127.905], ["M9", 30.480, 131.905], ["M9", 30.480, 135.905], ["M9", 24.880, 111.905], ["M9", 24.880, 115.905], ["M9", 24.880, 119.905], ["M9", 24.880, 123.905], ["M9", 24.880, 127.905], ["M9", 24.880, 131.905], ["M9", 24.880, 135.905], ["M9", 19.280, 111.905], ["M9", 19.280, 115.905], ["M9", 19.280, 119.905], ["M9", 19.280, 123.905], ["M9", 19.280, 127.905], ["M9", 19.280, 131.905], ["M9", 19.280, 135.905], ["M9", 139.680, 111.905], ["M9", 139.680, 115.905], ["M9", 139.680, 119.905], ["M9", 139.680, 123.905], ["M9", 139.680, 127.905], ["M9", 139.680, 131.905], ["M9", 139.680, 135.905], ["M9", 131.280, 111.905], ["M9", 131.280, 115.905], ["M9", 131.280, 119.905], ["M9", 131.280, 123.905], ["M9", 131.280, 127.905], ["M9", 131.280, 131.905], ["M9", 131.280, 135.905], ["M9", 125.680, 111.905], ["M9", 125.680, 115.905], ["M9", 125.680, 119.905], ["M9", 125.680, 123.905], ["M9", 125.680, 127.905], ["M9", 125.680, 131.905], ["M9", 125.680, 135.905], ["M9", 120.080, 111.905], ["M9", 120.080, 115.905], ["M9", 120.080, 119.905], ["M9", 120.080, 123.905], ["M9", 120.080, 127.905], ["M9", 120.080, 131.905], ["M9", 120.080, 135.905], ["M9", 234.880, 111.905], ["M9", 234.880, 115.905], ["M9", 234.880, 119.905], ["M9", 234.880, 123.905], ["M9", 234.880, 127.905], ["M9", 234.880, 131.905], ["M9", 234.880, 135.905], ["M9", 229.280, 111.905], ["M9", 229.280, 115.905], ["M9", 229.280, 119.905], ["M9", 229.280, 123.905], ["M9", 229.280, 127.905], ["M9", 229.280, 131.905], ["M9", 229.280, 135.905], ["M9", 220.880, 111.905], ["M9", 220.880, 115.905], ["M9", 220.880, 119.905], ["M9", 220.880, 123.905], ["M9", 220.880, 127.905], ["M9", 220.880, 131.905], ["M9", 220.880, 135.905], ["M9", 338.480, 111.905], ["M9", 338.480, 115.905], ["M9", 338.480, 119.905], ["M9", 338.480, 123.905], ["M9", 338.480, 127.905], ["M9", 338.480, 131.905], ["M9", 338.480, 135.905], ["M9", 332.880, 111.905], ["M9", 332.880, 115.905], ["M9", 332.880, 119.905], ["M9", 332.880, 123.905], ["M9", 332.880, 127.905], ["M9", 332.880, 131.905], ["M9", 332.880, 135.905], ["M9", 324.480, 111.905], ["M9", 324.480, 115.905], ["M9", 324.480, 119.905], ["M9", 324.480, 123.905], ["M9", 324.480, 127.905], ["M9", 324.480, 131.905], ["M9", 324.480, 135.905], ["M9", 318.880, 111.905], ["M9", 318.880, 115.905], ["M9", 318.880, 119.905], ["M9", 318.880, 123.905], ["M9", 318.880, 127.905], ["M9", 318.880, 131.905], ["M9", 318.880, 135.905], ["M9", 439.280, 111.905], ["M9", 439.280, 115.905], ["M9", 439.280, 119.905], ["M9", 439.280, 123.905], ["M9", 439.280, 127.905], ["M9", 439.280, 131.905], ["M9", 439.280, 135.905], ["M9", 433.680, 111.905], ["M9", 433.680, 115.905], ["M9", 433.680, 119.905], ["M9", 433.680, 123.905], ["M9", 433.680, 127.905], ["M9", 433.680, 131.905], ["M9", 433.680, 135.905], ["M9", 428.080, 111.905], ["M9", 428.080, 115.905], ["M9", 428.080, 119.905], ["M9", 428.080, 123.905], ["M9", 428.080, 127.905], ["M9", 428.080, 131.905], ["M9", 428.080, 135.905], ["M9", 422.480, 111.905], ["M9", 422.480, 115.905], ["M9", 422.480, 119.905], ["M9", 422.480, 123.905], ["M9", 422.480, 127.905], ["M9", 422.480, 131.905], ["M9", 422.480, 135.905], ["M9", 534.480, 111.905], ["M9", 534.480, 115.905], ["M9", 534.480, 119.905], ["M9", 534.480, 123.905], ["M9", 534.480, 127.905], ["M9", 534.480, 131.905], ["M9", 534.480, 135.905], ["M9", 528.880, 111.905], ["M9", 528.880, 115.905], ["M9", 528.880, 119.905], ["M9", 528.880, 123.905], ["M9", 528.880, 127.905], ["M9", 528.880, 131.905], ["M9", 528.880, 135.905], ["M9", 523.280, 111.905], ["M9", 523.280, 115.905], ["M9", 523.280, 119.905], ["M9", 523.280, 123.905], ["M9", 523.280, 127.905], ["M9", 523.280, 131.905], ["M9", 523.280, 135.905], ["M9", 517.680, 111.905], ["M9", 517.680, 115.905], ["M9", 517.680, 119.905], ["M9", 517.680, 123.905], ["M9", 517.680, 127.905], ["M9", 517.680, 131.905], ["M9", 517.680, 135.905], ["M9", 86.480, 161.905], ["M9", 86.480, 165.905], ["M9", 86.480, 169.905], ["M9", 86.480, 173.905], ["M9", 86.480, 177.905], ["M9", 86.480, 181.905], ["M9", 86.480, 185.905], ["M9", 80.880, 161.905], ["M9", 80.880, 165.905], ["M9", 80.880, 169.905], ["M9", 80.880, 173.905], ["M9", 80.880, 177.905], ["M9", 80.880, 181.905], ["M9", 80.880, 185.905], ["M9", 75.280, 161.905], ["M9", 75.280, 165.905], ["M9", 75.280, 169.905], ["M9", 75.280, 173.905], ["M9", 75.280, 177.905], ["M9", 75.280, 181.905], ["M9", 75.280, 185.905], ["M9", 69.680, 161.905], ["M9", 69.680, 165.905], ["M9", 69.680, 169.905], ["M9", 69.680, 173.905], ["M9", 69.680, 177.905], ["M9", 69.680, 181.905], ["M9", 69.680, 185.905], ["M9", 190.080, 161.905], ["M9", 190.080, 165.905], ["M9", 190.080, 169.905], ["M9", 190.080, 173.905], ["M9", 190.080, 177.905], ["M9", 190.080, 181.905], ["M9", 190.080, 185.905], ["M9", 184.480, 161.905], ["M9", 184.480, 165.905], ["M9", 184.480, 169.905], ["M9", 184.480, 173.905], ["M9", 184.480, 177.905], ["M9", 184.480, 181.905], ["M9", 184.480, 185.905], ["M9", 176.080, 161.905], ["M9", 176.080, 165.905], ["M9", 176.080, 169.905], ["M9", 176.080, 173.905], ["M9", 176.080, 177.905], ["M9", 176.080, 181.905], ["M9", 176.080, 185.905], ["M9", 170.480, 161.905], ["M9", 170.480, 165.905], ["M9", 170.480, 169.905], ["M9", 170.480, 173.905], ["M9", 170.480, 177.905], ["M9", 170.480, 181.905], ["M9", 170.480, 185.905], ["M9", 288.080, 161.905], ["M9", 288.080, 165.905], ["M9", 288.080, 169.905], ["M9", 288.080, 173.905], ["M9", 288.080, 177.905], ["M9", 288.080, 181.905], ["M9", 288.080, 185.905], ["M9", 279.680, 161.905], ["M9", 279.680, 165.905], ["M9", 279.680, 169.905], ["M9", 279.680, 173.905], ["M9", 279.680, 177.905], ["M9", 279.680, 181.905], ["M9", 279.680, 185.905], ["M9", 274.080, 161.905], ["M9", 274.080, 165.905], ["M9", 274.080, 169.905], ["M9", 274.080, 173.905], ["M9", 274.080, 177.905], ["M9", 274.080, 181.905], ["M9", 274.080, 185.905], ["M9", 388.880, 161.905], ["M9", 388.880, 165.905], ["M9", 388.880, 169.905], ["M9", 388.880, 173.905], ["M9", 388.880, 177.905], ["M9", 388.880, 181.905], ["M9", 388.880, 185.905], ["M9", 383.280, 161.905], ["M9", 383.280, 165.905], ["M9", 383.280, 169.905], ["M9", 383.280, 173.905], ["M9", 383.280, 177.905], ["M9", 383.280, 181.905], ["M9", 383.280, 185.905], ["M9", 377.680, 161.905], ["M9", 377.680, 165.905], ["M9", 377.680, 169.905], ["M9", 377.680, 173.905], ["M9", 377.680, 177.905], ["M9", 377.680, 181.905], ["M9", 377.680, 185.905], ["M9", 369.280, 161.905], ["M9", 369.280, 165.905], ["M9", 369.280, 169.905], ["M9", 369.280, 173.905], ["M9", 369.280, 177.905], ["M9", 369.280, 181.905], ["M9", 369.280, 185.905], ["M9", 489.680, 161.905], ["M9", 489.680, 165.905], ["M9", 489.680, 169.905], ["M9", 489.680, 173.905], ["M9", 489.680, 177.905], ["M9", 489.680, 181.905], ["M9", 489.680, 185.905], ["M9", 484.080, 161.905], ["M9", 484.080, 165.905], ["M9", 484.080, 169.905], ["M9", 484.080, 173.905], ["M9", 484.080, 177.905], ["M9", 484.080, 181.905], ["M9", 484.080, 185.905], ["M9", 478.480, 161.905], ["M9", 478.480, 165.905], ["M9", 478.480, 169.905], ["M9", 478.480, 173.905], ["M9", 478.480, 177.905], ["M9", 478.480, 181.905], ["M9", 478.480, 185.905], ["M9", 472.880, 161.905], ["M9", 472.880, 165.905], ["M9", 472.880, 169.905], ["M9", 472.880, 173.905], ["M9", 472.880, 177.905], ["M9", 472.880, 181.905], ["M9", 472.880, 185.905], ["M9", 467.280, 161.905], ["M9", 467.280, 165.905], ["M9", 467.280, 169.905], ["M9", 467.280, 173.905], ["M9", 467.280, 177.905], ["M9", 467.280, 181.905], ["M9", 467.280, 185.905], ["M9", 41.680, 211.905], ["M9", 41.680, 215.905], ["M9", 41.680, 219.905], ["M9", 41.680, 223.905], ["M9", 41.680, 227.905], ["M9", 41.680, 231.905], ["M9", 41.680, 235.905], ["M9", 36.080, 211.905], ["M9", 36.080, 215.905], ["M9", 36.080, 219.905], ["M9", 36.080, 223.905], ["M9", 36.080, 227.905], ["M9", 36.080, 231.905], ["M9", 36.080, 235.905], ["M9", 30.480, 211.905], ["M9", 30.480, 215.905], ["M9", 30.480, 219.905], ["M9", 30.480, 223.905], ["M9", 30.480, 227.905], ["M9", 30.480, 231.905], ["M9", 30.480, 235.905], ["M9", 24.880, 211.905], ["M9", 24.880, 215.905], ["M9", 24.880, 219.905], ["M9", 24.880, 223.905], ["M9", 24.880, 227.905], ["M9", 24.880, 231.905], ["M9", 24.880, 235.905], ["M9", 19.280, 211.905], ["M9", 19.280, 215.905], ["M9", 19.280, 219.905], ["M9", 19.280, 223.905], ["M9", 19.280, 227.905], ["M9", 19.280, 231.905], ["M9", 19.280, 235.905], ["M9", 139.680, 211.905], ["M9", 139.680, 215.905], ["M9", 139.680, 219.905], ["M9", 139.680, 223.905], ["M9", 139.680, 227.905], ["M9", 139.680, 231.905], ["M9", 139.680, 235.905], ["M9", 131.280, 211.905], ["M9", 131.280, 215.905], ["M9", 131.280, 219.905], ["M9", 131.280, 223.905], ["M9", 131.280, 227.905], ["M9", 131.280, 231.905], ["M9", 131.280, 235.905], ["M9", 125.680, 211.905], ["M9", 125.680, 215.905], ["M9", 125.680, 219.905], ["M9", 125.680, 223.905], ["M9", 125.680, 227.905], ["M9", 125.680, 231.905], ["M9", 125.680, 235.905], ["M9", 120.080, 211.905], ["M9", 120.080, 215.905], ["M9", 120.080, 219.905], ["M9", 120.080, 223.905], ["M9", 120.080, 227.905], ["M9", 120.080, 231.905], ["M9", 120.080, 235.905], ["M9", 234.880, 211.905], ["M9", 234.880, 215.905], ["M9", 234.880, 219.905], ["M9", 234.880, 223.905], ["M9", 234.880, 227.905], ["M9", 234.880, 231.905], ["M9", 234.880, 235.905], ["M9", 229.280, 211.905], ["M9", 229.280, 215.905], ["M9", 229.280, 219.905], ["M9", 229.280, 223.905], ["M9", 229.280, 227.905], ["M9", 229.280, 231.905], ["M9", 229.280, 235.905], ["M9", 220.880, 211.905], ["M9", 220.880, 215.905], ["M9", 220.880, 219.905], ["M9", 220.880, 223.905], ["M9", 220.880, 227.905], ["M9", 220.880, 231.905], ["M9", 220.880, 235.905], ["M9", 338.480, 211.905], ["M9", 338.480, 215.905], ["M9", 338.480, 219.905], ["M9", 338.480, 223.905], ["M9", 338.480, 227.905], ["M9", 338.480, 231.905], ["M9", 338.480, 235.905], ["M9", 332.880, 211.905], ["M9", 332.880, 215.905], ["M9", 332.880, 219.905], ["M9", 332.880, 223.905], ["M9", 332.880, 227.905], ["M9", 332.880, 231.905], ["M9", 332.880, 235.905], ["M9", 324.480, 211.905], ["M9", 324.480, 215.905], ["M9", 324.480, 219.905], ["M9", 324.480, 223.905], ["M9", 324.480, 227.905], ["M9", 324.480, 231.905], ["M9", 324.480, 235.905], ["M9", 318.880, 211.905], ["M9", 318.880, 215.905], ["M9", 318.880, 219.905], ["M9", 318.880, 223.905], ["M9", 318.880, 227.905], ["M9", 318.880, 231.905], ["M9", 318.880, 235.905], ["M9", 439.280, 211.905], ["M9", 439.280, 215.905], ["M9", 439.280, 219.905], ["M9", 439.280, 223.905], ["M9", 439.280, 227.905], ["M9", 439.280, 231.905], ["M9", 439.280, 235.905], ["M9", 433.680, 211.905], ["M9", 433.680, 215.905], ["M9", 433.680, 219.905], ["M9", 433.680, 223.905], ["M9", 433.680, 227.905], ["M9", 433.680, 231.905], ["M9", 433.680, 235.905], ["M9", 428.080, 211.905], ["M9", 428.080, 215.905], ["M9", 428.080, 219.905], ["M9", 428.080, 223.905], ["M9", 428.080, 227.905], ["M9", 428.080, 231.905], ["M9", 428.080, 235.905], ["M9", 422.480, 211.905], ["M9", 422.480, 215.905], ["M9", 422.480, 219.905], ["M9", 422.480, 223.905], ["M9", 422.480, 227.905], ["M9", 422.480, 231.905], ["M9", 422.480, 235.905], ["M9", 534.480, 211.905], ["M9", 534.480, 215.905], ["M9", 534.480, 219.905], ["M9", 534.480, 223.905], ["M9", 534.480, 227.905], ["M9", 534.480, 231.905], ["M9", 534.480, 235.905], ["M9", 528.880, 211.905], ["M9", 528.880, 215.905], ["M9", 528.880, 219.905], ["M9", 528.880, 223.905], ["M9", 528.880, 227.905], ["M9", 528.880, 231.905], ["M9", 528.880, 235.905], ["M9", 523.280, 211.905], ["M9", 523.280, 215.905], ["M9", 523.280, 219.905], ["M9", 523.280, 223.905], ["M9", 523.280, 227.905], ["M9", 523.280, 231.905], ["M9", 523.280, 235.905], ["M9", 517.680, 211.905], ["M9", 517.680, 215.905], ["M9", 517.680, 219.905], ["M9", 517.680, 223.905], ["M9", 517.680, 227.905], ["M9", 517.680, 231.905], ["M9", 517.680, 235.905], ["M9", 86.480, 261.905], ["M9", 86.480, 265.905], ["M9", 86.480, 269.905], ["M9", 86.480, 273.905], ["M9", 86.480, 277.905], ["M9", 86.480, 281.905], ["M9", 86.480, 285.905], ["M9", 80.880, 261.905], ["M9", 80.880, 265.905], ["M9", 80.880, 269.905], ["M9", 80.880, 273.905], ["M9", 80.880, 277.905], ["M9", 80.880, 281.905], ["M9", 80.880, 285.905], ["M9", 75.280, 261.905], ["M9", 75.280, 265.905], ["M9", 75.280, 269.905], ["M9", 75.280, 273.905], ["M9", 75.280, 277.905], ["M9", 75.280, 281.905], ["M9", 75.280, 285.905], ["M9", 69.680, 261.905], ["M9", 69.680, 265.905], ["M9", 69.680, 269.905], ["M9", 69.680, 273.905], ["M9", 69.680, 277.905], ["M9", 69.680, 281.905], ["M9", 69.680, 285.905], ["M9", 190.080, 261.905], ["M9", 190.080, 265.905], ["M9", 190.080, 269.905], ["M9", 190.080, 273.905], ["M9", 190.080, 277.905], ["M9", 190.080, 281.905], ["M9", 190.080, 285.905], ["M9", 184.480, 261.905], ["M9", 184.480, 265.905], ["M9", 184.480, 269.905], ["M9", 184.480, 273.905], ["M9", 184.480, 277.905], ["M9", 184.480, 281.905], ["M9", 184.480, 285.905], ["M9", 176.080, 261.905], ["M9", 176.080, 265.905], ["M9", 176.080, 269.905], ["M9", 176.080, 273.905], ["M9", 176.080, 277.905], ["M9", 176.080, 281.905], ["M9", 176.080, 285.905], ["M9", 170.480, 261.905], ["M9", 170.480, 265.905], ["M9", 170.480, 269.905], ["M9", 170.480, 273.905], ["M9", 170.480, 277.905], ["M9", 170.480, 281.905], ["M9", 170.480, 285.905], ["M9", 388.880, 261.905], ["M9", 388.880, 265.905], ["M9", 388.880, 269.905], ["M9", 388.880, 273.905], ["M9", 388.880, 277.905], ["M9", 388.880, 281.905], ["M9", 388.880, 285.905], ["M9", 383.280, 261.905], ["M9", 383.280, 265.905], ["M9", 383.280, 269.905], ["M9", 383.280, 273.905], ["M9", 383.280, 277.905], ["M9", 383.280, 281.905], ["M9", 383.280, 285.905], ["M9", 377.680, 261.905], ["M9", 377.680, 265.905], ["M9", 377.680, 269.905], ["M9", 377.680, 273.905], ["M9", 377.680, 277.905], ["M9", 377.680, 281.905], ["M9", 377.680, 285.905], ["M9", 369.280, 261.905], ["M9", 369.280, 265.905], ["M9", 369.280, 269.905], ["M9", 369.280, 273.905], ["M9", 369.280, 277.905], ["M9", 369.280, 281.905], ["M9", 369.280, 285.905], ["M9", 489.680, 261.905], ["M9", 489.680, 265.905], ["M9", 489.680, 269.905], ["M9", 489.680, 273.905], ["M9", 489.680, 277.905], ["M9", 489.680, 281.905], ["M9", 489.680, 285.905], ["M9", 484.080, 261.905], ["M9", 484.080, 265.905], ["M9", 484.080, 269.905], ["M9", 484.080, 273.905], ["M9", 484.080, 277.905], ["M9", 484.080, 281.905], ["M9", 484.080, 285.905], ["M9", 478.480, 261.905], ["M9", 478.480, 265.905], ["M9", 478.480, 269.905], ["M9", 478.480, 273.905], ["M9", 478.480, 277.905], ["M9", 478.480, 281.905], ["M9", 478.480, 285.905], ["M9", 472.880, 261.905], ["M9", 472.880, 265.905], ["M9", 472.880, 269.905], ["M9", 472.880, 273.905], ["M9", 472.880, 277.905], ["M9", 472.880, 281.905], ["M9", 472.880, 285.905], ["M9", 467.280, 261.905], ["M9", 467.280, 265.905], ["M9", 467.280, 269.905], ["M9", 467.280, 273.905], ["M9", 467.280, 277.905], ["M9", 467.280, 281.905], ["M9", 467.280, 285.905], ["M9", 587.680, 261.905], ["M9", 587.680, 265.905], ["M9", 587.680, 269.905], ["M9", 587.680, 273.905], ["M9", 587.680, 277.905], ["M9", 587.680, 281.905], ["M9", 587.680, 285.905], ["M9", 579.280, 261.905], ["M9", 579.280, 265.905], ["M9", 579.280, 269.905], ["M9", 579.280, 273.905], ["M9", 579.280, 277.905], ["M9", 579.280, 281.905], ["M9", 579.280, 285.905], ["M9", 573.680, 261.905], ["M9", 573.680, 265.905], ["M9", 573.680, 269.905], ["M9", 573.680, 273.905], ["M9", 573.680, 277.905], ["M9", 573.680, 281.905], ["M9", 573.680, 285.905], ["M9", 568.080, 261.905], ["M9", 568.080, 265.905], ["M9", 568.080, 269.905], ["M9", 568.080, 273.905], ["M9", 568.080, 277.905], ["M9", 568.080, 281.905], ["M9", 568.080, 285.905]]
sources.VDD = [["M9", 38.880, 11.905], ["M9", 38.880, 15.905], ["M9", 38.880, 19.905], ["M9", 38.880, 23.905], ["M9", 38.880, 27.905], ["M9", 38.880, 31.905], ["M9", 38.880, 35.905], ["M9", 173.280, 11.905], ["M9", 173.280, 15.905], ["M9", 173.280, 19.905], ["M9", 173.280, 23.905], ["M9", 173.280, 27.905], ["M9", 173.280, 31.905], ["M9", 173.280, 35.905], ["M9", 285.280, 11.905], ["M9", 285.280, 15.905], ["M9", 285.280, 19.905], ["M9", 285.280, 23.905], ["M9", 285.280, 27.905], ["M9", 285.280, 31.905], ["M9", 285.280, 35.905], ["M9", 419.680, 11.905], ["M9", 419.680, 15.905], ["M9", 419.680, 19.905], ["M9", 419.680, 23.905], ["M9", 419.680, 27.905], ["M9", 419.680, 31.905], ["M9", 419.680, 35.905], ["M9", 531.680, 11.905], ["M9", 531.680, 15.905], ["M9", 531.680, 19.905], ["M9", 531.680, 23.905], ["M9", 531.680, 27.905], ["M9", 531.680, 31.905], ["M9", 531.680, 35.905], ["M9", 173.280, 111.905], ["M9", 173.280, 115.905], ["M9", 173.280, 119.905], ["M9", 173.280, 123.905], ["M9", 173.280, 127.905], ["M9", 173.280, 131.905], ["M9", 173.280, 135.905], ["M9", 374.880, 111.905], ["M9", 374.880, 115.905], ["M9", 374.880, 119.905], ["M9", 374.880, 123.905], ["M9", 374.880, 127.905], ["M9", 374.880, 131.905], ["M9", 374.880, 135.905], ["M9", 576.480, 111.905], ["M9", 576.480, 115.905], ["M9", 576.480, 119.905], ["M9", 576.480, 123.905], ["M9", 576.480, 127.905], ["M9", 576.480, 131.905], ["M9", 576.480, 135.905], ["M9", 576.480, 161.905], ["M9", 576.480, 165.905], ["M9", 576.480, 169.905], ["M9", 576.480, 173.905], ["M9", 576.480, 177.905], ["M9", 576.480, 181.905], ["M9", 576.480, 185.905], ["M9", 38.880, 261.905], ["M9", 38.880, 265.905], ["M9", 38.880, 269.905], ["M9", 38.880, 273.905], ["M9", 38.880, 277.905], ["M9", 38.880, 281.905], ["M9", 38.880, 285.905], ["M9", 128.480, 261.905], ["M9", 128.480, 265.905], ["M9", 128.480, 269.905], ["M9", 128.480, 273.905], ["M9", 128.480, 277.905], ["M9", 128.480, 281.905], ["M9", 128.480, 285.905], ["M9", 285.280, 261.905], ["M9", 285.280, 265.905], ["M9", 285.280, 269.905], ["M9", 285.280, 273.905], ["M9", 285.280, 277.905], ["M9", 285.280, 281.905], ["M9", 285.280, 285.905], ["M9", 419.680, 261.905], ["M9", 419.680, 265.905], ["M9", 419.680, 269.905], ["M9", 419.680, 273.905], ["M9", 419.680, 277.905], ["M9", 419.680, 281.905], ["M9", 419.680, 285.905], ["M9", 531.680, 261.905], ["M9", 531.680, 265.905], ["M9", 531.680, 269.905], ["M9", 531.680, 273.905], ["M9", 531.680, 277.905], ["M9", 531.680, 281.905], ["M9", 531.680, 285.905]]
sources.VSS = [["M9", 89.280, 11.905], ["M9", 89.280, 15.905], ["M9", 89.280, 19.905], ["M9", 89.280, 23.905], ["M9", 89.280, 27.905], ["M9", 89.280, 31.905], ["M9", 89.280, 35.905], ["M9", 78.080, 11.905], ["M9", 78.080, 15.905], ["M9", 78.080, 19.905], ["M9", 78.080, 23.905], ["M9", 78.080, 27.905], ["M9", 78.080, 31.905], ["M9", 78.080, 35.905], ["M9", 72.480, 11.905], ["M9", 72.480, 15.905], ["M9", 72.480, 19.905], ["M9", 72.480, 23.905], ["M9", 72.480, 27.905], ["M9", 72.480, 31.905], ["M9", 72.480, 35.905], ["M9", 66.880, 11.905], ["M9", 66.880, 15.905], ["M9", 66.880, 19.905], ["M9", 66.880, 23.905], ["M9", 66.880, 27.905], ["M9", 66.880, 31.905], ["M9", 66.880, 35.905], ["M9", 391.680, 11.905], ["M9", 391.680, 15.905], ["M9", 391.680, 19.905], ["M9", 391.680, 23.905], ["M9", 391.680, 27.905], ["M9", 391.680, 31.905], ["M9", 391.680, 35.905], ["M9", 386.080, 11.905], ["M9", 386.080, 15.905], ["M9", 386.080, 19.905], ["M9", 386.080, 23.905], ["M9", 386.080, 27.905], ["M9", 386.080, 31.905], ["M9", 386.080, 35.905], ["M9", 380.480, 11.905], ["M9", 380.480, 15.905], ["M9", 380.480, 19.905], ["M9", 380.480, 23.905], ["M9", 380.480, 27.905], ["M9", 380.480, 31.905], ["M9", 380.480, 35.905], ["M9", 372.080, 11.905], ["M9", 372.080, 15.905], ["M9", 372.080, 19.905], ["M9", 372.080, 23.905], ["M9", 372.080, 27.905], ["M9", 372.080, 31.905], ["M9", 372.080, 35.905], ["M9", 481.280, 11.905], ["M9", 481.280, 15.905], ["M9", 481.280, 19.905], ["M9", 481.280, 23.905], ["M9", 481.280, 27.905], ["M9", 481.280, 31.905], ["M9", 481.280, 35.905], ["M9", 475.680, 11.905], ["M9", 475.680, 15.905], ["M9", 475.680, 19.905], ["M9", 475.680, 23.905], ["M9", 475.680, 27.905], ["M9", 475.680, 31.905], ["M9", 475.680, 35.905], ["M9", 470.080, 11.905], ["M9", 470.080, 15.905], ["M9", 470.080, 19.905], ["M9", 470.080, 23.905], ["M9", 470.080, 27.905], ["M9", 470.080, 31.905], ["M9", 470.080, 35.905], ["M9", 590.480, 11.905], ["M9", 590.480, 15.905], ["M9", 590.480, 19.905], ["M9", 590.480, 23.905], ["M9", 590.480, 27.905], ["M9", 590.480, 31.905], ["M9", 590.480, 35.905], ["M9", 584.880, 11.905], ["M9", 584.880, 15.905], ["M9", 584.880, 19.905], ["M9", 584.880, 23.905], ["M9", 584.880, 27.905], ["M9", 584.880, 31.905], ["M9", 584.880, 35.905], ["M9", 582.080, 11.905], ["M9", 582.080, 15.905], ["M9", 582.080, 19.905], ["M9", 582.080, 23.905], ["M9", 582.080, 27.905], ["M9", 582.080, 31.905], ["M9", 582.080, 35.905], ["M9", 570.880, 11.905], ["M9", 570.880, 15.905], ["M9", 570.880, 19.905], ["M9", 570.880, 23.905], ["M9", 570.880, 27.905], ["M9", 570.880, 31.905], ["M9", 570.880, 35.905], ["M9", 33.280, 61.905], ["M9", 33.280, 65.905], ["M9", 33.280, 69.905], ["M9", 33.280, 73.905], ["M9", 33.280, 77.905], ["M9", 33.280, 81.905], ["M9", 33.280, 85.905], ["M9", 27.680, 61.905], ["M9", 27.680, 65.905], ["M9", 27.680, 69.905], ["M9", 27.680, 73.905], ["M9", 27.680, 77.905], ["M9", 27.680, 81.905], ["M9", 27.680, 85.905], ["M9", 22.080, 61.905], ["M9", 22.080, 65.905], ["M9", 22.080, 69.905], ["M9", 22.080, 73.905], ["M9", 22.080, 77.905], ["M9", 22.080, 81.905], ["M9", 22.080, 85.905], ["M9", 136.880, 61.905], ["M9", 136.880, 65.905], ["M9", 136.880, 69.905], ["M9", 136.880, 73.905], ["M9", 136.880, 77.905], ["M9", 136.880, 81.905], ["M9", 136.880, 85.905], ["M9", 134.080, 61.905], ["M9", 134.080, 65.905], ["M9", 134.080, 69.905], ["M9", 134.080, 73.905], ["M9", 134.080, 77.905], ["M9", 134.080, 81.905], ["M9", 134.080, 85.905], ["M9", 122.880, 61.905], ["M9", 122.880, 65.905], ["M9", 122.880, 69.905], ["M9", 122.880, 73.905], ["M9", 122.880, 77.905], ["M9", 122.880, 81.905], ["M9", 122.880, 85.905], ["M9", 117.280, 61.905], ["M9", 117.280, 65.905], ["M9", 117.280, 69.905], ["M9", 117.280, 73.905], ["M9", 117.280, 77.905], ["M9", 117.280, 81.905], ["M9", 117.280, 85.905], ["M9", 237.680, 61.905], ["M9", 237.680, 65.905], ["M9", 237.680, 69.905], ["M9", 237.680, 73.905], ["M9", 237.680, 77.905], ["M9", 237.680, 81.905], ["M9", 237.680, 85.905], ["M9", 232.080, 61.905], ["M9", 232.080, 65.905], ["M9", 232.080, 69.905], ["M9", 232.080, 73.905], ["M9", 232.080, 77.905], ["M9", 232.080, 81.905], ["M9", 232.080, 85.905], ["M9", 226.480, 61.905], ["M9", 226.480, 65.905], ["M9", 226.480, 69.905], ["M9", 226.480, 73.905], ["M9", 226.480, 77.905], ["M9", 226.480, 81.905], ["M9", 226.480, 85.905], ["M9", 223.680, 61.905], ["M9", 223.680, 65.905], ["M9", 223.680, 69.905], ["M9", 223.680, 73.905], ["M9", 223.680, 77.905], ["M9", 223.680, 81.905], ["M9", 223.680, 85.905], ["M9", 341.280, 61.905], ["M9", 341.280, 65.905], ["M9", 341.280, 69.905], ["M9", 341.280, 73.905], ["M9", 341.280, 77.905], ["M9", 341.280, 81.905], ["M9", 341.280, 85.905], ["M9", 335.680, 61.905], ["M9", 335.680, 65.905], ["M9", 335.680, 69.905], ["M9", 335.680, 73.905], ["M9", 335.680, 77.905], ["M9", 335.680, 81.905], ["M9", 335.680, 85.905], ["M9", 327.280, 61.905], ["M9", 327.280, 65.905], ["M9", 327.280, 69.905], ["M9", 327.280, 73.905], ["M9", 327.280, 77.905], ["M9", 327.280, 81.905], ["M9", 327.280, 85.905], ["M9", 321.680, 61.905], ["M9", 321.680, 65.905], ["M9", 321.680, 69.905], ["M9", 321.680, 73.905], ["M9", 321.680, 77.905], ["M9", 321.680, 81.905], ["M9", 321.680, 85.905], ["M9", 436.480, 61.905], ["M9", 436.480, 65.905], ["M9", 436.480, 69.905], ["M9", 436.480, 73.905], ["M9", 436.480, 77.905], ["M9", 436.480, 81.905], ["M9", 436.480, 85.905], ["M9", 430.880, 61.905], ["M9", 430.880, 65.905], ["M9", 430.880, 69.905], ["M9", 430.880, 73.905], ["M9", 430.880, 77.905], ["M9", 430.880, 81.905], ["M9", 430.880, 85.905], ["M9", 425.280, 61.905], ["M9", 425.280, 65.905], ["M9", 425.280, 69.905], ["M9", 425.280, 73.905], ["M9", 425.280, 77.905], ["M9", 425.280, 81.905], ["M9", 425.280, 85.905], ["M9", 416.880, 61.905], ["M9", 416.880, 65.905], ["M9", 416.880, 69.905], ["M9", 416.880, 73.905], ["M9", 416.880, 77.905], ["M9", 416.880, 81.905], ["M9", 416.880, 85.905], ["M9", 540.080, 61.905], ["M9", 540.080, 65.905], ["M9", 540.080, 69.905], ["M9", 540.080, 73.905], ["M9", 540.080, 77.905], ["M9", 540.080, 81.905], ["M9", 540.080, 85.905], ["M9", 537.280, 61.905], ["M9", 537.280, 65.905], ["M9", 537.280, 69.905], ["M9", 537.280, 73.905], ["M9", 537.280, 77.905], ["M9", 537.280, 81.905], ["M9", 537.280, 85.905], ["M9", 526.080, 61.905], ["M9", 526.080, 65.905], ["M9", 526.080, 69.905], ["M9", 526.080, 73.905], ["M9", 526.080, 77.905], ["M9", 526.080, 81.905], ["M9", 526.080, 85.905], ["M9", 520.480, 61.905], ["M9", 520.480, 65.905], ["M9", 520.480, 69.905], ["M9", 520.480, 73.905], ["M9", 520.480, 77.905], ["M9", 520.480, 81.905], ["M9", 520.480, 85.905], ["M9", 89.280, 111.905], ["M9", 89.280, 115.905], ["M9", 89.280, 119.905], ["M9", 89.280, 123.905], ["M9", 89.280, 127.905], ["M9", 89.280, 131.905], ["M9", 89.280, 135.905], ["M9", 78.080, 111.905], ["M9", 78.080, 115.905], ["M9", 78.080, 119.905], ["M9", 78.080, 123.905], ["M9", 78.080, 127.905], ["M9", 78.080, 131.905], ["M9", 78.080, 135.905], ["M9", 72.480, 111.905], ["M9", 72.480, 115.905], ["M9", 72.480, 119.905], ["M9", 72.480, 123.905], ["M9", 72.480, 127.905], ["M9", 72.480, 131.905], ["M9", 72.480, 135.905], ["M9", 66.880, 111.905], ["M9", 66.880, 115.905], ["M9", 66.880, 119.905], ["M9", 66.880, 123.905], ["M9", 66.880, 127.905], ["M9", 66.880, 131.905], ["M9", 66.880, 135.905], ["M9", 290.880, 111.905], ["M9", 290.880, 115.905], ["M9", 290.880, 119.905], ["M9", 290.880, 123.905], ["M9", 290.880, 127.905], ["M9", 290.880, 131.905], ["M9", 290.880, 135.905], ["M9", 282.480, 111.905], ["M9", 282.480, 115.905], ["M9", 282.480, 119.905], ["M9", 282.480, 123.905], ["M9", 282.480, 127.905], ["M9", 282.480, 131.905], ["M9", 282.480, 135.905], ["M9", 276.880, 111.905], ["M9", 276.880, 115.905], ["M9", 276.880, 119.905], ["M9", 276.880, 123.905], ["M9", 276.880, 127.905], ["M9", 276.880, 131.905], ["M9", 276.880, 135.905], ["M9", 271.280, 111.905], ["M9", 271.280, 115.905], ["M9", 271.280, 119.905], ["M9", 271.280, 123.905], ["M9", 271.280, 127.905], ["M9", 271.280, 131.905], ["M9", 271.280, 135.905], ["M9", 268.480, 111.905], ["M9", 268.480, 115.905], ["M9", 268.480, 119.905], ["M9", 268.480, 123.905], ["M9", 268.480, 127.905], ["M9", 268.480, 131.905], ["M9", 268.480, 135.905], ["M9", 481.280, 111.905], ["M9", 481.280, 115.905], ["M9", 481.280, 119.905], ["M9", 481.280, 123.905], ["M9", 481.280, 127.905], ["M9", 481.280, 131.905], ["M9", 481.280, 135.905], ["M9", 475.680, 111.905], ["M9", 475.680, 115.905], ["M9", 475.680, 119.905], ["M9", 475.680, 123.905], ["M9", 475.680, 127.905], ["M9", 475.680, 131.905], ["M9", 475.680, 135.905], ["M9", 470.080, 111.905], ["M9", 470.080, 115.905], ["M9", 470.080, 119.905], ["M9", 470.080, 123.905], ["M9", 470.080, 127.905], ["M9", 470.080, 131.905], ["M9", 470.080, 135.905], ["M9", 33.280, 161.905], ["M9", 33.280, 165.905], ["M9", 33.280, 169.905], ["M9", 33.280, 173.905], ["M9", 33.280, 177.905], ["M9", 33.280, 181.905], ["M9", 33.280, 185.905], ["M9", 27.680, 161.905], ["M9", 27.680, 165.905], ["M9", 27.680, 169.905], ["M9", 27.680, 173.905], ["M9", 27.680, 177.905], ["M9", 27.680, 181.905], ["M9", 27.680, 185.905], ["M9", 22.080, 161.905], ["M9", 22.080, 165.905], ["M9", 22.080, 169.905], ["M9", 22.080, 173.905], ["M9", 22.080, 177.905], ["M9", 22.080, 181.905], ["M9", 22.080, 185.905], ["M9", 136.880, 161.905], ["M9", 136.880, 165.905], ["M9", 136.880, 169.905], ["M9", 136.880, 173.905], ["M9", 136.880, 177.905], ["M9", 136.880, 181.905], ["M9", 136.880, 185.905], ["M9", 134.080, 161.905], ["M9", 134.080, 165.905], ["M9", 134.080, 169.905], ["M9", 134.080, 173.905], ["M9", 134.080, 177.905], ["M9", 134.080, 181.905], ["M9", 134.080, 185.905], ["M9", 122.880, 161.905], ["M9", 122.880, 165.905], ["M9", 122.880, 169.905], ["M9", 122.880, 173.905], ["M9", 122.880, 177.905], ["M9", 122.880, 181.905], ["M9", 122.880, 185.905], ["M9", 117.280, 161.905], ["M9", 117.280, 165.905], ["M9", 117.280, 169.905], ["M9", 117.280, 173.905], ["M9", 117.280, 177.905], ["M9", 117.280, 181.905], ["M9", 117.280, 185.905], ["M9", 237.680, 161.905], ["M9", 237.680, 165.905], ["M9", 237.680, 169.905], ["M9", 237.680, 173.905], ["M9", 237.680, 177.905], ["M9", 237.680, 181.905], ["M9", 237.680, 185.905], ["M9", 232.080, 161.905], ["M9", 232.080, 165.905], ["M9", 232.080, 169.905], ["M9", 232.080, 173.905], ["M9", 232.080, 177.905], ["M9", 232.080, 181.905], ["M9", 232.080, 185.905], ["M9", 226.480, 161.905], ["M9", 226.480, 165.905], ["M9", 226.480, 169.905], ["M9", 226.480, 173.905], ["M9", 226.480, 177.905], ["M9", 226.480, 181.905], ["M9", 226.480, 185.905], ["M9", 223.680, 161.905], ["M9", 223.680, 165.905], ["M9", 223.680, 169.905], ["M9", 223.680, 173.905], ["M9", 223.680, 177.905], ["M9", 223.680, 181.905], ["M9", 223.680, 185.905], ["M9", 341.280, 161.905], ["M9", 341.280, 165.905], ["M9", 341.280, 169.905], ["M9", 341.280, 173.905], ["M9", 341.280, 177.905], ["M9", 341.280, 181.905], ["M9", 341.280, 185.905], ["M9", 335.680, 161.905], ["M9", 335.680, 165.905], ["M9", 335.680, 169.905], ["M9", 335.680, 173.905], ["M9", 335.680, 177.905], ["M9", 335.680, 181.905], ["M9", 335.680, 185.905], ["M9", 327.280, 161.905], ["M9", 327.280, 165.905], ["M9", 327.280, 169.905], ["M9", 327.280, 173.905], ["M9", 327.280, 177.905], ["M9", 327.280, 181.905], ["M9", 327.280, 185.905], ["M9", 321.680, 161.905], ["M9", 321.680, 165.905], ["M9", 321.680, 169.905], ["M9", 321.680, 173.905], ["M9", 321.680, 177.905], ["M9", 321.680, 181.905], ["M9", 321.680, 185.905], ["M9", 436.480, 161.905], ["M9", 436.480, 165.905], ["M9", 436.480, 169.905], ["M9", 436.480, 173.905], ["M9", 436.480, 177.905], ["M9", 436.480, 181.905], ["M9", 436.480, 185.905], ["M9", 430.880, 161.905], ["M9", 430.880, 165.905], ["M9", 430.880, 169.905], ["M9", 430.880, 173.905], ["M9", 430.880, 177.905], ["M9", 430.880, 181.905], ["M9", 430.880, 185.905], ["M9", 425.280, 161.905], ["M9", 425.280, 165.905], ["M9", 425.280, 169.905], ["M9", 425.280, 173.905], ["M9", 425.280, 177.905], ["M9", 425.280, 181.905], ["M9", 425.280, 185.905], ["M9", 416.880, 161.905], ["M9", 416.880, 165.905], ["M9", 416.880, 169.905], ["M9", 416.880, 173.905], ["M9", 416.880, 177.905], ["M9", 416.880, 181.905], ["M9", 416.880, 185.905], ["M9", 540.080, 161.905], ["M9", 540.080, 165.905], ["M9", 540.080, 169.905], ["M9", 540.080, 173.905], ["M9", 540.080, 177.905], ["M9", 540.080, 181.905], ["M9", 540.080, 185.905], ["M9", 537.280, 161.905], ["M9", 537.280, 165.905], ["M9", 537.280, 169.905], ["M9", 537.280, 173.905], ["M9", 537.280, 177.905], ["M9", 537.280, 181.905], ["M9", 537.280, 185.905], ["M9", 526.080, 161.905], ["M9", 526.080, 165.905], ["M9", 526.080, 169.905], ["M9", 526.080, 173.905], ["M9", 526.080, 177.905], ["M9", 526.080, 181.905], ["M9", 526.080, 185.905], ["M9", 520.480, 161.905], ["M9", 520.480, 165.905], ["M9", 520.480, 169.905], ["M9", 520.480, 173.905], ["M9", 520.480, 177.905], ["M9", 520.480, 181.905], ["M9", 520.480, 185.905], ["M9", 89.280, 211.905], ["M9", 89.280, 215.905], ["M9", 89.280, 219.905], ["M9", 89.280, 223.905], ["M9", 89.280, 227.905], ["M9", 89.280, 231.905], ["M9", 89.280, 235.905], ["M9", 78.080, 211.905], ["M9", 78.080, 215.905], ["M9", 78.080, 219.905], ["M9", 78.080, 223.905], ["M9", 78.080, 227.905], ["M9", 78.080, 231.905], ["M9", 78.080, 235.905], ["M9", 72.480, 211.905], ["M9", 72.480, 215.905], ["M9", 72.480, 219.905], ["M9", 72.480, 223.905], ["M9", 72.480, 227.905], ["M9", 72.480, 231.905], ["M9", 72.480, 235.905], ["M9", 66.880, 211.905], ["M9", 66.880, 215.905], ["M9", 66.880, 219.905], ["M9", 66.880, 223.905], ["M9", 66.880, 227.905], ["M9", 66.880, 231.905], ["M9", 66.880, 235.905], ["M9", 187.280, 211.905], ["M9", 187.280, 215.905], ["M9", 187.280, 219.905], ["M9", 187.280, 223.905], ["M9", 187.280, 227.905], ["M9", 187.280, 231.905], ["M9", 187.280, 235.905], ["M9", 181.680, 211.905], ["M9", 181.680, 215.905], ["M9", 181.680, 219.905], ["M9", 181.680, 223.905], ["M9", 181.680, 227.905], ["M9", 181.680, 231.905], ["M9", 181.680, 235.905], ["M9", 178.880, 211.905], ["M9", 178.880, 215.905], ["M9", 178.880, 219.905], ["M9", 178.880, 223.905], ["M9", 178.880, 227.905], ["M9", 178.880, 231.905], ["M9", 178.880, 235.905], ["M9", 167.680, 211.905], ["M9", 167.680, 215.905], ["M9", 167.680, 219.905], ["M9", 167.680, 223.905], ["M9", 167.680, 227.905], ["M9", 167.680, 231.905], ["M9", 167.680, 235.905], ["M9", 290.880, 211.905], ["M9", 290.880, 215.905], ["M9", 290.880, 219.905], ["M9", 290.880, 223.905], ["M9", 290.880, 227.905], ["M9", 290.880, 231.905], ["M9", 290.880, 235.905], ["M9", 282.480, 211.905], ["M9", 282.480, 215.905], ["M9", 282.480, 219.905], ["M9", 282.480, 223.905], ["M9", 282.480, 227.905], ["M9", 282.480, 231.905], ["M9", 282.480, 235.905], ["M9", 276.880, 211.905], ["M9", 276.880, 215.905], ["M9", 276.880, 219.905], ["M9", 276.880, 223.905], ["M9", 276.880, 227.905], ["M9", 276.880, 231.905], ["M9", 276.880, 235.905], ["M9", 271.280, 211.905], ["M9", 271.280, 215.905], ["M9", 271.280, 219.905], ["M9", 271.280, 223.905], ["M9", 271.280, 227.905], ["M9", 271.280, 231.905], ["M9", 271.280, 235.905], ["M9", 268.480, 211.905], ["M9", 268.480, 215.905], ["M9", 268.480, 219.905], ["M9", 268.480, 223.905], ["M9", 268.480, 227.905], ["M9", 268.480, 231.905], ["M9", 268.480, 235.905], ["M9", 391.680, 211.905], ["M9", 391.680, 215.905], ["M9", 391.680, 219.905], ["M9", 391.680, 223.905], ["M9", 391.680, 227.905], ["M9", 391.680, 231.905], ["M9", 391.680, 235.905], ["M9", 386.080, 211.905], ["M9", 386.080, 215.905], ["M9", 386.080, 219.905], ["M9", 386.080, 223.905], ["M9", 386.080, 227.905], ["M9", 386.080, 231.905], ["M9", 386.080, 235.905], ["M9", 380.480, 211.905], ["M9", 380.480, 215.905], ["M9", 380.480, 219.905], ["M9", 380.480, 223.905], ["M9", 380.480, 227.905], ["M9", 380.480, 231.905], ["M9", 380.480, 235.905], ["M9", 372.080, 211.905], ["M9", 372.080, 215.905], ["M9", 372.080, 219.905], ["M9", 372.080, 223.905], ["M9", 372.080, 227.905], ["M9", 372.080, 231.905], ["M9", 372.080, 235.905], ["M9", 481.280, 211.905], ["M9", 481.280, 215.905], ["M9", 481.280, 219.905], ["M9", 481.280, 223.905], ["M9", 481.280, 227.905], ["M9", 481.280, 231.905], ["M9", 481.280, 235.905], ["M9", 475.680, 211.905], ["M9", 475.680, 215.905], ["M9", 475.680, 219.905], ["M9", 475.680, 223.905], ["M9", 475.680, 227.905], ["M9", 475.680, 231.905], ["M9", 475.680, 235.905], ["M9", 470.080, 211.905], ["M9", 470.080, 215.905], ["M9", 470.080, 219.905], ["M9", 470.080, 223.905], ["M9", 470.080, 227.905], ["M9", 470.080, 231.905], ["M9", 470.080, 235.905], ["M9", 590.480, 211.905], ["M9", 590.480, 215.905], ["M9", 590.480, 219.905], ["M9", 590.480, 223.905], ["M9", 590.480, 227.905], ["M9", 590.480, 231.905], ["M9", 590.480, 235.905], ["M9", 584.880, 211.905], ["M9", 584.880, 215.905], ["M9", 584.880, 219.905], ["M9", 584.880, 223.905], ["M9", 584.880, 227.905], ["M9", 584.880, 231.905], ["M9", 584.880, 235.905], ["M9", 582.080, 211.905], ["M9", 582.080, 215.905], ["M9", 582.080, 219.905], ["M9", 582.080, 223.905], ["M9", 582.080, 227.905], ["M9", 582.080, 231.905], ["M9", 582.080, 235.905], ["M9", 570.880, 211.905], ["M9", 570.880, 215.905], ["M9", 570.880, 219.905], ["M9", 570.880, 223.905], ["M9", 570.880, 227.905], ["M9", 570.880, 231.905], ["M9", 570.880, 235.905], ["M9", 237.680, 261.905], ["M9", 237.680, 265.905], ["M9", 237.680, 269.905], ["M9", 237.680, 273.905], ["M9", 237.680, 277.905], ["M9", 237.680, 281.905], ["M9", 237.680, 285.905], ["M9", 232.080, 261.905], ["M9", 232.080, 265.905], ["M9", 232.080, 269.905], ["M9", 232.080, 273.905], ["M9", 232.080, 277.905], ["M9", 232.080, 281.905], ["M9", 232.080, 285.905], ["M9", 226.480, 261.905], ["M9", 226.480, 265.905], ["M9", 226.480, 269.905], ["M9", 226.480, 273.905], ["M9", 226.480, 277.905], ["M9", 226.480, 281.905], ["M9", 226.480, 285.905], ["M9", 223.680, 261.905], ["M9", 223.680, 265.905], ["M9", 223.680, 269.905], ["M9", 223.680, 273.905], ["M9", 223.680, 277.905], ["M9", 223.680, 281.905], ["M9", 223.680, 285.905], ["M9", 341.280, 261.905], ["M9", 341.280, 265.905], ["M9", 341.280, 269.905], ["M9", 341.280, 273.905], ["M9", 341.280, 277.905], ["M9", 341.280, 281.905], ["M9", 341.280, 285.905], ["M9", 335.680, 261.905], ["M9", 335.680, 265.905], ["M9", 335.680, 269.905], ["M9", 335.680, 273.905], ["M9", 335.680, 277.905], ["M9", 335.680, 281.905], ["M9", 335.680, 285.905], ["M9", 327.280, 261.905], ["M9", 327.280, 265.905], ["M9", 327.280, 269.905], ["M9", 327.280, 273.905], ["M9", 327.280, 277.905], ["M9", 327.280, 281.905], ["M9", 327.280, 285.905], ["M9", 321.680, 261.905], ["M9", 321.680, 265.905], ["M9", 321.680, 269.905], ["M9", 321.680, 273.905], ["M9", 321.680, 277.905], ["M9", 321.680, 281.905], ["M9", 321.680, 285.905]]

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
