# ======================================================================
# scan_stitch.tcl  Top chains 32 to 34, stitched by location
# ======================================================================

# SDFHxN has only QN, so every stage of a chain inverts the shifted data.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port that a clock pin's net comes from, through buffers and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
            set source [$inst findITerm A]
        }
        if {$source eq "NULL"} break
        set net [$source getNet]
    }
    return ""
}

# Net of a port bit, made when synthesis left the port unconnected
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {[ _ ] _} $name]_net]
        $bterm connect $net
    }
    return $net
}

# Flops in snake order: bands of 10 um from the given edge, x rising in
# even bands and falling in odd ones.
proc snake {flops from_top} {
    set die [[ord::get_db_block] getDieArea]
    set band [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        if {$from_top} {
            set row [expr {int(([$die yMax] - $y) / $band)}]
        } else {
            set row [expr {int(($y - [$die yMin]) / $band)}]
        }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $sorted {lindex $item 2}]
}

# Links scan_in[bit], the flops in order and scan_out[bit]
proc stitch {bit order} {
    global scan_in_port scan_out_port scan_port_buffer
    set block [ord::get_db_block]

    # A synchronizer's first stage never ends a chain, because its output
    # would then leave on scan_out as well as feed the second stage.
    if {[string match *stage1* [[lindex $order end] getName]] && [llength $order] > 1} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_net "$scan_in_port\[$bit\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $previous
        }
    }

    # The last QN drives scan_out through a new port buffer, in place of
    # the constant that the RTL ties to it.
    set scan_out_net [port_net "$scan_out_port\[$bit\]"]
    set old_drivers {}
    foreach iterm [$scan_out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend old_drivers [$iterm getInst]
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out_net
    puts "scan chain $bit: [llength $order] flops"
    return $old_drivers
}

# ----------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------

set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    if {$root eq $scan_clock} {
        lappend core_flops [list $x $y $inst]
    } elseif {$root eq $scan_reg_clock} {
        lappend reg_flops [list $x $y $inst]
    } else {
        error "scan stitch: [$inst getName] is clocked from '$root'"
    }
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# The clk_core flops split at the middle of the die into a north and a
# south chain, each the same length within one flop. The clk_reg flops
# form the third chain.
set by_y [lsort -integer -index 1 $core_flops]
set half [expr {[llength $by_y] / 2}]
set old_drivers {}
lappend old_drivers {*}[stitch $scan_first_chain [snake [lrange $by_y $half end] 1]]
lappend old_drivers {*}[stitch [expr {$scan_first_chain + 1}] [snake [lrange $by_y 0 [expr {$half - 1}]] 0]]
lappend old_drivers {*}[stitch [expr {$scan_first_chain + 2}] [snake $reg_flops 0]]

# ----------------------------------------------------------------------
# Former scan_out drivers
# ----------------------------------------------------------------------

# The tie cells that gave scan_out its constant now drive nothing, and go
# with any driver that they leave without a load.
while {[llength $old_drivers]} {
    set inst [lindex $old_drivers 0]
    set old_drivers [lrange $old_drivers 1 end]
    if {[lsearch -exact [$block getInsts] $inst] < 0} continue
    set loaded 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
                set loaded 1
            }
        } else {
            lappend inputs $net
        }
    }
    if {$loaded} continue
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend old_drivers [$driver getInst]
        }
    }
}
