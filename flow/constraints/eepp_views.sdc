# ============================================================================
# eepp_views.sdc : functional constraints for the timing views
# ============================================================================

# write_timing_model counts a port's driving cell into the arcs of the
# view: on a clock port into every arc, on an input into its setup and hold
# checks, which then hide hold at the abutted feed by the driver's delay.
# The SoC times its own drivers, so the functional SDC is read here with
# set_driving_cell turned off.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] eepp_func.sdc]

rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell

# write_timing_model takes the output loads off after the parasitics are
# read, and OpenSTA goes on timing the outputs with the old load (15 ps
# late at SS). The outputs are left unloaded, and the parasitics are read
# after this file.
set_load 0 [all_outputs]
