# ======================================================================
# dcu_part.sdc  Partition constraints, modes func and shift
# ======================================================================

# Times in ps, loads in fF. DCU_MODE selects func (the default), shift, or
# flow, which leaves scan_en free so that implementation closes both.
if {[info exists ::env(DCU_MODE)]} {
    set mode $::env(DCU_MODE)
} else {
    set mode func
}

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 1111.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 33.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist only at the typical corner, so their delays get
# 10 % either way in place of a slow and a fast view.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# scan_en is 0 in functional operation, so the scan muxes pass D.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# scan_en is 1 while the chains shift, so the scan muxes pass SI.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# Timing views are written without drivers, since a driver on clk_core
# would be counted into every arc of the view.
if {![info exists ::env(DCU_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every budget counts from the mean clock arrival at the partition's
# registers. The top adds one BUFx4 stage (40 ps), a clamp gate (25 ps)
# and its own wires (0.55 ns/mm on M6, 0.8 ns/mm on M4) to the delays
# that it receives at its pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Core port inputs: 450 ps outside the top, its port buffer and the
# 10 um outer strip (500 ps).
set core_inputs [get_ports {core_req_valid core_req_store core_req_thread* core_req_addr* core_req_wdata* core_req_mask*}]
set_input_delay {*}$outside -max 500.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs

# Core port outputs: the clamp gate, the top's port buffer and 450 ps
# outside (530 ps).
set core_outputs [get_ports {core_req_ready* core_req_store_ready core_rsp_* core_store_pending*}]
set_output_delay {*}$outside -max 530.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Request to the top queue in the outer strip: clamp gate, up to 130 um
# of M4 along the strip, the queue's write fan-out and its setup (350 ps).
set_output_delay {*}$outside -max 350.0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {req_valid req_data*}]

# Credit from a queue register beside the partition: clock to output,
# one buffer and the strip wire (250 ps).
set_input_delay {*}$outside -max 250.0 [get_ports req_credit]
set_input_delay {*}$outside -min 0.0 [get_ports req_credit]

# Return bus from the column copy of rtn_s1 in the central channel: clock
# to output, one buffer, 70 um of M4 and the second load (300 ps).
set_input_delay {*}$outside -max 300.0 [get_ports {rtn_valid rtn_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rtn_valid rtn_data*}]

# inv_done crosses the clamp and up to 590 um of the central channel to
# the responder in the east column (450 ps).
set_output_delay {*}$outside -max 450.0 [get_ports inv_done]
set_output_delay {*}$outside -min 0.0 [get_ports inv_done]

# Reset, core number and scan come from the west side of the top, up to
# 600 um away (550 ps). core_id is tied in the top, and is timed so that
# the registers that load it stay constrained.
set west_inputs [get_ports {rst_n core_id* scan_en scan_in*}]
set_input_delay {*}$outside -max 550.0 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 550.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
