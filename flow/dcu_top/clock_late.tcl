# ======================================================================
# clock_late.tcl  Late top registers and the tree above them
# ======================================================================

# Reads a finished top stage (CLOCK_LATE_STAGE, default 8_final) with
# its extracted parasitics, and lists at the slow corner every top
# register of clk_core that sees its clock more than CLOCK_LATE_PS
# (default 20) after the mean of the top's registers, grouped by the
# leaf cell that clocks it, with each cell of the tree above that leaf:
# place, input slew, load and arrival. For each such leaf it then lists
# the other sinks of its driver, and the clock nets under the same clock
# gate (or none) whose driver lies within CLOCK_LATE_REACH um (default
# 120) and arrives earlier than the leaf's own input, as candidates for
# clock_leaf_moves. It changes nothing. Output goes to
# reports/clock_late.rpt.

source flow/corners.tcl
source flow/dcu_top/clock_report.tcl

set stage [expr {[info exists ::env(CLOCK_LATE_STAGE)] ? $::env(CLOCK_LATE_STAGE) : "8_final"}]
set late_ps [expr {[info exists ::env(CLOCK_LATE_PS)] ? $::env(CLOCK_LATE_PS) : 20.0}]
set reach_um [expr {[info exists ::env(CLOCK_LATE_REACH)] ? $::env(CLOCK_LATE_REACH) : 120.0}]

read_db $level_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $level_dir/$stage.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [expr {($::dbu == 0) ? 0 : double([$box xMin] + [$box xMax]) / 2 / $::dbu}] \
                 [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# The clock input term of a tree cell or register
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival_of {iterm} {
    return [clock_latency_of [pin_of $iterm] slow clk_core]
}

# The clock gate above a clock net, or "" on the ungated tree. A leaf
# may move only to a net under the same gate.
proc gate_above {net} {
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm ENA] ne "NULL"} {
            return [$inst getName]
        }
        set input [clock_input $inst]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc net_load {net} {
    set cap 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [pin_of $iterm]
            set lib_pin [get_lib_pins -of_objects $pin]
            if {[llength $lib_pin]} {
                set cap [expr {$cap + [get_property [lindex $lib_pin 0] capacitance]}]
            }
        }
    }
    return $cap
}

set out [open $level_dir/reports/clock_late.rpt w]

# ----------------------------------------------------------------------
# Registers and their mean
# ----------------------------------------------------------------------

set times {}
set by_leaf [dict create]
foreach pin [all_registers -clock [get_clocks clk_core] -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set latency [clock_latency_of $pin slow clk_core]
    if {$latency eq ""} continue
    lappend times [list [$inst getName] $latency $iterm]
}
set sum 0.0
foreach entry $times {
    set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $times]}]
puts $out [format "stage %s, %d registers of clk_core, mean %.1f ps at slow; listed: over %+.1f ps" \
    $stage [llength $times] $mean $late_ps]

foreach entry [lsort -real -decreasing -index 1 $times] {
    lassign $entry name latency iterm
    if {$latency - $mean <= $late_ps} break
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend by_leaf [$leaf getName] [format "%+6.1f %s" [expr {$latency - $mean}] $name]
}

# ----------------------------------------------------------------------
# Each late leaf, its tree and candidate nets
# ----------------------------------------------------------------------

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
        lappend clock_nets $net
    }
}

dict for {leaf_name lines} $by_leaf {
    puts $out ""
    puts $out "== leaf $leaf_name, [llength $lines] late registers"
    foreach line [lrange $lines 0 7] {
        puts $out "   $line"
    }
    if {[llength $lines] > 8} {
        puts $out "   ..."
    }
    set inst [$block findInst $leaf_name]
    set chain {}
    while {$inst ne "NULL"} {
        set input [clock_input $inst]
        if {$input eq "NULL"} break
        lappend chain $inst
        set net [$input getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
        set inst [[$net getFirstOutput] getInst]
    }
    puts $out [format "   %-34s %-18s %8s %8s %8s %8s %8s %5s" cell master x_um y_um in_ps out_ps slew_ps fanout]
    foreach cell $chain {
        lassign [centre_um $cell] x y
        set input [clock_input $cell]
        set output [output_term $cell]
        set in_arrival [arrival_of $input]
        set out_arrival [expr {$output eq "NULL" ? "" : [format %.1f [arrival_of $output]]}]
        set slew [get_property [pin_of $input] slew_max]
        set fanout [expr {$output eq "NULL" ? 0 : [llength [[$output getNet] getITerms]] - 1}]
        puts $out [format "   %-34s %-18s %8.1f %8.1f %8.1f %8s %8.1f %5d" [$cell getName] \
            [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} [[$cell getMaster] getName]] \
            $x $y $in_arrival $out_arrival $slew $fanout]
    }

    # The other sinks of the leaf's driver
    set leaf [$block findInst $leaf_name]
    lassign [centre_um $leaf] lx ly
    set own_net [[clock_input $leaf] getNet]
    set own_in [arrival_of [clock_input $leaf]]
    set own_gate [gate_above $own_net]
    puts $out [format "   sinks of %s (%s):" [$own_net getName] \
        [expr {$own_gate eq "" ? "ungated" : "under $own_gate"}]]
    foreach iterm [$own_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        lassign [centre_um $sink] sx sy
        set output [output_term $sink]
        set fanout [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? 0 : [llength [[$output getNet] getITerms]] - 1}]
        puts $out [format "     %-34s %8.1f %8.1f  in %7.1f ps  slew %6.1f  fanout %3d" [$sink getName] $sx $sy \
            [arrival_of $iterm] [get_property [pin_of $iterm] slew_max] $fanout]
    }

    # Nets under the same gate whose driver is near and earlier than the
    # leaf's input
    set candidates {}
    foreach net $clock_nets {
        if {$net eq $own_net} continue
        set driver [$net getFirstOutput]
        set dinst [$driver getInst]
        lassign [centre_um $dinst] dx dy
        set distance [expr {abs($dx - $lx) + abs($dy - $ly)}]
        if {$distance > $reach_um} continue
        set darrival [arrival_of $driver]
        if {$darrival eq "" || $darrival >= $own_in} continue
        if {[gate_above $net] ne $own_gate} continue
        set sinks [expr {[llength [$net getITerms]] - 1}]
        lappend candidates [list [$net getName] $distance $darrival $sinks [$dinst getName]]
    }
    puts $out [format "   candidates (driver within %.0f um, earlier than the leaf input at %.1f ps):" $reach_um $own_in]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 9] {
        lassign $candidate name distance darrival sinks dname
        puts $out [format "     %-36s %6.1f um  driver out %7.1f ps  %3d sinks  (%s)" $name $distance $darrival $sinks $dname]
    }
}
close $out
puts "clock late: [dict size $by_leaf] leaves, report in $level_dir/reports/clock_late.rpt"
