# ============================================================================
# clock_net_layers.tcl : routed wire of each LMS entry's gated clock subtree
# ============================================================================

# Usage: openroad -exit -no_init scripts/clock_net_layers.tcl with
# FINAL_ODB (a routed database). For each LMS entry it sums, over the clock
# nets below the entry's clock gate (clknet_*...g_entry[N].entry_clk), the
# routed wire length per layer in um, from the wire paths' points (vias
# count nothing). It is a report only and judges nothing.

if {![info exists ::env(FINAL_ODB)] || ![file exists $::env(FINAL_ODB)]} {
  puts "ERROR no database in FINAL_ODB"
  exit 1
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
proc layer_lengths {net} {
  set wire [$net getWire]
  set d [dict create]
  if {$wire eq "NULL"} { return $d }
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set layer ""; set px ""; set py ""
  while 1 {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$dec getLayer] getName]; set px ""; 
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$dec getPoint] x y
      if {$px ne ""} { dict incr d $layer [expr {abs($x-$px)+abs($y-$py)}] }
      set px $x; set py $y
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$dec getLayer] getName]
    }
  }
  return $d
}
set tot [dict create]; set count [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match "clknet_*entry_clk" $name]} continue
  if {![regexp {g_entry\\?\[(\d+)\\?\]} $name -> entry]} continue
  dict incr count $entry
  dict for {l v} [layer_lengths $net] { dict set tot $entry $l [expr {([dict exists $tot $entry $l] ? [dict get $tot $entry $l] : 0) + $v}] }
}
foreach entry [lsort -integer [dict keys $count]] {
  set s ""; set sum 0
  foreach l [lsort [dict keys [dict get $tot $entry]]] { set v [dict get $tot $entry $l]; set sum [expr {$sum+$v}]; append s [format " %s=%.0f" $l [expr {$v/1000.0}]] }
  puts [format "entry %2d nets=%d total=%.0f um:%s" $entry [dict get $count $entry] [expr {$sum/1000.0}] $s]
}
if {[dict size $count] == 0} {
  puts "ERROR no gated LMS entry clock nets found"
  exit 1
}
