# ============================================================================
# congestion_image.tcl : global routing congestion map
# ============================================================================

set out [expr {[info exists ::env(EEPP_OUT)] ? $::env(EEPP_OUT) : "build/eepp"}]
read_db $out/5_grt.odb
set block [ord::get_db_block]

# The map needs the router's grid, which the database does not keep, so
# the routed stage is routed again with the stage's layer settings.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
global_route -congestion_iterations 50

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die [$block getDieArea]
set margin 2.0
save_image -width 800 -area [list -$margin -$margin \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]] \
  $out/congestion.png
exit
