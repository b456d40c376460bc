set ::clock_tree_built 1
set input_stage 4_1_cts
source flow/open_stage.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SETUP AND HOLD
# Setup at the slow corner with a margin for the wires that routing adds, hold at both corners with a margin for the
# top's flat timing
repair_timing -setup -setup_margin $::env(RDCH_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(RDCH_HOLD_MARGIN) -verbose

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

report_stage_timing 4_2_cts_repair
write_db $::env(RDCH_BUILD)/results/4_2_cts_repair.odb
