# ======================================================================
# eco.tcl  Hold buffers traded for setup on the routed top
# ======================================================================

set level_dir $::env(LEVEL_DIR)
source $::env(LEVEL_SETTINGS)
set eco_dir $level_dir/eco
set reports $level_dir/reports
file mkdir $reports

# The fast corner alone is loaded, as in sign-off's hold check.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $level_dir/7_route.odb
read_spef $eco_dir/7_route.spef

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set block [ord::get_db_block]
set log [open $reports/eco.rpt w]
puts $log [format "before: fast corner setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]

proc touches_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

# A hold buffer at a port can go when the port then meets another
# buffer, which keeps the buffer that sign-off asks for at every port.
proc keeps_port_buffer {inst} {
    foreach {pin far_pin} {A Y Y A} {
        set net [[$inst findITerm $pin] getNet]
        if {[llength [$net getBTerms]] == 0} {
            continue
        }
        set far [[$inst findITerm $far_pin] getNet]
        if {[llength [$far getBTerms]] || [llength [$far getITerms]] != 2} {
            return 0
        }
        foreach iterm [$far getITerms] {
            set peer [$iterm getInst]
            if {$peer ne $inst && ![string match BUF* [[$peer getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc fast_delay {name} {
    set delay 0.0
    foreach edge [get_timing_edges -of_objects [get_cells $name]] {
        foreach property {delay_min_rise delay_min_fall} {
            set delay [expr {max($delay, [get_property $edge $property])}]
        }
    }
    return $delay
}

# ----------------------------------------------------------------------
# Buffers that setup needs back
# ----------------------------------------------------------------------

# The slow corner listed the setup misses with the hold buffers on their
# paths. A buffer goes where the fast corner keeps eco_hold_keep of hold
# slack without it. A port keeps a buffer, since sign-off asks for one at
# every port, and buffers with more than one load stay.
set chosen {}
set handle [open $eco_dir/setup.tsv]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set need [expr {$eco_setup_target - [lindex $fields 1]}]
    set cut 0.0
    foreach {name delay} [lsort -real -decreasing -stride 2 -index 1 [lrange $fields 2 end]] {
        if {$need <= 0} {
            break
        }
        if {$name in $chosen} {
            set need [expr {$need - $delay}]
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ([touches_port $inst] && ![keeps_port_buffer $inst])
            || [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]]] > 2} {
            continue
        }
        set hold [get_property [get_pins $name/Y] slack_min]
        set fast [fast_delay $name]
        if {$hold - $cut - $fast < $eco_hold_keep} {
            continue
        }
        lappend chosen $name
        set need [expr {$need - $delay}]
        set cut [expr {$cut + $fast}]
        puts $log [format "remove %-16s slow %6.2f ps  fast %6.2f ps  fast hold slack %6.2f ps  %s" \
                       $name $delay $fast $hold [lindex $fields 0]]
    }
}
close $handle

# ----------------------------------------------------------------------
# Hold misses
# ----------------------------------------------------------------------

# repair_timing -hold on extracted wires kept inserting buffers on nets
# whose parasitics it had dropped, so each miss gets one buffer at its
# endpoint instead.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_target \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
        lappend hold_pins [get_full_name $pin]
        puts $log [format "delay  %-40s fast hold slack %6.2f ps" [get_full_name $pin] \
                       [get_property $path_end slack]]
    }
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

global_route -start_incremental
set touched [dict create]

set load_pins {}
foreach name $chosen {
    set out_net [[[$block findInst $name] findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend load_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $chosen]} {
    remove_buffers {*}$chosen
}
# A load that was itself a removed buffer has gone with it.
foreach name [lsort -unique $load_pins] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    dict set touched [$net getName] $net
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set count 0
foreach name $hold_pins {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $name] \
        -buffer_name eco_hold_[incr count] -net_name eco_hold_net_$count
}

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

# ----------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------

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
puts $log "removed [llength $chosen] buffers, inserted [llength $added], rerouted [dict size $touched] nets"
close $log

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1

write_db $level_dir/7_eco.odb
write_def $level_dir/7_eco.def
write_verilog $level_dir/7_eco.v
