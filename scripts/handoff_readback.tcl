# ======================================================================
# handoff_readback.tcl  Hand-off views of one level read back
# ======================================================================

# The last line is READBACK PASS when every view was read and matched.
# Names that match nothing only warn, so make also fails on warnings.
set top $::env(HANDOFF_TOP)
set failures 0

proc fail {text} {
    incr ::failures
    puts "READBACK FAIL $text"
}

# ----------------------------------------------------------------------
# Netlist and views below it
# ----------------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
read_spef $::env(HANDOFF_SPEF)

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ports [lsort $ports]
puts "readback: $top links [llength [$block getInsts]] instances, [llength $ports] signal ports"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        fail "[$inst getName]: no Liberty cell for [$master getName]"
    }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The SDC must read with no environment and no file of the sign-off
# installation.
set sdc $::env(HANDOFF_SDC)
set channel [open $sdc]
set text [read $channel]
close $channel
foreach line [split $text "\n"] {
    if {[regexp {^\s*source\M|::env\M|\$env\(|mean_(clock_)?arrival|/opt/signoff} $line]} {
        fail "$sdc: not self-contained ($line)"
        break
    }
}

if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}
set_propagated_clock [all_clocks]

foreach side {max min} {
    set constrained 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        if {abs([$path slack]) < 1e20} {
            incr constrained
        }
    }
    if {$constrained} {
        puts "readback: $constrained path groups constrained for $side"
        report_checks -path_delay $side -digits 3 -format end
    } else {
        fail "$sdc: no constrained $side path"
    }
}

# ----------------------------------------------------------------------
# Abstract and timing model of this level
# ----------------------------------------------------------------------

# Both must hold exactly the netlist's signal ports
proc compare {what names} {
    set names [lsort -unique $names]
    set missing [lmap port $::ports { if {$port in $names} continue; set port }]
    set extra [lmap name $names { if {$name in $::ports} continue; set name }]
    if {[llength $missing] || [llength $extra]} {
        fail "$what: [llength $missing] ports missing ([lrange $missing 0 4]),\
            [llength $extra] pins extra ([lrange $extra 0 4])"
    } else {
        puts "readback: $what holds the [llength $names] signal ports of the netlist"
    }
}

read_lef $::env(HANDOFF_ABSTRACT)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "$::env(HANDOFF_ABSTRACT): no macro $top"
} else {
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend pins [$mterm getName]
        }
    }
    compare "LEF $top" $pins
    puts "readback: LEF $top supplies [lsort $supplies]"
}

read_liberty $::env(HANDOFF_MODEL)
set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} {
    fail "$::env(HANDOFF_MODEL): [llength $cells] Liberty cells named $top"
} else {
    set pins {}
    foreach pin [get_lib_pins -quiet [get_full_name $cells]/*] {
        if {![$pin is_bus]} {
            lappend pins [get_property $pin name]
        }
    }
    compare "Liberty $top" $pins
}

if {$failures} {
    puts "READBACK FAIL $top: $failures problems"
    exit 1
}
puts "READBACK PASS $top"
