# ======================================================================
# place.tcl  Top placement, scan stitch, repair and legal placement
# ======================================================================

source flow/common.tcl

read_db $level_dir/3_power.odb
read_constraints
set_routing_layers -signal $min_layer-$max_layer

# ----------------------------------------------------------------------
# Queue fences
# ----------------------------------------------------------------------

# Left free, the queues drift toward the arbiter, and the crossbar output
# flops toward the queues, 300 um from their pins. Each queue with its
# logic and clamps is fenced in the strip beside its partition, and the
# arbiter, responder and register port in their own areas, for global
# placement. The return-bus copies stay in place unaided and are left
# free. The fences go before repair, so that new buffers can stand beside
# the cells they serve.
#
# The gates that the queues share with the arbiter are left free, and
# outside the fences only the central channel had rows for them, whose
# horizontal tracks their wires then overflowed. The east fence leaves a
# band along its west edge, beside the arbiter and the ends of the
# strips, where they can stand instead.
source flow/dcu_top/units.tcl
set logic [unit_logic [unit_members] $unit_net_pins $unit_depth $hub_units $late_units]
lassign [dict get $regions east] x1 y1 x2 y2
set boxes [dict create east [list [expr {$x1 + $hub_free_band}] $y1 $x2 $y2]]
fence_units $logic [lsearch -all -inline -not [dict keys $regions] column_*] $boxes

# ----------------------------------------------------------------------
# First placement and scan stitch
# ----------------------------------------------------------------------

global_placement -skip_io -density $place_density
source flow/dcu_top/scan_stitch.tcl
global_connect

# ----------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density
remove_fences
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

report_units [unit_members] $reports/place_units.rpt

# Request path from the queues through the arbiter to the crossbar, and
# the return bus from rtn_s0 to the column copies and the partitions
set paths $reports/place_paths.rpt
set out [open $paths w]
close $out
foreach {title from to} {
    "queue to arbiter"      {g_queue*}     {u_arb*}
    "arbiter to queue"      {u_arb*}       {g_queue*}
    "arbiter to crossbar"   {u_arb*}       {}
    "rtn_s0 to column"      {u_rtn.s0_*}   {u_rtn.s1_*}
    "column to partition"   {u_rtn.s1_*}   {u_part*}
    "partition to queue"    {u_part*}      {g_queue*}
} {
    set arguments [list -from [get_cells $from]]
    if {$to ne ""} {
        lappend arguments -to [get_cells $to]
    } else {
        lappend arguments -to [all_outputs]
    }
    set out [open $paths a]
    puts $out "==== $title"
    close $out
    report_checks -path_delay max {*}$arguments -format full -fields {fanout cap} -digits 3 >> $paths
}

# Power of the top's own cells for the bump split, with the inputs
# toggling on a fifth of the cycles as in the partition's estimate
set_power_activity -input -activity 0.2
report_power > $reports/place_power.rpt

save_stage 4_place
