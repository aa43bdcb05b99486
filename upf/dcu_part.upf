# ======================================================================
# dcu_part.upf  Power intent of one partition
# ======================================================================

upf_version 2.1

# ----------------------------------------------------------------------
# Supply ports and nets
# ----------------------------------------------------------------------

create_supply_port VDD_CL -direction in
create_supply_port VSS    -direction in

create_supply_net VDD_CL
create_supply_net VSS

connect_supply_net VDD_CL -ports VDD_CL
connect_supply_net VSS    -ports VSS

create_supply_set SS_CL -function {power VDD_CL} -function {ground VSS}

# ----------------------------------------------------------------------
# Power domain
# ----------------------------------------------------------------------

# The whole partition is one domain. Its outputs are isolated in the
# parent, so the block holds no isolation rule of its own.
create_power_domain PD_CL -include_scope -supply {primary SS_CL}

add_port_state VDD_CL -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS    -state {GND 0.00}
