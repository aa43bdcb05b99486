# ======================================================================
# open_output.tcl  Adds an output port that no budget covers
# ======================================================================

set block [ord::get_db_block]
set net [[[$block findBTerm req_valid] getNet] getName]
set spare [odb::dbBTerm_create [$block findNet $net] spare_valid]
$spare setIoType OUTPUT
