name,figure,value
dmc_channel,bench_throughput_gbps,43.21
dmc_channel,cell_area_um2,6340.55
dmc_channel,core_area_um2,8811.45
dmc_channel,die_area_um2,9019.54
dmc_channel,excepted_endpoints,8
dmc_channel,exceptions,9
dmc_channel,hold_slack_ns,0.005323
dmc_channel,max_delays_ns,11.111
dmc_channel,period_ns,1.111
dmc_channel,power_mw,5.4212
dmc_channel,setup_slack_ns,0.065733
dmc_channel,synth_cells,33444
dmc_channel,timed_endpoints,37526
dmc_channel,wire_length_um,245739
