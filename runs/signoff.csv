name,figure,value
scrx,bench_burst_interval_cycles,512
scrx,cell_area_um2,16153.6
scrx,core_area_um2,34774.1
scrx,die_area_um2,36426.7
scrx,excepted_endpoints,0
scrx,exceptions,1
scrx,hold_slack_ns,0.001538
scrx,period_ns,1
scrx,power_mw,118.417
scrx,setup_slack_ns,0.008519
scrx,synth_cells,113371
scrx,timed_endpoints,63132
scrx,wire_length_um,464138
scrx_eco,bench_burst_interval_cycles,512
scrx_eco,cell_area_um2,16153.6
scrx_eco,core_area_um2,34774.1
scrx_eco,die_area_um2,36426.7
scrx_eco,excepted_endpoints,0
scrx_eco,exceptions,1
scrx_eco,hold_slack_ns,0.001459
scrx_eco,period_ns,1
scrx_eco,power_mw,117.406
scrx_eco,setup_slack_ns,0.008272
scrx_eco,synth_cells,113371
scrx_eco,timed_endpoints,63132
scrx_eco,wire_length_um,464138
