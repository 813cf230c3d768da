# ============================================================================
# extract.tcl : parasitics of the routed database
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes no database.
source flow/scripts/load.tcl
read_db $out/5_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
