# ======================================================================
# r12_settings.tcl  Partition spare-cell settings of release 1.2
# ======================================================================

# Read after settings.tcl and eco_settings.tcl, whose values stand.

# ----------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------

# Every site lies within spare_radius of a cluster centre. The plan
# keeps spare_margin in hand, since each cell takes the free site
# nearest the planned centre.
set spare_radius      25.0
set spare_margin      4.0

# Clusters keep clear of the macro halos.
set spare_keepout     3.0
set spare_regions     {}

# Cells of a cluster, as master and count. ASAP7 has no multiplexer
# cell, so an AO22 with one of the inverters stands in for one. AO32 is
# among the netlist's most used logic cells.
set spare_cells       {NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2}
set spare_flop        DFFHQNx1_ASAP7_75t_R
set spare_flops       2
set spare_gate        ICGx1_ASAP7_75t_R
set spare_tie         TIELOx1_ASAP7_75t_R
set spare_tie_fanout  16
set spare_clock       clk_core

# A leaf that is rerouted for spare flops moves its registers' clock by
# a few picoseconds, and one cluster a leaf put spare flops 100 um from
# their leaf. A leaf serves three clusters at most, and leaves whose
# registers hold by less than spare_leaf_hold (ps, start parasitics) are
# left alone.
set spare_leaf_share  3
set spare_leaf_hold   12.0
