# ============================================================================
# sdc_order.tcl : the written constraints come out the same in either order
# ============================================================================
# Usage: tclsh tests/sdc_order.tcl WORK_DIR
# Both cases hold the same derate lines in different orders, as two sessions
# of write_sdc gave them. Each is put in order (flow/scripts/sdc_order.tcl)
# and must then equal the expected file. A case left as written must differ
# from it, which shows that the comparison can fail.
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
