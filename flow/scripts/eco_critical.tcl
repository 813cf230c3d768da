# ============================================================================
# eco_critical.tcl : release nets whose wires the functional ECO keeps
# ============================================================================

# The ECO routes again the signal nets of the release cells beside its new
# cells, so that the router finds access to their pins. In attempt 7 of run
# r17 that moved the wires of release nets in the LMS unit beside the
# counters, and two release paths that had 22 ps and more of setup slack
# read -13.6 and -10.5 ps after routing (a net of lms/_20999_ went from
# 6.2 to 13.4 fF). So the nets on paths with less slack than the margin
# below keep their wires. In attempt 9 the scan enable of two LMS flops
# beside new cells, routed again, missed hold at FF by 6.5 ps, so nets on
# paths with little hold slack keep their wires too. This stage times the
# release database on its own extraction, at SS and FF, and lists those
# nets by their database names.

source flow/scripts/load.tcl

set out    $::env(ECO_OUT)
set start  $::env(ECO_START)
set margin      50.0
set hold_margin 20.0

read_db $start
set block [ord::get_db_block]
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/release.spef
read_spef -corner ss $out/release.spef
read_spef -corner ff $out/release.spef

set clock_tree_built 1
set scan_free 1
read_sdc $constraints/eepp_func.sdc
set_propagated_clock [all_clocks]
puts [format "release: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ff -min]]

# Every net whose driver lies on a path with less setup slack than the
# margin, or less hold slack than the hold margin
set critical [dict create]
set setup_count 0
set hold_count 0
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set slack [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  set setup_critical [expr {[string is double -strict $slack] && $slack < $margin}]
  set hold_critical  [expr {[string is double -strict $hold] && $hold < $hold_margin}]
  if {!$setup_critical && !$hold_critical} continue
  incr setup_count $setup_critical
  incr hold_count $hold_critical
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] eq "CLOCK"} continue
  dict set critical [$db_net getName] 1
}
# Nets whose slew at SS lies within 100 ps of the 320 ps limit keep their
# wires too: routed again beside new cells, release scan and LMS nets
# missed the limit by up to 14.2 ps in attempt 11, though the release met
# it everywhere. The net of lms/g_entry[31].value[54] QN went from 228.4
# to 331.4 ps at SS, and that of lms/g_entry[22].value[26] SI from 279.2
# to 334.2 ps. The design's limit is tightened to 220 ps in this stage
# alone, and the pins that then fail are read from the report.
set_max_transition 220 [current_design]
tee -quiet -variable report {report_check_types -max_slew -violators -corner ss}
set slew_count 0
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+220\.00\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    error "slew report names $pin_name, which is not a pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] eq "CLOCK"} continue
  dict set critical [$db_net getName] 1
  incr slew_count
}
puts "Pins within 100 ps of the slew limit at SS: $slew_count"

if {![dict size $critical]} {
  error "no release net has less than $margin ps of setup slack: the timing did not load"
}

set stream [open $out/release_critical.txt w]
puts $stream [join [lsort [dict keys $critical]] \n]
close $stream
puts "Release nets kept: [dict size $critical] ($setup_count drivers under $margin ps of setup slack, $hold_count under $hold_margin ps of hold slack, $slew_count pins within 100 ps of the slew limit)"
