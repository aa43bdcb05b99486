# ======================================================================
# cts.tcl  Top clock trees against the partitions' insertion delay
# ======================================================================

source flow/corners.tcl
source flow/dcu_top/clock_report.tcl

read_db $level_dir/4_place.odb
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
# mean of 51 ohm/um, which overstates insertion delay.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set views [dict create slow $::env(PART_VIEW_SS) fast $::env(PART_VIEW_FF)]
set reports $level_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# The clamp gates drive the core outputs, so every output gets a buffer
# as well. buffer_ports passes over test_mode, which the flow mode holds
# at 0, so it gets its buffer by hand.
buffer_ports -inputs -outputs
set test_loads [get_pins -of_objects [get_nets -of_objects [get_ports test_mode]] -filter "direction == input"]
insert_buffer -buffer_cell $scan_port_buffer -load_pins $test_loads \
    -buffer_name test_mode_buf -net_name test_mode_buffered
detailed_placement

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# The partitions' clock pins are sinks with the insertion delay of their
# view (max_clock_tree_path, about 188 ps at SS), so the tree reaches
# them that much earlier than the top's own flops.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -apply_ndr $clock_ndr

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers, so the
# SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_top_clock_report $reports/cts_tree.rpt $views

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
write_top_clock_report $reports/cts_clock.rpt $views

save_stage 5_cts
