# ======================================================================
# units.tcl  Top units by query, their fences and placed share
# ======================================================================

source $level_dir/regions_plan.tcl

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# Glob patterns of the settings, with brackets taken as they stand
proc name_matches {pattern name} {
    string match [string map {[ \\[ ] \\]} $pattern] $name
}

# Cells at one edge of a partition: the flops that drive its inputs and
# the clamp gates on its outputs. Nets from ports, such as scan_en, add
# nothing.
proc edge_cells {part outer} {
    set height [[$part getMaster] getHeight]
    set cells {}
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        set at_outer [expr {[[[$iterm getMTerm] getBBox] yMax] > $height / 2}]
        if {$at_outer != $outer} continue
        set wanted [expr {[$iterm isOutputSignal] ? "isInputSignal" : "isOutputSignal"}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[$other $wanted] && ![[$inst getMaster] isBlock]} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

# ----------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------

# Named flops of each unit, and the cells at each partition edge
proc unit_members {} {
    global part_master queue_units row_parts east_units west_units
    set block [ord::get_db_block]
    set partitions [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $part_master ? $inst : [continue]}
    }]
    set members {}

    foreach part $partitions {
        set name [plain_name $part]
        regexp {(\d+)$} $name -> core
        set pattern [string map [list QUEUE $core] $queue_units]
        foreach inst [$block getInsts] {
            if {[name_matches $pattern [plain_name $inst]]} {
                dict lappend members outer_$name $inst
            }
        }
        dict lappend members outer_$name {*}[edge_cells $part 1]
        dict lappend members column_[expr {$core % $row_parts}] {*}[edge_cells $part 0]
    }

    foreach {name patterns} [list east $east_units west $west_units] {
        foreach inst [$block getInsts] {
            set inst_name [plain_name $inst]
            foreach pattern $patterns {
                if {[name_matches $pattern $inst_name]} {
                    dict lappend members $name $inst
                    break
                }
            }
        }
    }
    return $members
}

# ----------------------------------------------------------------------
# Logic of each unit
# ----------------------------------------------------------------------

# Synthesis leaves the gates of a unit without its name. Each gate joins
# the unit whose flops reach it first over nets of few pins, so a queue
# takes its write and read logic, and the arbiter the merge in front of
# its output flops. The clamps belong to a unit but claim nothing,
# because their outputs also feed the arbiter's copy of each queue. Wide
# nets such as resets and enables carry no claim.
#
# The units named in first_units win a gate that others reach in the
# same step, and those in late_units claim only what the others leave.
# The register port and the queues share reset terms with the arbiter,
# and gates of the arbiter's logic that they claimed were fenced 560 um
# from it, in the west strip (-875 ps) and the north strip (-452 ps).
proc unit_logic {members max_pins max_depth first_units late_units} {
    set owner {}
    set first {}
    set early {}
    set late {}
    dict for {name cells} $members {
        foreach inst $cells {
            if {[dict exists $owner $inst]} continue
            dict set owner $inst $name
            if {![[$inst getMaster] isSequential]} continue
            if {$name in $first_units} {
                lappend first $inst
            } elseif {$name in $late_units} {
                lappend late $inst
            } else {
                lappend early $inst
            }
        }
    }
    foreach frontier [list [concat $first $early] $late] {
        for {set depth 0} {$depth < $max_depth && [llength $frontier]} {incr depth} {
            set next {}
            foreach inst $frontier {
                set name [dict get $owner $inst]
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
                    if {[$net getITermCount] > $max_pins} continue
                    foreach other [$net getITerms] {
                        set cell [$other getInst]
                        if {[dict exists $owner $cell] || [[$cell getMaster] isBlock]} continue
                        if {[[$cell getMaster] isSequential]} continue
                        dict set owner $cell $name
                        lappend next $cell
                    }
                }
            }
            set frontier $next
        }
    }
    set logic {}
    dict for {inst name} $owner {
        dict lappend logic $name $inst
    }
    return $logic
}

# Fences for the named areas, which the global placer keeps every other
# cell out of
proc fence_units {logic names} {
    global regions
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach name $names {
        set region [odb::dbRegion_create $block $name]
        lassign [lmap value [dict get $regions $name] {expr {round($value * $dbu)}}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $logic $name] {
            $group addInst $inst
        }
        puts "fence $name: [llength [dict get $logic $name]] cells"
    }
}

proc remove_fences {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc report_units {members file} {
    global regions
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set out [open $file w]
    puts $out [format "%-16s %7s %7s %7s" area cells inside share]
    dict for {name box} $regions {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        set cells [lsort -unique [dict get $members $name]]
        set inside 0
        foreach inst $cells {
            set cell_box [$inst getBBox]
            set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
            set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                incr inside
            }
        }
        set count [llength $cells]
        puts $out [format "%-16s %7d %7d %6.1f%%" $name $count $inside \
            [expr {$count ? 100.0 * $inside / $count : 0.0}]]
    }
    close $out
}
