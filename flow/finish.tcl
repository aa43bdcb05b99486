# ======================================================================
# finish.tcl  Fill, final database and routed reports
# ======================================================================

source flow/corners.tcl

read_db $level_dir/7_route.odb

set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fillers only. Decap cells placed after routing can break spacing
# to the wires above them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

# The top joins VDD_CL and VSS on M6, so both must still be block pins.
foreach net [list $power_net $ground_net] {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        error "finish: $net is no block pin"
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {$supply_pin_layer ni $layers} {
        error "finish: $net has no pin on $supply_pin_layer"
    }
    puts "finish: $net pins on [lsort -unique $layers]"
}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
drt::check_drc -output_file $reports/final_drc.rpt
save_stage 8_final

# ----------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $level_dir/8_final.spef
read_spef $level_dir/8_final.spef

# Constraints are read once the wires are extracted, so that the port
# budgets count from the extracted clock tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage final
source flow/clock_report.tcl
if {[write_clock_report $reports/final_clock.rpt]} {
    error "finish: registers outside the clock window, see final_clock.rpt"
}
