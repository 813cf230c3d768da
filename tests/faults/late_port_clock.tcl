# ============================================================================
# late_port_clock.tcl : deliberate test bug, one feed register clocked late
# ============================================================================

# Puts six buffers ahead of the clock pin of the register that feed_in[0]
# reaches, about 90 ps, so that the port-register window exceeds 40 ps.
# The final check must fail on the result.

set source_odb [expr {[info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "build/eepp/6_final.odb"}]
set damaged_odb [expr {[info exists ::env(DAMAGED_ODB)] ? $::env(DAMAGED_ODB) : $source_odb}]

read_db $source_odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Register behind the port buffers
set net [[$block findBTerm {feed_in[0]}] getNet]
set register ""
while {$register eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
      break
    }
    if {[string match BUF* [[$inst getMaster] getName]] && $next eq ""} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$register eq "" && $next eq ""} {
    error "no register found behind feed_in\[0\]"
  }
  if {$register eq ""} {
    set net $next
  }
}
puts "Delayed register: [$register getName]"

set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
set location  [$register getLocation]
$clock_pin disconnect
set previous $clock_net
for {set i 0} {$i < 6} {incr i} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] late_clock_buffer_$i]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block late_clock_net_$i]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  set previous $net
}
$clock_pin connect $previous

write_db $damaged_odb
