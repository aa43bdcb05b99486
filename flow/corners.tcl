# ======================================================================
# corners.tcl  Slow and fast views for stages after placement
# ======================================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
source $::env(LEVEL_SETTINGS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The SRAMs have only a typical view, which serves both corners under
# the SDC's derates.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# Constraints and wire values for a loaded design
proc read_constraints {} {
    read_sdc $::env(LEVEL_SDC)
    source $::env(RC_SCRIPT)
    set_dont_use $::env(DONT_USE_CELLS)
}

# Database and DEF of a finished stage
proc save_stage {name} {
    write_db $::level_dir/$name.odb
    write_def $::level_dir/$name.def
    write_verilog $::level_dir/$name.v
}

# Slack, area and limit reports of a stage
proc report_stage {name} {
    set reports $::level_dir/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -digits 3 > $reports/${name}_hold.rpt
    report_worst_slack -max -digits 3 > $reports/${name}_summary.rpt
    report_tns -digits 3 >> $reports/${name}_summary.rpt
    report_worst_slack -min -digits 3 >> $reports/${name}_summary.rpt
    set summary [open $reports/${name}_summary.rpt a]
    foreach corner {slow fast} {
        puts $summary [format "%-5s setup %8.3f  hold %8.3f" $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    close $summary
    report_design_area >> $reports/${name}_summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${name}_electrical.rpt
}
