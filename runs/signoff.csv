name,figure,value
dmc_channel,bench_throughput_gbps,39.84
dmc_channel,cell_area_um2,6682.48
dmc_channel,core_area_um2,9332.13
dmc_channel,die_area_um2,9546.28
dmc_channel,excepted_endpoints,8
dmc_channel,exceptions,9
dmc_channel,hold_slack_ns,0.004103
dmc_channel,max_delays_ns,11.111
dmc_channel,period_ns,1.111
dmc_channel,power_mw,5.31482
dmc_channel,setup_slack_ns,0.075007
dmc_channel,synth_cells,35910
dmc_channel,timed_endpoints,37854
dmc_channel,wire_length_um,284543
