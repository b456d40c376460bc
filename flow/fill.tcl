set ::clock_tree_built 1
set input_stage 5_2_detail_route
source flow/open_stage.tcl

# FILL
# Each threshold's rows take fillers of their own implant, decaps first where a gap allows
set fill_masters {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
check_supplies

write_db $::env(RDCH_BUILD)/results/5_3_fill.odb
