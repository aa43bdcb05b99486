# ======================================================================
# place.tcl  Global placement, scan stitch, repair and legal placement
# ======================================================================

source flow/common.tcl

read_db $level_dir/3_power.odb
read_constraints
set_routing_layers -signal $min_layer-$max_layer

# ----------------------------------------------------------------------
# First placement and scan stitch
# ----------------------------------------------------------------------

global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl
global_connect

# ----------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------

repair_design
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set reports $level_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_worst_slack -max -digits 3 > $reports/place_summary.rpt
report_tns -digits 3 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

save_stage 4_place
