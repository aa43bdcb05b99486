# ======================================================================
# handoff_sdc.tcl  Self-contained SDC of one level and mode
# ======================================================================

# All three corners are loaded, so that the port budgets take the one
# register that is nearest the mean clock arrival at each of them.
set top     $::env(HANDOFF_TOP)
set mode    $::env(DCU_MODE)
set corners {SS TT FF}

# ----------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

foreach corner $corners {
    puts [format "handoff_sdc: %s %-5s %s setup %9.3f  hold %9.3f" $top $mode $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

set sdc_file $::env(HANDOFF_OUT)
write_sdc $sdc_file.new
set source [open $sdc_file.new]
set text [read $source]
close $source

# With three corners loaded, every driving cell names the SS library,
# which is missing where another corner is read. The cell name alone is
# unique, so the library is dropped.
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

# The units and the origin of the reference pins go at the head, since
# write_sdc gives neither.
set note [list \
    "$top, mode $mode, written by the timer from $::env(HANDOFF_SDC)." \
    "Times in ps and loads in fF, the units of the libraries." \
    "Port delays count from the clock pin named by -reference_pin, the" \
    "register nearest the mean clock arrival at SS, TT and FF with the" \
    "parasitics of $::env(HANDOFF_SPEF_SS)" \
    "and its TT and FF twins."]
set target [open $sdc_file w]
puts $target "# [join $note "\n# "]"
puts $target "set_units -time ps -capacitance fF"
puts -nonewline $target $text
close $target
file delete $sdc_file.new
