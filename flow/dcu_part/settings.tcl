# ======================================================================
# settings.tcl  Partition floorplan, grid and placement settings
# ======================================================================

# One "set name value" a line; the Python scripts read this file too.

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Utilization counts standard cells and SRAMs over the core after the
# clock tree and hold repair. Layout 05 grew from 4,402 um2 synthesized
# (scan flops included) to 5,054 um2 there, and from 4,644 um2 placed
# (taps included) to 5,025 um2 at the floorplan check's count.
set utilization       0.52
set utilization_band  0.01
set repair_growth     1.148
set tree_growth       1.082
set core_margin       2.16
set site_width        0.054
set row_height        0.27
set width_step        0.432
set height_step       2.16
set outer_edge        north

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set data_macro        fakeram_256x64
set tag_macro         fakeram7_128x64
set fill_macro        fakeregfile_64x64
set macro_halo        2.0
set macro_edge_slack  0.1

# The lowest M4 pins of an SRAM lie 48 nm above its edge, and the M4
# obstruction of the SRAM below is wide metal that needs 72 nm. Stacked and
# side-by-side macros are kept a row apart, rounded up to six M4 tracks so
# that their pins stay on the track grid.
set macro_gap         0.288

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set outer_pins        {core_req_* core_rsp_* core_store_pending* clk_core rst_n core_id* req_credit req_valid req_data*}
set inner_pins        {scan_en scan_in* rtn_valid rtn_data* inv_done scan_out*}
set pin_layer_ns      M5
set pin_layer_ew      M4
set pin_corner_keep   4.32

# ----------------------------------------------------------------------
# Routing and power
# ----------------------------------------------------------------------

set min_layer         M2
set max_layer         M6
set strap_m5_width    0.12
set strap_m5_spacing  0.072
set strap_m5_pitch    5.4
set strap_m5_offset   0.3
set power_net         VDD_CL
set ground_net        VSS
set supply_pin_layer  M6
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains       4
set scan_clock        clk_core
set scan_enable       scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_port_buffer  BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density     0.60

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_wire_layer  M5
set clock_min_layer   M4
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx12f_ASAP7_75t_L}
set clock_max_skew    20.0
set clock_max_slew    60.0
set clock_window      30.0
set cts_setup_margin  15.0

# Sign-off has read hold up to 3.5 ps below this margin, and 5 ps must
# stay in the block for flat timing at the top.
set hold_margin       10.0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_margin      5.0
set fill_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
