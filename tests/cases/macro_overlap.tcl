# ======================================================================
# macro_overlap.tcl  Moves the second SRAM onto the first
# ======================================================================

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
lassign [[lindex $macros 0] getLocation] x y
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + 1000}]
$moved setPlacementStatus LOCKED
