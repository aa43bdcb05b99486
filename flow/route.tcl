# ======================================================================
# route.tcl  Detailed route of a globally routed level
# ======================================================================

source flow/corners.tcl

read_db $level_dir/6_groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $reports/route_drc.rpt \
    -verbose 1

save_stage 7_route
