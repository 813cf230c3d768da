# ============================================================================
# late_feed_arc.tcl : deliberate test bug, late feed arc in a model
# ============================================================================

# Adds 40 ps to the delay tables of the arc from clk to feed_out[0] in the
# typical timing model, so that the model and the flat netlists of the pair
# disagree on that boundary path. The pair comparison must fail on the
# result.

set source_lib  [expr {[info exists ::env(SOURCE_LIB)] ? $::env(SOURCE_LIB) : "build/views/eepp_tt.lib"}]
set damaged_lib [expr {[info exists ::env(DAMAGED_LIB)] ? $::env(DAMAGED_LIB) : $source_lib}]

set file [open $source_lib]
set text [read $file]
close $file

if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "$source_lib is not in ps"
}

# Delay tables of the pin
set pin     ""
set table   ""
set shifted 0
set lines   {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  }
  if {[regexp {^\s*(\w+)\(.*\{\s*$} $line -> group]} {
    set table $group
  }
  if {$pin eq "feed_out\[0\]" && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    set later [lmap value [split $numbers ","] {format %.5f [expr {[string trim $value] + 40.0}]}]
    set line "$head[join $later {,}]$tail"
    incr shifted
  }
  lappend lines $line
}

if {$shifted != 2} {
  error "found $shifted delay tables of feed_out\[0\] in $source_lib, not 2"
}

set file [open $damaged_lib w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "feed_out\[0\] in $damaged_lib: cell_rise and cell_fall 40 ps later"
