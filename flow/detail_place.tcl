set input_stage 3_2_resize
source flow/open_stage.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring

# check_placement stops the stage on any overlap or off-site cell
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

report_stage_timing 3_3_detail_place
write_db $::env(RDCH_BUILD)/results/3_3_detail_place.odb
