# ======================================================================
# floorplan.tcl  Outline, macros, taps, pins and scan flops
# ======================================================================

source flow/common.tcl

read_verilog $level_dir/synth.v
link_design $level
read_constraints

# ----------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------

source $level_dir/floorplan_plan.tcl
source $::env(TRACKS)
set_routing_layers -signal $min_layer-$max_layer

# Macros stand flush with the core edge, so no row narrower than 14 um is
# left beside them without a tap.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source $level_dir/pins_plan.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source flow/scan_swap.tcl

save_stage 2_floorplan
