set input_stage 2_1_floorplan
source flow/open_stage.tcl

set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set halo [expr {round($::env(RDCH_MACRO_HALO) * $units)}]
set channel [expr {round($::env(RDCH_PIN_CHANNEL) * $units)}]

# Macros are found by master and by the unit that owns them, at any depth, in bank order
proc find_banks {block master_name unit count} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$unit.*" [$inst getName]]} {
      lappend banks [list [$inst getName] $inst]
    }
  }
  if {[llength $banks] != $count} {
    utl::error FLW 101 "Expected $count instances of $master_name under $unit, found [llength $banks]"
  }
  return [lmap bank [lsort -dictionary -index 0 $banks] {lindex $bank 1}]
}

# Each macro is placed with its lower left at (x, y), then moved inward (x_sign and y_sign point into the core)
# until its left edge is on the site grid and its pins are on M4 tracks. Tapcell cuts the rows under it and its halo.
proc place_bank {inst x y orientation x_sign y_sign} {
  set block [$inst getBlock]
  $inst setOrient $orientation
  $inst setLocation $x $y
  set site_width [[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite] getWidth]
  set step_x [expr {($x - [[$block getCoreArea] xMin]) % $site_width}]
  if {$step_x != 0} {
    set x [expr {$x_sign > 0 ? $x + $site_width - $step_x : $x - $step_x}]
  }
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridY] track_origin next_track
  set pin_box [[$inst findITerm clk] getBBox]
  set step_y [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % ($next_track - $track_origin)}]
  if {$step_y != 0} {
    set y [expr {$y_sign > 0 ? $y + $next_track - $track_origin - $step_y : $y - $step_y}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# SAMPLE BUFFERS
# Reader 0 (banks 0 and 1) fills the north-west corner and reader 1 (banks 2 and 3) the south-west corner. MY and
# R180 both turn the pins to the east, so the south pair is the north pair mirrored about the middle of the core.
set sample_banks [find_banks $block fakeram7_256x32 u_sbuf 4]
set sample_width [[[lindex $sample_banks 0] getMaster] getWidth]
set sample_height [[[lindex $sample_banks 0] getMaster] getHeight]
set second_column [expr {$core_left + $sample_width + $channel}]
place_bank [lindex $sample_banks 0] $core_left [expr {$core_top - $sample_height}] MY 1 -1
place_bank [lindex $sample_banks 1] $second_column [expr {$core_top - $sample_height}] MY 1 -1
place_bank [lindex $sample_banks 2] $core_left $core_bottom R180 1 1
place_bank [lindex $sample_banks 3] $second_column $core_bottom R180 1 1

# TRACEBACK BANKS
# A column on the east edge with the pins to the west, bank 0 at the bottom, bank 2 at the top
set traceback_banks [find_banks $block fakeram7_128x64 u_sova 3]
set traceback_width [[[lindex $traceback_banks 0] getMaster] getWidth]
set traceback_height [[[lindex $traceback_banks 0] getMaster] getHeight]
set column [expr {$core_right - $traceback_width}]
place_bank [lindex $traceback_banks 0] $column $core_bottom R0 -1 1
place_bank [lindex $traceback_banks 1] $column [expr {($core_bottom + $core_top - $traceback_height) / 2}] R0 -1 1
place_bank [lindex $traceback_banks 2] $column [expr {$core_top - $traceback_height}] R0 -1 -1

# LEGALITY
# Every macro inside the core, on the manufacturing grid, and apart from every other by at least two halos
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [concat $sample_banks $traceback_banks]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $core_left || [$box yMin] < $core_bottom || [$box xMax] > $core_right || [$box yMax] > $core_top} {
    utl::error FLW 102 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::error FLW 103 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {max($gap_x, $gap_y) < 2 * $halo} {
      utl::error FLW 104 "[$inst getName] and [$other getName] are closer than two halos"
    }
  }
  puts [format "%-40s %-16s %-5s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

write_db $::env(RDCH_BUILD)/results/2_2_macro_place.odb
