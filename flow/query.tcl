# ======================================================================
# query.tcl  Cell area, macros and ports of the synthesized netlist
# ======================================================================

source flow/common.tcl

read_verilog $level_dir/synth.v
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------

# The scan swap turns each DFFHQNxN into SDFHxN of the same Vt, so the
# floorplan counts the difference in area now.
proc area_of {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set cell_count 0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set pin_box [odb::Rect]
        $pin_box mergeInit
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            $pin_box merge [$mterm getBBox]
        }
        set pin_side [expr {[$pin_box xMax] < [$master getWidth] / 2 ? "west" : "east"}]
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.4f, "height": %.4f, "pin_side": "%s"}} \
            [string map {\\ {}} [$inst getName]] $name $width $height $pin_side]
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    incr cell_count
    if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
        incr flop_count
        set twin [$db findMaster SDFH${drive}_$suffix]
        set scan_area [expr {$scan_area + [area_of $twin] - [area_of $master]}]
    }
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [format {{"name": "%s", "direction": "%s"}} [string map {\\ {}} [$bterm getName]] [$bterm getIoType]]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set out [open $level_dir/query.json w]
puts $out "\{"
puts $out [format {  "design": "%s",} $level]
puts $out [format {  "cell_area": %.4f,} $cell_area]
puts $out [format {  "cell_count": %d,} $cell_count]
puts $out [format {  "flop_count": %d,} $flop_count]
puts $out [format {  "scan_area": %.4f,} $scan_area]
puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $out "  \"ports\": \[\n    [join $ports ",\n    "]\n  \]"
puts $out "\}"
close $out
