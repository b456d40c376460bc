set ::clock_tree_built 1
set input_stage 4_2_cts_repair
source flow/open_stage.tcl
set_wire_rc -clock -layer M5

# LAYER ADJUSTMENTS
# With 0.25 on every layer, global route used 42% of M2 and 29% of M3 against under 5% of M5 to M7, and the detailed
# router spent two passes of 39 and 53 minutes on end-of-line and spacing markers on M2 and M3 (run signoff-1). More
# of M2 and M3 is held back here, and less above, so that wires move up. Placement keeps 0.25 from open_stage.tcl.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$::env(RDCH_MAX_ROUTING_LAYER) 0.15

# GLOBAL ROUTE
# A route that leaves overflow stops the stage
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(RDCH_BUILD)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# The estimate on global routes gives the far loads of long nets much less slew than their routed wires have: a
# 100-load net read 235 ps here and 332 ps after detailed routing (322.8 ps at sign-off, over the 320 ps limit, run
# signoff-10), so the repair aims at 70% of each limit. A cap of 50 loads per net instead put BUFx2 fanout buffers
# on the scan_en tree, whose SE pins then read up to 415 ps at sign-off (run signoff-11).
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RDCH_BUILD)/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(RDCH_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RDCH_BUILD)/reports/5_1_congestion_timing.rpt

# ANTENNAS
# The kit has no diode cell, so long nets are broken by jumpers to a higher layer
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_supplies

report_stage_timing 5_1_global_route global_routing
write_db $::env(RDCH_BUILD)/results/5_1_global_route.odb
