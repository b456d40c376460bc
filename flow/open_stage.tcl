# LIBRARIES AND DATABASE
# Setup is repaired at the slow corner and hold at both
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach liberty $::env(RDCH_LIBS) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(RDCH_FAST_LIBS) {
  read_liberty -corner fast $liberty
}
# The stages after Vt recovery also read the RVT twins, which only that stage brings in. Earlier stages must not see
# them, or repair would choose RVT cells.
if {[info exists ::env(RDCH_RVT_LIBS)]} {
  foreach liberty $::env(RDCH_RVT_LIBS) {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::env(RDCH_RVT_FAST_LIBS) {
    read_liberty -corner fast $liberty
  }
}
read_db $::env(RDCH_BUILD)/results/$input_stage.odb

# Every name in the SDC must match an object, so a warning that one matches nothing stops the stage
utl::teeStringBegin
read_sdc $::env(RDCH_SDC)
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*(not found|no valid objects)[^\n]*} $sdc_log unmatched]} {
  utl::error FLW 131 "The SDC names an object that does not exist: $unmatched"
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops any drop analysis on the grid. The values are the
# extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ROUTING LAYERS
# Signals stay on M7 and below, M8 and M9 carry the grid. The floorplan stage has no tracks yet.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::env(RDCH_MIN_ROUTING_LAYER)-$::env(RDCH_MAX_ROUTING_LAYER) \
    -clock M4-$::env(RDCH_MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(RDCH_MIN_ROUTING_LAYER)-$::env(RDCH_MAX_ROUTING_LAYER) 0.25
}

set_dont_use $::env(RDCH_DONT_USE)
set block [ord::get_db_block]

# Every supply pin of every instance on its net, checked after each stage that adds cells
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 112 "[$inst getName] has its supply pin [[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}

# Timing at the slow corner with the derates and uncertainties of the SDC
proc report_stage_timing {stage {parasitics placement}} {
  if {$parasitics ne "annotated"} {
    estimate_parasitics -$parasitics
  }
  set report_file $::env(RDCH_BUILD)/reports/$stage.rpt
  report_tns > $report_file
  report_wns >> $report_file
  report_worst_slack -max >> $report_file
  report_worst_slack -min >> $report_file
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -format end >> $report_file
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report_file
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report_file
  utl::teeStringBegin
  report_design_area
  set area_line [utl::teeStringEnd]
  set handle [open $report_file a]
  puts $handle $area_line
  close $handle
  puts [exec head -3 $report_file]
}
