# ======================================================================
# clock_report.tcl  Top clock arrival at its flops and partitions
# ======================================================================

source flow/clock_report.tcl

# Insertion delay of a partition view at its clock pin, interpolated at
# the pin's slew from the view's max_clock_tree_path table (rise)
proc view_insertion {lib_file pin_name slew} {
    set handle [open $lib_file]
    set head [read $handle]
    close $handle
    set at [string first "pin(\"$pin_name\")" $head]
    if {$at < 0} {
        error "clock report: no pin $pin_name in $lib_file"
    }
    set text [string range $head $at end]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
            $text -> template values]} {
        error "clock report: no max_clock_tree_path at $pin_name in $lib_file"
    }
    set at [string first "lu_table_template($template)" $head]
    if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $head $at end] -> index]} {
        error "clock report: no template $template in $lib_file"
    }
    set xs [split $index ,]
    set ys [split $values ,]
    if {$slew <= [lindex $xs 0]} {
        return [lindex $ys 0]
    }
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x1 [lindex $xs $i]
        if {$slew <= $x1} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set y0 [lindex $ys [expr {$i - 1}]]
            set y1 [lindex $ys $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $ys end]
}

# Slew at a pin: the largest at the slow corner, the smallest at the
# fast one, which a timer with both corners gives as its bounds
proc pin_slew {pin corner} {
    get_property $pin [expr {$corner eq "fast" ? "slew_min" : "slew_max"}]
}

# Latency of a pin's rising edge of one clock, midway between its early
# and late arrival, or "" if that clock does not reach it
proc clock_latency_of {pin corner clock_name} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# For each clock and corner: the top's own registers (latency, spread and
# the worst distance from their mean), then every partition, whose
# registers see the pin's latency plus the view's insertion delay. Each
# line is held to the window around the top registers' mean. Spare flops
# (cells named spare_*, which the spares script places) are on no path
# until an ECO uses them, so they are listed apart and not judged.
# Returns the count of failed lines.
proc write_top_clock_report {file views} {
    global clock_window part_master part_clock_pin
    set block [ord::get_db_block]

    set out [open $file w]
    set failed 0
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set registers {}
        set spares {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[string match spare_* [$inst getName]]} {
                lappend spares $pin
            } else {
                lappend registers $pin
            }
        }
        puts $out "==== $clock_name, [llength $registers] top registers, [llength $spares] spare flops"
        puts $out [format "%-6s %-22s %9s %9s %9s %9s %9s  %s" \
            corner sinks min_ps mean_ps max_ps skew_ps worst_ps verdict]

        foreach corner {slow fast} {
            set times {}
            foreach pin $registers {
                set latency [clock_latency_of $pin $corner $clock_name]
                if {$latency ne ""} {
                    lappend times $latency
                }
            }
            if {[llength $times] == 0} {
                puts $out [format "%-6s %-22s  no propagated clock" $corner registers]
                incr failed
                continue
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set worst [expr {max($high - $mean, $mean - $low)}]
            set verdict [expr {$worst <= $clock_window ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                incr failed
            }
            puts $out [format "%-6s %-22s %9.1f %9.1f %9.1f %9.1f %9.1f  %s" \
                $corner registers $low $mean $high [expr {$high - $low}] $worst $verdict]

            # Spare flops are on no path until an ECO uses one, so they are
            # listed against the registers' mean but not judged.
            set spare_times {}
            foreach pin $spares {
                set latency [clock_latency_of $pin $corner $clock_name]
                if {$latency ne ""} {
                    lappend spare_times $latency
                }
            }
            if {[llength $spare_times]} {
                set spare_low [tcl::mathfunc::min {*}$spare_times]
                set spare_high [tcl::mathfunc::max {*}$spare_times]
                puts $out [format "%-6s %-22s %9.1f %9s %9.1f  from mean %+6.1f to %+6.1f  not judged" \
                    $corner "spare flops" $spare_low "" $spare_high \
                    [expr {$spare_low - $mean}] [expr {$spare_high - $mean}]]
            }

            # Partitions on this clock
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ne $part_master} continue
                set name [$inst getName]
                set pin [get_pins $name/$part_clock_pin]
                set latency [clock_latency_of $pin $corner $clock_name]
                if {$latency eq ""} continue
                set slew [pin_slew $pin $corner]
                set inside [view_insertion [dict get $views $corner] $part_clock_pin $slew]
                set arrival [expr {$latency + $inside}]
                set offset [expr {$arrival - $mean}]
                set verdict [expr {abs($offset) <= $clock_window ? "PASS" : "FAIL"}]
                if {$verdict eq "FAIL"} {
                    incr failed
                }
                puts $out [format "%-6s %-22s pin %6.1f + view %6.1f = %6.1f  from mean %+6.1f  slew %5.1f  %s" \
                    $corner $name $latency $inside $arrival $offset $slew $verdict]
            }
        }
        puts $out ""
    }
    puts $out "limit: every top register, and every partition's registers, within $clock_window ps of the"
    puts $out "mean of the top registers of their clock, at each corner; spare flops are listed, not judged"
    close $out
    puts "clock report: [file tail $file], [expr {$failed ? "FAIL" : "PASS"}]"
    return $failed
}
