# ======================================================================
# dcu_top_capture.sdc  Stuck-at capture modes of the top
# ======================================================================

# Read after the effective constraints of a shift sign-off run, whose
# clocks, derates, loads, port budgets and crossings it keeps. DCU_MODE
# selects capture1 (test_mode 1, the capture and ramseq groups) or
# capture0 (test_mode 0, the tm0 group).
if {![info exists ::env(DCU_MODE)] || $::env(DCU_MODE) ni {capture1 capture0}} {
    error "dcu_top_capture.sdc needs DCU_MODE capture1 or capture0"
}
set capture_test_mode [dict get {capture1 1 capture0 0} $::env(DCU_MODE)]

# ----------------------------------------------------------------------
# clk_core and clk_reg
# ----------------------------------------------------------------------

# Both clocks keep the shift period of 10 ns. A pattern pulses one
# clock only, and a ramseq pattern's three clk_core pulses come at the
# same period, so every path within a clock is one 10 ns cycle.

# The crossings stay asynchronous, as in functional operation, with the
# 1,111 ps bound on the synchronized words and no hold check. No pattern
# launches on one clock and captures on the other, so the bound only
# adds margin here.

# The reset pins are plain inputs in capture, applied before the pulse
# and held through it. They keep the 1,111 ps bound to the first
# synchronizer stage and no hold check.

# ----------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------

# scan_en and test_mode change only in the dead cycles around a
# capture, with both clocks stopped low, so their transitions need no
# timing and both pins are held constant. These values replace the
# shift values of 1.

# Scan muxes and clock gates pass functional data and enables
set_case_analysis 0 [get_ports scan_en]

# At 1 every clamp is open, at 0 the clamps follow clamp_near
set_case_analysis $capture_test_mode [get_ports test_mode]
