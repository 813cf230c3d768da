# ============================================================================
# floorplan.tcl : outline, macro and pin placement
# ============================================================================

source flow/scripts/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef

read_verilog $out/1_synth.v
link_design eepp

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# ============================================================================
# Outline
# ============================================================================

# Cell and macro area, for the utilization reported below
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is 1.5 times as wide as it is tall with a margin of four rows,
# its height a whole number of rows plus the margins and its width a
# multiple of 1.728 um, which holds whole sites and M1, M3, M5 and M7
# tracks. The released macro holds its outline at fixed figures. A
# derivative with an area goal takes the most rows whose outline meets it.
set site_width 0.054
set row_height 0.270
set width_grid 1.728
set margin     1.080

if {[info exists die_area_goal]} {
  set rows [expr {int((sqrt($die_area_goal / 1.5) - 2 * $margin) / $row_height) + 2}]
  while {$rows > 0} {
    set die_height [format %.3f [expr {$rows * $row_height + 2 * $margin}]]
    set die_width  [format %.3f [expr {$width_grid * round(1.5 * $die_height / $width_grid)}]]
    if {$die_width * $die_height <= $die_area_goal} break
    incr rows -1
  }
}

set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ============================================================================
# Macros
# ============================================================================

# Macro pins are 24 nm M4 squares on the west edge of the LEF view, one on
# every other M4 track. MY turns that edge east, so that horizontal M4
# tracks run straight into every pin from a channel beside it. Each macro
# starts on the site grid, flush with the core top, and drops by less than
# one M4 pitch so that its pins sit on M4 tracks.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch

proc place_macro_at {inst x_left y_top} {
  global margin site_width m4_origin m4_pitch
  set site [dbu $site_width]
  set x [expr {[dbu $margin] + $site * int(ceil(([dbu $x_left] - [dbu $margin]) / double($site)))}]
  set y [expr {[dbu $y_top] - [[$inst getMaster] getHeight]}]
  $inst setOrient MY
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} break
  }
  set pin [$iterm getBBox]
  set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch}]
  $inst setLocation $x [expr {$y - $offset}]
  $inst setPlacementStatus FIRM
  return [um [[$inst getBBox] xMax]]
}

set lane_tables  {}
set delay_buffer ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { lappend lane_tables [list [$inst getName] $inst] }
    fakeregfile_64x64 { set delay_buffer $inst }
  }
}
set lane_tables [lmap entry [lsort -dictionary -index 0 $lane_tables] {lindex $entry 1}]

# Lane tables in a row along the north edge from the west edge, and the
# delay buffer east of them, beside the correction logic. A pin channel
# of 5.4 um follows the east edge of every macro, which gives the 152 pins
# of a lane table about 260 vertical M3 and M5 tracks.
set core_top      [expr {$die_height - $margin}]
set channel_width 5.4
set x             $margin
foreach inst $lane_tables {
  set x [expr {[place_macro_at $inst $x $core_top] + $channel_width}]
}
set delay_east [place_macro_at $delay_buffer $x $core_top]

foreach inst [concat $lane_tables $delay_buffer] {
  set box [$inst getBBox]
  puts [format "%-40s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# No rows under the macros or in their pin channels. Every west edge faces
# the core edge or the channel of the macro before it, so a halo of one
# channel width in x cuts exactly the channels.
cut_rows -halo_width_x $channel_width -halo_width_y 1.08

# ============================================================================
# Pins
# ============================================================================

set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
set m4_origin [um $m4_origin]
set m4_pitch  [um $m4_pitch]
set m5_origin [um $m5_origin]
set m5_pitch  [um $m5_pitch]

# Place pins along one edge from a start coordinate on the track grid, with
# a pitch in tracks. A pin is 0.084 um long, the M4 and M5 minimum area.
proc place_edge_pins {names edge layer start tracks} {
  global die_width die_height m4_pitch m5_pitch
  set pitch [expr {$tracks * ($layer eq "M4" ? $m4_pitch : $m5_pitch)}]
  set size  [expr {$layer eq "M4" ? {0.084 0.024} : {0.024 0.084}}]
  set inset 0.042
  set step  0
  foreach name $names {
    set along [expr {$start + $step * $pitch}]
    switch $edge {
      west  { set location [list $inset $along] }
      east  { set location [list [expr {$die_width - $inset}] $along] }
      south { set location [list $along $inset] }
      north { set location [list $along [expr {$die_height - $inset}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr step
  }
}

proc bus {name high} {
  set bits {}
  for {set bit 0} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Feed on M4, bit 0 lowest, centred on the die height. The two edges use
# identical offsets, so feed_out of one copy meets feed_in of the next.
set feed_tracks 10
set feed_start  [expr {$m4_origin + $m4_pitch * round(($die_height / 2 - $m4_origin) / $m4_pitch - 20 * $feed_tracks)}]
place_edge_pins [bus feed_in 40]  west M4 $feed_start $feed_tracks
place_edge_pins [bus feed_out 40] east M4 $feed_start $feed_tracks

# Corrected output on the north edge, just east of the delay buffer's
# pin channel
set corr_start [expr {$m5_origin + $m5_pitch * ceil(($delay_east + $channel_width + 1.0 - $m5_origin) / $m5_pitch)}]
place_edge_pins [concat corr_valid [bus corr_bits 3] corr_sos corr_eos] north M5 $corr_start 4

# Clocks, resets and APB in one group at the south centre
set south_group [concat scan_en rst_n clk apb_clk apb_rst_n apb_psel apb_penable apb_pwrite \
  [bus apb_paddr 11] [bus apb_pwdata 31] [bus apb_prdata 31] apb_pready apb_pslverr]
set south_tracks 4
set south_span   [expr {[llength $south_group] * $south_tracks * $m5_pitch}]
set south_start  [expr {$m5_origin + $m5_pitch * round(($die_width / 2 - $south_span / 2 - $m5_origin) / $m5_pitch)}]
set south_end    [expr {$south_start + $south_span}]
place_edge_pins $south_group south M5 $south_start $south_tracks

# The core scan chain pins are spread along the south edge, each pair below
# the middle of one eighth of the die. A pair that falls on the central group
# moves just outside it. The APB chain pins follow the group.
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {($chain + 0.5) * $die_width / 8}]
  if {$x > $south_start - 2 && $x < $die_width / 2} {
    set x [expr {$south_start - 2}]
  } elseif {$x >= $die_width / 2 && $x < $south_end + 2} {
    set x [expr {$south_end + 2}]
  }
  set x [expr {$m5_origin + $m5_pitch * round(($x - $m5_origin) / $m5_pitch)}]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 $x $south_tracks
}
place_edge_pins [list {scan_in[8]} {scan_out[8]}] south M5 [expr {$south_end + 4 * $m5_pitch}] $south_tracks

write_db $out/2_floorplan.odb
