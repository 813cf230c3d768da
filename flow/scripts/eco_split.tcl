# ============================================================================
# eco_split.tcl : load splitting on the worst counter paths of the ECO
# ============================================================================

# With parasitics from the extraction, repair_timing sizes cells but
# inserts no buffers (RSZ-0075, makeBufferedNet failed, in attempt 8 of run
# r17), and sizing left the worst counter paths a few ps short: on them a
# new gate drove five or six loads through about 25 fF. So on the worst
# path to each counter below the round's setup margin, a new gate with
# three loads or more keeps the load that the path takes and every load
# with less than 60 ps of setup slack (40 ps in attempt 10, where loads
# moved with 40 ps became critical once routed), and its other loads, if
# they are new cells and two or more, move behind a buffer of their own,
# placed at their mean. Where every other load is near-critical too
# (attempt 10: a new XNOR2x2 of the shared subtractor drove five counter
# paths with 2.6 to 16.0 ps of slack through 26.0 fF), the gate is cloned
# instead, and the clone takes those loads. Returns the number of buffers
# and clones.
proc eco_split_loads {target} {
  global block setup_margin
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set count 0
  set done [dict create]
  set counter_d [get_pins -of_objects [get_cells -hierarchical {core_regs/g_counter*}] -filter "lib_pin_name == D"]
  if {[llength $counter_d] != 80} {
    error "[llength $counter_d] counter D pins found, 80 expected"
  }
  foreach end_pin $counter_d {
    set slack [get_property $end_pin slack_max]
    if {![string is double -strict $slack] || $slack >= $setup_margin} continue
    set path [lindex [find_timing_paths -path_delay max -to $end_pin -group_path_count 1 -corner ss] 0]
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set driver [lindex $pins $index]
      if {[get_property $driver direction] ne "output"} continue
      set driver_name [get_full_name [get_cells -of_objects $driver]]
      if {![string match core_regs/eco1_* $driver_name]} continue
      # A buffer or copy that a round added is not split again: in round 2
      # of attempt 10 a copy of a split buffer ended on the worst path.
      if {[string match core_regs/eco1_split_* $driver_name] || [string match core_regs/eco1_clone_* $driver_name]} continue
      set net [get_nets -of_objects $driver]
      set net_name [get_full_name $net]
      if {[dict exists $done $net_name]} continue
      dict set done $net_name 1
      set next_name [get_full_name [lindex $pins [expr {$index + 1}]]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] < 3} continue
      set moved {}
      foreach load $loads {
        if {[get_full_name $load] eq $next_name} continue
        if {![string match core_regs/eco1_* [get_full_name [get_cells -of_objects $load]]]} continue
        set load_slack [get_property $load slack_max]
        if {![string is double -strict $load_slack] || $load_slack < 60.0} continue
        lappend moved [sta::sta_to_db_pin $load]
      }
      if {[llength $moved] < 2} {
        # Every other load is near-critical as well: the gate is cloned,
        # and the clone takes all its new-cell loads but the path's own.
        set others {}
        foreach load $loads {
          if {[get_full_name $load] eq $next_name} continue
          if {![string match core_regs/eco1_* [get_full_name [get_cells -of_objects $load]]]} continue
          lappend others [sta::sta_to_db_pin $load]
        }
        if {[llength $others] >= 2 && [eco_clone_driver $target [sta::sta_to_db_pin $driver] $others $count]} {
          incr count
        }
        continue
      }

      set db_net [sta::sta_to_db_net $net]
      set buffer [odb::dbInst_create $block $master core_regs/eco1_split_${target}_$count]
      set new_net [odb::dbNet_create $block eco1_n_split_${target}_$count]
      set sum_x 0
      set sum_y 0
      foreach iterm $moved {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $db_net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
      $buffer setPlacementStatus PLACED
      puts [format "  split %-40s %d loads behind %s" $net_name [llength $moved] [$buffer getName]]
      incr count
    }
  }
  return $count
}

# Copies the gate of driver_iterm beside it, joins the copy's inputs to the
# gate's input nets, and moves the given load pins to the copy's output.
# Placed at its loads' mean in attempt 10, a clone of an XNOR2x2 lengthened
# the net of the AO21x1 that drove both (13.0 fF, slew 140.8 ps at SS).
proc eco_clone_driver {target driver_iterm loads count} {
  global block
  set inst [$driver_iterm getInst]
  # A gate with a held input net is not copied: the copy could not be
  # joined to it (ODB-0373 stopped round 3 of attempt 10 on one).
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net isDoNotTouch]} {
      return 0
    }
  }
  set clone [odb::dbInst_create $block [$inst getMaster] core_regs/eco1_clone_${target}_$count]
  set new_net [odb::dbNet_create $block eco1_n_clone_${target}_$count]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$clone findITerm [[$driver_iterm getMTerm] getName]] connect $new_net
  lassign [$inst getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  puts [format "  clone %-40s %d loads behind %s" [[$driver_iterm getNet] getName] [llength $loads] [$clone getName]]
  return 1
}
