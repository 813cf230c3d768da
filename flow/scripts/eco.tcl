# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source flow/scripts/load.tcl

# The stage runs in rounds, each from the database and parasitics of the
# one before: round 1 from the routed database, round 2 from round 1.
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)

read_db $out/$source.odb
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules have one corner, which serves both.
read_spef -corner ss $out/$source.spef
read_spef -corner ff $out/$source.spef

# Wire values for the buffers that repair adds
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set clock_tree_built 1
set scan_free 1
read_sdc $constraints/eepp_func.sdc
set_propagated_clock [all_clocks]

set setup_before [sta::worst_slack -corner ss -max]
set hold_before  [sta::worst_slack -corner ff -min]
set slew_before  [sta::max_slew_violation_count]
puts [format "before: setup WNS at SS %.1f ps, TNS %.1f ps, hold WNS at FF %.1f ps, %d slew violations" \
  $setup_before [sta::total_negative_slack -corner ss -max] $hold_before $slew_before]

# A round that starts with every check met passes its database on. Slew
# counts too: in run r26 setup and hold were met after routing while five
# pins of the LMS unit read up to 362 ps at SS (limit 320 ps).
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0} {
  puts "met before repair: database passed on unchanged"
  write_db $out/$target.odb
  file copy -force $out/$source.spef $out/$target.spef
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells keep their place unless repair resizes them or adds them, so only
# those move in legalization and only their nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slews are repaired first: in run r07 the scan inputs of the LMS unit
# read up to 374.8 ps at SS on extracted wires (limit 320 ps), which the
# global-routing estimate had not shown. Setup is repaired to 10 ps, since
# routing the changed nets again took 3.2 ps back in run r07 and 10.3 ps in
# run r13. The last gasp, which sizes along the worst paths once more, is
# kept here, where few endpoints are left.
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 30 -skip_buffer_removal
# ----------------------------------------------------------------------------
# Useful skew at the failing endpoints
# ----------------------------------------------------------------------------

# Setup that sizing cannot mend comes from launch and capture registers
# clocked far apart (run r13: 60 ps on the correlator's R1 products). A
# failing register whose own outgoing paths have slack to spare gets
# buffers in front of its clock pin, which move that spare to its incoming
# paths. Hold repair below then covers the paths that the later clock
# shortens. Port registers keep their clock, because the port budgets and
# the window of the west and east registers count from it.
set skew_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set skew_spare  45.0
set skew_registers {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[string match feed/* $name] || [string match backend/correction/corr_* $name] || [string match apb_slave/* $name]} continue
  set incoming [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_max]
  if {![string is double -strict $incoming] || $incoming >= 0} continue
  set outgoing [get_property [get_pins -of_objects $cell -filter "lib_pin_name == QN"] slack_max]
  if {![string is double -strict $outgoing] || $outgoing < $skew_spare} continue
  lappend skew_registers [list $inst $incoming $outgoing]
}

# One buffer gives about 18 ps at SS. A register gets one for every 15 ps
# that it misses by, with the setup margin, up to three.
set skewed 0
set added 0
foreach entry $skew_registers {
  lassign $entry inst incoming outgoing
  set count [expr {min(3, int(ceil((10.0 - $incoming) / 15.0)))}]
  if {$outgoing < $skew_spare + 25.0 * $count} continue
  set clock_pin [$inst findITerm CLK]
  for {set stage 0} {$stage < $count} {incr stage} {
    set clock_net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $skew_master clkskew_${target}_$added]
    set net    [odb::dbNet_create $block clknet_skew_${target}_$added]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts [format "  skew %-50s D %6.1f ps, QN %6.1f ps, %d buffers" [$inst getName] $incoming $outgoing $count]
  incr skewed
}
puts "Registers given a later clock: $skewed, with $added buffers"
if {$skewed} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 10 -skip_buffer_removal
}

repair_timing -hold -hold_margin 4 -max_buffer_percent 2
detailed_placement
global_connect

proc add_nets {changed inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
  return $changed
}

set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lappend changed_cells $inst
}

set changed {}
foreach inst $changed_cells {
  set changed [add_nets $changed $inst]
}
puts "Cells changed or added: [llength $changed_cells], their nets to route again: [dict size $changed]"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $out/${target}_congestion.rpt

set route_limit {}
if {[info exists ::env(DETAILED_ROUTE_END_ITER)] && $::env(DETAILED_ROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)]
}

# In run r14 the router stopped (DRT-1231) on the scan input of a flop
# that the round had not touched, beside new cells: its old wire left the
# pin without an access point. Routing the nets of every cell within 1 um
# of a changed cell as well (6,335 nets) routed clean, but setup came out
# 30 ps worse than the repair had left it. So only the changed cells' nets
# are routed again, and a pin that the router reports without an access
# point has the wires of its cell's nets taken up and routed again, up to
# eight times. Any other error of the router stops the stage.
# The error names only its code, so the router's messages are kept in a
# file of their own and the pin is read from there.
set attempts 0
while {1} {
  set route_log $out/${target}_route_$attempts.log
  if {![catch {
    tee -file $route_log [list detailed_route {*}$route_limit \
      -output_drc $out/${target}_drc.rpt \
      -verbose 1]
  } message]} break
  incr attempts
  set stream [open $route_log]
  set route_text [read $stream]
  close $stream
  if {$attempts > 8 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_text -> pin_name]} {
    error "detailed routing stopped: $message"
  }
  # The database keeps the escapes of bus indices in cell names, as the
  # router prints them; a name without them is tried as well.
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
# Timing after the round
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$target.spef
read_spef -corner ss $out/$target.spef
read_spef -corner ff $out/$target.spef

puts [format "after: setup WNS at SS %.1f ps, TNS %.1f ps, hold WNS at FF %.1f ps, %d slew violations" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
  [sta::worst_slack -corner ff -min] [sta::max_slew_violation_count]]
