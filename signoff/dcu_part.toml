# ----------------------------------------------------------------------
# dcu_part.toml  Sign-off configuration of the partition
# ----------------------------------------------------------------------

include = "signoff/dcu_part.limits.toml"
design  = "designs/dcu_part.json"

[files]
synth = "build/dcu_part/synth.v"
def   = "build/dcu_part/4_place.def"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dcu_part.sdc"]
vars = { DCU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dcu_part.sdc"]
vars = { DCU_MODE = "shift" }

# ======================================================================
# Memories
# ======================================================================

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
# Partition boundary
# ======================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name     = "core_id*"
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "core_*"
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.53]

[[timing.port]]
name     = "req_credit"
input_ns = [0.0, 0.25]

[[timing.port]]
name      = "req_*"
output_ns = [0.0, 0.35]

[[timing.port]]
name     = "rtn_*"
input_ns = [0.0, 0.30]

[[timing.port]]
name      = "inv_done"
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.55]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
