set ::clock_tree_built 1
set input_stage 5_1_global_route
source flow/open_stage.tcl

# DETAILED ROUTE
# The layers come from set_routing_layers in flow/open_stage.tcl
detailed_route \
  -output_drc $::env(RDCH_BUILD)/reports/5_2_route_drc.rpt \
  -verbose 1

# ANTENNAS
# Each round of jumpers reroutes the nets it touched
set antenna_round 0
while {[check_antennas -report_file $::env(RDCH_BUILD)/reports/5_2_antennas.rpt] && $antenna_round < 3} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route \
    -output_drc $::env(RDCH_BUILD)/reports/5_2_route_drc.rpt \
    -verbose 1
  incr antenna_round
}
check_supplies

write_db $::env(RDCH_BUILD)/results/5_2_detail_route.odb
