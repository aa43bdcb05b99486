# ======================================================================
# r12_eco.tcl  Hold buffers on the scanned top, sign-off parasitics
# ======================================================================

set level_dir $::env(LEVEL_DIR)
source $::env(LEVEL_SETTINGS)
set eco_dir $level_dir/eco
set reports $level_dir/reports
file mkdir $reports

# The fast corner alone is loaded, in func mode, as in sign-off's hold
# check. The shift mode's misses come from its own query session.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $level_dir/7_scan.odb
read_spef $::env(ECO_SPEF_DIR)/FF.spef

# Sign-off's own constraints of the mode and corner, which it writes in
# ns while the session counts in ps
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
source $::env(ECO_SDC_DIR)/func/FF/effective.sdc
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/r12_eco.rpt w]

# Least slack of each pin over the query files of one corner
proc read_slacks {pattern} {
    set slacks [dict create]
    foreach file [glob -nocomplain $pattern] {
        set handle [open $file]
        while {[gets $handle line] >= 0} {
            lassign [split $line \t] pin slack
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
        close $handle
    }
    return $slacks
}
set setup [read_slacks $eco_dir/*_SS.tsv]
set hold [read_slacks $eco_dir/*_FF.tsv]

proc pin_place {name} {
    set iterm [[ord::get_db_block] findITerm $name]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

# Each miss gets buffers at its endpoint, one at a time, until the fast
# corner reads the target there. A path that func mode does not time
# (scan shift) counts r12_hold_step ps a buffer. No buffer goes where
# the slow corner would keep less than r12_setup_floor of setup slack.
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# A buffer that drives the pin alone is first given the next slower
# flavour, which adds a few ps at FF, needs no new site and keeps its
# wires. In the full strips a new buffer can land 25 um from its pin,
# and its detour then costs far more setup than r12_setup_cost.
proc slower_master {master} {
    set name [$master getName]
    foreach {from to} {_SL _L _L _R} {
        if {[string match "*_ASAP7_75t$from" $name]} {
            return [[ord::get_db] findMaster [regsub "_ASAP7_75t$from\$" $name "_ASAP7_75t$to"]]
        }
    }
    return NULL
}

proc single_buffer_driver {pin} {
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        return NULL
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
        return NULL
    }
    return $driver
}

set count 0
set swaps 0
set missed {}
foreach {pin slack} [lsort -real -stride 2 -index 1 $hold] {
    if {[$block findBTerm $pin] ne "NULL"} {
        puts $log [format "port   %-44s hold %7.2f ps, left to the outside" $pin $slack]
        continue
    }
    set room [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e9}]
    set reached $slack
    set driver [single_buffer_driver $pin]
    while {$reached < $r12_hold_target && $driver ne "NULL" && $room - $r12_swap_cost >= $r12_setup_floor} {
        set slower [slower_master [$driver getMaster]]
        if {$slower eq "NULL"} {
            break
        }
        set from [[$driver getMaster] getName]
        $driver swapMaster $slower
        set room [expr {$room - $r12_swap_cost}]
        set timed [get_property [get_pins $pin] slack_min]
        set reached [expr {$timed eq "" || $timed > 1e6 ? $reached + $r12_hold_step / 4.0 : $timed}]
        incr swaps
        puts $log [format "swap   %-44s hold %7.2f ps, %s %s to %s, now %7.2f ps" $pin $slack \
                       [$driver getName] $from [$slower getName] $reached]
    }
    if {$reached >= $r12_hold_target} {
        continue
    }
    set added 0
    while {$reached < $r12_hold_target && $added < $r12_hold_buffers} {
        if {$room - ($added + 1) * $r12_setup_cost < $r12_setup_floor} {
            break
        }
        insert_buffer -buffer_cell $r12_hold_buffer -load_pins [get_pins $pin] -location [pin_place $pin] \
            -buffer_name r12_hold_[incr count] -net_name r12_hold_net_$count
        incr added
        set timed [get_property [get_pins $pin] slack_min]
        if {$timed eq "" || $timed > 1e6} {
            set reached [expr {$slack + $added * $r12_hold_step}]
        } else {
            set reached $timed
        }
    }
    puts $log [format "delay  %-44s hold %7.2f ps, %d buffers, now %7.2f ps, setup room %s" $pin $slack $added $reached \
                   [expr {$room > 1e8 ? "-" : [format "%.2f ps" $room]}]]
    if {$reached < $r12_hold_target} {
        lappend missed $pin
    }
}

# ----------------------------------------------------------------------
# Placement and incremental route
# ----------------------------------------------------------------------

# Only new cells move into place, so every other cell keeps its wires.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $log "inserted [llength $added] buffers and slowed $swaps drivers at [dict size $hold] endpoints,\
 rerouted [dict size $touched] nets, [llength $missed] endpoints short of $r12_hold_target ps"
close $log

global_route -end_incremental -congestion_report_file $reports/r12_eco_congestion.rpt
detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $reports/r12_eco_drc.rpt \
    -verbose 1

write_db $level_dir/7_eco.odb
write_def $level_dir/7_eco.def
write_verilog $level_dir/7_eco.v
