# ============================================================================
# clock_balance.tcl : trims late register groups and delays early ones
# ============================================================================

# The tree builder balances each gated branch against the others with
# chains of delay buffers (delaybuf_*). Its estimate of a branch is coarse:
# in run r10 the registers behind the small clock gates of the control
# registers arrived 26 ps after the median at SS, behind four delay
# buffers, and the ranker's arrived 47 ps before it. The two ends set the
# skew and the latest set the insertion delay.
#
# Each round reads the late clock arrival at SS of every register of the
# tree and walks the tree from its root. A delay buffer is bypassed where
# its registers reach past the window and stay within it once its own
# delay is gone, and a buffer is put ahead of the highest node whose
# registers all start below the window and stay within it once delayed.
# The window is set about the median arrival of the first round, so the
# bulk of the tree is left alone.

namespace eval clock_balance {
  variable block
  variable arrival
  variable added 0
}

# Clock input and output pins of a tree node, or {} for other cells
proc clock_balance::node_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV)} $master]} {
    return {A Y}
  }
  if {[string match ICG* $master]} {
    return {CLK GCLK}
  }
  return {}
}

# Tree nodes driven by a node's output
proc clock_balance::children {inst} {
  set pins [node_pins $inst]
  set net [[$inst findITerm [lindex $pins 1]] getNet]
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set load_pins [node_pins $load]
    if {$load_pins ne {} && [[$iterm getMTerm] getName] eq [lindex $load_pins 0]} {
      lappend found $load
    }
  }
  return $found
}

# Registers driven by a node's output net
proc clock_balance::registers_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $load
    }
  }
  return $found
}

proc clock_balance::registers_below {inst} {
  set pins [node_pins $inst]
  set net [[$inst findITerm [lindex $pins 1]] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found [registers_on $net]
  foreach child [children $inst] {
    lappend found {*}[registers_below $child]
  }
  return $found
}

# Late arrival at SS, ps, of each register on the clock net's tree
proc clock_balance::read_arrivals {registers} {
  variable arrival
  estimate_parasitics -placement
  set arrival [dict create]
  foreach inst $registers {
    set pin [get_pins [$inst getName]/CLK]
    dict set arrival $inst [get_property $pin arrival_max_rise]
  }
}

proc clock_balance::span {registers} {
  variable arrival
  set values [lmap inst $registers {dict get $arrival $inst}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc clock_balance::node_delay {inst} {
  lassign [node_pins $inst] input output
  set name [$inst getName]
  return [expr {[get_property [get_pins $name/$output] arrival_max_rise] -
                [get_property [get_pins $name/$input] arrival_max_rise]}]
}

proc clock_balance::bypass {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc clock_balance::delay_ahead {inst master} {
  variable block
  variable added
  set iterm [$inst findITerm [lindex [node_pins $inst] 0]]
  set net   [$iterm getNet]
  set buffer [odb::dbInst_create $block $master clkbal_$added]
  set delayed [odb::dbNet_create $block clknet_bal_$added]
  $delayed setSigType CLOCK
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}

# One walk of the tree. Returns the number of changes.
proc clock_balance::walk {inst low high step master} {
  set registers [registers_below $inst]
  if {$registers eq {}} {
    return 0
  }
  lassign [span $registers] early late
  set name [$inst getName]

  if {[string match delaybuf_* $name] || [string match */delaybuf_* $name]} {
    set delay [node_delay $inst]
    if {$late > $high && $early - $delay >= $low} {
      puts [format "  bypass %-50s %4d registers %6.1f to %6.1f ps, %4.1f ps" \
        $name [llength $registers] $early $late $delay]
      bypass $inst
      return 1
    }
  }
  if {$early < $low && $late + $step <= $high && [node_pins $inst] ne {}} {
    puts [format "  delay  %-50s %4d registers %6.1f to %6.1f ps" \
      $name [llength $registers] $early $late]
    delay_ahead $inst $master
    return 1
  }

  set changes 0
  foreach child [children $inst] {
    incr changes [walk $child $low $high $step $master]
  }
  return $changes
}

# clock_port: name of the clock port. Window: median - below to
# median + above, ps.
proc clock_balance::run {clock_port below above rounds} {
  variable block
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set root_net [[$block findBTerm $clock_port] getNet]

  for {set round 1} {$round <= $rounds} {incr round} {
    set roots {}
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {[node_pins $inst] ne {}} {
        lappend roots $inst
      }
    }
    set registers [registers_on $root_net]
    foreach root $roots {
      lappend registers {*}[registers_below $root]
    }
    read_arrivals $registers
    set values [lsort -real [dict values $clock_balance::arrival]]
    set count  [llength $values]
    # The window is set once. Each bypass lowers the median, and a window
    # that followed it drew ever larger groups down in trial runs, whose
    # siblings were then slowed by the loads that the bypass moved up.
    if {$round == 1} {
      set median [lindex $values [expr {$count / 2}]]
      set low    [expr {$median - $below}]
      set high   [expr {$median + $above}]
    }
    puts [format "Clock balance round %d: %d registers, %.1f to %.1f ps, median %.1f, window %.1f to %.1f" \
      $round $count [lindex $values 0] [lindex $values end] $median $low $high]

    # The step is the delay that an added buffer gives: the tree
    # builder's delay buffers, the same BUFx16f, gave 17 to 19 ps at SS in
    # run r10.
    set step 18.0
    set changes 0
    foreach root $roots {
      incr changes [walk $root $low $high $step $master]
    }
    if {$changes == 0} break
  }
  read_arrivals $registers
  dict for {inst time} $clock_balance::arrival {
    if {![string is double -strict $time] || $time < 0} {
      error "clock balance left [$inst getName] without a clock arrival"
    }
  }
  set values [lsort -real [dict values $clock_balance::arrival]]
  puts [format "Clock balance: %.1f to %.1f ps after %d buffers added" \
    [lindex $values 0] [lindex $values end] $clock_balance::added]
}
