source constraints/rdch_func.sdc

# MODE
# The flow leaves scan_en free, so that the shift paths from each flop to the next SI get hold repair as well
unset_case_analysis [get_ports scan_en]

# The shift mode times the setup of scan_en with 6 ns left in its 10 ns period, and the functional mode holds it.
# Timed here at the main clock's period, its 6,400-load tree would be rebuilt against a budget that no mode has.
set_false_path -setup -from [get_ports scan_en]

# INPUT HOLD MARGIN
# A port's budget counts from the registers' mean clock arrival, and the registers that capture a port move against
# that mean between the tree's estimate and the routed wires: in run signoff-2, scan_in[10] met hold by 10 ps after
# the tree's repair and missed it by 4.5 ps at sign-off, its capturing register 42 ps behind the reference register.
# The flow therefore repairs input hold against an arrival 20 ps earlier than the specification's budgets allow.
# Sign-off and the views read the budgets of constraints/ unchanged.
set rdch_input_hold_margin 20
set_input_delay {*}$clk_outside -min -$rdch_input_hold_margin \
  [get_ports {afe_sample0[*] afe_sample1[*] fmt_read_gate fmt_servo_gate}]
set_input_delay {*}$clk_outside -min -$rdch_input_hold_margin $clk_scan_inputs
set_input_delay {*}$pclk_outside -min -$rdch_input_hold_margin \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -min -$rdch_input_hold_margin $pclk_scan_inputs
