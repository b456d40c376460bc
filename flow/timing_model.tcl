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

# The load on each output, at which its clock-to-output arcs are set below
set loads {}
foreach {-> load name} [regexp -all -inline {set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]} $applied] {
  dict set loads $name $load
}

# write_timing_model adds the source latency to the model
set_clock_latency -source 0 [all_clocks]

# PORT TIMING WITH AND WITHOUT THE DERATES
# write_timing_model applies no set_timing_derate (its output is the same at derates of 1.0, 1.05 and 1.2, run
# signoff-8), and it writes one clock-to-output arc per output, from the latest path. Each port is therefore timed
# here with the SDC's OCV derates and, for the inputs, again with all derates at 1.0, for each edge of its data.
# For an input the figure is the margin of its worst path inside the block: the setup slack plus the arrival at the
# port, or the hold slack less it, so that the port budget, which follows a register's clock arrival and so the
# derates too, drops out. For an output it is the latest and the earliest arrival at the port of a path launched by a
# register or SRAM of the block, not from an input. A figure is "untimed" where no path exists.
proc port_timing {clocks directions} {
  set figures {}
  set inputs [lmap port [all_inputs] {get_full_name $port}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni $directions || $name in $clocks} {
      continue
    }
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set worst untimed
        if {$direction eq "input"} {
          set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 \
            -endpoint_path_count 1]
          foreach path $paths {
            set at_port [get_property [lindex [get_property $path points] 0] arrival]
            set margin [expr {[get_property $path slack] + ($check eq "setup" ? $at_port : -$at_port)}]
            if {$worst eq "untimed" || $margin < $worst} {
              set worst $margin
              # A path under set_max_delay -ignore_clock_latency (the resets) gets no credit for the tree, so its
              # arc is the delay inside the block and the setup time alone
              if {$check eq "setup" && [$path is_path_delay]} {
                dict set figures $name $edge bounded \
                  [expr {([$path data_arrival_time] + [$path margin]) * 1e12 - $at_port}]
              } elseif {$check eq "setup" && [dict exists $figures $name $edge bounded]} {
                dict unset figures $name $edge bounded
              }
            }
          }
        } else {
          set paths [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 10 \
            -endpoint_path_count 10]
          foreach path $paths {
            if {[get_full_name [get_property $path startpoint]] in $inputs} {
              continue
            }
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            if {$worst eq "untimed" || ($delay eq "max" ? $arrival > $worst : $arrival < $worst)} {
              set worst $arrival
            }
          }
        }
        dict set figures $name $edge $check $worst
      }
    }
  }
  return $figures
}

# The delay inside the block from an input to an output that a combinational arc of the model joins (scan_en to the
# gated chain ends), the latest and the earliest for each edge of the output
proc through_timing {pairs} {
  set figures {}
  foreach {output input} $pairs {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set worst untimed
        foreach path [find_timing_paths -from [get_ports $input] -${edge}_to [get_ports $output] -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1] {
          set points [get_property $path points]
          set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          if {$worst eq "untimed" || ($delay eq "max" ? $inside > $worst : $inside < $worst)} {
            set worst $inside
          }
        }
        dict set figures $output $input $edge $delay $worst
      }
    }
  }
  return $figures
}

write_timing_model -library_name rdch_$tag -cell_name rdch $views/rdch_$tag.lib
set path $views/rdch_$tag.lib
set handle [open $path]
set text [read $handle]
close $handle
set pairs {}
set pin ""
set related ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*combinational\s*;} $line]} {
    lappend pairs $pin $related
  }
}

set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set derated [port_timing $clocks {input output}]
set through [through_timing $pairs]
unset_timing_derate
set plain [port_timing $clocks input]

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

# ARCS WITH THE DERATES
# A setup or recovery arc grows by the margin that the derates take from its input's worst path, and a hold or
# removal arc by the hold margin, so that the model times its inputs as the block does under the SDC's OCV. An
# input bounded by set_max_delay -ignore_clock_latency gets its delay inside the block and the setup time. The
# clock-to-output tables keep the writer's slope over the load and are moved so that, at the SDC's load on the
# port and the pin's own capacitance, the max model (rdch_<corner>.lib) gives the latest derated arrival of the
# block and the min model (rdch_<corner>_min.lib, to be read with read_liberty -min) the earliest; a combinational
# arc likewise gives the latest or earliest derated delay inside the block from its input. A port without a path
# keeps its arcs.
proc shift {derated plain name edge check} {
  set with [dict get $derated $name $edge $check]
  set without [dict get $plain $name $edge $check]
  if {$with eq "untimed" || $without eq "untimed"} {
    return ""
  }
  return [expr {$without - $with}]
}
proc numbers {text} {
  set result {}
  foreach value [split [lindex [regexp -inline {"([^"]*)"} $text] 1] ,] {
    lappend result [expr {[string trim $value]}]
  }
  return $result
}
# Linear interpolation in a table of one index, extrapolated beyond its ends as OpenSTA does
proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  if {$last < 1 || [llength $values] != [llength $index]} {
    error "a table of [llength $index] indices and [llength $values] values"
  }
  set low 0
  while {$low < $last - 1 && $x > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  lassign [lrange $index $low [expr {$low + 1}]] x0 x1
  lassign [lrange $values $low [expr {$low + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
proc shifted_values {line amount} {
  set parts [split $line \"]
  for {set index 1} {$index < [llength $parts]} {incr index 2} {
    set numbers [lmap value [split [lindex $parts $index] ,] {format %.6g [expr {[string trim $value] + $amount}]}]
    lset parts $index [join $numbers {, }]
  }
  return [join $parts \"]
}
proc with_derates {text derated plain through loads bound} {
  set lines {}
  set pin ""
  set type ""
  set table ""
  set amount ""
  set in_values 0
  set shifted 0
  set index {}
  set capacitance 0
  set related ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin [expr {[dict exists $derated $name] ? $name : ""}]
      set type ""
      set capacitance 0
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> value] && $type eq ""} {
      set capacitance $value
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
      set amount ""
      set index {}
      set edge [expr {$table in {cell_rise rise_constraint} ? "rise" : "fall"}]
      if {$pin ne ""} {
        switch -regexp -- $type {
          {^(setup|recovery)_} {
            set amount [expr {[dict exists $derated $pin $edge bounded] ? "bounded" :
              [shift $derated $plain $pin $edge setup]}]
          }
          {^(hold|removal)_} {set amount [shift $derated $plain $pin $edge hold]}
          {_edge$} - {^combinational$} {set amount pending}
        }
      }
    } elseif {[regexp {^\s*(\w+)\(} $line -> group] && $group ni {values index_1 index_2 index_3}} {
      set amount ""
    }
    if {$amount eq "bounded" && [regexp {^\s*values\(} $line]} {
      if {![regexp {^\s*values\("\s*([-0-9.eE+]+)\s*"\);\s*$} $line -> written]} {
        error "the setup arc $table of $pin is no scalar"
      }
      set amount [expr {[dict get $derated $pin $edge bounded] - $written}]
    }
    if {$amount eq "pending" && [regexp {^\s*index_2\(} $line]} {
      error "the clock-to-output table of $pin has two indices"
    }
    if {$amount eq "pending" && [regexp {^\s*index_1\(} $line]} {
      set index [numbers $line]
    }
    if {$amount eq "pending" && [regexp {^\s*values\(} $line]} {
      if {$type eq "combinational"} {
        set target [dict get $through $pin $related $edge $bound]
      } else {
        set target [dict get $derated $pin $edge [expr {$bound eq "max" ? "setup" : "hold"}]]
      }
      if {$target eq "untimed"} {
        set amount ""
      } else {
        if {![regexp {\);\s*$} $line] || ![llength $index] || ![dict exists $loads $pin]} {
          error "the clock-to-output table $table of $pin does not read as one row over the load"
        }
        # OpenSTA loads the arc with the pin's own capacitance as well as the port's
        set load [expr {[dict get $loads $pin] + $capacitance}]
        set amount [expr {$target - [interpolate $index [numbers $line] $load]}]
      }
    }
    if {$amount ne "" && [regexp {^\s*values\(} $line]} {
      set in_values 1
      incr shifted
    }
    if {$in_values} {
      set ends [regexp {\);\s*$} $line]
      set line [shifted_values $line $amount]
      if {$ends} {
        set in_values 0
        set amount ""
      }
    }
    lappend lines $line
  }
  return [list [join $lines \n] $shifted]
}
# A table that does not read leaves the model as written, so that file is set aside before the stage stops
if {[catch {
  lassign [with_derates $text $derated $plain $through $loads min] min_text min_shifted
  lassign [with_derates $text $derated $plain $through $loads max] text shifted
} message]} {
  file rename -force $path $path.bad
  utl::error FLW 225 "The arcs of rdch_$tag.lib could not be moved: $message"
}
set min_path $views/rdch_${tag}_min.lib
set min_text [string map [list "library (rdch_$tag)" "library (rdch_${tag}_min)"] $min_text]
set handle [open $path w]
puts -nonewline $handle $text
close $handle
set handle [open $min_path w]
puts -nonewline $handle $min_text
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

# The min model reads back with the same pins, and both models had tables moved
if {[catch {read_liberty $min_path} message]} {
  lappend errors "read_liberty of rdch_${tag}_min.lib: $message"
} elseif {[info exists read_back] && [llength [get_lib_pins -quiet rdch_${tag}_min/rdch/*]] != $read_back} {
  lappend errors "rdch_${tag}_min.lib has [llength [get_lib_pins -quiet rdch_${tag}_min/rdch/*]] pins and buses,\
    rdch_$tag.lib $read_back"
}
if {!$shifted || !$min_shifted} {
  lappend errors "$shifted tables moved in rdch_$tag.lib and $min_shifted in rdch_${tag}_min.lib"
}

foreach error [lrange $errors 0 19] {
  puts "Error: $error"
}
if {[llength $errors] > 20} {
  puts "Error: and [expr {[llength $errors] - 20}] more"
}
if {[llength $errors]} {
  file rename -force $path $path.bad
  file rename -force $min_path $min_path.bad
  utl::error FLW 224 "[llength $errors] faults in rdch_$tag.lib or rdch_${tag}_min.lib"
}
puts "rdch_$tag.lib, rdch_${tag}_min.lib: [dict size $pins] pins with their arcs, $shifted and $min_shifted delay\
  and constraint tables moved"
