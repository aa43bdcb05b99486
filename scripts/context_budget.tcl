# ======================================================================
# context_budget.tcl  Partition port times seen in the integrated top
# ======================================================================

# For every signal pin of dcu_part, the latest data arrival (inputs) or
# the earliest required time (outputs) over the eight copies, counted
# from the mean clock arrival at that copy's own registers, as the
# partition's port budgets count. One corner is loaded.

proc fail {text} {
    puts "CONTEXT FAIL $text"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

foreach name {CONTEXT_LIBS CONTEXT_PART_NETLIST CONTEXT_TOP_NETLIST CONTEXT_PART_SPEF CONTEXT_TOP_SPEF CONTEXT_SDC CONTEXT_OUT} {
    set [string tolower [string range $name 8 end]] [setting $name]
}
foreach path [list {*}$libs $part_netlist $top_netlist $part_spef $top_spef $sdc] {
    if {![file isfile $path]} {
        fail "missing input $path"
    }
}

suppress_msg 1212
foreach library $libs {
    read_liberty $library
}
read_verilog $part_netlist
read_verilog $top_netlist
if {![link_design dcu_top]} {
    fail "dcu_top does not link"
}

set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "dcu_part"} {
        lappend partitions [get_full_name $cell]
    }
}
if {[llength $partitions] != 8} {
    fail "[llength $partitions] dcu_part instances, 8 expected"
}

# The top SPEF first, then each copy joined at its pins
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $part_spef
}

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]

# Mean register clock arrival of each copy, midway between the early
# and late arrival of the rising edge
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set registers [all_registers -clock_pins -edge_triggered]
set means [dict create]
foreach partition $partitions {
    set total 0.0
    set count 0
    foreach register $registers {
        if {![string match $partition/* [get_full_name $register]]} continue
        if {[get_property [$register instance] is_macro]} continue
        set arrival [clock_arrival $register]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        fail "no clocked register in $partition"
    }
    dict set means $partition [expr {$total / $count}]
}

# Latest arrival at each input, earliest required time at each output.
# Hierarchical pins carry no times, so each is read at the leaf pins
# inside the copy: the loads of an input, the driver of an output.
proc leaf_pins {pin partition kind} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set pins [expr {$kind eq "loads" ? [sta::net_load_pins $net] : [sta::net_driver_pins $net]}]
    set inside {}
    foreach leaf $pins {
        if {[string match $partition/* [get_full_name $leaf]]} {
            lappend inside $leaf
        }
    }
    return $inside
}

proc pin_time {pin property} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_$edge]
        if {$value ne "" && [string is double -strict $value] && abs($value) < 1e20} {
            lappend values $value
        }
    }
    return $values
}

set out [open $out w]
set worst [dict create]
foreach partition $partitions {
    set mean [dict get $means $partition]
    foreach pin [get_pins $partition/*] {
        set port [get_name $pin]
        if {$port eq "clk_core"} continue
        set times {}
        if {[get_property $pin direction] eq "input"} {
            foreach leaf [leaf_pins $pin $partition loads] {
                lappend times {*}[lmap value [pin_time $leaf arrival_max] {expr {$value - $mean}}]
            }
            set key "input $port"
        } else {
            foreach leaf [leaf_pins $pin $partition drivers] {
                set arrivals [pin_time $leaf arrival_max]
                set slack [get_property $leaf slack_max]
                if {![llength $arrivals] || $slack eq "" || abs($slack) > 1e20} continue
                lappend times [expr {$period + $mean - ([tcl::mathfunc::max {*}$arrivals] + $slack)}]
            }
            set key "output $port"
        }
        if {![llength $times]} continue
        set time [tcl::mathfunc::max {*}$times]
        if {![dict exists $worst $key] || $time > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $time $partition]
        }
    }
}
dict for {key value} $worst {
    puts $out [format "%s %.1f %s" $key {*}$value]
}
close $out
puts "CONTEXT PASS [dict size $worst] pins, means [join [lmap {p m} $means {format %.1f $m}] { }]"
