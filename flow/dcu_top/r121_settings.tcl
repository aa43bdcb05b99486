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

# ----------------------------------------------------------------------
# Clock window
# ----------------------------------------------------------------------

# The 1.2.1 tree hangs clkbuf_leaf_120, which clocks 23 registers of the
# register port in the west strip (u_regs, at y = 153 um), on
# clkbuf_11_4__f at y = 299 um, 145 um north. Its input slew was 113 ps
# at SS and its registers saw clk_core 44.5 ps after the port registers'
# mean in sign-off's clocks check (specification: 30 ps); two of them,
# u_regs.core_rdata[18] and [6], end scan chains 37 and 40 and so are
# port registers. clkbuf_12_2__f, 70 um east of the leaf buffer, drives
# clkbuf_leaf_127, whose registers beside them saw the clock 1.3 ps
# after the mean; the leaf takes its input from that net instead.
set clock_leaf_moves {clkbuf_leaf_120_clk_core clknet_12_2__f_clk_core}
