name,figure,value
scrx,bench_burst_interval_cycles,512
scrx,cell_area_um2,16069.2
scrx,core_area_um2,34774.1
scrx,die_area_um2,36426.7
scrx,excepted_endpoints,0
scrx,exceptions,2
scrx,hold_slack_ns,0.002914
scrx,period_ns,1
scrx,power_mw,117.813
scrx,setup_slack_ns,0.015002
scrx,synth_cells,112639
scrx,timed_endpoints,50738
scrx,wire_length_um,456785
scrx_eco,bench_burst_interval_cycles,512
scrx_eco,cell_area_um2,16069.2
scrx_eco,core_area_um2,34774.1
scrx_eco,die_area_um2,36426.7
scrx_eco,excepted_endpoints,0
scrx_eco,exceptions,2
scrx_eco,hold_slack_ns,0.005394
scrx_eco,period_ns,1
scrx_eco,power_mw,116.813
scrx_eco,setup_slack_ns,0.015195
scrx_eco,synth_cells,112639
scrx_eco,timed_endpoints,50738
scrx_eco,wire_length_um,456785
