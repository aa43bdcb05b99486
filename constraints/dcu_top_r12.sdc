# ======================================================================
# dcu_top_r12.sdc  Scan bits 35 to 40 of release 1.2, after dcu_top.sdc
# ======================================================================

# Read after constraints/dcu_top.sdc, whose clocks, modes, loads and
# mean arrivals it uses. Bits 35 to 40 carry the pieces of the top's
# clk_core chains, so they take the budget of the other clk_core scan
# bits: 200 ps outside the top at either end.

# ----------------------------------------------------------------------
# clk_core scan bits
# ----------------------------------------------------------------------

set r12_scan_in {}
set r12_scan_out {}
for {set chain 35} {$chain <= 40} {incr chain} {
    lappend r12_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend r12_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 200.0 $r12_scan_in
set_input_delay {*}$core_outside -min 0.0 $r12_scan_in
set_output_delay {*}$core_outside -max 200.0 $r12_scan_out
set_output_delay {*}$core_outside -min 0.0 $r12_scan_out
