read_db $::env(RDCH_FINAL_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set views $::env(RDCH_VIEWS)

proc microns {value} {
  format %.10g [expr {double($value) / $::units}]
}

# SIGNAL AND SUPPLY PORTS
set signal_ports {}
set supply_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend supply_boxes [$bterm getName] [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    dict set signal_ports [$bterm getName] [$bterm getIoType]
  }
}

# RESERVED M7 TRACKS
# The grid blocks every third M7 track from the first over the whole die. The abstract leaves each of those tracks
# free together with the layer's spacing on both sides, so that the SoC can route a minimum-width wire on it.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set m7_spacing [$m7 getSpacing]
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    dict set blockages [$box xMin] [list [$box yMin] [$box xMax] [$box yMax]]
  }
}
set slots {}
for {set index 0} {$index < [llength $m7_tracks]} {incr index 3} {
  set track [lindex $m7_tracks $index]
  set low [expr {$track - $m7_half_width}]
  set high [expr {$track + $m7_half_width}]
  if {![dict exists $blockages $low] || [dict get $blockages $low] ne [list [$die yMin] $high [$die yMax]]} {
    utl::error FLW 201 "Reserved M7 track $index at x [microns $track] has no blockage over the die"
  }
  lappend slots [list [expr {max($low - $m7_spacing, [$die xMin])}] [expr {min($high + $m7_spacing, [$die xMax])}]]
}
if {[dict size $blockages] != [llength $slots]} {
  utl::error FLW 202 "M7 has [dict size $blockages] blockages for [llength $slots] reserved tracks"
}

# M7 obstruction strips
set strips {}
set left [$die xMin]
foreach slot $slots {
  lassign $slot low high
  if {$low > $left} {
    lappend strips [list $left $low]
  }
  set left [expr {max($left, $high)}]
}
if {$left < [$die xMax]} {
  lappend strips [list $left [$die xMax]]
}

# LEF ABSTRACT
# The stock abstract obstructs each used layer over the whole die. M7 is cut into the strips, and M9 is left to the
# supply pins, which are the only M9 metal of the block and which the SoC's grid lands on.
write_abstract_lef -bloat_occupied_layers $views/rdch.lef.stock
set handle [open $views/rdch.lef.stock]
set stock [split [read $handle] \n]
close $handle
file delete $views/rdch.lef.stock

set die_rect "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set lines {}
set layer ""
set in_obstruction 0
foreach line $stock {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer eq "M9"} {
      continue
    }
    lappend lines $line
    if {$layer eq "M7"} {
      foreach strip $strips {
        lappend lines "     RECT  [microns [lindex $strip 0]] [microns [$die yMin]] [microns [lindex $strip 1]] [microns [$die yMax]] ;"
      }
    }
    continue
  } elseif {$in_obstruction && $layer in {M7 M9} && [regexp {^\s*RECT\s+([-0-9. ]+);} $line -> rect]} {
    set rect [lmap value $rect {microns [expr {round($value * $units)}]}]
    if {$rect ne $die_rect} {
      utl::error FLW 203 "The stock abstract's $layer obstruction is $rect, not the die"
    }
    continue
  }
  lappend lines $line
}
set handle [open $views/rdch.lef w]
puts -nonewline $handle [join $lines \n]
close $handle

# NETLIST
# Taps, fill and decap cells have no function, so the netlist leaves them out, together with the supply ports
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/rdch.v

# CHECK THE ABSTRACT
# Pins and obstructions of the file
set handle [open $views/rdch.lef]
set pins {}
set obstructions {}
set pin ""
set layer ""
set in_obstruction 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set pins $pin {direction {} use {} rects {}}
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+([-0-9. ]+);} $line -> rect]} {
    set rect [lmap value $rect {expr {round($value * $units)}}]
    if {$pin ne ""} {
      dict with pins $pin {
        lappend rects [list $layer {*}$rect]
      }
    } elseif {$in_obstruction} {
      dict lappend obstructions $layer $rect
    }
  }
}
close $handle

set errors {}
set lef_directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
dict for {name io_type} $signal_ports {
  if {![dict exists $pins $name]} {
    lappend errors "port $name has no pin"
  } elseif {[dict get $pins $name direction] ne [dict get $lef_directions $io_type]} {
    lappend errors "pin $name is [dict get $pins $name direction], the port $io_type"
  } elseif {![llength [dict get $pins $name rects]]} {
    lappend errors "pin $name has no shape"
  }
}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name] || [dict get $pins $name use] ne $use} {
    lappend errors "no $use pin $name"
  } elseif {[lsort [dict get $pins $name rects]] ne [lsort [dict get $supply_boxes $name]]} {
    lappend errors "pin $name differs from the grid's [llength [dict get $supply_boxes $name]] pin shapes"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $signal_ports $name] && $name ni {VDD VSS}} {
    lappend errors "pin $name is no port of the block"
  }
}

# M7 free exactly at the slots
set free {}
set left [$die xMin]
foreach rect [lsort -integer -index 0 [dict get $obstructions M7]] {
  lassign $rect x_min y_min x_max y_max
  if {$y_min != [$die yMin] || $y_max != [$die yMax]} {
    lappend errors "M7 obstruction at x [microns $x_min] does not span the die"
  }
  if {$x_min > $left} {
    lappend free [list $left $x_min]
  }
  set left [expr {max($left, $x_max)}]
}
if {$left < [$die xMax]} {
  lappend free [list $left [$die xMax]]
}
if {$free ne $slots} {
  lappend errors "M7 is free in [llength $free] places, the reserved tracks need [llength $slots] slots"
}
foreach layer {M1 M2 M3 M4 M5 M6 M8} {
  if {![dict exists $obstructions $layer] || [dict get $obstructions $layer] ne [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]} {
    lappend errors "$layer is not obstructed over the die"
  }
}
if {[dict exists $obstructions M9]} {
  lappend errors "M9 is obstructed"
}

# Read back as a macro
read_lef -library $views/rdch.lef
set master [[ord::get_db] findMaster rdch]
if {$master eq "NULL"} {
  lappend errors "rdch.lef reads back without a macro rdch"
} else {
  set m7_strips [llength [lmap box [$master getObstructions] {expr {[$box getTechLayer] eq $m7 ? 1 : [continue]}}]]
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]] || $m7_strips != [llength $strips]} {
    lappend errors "rdch.lef reads back with [llength [$master getMTerms]] pins and $m7_strips M7 obstructions"
  }
}

# No M7 metal of the block in a slot, and no M9 metal outside the supply pins
proc slot_of {x_min x_max} {
  foreach slot $::slots {
    if {$x_min < [lindex $slot 1] && $x_max > [lindex $slot 0]} {
      return $slot
    }
  }
  return ""
}
proc in_supply_pin {x_min y_min x_max y_max} {
  dict for {name boxes} $::supply_boxes {
    foreach pin $boxes {
      lassign $pin layer pin_x_min pin_y_min pin_x_max pin_y_max
      if {$layer eq "M9" && $x_min >= $pin_x_min && $y_min >= $pin_y_min && $x_max <= $pin_x_max && $y_max <= $pin_y_max} {
        return 1
      }
    }
  }
  return 0
}
set m9 [$tech findLayer M9]
set m7_shapes 0
proc check_metal {net layer x_min y_min x_max y_max} {
  if {$layer eq $::m7} {
    incr ::m7_shapes
    if {[slot_of $x_min $x_max] ne ""} {
      lappend ::errors "[$net getName] has M7 metal at x [microns $x_min] in the slot of a reserved track"
    }
  } elseif {$layer eq $::m9 && ![in_supply_pin $x_min $y_min $x_max $y_max]} {
    lappend ::errors "[$net getName] has M9 metal at [microns $x_min] [microns $y_min] outside the supply pins"
  }
}

# A via's shapes are kept relative to its origin. Only vias onto M7 or M9 are looked into.
proc check_via {net via x y} {
  if {[$via getTopLayer] ni [list $::m7 $::m9] && [$via getBottomLayer] ni [list $::m7 $::m9]} {
    return
  }
  foreach part [$via getBoxes] {
    check_metal $net [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
      [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
  }
}

# Grid shapes
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        check_metal $net [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      } elseif {[set via [$box getTechVia]] ne "NULL"} {
        check_via $net $via {*}[$box getViaXY]
      } else {
        check_via $net [$box getBlockVia] {*}[$box getViaXY]
      }
    }
  }
}

# Routed wires, decoded path by path. A segment spans its points widened by half its width or by its end
# extension, and a via sits on the last point. The router's patches lie along their wires and are not read, because
# the decoder gives their corners only through arguments that Tcl cannot pass.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set half_width [expr {[$layer getWidth] / 2}]
        set previous {}
      } $odb::dbWireDecoder_RULE {
        set half_width [expr {max($half_width, [[$decoder getRule] getWidth] / 2)}]
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set reach $half_width
        } else {
          lassign [$decoder getPoint_ext] x y extension
          set reach [expr {max($half_width, $extension)}]
        }
        if {$previous ne ""} {
          lassign $previous x_from y_from
          check_metal $net $layer [expr {min($x, $x_from) - $reach}] [expr {min($y, $y_from) - $reach}] \
            [expr {max($x, $x_from) + $reach}] [expr {max($y, $y_from) + $reach}]
        }
        set previous [list $x $y]
      } $odb::dbWireDecoder_TECH_VIA {
        check_via $net [$decoder getTechVia] {*}$previous
      } $odb::dbWireDecoder_VIA {
        check_via $net [$decoder getVia] {*}$previous
      }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && [slot_of [$box xMin] [$box xMax]] ne ""} {
        lappend errors "pin [$bterm getName] lies in the slot of a reserved track"
      }
    }
  }
}

# CHECK THE NETLIST
set handle [open $views/rdch.v]
set netlist [read $handle]
close $handle
if {![regexp {module rdch\s*\(([^)]*)\)} $netlist -> header]} {
  lappend errors "rdch.v has no module rdch"
} else {
  set netlist_ports [lsort [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header]]
  set port_names [lsort -unique [lmap name [dict keys $signal_ports] {regsub {\[.*} $name ""}]]
  if {$netlist_ports ne $port_names} {
    lappend errors "rdch.v has the ports {$netlist_ports}, the block {$port_names}"
  }
}
set expected 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $physical} {
    incr expected
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
}
set cells [regexp -all -line {^ [A-Za-z_][A-Za-z0-9_]* \S+\s+\(} $netlist]
set netlist_scan_flops [regexp -all -line {^ SDF[A-Za-z0-9_]* \S+\s+\(} $netlist]
if {$cells != $expected} {
  lappend errors "rdch.v has $cells cells, the database $expected without taps and fill"
}
if {$netlist_scan_flops != $scan_flops || !$scan_flops} {
  lappend errors "rdch.v has $netlist_scan_flops scan flops, the database $scan_flops"
}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
    lappend errors "[$bterm getName] drives nothing, so the chains are not stitched"
  }
}

foreach error [lrange $errors 0 19] {
  puts "Error: $error"
}
if {[llength $errors] > 20} {
  puts "Error: and [expr {[llength $errors] - 20}] more"
}
if {[llength $errors]} {
  file rename -force $views/rdch.lef $views/rdch.lef.bad
  file rename -force $views/rdch.v $views/rdch.v.bad
  utl::error FLW 204 "[llength $errors] faults in the abstract or the netlist"
}
puts "rdch.lef: [dict size $signal_ports] signal pins, VDD and VSS on M9, [llength $slots] reserved M7 tracks free,\
  $m7_shapes M7 shapes of the block outside them"
puts "rdch.v: $cells cells, $scan_flops scan flops, [llength $physical] tap, fill and decap masters left out"
