name,figure,value
rdch,bench_bits_per_kcycle,1000
rdch,cell_area_um2,8624.29
rdch,core_area_um2,19607.2
rdch,die_area_um2,20233.5
rdch,excepted_endpoints,4830
rdch,exceptions,10
rdch,hold_slack_ns,0.008102
rdch,max_delays_ns,15
rdch,period_ns,1
rdch,power_mw,66.6708
rdch,setup_slack_ns,0.015002
rdch,synth_cells,58156
rdch,timed_endpoints,33317
rdch,wire_length_um,273545
