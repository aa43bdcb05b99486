# ======================================================================
# eco_dump.tcl  Outline, macros, pins, taps and grid of a database
# ======================================================================

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

# Outline and rows
puts $out "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $out "core [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]"
foreach row [$block getRows] {
    puts $out "row [$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [[$row getSite] getName]"
}

# Macros and taps, by master and place
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "macro [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
        puts $out "tap [$master getName] [$inst getLocation] [$inst getOrient]"
    }
}

# Pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# Grid shapes and vias
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                puts $out "via [$net getName] [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            } else {
                puts $out "wire [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
close $out
