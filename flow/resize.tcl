set input_stage 3_1_global_place
source flow/open_stage.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -verbose
check_supplies

report_stage_timing 3_2_resize
write_db $::env(RDCH_BUILD)/results/3_2_resize.odb
