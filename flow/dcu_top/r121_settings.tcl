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

# Clamper-DCU specification, section 5.1: every register on a port path
# or a partition-boundary path within 30 ps of the mean arrival. The
# 1.2.1 tree hangs some cells of the tree far from their driver, where
# the long wire gives their input a slow edge and their registers see
# the clock late. The scan stage mends the three that bound the window
# before its incremental route, so that the hold ECO and every later
# stage see the change (flow/dcu_top/clock_late.tcl lists the late
# registers and the tree above them).
#
# clkbuf_leaf_120 clocks 23 registers of the register port in the west
# strip (u_regs, at y = 153 um), among them u_regs.core_rdata[18] and
# [6], which end scan chains 37 and 40. The tree hangs it on
# clkbuf_11_4__f at y = 299 um, 160 um of wire away. clkbuf_12_2__f,
# 73 um from it, drives clkbuf_leaf_127, whose registers beside them
# see the clock at the mean; the leaf takes its input from that net.
#
# The tree's g_queue[5].u_reqq.g_entry[5] clock gate, which clocks the
# entry's 120 request bits from partition 5, hangs on clkbuf_leaf_92,
# 73 um west. clkbuf_10_6__f, 11 um from it, drives a single sink, so
# the gate takes its clock from that net.
set clock_leaf_moves {
    clkbuf_leaf_120_clk_core                        clknet_12_2__f_clk_core
    {g_queue[5].u_reqq.g_entry[5].u_gate.u_cell}    clknet_10_6__f_clk_core
}

# clkbuf_11_1__f drives seven leaves across 240 um of the north strip:
# three to the west (clkbuf_leaf_100 to 102, among them the leaf of
# g_queue[2].clamp_near and g_queue[3].clamp_near, port registers),
# three beside it and one 130 um east (clkbuf_leaf_106, which clocks
# u_arb.xbar_req_data). Their inputs saw slews of 112 to 145 ps at SS.
# The three western leaves get a driver of their own, clkbuf_window_0,
# from the driver's own input net (clkbuf_leaf_15's), placed between
# that driver and them. A BUFx4f there, whose delay stands in for the
# wire that the leaves no longer share, brings them near the mean; in a
# placement estimate a BUFx12f brought their registers 28 to 37 ps
# before it.
set clock_leaf_drivers {
    {clkbuf_window_0 BUFx4f_ASAP7_75t_L clknet_leaf_15_clk_core 425.0 299.0
        {clkbuf_leaf_100_clk_core clkbuf_leaf_101_clk_core clkbuf_leaf_102_clk_core}}
}
