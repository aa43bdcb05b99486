# ======================================================================
# power.tcl  Power grid of a partition, supply pins on M6
# ======================================================================

source flow/common.tcl

read_db $level_dir/2_floorplan.odb

# ----------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------

# The partition's rail is VDD_CL, so every cell and SRAM supply pin named
# VDD joins it, never the top's VDD.
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains {CORE} -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAMs' supply pins are M4 rails, which the M5 stripes above them
# reach through V4.
define_pdn_grid -name sram -voltage_domains {CORE} -macro -default \
    -orient {R0 R180 MX MY} -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 3_power
