set input_stage 3_3_detail_place
source flow/open_stage.tcl

# CLOCK WIRES
# The tree runs on M5 and M6, whose resistance is under half of the platform's default clock wire estimate
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Each macro leaves the tree builder's view and later joins the leaf net of the register nearest its clock pin on the
# same clock. The builder would otherwise hang the macros on a tree of their own, clocked well ahead of the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach iterm [[$clock_pin getNet] getITerms] {
    set register [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$register getMaster] getName]]} {
      continue
    }
    lassign [$register getLocation] register_x register_y
    set distance [expr {abs($register_x - $pin_x) + abs($register_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 141 "[$inst getName] shares its clock net with no register"
  }
  lappend macro_clocks $clock_pin $nearest
  $clock_pin disconnect
}

# TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Each macro's clock pin (about 25 fF, some forty registers' worth) gets a leaf buffer of its own beside the leaf
# buffer of its nearest register and on the same input net, so that it arrives with the registers without loading
# their leaf. A leaf that also drove two such pins had 83 ps of clock slew at TT, against 60.
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {clock_pin register} $macro_clocks {
  set leaf_net [[$register findITerm CLK] getNet]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    utl::error FLW 142 "The leaf net [$leaf_net getName] of [$register getName] is driven by no clock buffer"
  }
  set macro_name [[$clock_pin getInst] getName]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_name]
  $buffer setLocation {*}[$leaf_driver getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_name]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $clock_pin connect $macro_net
  puts "$macro_name clocked by [$buffer getName] beside [$leaf_driver getName], the leaf buffer of [$register getName]"
}
check_supplies
detailed_placement

# CONSTRAINTS ON THE TREE
# The port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(RDCH_SDC)
estimate_parasitics -placement

# GATED BRANCHES
# The builder gives each clock gate's branch a tree of its own and balances it only coarsely against the free
# registers, so a small branch arrives up to 70 ps early. Delay buffers ahead of each early gate bring its branch to
# the free registers' mean at the slow corner.
proc branch_registers {net} {
  set registers {}
  if {$net eq "NULL"} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend registers $inst
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      lappend registers {*}[branch_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $registers
}

proc mean_latency {registers latencies clock} {
  set total 0.0
  set count 0
  foreach register $registers {
    set pin "[string map {\\ {}} [$register getName]]/CLK"
    if {[dict exists $latencies $clock $pin]} {
      set total [expr {$total + [dict get $latencies $clock $pin slow]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set units [$block getDbUnitsPerMicron]
set delay_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set latencies {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set latencies $clock [get_full_name $pin] $corners
    }
  }
  set gated {}
  foreach gate $clock_gates {
    lappend gated {*}[branch_registers [[$gate findITerm GCLK] getNet]]
  }
  foreach clock {clk pclk} {
    set free {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend free $pin
    }
    set total 0.0
    set count 0
    set gated_names {}
    foreach register $gated {
      dict set gated_names "[string map {\\ {}} [$register getName]]/CLK" 1
    }
    foreach pin $free {
      if {![dict exists $gated_names $pin]} {
        set total [expr {$total + [dict get $latencies $clock $pin slow]}]
        incr count
      }
    }
    set target($clock) [expr {$total / $count}]
  }
  set inserted 0
  foreach gate $clock_gates {
    set registers [branch_registers [[$gate findITerm GCLK] getNet]]
    foreach clock {clk pclk} {
      set mean [mean_latency $registers $latencies $clock]
      if {$mean eq ""} {
        continue
      }
      set early [expr {($target($clock) - $mean) * 1e12}]
      set count [expr {int(($early + 5.0) / 20.0)}]
      if {$pass == 1} {
        puts [format "%-60s %4d registers, %6.1f ps early" [$gate getName] [llength $registers] $early]
      }
      lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
      for {set index 0} {$index < $count} {incr index} {
        incr delay_buffers
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
          -location [list [expr {double($gate_x) / $units}] [expr {double($gate_y) / $units}]] \
          -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
        incr inserted
      }
    }
  }
  puts "Pass $pass: $inserted delay buffers ahead of clock gates"
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
report_stage_timing 4_1_cts_unrepaired
write_db $::env(RDCH_BUILD)/results/4_1_cts.odb
