# ============================================================================
# cts.tcl : clock trees, timing repair and legalization
# ============================================================================

source flow/scripts/load.tcl
read_db $out/3_place.odb
set_dont_use $dont_use

# Buffers added by repair after the last legalization may still lack
# supply connections.
global_connect

set scan_free 1
read_sdc $constraints/eepp_func.sdc

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um. Trunks run on M5 and
# above, which have about 19, so the tree is sized for M5.
set_wire_rc -clock -layer M5

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register file clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which arrived well
# before the registers. The register files' clock pins are taken off their
# nets here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The gated branches are the deepest of the tree: in run r10 the latest
# registers sat three buffer levels below an ICGx1 in LVT, and every other
# branch was padded to match them. The gates are swapped to the SLVT
# ICGx2, which has the same pins.
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock gates swapped to [$gate_master getName]: $gates"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Strong SLVT buffers keep the insertion delay under 350 ps across
# the 185 um die. The clock gates are sinks of the trees above them and roots of
# their own, and their branches are balanced against the free ones.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -apply_ndr                    none \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Register files on the register tree
# ----------------------------------------------------------------------------

# Each register file is clocked by a buffer of its own, driven from the
# same net as the nearest leaf buffer of its original clock, which may be
# a leaf of the clock gates. Its two clock pins load about 50 fF, which
# would slow a shared leaf.
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lappend found $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

proc drives_sinks {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set by_macro [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm net
  dict lappend by_macro [[$iterm getInst] getName] $entry
}

set count 0
dict for {name entries} $by_macro {
  lassign [lindex $entries 0] iterm net
  lassign [$iterm getAvgXY] ok x y

  set nearest ""
  set best 1e18
  foreach buffer [tree_buffers $net] {
    if {![drives_sinks $buffer]} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }

  if {$nearest eq ""} {
    error "$name: no leaf buffer found below [$net getName]"
  }

  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
  set leaf   [odb::dbNet_create $block clknet_macro_$count]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    [lindex $entry 0] connect $leaf
  }
  puts [format "Register file %s: clock from %s beside %s, %.1f um away" $name \
    [$master getName] [$nearest getName] [ord::dbu_to_microns $best]]
  incr count
}

# ----------------------------------------------------------------------------
# Free-running registers
# ----------------------------------------------------------------------------

# The tree builder balances the free-running registers (feed, repeat,
# synchronizers) against the gated branches with a chain of delay buffers
# from the clock pin. The chain lands them at the latest gated arrival,
# while the port budgets count from the mean arrival. The chain is cut
# back until they sit at the mean of all registers at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_registers {net} {
  set found {}
  foreach buffer [concat [list ""] [tree_buffers $net]] {
    set load [expr {$buffer eq "" ? $net : [[$buffer findITerm Y] getNet]}]
    if {$load eq "NULL"} continue
    foreach iterm [$load getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# Late arrival at SS of each register's clock pin, by database instance
set clock_arrival [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  dict set clock_arrival [sta::sta_to_db_inst $cell] [get_property $pin arrival_max_rise]
}

proc mean_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [dict get $::clock_arrival $inst]}]
  }
  return [expr {$sum / [llength $insts]}]
}

set chain {}
set net [[$block findBTerm clk] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}

set free_running [tree_registers $net]

if {[llength $chain] > 1} {
  set first [get_property [get_pins [[lindex $chain 0] getName]/Y] arrival_max_rise]
  set last  [get_property [get_pins [[lindex $chain end] getName]/Y] arrival_max_rise]
  set step  [expr {($last - $first) / ([llength $chain] - 1)}]
  set excess [expr {[mean_arrival $free_running] - [mean_arrival [dict keys $clock_arrival]]}]
  set cut [expr {max(0, min([llength $chain] - 1, int(round($excess / $step))))}]
  puts [format "Free-running registers: %d, %.1f ps after the mean, delay chain of %d at %.1f ps, %d removed" \
    [llength $free_running] $excess [llength $chain] $step $cut]
  foreach inst [lrange $chain 0 [expr {$cut - 1}]] {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
}

# ----------------------------------------------------------------------------
# Port registers on trunk nets
# ----------------------------------------------------------------------------

# In run r14 the tree builder hung bit 0 of the repeat register on a trunk
# net of the free-running tree, 21.7 ps before the mean, and the window of
# the west and east port registers read 42.5 ps at SS. Every feed register
# on a net that also drives tree buffers is moved to the nearest leaf.
# The tree builder's dummy loads are buffers without a load, so a buffer
# counts only when its output drives something.
proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

set free_leaves {}
foreach buffer [tree_buffers $net] {
  set output [[$buffer findITerm Y] getNet]
  if {$output ne "NULL" && ![drives_buffers $output] && [drives_sinks $buffer]} {
    lappend free_leaves $buffer
  }
}

foreach inst $free_running {
  if {![string match feed/* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {![drives_buffers [$clock_pin getNet]]} continue
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e18
  foreach leaf $free_leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the free-running tree for [$inst getName]"
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  puts [format "Port register %s moved from trunk net %s to leaf %s, %.1f um away" \
    [$inst getName] [[$clock_pin getNet] getName] [$leaf_net getName] [ord::dbu_to_microns $best]]
  $clock_pin disconnect
  $clock_pin connect $leaf_net
}

# ----------------------------------------------------------------------------
# Clock port buffer
# ----------------------------------------------------------------------------

# The port is timed with a BUFx2 driver, which took 62 ps and a 150 ps
# slew to drive the tree's two roots across the die. One buffer at the pin
# takes that wire instead.
set port_net [[$block findBTerm clk] getNet]
set loads    [lmap iterm [$port_net getITerms] {set iterm}]
set master   [$db findMaster BUFx8_ASAP7_75t_SL]
set buffer   [odb::dbInst_create $block $master clkbuf_port]
set root     [odb::dbNet_create $block clk_port_buffered]
$root setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $root
set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
$buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
$buffer setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The window runs from 30 ps below the median to 12 ps above it: the
# late end is held closer, since it sets the insertion delay, which had
# no margin in run r07. Run r11 (four threads) took the late arrivals at
# SS from 253.9 to 307.0 ps to 256.4 to 302.2 ps in one round; a second
# round found nothing left to move.
source flow/scripts/clock_balance.tcl
clock_balance::run clk 30 12 4

# ----------------------------------------------------------------------------
# Lane table read captures
# ----------------------------------------------------------------------------

# The read captures of the lane tables launch the whitening products, the
# longest stage of the forward path, and they take their data from the
# register files with over 500 ps to spare at placement. In run r13 they
# sat behind three of the tree builder's delay buffers and launched 67 ps
# after the products' registers captured. Their clock gates are moved up
# by two of those buffers, so that they launch about 40 ps earlier and
# stay inside the spread of the other registers. Where the balance has
# already bypassed some of them, the gate moves up by those left (run r15
# at first stopped here with only one left).
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set capture_moves 2
foreach inst [$block getInsts] {
  if {![string match pattern_fetch/*capture_gate/icg [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set moved 0
  while {$moved < $capture_moves} {
    set driver [net_driver $net]
    if {$driver eq {} || ![string match *delaybuf_* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
    incr moved
  }
  $iterm disconnect
  $iterm connect $net
  puts "Capture gate [$inst getName] moved up $moved delay buffers to [$net getName]"
}

# Delay buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Timing with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree gives that arrival. The
# parasitics are estimated first, because the reference register is chosen
# as the SDC is read. Read on stale wire loads, the choice moved the feed
# ports' hold by 12 ps between sessions.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_tree_built 1
read_sdc $constraints/eepp_func.sdc
estimate_parasitics -placement

# Tree before repair, for comparison in the clock report
write_db $out/4_1_tree.odb

report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns -digits 1

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Repair of every failing endpoint did not finish ten moves in twelve
# minutes at this size, so setup repair is held to the worst endpoint and
# ten moves, followed by the resizer's Vt swap over all endpoints. Buffer
# removal, the slowest move, is left out.
repair_timing -setup -repair_tns 0 -max_iterations 10 -skip_buffer_removal -skip_last_gasp

# Flat timing of a block read hold 4 to 6 ps worse than the block alone,
# so hold is repaired to 8 ps.
repair_timing -hold -hold_margin 8 -max_buffer_percent 10

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns -digits 1
report_design_area

write_db $out/4_cts.odb
