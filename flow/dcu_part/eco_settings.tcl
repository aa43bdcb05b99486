# ======================================================================
# eco_settings.tcl  Partition settings added for the release 1.1 ECO
# ======================================================================

# Read after settings.tcl, whose values stand unless set again here.

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The top's tree was balanced to release 1.0's insertion delay. The
# combining buffer's 80 clock gates made the tree two levels deeper and
# 10 ps later with 1.0's settings. Clusters of up to 64 sinks behind
# BUFx16f leaf drivers keep it at 1.0's five levels and a little early,
# and a pad at the root makes up the rest (flow/clock_match.tcl).
set clock_cluster_size    64
set clock_sink_buffer     BUFx16f_ASAP7_75t_L
set clock_match_tolerance 3.0
set clock_pad_cells       {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_match_stride  40

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# With the ECO's tree, input hold lost 8 ps from global to detailed
# route (3.5 ps in 1.0), since the registers at the mean, which the
# port budgets count from, sit on another leaf. The margin covers that.
set hold_margin       16.0
