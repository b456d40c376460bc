set ::clock_tree_built 1
set input_stage 5_2_detail_route
if {[info exists ::env(RDCH_VT_INPUT)]} {
  set input_stage $::env(RDCH_VT_INPUT)
}
source flow/open_stage.tcl
set start [clock milliseconds]

# RVT VIEWS
# open_stage.tcl reads no RVT Liberty ahead of the database, so RVT cells already in it would go untimed
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
    utl::error FLW 178 "$input_stage already holds RVT cells ([$inst getName]), which this session cannot time"
  }
}

# The RVT masters have the LVT and SLVT footprints, pins and pin shapes and differ only in their implant layers, so a
# swap keeps every placement and wire. Their Liberty files are the RVT twins of the LVT groups at each corner.
set rvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $rvt_lef
utl::teeStringBegin
foreach {corner libraries} [list slow $::env(RDCH_LIBS) fast $::env(RDCH_FAST_LIBS)] {
  foreach liberty $libraries {
    if {[string match *_LVT_* [file tail $liberty]]} {
      read_liberty -corner $corner [string map {_LVT_ _RVT_} $liberty]
    }
  }
}
set liberty_log [utl::teeStringEnd]

# The kit's RVT SIMPLE file at FF is a later release, whose XOR, XNOR and half-adder cells carry an arc that the SS
# file lacks (STA-1111). The fast corner would time them with SS tables and hide hold, so they keep their flavour.
set mismatched {}
foreach {-> cell} [regexp -all -inline {STA-1111\][^\n]*/(\S+_ASAP7_75t_R) } $liberty_log] {
  dict set mismatched $cell 1
}

# PARASITICS
# Extracted from the detailed routes as in the final stage, or estimated on a database without them. Either way they
# are read back as SPEF, because a bare swapMaster drops the estimated parasitics of the nets at the cell and keeps
# annotated ones. A swap changes no wire, so they hold for the whole stage. Note that the SPEF of a global-route
# estimate carries about 2% less wire capacitance than the estimate itself, so setup reads some 10 ps better here
# than in the global route stage's report.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $::env(RDCH_BUILD)/results/5_2_vt_recovery
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef.spef
  set spef_files [list $spef.spef $spef.spef]
  set parasitics "OpenRCX extraction"
} else {
  set estimate [expr {[grt::have_routes] ? "global_routing" : "placement"}]
  set_wire_rc -clock -layer M5
  estimate_parasitics -$estimate -spef_file $spef.spef
  set spef_files [list ${spef}_slow.spef ${spef}_fast.spef]
  set parasitics "$estimate estimate"
}
read_spef -corner slow [lindex $spef_files 0]
read_spef -corner fast [lindex $spef_files 1]
file delete {*}$spef_files

# MEASURES
# The slacks come from a path search. After some 35,000 swaps worst_slack and total_negative_slack can keep a stale
# worst endpoint (-861 ps against no path under -50 ps in report_checks, run signoff-8), so they are not used.
proc path_slack {type args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $type {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc path_tns {} {
  set total 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# Leakage in uW at SS, in total and for sequential, combinational, clock and macro cells
proc measure {} {
  set power [sta::design_power [sta::find_scene slow]]
  return [dict create \
    setup [path_slack max] \
    tns [path_tns] \
    hold_slow [path_slack min -corner slow] \
    hold_fast [path_slack min -corner fast] \
    leakage [lmap index {2 6 10 14 18} {expr {[lindex $power $index] * 1e6}}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# Worst slack through a set of pins, at either corner
proc worst {pins type} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$type]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoints under a limit, with their slack
proc endpoints_under {type limit} {
  set result {}
  foreach path [find_timing_paths -path_delay $type -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    dict set result [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $result
}

# Pins over their slew limit
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -no_line_splits
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  if {[dict size $pins] != [sta::max_slew_violation_count]} {
    utl::error FLW 171 "Read [dict size $pins] slew violators from the report, the timer counts\
      [sta::max_slew_violation_count]"
  }
  return $pins
}

# MARGINS
# Every path through a swapped cell keeps RDCH_SETUP_MARGIN. On the routed database the parasitics are the OpenRCX
# extraction that the final stage and scripts/stage_slack read as well, so the margin is left for sign-off's own
# extraction and its via resistance. Hold may fall to RDCH_HOLD_MARGIN, or stay where it was if already under it.
set margin $::env(RDCH_SETUP_MARGIN)
set hold_margin $::env(RDCH_HOLD_MARGIN)
set before [measure]
set setup_before [endpoints_under max $margin]
set hold_before [endpoints_under min $hold_margin]
set slew_before [slew_violators]

# CANDIDATES
# Logic cells and flops of LVT or SLVT. Clock gates, macros, ties, taps and fill keep their flavour, as does every
# cell of the clock network. A flop is taken only if its outputs carry no clock. It is judged at its outputs for the
# slower clock-to-output and at its inputs for the setup and hold times of its new flavour.
set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt] || [string match ICG* $base]} {
    continue
  }
  set sequential [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $base]
  set on_clock 0
  set outputs {}
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    set output [expr {[get_property $pin direction] eq "output"}]
    if {[sta::is_clock $pin]} {
      if {$output || !$sequential} {
        set on_clock 1
      }
    } elseif {$output} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  if {$on_clock} {
    continue
  }

  # SLVT cells try RVT first and LVT after it
  set targets {}
  foreach flavour [expr {$vt eq "SL" ? {R L} : {R}}] {
    set name ${base}_ASAP7_75t_$flavour
    set target [[ord::get_db] findMaster $name]
    if {$target eq "NULL" || [dict exists $mismatched $name]} {
      continue
    }
    if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
      utl::error FLW 172 "$name differs in size from [$master getName]"
    }
    lappend targets $target
  }
  if {[llength $targets]} {
    lappend candidates [list 0 $inst $master $targets $outputs $inputs $sequential [get_full_name $cell]]
  }
}
puts "Vt recovery: [llength $candidates] candidates, [format %.0f [expr {([clock milliseconds] - $start) / 1e3}]] s"

# SWAPS
# A full timing update takes about 40 s here, so cells are swapped in batches, one update a round. Each round first
# takes back every swap of the last batch whose worst path through the cell fell under the setup margin, or that
# lowered a flop's hold under the hold margin, and reads the slack of the cells left. Cells on one path share its
# slack, so a batch takes one cell per slack value, in order of falling slack. The others wait for a later round with
# the slack that is left. A cell that the last batch slowed under the margin may drop out for good, so once a batch
# keeps fewer than 10 cells every cell not yet tried gets one more pass.
set queue $candidates
set trial {}
set swapped {}
set tried {}
set sweep 0
set round 0
while {1} {
  set judged [llength $trial]
  set failing {}
  set kept 0
  foreach entry $trial {
    lassign $entry candidate floor
    lassign $candidate slack inst master targets outputs inputs sequential name
    set good [expr {[worst $outputs max] >= $margin}]
    if {$good && $sequential} {
      set good [expr {[worst $inputs max] >= $margin && [worst $inputs min] >= $floor}]
    }
    if {$good} {
      dict set swapped $name [list $inst $master]
      incr kept
    } else {
      lappend failing $candidate
    }
  }

  set live {}
  foreach candidate $queue {
    lassign $candidate slack inst master targets outputs inputs sequential
    set slack [worst $outputs max]
    if {$sequential} {
      set slack [expr {min($slack, [worst $inputs max])}]
    }
    if {$slack >= $margin} {
      lappend live [lreplace $candidate 0 0 $slack]
    }
  }
  set queue {}
  set batch {}
  set taken {}
  foreach candidate [lsort -real -decreasing -index 0 $live] {
    set key [format %.3f [lindex $candidate 0]]
    if {[dict exists $taken $key]} {
      lappend queue $candidate
    } else {
      dict set taken $key 1
      lappend batch $candidate
    }
  }

  set trial {}
  foreach candidate $batch {
    lassign $candidate slack inst master targets outputs inputs sequential
    lappend trial [list $candidate [expr {$sequential ? min([worst $inputs min], $hold_margin) : 0}]]
  }

  foreach candidate $failing {
    lassign $candidate slack inst master targets
    $inst swapMaster $master
    if {[llength $targets] > 1} {
      lappend queue [lreplace $candidate 3 3 [lrange $targets 1 end]]
    }
  }
  if {$judged} {
    puts "Vt recovery: round $round kept $kept and took back [llength $failing], [dict size $swapped] swapped,\
      [format %.0f [expr {([clock milliseconds] - $start) / 1e3}]] s"
  }
  if {(![llength $batch] && ![llength $failing]) || ($judged && $kept < 10)} {
    if {$sweep} {
      break
    }
    set sweep 1
    set queue [lmap candidate $candidates {
      expr {[dict exists $tried [lindex $candidate 7]] ? [continue] : $candidate}
    }]
    set trial {}
    continue
  }
  foreach candidate $batch {
    lassign $candidate slack inst master targets outputs inputs sequential name
    $inst swapMaster [lindex $targets 0]
    dict set tried $name 1
  }
  incr round
}

# REPAIR
# Outside the cell's own paths a swap still acts on its neighbours. Its slower slew passes through the cells that it
# drives into paths beside its own, its smaller input capacitance speeds up its drivers, and a flop's lighter clock pin
# moves the clock of the other flops on its net. An endpoint left under the setup or hold margin and worse than
# before, or a new slew violation, takes back the swaps around it. On a setup path these are the swaps in the fan-in
# of the path's cells, one level deeper in each pass, on a hold path the endpoint and the other loads of the path's
# nets (an input port's net included), and on both the flops that share a clock net with either end. A path from or
# to a port also takes back the loads of the port budgets' reference clock paths.
proc take_back {names} {
  set count 0
  foreach name [lsort -unique $names] {
    if {[dict exists $::swapped $name]} {
      lassign [dict get $::swapped $name] inst master
      $inst swapMaster $master
      dict unset ::swapped $name
      incr count
    }
  }
  return $count
}

proc net_pins {pin direction} {
  return [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == $direction"]
}

proc cell_name {pin} {
  return [expr {[sta::Pin_is_top_level_port $pin] ? "" : [get_full_name [$pin instance]]}]
}

proc clock_neighbours {pin} {
  set names {}
  if {[cell_name $pin] ne ""} {
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
      if {[get_property $clock_pin direction] eq "input" && [sta::is_clock $clock_pin]} {
        lappend names {*}[lmap load [net_pins $clock_pin input] {cell_name $load}]
      }
    }
  }
  return $names
}

# Port budgets count from a reference register's clock arrival (the SDC's at_mean_arrival), so a swap that moves that
# arrival moves every port path. These are the loads of the nets on the reference register's clock path, from its
# clock pin back to the clock port.
set reference_pins {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    lappend reference_pins [join [lrange [split $key ,] 1 end] ,]
  }
}
if {![llength $reference_pins]} {
  utl::error FLW 234 "The SDC chose no reference register for the port budgets"
}

proc reference_neighbours {} {
  set names {}
  foreach name $::reference_pins {
    set pin [get_pins $name]
    for {set depth 0} {$depth < 40} {incr depth} {
      lappend names {*}[lmap load [net_pins $pin input] {cell_name $load}]
      set driver [net_pins $pin output]
      if {![llength $driver]} {
        break
      }
      set pin {}
      foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
        if {[sta::is_clock $input]} {
          set pin $input
          break
        }
      }
      if {$pin eq ""} {
        break
      }
    }
  }
  return $names
}

# Cells that drive the data inputs of the given cells, down to a depth
proc fan_in {cells depth} {
  set found {}
  foreach cell $cells {
    dict set found [get_full_name $cell] 1
  }
  set level $cells
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach cell $level {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          continue
        }
        foreach driver [net_pins $pin output] {
          if {[cell_name $driver] ne "" && ![dict exists $found [cell_name $driver]]} {
            dict set found [cell_name $driver] 1
            lappend next [$driver instance]
          }
        }
      }
    }
    set level $next
  }
  return [dict keys $found]
}

set faults {}
for {set pass 1} {$pass <= 6} {incr pass} {
  set faults {}
  set suspects {}
  foreach {type limit earlier} [list max $margin $setup_before min $hold_margin $hold_before] {
    foreach path [find_timing_paths -path_delay $type -slack_max $limit -group_path_count 1000000 \
        -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set name [get_full_name $endpoint]
      set slack [get_property $path slack]
      set was [expr {[dict exists $earlier $name] ? [dict get $earlier $name] : "none"}]
      if {$was ne "none" && $slack >= $was - 0.01} {
        continue
      }
      lappend faults [format "%s %s %.2f ps, before %s" $name [expr {$type eq "max" ? "setup" : "hold"}] $slack $was]
      lappend suspects {*}[clock_neighbours $endpoint] {*}[clock_neighbours [get_property $path startpoint]]
      if {[sta::Pin_is_top_level_port $endpoint] || [sta::Pin_is_top_level_port [get_property $path startpoint]]} {
        lappend suspects {*}[reference_neighbours]
      }
      set on_path {}
      set cells {}
      set loads {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[cell_name $pin] ne ""} {
          lappend on_path [cell_name $pin]
          lappend cells [$pin instance]
          if {[get_property $pin direction] eq "output"} {
            lappend loads {*}[lmap load [net_pins $pin input] {cell_name $load}]
          }
        } elseif {[get_property $pin direction] eq "input"} {
          # The port's driving cell is timed at the load of its net, which get_nets finds only by name
          set port_net [get_nets -quiet [get_full_name $pin]]
          if {![llength $port_net]} {
            utl::error FLW 233 "No net carries the name of input port [get_full_name $pin]"
          }
          lappend loads {*}[lmap load [get_pins -quiet -of_objects $port_net -filter "direction == input"] {cell_name $load}]
        }
      }
      if {$type eq "max"} {
        lappend suspects {*}[fan_in $cells $pass]
      } else {
        lappend suspects [cell_name $endpoint] {*}[lmap load $loads {expr {$load in $on_path ? [continue] : $load}}]
      }
    }
  }
  foreach name [dict keys [slew_violators]] {
    if {![dict exists $slew_before $name]} {
      lappend faults "$name slew"
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        utl::error FLW 177 "The slew report names $name, which is no pin"
      }
      lappend suspects [cell_name $pin] {*}[lmap driver [net_pins $pin output] {cell_name $driver}]
    }
  }
  if {![llength $faults]} {
    break
  }
  set count [take_back $suspects]
  puts "Vt recovery: repair pass $pass, [llength $faults] faults, $count swaps taken back"
  foreach fault [lrange $faults 0 4] {
    puts "  $fault"
  }
}
if {[llength $faults]} {
  utl::error FLW 173 "[llength $faults] endpoints or pins are worse after the swaps, first [lindex $faults 0]"
}

# CHECKS
set after [measure]
if {[dict get $after setup] < min([dict get $before setup], $margin) - 0.01} {
  utl::error FLW 174 "Worst setup slack fell from [dict get $before setup] to [dict get $after setup] ps"
}
foreach corner {slow fast} {
  if {[dict get $after hold_$corner] < [dict get $before hold_$corner] - 0.01} {
    utl::error FLW 175 "Worst hold slack at $corner fell from [dict get $before hold_$corner] to\
      [dict get $after hold_$corner] ps"
  }
}
if {[dict get $after capacitance] > [dict get $before capacitance]} {
  utl::error FLW 176 "[dict get $after capacitance] capacitance violations, [dict get $before capacitance] before"
}

# REPORT
set moves {}
dict for {name entry} $swapped {
  lassign $entry inst master
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> from
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> to
  set kind [expr {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]] ? "flops" : "logic"}]
  dict incr moves "$kind $from to $to"
}
report_stage_timing 5_2_vt_recovery annotated
set lines {}
lappend lines "Vt recovery on $input_stage, $parasitics, setup margin $margin ps, hold margin $hold_margin ps"
lappend lines ""
lappend lines [format "%-36s %12s %12s" measure before after]
foreach {key label} {setup "worst setup slack (ps)" tns "total negative slack (ps)" hold_slow "worst hold slack, SS (ps)"
  hold_fast "worst hold slack, FF (ps)" slew "slew violations" capacitance "capacitance violations"} {
  lappend lines [format "%-36s %12.2f %12.2f" $label [dict get $before $key] [dict get $after $key]]
}
foreach index {0 1 2 3 4} label {"" ", sequential" ", combinational" ", clock" ", macros"} {
  lappend lines [format "%-36s %12.1f %12.1f" "leakage at SS$label (uW)" [lindex [dict get $before leakage] $index] \
    [lindex [dict get $after leakage] $index]]
}
lappend lines ""
dict for {kind count} $moves {
  lappend lines [format "%-36s %12d" "swapped, $kind" $count]
}
lappend lines [format "%-36s %12d" "swapped in all" [dict size $swapped]]
lappend lines [format "%-36s %12d" "candidates" [llength $candidates]]
lappend lines [format "%-36s %12d" "rounds" $round]
lappend lines [format "%-36s %12.0f" "run time of the swaps (s)" [expr {([clock milliseconds] - $start) / 1e3}]]
set handle [open $::env(RDCH_BUILD)/reports/5_2_vt_recovery.rpt a]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_power -corner slow >> $::env(RDCH_BUILD)/reports/5_2_vt_recovery.rpt

# DATABASE
# OpenRCX rewrites the routes that it reads and drops the router's patches, so the swaps go into a fresh copy of the
# input database
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(RDCH_BUILD)/results/$input_stage.odb
odb::read_lef $copy $rvt_lef
set copy_block [[$copy getChip] getBlock]
dict for {name entry} $swapped {
  lassign $entry inst master
  set twin [$copy_block findInst [$inst getName]]
  set target [$copy findMaster [[$inst getMaster] getName]]
  if {$twin eq "NULL" || $target eq "NULL" || [[$twin getMaster] getName] ne [$master getName]} {
    utl::error FLW 179 "[$inst getName] has no [$master getName] in the copy of $input_stage to swap"
  }
  $twin swapMaster $target
}
odb::write_db $copy $::env(RDCH_BUILD)/results/5_2_vt_recovery.odb
