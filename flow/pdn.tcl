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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.5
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

# Every supply pin on its net, and the grid joined to the macros and taps
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RDCH_BUILD)/results/2_5_pdn.odb
