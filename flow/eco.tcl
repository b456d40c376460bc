set ::clock_tree_built 1
set input_stage 5_3_fill
source flow/open_stage.tcl

# PARASITICS
# The final stage's extraction, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RDCH_BUILD)/results/5_4_eco_start.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage_timing 5_4_eco_start annotated

# HOLD ECO
# The tree's and global route's repair kept 10 ps of hold on estimated wires, and extraction moves some endpoints
# under it (the worst was a scan input at -10 ps on run signoff-2). Those get delay buffers on the routed database.
# Every cell that keeps its size and place is locked while the others are legalized, and only the nets of cells that
# were added, moved or resized lose their wires and are routed again.
set hold_margin $::env(RDCH_HOLD_MARGIN)
set endpoints [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 \
  -endpoint_path_count 1]]
puts "Hold ECO: $endpoints endpoints under $hold_margin ps"

# CLOCK SLEW
# Each SRAM clock pin (25 fF) hangs on the register leaf nearest to it, and on run signoff-2 a BUFx8 leaf with two of
# them gave 116 ps of slew at SS, which was 83 ps at TT against sign-off's 60. Leaf buffers that drive an SRAM are
# sized up to BUFx16f.
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUFx(8|12)_ASAP7} [[[$iterm getInst] getMaster] getName]]} {
      dict set leaf_drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
puts "Clock slew ECO: [dict size $leaf_drivers] leaf buffers drive an SRAM"

if {$endpoints || [dict size $leaf_drivers]} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  dict for {name inst} $leaf_drivers {
    $inst swapMaster $strong
  }
  repair_timing -hold -hold_margin $hold_margin

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![$inst isFixed] && ![dict exists $leaf_drivers $name]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
    }
  }

  # Nets whose pins were added, moved or changed
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && $now eq [lrange [dict get $before $name] 0 2]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Hold ECO: $changed cells added, moved or resized, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(RDCH_BUILD)/reports/5_4_congestion.rpt

  detailed_route \
    -output_drc $::env(RDCH_BUILD)/reports/5_4_route_drc.rpt \
    -verbose 1
  if {[check_antennas -report_file $::env(RDCH_BUILD)/reports/5_4_antennas.rpt]} {
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route \
      -output_drc $::env(RDCH_BUILD)/reports/5_4_route_drc.rpt \
      -verbose 1
  }

  # FILL
  # The fillers of flow/fill.tcl, placed again around the new cells
  set fill_masters {}
  foreach vt {L SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fill_masters
  check_placement -verbose
  check_supplies
}
file delete $spef

write_db $::env(RDCH_BUILD)/results/5_4_eco.odb
