# ============================================================================
# image.tcl : picture of a layout stage, coloured by unit
# ============================================================================

set out   build/eepp
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set name  [expr {[info exists ::env(IMAGE_NAME)] ? $::env(IMAGE_NAME) : "placed"}]
read_db $out/$stage.odb
set block [ord::get_db_block]

# Largest units first, one highlight colour each
set units [dict create]
foreach inst [$block getInsts] {
  set parts [split [$inst getName] /]
  if {[llength $parts] > 1} {
    dict lappend units [lindex $parts 0] $inst
  }
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 \
  [concat {*}[lmap {unit insts} $units {list $unit [llength $insts]}]]]
set group 0
foreach {unit count} $ranked {
  if {$group > 7} break
  foreach inst [dict get $units $unit] {
    gui::highlight_inst [$inst getName] $group
  }
  puts [format "colour %d: %-24s %6d cells" $group $unit $count]
  incr group
}

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
set margin 2.0
save_image -width 800 -area [list -$margin -$margin \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]] \
  $out/$name.png
exit
