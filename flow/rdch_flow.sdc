source constraints/rdch_func.sdc

# MODE
# The flow leaves scan_en free, so that the shift paths from each flop to the next SI get hold repair as well
unset_case_analysis [get_ports scan_en]
