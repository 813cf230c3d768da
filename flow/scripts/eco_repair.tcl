# ============================================================================
# eco_repair.tcl : a repair round of the functional ECO on its extraction
# ============================================================================

# A round takes a routed round of the ECO and its parasitics, repairs the
# new logic with every release cell and net held, takes up the wires of
# the nets of the cells that it changed or added, routes them, and
# extracts the result. A round that starts with setup and hold met passes
# its database on unchanged.

source flow/scripts/load.tcl

set out    $::env(ECO_OUT)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)

read_db $out/$source.odb
set_dont_use $dont_use
source flow/scripts/eco_routing.tcl

read_spef -corner ss $out/$source.spef
read_spef -corner ff $out/$source.spef
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set setup_before [sta::worst_slack -corner ss -max]
set hold_before  [sta::worst_slack -corner ff -min]
puts [format "before: setup WNS at SS %.1f ps, TNS %.1f ps, hold WNS at FF %.1f ps" \
  $setup_before [sta::total_negative_slack -corner ss -max] $hold_before]

# Slew at SS against the 320 ps limit of the specification. New wires
# beside a release net add to its capacitance even where the net keeps its
# wires: in attempt 14 of run r17 the kept scan net lms/_03922_ went from
# 18.0 to 22.1 fF, and the slew at its far SI pin from 270.0 to 325.2 ps.
set slew_nets [eco_slew_violations]
puts "Nets over the slew limit at SS: [dict size $slew_nets] [dict keys $slew_nets]"

# A round that starts with every check met passes its database on.
if {$setup_before >= 0 && $hold_before >= 0 && ![dict size $slew_nets]} {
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

# As in the release's timing ECO, incremental global routing follows the
# changes that repair makes (without it, a Vt swap in repair_timing
# stopped OpenROAD with a segmentation fault in the router's callback).
global_route -start_incremental

# A net over the slew limit gets a buffer beside its driver, which takes
# the loads that lie more than 10 um from the driver. The release net then
# ends at the buffer, and the buffer drives the long wire.
set slew_buffers [eco_buffer_slew $target $slew_nets]
puts "Slew buffers: $slew_buffers"

# Only the ECO's own cells and nets may change, as in the ECO stage: the
# release cells are held and locked, and pin swaps and gate clones,
# which reconnect held nets, are left out.
set new_cells [get_cells -hierarchical {core_regs/eco1_*}]
set_dont_touch [get_cells -hierarchical *]
unset_dont_touch $new_cells
set_dont_touch [get_nets -hierarchical *]
unset_dont_touch [get_nets -hierarchical eco1_*]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match core_regs/eco1_* [$inst getName]]} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}

# Buffering is left to eco_split.tcl: on the extraction repair_timing's
# buffer moves failed (RSZ-0075) in every round, and in round 2 of attempt
# 10 one stopped the stage (RSZ-0074, no tree from global routes for a net
# whose loads round 1 had moved).
#
# Routing the changed nets took back up to 38 ps of what a round's repair
# reached on the extraction with unrouted new nets (attempt 10, round 1:
# +9.3 ps repaired, -29.3 ps routed), so a round repairs to a margin.
set setup_margin 20

# A round whose setup and hold are met repairs only the slew above, so
# that no other new cell changes.
repair_design -slew_margin 5
if {$setup_before < 0 || $hold_before < 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 30 \
    -skip_buffer_removal -skip_buffering -skip_pin_swap -skip_gate_cloning
  source flow/scripts/eco_split.tcl
  set split [eco_split_loads $target]
  puts "Loads split behind buffers: $split"
  if {$split} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 30 \
      -skip_buffer_removal -skip_buffering -skip_pin_swap -skip_gate_cloning
  }
  repair_timing -hold -hold_margin 4 -max_buffer_percent 2
}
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

eco_route_nets $target 1
