set input_stage 1_synth
source flow/open_stage.tcl

# SCAN FLOPS
# Synthesis maps to DFFHQN because the scan cells are barred there. Each one becomes the SDFH of the same drive and
# threshold, SE goes to scan_en and SI loops back to the flop's own QN until the chains are stitched.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output_net
  incr swapped
}
puts "Scan flops swapped: $swapped"

# OUTLINE
# The core holds the cells and macros at the set utilization, as a rectangle of the set aspect ratio.
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]

set utilization $::env(RDCH_UTILIZATION)
set aspect $::env(RDCH_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_target / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
set margin $::env(RDCH_CORE_MARGIN)
set derived_width [expr {$core_width + 2 * $margin}]
set derived_height [expr {$core_height + 2 * $margin}]

# The frozen outline stands in for the derived one. Its core must fall on the site and row grid.
set die_width $::env(RDCH_DIE_WIDTH)
set die_height $::env(RDCH_DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
foreach {length step what} [list $core_width $site_width "core width" $core_height $row_height "core height"] {
  set steps [expr {$length / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    utl::error FLW 112 "The frozen outline gives a $what of $length um, which is not a whole number of ${step} um steps"
  }
}
if {$core_width * $core_height < $core_target * 0.95} {
  utl::error FLW 113 "The frozen outline's core ([format %.1f [expr {$core_width * $core_height}]] um2) is more than 5%\
    short of the [format %.1f $core_target] um2 that the set utilization needs"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set report [open $::env(RDCH_BUILD)/reports/2_1_floorplan.rpt w]
puts $report [format "standard cells       %10.1f um2" $cell_area]
puts $report [format "macros               %10.1f um2" $macro_area]
puts $report [format "utilization target   %10.3f" $utilization]
puts $report [format "core target          %10.1f um2" $core_target]
puts $report [format "die at target        %10.3f x %.3f um" $derived_width $derived_height]
puts $report [format "core                 %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die (frozen)         %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization          %10.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect               %10.3f" [expr {$core_width / $core_height}]]
close $report
puts [exec cat $::env(RDCH_BUILD)/reports/2_1_floorplan.rpt]

write_db $::env(RDCH_BUILD)/results/2_1_floorplan.odb
