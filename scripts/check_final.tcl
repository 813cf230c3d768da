# ============================================================================
# check_final.tcl : clock, Vt and utilization targets of the final layout
# ============================================================================

# Usage: openroad -exit -no_init scripts/check_final.tcl
# with FINAL_ODB (default build/eepp/6_final.odb) and FLOW_HOME, and
# EEPP_CONSTRAINTS for a derivative's constraints folder.

set final_odb [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "build/eepp/6_final.odb"}]
set spef      [file rootname $final_odb].spef
set platform  $::env(FLOW_HOME)/platforms/asap7
set constraints [expr {[info exists ::env(EEPP_CONSTRAINTS)] ? $::env(EEPP_CONSTRAINTS) : "flow/constraints"}]

set failures 0
set checks   0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

if {![file exists $final_odb]} {
  puts "FAIL  missing database $final_odb"
  exit 1
}

# ============================================================================
# Libraries, database and parasitics
# ============================================================================

source $platform/liberty_suppressions.tcl

set corners {ss tt ff}
define_corners {*}$corners
foreach {corner process} {ss SS tt TT ff FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

read_db $final_odb

# The kit's extraction rules have one corner, which serves all three.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

set clock_tree_built 1
read_sdc $constraints/eepp_func.sdc

# ============================================================================
# Clock arrival at the registers
# ============================================================================

# Midway arrival per register and corner, as the port budgets use it, and
# the late arrival with derates for the insertion delay. Register files
# and clock gates are no sinks.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

proc midway {pin corner} {
  return [expr {[dict get $::arrivals clk $pin $corner] * 1e12}]
}

proc late {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set late 0.0
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock key_corner
    if {$clock eq "clk" && $key_corner eq $corner} {
      set late [expr {max($late, $time * 1e12)}]
    }
  }
  return $late
}

set clock_pins [dict keys [dict get $arrivals clk]]
if {[llength $clock_pins] < 1000} {
  puts "FAIL  clock_sinks            only [llength $clock_pins] registers of clk found"
  exit 1
}

foreach corner $corners {
  set values [lmap pin $clock_pins {midway $pin $corner}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set insertion [tcl::mathfunc::max {*}[lmap pin $clock_pins {late $pin $corner}]]
  result insertion_$corner [expr {$insertion <= 350.0}] \
    [format "latest arrival %.1f ps over %d registers (limit 350)" $insertion [llength $clock_pins]]
  result skew_$corner [expr {$high - $low <= 80.0}] \
    [format "arrivals %.1f to %.1f ps, skew %.1f ps (limit 80)" $low $high [expr {$high - $low}]]
}

# ============================================================================
# West and east port registers
# ============================================================================

proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}

set west {}
foreach path_end [find_timing_paths -from [get_ports feed_in*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  lappend west [register_clock_pin [$path_end pin]]
}
set east {}
foreach path_end [find_timing_paths -to [get_ports feed_out*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  lappend east [register_clock_pin [get_property $path_end startpoint]]
}
set ports [lsort -unique [concat $west $east]]

if {[llength $west] == 0 || [llength $east] == 0} {
  result port_registers 0 "[llength $west] west and [llength $east] east registers found"
} else {
  foreach corner $corners {
    set values [lmap pin $ports {midway $pin $corner}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    result port_window_$corner [expr {$high - $low <= 40.0}] \
      [format "%d registers, %.1f to %.1f ps, window %.1f ps (limit 40)" [llength $ports] $low $high [expr {$high - $low}]]
  }
}

# ============================================================================
# Vt mix and utilization
# ============================================================================

set block [ord::get_db_block]
set cells 0
set slvt  0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
result slvt_share [expr {$cells > 0 && $share <= 28.0}] \
  [format "%d of %d cells SLVT, %.1f%% (limit 28%%)" $slvt $cells $share]

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "INFO  utilization          %.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
