# ======================================================================
# trial.tcl  Metal-only trial: inv_done held by spare cells
# ======================================================================

source flow/corners.tcl

set start_dir $::env(TRIAL_START_DIR)
read_db $start_dir/8_final.odb
read_spef $start_dir/8_final.spef

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports
set log [open $reports/trial.rpt w]

proc note {text} {
    puts $::log $text
    puts "trial: $text"
}

proc slack_line {label} {
    set line [format "%-7s" $label]
    foreach corner {slow fast} {
        append line [format "  %s setup %8.2f ps  hold %8.2f ps" $corner \
                         [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    return $line
}

# Worst slack of the paths from one pin to another, in ps, or n/a
proc path_slack {from to delay scene} {
    set options [list -path_delay $delay -scenes $scene -from [get_pins $from]]
    if {$to ne ""} {
        lappend options -to $to
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        return [format "%8s" n/a]
    }
    return [format "%8.2f" [get_property [lindex $paths 0] slack]]
}

# Setup at the slow corner and hold at the fast one of the changed
# paths, each row {name from to}, with the full paths in a report
proc report_trial_paths {label rows file} {
    set handle [open $file w]
    close $handle
    foreach row $rows {
        lassign $row name from to
        note [format "%-7s %-34s setup slow %s ps  hold fast %s ps" $label $name \
                  [path_slack $from $to max slow] [path_slack $from $to min fast]]
        foreach delay {max min} {
            set options [list -path_delay $delay -from [get_pins $from] -format full_clock_expanded \
                             -fields {slew cap} -digits 2]
            if {$to ne ""} {
                lappend options -to $to
            }
            report_checks {*}$options >> $file
        }
    }
}

# ----------------------------------------------------------------------
# Logic to change
# ----------------------------------------------------------------------

# The RTL register of inv_done keeps its name through synthesis and
# layout. Its QN feeds the inverter that drives the pin and the next
# flop of its scan chain, which stays on QN.
set register [$block findInst {u_rtn.inv_done$_DFF_P_}]
if {$register eq "NULL"} {
    error "trial: no register u_rtn.inv_done"
}
set held [[$register findITerm QN] getNet]
set clock_net [[$register findITerm CLK] getNet]

set pin_driver ""
foreach iterm [[$block findNet inv_done] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set pin_driver [$iterm getInst]
    }
}
if {$pin_driver eq "" || ![string match INV* [[$pin_driver getMaster] getName]]
    || [[$pin_driver findITerm A] getNet] ne $held} {
    error "trial: inv_done is not driven by an inverter on the register's QN"
}

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# The flop comes from the cluster nearest to the register, and its
# inverter and AO22 from the same cluster. Every spare flop is on an
# ungated leaf already.
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {hypot($ax - $bx, $ay - $by) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set flop ""
set best 1e30
foreach inst [$block getInsts] {
    if {![string match spare_c*_DFFHQNx1_* [$inst getName]] || ![unused $inst]} continue
    if {[distance $inst $register] < $best} {
        set best [distance $inst $register]
        set flop $inst
    }
}
if {$flop eq ""} {
    error "trial: no free spare flop"
}
regexp {^(spare_c[0-9]+)_} [$flop getName] -> cluster

proc cluster_cell {cluster kind} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${cluster}_${kind}_* [$inst getName]] && [unused $inst]} {
            return $inst
        }
    }
    error "trial: no free $kind in $cluster"
}
set inverter [cluster_cell $cluster INVx1]
set gate     [cluster_cell $cluster AO22x1]

note "register   [$register getName] on [$clock_net getName], QN net [$held getName]"
note "spare flop [$flop getName] on [[[$flop findITerm CLK] getNet] getName]"
note "pin driver [$pin_driver getName] ([[$pin_driver getMaster] getName])"
foreach inst [list $flop $inverter $gate] {
    lassign [$inst getLocation] x y
    note [format "spare      %-24s %-22s at %7.3f %7.3f um, %5.1f um from the register" [$inst getName] \
              [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [distance $inst $register]]
}

# ----------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------

note [slack_line before]
set register_clock [$register getName]/CLK
set flop_clock     [$flop getName]/CLK
report_trial_paths before [list \
    [list "register to inv_done" $register_clock [get_ports inv_done]] \
    [list "register to any endpoint" $register_clock ""]] $reports/trial_before.rpt

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# inv_done = applied | applied_last. The inverter gives applied to the
# flop, which holds it for a cycle, and the AO22 forms the inverse of
# the OR from both QN outputs, with B1 and B2 left on their tie. The
# pin's own inverter then drives the pin from the AO22.
global_route -start_incremental

set applied [odb::dbNet_create $block trial_inv_applied]
set last_n  [odb::dbNet_create $block trial_inv_applied_last_n]
set done_n  [odb::dbNet_create $block trial_inv_done_n]
set touched [list $held $applied $last_n $done_n]

foreach inst [list $flop $inverter $gate] {
    $inst setDoNotTouch 0
}
foreach {inst pin net} [list \
    $inverter   A  $held \
    $inverter   Y  $applied \
    $flop       D  $applied \
    $flop       QN $last_n \
    $gate       A1 $held \
    $gate       A2 $last_n \
    $gate       Y  $done_n \
    $pin_driver A  $done_n] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
    }
    $iterm connect $net
}
foreach inst [list $flop $inverter $gate] {
    $inst setDoNotTouch 1
}

# Only the changed nets lose their wires. Every cell keeps its place.
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    note "rerouted   [$net getName]"
}

global_route -end_incremental -congestion_report_file $reports/trial_congestion.rpt
detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $reports/trial_drc.rpt \
    -verbose 1
check_antennas -report_file $reports/trial_antenna.rpt

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

drt::check_drc -output_file $reports/final_drc.rpt
save_stage 8_final

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $level_dir/8_final.spef
read_spef $level_dir/8_final.spef

# ----------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------

# The constraints stay as read on the start's parasitics, since the
# clock tree is unchanged.
note [slack_line after]
report_trial_paths after [list \
    [list "register to inv_done" $register_clock [get_ports inv_done]] \
    [list "register to spare flop" $register_clock [get_pins [$flop getName]/D]] \
    [list "spare flop to inv_done" $flop_clock [get_ports inv_done]] \
    [list "register to any endpoint" $register_clock ""]] $reports/trial_after.rpt
close $log

report_stage final
source flow/clock_report.tcl
if {[write_clock_report $reports/final_clock.rpt]} {
    error "trial: registers outside the clock window, see final_clock.rpt"
}
