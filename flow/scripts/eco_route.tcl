# ============================================================================
# eco_route.tcl : routing and repair rounds of the functional ECO
# ============================================================================

# Round 0 (ECO_REPAIR unset) takes the placed and repaired ECO database
# (eco_functional.tcl), in which the changed nets and the nets of the
# cells beside the new ones have no wires, and routes them. A repair round
# (ECO_REPAIR = 1) takes a routed round and its parasitics, repairs the new
# logic with every release cell and net held, takes up the wires of the
# nets of the cells that it changed or added, and routes them. Every other
# net keeps its wires, and the detailed router routes only the nets
# without wires.

source flow/scripts/load.tcl

set out    $::env(ECO_OUT)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]

read_db $out/$source.odb
set_dont_use $dont_use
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

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

if {$repair} {
  read_spef -corner ss $out/$source.spef
  read_spef -corner ff $out/$source.spef
  read_sdc flow/constraints/eepp_func.sdc
  set_propagated_clock [all_clocks]

  set setup_before [sta::worst_slack -corner ss -max]
  set hold_before  [sta::worst_slack -corner ff -min]
  puts [format "before: setup WNS at SS %.1f ps, TNS %.1f ps, hold WNS at FF %.1f ps" \
    $setup_before [sta::total_negative_slack -corner ss -max] $hold_before]

  # A round that starts with every check met passes its database on.
  if {$setup_before >= 0 && $hold_before >= 0} {
    puts "met before repair: database passed on unchanged"
    write_db $out/$target.odb
    file copy -force $out/$source.spef $out/$target.spef
    exit
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
  }

  # Only the ECO's own cells and nets may change, as in the ECO stage: the
  # release cells are held and locked, and pin swaps and gate clones,
  # which reconnect held nets, are left out.
  set new_cells [get_cells -hierarchical {core_regs/eco1_*}]
  set_dont_touch [get_cells -hierarchical *]
  unset_dont_touch $new_cells
  set_dont_touch [get_nets -hierarchical *]
  unset_dont_touch [get_nets -hierarchical eco1_n*]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match core_regs/eco1_* [$inst getName]]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }

  # As in the release's timing ECO, incremental global routing follows the
  # changes that repair makes (without it, a Vt swap in repair_timing
  # stopped OpenROAD with a segmentation fault in the router's callback).
  global_route -start_incremental
  repair_design -slew_margin 5
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 30 \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 4 -max_buffer_percent 2
  detailed_placement
  unset_dont_touch [get_cells -hierarchical *]
  unset_dont_touch [get_nets -hierarchical *]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  puts [format "repaired: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
    [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]

  # Cells and nets that repair added take the ECO's prefix.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![string match core_regs/eco1_* $name]} {
      $inst rename core_regs/eco1_$name
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] && ![string match eco1_* $name]} {
      $net rename eco1_n_$name
    }
  }

  # The nets of every cell that repair changed or added are routed again.
  set changed [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Cells changed or added: $changed_cells, their nets to route again: [dict size $changed]"
}

# ----------------------------------------------------------------------------
# Routing of the nets without wires
# ----------------------------------------------------------------------------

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
# keep their wires, routes only the nets without wires: 5,672 nets in 23 s
# with no overflow in attempt 6. Overflow is reported, not an error: the
# detailed router judges it. A repair round changes a few cells, and its
# nets follow the incremental routing that repair began.
if {$repair} {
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

# ----------------------------------------------------------------------------
# Timing after routing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$target.spef
read_spef -corner ss $out/$target.spef
read_spef -corner ff $out/$target.spef

if {!$repair} {
  read_sdc flow/constraints/eepp_func.sdc
  set_propagated_clock [all_clocks]
}
puts [format "after: setup WNS at SS %.1f ps, TNS %.1f ps, hold WNS at FF %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
  [sta::worst_slack -corner ff -min]]
report_checks -corner ss -path_delay max -format end -group_path_count 10
report_checks -corner ff -path_delay min -format end -group_path_count 10
report_checks -corner ss -path_delay max -fields {cap slew fanout} -digits 1
