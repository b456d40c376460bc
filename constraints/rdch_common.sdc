# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their arcs carry twice the on-chip variation
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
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
