# ============================================================================
# eco_functional.tcl : functional ECO on the released routed database
# ============================================================================

source flow/scripts/load.tcl

set start  $::env(ECO_START)
set cones  $::env(ECO_CONES)
set out    $::env(ECO_OUT)
set target $::env(ECO_TARGET)

read_db $start
set_dont_use $dont_use
set block [ord::get_db_block]
set db    [ord::get_db]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Fillers are taken out and placed again at the end, so that the new cells
# find free sites. Every other cell keeps its place.
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets at the edge of the cones
# ----------------------------------------------------------------------------

source $cones

# Registers by name, without the escapes and the flop-type suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  dict set registers [lindex [split $name \$] 0] $inst
}

proc register_inst {name} {
  global registers
  set key core_regs/$name
  if {![dict exists $registers $key]} {
    error "register $key is not in the database"
  }
  return [dict get $registers $key]
}

# Flat nets keep the top's names, with the bit index escaped.
proc top_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "net $name is not in the database"
}

set tie_count 0
set touched [dict create]
proc net_of {key} {
  global block db tie_count touched
  switch -glob -- $key {
    n:* {
      set name [string range $key 2 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    q:* {
      lassign [split [string range $key 2 end] :] register pin
      set net [[[register_inst $register] findITerm $pin] getNet]
    }
    p:* {
      set net [top_net [string range $key 2 end]]
    }
    c:* {
      set value [string range $key 2 end]
      set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master eco1_tie_$tie_count]
      set net [odb::dbNet_create $block eco1_tie_net_$tie_count]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      incr tie_count
    }
    default {
      error "unknown net key $key"
    }
  }
  dict set touched [$net getName] $net
  return $net
}

# ----------------------------------------------------------------------------
# Old cones
# ----------------------------------------------------------------------------

# Each changed register's D pin is cut loose, and every cell of its old
# cone that then drives nothing is removed, repeatedly, so that logic which
# still serves other registers stays.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set old_cone [dict create]
set pending {}
foreach endpoint $eco_endpoints {
  lassign $endpoint register pin key
  set iterm [[register_inst $register] findITerm $pin]
  set net [$iterm getNet]
  dict set touched [$net getName] $net
  lappend pending $net
  $iterm disconnect
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set inst [driver_inst $net]
  if {$inst eq "NULL" || [dict exists $old_cone [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} continue
  dict set old_cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  dict for {name inst} $old_cone {
    if {![drives_nothing $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    dict unset old_cone $name
    set sweeping 1
  }
}

# Nets that lost every pin go too.
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "Old cones: [llength $removed] cells removed"

# ----------------------------------------------------------------------------
# New cones
# ----------------------------------------------------------------------------

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master core_regs/$name]
  foreach {pin key} $pins {
    [$inst findITerm $pin] connect [net_of $key]
  }
  lappend added $inst
}
foreach endpoint $eco_endpoints {
  lassign $endpoint register pin key
  [[register_inst $register] findITerm $pin] connect [net_of $key]
}
puts "New cones: [llength $added] cells added"

# A new cell starts at the mean of the placed pins on its nets, and cells
# that reach only other new cells take their neighbours' mean in turn.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return {}
  }
  return [$inst getLocation]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set place [pin_place $other]
        if {$place eq {}} continue
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "new cell [$inst getName] reaches no placed cell"
  }
}

# Only the new cells move. Legalized where their pins pull them, 893 new
# cells filled the free sites of 5 um squares beside the counters, and
# detailed routing then started with 30,961 violations and had 15,128 left
# after three passes. Global placement of the new cells alone spread them
# over 57 x 34 um, and their nets then reached 30 to 70 um (setup -628.2 ps
# at SS after routing). So the new cells are legalized from where their
# pins pull them, with two sites of padding on each side. In run r17 global
# routing of this placement was still running after 26 minutes, so the
# placement of the new cells is still open.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
set padding 2
set new_cells [get_cells -hierarchical {core_regs/eco1_*}]
if {[llength $new_cells] != [llength $added]} {
  error "[llength $new_cells] new cells found by name, [llength $added] created"
}
set_placement_padding -instances $new_cells -left $padding -right $padding
detailed_placement

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The new cones come from synthesis unbuffered and at synthesis sizes, so
# they are repaired on placement parasitics before routing. Every cell and
# net of the release is held: its cells keep their sizes and places, and
# only the nets inside the new cones get buffers. Pin swaps and gate clones
# are left out, because they reconnect pins to held nets.
estimate_parasitics -placement
set clock_tree_built 1
set scan_free 1
read_sdc flow/constraints/eepp_func.sdc
set_propagated_clock [all_clocks]
set_dont_touch [get_cells -hierarchical *]
unset_dont_touch $new_cells
set_dont_touch [get_nets -hierarchical *]
unset_dont_touch [get_nets -hierarchical eco1_n*]
puts [format "placed: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]

repair_design -slew_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 30 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 4 -max_buffer_percent 2
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
unset_dont_touch [get_cells -hierarchical *]
unset_dont_touch [get_nets -hierarchical *]
puts [format "repaired: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]

foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Cells that repair added or resized join the new ones.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  if {[lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}
puts "Cells added or changed after repair: [llength $added]"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every net of a new cell, and every net that lost a pin, is routed again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed_nets [dict size $touched]

# The router finds access points only for the pins of nets that it routes
# anew. In the first attempt with spread cells, its third pass tore up the
# scan input of an untouched LMS flop beside new cells and stopped on it
# (DRT-1231), and the retry began with 33,521 violations. So the signal nets
# of every cell within 1 um of a new cell are routed again too. Clock nets
# keep their wires, so that the tree's delays stay.
set reach 1000
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [lsearch -exact $added $inst] >= 0} continue
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / 2000}]} {$bin <= [$box xMax] / 2000} {incr bin} {
    dict lappend bins $bin $inst
  }
}
set neighbours [dict create]
foreach inst $added {
  set box [$inst getBBox]
  set x_low  [expr {[$box xMin] - $reach}]
  set x_high [expr {[$box xMax] + $reach}]
  set y_low  [expr {[$box yMin] - $reach}]
  set y_high [expr {[$box yMax] + $reach}]
  for {set bin [expr {$x_low / 2000}]} {$bin <= $x_high / 2000} {incr bin} {
    if {![dict exists $bins $bin]} continue
    foreach other [dict get $bins $bin] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high ||
          [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} continue
      dict set neighbours [$other getName] $other
    }
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set touched [$net getName] $net
  }
}
puts "Neighbour cells within 1 um: [dict size $neighbours]"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched], $changed_nets of them with changed pins"

global_route -end_incremental -congestion_report_file $out/${target}_congestion.rpt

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
  global_route -end_incremental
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

puts [format "after: setup WNS at SS %.1f ps, TNS %.1f ps, hold WNS at FF %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
  [sta::worst_slack -corner ff -min]]
report_checks -corner ss -path_delay max -format end -group_path_count 10
report_checks -corner ff -path_delay min -format end -group_path_count 10
