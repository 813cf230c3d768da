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
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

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
  global registers block
  set key core_regs/$name
  if {[dict exists $registers $key]} {
    return [dict get $registers $key]
  }
  # A clock gate's cell keeps its name, with the bit index escaped
  foreach candidate [list $key [string map {[ \\[ ] \\]} $key]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "register $key is not in the database"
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
  # The cones end at the changed module's edge: the count events' drivers
  # in the feed and the ranker drive nothing else once the clock-gate
  # enables are cut, but they are the ports that the new cones read.
  if {![string match core_regs/* [$inst getName]]} continue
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
set stream [open $out/${target}_removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream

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

# Each release net that now also feeds new cells reaches them through a
# buffer of its own, so the release driver sees one more pin, not the new
# cone's loads. In attempt 6 of run r17, without these buffers, the worst
# path after routing began at core_regs/access_addr[1], whose QN drove
# 18.4 fF (slew 238.9 ps at SS) into the new address decode, and setup
# was -131.0 ps. The buffer is a new cell like the cone's, so repair may
# size it, and global placement puts it between driver and loads.
set edge_master [$db findMaster BUFx4_ASAP7_75t_SL]
set edge_count 0
set edge_buffers {}
dict for {name net} $touched {
  if {[string match eco1_* $name] || [$net getSigType] eq "CLOCK"} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match core_regs/eco1_* [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {![llength $new_loads]} continue
  set buffer [odb::dbInst_create $block $edge_master core_regs/eco1_edge_$edge_count]
  set edge_net [odb::dbNet_create $block eco1_n_edge_$edge_count]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $edge_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $edge_net
  dict set touched [$edge_net getName] $edge_net
  lappend added $buffer
  lappend edge_buffers [list $buffer [driver_inst $net]]
  incr edge_count
}
puts "Edge buffers: $edge_count"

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
# after three passes (run r17, attempt 1). Global placement with four
# sites of padding spread them over 57 x 34 um, and their nets reached 27
# to 70 um (setup -628.2 ps at SS after routing, attempt 3). With two
# sites of padding, global placement of the new cells alone, every release
# cell locked, left setup at -15.7 ps on placement parasitics without
# repair, on a release path (attempt 5).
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
# With 2,111 new cells (a pair of subtractors for each counter, attempt
# 13) the overflow stalled between 0.104 and 0.111 from iteration 2,000 on,
# above the placer's default stop of 0.1, until the step length diverged
# (GPL-0305) at iteration 2,610. The placer stops at 0.15 instead, and the
# legalizer places what is left.
global_placement -skip_initial_place -skip_io -density 0.7 -overflow 0.15 \
  -pad_left $padding -pad_right $padding

# Each edge buffer goes back beside the release cell that drives it, so
# that the release net gains only a short stub and the buffer drives the
# long wire to the new cones. Placed by global placement between driver
# and loads, the buffers lengthened release nets: 23 pins missed the slew
# limit at SS in sign-off (attempt 10, up to 344.5 ps against 320 ps at
# core_regs/eco1_edge_115/A).
foreach entry $edge_buffers {
  lassign $entry buffer driver
  if {$driver eq "NULL"} continue
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The new cones come from synthesis unbuffered and at synthesis sizes, so
# they are repaired on placement parasitics before routing. Every cell and
# net of the release is held: its cells keep their sizes and places, and
# only the nets inside the new cones get buffers. Pin swaps and gate clones
# are left out, because they reconnect pins to held nets.
# Routed, the nets of the new cones carried about twice the capacitance
# that the platform's wire values give on placement (attempt 7 of run r17:
# eco1__1845_ 14.9 to 28.2 fF, eco1__2022_ 8.0 to 16.9 fF), because they
# run through the crowded area beside the counters. The estimate for this
# repair takes twice the platform's signal wire resistance and
# capacitance, so that buffers and sizes follow the routed loads.
set_wire_rc -signal -resistance [expr {2 * 3.23151E-02}] -capacitance [expr {2 * 1.73323E-01}]
estimate_parasitics -placement
set clock_tree_built 1
set scan_free 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_touch [get_cells -hierarchical *]
unset_dont_touch $new_cells
set_dont_touch [get_nets -hierarchical *]
unset_dont_touch [get_nets -hierarchical eco1_n*]
puts [format "placed: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]

# With the doubled wire values, the new logic is repaired to a margin of
# 20 ps; the repair rounds on the extraction (eco_repair.tcl) take the rest.
# The new cones end only at the counters' D pins. With the doubled values
# over 4,000 release endpoints read below the margin as well (attempt 9),
# which repair cannot change and which used up its passes, so every other
# endpoint is set false for this repair and unset after it.
set counter_d [get_pins -of_objects [get_cells -hierarchical {core_regs/g_counter*}] -filter "lib_pin_name == D"]
if {[llength $counter_d] != 80} {
  error "[llength $counter_d] counter D pins found, 80 expected"
}
set counter_names [dict create]
foreach pin $counter_d {
  dict set counter_names [get_full_name $pin] 1
}
set other_ends {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $counter_names [get_full_name $pin]]} {
    lappend other_ends $pin
  }
}
set_false_path -to $other_ends
set_false_path -to [all_outputs]
set setup_margin 20
repair_design -slew_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 30 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 4 -max_buffer_percent 2
unset_path_exceptions -to $other_ends
unset_path_exceptions -to [all_outputs]
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
unset_dont_touch [get_cells -hierarchical *]
unset_dont_touch [get_nets -hierarchical *]
puts [format "repaired: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]
# The worst paths through the new cells, apart from release paths that
# read worse on placement parasitics than after routing
report_checks -corner ss -path_delay max -through [get_cells -hierarchical {core_regs/eco1_*}] \
  -format end -group_path_count 5

foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Cells and nets that repair added take the ECO's prefix, so that later
# repair rounds and the reports know them from the release's.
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
# Release nets on paths with less than 50 ps of setup slack keep their
# wires (flow/scripts/eco_critical.tcl gives the list and the reason),
# unless the ECO changed their pins.
set critical [dict create]
set stream [open $::env(ECO_CRITICAL)]
foreach name [split [read $stream] \n] {
  if {$name ne ""} {
    dict set critical $name 1
  }
}
close $stream
set kept 0
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[dict exists $touched [$net getName]]} continue
    if {[dict exists $critical [$net getName]]} {
      incr kept
      continue
    }
    dict set touched [$net getName] $net
  }
}
puts "Neighbour cells within 1 um: [dict size $neighbours]; nets of theirs kept for their slack: $kept"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched], $changed_nets of them with changed pins"

# The placed and repaired database, with the wires of the nets above taken
# up, is the input of the routing stage (eco_route.tcl).
set stream [open $out/${target}_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
write_db $out/$target.odb
