# ============================================================================
# views_layout.tcl : abstract LEF, netlist, pin order and SPEF of the macro
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/views_header.tcl

set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/eepp.lef
views_header $views/eepp.lef "abstract of the macro" flow/scripts/views_layout.tcl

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
# Pin order
# ----------------------------------------------------------------------------

# One line per signal pin: edge, offset along that edge from the
# south-west corner of the die (x on the north and south edges, y on the
# east and west edges), layer and centre, in um, sorted by edge and offset.
set die    [[ord::get_db_block] getDieArea]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set pins   {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set west  [expr {$x - [$die xMin] / double($dbu)}]
      set east  [expr {[$die xMax] / double($dbu) - $x}]
      set south [expr {$y - [$die yMin] / double($dbu)}]
      set north [expr {[$die yMax] / double($dbu) - $y}]
      set nearest [lindex [lsort -real -index 1 [list [list west $west] [list east $east] \
                                                       [list south $south] [list north $north]]] 0 0]
      set offset [expr {$nearest in {west east} ? $south : $west}]
      lappend pins [list $nearest $offset [$bterm getName] [$bterm getIoType] \
                      [[$box getTechLayer] getName] $x $y]
    }
  }
}
if {[llength $pins] == 0} {
  error "no pins in $::env(VIEWS_ODB)"
}
set file [open $views/eepp_pins.csv w]
puts $file "edge,offset_um,pin,direction,layer,x_um,y_um"
foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
  lassign $pin edge offset name direction layer x y
  puts $file [format "%s,%.3f,%s,%s,%s,%.3f,%.3f" $edge $offset $name [string tolower $direction] $layer $x $y]
}
close $file
views_header $views/eepp_pins.csv "pin order of the macro" flow/scripts/views_layout.tcl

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
