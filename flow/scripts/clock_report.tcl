# ============================================================================
# clock_report.tcl : clock tree figures and timing at three corners
# ============================================================================

# The stages load SS and FF only. This report adds TT, at which the
# insertion delay and port-register window are also specified. It reads
# the tree stage's database, or the one that CLOCK_REPORT_STAGE names
# (4_1_tree, the tree before repair).
set platform $::env(FLOW_HOME)/platforms/asap7
set out      [expr {[info exists ::env(EEPP_OUT)] ? $::env(EEPP_OUT) : "build/eepp"}]
set constraints [expr {[info exists ::env(EEPP_CONSTRAINTS)] ? $::env(EEPP_CONSTRAINTS) : "flow/constraints"}]
set stage    [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "4_cts"}]

source $platform/liberty_suppressions.tcl

define_corners ss tt ff
foreach {corner process} {ss SS tt TT ff FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

read_db $out/$stage.odb

# The reference register of the port budgets is chosen as the SDC is
# read, so the parasitics are estimated first.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set clock_tree_built 1
read_sdc $constraints/eepp_func.sdc

set corners {ss tt ff}

# Clock arrival at each register, midway between early and late, as the
# port budgets use it: {clock {pin {corner ps}}}. Macros and clock gates
# are no sinks.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

proc arrival {clock pin corner} {
  return [expr {[dict get $::arrivals $clock $pin $corner] * 1e12}]
}

proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

sta::redirect_file_begin $out/$stage.rpt

# ============================================================================
# Insertion delay and skew
# ============================================================================

puts "Clock arrival at the registers (ps), midway between early and late"
puts "-------------------------------------------------------------------"
puts [format "  %-8s %-6s %8s %10s %10s %10s %10s" clock corner sinks min max mean spread]
dict for {clock pins} $arrivals {
  foreach corner $corners {
    set values [lmap pin [dict keys $pins] {arrival $clock $pin $corner}]
    lassign [spread $values] low high mean
    puts [format "  %-8s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}
puts ""

foreach corner $corners {
  puts "Corner $corner"
  report_clock_latency -clocks {clk apb_clk} -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
}

# ============================================================================
# Feed port registers
# ============================================================================

# West: the registers that feed_in reaches. East: the repeat registers
# that drive feed_out.
set west {}
foreach path_end [find_timing_paths -from [get_ports feed_in*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  lappend west [get_full_name [register_clock_pin [$path_end pin]]]
}
set east {}
foreach path_end [find_timing_paths -to [get_ports feed_out*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  lappend east [get_full_name [register_clock_pin [get_property $path_end startpoint]]]
}
set west [lsort -unique $west]
set east [lsort -unique $east]

puts "Feed port registers: [llength $west] west, [llength $east] east"
puts "------------------------------------------------------------"
puts [format "  %-6s %10s %10s %10s %10s %10s" corner "west min" "west max" "east min" "east max" window]
foreach corner $corners {
  lassign [spread [lmap name $west {arrival clk [get_pins $name] $corner}]] west_low west_high
  lassign [spread [lmap name $east {arrival clk [get_pins $name] $corner}]] east_low east_high
  set window [expr {max($west_high, $east_high) - min($west_low, $east_low)}]
  puts [format "  %-6s %10.1f %10.1f %10.1f %10.1f %10.1f" $corner $west_low $west_high $east_low $east_high $window]
}
puts ""

# ============================================================================
# Timing
# ============================================================================

puts "Timing, functional mode, propagated clocks"
puts "------------------------------------------"
puts [format "  %-6s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $corners {
  puts [format "  %-6s %12.1f %12.1f %12.1f %12.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts ""

report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -format end
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -digits 1

report_check_types -max_slew -max_capacitance -max_fanout -violators

sta::redirect_file_end
