name,figure,value
rdch,bench_bits_per_kcycle,1000
rdch,cell_area_um2,8582.4
rdch,core_area_um2,19517.6
rdch,die_area_um2,20142.6
rdch,excepted_endpoints,1980
rdch,exceptions,10
rdch,hold_slack_ns,0.006531
rdch,max_delays_ns,5
rdch,period_ns,1
rdch,power_mw,66.7218
rdch,setup_slack_ns,0.015007
rdch,synth_cells,57767
rdch,timed_endpoints,26650
rdch,wire_length_um,270310
