# ============================================================================
# break_scan_chain.tcl : deliberate test bug, chain 3 fed from chain 5
# ============================================================================

# Reconnects the scan input of flop 640 of chain 3 to the output of flop
# 640 of chain 5, about half way along both. The scan shift simulation must
# fail on the result.

set source_odb [expr {[info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "build/eepp/6_final.odb"}]
set damaged_odb [expr {[info exists ::env(DAMAGED_ODB)] ? $::env(DAMAGED_ODB) : $source_odb}]

read_db $source_odb
set block [ord::get_db_block]

# The scan flop whose SI a net reaches, through buffers. A flop's output
# can drive a functional buffer tree beside the buffers of its chain, so
# every buffer branch is followed, one level at a time.
proc next_flop {net} {
  set start [$net getName]
  set nets  [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set following {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend following [$output getNet] }
          }
        }
      }
    }
    set nets $following
  }
  error "no scan flop after net $start"
}

proc flop_at {block chain position} {
  set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  for {set step 1} {$step < $position} {incr step} {
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  return $flop
}

set victim [flop_at $block 3 640]
set source [flop_at $block 5 640]
set si [$victim findITerm SI]
$si disconnect
$si connect [[$source findITerm QN] getNet]
puts "SI of [$victim getName] now on QN of [$source getName]"

write_db $damaged_odb
