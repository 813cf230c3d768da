# ============================================================================
# pdn.tcl : power grid from the M1 rails to the M9 straps
# ============================================================================

source flow/scripts/load.tcl
read_db $out/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 and M2 follow the rails. M5 to M7 carry signals as well, so their
# straps are narrow. M8 and M9 carry power only and are dense, so that both
# supplies cross every register file on M8. The M9 straps are the supply
# pins of the macro.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 5.4  -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 5.4  -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Register file grid
# ----------------------------------------------------------------------------

# The supply pins of the register files are M4 strips that run east to
# west, 0.768 um apart. M5 straps cross them over the whole macro, M6 and
# M7 straps carry the current up to the core M8 straps, and the M7 straps
# stay clear of the pin edge. The core grid keeps out of the pin channel
# east of each macro, which leaves its M5 and M6 tracks to the pins.
define_pdn_grid -name register_files -macro -voltage_domains CORE \
  -cells {fakeregfile_32x46 fakeregfile_64x64} -halo {1.08 1.08 5.4 1.08}

add_pdn_stripe -grid register_files -layer M5 -width 0.120 -spacing 0.072 -pitch 1.200 -offset 0.300
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.700 -offset 0.600
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.160 -pitch 2.700 -offset 0.300

add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
