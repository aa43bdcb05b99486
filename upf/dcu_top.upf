# ======================================================================
# dcu_top.upf  Power intent of Clamper-DCU
# ======================================================================

upf_version 2.1

# ----------------------------------------------------------------------
# Supply ports and nets
# ----------------------------------------------------------------------

# VDD_CL is switched off-chip by the cluster's regulator, so the block
# sees it only as a supply port that can be OFF.
create_supply_port VDD    -direction in
create_supply_port VDD_CL -direction in
create_supply_port VSS    -direction in

create_supply_net VDD
create_supply_net VDD_CL
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_CL -ports VDD_CL
connect_supply_net VSS    -ports VSS

create_supply_set SS_TOP -function {power VDD}    -function {ground VSS}
create_supply_set SS_CL  -function {power VDD_CL} -function {ground VSS}

# ----------------------------------------------------------------------
# Power domains
# ----------------------------------------------------------------------

create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}

create_power_domain PD_CL \
    -elements {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} \
    -supply   {primary SS_CL}

# ----------------------------------------------------------------------
# Supply states
# ----------------------------------------------------------------------

# Minimum, nominal and maximum are the SS, TT and FF corners of the PDK.
add_port_state VDD    -state {ON 0.63 0.70 0.77}
add_port_state VDD_CL -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS    -state {GND 0.00}

create_pst    PST_DCU -supplies         {VDD VDD_CL VSS}
add_pst_state ALL_ON  -pst PST_DCU -state {ON  ON     GND}
add_pst_state CL_OFF  -pst PST_DCU -state {ON  OFF    GND}

# ----------------------------------------------------------------------
# Isolation of the partition outputs
# ----------------------------------------------------------------------

# The PDK has no isolation cell. Each rule below is implemented by the
# AND and OR gates of top_clamp in the RTL, which sit in PD_TOP and take
# the rule's enable, so no cell is to be inserted for it. Every output
# is held at 0 except inv_done, which is held at 1 so that the responder
# keeps acknowledging invalidations while VDD_CL is off. The enable of
# partition N is isolate[N], its CLAMP bit registered beside the
# partition in a clk_core flop on VDD and masked by test_mode. The rule
# for inv_done names the port, so it takes precedence over the rule for
# its partition.
set_isolation ISO_PART0 -domain PD_CL -elements {u_part0} -applies_to outputs \
    -clamp_value 0 -isolation_signal {isolate[0]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent
set_isolation ISO_PART0_INV_DONE -domain PD_CL -elements {u_part0/inv_done} \
    -clamp_value 1 -isolation_signal {isolate[0]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent

set_isolation ISO_PART1 -domain PD_CL -elements {u_part1} -applies_to outputs \
    -clamp_value 0 -isolation_signal {isolate[1]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent
set_isolation ISO_PART1_INV_DONE -domain PD_CL -elements {u_part1/inv_done} \
    -clamp_value 1 -isolation_signal {isolate[1]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent

set_isolation ISO_PART2 -domain PD_CL -elements {u_part2} -applies_to outputs \
    -clamp_value 0 -isolation_signal {isolate[2]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent
set_isolation ISO_PART2_INV_DONE -domain PD_CL -elements {u_part2/inv_done} \
    -clamp_value 1 -isolation_signal {isolate[2]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent

set_isolation ISO_PART3 -domain PD_CL -elements {u_part3} -applies_to outputs \
    -clamp_value 0 -isolation_signal {isolate[3]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent
set_isolation ISO_PART3_INV_DONE -domain PD_CL -elements {u_part3/inv_done} \
    -clamp_value 1 -isolation_signal {isolate[3]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent

set_isolation ISO_PART4 -domain PD_CL -elements {u_part4} -applies_to outputs \
    -clamp_value 0 -isolation_signal {isolate[4]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent
set_isolation ISO_PART4_INV_DONE -domain PD_CL -elements {u_part4/inv_done} \
    -clamp_value 1 -isolation_signal {isolate[4]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent

set_isolation ISO_PART5 -domain PD_CL -elements {u_part5} -applies_to outputs \
    -clamp_value 0 -isolation_signal {isolate[5]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent
set_isolation ISO_PART5_INV_DONE -domain PD_CL -elements {u_part5/inv_done} \
    -clamp_value 1 -isolation_signal {isolate[5]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent

set_isolation ISO_PART6 -domain PD_CL -elements {u_part6} -applies_to outputs \
    -clamp_value 0 -isolation_signal {isolate[6]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent
set_isolation ISO_PART6_INV_DONE -domain PD_CL -elements {u_part6/inv_done} \
    -clamp_value 1 -isolation_signal {isolate[6]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent

set_isolation ISO_PART7 -domain PD_CL -elements {u_part7} -applies_to outputs \
    -clamp_value 0 -isolation_signal {isolate[7]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent
set_isolation ISO_PART7_INV_DONE -domain PD_CL -elements {u_part7/inv_done} \
    -clamp_value 1 -isolation_signal {isolate[7]} -isolation_sense high \
    -isolation_supply_set SS_TOP -location parent

# Both supplies have the same voltage, so no level shifter is needed.
set_level_shifter NO_SHIFT_CL -domain PD_CL -applies_to both -no_shift
