set ::clock_tree_built 1
set input_stage 5_3_fill
source flow/open_stage.tcl

# RESULTS
# Written ahead of extraction, which drops the router's patches
write_db $::env(RDCH_BUILD)/results/6_final.odb
write_def $::env(RDCH_BUILD)/results/6_final.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(RDCH_BUILD)/results/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RDCH_BUILD)/results/6_final.spef
read_spef -corner slow $::env(RDCH_BUILD)/results/6_final.spef
read_spef -corner fast $::env(RDCH_BUILD)/results/6_final.spef
report_stage_timing 6_final annotated
