# ============================================================================
# sdc_order.tcl : a written constraints file in an order that does not vary
# ============================================================================

# write_sdc lists the derates set on library cells in the order of its own
# cell table, which is not the same from one session to the next: the same
# database has given the register-file derates in either order. Derates on
# different library cells do not act on one another, so each run of such
# lines is put in order of cell name, then of the line itself (early before
# late). Every other line keeps its place.
proc sdc_lib_cell_derate {line} {
  regexp {^set_timing_derate .*\[get_lib_cells \{([^\}]+)\}\]$} $line -> cell
  if {[info exists cell]} {
    return $cell
  }
  return ""
}

proc sdc_order_runs {lines} {
  set result {}
  set run {}
  foreach line [concat $lines [list ""]] {
    set cell [sdc_lib_cell_derate $line]
    if {$cell ne ""} {
      lappend run [list $cell $line]
      continue
    }
    foreach entry [lsort -index 0 [lsort -index 1 $run]] {
      lappend result [lindex $entry 1]
    }
    set run {}
    lappend result $line
  }
  return [lrange $result 0 end-1]
}

# Rewrites the file in place.
proc sdc_order {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set trailing [string equal [string index $text end] "\n"]
  if {$trailing} {
    set text [string range $text 0 end-1]
  }
  set lines [sdc_order_runs [split $text "\n"]]
  set file [open $path w]
  puts -nonewline $file [join $lines "\n"]
  if {$trailing} {
    puts -nonewline $file "\n"
  }
  close $file
}
