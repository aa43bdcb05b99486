# ======================================================================
# r12_spares.tcl  Spare clusters routed into the release 1.1 partition
# ======================================================================

source flow/corners.tcl

read_db $::env(START_DB)
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# A finished start holds fillers, which would take the free sites.
remove_fillers

global_route -start_incremental
set spare_report $reports/spares.rpt
source flow/spares.tcl
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Tie and clock nets
# ----------------------------------------------------------------------

# Each leaf that gained a flop is routed again whole, together with the
# new tie nets. Other nets keep their wires.
foreach net $spare_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/spares_congestion.rpt
detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $reports/spares_drc.rpt \
    -verbose 1

save_stage 7_route
