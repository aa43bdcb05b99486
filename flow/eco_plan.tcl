# ======================================================================
# eco_plan.tcl  Floorplan plans taken from a routed start database
# ======================================================================

set level_dir $::env(LEVEL_DIR)
read_db $::env(START_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    format %.4f [expr {double($value) / $::dbu}]
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# ----------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------

set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]

set tcl [open $level_dir/floorplan_plan.tcl w]
puts $tcl "# Outline and macros of [file tail $::env(START_DB)]"
puts $tcl "initialize_floorplan -site [$site getName] -die_area {$die} -core_area {$core}"
puts $tcl ""
puts $tcl "set eco_block \[ord::get_db_block\]"

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    puts $tcl "set macro \[\$eco_block findInst {$name}\]"
    puts $tcl "if {\$macro eq \"NULL\" || \[\[\$macro getMaster\] getName\] ne \"[[$inst getMaster] getName]\"} {"
    puts $tcl "    error \"macro $name of the start database is missing\""
    puts $tcl "}"
    puts $tcl "\$macro setOrient [$inst getOrient]"
    puts $tcl "\$macro setLocation $x $y"
    puts $tcl "\$macro setPlacementStatus [$inst getPlacementStatus]"
    lappend macros [format {{"name": "%s", "master": "%s", "x": %s, "y": %s, "orient": "%s"}} \
        [string map {\\ {}} $name] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
}
close $tcl

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Each pin is rebuilt with the shapes and layer of the start, so that
# the abstract of the ECO level equals the released one.
set tcl [open $level_dir/pins_plan.tcl w]
puts $tcl "# Pins of [file tail $::env(START_DB)]"
puts $tcl "set eco_block \[ord::get_db_block\]"
puts $tcl "set eco_tech \[\[ord::get_db\] getTech\]"
set pin_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    puts $tcl "set bterm \[\$eco_block findBTerm {$name}\]"
    puts $tcl "if {\$bterm eq \"NULL\"} { error \"pin $name of the start database is missing\" }"
    foreach bpin [$bterm getBPins] {
        puts $tcl "set bpin \[odb::dbBPin_create \$bterm\]"
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            puts $tcl "odb::dbBox_create \$bpin \[\$eco_tech findLayer $layer\] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        puts $tcl "\$bpin setPlacementStatus [$bpin getPlacementStatus]"
    }
    incr pin_count
}
puts $tcl ""
puts $tcl "foreach bterm \[\$eco_block getBTerms\] {"
puts $tcl "    if {\[\[\$bterm getNet\] getSigType\] ni {POWER GROUND} && !\[llength \[\$bterm getBPins\]\]} {"
puts $tcl "        error \"pin \[\$bterm getName\] is not in the start database\""
puts $tcl "    }"
puts $tcl "}"
close $tcl

# The ECO netlist must have exactly the start's signal pins.
puts "eco plan: [llength $macros] macros, $pin_count pins, die {$die}, core {$core}"

set json [open $level_dir/floorplan_plan.json w]
puts $json "{"
puts $json "  \"design\": \"[$block getName]\","
puts $json "  \"start\": \"$::env(START_DB)\","
puts $json "  \"die\": \[[join $die {, }]\],"
puts $json "  \"core\": \[[join $core {, }]\],"
puts $json "  \"macros\": \[\n    [join $macros ",\n    "]\n  \]"
puts $json "}"
close $json
