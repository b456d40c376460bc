# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Functional mode holds the scan enable low, which selects D on every scan flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/rdch_common.sdc

# PORT BUDGETS
# Front end, west edge
set_input_delay {*}$clk_outside -max 400 [get_ports {afe_sample0[*] afe_sample1[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {afe_sample0[*] afe_sample1[*]}]
set_output_delay {*}$clk_outside -max 550 [get_ports {afe_gain0[*] afe_gain1[*] afe_offset0[*] afe_offset1[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {afe_gain0[*] afe_gain1[*] afe_offset0[*] afe_offset1[*]}]

# Formatter gates, north edge
set_input_delay {*}$clk_outside -max 450 [get_ports {fmt_read_gate fmt_servo_gate}]
set_input_delay {*}$clk_outside -min 0 [get_ports {fmt_read_gate fmt_servo_gate}]

# Decisions to the decoder, east edge
set_output_delay {*}$clk_outside -max 500 [get_ports {dec_valid dec_bit dec_rel[*] dec_sync_found dec_sector_start}]
set_output_delay {*}$clk_outside -min 0 [get_ports {dec_valid dec_bit dec_rel[*] dec_sync_found dec_sector_start}]

# APB, north edge
set_input_delay {*}$pclk_outside -max 1800 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_outside -max 1800 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan, south edge
# Each chain's ports are timed against its own clock with the sample and decision budgets
set_input_delay {*}$clk_outside -max 400 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$clk_outside -max 400 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 500 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 400 $pclk_scan_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max 500 $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_scan_outputs
