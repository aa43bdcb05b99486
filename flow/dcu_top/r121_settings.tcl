# ======================================================================
# r121_settings.tcl  Top settings of release 1.2.1, after r12_settings.tcl
# ======================================================================

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# The 1.2.1 tree leaves few ungated leaves in the strips. Spare flops
# joined leaves up to 105 um from their driver, and clock pins on those
# leaves reached 86 ps at TT against the limit of 60. Spare flops farther
# than spare_clock_reach um from their leaf's driver are clocked
# through two buffers of their own, one beside that driver and one
# beside the flops.
set spare_clock_reach  30.0
set spare_clock_buffer BUFx12f_ASAP7_75t_L
