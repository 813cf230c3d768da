# ============================================================================
# scan_netlist.tcl : scan chains traced and netlist written
# ============================================================================

# Usage: openroad -exit -no_init scripts/scan_netlist.tcl
# with SCAN_ODB (the database) and SCAN_DIR (the output folder).

set source_odb $::env(SCAN_ODB)
set scan_dir   $::env(SCAN_DIR)

if {![file exists $source_odb]} {
  puts "ERROR missing database $source_odb"
  exit 1
}
read_db $source_odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

# Buffers, hold buffers and inverters are followed, each with its polarity.
# Inverters are followed because a repaired net may carry a pair of them.
proc link_polarity {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} { return 0 }
  if {[regexp {^(INV|CKINV)} $name]} { return 1 }
  return -1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Scan inputs and scan_out ports reached from a net, as {kind object
# inversions}. Functional output ports are left out, because a QN net can
# reach them through an inverter.
proc scan_sinks {net inversions depth} {
  set found {}
  if {$net eq "NULL" || $depth > 32} { return $found }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
      continue
    }
    set polarity [link_polarity $inst]
    if {$polarity >= 0} {
      lappend found {*}[scan_sinks [output_net $inst] [expr {$inversions + $polarity}] [expr {$depth + 1}]]
    }
  }
  return $found
}

set flop_total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr flop_total }
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}

# One line a chain: index, flops, inverting links, status, first and last flop
set chained [dict create]
set report [open $scan_dir/chains.txt w]
puts $report "flops $flop_total"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port   [$block findBTerm "scan_in\[$chain\]"]
  set net    [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set links  0
  set first  -
  set last   -
  set status "no_scan_out"
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net 0 0]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      if {[dict exists $chained [$inst getName]]} {
        set status "meets_a_chained_flop_after_flop_$length"
        break
      }
      dict set chained [$inst getName] $chain
      incr links [lindex $flops 0 2]
      incr length
      if {$first eq "-"} { set first [$inst getName] }
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      incr links [lindex $ports 0 2]
      set status [expr {[lindex $ports 0 1] eq "scan_out\[$chain\]" ? "ok" : "reaches_[lindex $ports 0 1]"}]
      break
    } elseif {[llength $sinks] == 0} {
      set status "breaks_after_flop_$length"
      break
    } else {
      set status "branches_after_flop_$length"
      break
    }
  }
  puts $report "chain $chain $length $links $status $first $last"
}
close $report

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no signal pins and no model.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0 && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $scan_dir/eepp.v
puts "Netlist written, [llength $physical] physical cell types left out"
