set input_stage 2_4_tapcell
source flow/open_stage.tcl

set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RESERVED M7 TRACKS
# The SoC routes across the block on one M7 track in three, counted from the die edge. The M7 straps below take the
# two free tracks between them, VSS on the first and VDD on the second. pdngen's offset places a strap's centre, which
# must sit on its track, so that the strap keeps the layer's spacing to a wire on the reserved track beside it.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set first_free [lsearch -integer -sorted -bisect $m7_tracks [expr {[$core xMin] + $m7_half_width}]]
while {$first_free < 0 || $first_free % 3 != 1 || [lindex $m7_tracks $first_free] - $m7_half_width < [$core xMin]} {
  incr first_free
}
set m7_offset [expr {double([lindex $m7_tracks $first_free] - [$core xMin]) / $units}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.376 -offset $m7_offset
# M8 and M9 carry nothing but the grid. M8 at the pitch of M6 keeps each 32 nm M7 strap's run to an M8 strap under
# 2.7 um, and the M9 pairs span the core from edge to edge (the first and last pairs about 5 um from its sides).
# With 21.6 um pitches for both, the last pairs ended 16 um short of the north edge and 17 um short of the east edge,
# and run signoff-4 read 4.3% (VDD) and 5.7% (VSS) of drop at the SRAMs of the east column.
# The M8 pairs stop at the last one that fits whole under the core's north edge. Left to itself, pdngen adds the VSS
# strap of one more pair alone there, and trims the VSS straps of M7 to that strap's top edge, 4 nm past their last V7
# cut where the rules want 11 nm of M7.
set m8_width 1.6
set m8_spacing 1.1
set m8_offset 0.5
set core_height [expr {double([$core dy]) / $units}]
set m8_pairs [expr {int(($core_height - $m8_offset - $m8_width / 2 - $m8_spacing - $m8_width) / 5.4) + 1}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch 5.4 -offset $m8_offset \
  -number_of_straps $m8_pairs
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays put V6 cuts 34 nm apart where the rules want 45, and V8 cuts too close for the stream-out check
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAM supply pins are M4 bars across the whole macro. Each SRAM draws 3 to 4 mW from a small area, so the grid
# over it takes M5 and M6 straps denser than the core grid (M5 at 2.16 um, M6 at 2.7 um), inside the macro's
# outline, where no cell sits.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2 2 2 2} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Blockages on every third M7 track over the whole die, which the block's abstract leaves free as well
set reserved 0
for {set index 0} {$index < [llength $m7_tracks]} {incr index 3} {
  set track [lindex $m7_tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$track - $m7_half_width}] [$die yMin] \
    [expr {$track + $m7_half_width}] [$die yMax]
  incr reserved
}
puts "Reserved M7 tracks: $reserved of [llength $m7_tracks]"

# CHECKS
# No supply shape on a reserved M7 track
set m7_origin [lindex $m7_tracks 0]
set m7_pitch [expr {[lindex $m7_tracks 1] - $m7_origin}]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set first [expr {int(ceil(double([$box xMin] - $m7_half_width - $m7_origin) / $m7_pitch))}]
      set last [expr {int(floor(double([$box xMax] + $m7_half_width - $m7_origin) / $m7_pitch))}]
      for {set index $first} {$index <= $last} {incr index} {
        if {$index % 3 == 0} {
          utl::error FLW 111 "$net_name strap at x [expr {double([$box xMin]) / $units}] covers reserved M7 track $index"
        }
      }
    }
  }
}

# V7 enclosure at the M7 strap ends
# pdngen's M7-M8 arrays carry no M7 of their own beyond the cuts, so a strap that pdngen trims to an M8 strap's edge
# leaves its end cut 4 nm from its end. The rules want 11 nm of M7 at both ends along the strap (V7.M7.EN.1), so
# every array is measured against its strap here, before routing builds on the grid.
set v7 [$tech findLayer V7]
set enclosure [expr {round(0.011 * $units)}]
set short 0
foreach net_name {VDD VSS} {
  set straps {}
  set arrays {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m7} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[$via getBottomLayer] eq $m7} {
        lappend arrays [list $box $via]
      }
    }
  }
  foreach array $arrays {
    lassign $array box via
    lassign [$box getViaXY] x y
    set cuts {}
    foreach cut [$via getBoxes] {
      if {[$cut getTechLayer] eq $v7} {
        lappend cuts [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] \
          [expr {$y + [$cut yMax]}]]
      }
    }
    if {[llength $cuts] == 0} {
      utl::error FLW 114 "$net_name M7-M8 array at ([expr {double($x) / $units}], [expr {double($y) / $units}])\
        has no V7 cut"
    }
    set low [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
    set high [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
    set left [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
    set right [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
    set margin -1
    foreach strap $straps {
      lassign $strap x_min y_min x_max y_max
      if {$left >= $x_min && $right <= $x_max && $low >= $y_min && $high <= $y_max} {
        set margin [expr {min($low - $y_min, $y_max - $high)}]
        break
      }
    }
    if {$margin < $enclosure} {
      if {$short < 5} {
        puts "$net_name M7-M8 array at ([expr {double($x) / $units}], [expr {double($y) / $units}]):\
          [expr {$margin < 0 ? "on no M7 strap" : "[expr {1000 * $margin / $units}] nm of M7 beyond its end cut"}]"
      }
      incr short
    }
  }
}
if {$short > 0} {
  utl::error FLW 115 "$short M7-M8 arrays have an end cut less than 11 nm from the end of their M7 strap"
}

# Every supply pin on its net, and the grid joined to the macros and taps
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RDCH_BUILD)/results/2_5_pdn.odb
