# ======================================================================
# views.tcl  Abstract and timing view of a routed level
# ======================================================================

# Each corner is written by a run of its own. With several corners loaded,
# every view would take the slow corner's clock-to-output and hide hold
# at the top.
set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set corner    $::env(VIEW_CORNER)
source $::env(LEVEL_SETTINGS)

# ----------------------------------------------------------------------
# Views of this corner
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set corner_libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_db $level_dir/8_final.odb

# ----------------------------------------------------------------------
# Extracted wires and constraints
# ----------------------------------------------------------------------

# The platform has one set of extraction rules, so every corner reads the
# final stage's SPEF.
read_spef $level_dir/8_final.spef

# DCU_VIEWS leaves set_driving_cell out of the SDC, because the clock
# port's driver would be counted into every arc of the view.
if {![info exists ::env(DCU_VIEWS)]} {
    error "views: DCU_VIEWS must be set"
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level \
    $level_dir/views/${level}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
}
