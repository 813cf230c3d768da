# ============================================================================
# sdc_order.tcl : the written constraints come out the same in either order
# ============================================================================
# Usage: tclsh tests/sdc_order.tcl WORK_DIR

source [file join [file dirname [info script]] .. flow scripts sdc_order.tcl]

set work [lindex $argv 0]
file mkdir $work
set cases [file join [file dirname [info script]] cases]

proc contents {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set expected [contents $cases/sdc_order_expected.sdc]
set failed 0
# Both cases hold the same lines in different orders. A case that is
# already in order could not show a failure, so it fails.
foreach case {a b} {
  file copy -force $cases/sdc_order_$case.sdc $work/sdc_order_$case.sdc
  if {[contents $work/sdc_order_$case.sdc] eq $expected} {
    puts "FAIL  case $case is already in order, so it tests nothing"
    incr failed
  }
  sdc_order $work/sdc_order_$case.sdc
  if {[contents $work/sdc_order_$case.sdc] eq $expected} {
    puts "PASS  case $case in order"
  } else {
    puts "FAIL  case $case differs from the expected order"
    incr failed
  }
}
exit [expr {$failed > 0}]
