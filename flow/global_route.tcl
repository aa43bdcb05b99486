# ======================================================================
# global_route.tcl  Global route and repair on routed estimates
# ======================================================================

source flow/corners.tcl

read_db $level_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer

set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $route_margin
repair_timing -hold -hold_margin $hold_margin

# Moved and new cells are legalized and only their nets routed again.
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
check_placement -verbose

# ----------------------------------------------------------------------
# Antennas and reports
# ----------------------------------------------------------------------

check_antennas -report_file $reports/groute_antenna.rpt
estimate_parasitics -global_routing
report_stage groute
source flow/clock_report.tcl
write_clock_report $reports/groute_clock.rpt

save_stage 6_groute
