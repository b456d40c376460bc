# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# scan_en is left free, because the tester moves it between shift and capture on the shift clock. Both the SI paths
# and the D paths of every scan flop are then timed at 100 MHz, and so is scan_en itself at the SE pins, the clock
# gates' test enables and the AND gates at the chain ends.

source constraints/rdch_common.sdc

# PORT BUDGETS
# The tester drives and samples every port 4 ns from the mean clock arrival, 40% of the shift period
set_input_delay {*}$clk_outside -max 4000 [get_ports {afe_sample0[*] afe_sample1[*] fmt_read_gate fmt_servo_gate}]
set_input_delay {*}$clk_outside -min 0 [get_ports {afe_sample0[*] afe_sample1[*] fmt_read_gate fmt_servo_gate}]
set_output_delay {*}$clk_outside -max 4000 [get_ports {afe_gain0[*] afe_gain1[*] afe_offset0[*] afe_offset1[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {afe_gain0[*] afe_gain1[*] afe_offset0[*] afe_offset1[*]}]
set_output_delay {*}$clk_outside -max 4000 [get_ports {dec_valid dec_bit dec_rel[*] dec_sync_found dec_sector_start}]
set_output_delay {*}$clk_outside -min 0 [get_ports {dec_valid dec_bit dec_rel[*] dec_sync_found dec_sector_start}]
set_input_delay {*}$pclk_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Each chain's ports are timed against its own clock
set_input_delay {*}$clk_outside -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 4000 $pclk_scan_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max 4000 $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_scan_outputs

# SCAN ENABLE
# The tester drives scan_en on its one shift clock, referred here to clk like the other tester inputs of chains 0 to 12
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
# scan_en also reaches the pclk flops, clock gates and chain ends, where the one-clk-period crossing bound would hold a
# tester input to 1 ns. It gets the shift period there instead, and the crossing's hold exception stands.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks pclk]
