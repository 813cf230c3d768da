# ============================================================================
# scan_stitch.tcl : scan chains stitched by clock branch and location
# ============================================================================

source flow/scripts/load.tcl
read_db $out/3_global.odb
set_dont_use $dont_use
read_sdc $constraints/eepp_func.sdc
source $platform/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock domain and clock branch
# ----------------------------------------------------------------------------

# A flop is listed as {x y inst}, by the centre of its placed outline, under
# the net on its clock pin: the free clock or the output of one clock gate.
set core_branches {}
set apb_branches  {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
  set clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks]
  set inst  [sta::sta_to_db_inst $cell]
  set box   [$inst getBBox]
  set flop  [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  set branch [[[$inst findITerm CLK] getNet] getName]
  switch [get_name $clock] {
    clk     { dict lappend core_branches $branch $flop }
    apb_clk { dict lappend apb_branches  $branch $flop }
    default { error "[get_full_name $cell] is clocked by '[get_name $clock]'" }
  }
}

# First stages of the synchronizers, which both synchronizer modules name
# meta
set first_stages {}
foreach cell [get_cells */meta*] {
  lappend first_stages [sta::sta_to_db_inst $cell]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Items {x y ...} in bands of the given height, taken in turn west to east
# and east to west from the south
proc snake {items band_height} {
  set bands {}
  foreach item $items {
    dict lappend bands [expr {[lindex $item 1] / $band_height}] $item
  }
  set order   {}
  set eastward 1
  foreach band [lsort -integer -increasing [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# The flops of one clock branch follow each other in a chain, so that a
# shift hop joins two flops of different branches only where one branch
# ends. With the chains in placement order alone, most hops crossed
# branches, and the skew between the branches took 5,490 hold buffers
# after the clock tree (run r06). The branches are taken in the order of
# their centres, and each branch's flops in bands of ten rows.
proc branch_order {branches} {
  set centres {}
  dict for {branch flops} $branches {
    set x 0
    set y 0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 0]}]
      set y [expr {$y + [lindex $flop 1]}]
    }
    set n [llength $flops]
    lappend centres [list [expr {$x / $n}] [expr {$y / $n}] $branch]
  }
  set order {}
  foreach centre [snake $centres [ord::microns_to_dbu 20.0]] {
    lappend order {*}[snake [dict get $branches [lindex $centre 2]] [ord::microns_to_dbu 2.7]]
  }
  return $order
}

# Each chain starts at the flop nearest its scan_in pin and ends at the
# flop nearest its scan_out pin, because the ports' functional budget
# leaves about 300 ps for the wire. In branch order alone, the last flop of
# one chain lay 100 um from its pin and missed by 279 ps. A chain never
# ends on the first stage of a synchronizer, whose output would then reach
# a port.
proc nearest {flops pin skip} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {[lindex $flop 2] ni $skip && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc chain_ends {flops chain} {
  global block first_stages
  set index [nearest $flops [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] {}]
  set flops [linsert [lreplace $flops $index $index] 0 [lindex $flops $index]]
  set rest  [lrange $flops 1 end]
  set index [nearest $rest [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] $first_stages]
  set flops [concat [lrange $flops 0 0] [lreplace $rest $index $index] [list [lindex $rest $index]]]
  return [lmap flop $flops {lindex $flop 2}]
}

# Eight balanced chains over the clk domain, each over one eighth of its
# flops in branch order, and one chain over the apb_clk domain
set core_flops [branch_order $core_branches]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last  [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [chain_ends [lrange $core_flops $first $last] $chain]
}
lappend chains [chain_ends [branch_order $apb_branches] 8]
puts "Clock branches: [dict size $core_branches] of clk, [dict size $apb_branches] of apb_clk"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Remove a net that drives nothing, with the ties and buffers that only fed
# it
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A buffer beside a south edge pin
proc place_port_buffer {name port} {
  global db block
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation [[$port getBBox] xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set scan_tie_net [$block findNet scan_tie]
$scan_tie_net setDoNotTouch 0

# Each chain runs from a buffer on its scan_in pin to a buffer on its
# scan_out pin. The tie that drove scan_out for the RTL's constant goes.
set chain 0
foreach flops $chains {
  set input  [$block findBTerm "scan_in\[$chain\]"]
  set buffer [place_port_buffer scan_in_buffer_$chain $input]
  set net    [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net

  set previous $net
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set driver [[[$output getNet] getFirstOutput] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach net $inputs {
    remove_unloaded $net
  }
  set buffer [place_port_buffer scan_out_buffer_$chain $output]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [$output getNet]

  puts [format "Chain %d: %5d flops, first %s, last %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}

remove_unloaded $scan_tie_net

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

# Shift hops between clock branches, and the hops to the port buffers,
# are new long nets that placement never saw.
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# Buffers added by repair have no supply connections until this runs.
global_connect

write_db  $out/3_place.odb
write_def $out/3_place.def
