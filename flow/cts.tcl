# ======================================================================
# cts.tcl  Clock tree, post-tree constraints and timing repair
# ======================================================================

source flow/corners.tcl

read_db $level_dir/4_place.odb
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
# mean of 51 ohm/um, which overstates insertion delay.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------

buffer_ports -inputs
detailed_placement

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder balances SRAMs on a macro tree of their own, which
# clocks them well before the registers. Their pins are taken off the
# clock here and hung on a register leaf once the tree stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        dict lappend sram_clock_pins [$inst getName] $iterm
        $iterm disconnect
    }
}
puts "cts: clock pins of [dict size $sram_clock_pins] SRAMs held off the tree"

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set cts_options {}
if {[info exists clock_cluster_size]} {
    lappend cts_options -sink_clustering_size $clock_cluster_size
}
if {[info exists clock_sink_buffer]} {
    lappend cts_options -sink_clustering_buffer $clock_sink_buffer
}
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    {*}$cts_options

# ----------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own, a sibling of the nearest
# register leaf that no clock gate feeds, so its clock arrives with the
# registers'. A clock pin loads 25 fF, as much as 50 register pins, which
# would slow a shared leaf.
proc ungated_net {net} {
    while {[$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 1
}

proc parent_of_leaf_near {x y} {
    set best ""
    set best_distance 1e30
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance >= $best_distance} continue
        set leaf [$iterm getNet]
        if {![ungated_net $leaf]} continue
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} continue
        set best_distance $distance
        set best [$input getNet]
    }
    return $best
}

set microns [$block getDbUnitsPerMicron]
dict for {name iterms} $sram_clock_pins {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set parent [parent_of_leaf_near $pin_x $pin_y]
    if {$parent eq ""} {
        error "cts: no ungated register leaf near $name"
    }
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    set buffer_x [expr {($edge + $side * 3 * $microns) / double($microns)}]
    set buffer_y [expr {$pin_y / double($microns)}]
    set loads {}
    foreach iterm $iterms {
        $iterm connect $parent
        lappend loads "$name/[[$iterm getMTerm] getName]"
    }
    set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] \
        -load_pins [get_pins $loads] -location [list $buffer_x $buffer_y] \
        -buffer_name sram_clkbuf -net_name sram_clknet]
    puts "cts: $name from [$parent getName] by [get_full_name $buffer]"
}

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers, so the
# SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info exists ::env(CLOCK_MATCH_REPORT)]} {
    source flow/clock_match.tcl
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
source flow/clock_report.tcl
write_clock_report $level_dir/reports/cts_clock.rpt

save_stage 5_cts
