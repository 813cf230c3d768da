# ============================================================================
# clock_skew_report.tcl : which registers set the skew of clk on a layout
# ============================================================================

# Usage: openroad -exit -no_init -threads 4 scripts/clock_skew_report.tcl
# with FINAL_ODB (a final database whose extracted .spef lies beside it, as
# check_final.tcl writes it), FLOW_HOME, SKEW_CORNER (ss, tt or ff; default
# ss) and EEPP_CONSTRAINTS for a derivative's constraints folder. With
# SKEW_PARASITICS=placement the database may be an unrouted one (4_cts):
# parasitics are then estimated from placement as at the tree stage, with
# the clock wires on M5.
#
# One corner is loaded. Each register's arrival is the midway arrival that
# the skew check of check_final.tcl uses. The report lists the arrivals in
# 5 ps bins, the earliest and latest registers with the clock buffer that
# drives them, the depth of buffers from the clock port, and the mean
# arrival by module. It is a report only and judges nothing.

set final_odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "build/eepp/6_final.odb"}]
set spef      [file rootname $final_odb].spef
set corner    [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "ss"}]
set platform  $::env(FLOW_HOME)/platforms/asap7
set constraints [expr {[info exists ::env(EEPP_CONSTRAINTS)] ? $::env(EEPP_CONSTRAINTS) : "flow/constraints"}]
set process   [string toupper $corner]

set placement [expr {[info exists ::env(SKEW_PARASITICS)] && $::env(SKEW_PARASITICS) eq "placement"}]
set inputs [expr {$placement ? [list $final_odb] : [list $final_odb $spef]}]
foreach path $inputs {
  if {![file exists $path]} {
    puts "ERROR missing $path"
    exit 1
  }
}

source $platform/liberty_suppressions.tcl

define_corners $corner
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib

read_db $final_odb
if {$placement} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $spef
}

set clock_tree_built 1
read_sdc $constraints/eepp_func.sdc

set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
if {[dict size $arrivals] < 1000} {
  puts "ERROR only [dict size $arrivals] registers of clk found"
  exit 1
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc ps {pin} {
  return [expr {[dict get $::arrivals $pin $::corner] * 1e12}]
}

# The driver of a pin's net, as {instance master x y} in um.
proc driver {pin} {
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $candidate]]
    lassign [$inst getLocation] x y
    return [list [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return [list [get_full_name $net] port 0 0]
}

# Buffers and inverters between the clock port and a register.
proc depth {pin} {
  set count 0
  set current $pin
  while {1} {
    set net [get_nets -of_objects $current]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return $count
    }
    incr count
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] == 0} {
      return $count
    }
    set current [lindex $inputs 0]
  }
}

proc location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  return [format "%7.2f %7.2f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set sorted [lsort -real -index 1 [lmap pin [dict keys $arrivals] {list $pin [ps $pin]}]]
set low  [lindex $sorted 0 1]
set high [lindex $sorted end 1]
puts [format "Corner %s: %d registers of clk, arrivals %.1f to %.1f ps, skew %.1f ps" \
  $corner [llength $sorted] $low $high [expr {$high - $low}]]
puts ""

puts "Arrivals in 5 ps bins"
set bins [dict create]
foreach entry $sorted {
  set bin [expr {int(floor([lindex $entry 1] / 5.0)) * 5}]
  dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %4d to %4d ps  %6d" $bin [expr {$bin + 5}] [dict get $bins $bin]]
}
puts ""

proc list_registers {title entries} {
  puts $title
  puts [format "  %-48s %8s %5s  %-15s  %-34s %-22s" register ps depth "x y (um)" "driver" "driver cell"]
  foreach entry $entries {
    lassign $entry pin time
    lassign [driver $pin] name master x y
    puts [format "  %-48s %8.1f %5d  %s  %-34s %-22s %7.2f %7.2f" \
      [get_full_name $pin] $time [depth $pin] [location $pin] $name $master $x $y]
  }
  puts ""
}

list_registers "Earliest 15 registers" [lrange $sorted 0 14]
list_registers "Latest 15 registers" [lrange $sorted end-14 end]

# First, mean and last arrival by the first part of the register's name.
puts "By the first part of the register's hierarchical name"
set groups [dict create]
foreach entry $sorted {
  lassign $entry pin time
  set name [get_full_name [get_cells -of_objects $pin]]
  regexp {^([^/.]+)} $name -> prefix
  dict lappend groups $prefix $time
}
puts [format "  %-20s %7s %8s %8s %8s" prefix count first mean last]
foreach prefix [lsort [dict keys $groups]] {
  set values [dict get $groups $prefix]
  puts [format "  %-20s %7d %8.1f %8.1f %8.1f" $prefix [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
puts ""

# Registers within 5 ps of either end, counted by their name with the
# last index and the register suffix taken off.
proc count_names {title entries} {
  puts $title
  set names [dict create]
  foreach entry $entries {
    set name [get_full_name [get_cells -of_objects [lindex $entry 0]]]
    regsub {(\[[0-9]+\])?\$_.*$} $name {} name
    dict incr names $name
  }
  foreach name [lsort [dict keys $names]] {
    puts [format "  %6d  %s" [dict get $names $name] $name]
  }
  puts ""
}

set early_end [lmap entry $sorted {expr {[lindex $entry 1] < $low + 5.0 ? $entry : [continue]}}]
set late_end  [lmap entry $sorted {expr {[lindex $entry 1] > $high - 5.0 ? $entry : [continue]}}]
count_names "Registers within 5 ps of the earliest" $early_end
count_names "Registers within 5 ps of the latest" $late_end
