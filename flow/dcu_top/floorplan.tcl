# ======================================================================
# floorplan.tcl  Top outline, partitions, taps, pins and scan flops
# ======================================================================

source flow/common.tcl

read_verilog $level_dir/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Outline and partitions
# ----------------------------------------------------------------------

source $level_dir/floorplan_plan.tcl
source $::env(TRACKS)
set_routing_layers -signal $min_layer-$max_layer

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    $inst setPlacementStatus FIRM
    lappend partitions $inst
}
puts "floorplan: [llength $partitions] partitions fixed"

# ----------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------

# Beside the partitions, the channels and the west strip are narrower
# than a tap interval and would get rows without taps. Those rows keep
# only their part in the east column, and the channels stay free for
# north-south wiring.
set last_edge {}
foreach part $partitions {
    set box [$part getBBox]
    if {![dict exists $last_edge [$box yMin]] || [dict get $last_edge [$box yMin]] < [$box xMax]} {
        dict set last_edge [$box yMin] [$box xMax]
    }
}
set cut 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach part $partitions {
        set box [$part getBBox]
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
        set start [dict get $last_edge [$box yMin]]
        set site [$row getSite]
        set sites [expr {([$row_box xMax] - $start) / [$site getWidth]}]
        set name [$row getName]
        set y [lindex [$row getOrigin] 1]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites [$site getWidth]
        incr cut
        break
    }
}
puts "floorplan: $cut rows beside the partitions kept in the east column only"

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source $level_dir/pins_plan.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source flow/scan_swap.tcl

save_stage 2_floorplan
