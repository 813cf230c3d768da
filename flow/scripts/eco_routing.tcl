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

  # Detailed routing, the antenna check, the database and the extraction
  # are made by a child process (eco_droute.tcl) on the globally routed
  # database. A pin that the router reports without an access point has the
  # wires of its cell's nets taken up and routed globally here, and the
  # child runs again from the new database, up to eight times. In run r17
  # the retry inside the failed router's session began again with about
  # 30,000 violations (attempts 2 and 11); a new session starts clean.
  set attempts 0
  while {1} {
    write_db $out/${target}_groute.odb
    set child_log $out/${target}_droute_$attempts.log
    set status [catch {
      exec env ECO_OUT=$out ECO_TARGET=$target ECO_ATTEMPT=$attempts \
        [info nameofexecutable] -exit -no_init -threads [ord::thread_count] \
        -log $child_log flow/scripts/eco_droute.tcl >@ stdout 2>@ stderr
    } message]
    if {!$status} break
    incr attempts
    set pin_file $out/${target}_droute_pin.txt
    if {$attempts > 8 || ![file exists $pin_file]} {
      error "detailed routing stopped: $message (log $child_log)"
    }
    set stream [open $pin_file]
    set pin_name [string trim [read $stream]]
    close $stream
    file delete $pin_file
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
  file delete $out/${target}_groute.odb
}

# Detailed routing of the globally routed database, in a session of its
# own (eco_droute.tcl). A pin without an access point is written to a file
# for the caller, and the session ends with status 3.
proc eco_detail_route {target attempt} {
  global block out
  set route_log $out/${target}_route_$attempt.log
  if {[catch {
    tee -file $route_log [list detailed_route -output_drc $out/${target}_drc.rpt -verbose 1]
  } message]} {
    set stream [open $route_log]
    set route_text [read $stream]
    close $stream
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_text -> pin_name]} {
      set stream [open $out/${target}_droute_pin.txt w]
      puts $stream $pin_name
      close $stream
      puts "detailed routing stopped on DRT-1231 at $pin_name"
      exit 3
    }
    error "detailed routing stopped: $message"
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
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
  }
  puts [format "after: setup WNS at SS %.1f ps, TNS %.1f ps, hold WNS at FF %.1f ps" \
    [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -corner ff -min]]
  puts "after: nets over the slew limit at SS: [dict size [eco_slew_violations]]"
  report_checks -corner ss -path_delay max -format end -group_path_count 10
  report_checks -corner ff -path_delay min -format end -group_path_count 10
  report_checks -corner ss -path_delay max -fields {cap slew fanout} -digits 1
}

# Nets with a pin over the 320 ps slew limit of the specification at SS,
# read from the violator report, as a dict of name and net.
proc eco_slew_violations {} {
  set_max_transition 320 [current_design]
  tee -quiet -variable report {report_check_types -max_slew -violators -corner ss}
  set nets [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+320\.00\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      error "slew report names $pin_name, which is not a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      error "slew report names $pin_name, which has no net"
    }
    dict set nets [get_full_name $net] $net
  }
  return $nets
}

# Puts a buffer beside the driver of each net in slew_nets and moves the
# net's loads that lie more than 10 um from the driver behind it. Returns
# the number of buffers.
proc eco_buffer_slew {target slew_nets} {
  global block
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  set count 0
  dict for {name net} $slew_nets {
    set db_net [sta::sta_to_db_net $net]
    set driver NULL
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "net $name over the slew limit has no cell driver"
    }
    lassign [[$driver getInst] getLocation] x y
    set far {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > 10000} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      error "net $name over the slew limit has no load more than 10 um from its driver"
    }
    set buffer [odb::dbInst_create $block $master core_regs/eco1_slew_${target}_$count]
    set new_net [odb::dbNet_create $block eco1_n_slew_${target}_$count]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "  slew %-40s %d loads behind %s" $name [llength $far] [$buffer getName]]
    incr count
  }
  return $count
}
