set ::clock_tree_built 1
set input_stage 5_2_vt_recovery
source flow/open_stage.tcl

# FILL
# Fillers of each threshold's implant, RVT too since Vt recovery. Decap cells are left out here, because their metal,
# added after routing, can break spacing to the wires.
set fill_masters {}
foreach vt {L SL R} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
check_placement -verbose
check_supplies

write_db $::env(RDCH_BUILD)/results/5_3_fill.odb
