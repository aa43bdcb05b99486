# ======================================================================
# checks.tcl  Constraint, macro and supply checks of a placed level
# ======================================================================

source flow/common.tcl

read_db $level_dir/4_place.odb
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------

# Every query of the SDC must find an object; the plain commands only warn.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::any_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::any_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_constraints} message]} {
    lappend failures "constraints: $message"
}

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------

estimate_parasitics -placement
with_output_to_variable gaps {check_setup -verbose}
if {[string trim $gaps] ne ""} {
    lappend failures "constraints: check_setup found gaps\n$gaps"
}

# ----------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: not fixed ([$macro getPlacementStatus])"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name: off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    foreach other $macros {
        if {[$other getName] <= $name} continue
        set other_box [$other getBBox]
        set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$width > 0 && $height > 0} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid is not whole: $message"
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures]} {
    puts "CHECKS FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CHECKS PASSED: constraints, macros and supplies of $level"
