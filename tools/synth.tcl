# ======================================================================
# synth.tcl  Synthesis script for gatesyn, both levels
# ======================================================================

# Arguments
lassign $argv top out_dir sdc blackboxes
set sources [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Standard cells first, since the first file sets the time unit (ps),
# then the SRAM views.
read_liberty $env(SLOW_LIBS)
read_liberty $env(MACRO_LIBS)
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEFS)
read_lef $env(MACRO_LEFS)

# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed
# by hand or by the scan swap, never by mapping.
set_dont_use [concat $env(DONT_USE_CELLS) DFFHQx4_ASAP7_75t_* SDF* ICG*]

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the register
# record and the equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# The price of the leakiest Vt holds SLVT under 35 % of the cells.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set read_options [list -top $top]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options $sources
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $sdc

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
