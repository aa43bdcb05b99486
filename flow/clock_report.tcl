# ======================================================================
# clock_report.tcl  Insertion delay and skew at register clock pins
# ======================================================================

# Latency of a pin's rising clock edge at one corner, midway between its
# early and late arrival, or "" if the clock does not reach it
proc clock_latency_at {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Latency, spread and distance from the mean at each corner. Registers
# are the tree's sinks; SRAM clock pins are listed against their mean.
proc write_clock_report {file} {
    set limit $::clock_window
    set registers {}
    set macros {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }

    set out [open $file w]
    puts $out [format "%-6s %9s %9s %9s %9s %9s %9s  %s" \
        corner registers min_ps mean_ps max_ps skew_ps worst_ps verdict]
    set failed 0
    set sram_lines {}
    foreach corner {slow fast} {
        set times {}
        foreach pin $registers {
            set latency [clock_latency_at $pin $corner]
            if {$latency ne ""} {
                lappend times $latency
            }
        }
        set count [llength $times]
        if {$count == 0} {
            puts $out [format "%-6s %9d  no propagated clock" $corner 0]
            incr failed
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
        set worst [expr {max($high - $mean, $mean - $low)}]
        set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        puts $out [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" \
            $corner $count $low $mean $high [expr {$high - $low}] $worst $verdict]
        foreach pin $macros {
            set latency [clock_latency_at $pin $corner]
            if {$latency eq ""} continue
            lappend sram_lines [format "%-6s %9.1f %+9.1f  %s" \
                $corner $latency [expr {$latency - $mean}] [get_full_name $pin]]
        }
    }
    puts $out ""
    puts $out "limit: every register within $limit ps of the mean at each corner"
    puts $out ""
    puts $out [format "%-6s %9s %9s  %s" corner sram_ps from_mean pin]
    foreach line $sram_lines {
        puts $out $line
    }
    close $out
    puts "clock report: [file tail $file], [expr {$failed ? "FAIL" : "PASS"}]"
    return $failed
}
