# ============================================================================
# global_place.tcl : global placement, electrical repair, legalization
# ============================================================================

source flow/scripts/load.tcl
read_db $out/3_scan.odb
set_dont_use $dont_use

# Shift paths are timed beside the functional ones here, so that later
# hold repair covers the chains too.
set scan_free 1
read_sdc $constraints/eepp_func.sdc

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Ties and synthesis buffers
# ----------------------------------------------------------------------------

# The buffers from synthesis are placed blind. The resizer puts back the
# ones that placement shows are needed.
remove_buffers

# One tie cell for each constant input, so that no tie drives a long net.
# This follows the buffer removal, which otherwise joins the split tie nets
# again through the buffers between them: one tie cell drove 376 ranker
# pins, with up to 2.6 ns of slew, when the ties were split first.
# The scan tie is left whole, because the stitching replaces it.
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

buffer_ports

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min

# Buffers added by repair have no supply connections until this runs.
global_connect

write_db $out/3_global.odb
