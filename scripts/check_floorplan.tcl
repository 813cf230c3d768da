# ============================================================================
# check_floorplan.tcl : floorplan, pin and scan targets of a layout
# ============================================================================

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# with FLOORPLAN_ODB (the floorplan stage) and PLACED_ODB (a later stage),
# and EEPP_SETTINGS for a derivative's layout settings.

set floorplan_odb $::env(FLOORPLAN_ODB)
set placed_odb    $::env(PLACED_ODB)
set settings      [expr {[info exists ::env(EEPP_SETTINGS)] ? $::env(EEPP_SETTINGS) : "flow/settings/eepp.tcl"}]
source $settings

set failures 0
set checks   0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc within {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# ============================================================================
# Floorplan stage: outline and starting utilization
# ============================================================================

foreach path [list $floorplan_odb $placed_odb] {
  if {![file exists $path]} {
    puts "FAIL  missing database $path"
    exit 1
  }
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_odb
set start_block [[$start_db getChip] getBlock]
set start_unit  [expr {double([[$start_db getTech] getDbUnitsPerMicron])}]

set die  [$start_block getDieArea]
set core [$start_block getCoreArea]
set die_width   [expr {[$die dx] / $start_unit}]
set die_height  [expr {[$die dy] / $start_unit}]
set core_area   [expr {[$core dx] / $start_unit * [$core dy] / $start_unit}]
set ratio       [expr {$die_width / $die_height}]
result outline_ratio [within $ratio 1.5 0.02] [format "die %.3f x %.3f um, width/height %.3f (target 1.5)" $die_width $die_height $ratio]

set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set used [expr {$used + [$master getWidth] / $start_unit * [$master getHeight] / $start_unit}]
}
set utilization [expr {100.0 * $used / $core_area}]
result start_utilization [within $utilization $start_utilization 1.0] \
  [format "%.1f%% of the core at the floorplan (target %.1f%%)" $utilization $start_utilization]

# ============================================================================
# Placed stage
# ============================================================================

read_db $placed_odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# Every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
result placed [expr {$unplaced == 0}] "$unplaced instances not placed"

# Every supply pin on its net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} { puts "      [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
    }
  }
}
result supplies [expr {$floating == 0}] "$floating supply pins without a net"

# ============================================================================
# Macros: orientation, north edge, pins, keep-outs
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] == 5}] "[llength $macros] macros (4 lane tables, 1 delay buffer)"

# Every macro is mirrored (MY), so that its M4 pins face east into a pin
# channel, and sits flush with the core top or less than one M4 pitch below
# it, which puts its pins on M4 tracks.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set halo    1.08
set channel 5.4
set lane_east 0.0
set buffer_west 1e9
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set drop   [expr {[um [$core yMax]] - [um [$box yMax]]}]
  set flush  [expr {$drop >= -0.001 && $drop < [um $m4_pitch]}]
  result "macro_orient" [expr {$orient eq "MY"}] "$name $orient (pins face east)"
  result "macro_north" $flush [format "%s top at %.3f, core top %.3f" $name [um [$box yMax]] [um [$core yMax]]]

  set off_edge  0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMax] != [$box xMax]} { incr off_edge }
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch != 0} { incr off_track }
  }
  result "macro_pins" [expr {$off_edge == 0 && $off_track == 0}] \
    "$name: $off_edge pins off the east edge, $off_track off M4 tracks"

  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { set lane_east [expr {max($lane_east, [um [$box xMax]])}] }
    fakeregfile_64x64 { set buffer_west [um [$box xMin]] }
  }
}
result lane_tables_west [expr {$lane_east <= $die_width / 2}] [format "lane tables end at x %.2f, half width %.2f" $lane_east [expr {$die_width / 2}]]
result buffer_east [expr {$buffer_west > $lane_east}] [format "delay buffer starts at x %.2f" $buffer_west]

# Keep-out of each macro, with its pin channel on the east side
proc keep_out {macro} {
  global halo channel
  set box [$macro getBBox]
  return [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $channel}] [um [$box yMax]]]
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[um [$box xMax]] > $x0 + 0.001 && [um [$box xMin]] < $x1 - 0.001 &&
                [um [$box yMax]] > $y0 + 0.001 && [um [$box yMin]] < $y1 - 0.001}]
}

# No other macro in a pin channel, and no standard cell in any keep-out
set crowded 0
foreach macro $macros {
  lassign [keep_out $macro] x0 y0 x1 y1
  set pin_channel [list [um [[$macro getBBox] xMax]] $y0 $x1 $y1]
  foreach other $macros {
    if {$other ne $macro && [overlaps [$other getBBox] $pin_channel]} {
      incr crowded
      puts "      [$other getName] inside the pin channel of [$macro getName]"
    }
  }
}
result pin_channels [expr {$crowded == 0}] "$crowded macros inside another macro's pin channel"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach macro $macros {
    if {[overlaps [$inst getBBox] [keep_out $macro]]} {
      incr intruders
      if {$intruders <= 5} { puts "      [$inst getName] inside the keep-out of [$macro getName]" }
    }
  }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# ============================================================================
# Pins: sides, feed offsets and layers
# ============================================================================

proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc side_of {box} {
  global die_width die_height
  lassign $box x0 y0 x1 y1
  if {$x0 <= 0.001} { return west }
  if {$x1 >= $die_width - 0.001} { return east }
  if {$y0 <= 0.001} { return south }
  if {$y1 >= $die_height - 0.001} { return north }
  return inside
}

set wrong_side {}
set high_layer {}
set feed_mismatch 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  if {$box eq ""} {
    lappend wrong_side "$name:unplaced"
    continue
  }
  set side [side_of $box]
  switch -glob $name {
    feed_in*  { set want west }
    feed_out* { set want east }
    corr_*    { set want north }
    default   { set want south }
  }
  if {$side ne $want} { lappend wrong_side "$name:$side" }
  set layer [lindex $box 4]
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level > 7} { lappend high_layer "$name:$layer" }
}
result pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
result pin_layers [expr {[llength $high_layer] == 0}] "[llength $high_layer] pins above M7"

for {set bit 0} {$bit <= 40} {incr bit} {
  set west [pin_box "feed_in\[$bit\]"]
  set east [pin_box "feed_out\[$bit\]"]
  if {$west eq "" || $east eq "" ||
      ![within [lindex $west 1] [lindex $east 1] 0.0005] ||
      ![within [lindex $west 3] [lindex $east 3] 0.0005] ||
      [lindex $west 4] ne [lindex $east 4]} {
    incr feed_mismatch
  }
}
set order_ok 1
for {set bit 1} {$bit <= 40} {incr bit} {
  set lower [pin_box "feed_in\[[expr {$bit - 1}]\]"]
  set upper [pin_box "feed_in\[$bit\]"]
  if {$lower eq "" || $upper eq "" || [lindex $upper 1] <= [lindex $lower 1]} { set order_ok 0 }
}
result feed_offsets [expr {$feed_mismatch == 0}] "$feed_mismatch feed bits differ between west and east in offset or layer"
result feed_order $order_ok "feed_in bits rise with their index on the west edge"

# ============================================================================
# Scan chains
# ============================================================================

proc is_scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $name] || [string match "HB*" $name]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The next scan input or scan port on a net. A link is a direct connection,
# or one through buffers. Inverters are not followed, because the QN net of
# a flop also feeds its functional logic through them.
proc scan_sinks {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
  }
  if {[llength $found] > 0} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set found [concat $found [scan_sinks [output_net [$iterm getInst]]]]
    }
  }
  return $found
}

# The clock port that reaches a flop through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return none }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} { set clock_input [$driver findITerm A] }
    if {$clock_input eq "NULL"} { return none }
    set net [$clock_input getNet]
  }
  return none
}

set chained [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain <= 8} {incr chain} {
  set want [expr {$chain == 8 ? "apb_clk" : "clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set sinks [scan_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      if {[dict exists $chained [$inst getName]]} {
        lappend chain_faults "chain $chain loops at [$inst getName]"
        break
      }
      dict set chained [$inst getName] $chain
      if {[clock_root $inst] ne $want} {
        lappend chain_faults "chain $chain holds [$inst getName] on [clock_root $inst]"
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0 1] eq "scan_out\[$chain\]"} {
      set ended 1
      break
    } else {
      lappend chain_faults "chain $chain branches or breaks after $length flops"
      break
    }
  }
  if {!$ended} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
  if {$last ne "" && [string match "*meta*" [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}

set scan_total 0
set flop_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDFH*" $master]} { incr scan_total }
  if {[string match "DFF*" $master] || [string match "SDF*" $master]} { incr flop_total }
}
set core_lengths [lrange $lengths 0 7]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result chains [expr {[llength $chain_faults] == 0}] "lengths $lengths [lrange $chain_faults 0 3]"
result chain_balance [expr {$spread <= 1}] "core chains differ by $spread flops"
result chain_cover [expr {[dict size $chained] == $flop_total && $scan_total == $flop_total}] \
  "[dict size $chained] of $flop_total flops on chains, $scan_total scan flops"

# ============================================================================
# Flow settings: signal layers
# ============================================================================

set settings ""
foreach path [glob -nocomplain flow/scripts/*.tcl] {
  set handle [open $path]
  append settings [read $handle]
  close $handle
}
set layer_lines [regexp -all -inline -line {set_routing_layers.*$} $settings]
set layers_ok [expr {[llength $layer_lines] > 0}]
foreach line $layer_lines {
  if {![regexp -- {-signal\s+M[12]-M7\M} $line] || [regexp -- {-clock\s+\S+-M[89]} $line]} { set layers_ok 0 }
}
result routing_layers $layers_ok "set_routing_layers in the flow: [string trim [join $layer_lines {; }]]"

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
