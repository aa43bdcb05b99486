# ----------------------------------------------------------------------
# dcu_part.limits.toml  Partition limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 44000                      # twice the 22,000-cell estimate

# 3 % at 1.25 times the workload's power is 2.4 % at that power,
# shared as 0.8 % in the partition and 1.6 % in the top
[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Outline at 52 % utilization: standard cells (5,054 um2 after the tree
# and hold repair) and the eight SRAMs (3,999 um2) over the core area,
# with a 2.16 um ring, is 18,573 um2. The bounds are 53 % and 51 %.
[[goal]]
figure = "die_area_um2"
min    = 18200
max    = 18950
