# ======================================================================
# flat_capture_tight_clock.sdc  Capture constraints, clk_core squeezed
# ======================================================================

# The setup uncertainty of clk_core grows from 33 to 9,500 ps, which
# times every clk_core path as if the period were 500 ps, and its hold
# uncertainty from 8 to 30 ps. A capture session must fail on both.
source [file join [file dirname [info script]] ../../constraints/dcu_top_capture.sdc]
set_clock_uncertainty -setup 9500.0 [get_clocks clk_core]
set_clock_uncertainty -hold  30.0   [get_clocks clk_core]
