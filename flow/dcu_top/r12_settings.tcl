# ======================================================================
# r12_settings.tcl  Top settings of release 1.2, read after settings.tcl
# ======================================================================

# One "set name value" a line, as in settings.tcl, whose values this file
# overrides or extends.

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Chains 32 (north strip and east column) and 33 (south strip and east
# column) are each cut into four pieces in their present order. The
# first piece keeps the chain's own bits, and the others take the new
# bits in shift order. Chain 34 (clk_reg) is unchanged.
set scan_chain_bits   {32 33 34 35 36 37 38 39 40}
set scan_reg_chain    34
set scan_cut_bits_32  {35 36 37}
set scan_cut_bits_33  {38 39 40}

# New pins, each midway between the named pin and the next one up the
# west edge, on an M4 track. The new scan_in bits stand among the top
# end of the scan_in group and the new scan_out bits among the bottom
# end of the scan_out group, both next to the middle channel, which
# their nets follow.
set scan_new_pins     {scan_in[35] scan_in[28] scan_in[36] scan_in[29] scan_in[37] scan_in[30] scan_in[38] scan_in[31] scan_in[39] scan_in[32] scan_in[40] scan_in[33] scan_out[35] scan_out[0] scan_out[36] scan_out[1] scan_out[37] scan_out[2] scan_out[38] scan_out[3] scan_out[39] scan_out[4] scan_out[40] scan_out[5]}
set pin_track_offset  0.012
set pin_track_pitch   0.048

# A new net between a pin and a cut runs along the middle channel
# (centre line scan_channel_y um) and then across a partition row, with
# repeaters in the channel at most scan_repeater_step um apart. At SS a
# BUFx4f drives 100 um of M4 and M5 with a slew well below the kit's
# 320 ps limit, and the 140 um across a row with less than 200 ps.
set scan_channel_y    153.2
set scan_repeater     BUFx4f_ASAP7_75t_R
set scan_repeater_step 100.0

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# Every site of the strips, channels and east column lies within
# spare_radius of a cluster centre, and the plan keeps spare_margin in
# hand for the legalizer. The north and south strips are over 95 % full
# between 160 and 420 um from the west edge, so the legalizer takes
# cluster cells up to 80 um away there. A margin of 6 um left a site
# 68.7 um from its nearest cluster, and 14 um left 37.9 um.
set spare_radius      50.0
set spare_margin      14.0

# The top's own cells stand right beside the partitions, so the clusters
# keep only a small distance from them.
set spare_keepout     1.0
set spare_regions     {}

# The partition's mix, which AND2 joins as one of the top's most used
# cells. ASAP7 has no multiplexer cell, so an AO22 with one of the
# inverters stands in for one.
set spare_cells       {NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2}
set spare_flop        DFFHQNx1_ASAP7_75t_R
set spare_flops       2
set spare_gate        ICGx1_ASAP7_75t_R
set spare_tie         TIELOx1_ASAP7_75t_R
set spare_tie_fanout  16
set spare_tie_reach   10.0
set spare_clock       clk_core

# As in the partition, a leaf serves two clusters at most, and leaves
# whose registers hold by less than spare_leaf_hold ps are left alone.
# A leaf takes up to six spare flops after the move to the nearest
# leaf. With four, the north strip's cluster c32 went to a leaf whose
# driver stood 82 um away, and its flops' clock slew was 176 ps at TT.
set spare_leaf_share  2
set spare_leaf_flops  6

# A leaf that is routed again for its spare flops takes a new shape.
# Leaf 100, whose farthest register saw 45 ps of clock slew at SS
# before, gave it 72 ps at TT against the limit of 60 once two spare
# flops had joined, so leaves at spare_leaf_slew ps or more (SS, start
# parasitics) take no spare flop. That passes by two of the 58
# ungated leaves.
set spare_leaf_slew   44.0
set spare_leaf_hold   12.0

# ----------------------------------------------------------------------
# Hold and setup ECO
# ----------------------------------------------------------------------

# The ECO reads sign-off's own parasitics and constraints, so its
# targets are sign-off's figures with no allowance for another
# extraction. The slow corner lists every endpoint within
# r12_setup_window of r12_setup_floor. A buffer that alone drives a
# missing pin is first moved to the next slower flavour, counted as
# r12_swap_cost ps of setup, and a hold buffer goes only where setup
# keeps the floor after r12_setup_cost ps for each buffer (a BUFx2 at
# SS and its wire). A path that func mode does not time counts
# r12_hold_step ps for each buffer, and no endpoint takes more than
# r12_hold_buffers.
set r12_hold_target   4.0
set r12_hold_buffer   BUFx2_ASAP7_75t_R
set r12_hold_step     8.0
set r12_hold_buffers  3
set r12_setup_floor   5.0
set r12_setup_window  60.0
set r12_setup_cost    20.0
set r12_swap_cost     10.0
