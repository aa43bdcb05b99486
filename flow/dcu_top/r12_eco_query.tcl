# ======================================================================
# r12_eco_query.tcl  Slack of the scanned top on sign-off parasitics
# ======================================================================

# One mode and one corner a session, as in sign-off. The slow corner
# lists the endpoints near the setup floor, the fast corner the hold
# misses, each into eco/MODE_CORNER.tsv as pin and slack in ps.

set level_dir $::env(LEVEL_DIR)
source $::env(LEVEL_SETTINGS)
set mode $::env(DCU_MODE)
set corner $::env(ECO_CORNER)
set eco_dir $level_dir/eco
file mkdir $eco_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $level_dir/7_scan.odb
read_spef $::env(ECO_SPEF_DIR)/$corner.spef

# Sign-off's own constraints of the mode and corner, which it writes in
# ns while the session counts in ps
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
source $::env(ECO_SDC_DIR)/$mode/$corner/effective.sdc
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

if {$corner eq "SS"} {
    set side max
    set limit [expr {$r12_setup_floor + $r12_setup_window}]
} else {
    set side min
    set limit $r12_hold_target
}
set handle [open $eco_dir/${mode}_$corner.tsv w]
set ends [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $ends {
    puts $handle [format "%s\t%.2f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
close $handle

puts [format "r12 eco query: %s %s, %d endpoints below %.1f ps, setup %.2f ps, hold %.2f ps" $mode $corner \
          [llength $ends] $limit [worst_slack -max] [worst_slack -min]]
