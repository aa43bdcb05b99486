# ======================================================================
# common.tcl  Views, settings and stage results shared by every stage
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
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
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
