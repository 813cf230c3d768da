# ============================================================================
# views_early.tcl : early timing view beside the model of one corner
# ============================================================================

# write_timing_model gives each clocked output one clock-to-output arc, and
# takes its delay from the late arrival at the output, while the setup and
# hold checks that it writes for the inputs come from the late and the early
# paths. A copy that abuts another reads hold at the feed from its
# neighbour's late arrival, which is optimistic by the spread between the
# late and the early arrival at the output (pin capacitances and slews of
# the early analysis are smaller).
#
# The early view is the same model with each clock-to-output delay table
# moved by the early arrival less the late one, both measured here as the
# model writer measures them: nominal delays, without derates, with the
# outputs unloaded. STA reads the model with read_liberty -max and the early
# view with read_liberty -min. Slew tables and checks are left as written.

namespace eval views_early {}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Returns a dict keyed by {port clock rise|fall} of the early arrival less
# the late one, in ps, over every output and clock that has a path.
proc views_early::arrival_shifts {} {
  unset_timing_derate
  set shifts [dict create]
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach rf {rise fall} {
        set arrival {}
        foreach delay {max min} {
          set ends [find_timing_paths -from $clock -${rf}_to $port -path_delay $delay \
                      -unconstrained -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends] == 0} break
          dict set arrival $delay [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
        }
        if {[dict size $arrival] == 2} {
          dict set shifts [list $port_name $clock_name $rf] \
            [expr {[dict get $arrival min] - [dict get $arrival max]}]
        }
      }
    }
  }
  return $shifts
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Writes the early view of model_lib to early_lib under library_name. Every
# clock-to-output table must have a shift and every shift must be used, and
# a shift must not be positive: anything else stops the run.
proc views_early::write {model_lib early_lib library_name shifts} {
  set file [open $model_lib]
  set text [read $file]
  close $file

  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "views_early: $model_lib is not in ps"
  }

  set pin     ""
  set related ""
  set type    ""
  set table   ""
  set used    [dict create]
  set shifted 0
  set lines   {}
  foreach line [split $text "\n"] {
    if {[regexp {^library\s*\(\s*[^)]+\)(.*)$} $line -> tail]} {
      set line "library ($library_name)$tail"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type    ""
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*(\w+)\(.*\{\s*$} $line -> group]} {
      set table $group
    }
    if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
      set key [list $pin $related [string range $table 5 end]]
      if {![dict exists $shifts $key]} {
        error "views_early: no early arrival for $key in $model_lib"
      }
      set shift [dict get $shifts $key]
      if {$shift > 0.0} {
        error "views_early: early arrival after the late one for $key ($shift ps)"
      }
      set moved [lmap value [split $numbers ","] {format %.5f [expr {[string trim $value] + $shift}]}]
      set line "$head[join $moved {,}]$tail"
      dict set used $key 1
      incr shifted
    }
    lappend lines $line
  }

  foreach key [dict keys $shifts] {
    if {![dict exists $used $key]} {
      error "views_early: $model_lib has no clock-to-output arc for $key"
    }
  }
  if {$shifted == 0} {
    error "views_early: $model_lib has no clock-to-output table"
  }

  set file [open $early_lib w]
  puts -nonewline $file [join $lines "\n"]
  close $file

  set spreads [lmap key [dict keys $used] {dict get $shifts $key}]
  puts [format "views_early: %d delay tables of %d clocked outputs moved by %.1f to %.1f ps" \
          $shifted [llength [lsort -unique [lmap key [dict keys $used] {lindex $key 0}]]] \
          [tcl::mathfunc::min {*}$spreads] [tcl::mathfunc::max {*}$spreads]]
}
