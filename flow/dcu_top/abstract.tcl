# ======================================================================
# abstract.tcl  Early partition views from its placed database
# ======================================================================

# One corner per session, because with two loaded the fast view takes
# the slow clock-to-output and hides hold misses at the top.
set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_db $::env(PART_DB)
read_sdc $::env(LEVEL_SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

# Every layer that the partition uses is blocked over its whole area, so
# the top cannot route below M7 where the partition's own wires will go.
if {$::env(VIEW_LEF) == 1} {
    write_abstract_lef -bloat_occupied_layers $out_dir/dcu_part.lef
}

# ----------------------------------------------------------------------
# Power estimate
# ----------------------------------------------------------------------

# Only the share between the rails is taken from it, for the bumps. The
# inputs toggle on a fifth of the cycles, as a stand-in for the peak
# workload until its activity exists.
if {$::env(VIEW_LEF) == 1} {
    set_power_activity -input -activity 0.2
    report_power > $out_dir/dcu_part_power.rpt
}

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

write_timing_model -library_name dcu_part_$corner -cell_name dcu_part $out_dir/dcu_part_$corner.lib
