# ----------------------------------------------------------------------
# dcu_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/dcu_top.limits.toml"
design  = "design.json"

[files]
synth = "build/dcu_top/synth.v"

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
