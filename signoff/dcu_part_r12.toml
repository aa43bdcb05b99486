# ----------------------------------------------------------------------
# dcu_part_r12.toml  Sign-off of the partition at release 1.2
# ----------------------------------------------------------------------

include = "signoff/dcu_part.limits.toml"
design  = "designs/dcu_part_eco.json"

# The partition's RTL is that of release 1.1, so its synthesized netlist
# stands.
[files]
synth = "build/eco/dcu_part/synth.v"
def   = "build/r12/dcu_part/8_final.def"
gds   = "build/r12/dcu_part/final.gds"

# ======================================================================
# Spare cells of release 1.2
# ======================================================================

# Only spare clusters and their wires are added. The comparison covers
# the cells of the start, so the spares need no entry.
[frozen]
start  = "build/eco/dcu_part/8_final.def"
keep   = ["pins", "outline", "placement"]
reason = "release 1.2 adds spare cells to the routed partition of release 1.1, whose outline and pins the top uses and whose cells stay where they are"

[[goal]]
figure = "bench_stream_store_accepts_pct"
min    = 99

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

# ======================================================================
# Scan and structure
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what   = "unread_input"
names  = ["core_req_addr[0]", "core_req_addr[1]", "core_req_addr[2]"]
reason = "a request addresses a dword, and core_req_mask picks the bytes within it"

[[allow]]
what   = "unread_input"
names  = ["rtn_data[128]", "rtn_data[129]", "rtn_data[130]", "rtn_data[131]"]
reason = "bits 131 to 128 of the return packet carry no field"
