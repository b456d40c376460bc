set input_stage 2_2_macro_place
source flow/open_stage.tcl

set units [$block getDbUnitsPerMicron]
set halo $::env(RDCH_MACRO_HALO)
set die [$block getDieArea]

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_name $port}]
}

proc macro_span {master_name} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      lappend spans [list [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
  return [lsort -real -index 0 $spans]
}

# WEST
# The front-end pins take the middle band between the two sample-buffer pairs
set sample_spans [macro_span fakeram7_256x32]
set band_bottom [expr {[lindex $sample_spans 0 1] + $halo}]
set band_top [expr {[lindex $sample_spans end 0] - $halo}]
set_io_pin_constraint -pin_names [port_names afe_*] -region left:$band_bottom-$band_top

# EAST
# The decision pins sit beside the two gaps between the traceback banks
set traceback_spans [macro_span fakeram7_128x64]
set_io_pin_constraint -pin_names [port_names dec_*] \
  -region right:[expr {[lindex $traceback_spans 0 1] + $halo}]-[expr {[lindex $traceback_spans 2 0] - $halo}]
set middle_bank [lindex $traceback_spans 1]
set excluded [list right:[expr {[lindex $middle_bank 0] - $halo}]-[expr {[lindex $middle_bank 1] + $halo}]]

# No pin on the north and south edges above or below a macro, where its port buffer would land on the macro
set west_end 0
set east_start [$die xMax]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 {set west_end [expr {max($west_end, [[$inst getBBox] xMax])}]}
    fakeram7_128x64 {set east_start [expr {min($east_start, [[$inst getBBox] xMin])}]}
  }
}
foreach edge {top bottom} {
  lappend excluded $edge:0-[expr {double($west_end) / $units + $halo}]
  lappend excluded $edge:[expr {double($east_start) / $units - $halo}]-[expr {double([$die xMax]) / $units}]
}
set exclude_args {}
foreach region $excluded {
  lappend exclude_args -exclude $region
}

# NORTH
# Clocks and resets are fixed at the centre on M5 tracks, clk in the middle. The register bus and formatter gates
# take the rest of the edge.
set m5_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
set centre_track [lsearch -integer -sorted -bisect $m5_tracks [expr {[$die xMax] / 2}]]
set die_top [expr {double([$die yMax]) / $units}]
foreach {port offset} {presetn -20 pclk -10 clk 0 rst_n 10} {
  set x [expr {double([lindex $m5_tracks [expr {$centre_track + $offset}]]) / $units}]
  place_pin -pin_name $port -layer M5 -location [list $x [expr {$die_top - 0.1}]] -pin_size {0.024 0.2}
}
set_io_pin_constraint -pin_names [concat [port_names apb_*] [port_names fmt_*]] -region top:*

# SOUTH
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:*

# Pins stand at least 0.4 um apart, so that a bus does not crowd the routing at its edge
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.4 {*}$exclude_args

write_db $::env(RDCH_BUILD)/results/2_3_pins.odb
