# ============================================================================
# pair_timing.tcl : boundary paths of two abutted copies, one corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(PAIR_VIEWS)
set corner   $::env(PAIR_CORNER)
set way      $::env(PAIR_WAY)
set process  [string toupper $corner]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The model carries the late clock-to-output arcs and its early view the
# early ones (views_early.tcl).
if {$way eq "model"} {
  read_liberty -max $views/eepp_$corner.lib
  read_liberty -min $views/eepp_${corner}_early.lib
} else {
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_verilog $views/eepp.v
}

read_verilog $::env(PAIR_NETLIST)
link_design eepp_pair

# Each copy's port nets end at its pins, so a boundary net keeps only the
# west copy's part of its wire, and the top clock net none.
set unannotated {}
if {$way eq "flat"} {
  read_spef -path west $views/eepp.spef
  read_spef -path east $views/eepp.spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[string match "Found * partially unannotated*" $line]} break
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
  puts "UNANNOTATED DRIVERS [dict size $unannotated]"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# write_timing_model sets the block's derates aside, so the two ways are
# first compared without them.
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan shift is off, as in the functional mode of each copy.
set_case_analysis 0 [get_ports {west_scan_en east_scan_en}]

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------

# One line for each feed bit and check: the worst path through the west
# copy's output pin, its slack in ps, and where it starts and ends.
proc report_boundary {label} {
  set bits [llength [get_pins west/feed_out*]]
  puts "BITS $bits"
  for {set bit 0} {$bit < $bits} {incr bit} {
    set boundary [get_pins "west/feed_out\[$bit\]"]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts "NOPATH $check $bit"
        continue
      }
      set end [lindex $ends 0]
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      puts [format "%s %s %d %.2f %s %s" $label $check $bit [expr {[$end slack] * 1e12}] $start $finish]

      # A pin of the path, or of its clocks, that drives a net without
      # parasitics would time the flat netlist too fast.
      foreach pin [concat [[$end path] pins] [[$end target_clk_path] pins]] {
        if {[dict exists $::unannotated [get_full_name $pin]]} {
          puts "UNANNOTATED $check $bit [get_full_name $pin]"
        }
      }
    }
  }
}

report_boundary NOMINAL

# The flat netlists are timed again with the block's own 5% OCV, against
# which every boundary path must be met.
if {$way eq "flat"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  report_boundary OCV
}

puts "END"
