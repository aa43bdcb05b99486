# ======================================================================
# scan_stitch.tcl  Stitches the scan flops into chains by location
# ======================================================================

# SDFHxN has only QN, so every stage of a chain inverts the shifted data.

set block [ord::get_db_block]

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

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $scan_clock} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan stitch: only $flop_count scan flops on $scan_clock for $scan_chains chains"
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Equal chains, each one vertical stripe of the level
set by_x [lsort -integer -index 0 $flops]
set die [$block getDieArea]
set band [expr {10.0 * [$block getDbUnitsPerMicron]}]
set per_chain [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
set old_drivers {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stripe [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Bands of 10 um count from the inner edge, where the scan pins are.
    # x rises in even bands and falls in odd ones.
    set keyed {}
    foreach flop $stripe {
        lassign $flop x y inst
        if {$outer_edge eq "north"} {
            set row [expr {int(($y - [$die yMin]) / $band)}]
        } else {
            set row [expr {int(([$die yMax] - $y) / $band)}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set order [lmap item $sorted {lindex $item 2}]

    # A synchronizer's first stage never ends a chain, because its output
    # would then leave on scan_out as well as feed the second stage.
    if {[string match *stage1* [[lindex $order end] getName]] && [llength $order] > 1} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # scan_in to the first SI, each QN to the next SI
    set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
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
    set scan_out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    foreach iterm [$scan_out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend old_drivers [$iterm getInst]
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out_net
    puts "scan chain $chain: [llength $order] flops"
}

# ----------------------------------------------------------------------
# Former scan_out drivers
# ----------------------------------------------------------------------

# The buffers and tie cell that gave scan_out its constant now drive
# nothing, and go with any driver that they leave without a load.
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
