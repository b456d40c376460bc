set input_stage 2_3_pins
source flow/open_stage.tcl

# Rows are cut under each macro and its halo. The tap cell also serves as end cap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(RDCH_MACRO_HALO) \
  -halo_width_y $::env(RDCH_MACRO_HALO)

write_db $::env(RDCH_BUILD)/results/2_4_tapcell.odb
