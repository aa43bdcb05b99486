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
