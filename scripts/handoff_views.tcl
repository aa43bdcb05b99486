# ======================================================================
# handoff_views.tcl  Liberty view and abstract of one level
# ======================================================================

# Each run writes one corner of one mode. With several corners loaded,
# the fast view would take the slow clock-to-output and hide hold misses.
set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode   $::env(DCU_MODE)

# DCU_VIEWS leaves set_driving_cell out of the SDC, because the clock
# port's driver would be counted into every arc of the view.
if {![info exists ::env(DCU_VIEWS)]} {
    error "handoff_views: DCU_VIEWS must be set"
}

# ----------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

set lib_file $::env(HANDOFF_LIB)
write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $lib_file.new

# Corner, mode and caveats head the file
set note [list \
    "$level at corner $corner, mode $mode, with the parasitics of" \
    "$::env(HANDOFF_SPEF)." \
    "The SRAM timing below rests on views of the typical corner alone," \
    "derated by 10 % either way in place of slow and fast views, so every" \
    "figure of this view is an estimate."]
if {[info exists ::env(HANDOFF_NOTE)]} {
    lappend note {*}[split $::env(HANDOFF_NOTE) "\n"]
}
set source [open $lib_file.new]
set text [read $source]
close $source
set target [open $lib_file w]
puts $target "/*\n * [join $note "\n * "]\n */"
puts -nonewline $target $text
close $target
file delete $lib_file.new

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
