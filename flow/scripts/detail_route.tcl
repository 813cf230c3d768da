# ============================================================================
# detail_route.tcl : detailed routing on the global routes, antenna repair
# ============================================================================

source flow/scripts/load.tcl
read_db $out/5_grt.odb
set_dont_use $dont_use

set clock_tree_built 1
read_sdc $constraints/eepp_func.sdc
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Signal nets stay on M2 to M7: M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED_ROUTE_END_ITER caps the router's iterations for a run that is
# known not to converge, so that it still reaches the later stages.
set route_limit {}
if {[info exists ::env(DETAILED_ROUTE_END_ITER)] && $::env(DETAILED_ROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)]
}

detailed_route {*}$route_limit \
  -output_drc           $out/5_route_drc.rpt \
  -output_maze          $out/5_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# Each antenna repair costs another detailed route, so up to three rounds.
set round 0
while {[check_antennas -report_file $out/5_route_antennas.rpt] && $round < 3} {
  repair_antennas -ratio_margin 10
  global_connect
  detailed_route {*}$route_limit \
    -output_drc           $out/5_route_drc.rpt \
    -verbose 1
  incr round
}
check_antennas -report_file $out/5_route_antennas.rpt

if {![design_is_routed]} {
  error "nets are left unrouted"
}

report_design_area
write_db $out/5_route.odb
