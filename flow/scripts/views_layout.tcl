# ============================================================================
# views_layout.tcl : abstract LEF, netlist and SPEF of the macro
# ============================================================================

source flow/scripts/load.tcl

set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/eepp.lef

# Taps and fillers have no timing view. They are left out of the netlist,
# so that a timer reads it without black boxes.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/eepp.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# this session writes no database.
file delete -force $views/eepp.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/eepp.spef

# write_spef only warns when nothing was extracted.
if {![file exists $views/eepp.spef] || [file size $views/eepp.spef] == 0} {
  error "no parasitics were extracted from $::env(VIEWS_ODB)"
}
