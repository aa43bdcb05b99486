# ======================================================================
# global_route.tcl  Top global route and two rounds of repair
# ======================================================================

source flow/corners.tcl
source flow/dcu_top/clock_report.tcl

read_db $level_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer

set views [dict create slow $::env(PART_VIEW_SS) fast $::env(PART_VIEW_FF)]
set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
write_top_clock_report $reports/groute_tree.rpt $views

# ----------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------

# Moved and new cells are legalized and only their nets routed again.
proc repair_and_reroute {} {
    global route_margin hold_margin reports
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -setup_margin $route_margin
    repair_timing -hold -hold_margin $hold_margin
    global_route -start_incremental
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
}

repair_and_reroute

# Nets that the incremental route led round the crowded strips are
# repaired once more on their new routes.
repair_and_reroute
check_placement -verbose

# ----------------------------------------------------------------------
# Antennas and reports
# ----------------------------------------------------------------------

check_antennas -report_file $reports/groute_antenna.rpt
estimate_parasitics -global_routing
report_stage groute
write_top_clock_report $reports/groute_clock.rpt $views

save_stage 6_groute
