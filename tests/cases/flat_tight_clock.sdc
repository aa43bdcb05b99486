# ======================================================================
# flat_tight_clock.sdc  Top constraints with clk_core 270 ps short
# ======================================================================

# The setup uncertainty of clk_core grows from 33 to 303 ps, which times
# every clk_core path as if the period were 841 ps, so flat timing must
# fail on setup.
source [file join [file dirname [info script]] ../../constraints/dcu_top.sdc]
set_clock_uncertainty -setup 303.0 [get_clocks clk_core]
