# LIBRARIES AND DATABASE
# Each corner is written in a session of its own, because with both loaded the fast model gets the slow corner's
# clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(RDCH_VIEW_CORNER)
set views $::env(RDCH_VIEWS)
set names {slow {RDCH_LIBS ss} fast {RDCH_FAST_LIBS ff}}
lassign [dict get $names $corner] libraries tag
foreach liberty $::env($libraries) {
  read_liberty $liberty
}
read_db $::env(RDCH_FINAL_DB)
read_spef $views/rdch_$corner.spef

# CONSTRAINTS
# The functional SDC with scan_en left free, so that the model has the arcs of scan_en and of the shift paths as
# well. The driving cell is left out, because write_timing_model would add its delay to every arc.
set ::clock_tree_built 1
set ::rdch_ideal_drive 1
utl::teeStringBegin
read_sdc constraints/rdch_func.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*(not found|no valid objects)[^\n]*} $sdc_log unmatched]} {
  utl::error FLW 221 "The SDC names an object that does not exist: $unmatched"
}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The SDC must have left out the driving cell
write_sdc -no_timestamp $views/rdch_$tag.lib.sdc
set handle [open $views/rdch_$tag.lib.sdc]
set applied [read $handle]
close $handle
file delete $views/rdch_$tag.lib.sdc
if {[string match *set_driving_cell* $applied]} {
  utl::error FLW 222 "The SDC sets a driving cell though ::rdch_ideal_drive is set"
}

# write_timing_model adds the source latency to the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rdch_$tag -cell_name rdch $views/rdch_$tag.lib
set path $views/rdch_$tag.lib

# SUPPLY PINS
# The model gives the supply ports as signal inputs. They become pg_pins under the corner's voltage map, as in the
# kit's cell libraries, and the cell's area gets the semicolon that the writer leaves out.
set handle [open $path]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 223 "rdch_$tag.lib has no nominal voltage"
}
set voltage_map ""
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set type primary_power
      append voltage_map "  voltage_map ($name, $voltage);\n"
    }
    GROUND {
      set type primary_ground
      append voltage_map "  voltage_map ($name, 0);\n"
    }
    default {
      continue
    }
  }
  set signal_pin "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set supply_pin "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
  if {[string first $signal_pin $text] < 0} {
    lappend errors "no plain input pin $name to turn into a pg_pin"
  }
  set text [string map [list $signal_pin $supply_pin] $text]
}
regsub {(\n  nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_map" text
regsub {(\n    area : [0-9.]+) *\n} $text "\\1;\n" text
set handle [open $path w]
puts -nonewline $handle $text
close $handle

# CHECKS
# Every port is a pin with its direction. An input other than a clock has a setup arc, an output a clock-to-output
# arc, and a clock its tree's latency.
set errors {}
set pins {}
set pin ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set pins $pin {direction {} arcs {}}
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pg_pin\("([^"]+)"\)} $line -> name]} {
    dict set pins $name {direction supply arcs {}}
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> arc]} {
    dict with pins $pin {
      lappend arcs $arc
    }
  }
}
set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set directions {INPUT input OUTPUT output INOUT inout}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    lappend errors "port $name has no pin"
    continue
  }
  set arcs [dict get $pins $name arcs]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[dict get $pins $name direction] ne "supply"} {
      lappend errors "$name is no pg_pin"
    }
  } elseif {[dict get $pins $name direction] ne [dict get $directions [$bterm getIoType]]} {
    lappend errors "pin $name is [dict get $pins $name direction], the port [$bterm getIoType]"
  } elseif {$name in $clocks} {
    if {"max_clock_tree_path" ni $arcs || "min_clock_tree_path" ni $arcs} {
      lappend errors "clock $name has no tree latency"
    }
  } elseif {[$bterm getIoType] eq "INPUT"} {
    if {![llength [lsearch -all -regexp $arcs {^setup_}]]} {
      lappend errors "input $name has no setup arc"
    }
  } elseif {![llength [lsearch -all -regexp $arcs {_edge$}]]} {
    lappend errors "output $name has no clock-to-output arc"
  }
}
if {[dict size $pins] != [llength [$block getBTerms]]} {
  lappend errors "the cell has [dict size $pins] pins, the block [llength [$block getBTerms]] ports"
}

# The fast model is written after the slow one, and each output must switch sooner in it. The first rise delay of
# each output's first arc is compared.
proc rise_delays {text} {
  set delays {}
  set pin ""
  set in_delay 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set in_delay 0
    } elseif {[regexp {^\s*cell_rise\(} $line]} {
      set in_delay 1
    } elseif {$in_delay && [regexp {^\s*values\("\s*([-0-9.]+)} $line -> delay]} {
      if {![dict exists $delays $pin]} {
        dict set delays $pin $delay
      }
      set in_delay 0
    }
  }
  return $delays
}
if {$corner eq "fast"} {
  set handle [open $views/rdch_ss.lib]
  set slow_delays [rise_delays [read $handle]]
  close $handle
  dict for {name delay} [rise_delays $text] {
    if {[dict get $pins $name direction] ne "output"} {
      continue
    }
    if {![dict exists $slow_delays $name]} {
      lappend errors "rdch_ss.lib has no delay for $name"
    } elseif {$delay >= [dict get $slow_delays $name]} {
      lappend errors "$name switches after $delay ps here and [dict get $slow_delays $name] ps in rdch_ss.lib"
    }
  }
}

# The file reads back. The session holds a library of the model's name already, so the copy is read under another.
set copy $views/rdch_${tag}_read.lib
set handle [open $copy w]
puts -nonewline $handle [string map [list "library (rdch_$tag)" "library (rdch_${tag}_read)"] $text]
close $handle
if {[catch {read_liberty $copy} message]} {
  lappend errors "read_liberty: $message"
} else {
  # A bus counts once for itself and once for each bit, and the pg_pins not at all
  set read_back [llength [get_lib_pins -quiet rdch_${tag}_read/rdch/*]]
  set expected [expr {[dict size $pins] - [regexp -all {\n\s*pg_pin\(} $text] + [regexp -all {\n\s*bus\(} $text]}]
  if {$read_back != $expected} {
    lappend errors "read back, the cell has $read_back pins and buses, the file $expected"
  }
}
file delete $copy

foreach error [lrange $errors 0 19] {
  puts "Error: $error"
}
if {[llength $errors] > 20} {
  puts "Error: and [expr {[llength $errors] - 20}] more"
}
if {[llength $errors]} {
  file rename -force $path $path.bad
  utl::error FLW 224 "[llength $errors] faults in rdch_$tag.lib"
}
puts "rdch_$tag.lib: [dict size $pins] pins with their arcs"
