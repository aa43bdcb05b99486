# ----------------------------------------------------------------------
# dcu_top.limits.toml  Top-level limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000                      # twice the 15,000-cell estimate

# 3 % at 1.25 times the workload's power is 2.4 % at that power,
# shared as 0.8 % in the partition and 1.6 % in the top
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets
[[timing.port]]
name      = "xbar_*"
modes     = ["func"]
input_ns  = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "core*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Throughput: loads accepted per partition per cycle, in percent
[[goal]]
figure = "bench_accepts_per_cycle_pct"
min    = 99.0

# Outline: eight partitions at 51 % utilization or more in two rows of
# four, 10 um channels and strips and the 40 um east column, 192,400 um2
[[goal]]
figure = "die_area_um2"
max    = 193500
