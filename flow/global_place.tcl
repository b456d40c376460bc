set input_stage 2_5_pdn
source flow/open_stage.tcl

# CONSTRAINTS
# The flow stops here on an endpoint or port that no constraint reaches
if {![check_setup -verbose]} {
  utl::error FLW 121 "check_setup found unconstrained or unclocked logic"
}

# TIE CELLS
# One tie cell for each load, so that no constant net crosses the die
foreach {tie_cell tie_pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_library/$tie_cell/$tie_pin
}

# PORT BUFFERS
buffer_ports
check_supplies

# GLOBAL PLACEMENT
# Routability-driven mode is off. On this design it ran 22 rounds without reaching its target and moved the
# congestion figures by a few percent, for most of the stage's run time.
set lower_bound [gpl::get_global_placement_uniform_density]
set density [expr {$lower_bound + (1.0 - $lower_bound) * $::env(RDCH_DENSITY_MARGIN)}]
puts [format "Placement density %.3f over a lower bound of %.3f" $density $lower_bound]
global_placement -density $density -timing_driven

# SCAN CHAINS
# Stitched by location now that the flops are spread, ahead of repair
source flow/scan_stitch.tcl
check_supplies

report_stage_timing 3_1_global_place
write_db $::env(RDCH_BUILD)/results/3_1_global_place.odb
