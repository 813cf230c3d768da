# ============================================================================
# eco_image.tcl : picture of the counter ECO's area on its final database
# ============================================================================

# The new cells of the ECO (every cell named core_regs/eco1_*) are red,
# the 80 counter registers yellow and the other cells of core_regs cyan.
# The picture shows the box around the new cells and the counters, with
# 5 um to spare on each side.

set database $::env(IMAGE_DB)
set image    $::env(IMAGE_FILE)
read_db $database
set block [ord::get_db_block]

set counts [dict create new 0 counter 0 other 0]
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match core_regs/eco1_* $name]} {
    set kind new
    set group 4
  } elseif {[regexp {^core_regs/g_counter\[[0-4]\]\.value\[} $name]} {
    set kind counter
    set group 1
  } elseif {[string match core_regs/* $name]} {
    set kind other
    set group 2
  } else {
    continue
  }
  gui::highlight_inst [$inst getName] $group
  dict incr counts $kind
  if {$kind ne "other"} {
    set box [$inst getBBox]
    set x_low  [expr {min($x_low, [$box xMin])}]
    set y_low  [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
}
dict for {kind count} $counts {
  puts [format "%-8s %6d cells" $kind $count]
  if {!$count} {
    error "no $kind cells in $database"
  }
}

# Wires are left out, so that the cells show.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set margin 5.0
save_image -width 900 -area [list \
  [expr {[ord::dbu_to_microns $x_low] - $margin}] [expr {[ord::dbu_to_microns $y_low] - $margin}] \
  [expr {[ord::dbu_to_microns $x_high] + $margin}] [expr {[ord::dbu_to_microns $y_high] + $margin}]] \
  $image
exit
