# ======================================================================
# flat_timing.tcl  Flat timing of dcu_top and its partitions
# ======================================================================

# sta reads this script one command at a time while it runs, so an edit
# made during a session changes what that session executes.

proc fail {text} {
    puts "FLAT FAIL $text"
    exit 1
}

proc step {name} {
    puts "[clock format [clock seconds] -format %H:%M:%S] $name"
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "missing input $path"
    }
    return $path
}

# First number after a label in a report file, or a failure
proc read_number {path pattern} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
        fail "unparsed report $path"
    }
    return $value
}

# Worst of the paths reported, one for each path group
proc worst_reported {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {[llength $slacks] == 0} {
        fail "unparsed report $path"
    }
    return [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

set mode         [setting DCU_MODE]
set corner       [setting FLAT_CORNER]
set out          [setting FLAT_OUT]
set libraries    [setting FLAT_LIBS]
set part_netlist [setting FLAT_PART_NETLIST]
set top_netlist  [setting FLAT_TOP_NETLIST]
set part_spef    [setting FLAT_PART_SPEF]
set top_stage    [setting FLAT_TOP_STAGE]
set sdc          [setting FLAT_SDC]
set limit        [setting FLAT_UNANNOTATED_LIMIT]
set min_slack    [setting FLAT_MIN_SLACK]
set threads      [setting FLAT_THREADS]

# A capture mode reads its own constraints over those of shift
set capture [string match capture* $mode]
if {$capture} {
    set capture_sdc [need_file [setting FLAT_CAPTURE_SDC]]
}

if {$top_stage ni {final placement}} {
    fail "FLAT_TOP_STAGE must be final or placement, not $top_stage"
}
if {$top_stage eq "final"} {
    set top_spef [need_file [setting FLAT_TOP_SPEF]]
}
foreach path [list {*}$libraries $part_netlist $top_netlist $part_spef $sdc] {
    need_file $path
}
file mkdir $out
sta::set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------

# Cells of one name in several Vt libraries would otherwise warn on
# every read.
suppress_msg 1212

step "libraries"
foreach library $libraries {
    read_liberty $library
}
step "netlists"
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
    fail "[llength $partitions] dcu_part instances in $top_netlist, 8 expected"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The top SPEF must be read first. A partition SPEF read with -path adds
# each port net to the network of the top net beyond the pin, so both
# sides of a boundary net are joined at the pin. Read after the
# partitions, the top SPEF would replace those networks, and every
# boundary net would then be timed with its pin loads and no wire.
step "parasitics"
if {$top_stage eq "final"} {
    read_spef $top_spef
}

# Every copy takes the same partition SPEF, since the copies share one
# layout. The south row is mirrored, which leaves its RC unchanged.
foreach partition $partitions {
    read_spef -path $partition $part_spef
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The placed top has no clock tree, and clk_core reaches about 1,900
# pins through one port driver. A placement-only run therefore keeps
# every clock ideal, the partitions' own trees included, as if the
# top's tree were balanced. Port budgets count from the mean clock
# arrival only once the top's tree is built.
step "constraints"
set ::clock_tree_built [expr {$top_stage eq "final"}]
# The project's SDC is in ps and fF. A sign-off run's effective SDC is
# written in ns (its sessions set those units), so it is read in ns,
# and the session returns to ps afterwards.
if {[file tail $sdc] eq "effective.sdc"} {
    set_cmd_units -time ns -capacitance fF
    source [need_file $sdc]
    set_cmd_units -time ps -capacitance fF
} else {
    source $sdc
}
if {$capture} {
    source $capture_sdc

    # The clocks come from the constraints beneath. The top SDC of a
    # placement-only run would give clk_core its functional period.
    foreach clock {clk_core clk_reg} {
        set period [get_property [get_clocks $clock] period]
        if {abs($period - 10000.0) > 0.5} {
            fail "$mode $corner: $clock period $period ps, capture runs at 10000 ps"
        }
    }
}
if {$top_stage eq "final"} {
    set_propagated_clock [all_clocks]
}

# The top SDC names no SRAM, so the partition's derate of the
# typical-only SRAM views is repeated here.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
if {[llength $sram_cells] == 0} {
    fail "no SRAM cell in the libraries"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------

step "annotation"
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# The report lists each unannotated driver, then each partially
# annotated driver with its loads that the parasitics miss.
set file [open $out/annotation.rpt]
set section ""
set full {}
set partial {}
while {[gets $file line] >= 0} {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section full
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
    } elseif {$section eq "full" && [regexp {^ (\S+)\s*$} $line -> driver]} {
        lappend full $driver
    } elseif {$section eq "partial" && [regexp {^ (\S+)\s*$} $line -> driver]} {
        dict set partial $driver {}
    } elseif {$section eq "partial" && [regexp {^  (\S+)\s*$} $line -> load]} {
        dict lappend partial $driver $load
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line in $out/annotation.rpt: $line"
    }
}
close $file
if {$section ne "partial"} {
    fail "unparsed report $out/annotation.rpt"
}

proc level {name partitions} {
    set head [lindex [split $name /] 0]
    expr {[lsearch -exact $partitions $head] >= 0 ? $head : "top"}
}

# Boundary nets, by driver
set crossings {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [sta::net_load_pins $net]] == 0} {
            continue
        }
        foreach driver [sta::net_driver_pins $net] {
            dict lappend crossings [get_full_name $driver] [get_full_name $pin]
        }
    }
}

# A boundary net must hold the parasitics of both levels, joined at the
# partition pin. With one side missing, the driver is reported partially
# annotated and the timer drops the wire of the whole net. Without a top
# SPEF (placement only) every boundary net lacks its top side, so the
# nets are listed but not judged.
set unannotated_drivers {}
foreach driver $full {
    dict set unannotated_drivers $driver {}
}
set from_partitions 0
set missing {}
set report [open $out/boundary_nets.rpt w]
puts $report [format "%-44s %-12s %-36s %s" driver level "partition pins" parasitics]
dict for {driver pins} $crossings {
    if {[level $driver $partitions] ne "top"} {
        incr from_partitions
    }
    if {[dict exists $unannotated_drivers $driver]} {
        set state none
    } elseif {[dict exists $partial $driver]} {
        set state "missing at [join [dict get $partial $driver] { }]"
    } else {
        set state complete
    }
    if {$state ne "complete"} {
        lappend missing $driver
    }
    puts $report [format "%-44s %-12s %-36s %s" $driver [level $driver $partitions] \
                      [join $pins { }] $state]
}
close $report

# A driver without load (the unused carry output of a full adder, an
# unused register bit) is left out. In a placement-only run the top's
# nets have no SPEF, so only the nets inside one partition are counted.
set unannotated 0
set dangling 0
foreach driver $full {
    if {[dict exists $crossings $driver]} {
        continue
    }
    set pin [sta::get_port_pin_error driver $driver]
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && ![$other is_hierarchical]
            && [sta::pin_direction $other] in {input bidirect}} {
            incr loads
        }
    }
    $connected finish
    if {$loads == 0} {
        incr dangling
    } elseif {$top_stage eq "final" || [level $driver $partitions] ne "top"} {
        incr unannotated
        puts "unannotated $driver"
    }
}

# Without a top SPEF, a partition driver of a boundary net still needs
# its loads inside the partition annotated.
dict for {driver loads} $partial {
    set own [level $driver $partitions]
    if {$top_stage eq "placement" && $own eq "top"} {
        continue
    }
    if {[dict exists $crossings $driver]} {
        if {$top_stage eq "final"} {
            continue
        }
        set own_loads 0
        foreach load $loads {
            if {[level $load $partitions] eq $own} {
                incr own_loads
            }
        }
        if {$own_loads == 0} {
            continue
        }
    }
    incr unannotated
    puts "partially unannotated $driver"
}
puts "[llength $full] unannotated and [dict size $partial] partially annotated drivers reported"
puts "$unannotated counted, $dangling without load"
puts "[dict size $crossings] boundary nets, $from_partitions of them driven in a partition,\
      [llength $missing] not annotated on both sides"

# Timing on incomplete parasitics is not reported.
if {$top_stage eq "final" && [llength $missing]} {
    set first [lindex $missing 0]
    fail "$mode $corner: [llength $missing] of [dict size $crossings] boundary nets lack\
          parasitics on one side of the pin or both, first $first through [join [dict get $crossings $first] {, }]\
          (boundary_nets.rpt)"
}
if {$unannotated > $limit} {
    fail "$mode $corner: $unannotated unannotated drivers, limit $limit"
}

# ----------------------------------------------------------------------
# Worst paths and totals
# ----------------------------------------------------------------------

step "worst paths"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt

report_worst_slack -max -digits 1 > $out/worst_setup.rpt
report_worst_slack -min -digits 1 > $out/worst_hold.rpt
report_tns -max -digits 1 > $out/tns_setup.rpt
report_tns -min -digits 1 > $out/tns_hold.rpt

set setup_slack [read_number $out/worst_setup.rpt {^worst slack(?: max)?\s+(\S+)}]
set hold_slack  [read_number $out/worst_hold.rpt {^worst slack(?: min)?\s+(\S+)}]
set setup_tns   [read_number $out/tns_setup.rpt {^tns(?: max)?\s+(\S+)}]
set hold_tns    [read_number $out/tns_hold.rpt {^tns(?: min)?\s+(\S+)}]

# ----------------------------------------------------------------------
# Paths across a partition boundary
# ----------------------------------------------------------------------

step "boundary paths"
set boundary {}
foreach partition $partitions {
    lappend boundary {*}[get_pins $partition/*]
}
foreach {side name} {max setup min hold} {
    report_checks -through $boundary -path_delay $side -group_path_count 3 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
        > $out/boundary_$name.rpt
}

set boundary_setup [worst_reported $out/boundary_setup.rpt]
set boundary_hold  [worst_reported $out/boundary_hold.rpt]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set failures {}
foreach {name value} [list setup $setup_slack hold $hold_slack \
                          "boundary setup" $boundary_setup "boundary hold" $boundary_hold] {
    if {$value < $min_slack} {
        lappend failures "$name slack $value ps"
    }
}

set summary [open $out/summary.txt w]
puts $summary "mode            $mode"
puts $summary "corner          $corner"
puts $summary "top stage       $top_stage"
puts $summary "top netlist     $top_netlist"
puts $summary "top SPEF        [expr {$top_stage eq "final" ? $top_spef : "none"}]"
puts $summary "part netlist    $part_netlist"
puts $summary "part SPEF       $part_spef"
puts $summary "setup slack     $setup_slack"
puts $summary "hold slack      $hold_slack"
puts $summary "setup TNS       $setup_tns"
puts $summary "hold TNS        $hold_tns"
puts $summary "boundary setup  $boundary_setup"
puts $summary "boundary hold   $boundary_hold"
puts $summary "unannotated     $unannotated"
puts $summary "no load         $dangling"
puts $summary "boundary nets   [dict size $crossings]"
puts $summary "boundary gaps   [llength $missing]"
close $summary

step "done"
if {[llength $failures]} {
    fail "$mode $corner: [join $failures {, }]"
}
puts "FLAT PASS $mode $corner setup $setup_slack hold $hold_slack ps"
