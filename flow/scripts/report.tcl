# ============================================================================
# report.tcl : cell count, utilization and timing after placement
# ============================================================================

source flow/scripts/load.tcl
read_db $out/3_place.odb
read_sdc $constraints/eepp_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

proc um2 {dbu_area} {
  return [expr {$dbu_area / double([$::block getDbUnitsPerMicron]) ** 2}]
}

# Unit of an instance: the top-level instance that holds it
proc unit_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top level)"}]
}

sta::redirect_file_begin $out/3_place.rpt

# ============================================================================
# Cells and area
# ============================================================================

set counts [dict create cells 0 taps 0 macros 0 flops 0 gates 0 buffers 0 slvt 0]
set areas  [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [um2 [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
    if {[string match SDFH* $name]} { dict incr counts flops }
    if {[string match ICG* $name]}  { dict incr counts gates }
    if {[regexp {^(BUF|HB|INV)} $name]} { dict incr counts buffers }
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [um2 [expr {[$core dx] * [$core dy]}]]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

puts "Cells and area"
puts "--------------"
puts [format "  %-34s %10d" "placed cells (no taps)" [dict get $counts cells]]
puts [format "  %-34s %10d" "scan flops" [dict get $counts flops]]
puts [format "  %-34s %10d" "clock gates" [dict get $counts gates]]
puts [format "  %-34s %10d" "buffers and inverters" [dict get $counts buffers]]
puts [format "  %-34s %10.1f" "SLVT share (%)" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "  %-34s %10d" "taps and end caps" [dict get $counts taps]]
puts [format "  %-34s %10d" "macros" [dict get $counts macros]]
puts [format "  %-34s %10.1f" "cell area (um2)" [dict get $areas cells]]
puts [format "  %-34s %10.1f" "tap area (um2)" [dict get $areas taps]]
puts [format "  %-34s %10.1f" "macro area (um2)" [dict get $areas macros]]
puts [format "  %-34s %10s" "die (um)" [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]]
puts [format "  %-34s %10s" "core (um)" [format "%.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]]
puts [format "  %-34s %10.1f" "utilization (%)" [expr {100 * $used / $core_area}]]
puts ""

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is followed from its scan_in pin, through the flops' QN to SI
# connections, to its scan_out pin.
puts "Scan chains"
puts "-----------"
for {set chain 0} {$chain < 9} {incr chain} {
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set end   ""
  set seen  [dict create]
  while {$end eq "" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set next ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { set end [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI"} {
        set next [[[$iterm getInst] findITerm QN] getNet]
        incr flops
      } elseif {$next eq "" && [$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  puts [format "  scan_in\[%d\] %5d flops  %s" $chain $flops [expr {$end eq "" ? "OPEN" : "to $end"}]]
}
puts ""

# ============================================================================
# Timing
# ============================================================================

puts "Timing, functional mode, ideal clocks, setup at SS and hold at FF"
puts "-----------------------------------------------------------------"
puts [format "  %-34s %10.1f" "setup WNS (ps)" [sta::worst_slack -corner ss -max]]
puts [format "  %-34s %10.1f" "setup TNS (ps)" [sta::total_negative_slack -corner ss -max]]
puts [format "  %-34s %10.1f" "hold WNS (ps)" [sta::worst_slack -corner ff -min]]
puts [format "  %-34s %10.1f" "hold TNS (ps)" [sta::total_negative_slack -corner ff -min]]
puts ""

# Worst setup slack and failing endpoints of each unit
puts "Setup at SS by unit"
puts "-------------------"
set worst   [dict create]
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
  set unit  [unit_of [get_full_name [$path_end pin]]]
  set slack [$path_end slack]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}
puts [format "  %-34s %10s %10s" unit "WNS (ps)" failing]
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
  puts [format "  %-34s %10.1f %10d" $unit [sta::time_sta_ui $slack] [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]]
}
puts ""

report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -format end
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -digits 1

report_check_types -max_slew -max_capacitance -max_fanout -violators

sta::redirect_file_end
