name,figure,value
scrx,bench_burst_interval_cycles,512
scrx,cell_area_um2,16117.9
scrx,core_area_um2,34774.1
scrx,die_area_um2,36426.7
scrx,excepted_endpoints,0
scrx,exceptions,2
scrx,hold_slack_ns,0.004066
scrx,period_ns,1
scrx,power_mw,119.784
scrx,setup_slack_ns,0.018466
scrx,synth_cells,113191
scrx,timed_endpoints,50604
scrx,wire_length_um,421234
scrx_eco,bench_burst_interval_cycles,512
scrx_eco,cell_area_um2,16117.9
scrx_eco,core_area_um2,34774.1
scrx_eco,die_area_um2,36426.7
scrx_eco,excepted_endpoints,0
scrx_eco,exceptions,2
scrx_eco,hold_slack_ns,0.010082
scrx_eco,period_ns,1
scrx_eco,power_mw,118.82
scrx_eco,setup_slack_ns,0.018779
scrx_eco,synth_cells,113191
scrx_eco,timed_endpoints,50604
scrx_eco,wire_length_um,421234
