# ============================================================================
# image.tcl : picture of a layout stage, coloured by unit
# ============================================================================

set out   [expr {[info exists ::env(EEPP_OUT)] ? $::env(EEPP_OUT) : "build/eepp"}]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set name  [expr {[info exists ::env(IMAGE_NAME)] ? $::env(IMAGE_NAME) : "placed"}]
read_db $out/$stage.odb
set block [ord::get_db_block]

# One highlight group for each unit, in the colours that the GUI gives
# groups 0 to 7: green, yellow, cyan, magenta, red, dark green, dark
# magenta and blue. The legend under the pictures in the README follows
# this list, so a unit that loses its cells stops the picture.
set colours {
  correlator_bank 0
  whiten          1
  lms             2
  lms_error       2
  backend         3
  core_regs       4
  reconv          5
  pattern_fetch   6
  feed            7
}

set unit_cells  [dict create]
set group_cells [dict create]
foreach inst [$block getInsts] {
  set parts [split [$inst getName] /]
  set unit  [lindex $parts 0]
  if {[llength $parts] > 1 && [dict exists $colours $unit]} {
    set group [dict get $colours $unit]
    gui::highlight_inst [$inst getName] $group
    dict incr unit_cells $unit
    dict incr group_cells $group
  }
}

foreach {unit group} $colours {
  set count [expr {[dict exists $unit_cells $unit] ? [dict get $unit_cells $unit] : 0}]
  puts [format "colour %d: %-24s %6d cells" $group $unit $count]
  if {![dict exists $group_cells $group]} {
    error "colour $group has no cells"
  }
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
