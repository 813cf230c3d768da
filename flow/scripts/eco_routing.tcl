# ============================================================================
# eco_routing.tcl : routing and timing shared by the functional ECO's stages
# ============================================================================

# Sourced by eco_route.tcl (the first routing of the ECO) and eco_repair.tcl
# (its repair rounds), after load.tcl and read_db. Every net keeps its
# wires except those that the stage took up, and the detailed router routes
# only the nets without wires.

set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The release's layer adjustments (global_route.tcl), so that the guides
# leave M2 and M3 the room that pin access takes.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

set clock_tree_built 1
set scan_free 1

# Routes the nets without wires and writes the database. With incremental
# set, global routing ends the incremental run that the caller began;
# otherwise every net without wires is routed globally.
proc eco_route_nets {target incremental} {
  global block out
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr unrouted
  }
  puts "Nets without wires: $unrouted"

  # Incremental global routing of the 5,100 to 5,672 nets that the ECO took
  # up was still in its maze routing after 22 and 26 minutes (run r17,
  # attempts 4 and 5). Plain global routing, on a database whose other nets
  # keep their wires, routes only the nets without wires: 5,672 nets in
  # 23 s with no overflow in attempt 6. Overflow is reported, not an error:
  # the detailed router judges it. A repair round changes a few cells, and
  # its nets follow the incremental routing that repair began.
  if {$incremental} {
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $out/${target}_congestion.rpt
  } else {
    global_route \
      -congestion_iterations  50 \
      -congestion_report_file $out/${target}_congestion.rpt \
      -allow_congestion \
      -verbose
  }

  # A pin that the router reports without an access point has the wires of
  # its cell's nets taken up and routed again, up to eight times, as in the
  # release's timing ECO.
  set attempts 0
  while {1} {
    set route_log $out/${target}_route_$attempts.log
    if {![catch {
      tee -file $route_log [list detailed_route -output_drc $out/${target}_drc.rpt -verbose 1]
    } message]} break
    incr attempts
    set stream [open $route_log]
    set route_text [read $stream]
    close $stream
    if {$attempts > 8 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_text -> pin_name]} {
      error "detailed routing stopped: $message"
    }
    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "detailed routing stopped on $pin_name, whose cell is not in the database"
    }
    puts "Pin $pin_name has no access point: the nets of [$inst getName] are routed again (retry $attempts)"
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion
  }

  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
  check_antennas -report_file $out/${target}_antennas.rpt
  report_design_area
  write_db $out/$target.odb
}

# Extracts the routed database, reads the constraints unless the caller
# has, and reports its timing.
proc eco_timing {target constraints_read} {
  global out platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$target.spef
  read_spef -corner ss $out/$target.spef
  read_spef -corner ff $out/$target.spef
  if {!$constraints_read} {
    read_sdc flow/constraints/eepp_func.sdc
    set_propagated_clock [all_clocks]
  }
  puts [format "after: setup WNS at SS %.1f ps, TNS %.1f ps, hold WNS at FF %.1f ps" \
    [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -corner ff -min]]
  report_checks -corner ss -path_delay max -format end -group_path_count 10
  report_checks -corner ff -path_delay min -format end -group_path_count 10
  report_checks -corner ss -path_delay max -fields {cap slew fanout} -digits 1
}
