# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their arcs carry twice the on-chip variation
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]

# PORT DRIVE AND LOAD
# The timing models are written with ideal drive (flow/timing_model.tcl sets ::rdch_ideal_drive), because
# write_timing_model would add the driving cell's delay to every arc
if {!([info exists ::rdch_ideal_drive] && $::rdch_ideal_drive)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# CLOCK ARRIVAL
# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ASYNCHRONOUS RESETS
# rst_n reaches only the first stage of the clk reset synchronizer. It is referred to clk, so that the first stage is
# a constrained endpoint, and bounded to one clk period.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# The two later stages of the synchronizer resolve the edge, so a hold check on the raw reset has no meaning
set_false_path -hold -from [get_ports rst_n]

# presetn reaches only the first stage of the pclk reset synchronizer, bounded to one pclk period
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 4000 -from [get_ports presetn]
# The two later stages resolve the edge here as well
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# clk to pclk carries cfg_ack, acc_ack and cfg_needed as levels into two-flop synchronizers, and acc_rdata held from
# the rise of acc_ack. One clk period keeps each held word ahead of its synchronized qualifier.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
# The clocks have no phase relation, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk carries cfg_req, acc_req and the pclk reset as levels into two-flop synchronizers, and the configuration,
# coefficient and access words held by their requests, under the same one clk period bound
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# No phase relation in this direction either
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# SCAN PORTS
# The pclk flops form chains 13 to 15 and the clk flops chains 0 to 12, so each chain's ports belong to one clock.
# flow/scan_stitch.tcl stops when its split of the chains disagrees with these lists.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set pclk_scan_inputs [get_ports {scan_in[13] scan_in[14] scan_in[15]}]
set pclk_scan_outputs [get_ports {scan_out[13] scan_out[14] scan_out[15]}]
