name,figure,value
rdch,bench_bits_per_kcycle,1000
rdch,cell_area_um2,8559.87
rdch,core_area_um2,19607.2
rdch,die_area_um2,20233.5
rdch,excepted_endpoints,1980
rdch,exceptions,10
rdch,hold_slack_ns,0.005812
rdch,max_delays_ns,5
rdch,period_ns,1
rdch,power_mw,66.6269
rdch,setup_slack_ns,0.01507
rdch,synth_cells,57767
rdch,timed_endpoints,26650
rdch,wire_length_um,270065
