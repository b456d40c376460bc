# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK net reaches back through buffers and clock gates. The result is the
# port and whether a gate was passed.
proc scan_clock_port {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

set units [$block getDbUnitsPerMicron]
set scan_domains {clk {} pclk {}}
set untraced {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_clock_port [[$inst findITerm CLK] getNet]] port gated
  if {$port eq "" || ![dict exists $scan_domains $port]} {
    lappend untraced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend scan_domains $port [list $inst $x $y $gated]
}
if {[llength $untraced]} {
  utl::error FLW 151 "[llength $untraced] scan flops are clocked from neither clk nor pclk: [lrange $untraced 0 4]"
}

# CHAIN COUNTS
# The split between the domains keeps the longest chain as short as it can be, then the lengths closest. The pclk chains
# take the highest indices, which the SDC times against pclk.
set chain_count 16
set clk_flops [llength [dict get $scan_domains clk]]
set pclk_flops [llength [dict get $scan_domains pclk]]
set best {}
for {set pclk_chains 1} {$pclk_chains < $chain_count} {incr pclk_chains} {
  set clk_chains [expr {$chain_count - $pclk_chains}]
  set longest [expr {max(($clk_flops + $clk_chains - 1) / $clk_chains, ($pclk_flops + $pclk_chains - 1) / $pclk_chains)}]
  set shortest [expr {min($clk_flops / $clk_chains, $pclk_flops / $pclk_chains)}]
  set score [list $longest [expr {$longest - $shortest}]]
  if {$best eq "" || [lindex $score 0] < [lindex $best 0] || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
    set best [concat $score $pclk_chains]
  }
}
set pclk_chains [lindex $best 2]
set clk_chains [expr {$chain_count - $pclk_chains}]
set chain_ports [dict create clk {} pclk {}]
for {set index 0} {$index < $chain_count} {incr index} {
  dict lappend chain_ports [expr {$index < $clk_chains ? "clk" : "pclk"}] $index
}

# ORDER
# Flops follow a Hilbert curve over the die, so that neighbours in a chain are neighbours on the die and each run of
# the curve covers a compact patch
proc scan_hilbert_key {x y order} {
  set side [expr {1 << $order}]
  set key 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    set key [expr {$key + $step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $key
}

set die [$block getDieArea]
set curve_order 10
set curve_scale [expr {double((1 << $curve_order) - 1) / max([$die dx], [$die dy])}]

proc scan_pin_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port registers at both ends of a chain sit on the clock before any gate, because the tree balances gated
# branches only coarsely and the port skew check holds them to the mean arrival. A chain also never ends on a
# synchronizer stage that another stage follows: its QN would then drive the scan_out port as well as the next stage,
# and the crossing check rejects such a synchronizer.
set early_stage {(^|\.)(first|second)_stage(\$|$)}

# The position of the flop of lowest rank nearest the flop at reference
proc scan_nearest {flops ranks reference} {
  set lowest [tcl::mathfunc::min {*}$ranks]
  lassign [lrange [lindex $flops $reference] 2 3] reference_x reference_y
  set chosen ""
  set nearest 0
  set position 0
  foreach flop $flops rank $ranks {
    lassign [lrange $flop 2 3] x y
    set distance [expr {abs($x - $reference_x) + abs($y - $reference_y)}]
    if {$rank == $lowest && ($chosen eq "" || $distance < $nearest)} {
      set chosen $position
      set nearest $distance
    }
    incr position
  }
  return $chosen
}

set chains {}
foreach domain {clk pclk} {
  set keyed {}
  foreach flop [dict get $scan_domains $domain] {
    lassign $flop inst x y
    set curve_x [expr {int(($x - [$die xMin]) * $curve_scale)}]
    set curve_y [expr {int(($y - [$die yMin]) * $curve_scale)}]
    lappend keyed [list [scan_hilbert_key $curve_x $curve_y $curve_order] {*}$flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set ports [dict get $chain_ports $domain]
  set count [llength $ports]
  set total [llength $keyed]
  for {set run 0} {$run < $count} {incr run} {
    set flops [lrange $keyed [expr {$run * $total / $count}] [expr {($run + 1) * $total / $count - 1}]]
    set index [lindex $ports $run]

    # Each run is entered from the end nearer its scan_in pin and left at the end nearer its scan_out pin
    lassign [scan_pin_centre $block scan_in\[$index\]] in_x in_y
    lassign [scan_pin_centre $block scan_out\[$index\]] out_x out_y
    lassign [lrange [lindex $flops 0] 2 3] first_x first_y
    lassign [lrange [lindex $flops end] 2 3] last_x last_y
    set forward [expr {abs($in_x - $first_x) + abs($in_y - $first_y) + abs($last_x - $out_x) + abs($last_y - $out_y)}]
    set backward [expr {abs($in_x - $last_x) + abs($in_y - $last_y) + abs($first_x - $out_x) + abs($first_y - $out_y)}]
    if {$backward < $forward} {
      set flops [lreverse $flops]
    }

    # The ends are the flops of best rank nearest the run's own ends, ungated before gated. An early synchronizer
    # stage never ends a chain.
    set first [scan_nearest $flops [lmap flop $flops {lindex $flop 4}] 0]
    set flops [concat [list [lindex $flops $first]] [lreplace $flops $first $first]]
    set ranks [lmap flop $flops {expr {[regexp $early_stage [[lindex $flop 1] getName]] ? 2 : [lindex $flop 4]}}]
    lset ranks 0 3
    if {[tcl::mathfunc::min {*}$ranks] == 2} {
      utl::error FLW 159 "Scan chain $index holds only synchronizer stages that another stage follows"
    }
    set last [scan_nearest $flops $ranks end]
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    if {[lindex $flops 0 4] || [lindex $flops end 4]} {
      utl::info FLW 160 "Scan chain $index has no ungated flop for one of its ends, which then sits behind a clock gate"
    }
    dict set chains $index [list $domain [lmap flop $flops {lrange $flop 1 3}]]
  }
}

# STITCHING
# SI of the first flop hangs on a buffer at the scan_in pin, and SI of every later flop on the previous flop's QN
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 161 "scan_en has no net"
}
set core [$block getCoreArea]
set wire_length 0
set longest_link 0
dict for {index chain} $chains {
  lassign $chain domain flops
  set port_net [[$block findBTerm scan_in\[$index\]] getNet]
  if {[llength [$port_net getITerms]]} {
    utl::error FLW 152 "scan_in\[$index\] already has loads"
  }
  lassign [scan_pin_centre $block scan_in\[$index\]] pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master scan_in${index}_buffer]
  set buffer_x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], $pin_x))}]
  $buffer setLocation $buffer_x [$core yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set link [odb::dbNet_create $block scan_in${index}_buffered]
  [$buffer findITerm Y] connect $link

  set previous {}
  foreach flop $flops {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    if {[llength $previous]} {
      set distance [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      set wire_length [expr {$wire_length + $distance}]
      set longest_link [expr {max($longest_link, $distance)}]
    }
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block [$inst getName]_scan_out]
      $output connect $link
    }
    set previous [list $x $y]
  }

  # The RTL ties scan_out low, so the flow has put a tie cell on its port buffer or on the port. The tie goes, and the
  # chain drives the port through that buffer.
  set port_net [[$block findBTerm scan_out\[$index\]] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 153 "scan_out\[$index\] has no driver"
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $driver_master]} {
    odb::dbInst_destroy [$driver getInst]
    set buffer [odb::dbInst_create $block $buffer_master scan_out${index}_buffer]
    lassign [scan_pin_centre $block scan_out\[$index\]] pin_x pin_y
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], $pin_x))}] [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
    set buffer_input [$buffer findITerm A]
  } elseif {[string match BUF* $driver_master]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $buffer_input disconnect
    if {[llength [$tie_net getITerms]] || [llength [$tie_net getBTerms]]} {
      utl::error FLW 154 "the port buffer of scan_out\[$index\] was driven by [$tie_net getName], which is no tie net"
    }
    odb::dbNet_destroy $tie_net
  } else {
    utl::error FLW 155 "scan_out\[$index\] is driven by $driver_master, where a tie cell or its port buffer was expected"
  }

  # The last QN reaches the port wire through an AND gate with scan_en beside its flop. The port then stays low in
  # functional mode, as the RTL drives it, and the flop's functional paths do not carry the port wire.
  lassign [lindex $flops end] last_flop
  set gate [odb::dbInst_create $block $gate_master scan_out${index}_gate]
  $gate setLocation {*}[$last_flop getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $link
  [$gate findITerm B] connect $scan_enable
  set port_link [odb::dbNet_create $block scan_out${index}_chain]
  [$gate findITerm Y] connect $port_link
  $buffer_input connect $port_link
}

# COVERAGE
set stitched 0
dict for {index chain} $chains {
  incr stitched [llength [lindex $chain 1]]
}
if {$stitched != $clk_flops + $pclk_flops} {
  utl::error FLW 156 "$stitched of [expr {$clk_flops + $pclk_flops}] scan flops are on a chain"
}

# PORT CLOCKS
# Each scan port must be timed against the clock of its own chain, so a split that no longer matches the SDC stops here
dict for {index chain} $chains {
  set domain [lindex $chain 0]
  foreach {direction port} [list -from scan_in\[$index\] -to scan_out\[$index\]] {
    set port_path [find_timing_paths $direction [get_ports $port] -path_delay max]
    if {$port_path eq ""} {
      utl::error FLW 158 "$port is not timed"
    }
    set launch [get_name [get_property $port_path startpoint_clock]]
    set capture [get_name [get_property $port_path endpoint_clock]]
    if {$launch ne $domain || $capture ne $domain} {
      utl::error FLW 157 "$port belongs to a $domain chain, but its path runs from $launch to $capture"
    }
  }
}

# REPORT
# One line a flop, from scan_in to scan_out, read by the chain check and the shift simulation
set report [open $::env(RDCH_BUILD)/reports/scan_chains.txt w]
puts $report "# chain position instance domain"
dict for {index chain} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $chain domain flops
  set position 0
  foreach flop $flops {
    puts $report "$index $position [[lindex $flop 0] getName] $domain"
    incr position
  }
  puts [format "Scan chain %2d: %4d flops on %s, from %s to %s" $index [llength $flops] $domain \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
close $report
puts [format "Scan chains: %d on clk, %d on pclk, %.0f um from flop to flop, %.1f um at most" $clk_chains $pclk_chains \
  [expr {double($wire_length) / $units}] [expr {double($longest_link) / $units}]]
