source constraints/rdch_func.sdc

# MODE
# The flow leaves scan_en free, so that the shift paths from each flop to the next SI get hold repair as well
unset_case_analysis [get_ports scan_en]

# scan_en is held by case analysis in both sign-off modes, so no mode times its setup to the scan flops and clock
# gates. Timed here at the main clock's period, its 6,400-load tree would be rebuilt against a budget that no mode has.
set_false_path -setup -from [get_ports scan_en]
