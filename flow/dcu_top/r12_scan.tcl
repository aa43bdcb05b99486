# ======================================================================
# r12_scan.tcl  Scan ports, chain cuts and spares on the routed top
# ======================================================================

source flow/corners.tcl

read_db $level_dir/7_route.odb
read_spef $::env(START_SPEF)
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $level_dir/reports
file mkdir $reports

global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "r12 scan: no port $name"
    }
    return [$bterm getNet]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# West pins by the centre of their shape, south to north
set west {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= 0} {
                lappend west [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}] $box]
            }
        }
    }
}
set west [lsort -integer -index 1 $west]

set offset [expr {round($pin_track_offset * $dbu)}]
set pitch [expr {round($pin_track_pitch * $dbu)}]
foreach {name below} $scan_new_pins {
    set at [lsearch -exact -index 0 $west $below]
    if {$at < 0 || $at + 1 >= [llength $west]} {
        error "r12 scan: no west pin above $below"
    }
    lassign [lindex $west $at] - low box
    set high [lindex $west [expr {$at + 1}] 1]
    set centre [expr {$offset + $pitch * round((($low + $high) / 2.0 - $offset) / $pitch)}]
    set half [expr {([$box yMax] - [$box yMin]) / 2}]

    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [expr {[string match scan_in* $name] ? "INPUT" : "OUTPUT"}]
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}]
    $bpin setPlacementStatus FIRM
    puts [format "r12 scan: pin %-13s on %s at y %.3f um" $name [[$box getTechLayer] getName] [expr {double($centre) / $dbu}]]
}

# The layered constraints name the new ports. Hold at the clock leaves
# decides which of them the spare flops may take.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Flops of a chain in shift order, traced back from its scan_out port
# through the buffers that repair put into it
proc chain_order {bit} {
    set net [port_net "$::scan_out_port\[$bit\]"]
    set order {}
    while {[$net getBTermCount] == 0 || [string match $::scan_out_port* [[lindex [$net getBTerms] 0] getName]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "r12 scan: chain $bit has no driver on [$net getName]"
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend order $inst
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return [lreverse $order]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Repeated nets
# ----------------------------------------------------------------------

# Repeater places on the path from a west pin to a flop in the north or
# south strip: along the middle channel to the flop's column, then
# across the partition row. The west strip and the channels between
# partitions have no rows, and the outer strips have few free sites, so
# the repeaters stand in the middle channel, at most scan_repeater_step
# apart. A net that the flop drives gets a repeater beside the flop as
# well, which takes the nearest free site of the strip.
proc repeater_places {pin_y flop beside_flop} {
    global dbu scan_repeater_step scan_channel_y
    lassign [centre $flop] flop_x flop_y
    set channel_y [expr {round($scan_channel_y * $dbu)}]
    set start_x [expr {round(3.0 * $dbu)}]
    set run [expr {$flop_x - $start_x}]
    set length [expr {$start_x + abs($channel_y - $pin_y) + $run + abs($flop_y - $channel_y)}]
    set count [expr {int(ceil($run / ($scan_repeater_step * $dbu))) + 1}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lappend places [list [expr {round($start_x + $run * $index / double($count - 1))}] $channel_y]
    }
    if {$beside_flop} {
        lappend places [list $flop_x $flop_y]
    }
    return [list $length $places]
}

# Buffers from a driving net to a load net, one at each place. Without
# a load net the last buffer drives a new one, which is returned.
proc repeat {name from_net places {to_net ""}} {
    global block scan_repeater
    set master [[ord::get_db] findMaster $scan_repeater]
    set net $from_net
    touch $net
    set index 0
    foreach place $places {
        incr index
        set inst [odb::dbInst_create $block $master "scan_repeater_${name}_$index"]
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        if {$index == [llength $places] && $to_net ne ""} {
            set net $to_net
        } else {
            set net [odb::dbNet_create $block "scan_${name}_$index"]
        }
        [$inst findITerm Y] connect $net
        touch $net
    }
    return $net
}

proc pin_y {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# ----------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------

# Each chain splits into four pieces of equal length within one flop.
# No piece ends on a synchronizer's first stage, whose output would then
# leave on scan_out as well as feed the second stage.
set chain_report {}
set net_report {}
foreach chain {32 33} {
    set bits [concat $chain [set scan_cut_bits_$chain]]
    set order [chain_order $chain]
    set total [llength $order]
    set pieces [llength $bits]
    set starts {0}
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set start [expr {($total * $piece + $pieces - 1) / $pieces}]
        while {[string match *stage1* [[lindex $order [expr {$start - 1}]] getName]]} {
            incr start
        }
        lappend starts $start
    }
    lappend starts $total

    # The last piece keeps the chain's buffered way back to the west
    # edge, whose last buffer now drives the last piece's own port.
    set old_out [port_net "$scan_out_port\[$chain\]"]
    set last_driver [$old_out getFirstOutput]
    $last_driver disconnect
    $last_driver connect [port_net "$scan_out_port\[[lindex $bits end]\]"]
    touch $old_out
    touch [port_net "$scan_out_port\[[lindex $bits end]\]"]

    for {set piece 0} {$piece < $pieces} {incr piece} {
        set bit [lindex $bits $piece]
        set first [lindex $order [lindex $starts $piece]]
        set last [lindex $order [expr {[lindex $starts [expr {$piece + 1}]] - 1}]]
        lappend chain_report [list $bit [expr {[lindex $starts [expr {$piece + 1}]] - [lindex $starts $piece]}] \
                                  [$first getName] [$last getName]]
        if {$piece == 0} {
            continue
        }

        # The old link into the piece's first flop now leaves for the
        # previous piece's scan_out, through its hold buffers if any.
        set si [$first findITerm SI]
        set link [$si getNet]
        $si disconnect
        set out_bit [lindex $bits [expr {$piece - 1}]]
        set out_port "$scan_out_port\[$out_bit\]"
        lassign [repeater_places [pin_y $out_port] $first 1] length places
        repeat "out_$out_bit" $link [lreverse $places] [port_net $out_port]
        lappend net_report [list $out_port $length [llength $places] "scan_repeater_out_${out_bit}_*" \
                                [[lindex $order [expr {[lindex $starts $piece] - 1}]] getName]]

        # The piece's own scan_in reaches its first flop.
        set in_port "$scan_in_port\[$bit\]"
        lassign [repeater_places [pin_y $in_port] $first 0] length places
        set end [repeat "in_$bit" [port_net $in_port] $places]
        $si connect $end
        lappend net_report [list $in_port $length [llength $places] "scan_repeater_in_${bit}_*" [$first getName]]
    }
}

# ----------------------------------------------------------------------
# Placement of the repeaters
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

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# Worst clock slew of each net's flops on the start's parasitics,
# before any spare joins it
set start_slew [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {![dict exists $start_slew [$net getName]] || $slew > [dict get $start_slew [$net getName]]} {
        dict set start_slew [$net getName] $slew
    }
}

# The spares' own legalizer holds every other cell, the repeaters too.
set spare_report $reports/spares.rpt
source flow/spares.tcl
foreach net $spare_nets {
    touch $net
}

# In the full strips the legalizer scatters a cluster's cells, and a tie
# net across them, though it never switches, breaks the slew limit (0.92
# ns at SS over 80 um). A spare farther than spare_tie_reach um from its
# tie gets a tie of its own beside it.
set near_ties {}
foreach net [$block getNets] {
    if {![regexp {^spare_c(\d+)_tie\d+$} [$net getName] - cluster]} continue
    set tie [[$net getFirstOutput] getInst]
    lassign [centre $tie] tie_x tie_y
    set far [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $tie} continue
        lassign [centre $inst] x y
        if {abs($x - $tie_x) + abs($y - $tie_y) > $spare_tie_reach * $dbu} {
            dict lappend far [$inst getName] $iterm
        }
    }
    dict for {name iterms} $far {
        set index 100
        while {[$block findInst [format "spare_c%s_TIELOx1_%d" $cluster $index]] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $tie_master [format "spare_c%s_TIELOx1_%d" $cluster $index]]
        $inst setLocation {*}[[$block findInst $name] getLocation]
        $inst setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block [format "spare_c%s_tie%d" $cluster $index]]
        [$inst findITerm $tie_pin] connect $tie_net
        $inst setDoNotTouch 1
        set load [$block findInst $name]
        $load setDoNotTouch 0
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tie_net
        }
        $load setDoNotTouch 1
        touch $tie_net
        lappend near_ties $inst
    }
    touch $net
}
if {[llength $near_ties]} {
    foreach inst [$block getInsts] {
        if {$inst ni $near_ties && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
puts "r12 scan: [llength $near_ties] ties added beside scattered spares"

# The same scatter puts spare flops up to 80 um from the leaf that the
# plan chose for their cluster, which clocked them up to 60 ps after the
# top's mean. Each spare flop takes the ungated leaf with the nearest
# sink instead, with at most spare_leaf_flops spare flops a leaf, and
# never a leaf whose flops already see spare_leaf_slew at the start. A
# leaf's nearest buffer served worse, since few ungated leaves reach the
# strips.
set leaf_load [dict create]
set moved_clocks 0
foreach inst $spare_insts {
    if {[$inst getMaster] ne $flop_master} continue
    lassign [centre $inst] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set ranked {}
    dict for {name sinks} $leaves {
        lappend ranked [list $name [spare_nearest $x $y $sinks]]
    }
    foreach pick [lsort -real -index 1 $ranked] {
        set name [lindex $pick 0]
        if {[dict exists $start_slew $name] && [dict get $start_slew $name] >= $spare_leaf_slew} continue
        if {![dict exists $leaf_load $name] || [dict get $leaf_load $name] < $spare_leaf_flops} break
    }
    dict incr leaf_load $name
    set clock_pin [$inst findITerm CLK]
    set old_leaf [$clock_pin getNet]
    if {[$old_leaf getName] eq $name} continue
    $inst setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect [$block findNet $name]
    $inst setDoNotTouch 1
    touch $old_leaf
    touch [$block findNet $name]
    incr moved_clocks
}
puts "r12 scan: $moved_clocks spare flops moved to a nearer clock leaf"

# Few ungated leaves reach the strips, so a spare flop can still lie far
# from its leaf's driver. Its wire then slows every clock pin of the leaf,
# and through the full strips it climbs the layers many times. Where
# spare_clock_reach is set, the spare flops of a cluster that lie farther
# than that from their leaf's driver are clocked through two buffers of
# their own: one beside the driver, so the leaf keeps its own wire, and
# one beside the flops, so the long wire ends on a buffer input.
set clock_buffers {}
if {[info exists spare_clock_reach]} {
    set far [dict create]
    foreach inst $spare_insts {
        if {[$inst getMaster] ne $flop_master} continue
        set leaf [[$inst findITerm CLK] getNet]
        set driver [[$leaf getFirstOutput] getInst]
        lassign [centre $inst] x y
        lassign [centre $driver] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $spare_clock_reach * $dbu} {
            regexp {^spare_c(\d+)_} [$inst getName] - cluster
            dict lappend far [list [$leaf getName] $cluster] $inst
        }
    }
    set buffer_master [[ord::get_db] findMaster $spare_clock_buffer]
    dict for {key flops} $far {
        lassign $key leaf_name cluster
        set net [$block findNet $leaf_name]
        set driver [[$net getFirstOutput] getInst]
        foreach index {0 1} place [list $driver [lindex $flops 0]] {
            set buffer [odb::dbInst_create $block $buffer_master "clkbuf_spare_${cluster}_$index"]
            $buffer setLocation {*}[$place getLocation]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            touch $net
            set net [odb::dbNet_create $block "clknet_spare_${cluster}_$index"]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            lappend clock_buffers $buffer
        }
        foreach inst $flops {
            $inst setDoNotTouch 0
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $net
            $inst setDoNotTouch 1
        }
        touch $net
        puts [format "r12 scan: %d spare flops of cluster %s clocked from %s through two buffers" \
                  [llength $flops] $cluster $leaf_name]
    }
    if {[llength $clock_buffers]} {
        foreach inst [$block getInsts] {
            if {$inst ni $clock_buffers && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
}
puts "r12 scan: [llength $clock_buffers] clock buffers for far spare flops"

# The clock gate above a clock net, or "" on the ungated tree. A cell of
# the tree may change its driving net only to one under the same gate,
# so that every register keeps its enable.
proc clock_gate_above {net} {
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[$inst findITerm ENA] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The clock input of a buffer (A) or a clock gate (CLK) of the tree
proc clock_input_of {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "r12 scan: [$inst getName] has no clock input"
}

# Where clock_leaf_moves is set, each cell of the tree that it names, a
# leaf buffer or a clock gate, takes its input from the named net of the
# tree instead. It serves a cell that the tree builder hung far from its
# registers, so that the registers see their clock late. Both must
# exist, both nets must be clock nets, and both must lie under the same
# clock gate, or under none.
proc move_clock_input {buffer_name net_name} {
    global block dbu
    set buffer [$block findInst $buffer_name]
    set net [$block findNet $net_name]
    if {$buffer eq "NULL" || $net eq "NULL"} {
        error "r12 scan: $buffer_name and $net_name are not both in the layout"
    }
    set input [clock_input_of $buffer]
    set old_net [$input getNet]
    if {[$net getSigType] ne "CLOCK" || [$old_net getSigType] ne "CLOCK"} {
        error "r12 scan: $buffer_name may move only between clock nets"
    }
    if {[clock_gate_above $net] ne [clock_gate_above $old_net]} {
        error "r12 scan: $net_name and [$old_net getName] lie under different clock gates"
    }
    lassign [centre $buffer] x y
    lassign [centre [[$old_net getFirstOutput] getInst]] old_x old_y
    lassign [centre [[$net getFirstOutput] getInst]] new_x new_y
    $input disconnect
    $input connect $net
    touch $old_net
    touch $net
    puts [format "r12 scan: %s driven from %s (%.1f um away) in place of %s (%.1f um away)" \
              $buffer_name $net_name [expr {double(abs($x - $new_x) + abs($y - $new_y)) / $dbu}] \
              [$old_net getName] [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
}

set leaf_moves 0
if {[info exists clock_leaf_moves]} {
    foreach {buffer_name net_name} $clock_leaf_moves {
        move_clock_input $buffer_name $net_name
        incr leaf_moves
    }
}
puts "r12 scan: $leaf_moves clock leaves moved"

# Where clock_leaf_drivers is set, each entry {name master net x y
# cells} adds a clock buffer of that master at x, y (um), driven from
# the named net of the tree, and moves the named cells of the tree onto
# its output, under the same rules as clock_leaf_moves. It serves a
# driver that the tree builder gave a long net with far branches: the
# far branches get a driver of their own, from the driver's own input
# net, and the driver keeps the near ones.
set window_buffers {}
if {[info exists clock_leaf_drivers]} {
    foreach entry $clock_leaf_drivers {
        lassign $entry name master net_name x y cells
        set from_net [$block findNet $net_name]
        set buffer_master [[ord::get_db] findMaster $master]
        if {$from_net eq "NULL" || $buffer_master eq "NULL" || [$from_net getSigType] ne "CLOCK"} {
            error "r12 scan: clock_leaf_drivers: $net_name is no clock net or $master no master"
        }
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $from_net
        touch $from_net
        set out_net [odb::dbNet_create $block clknet_$name]
        $out_net setSigType CLOCK
        [$buffer findITerm Y] connect $out_net
        foreach cell $cells {
            move_clock_input $cell clknet_$name
        }
        lappend window_buffers $buffer
        puts "r12 scan: $name ($master) from $net_name drives [llength $cells] cells of the tree"
    }
    foreach inst [$block getInsts] {
        if {$inst ni $window_buffers && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
puts "r12 scan: [llength $window_buffers] clock buffers added for the clock window"
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------

foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            touch $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/r12_scan_congestion.rpt
detailed_route \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer \
    -output_drc $reports/r12_scan_drc.rpt \
    -verbose 1

save_stage 7_scan

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Routed length of a repeated path: its first net and every net that
# one of its repeaters drives
proc routed_length {pattern first_net} {
    set block [ord::get_db_block]
    set nets [list $first_net]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    set total 0
    set longest 0
    foreach net $nets {
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
    }
    list $total $longest
}

set handle [open $reports/r12_chains.rpt w]
puts $handle [format "%-5s %6s  %-60s %s" chain flops "first flop" "last flop"]
foreach row $chain_report {
    puts $handle [format "%-5s %6d  %-60s %s" {*}$row]
}
close $handle

set handle [open $reports/r12_scan_nets.rpt w]
puts $handle [format "%-13s %-60s %9s %9s %10s %9s" port "flop at the cut" "path um" "routed um" "longest um" repeaters]
foreach row $net_report {
    lassign $row port length count pattern flop
    set first_net [[[$block findInst [string map {* 1} $pattern]] findITerm A] getNet]
    lassign [routed_length $pattern $first_net] routed longest
    puts $handle [format "%-13s %-60s %9.1f %9.1f %10.1f %9d" $port $flop [expr {double($length) / $dbu}] \
                      [expr {double($routed) / $dbu}] [expr {double($longest) / $dbu}] $count]
}
close $handle
puts "r12 scan: added [llength $added] repeaters and [expr {[llength $spare_insts] + [llength $near_ties]}] spares, rerouted [dict size $touched] nets"
