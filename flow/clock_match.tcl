# ======================================================================
# clock_match.tcl  Root pad that matches a start's register latency
# ======================================================================

# An ECO partition must present the start's clock insertion delay, since
# the top's tree was balanced to it. The new tree is built shallow enough
# to come early, and one buffer between the clock port and the tree root
# brings its mean register latency back to the start's at both corners.

source flow/clock_report.tcl

proc mean_register_latency {corner {stride 1}} {
    set total 0.0
    set count 0
    set index 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        if {[incr index] % $stride} continue
        set latency [clock_latency_at $pin $corner]
        if {$latency ne ""} {
            set total [expr {$total + $latency}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock match: no register sees the clock at $corner"
    }
    return [expr {$total / $count}]
}

# Target from the start's clock report at the same stage
set target [dict create]
set handle [open $::env(CLOCK_MATCH_REPORT)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(slow|fast)\s+\d+\s+[-0-9.]+\s+([-0-9.]+)} $line -> corner mean]} {
        dict set target $corner $mean
    }
}
close $handle
if {![dict exists $target slow] || ![dict exists $target fast]} {
    error "clock match: no slow and fast means in $::env(CLOCK_MATCH_REPORT)"
}

set block [ord::get_db_block]
set port_net [[$block findBTerm $scan_clock] getNet]
set root_pins {}
foreach iterm [$port_net getITerms] {
    lappend root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
if {[llength $root_pins] != 1} {
    error "clock match: the clock port drives [llength $root_pins] pins, not one tree root"
}
set root_pin [lindex $root_pins 0]

set before [dict create]
foreach corner {slow fast} {
    dict set before $corner [mean_register_latency $corner]
}
set need_slow [expr {[dict get $target slow] - [dict get $before slow]}]
set need_fast [expr {[dict get $target fast] - [dict get $before fast]}]
set log [open $level_dir/reports/clock_match.rpt w]
puts $log [format "start      slow %7.1f ps  fast %7.1f ps" [dict get $target slow] [dict get $target fast]]
puts $log [format "new tree   slow %7.1f ps  fast %7.1f ps" [dict get $before slow] [dict get $before fast]]
if {$need_slow < -$clock_match_tolerance || $need_fast < -$clock_match_tolerance} {
    close $log
    error [format "clock match: the tree is %.1f ps (slow) later than the start's, which no pad can undo" [expr {-$need_slow}]]
}

if {$need_slow <= $clock_match_tolerance && $need_fast <= $clock_match_tolerance} {
    puts $log "no pad: within $clock_match_tolerance ps of the start"
    close $log
    puts "clock match: no pad needed"
    return
}

# Each pad cell is tried in one place, and the one that brings a sample
# of the registers nearest the need at both corners stays. The pad's
# sharper edge also speeds the root, so the shift is taken at the
# registers, not at the root's input.
set sample_before [dict create]
foreach corner {slow fast} {
    dict set sample_before $corner [mean_register_latency $corner $clock_match_stride]
}
lassign [[[sta::sta_to_db_pin $root_pin] getInst] getLocation] root_x root_y
set microns [$block getDbUnitsPerMicron]
set pad_inst [insert_buffer -buffer_cell [lindex $clock_pad_cells 0] -load_pins $root_pin \
    -location [list [expr {double($root_x) / $microns}] [expr {double($root_y) / $microns}]] \
    -buffer_name clock_pad -net_name clock_pad_net]
set pad [get_full_name $pad_inst]
set best ""
set best_error 1e30
foreach cell $clock_pad_cells {
    replace_cell $pad $cell
    estimate_parasitics -placement
    set shift_slow [expr {[mean_register_latency slow $clock_match_stride] - [dict get $sample_before slow]}]
    set shift_fast [expr {[mean_register_latency fast $clock_match_stride] - [dict get $sample_before fast]}]
    set error [expr {max(abs($shift_slow - $need_slow), abs($shift_fast - $need_fast))}]
    puts $log [format "pad %-22s slow %+6.1f ps  fast %+6.1f ps  off by %5.1f ps" $cell $shift_slow $shift_fast $error]
    if {$error < $best_error} {
        set best $cell
        set best_error $error
    }
}
replace_cell $pad $best
estimate_parasitics -placement

set after [dict create]
foreach corner {slow fast} {
    dict set after $corner [mean_register_latency $corner]
}
set off [expr {max(abs([dict get $after slow] - [dict get $target slow]), abs([dict get $after fast] - [dict get $target fast]))}]
puts $log [format "pad %s: slow %7.1f ps  fast %7.1f ps, %.1f ps from the start" $best \
    [dict get $after slow] [dict get $after fast] $off]
close $log
puts "clock match: pad $best, [format %.1f $off] ps from the start's mean latency"
if {$off > $clock_match_tolerance} {
    error [format "clock match: %.1f ps from the start's latency, over %.1f ps" $off $clock_match_tolerance]
}
