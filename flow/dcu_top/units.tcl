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
# takes its write and read logic and the arbiter the merge in front of
# its output flops. The clamps belong to a unit but claim nothing,
# because their outputs also feed the arbiter's copy of each queue. Wide
# nets such as resets and enables carry no claim.
#
# A gate that a hub unit (the arbiter's column) reaches no later than
# the unit that reaches it first stays free, so the placer can put it
# between them. Fenced at either end, such gates made paths that cross
# the die twice: into the west strip (-875 ps), into a queue's strip and
# back (-452 ps), or from a queue to the arbiter and back (-647 ps). A
# late unit (the register port) claims no gate that another unit
# reaches as soon.
proc unit_logic {members max_pins max_depth hub_units late_units} {
    set owner {}
    set frontier {}
    dict for {name cells} $members {
        foreach inst $cells {
            if {[dict exists $owner $inst]} continue
            dict set owner $inst $name
            if {[[$inst getMaster] isSequential]} {
                lappend frontier [list $inst $name]
            }
        }
    }

    # Step at which each unit first reaches each gate
    set reach {}
    for {set depth 0} {$depth < $max_depth && [llength $frontier]} {incr depth} {
        set next {}
        foreach item $frontier {
            lassign $item inst name
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
                if {[$net getITermCount] > $max_pins} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[dict exists $owner $cell] || [[$cell getMaster] isBlock]} continue
                    if {[[$cell getMaster] isSequential]} continue
                    if {[dict exists $reach $cell $name]} continue
                    dict set reach $cell $name $depth
                    lappend next [list $cell $name]
                }
            }
        }
        set frontier $next
    }

    set free 0
    dict for {cell depths} $reach {
        set ranked [lsort -integer -stride 2 -index 1 $depths]
        set first [lindex $ranked 1]
        set near [lmap {name depth} $ranked {expr {$depth <= $first ? $name : [continue]}}]
        set hubs [lmap name $near {expr {$name in $hub_units ? $name : [continue]}}]
        if {[llength $near] > 1 && [llength $hubs] > 0} {
            incr free
            continue
        }
        set early [lmap name $near {expr {$name in $late_units ? [continue] : $name}}]
        if {[llength $early] > 0} {
            set near $early
        }
        dict set owner $cell [lindex $near 0]
    }
    puts "units: $free gates shared with a hub unit left free"

    set logic {}
    dict for {inst name} $owner {
        dict lappend logic $name $inst
    }
    return $logic
}

# Fences for the named areas, which the global placer keeps every other
# cell out of. A box in boxes replaces the area's planned one.
proc fence_units {logic names {boxes {}}} {
    global regions
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach name $names {
        set region [odb::dbRegion_create $block $name]
        set box [dict get $regions $name]
        if {[dict exists $boxes $name]} {
            set box [dict get $boxes $name]
        }
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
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
