name,figure,value
scrx,bench_burst_interval_cycles,512
scrx,cell_area_um2,16665.9
scrx,core_area_um2,30060.6
scrx,die_area_um2,31598.4
scrx,excepted_endpoints,0
scrx,exceptions,2
scrx,hold_slack_ns,-0.002373
scrx,period_ns,1
scrx,setup_slack_ns,-0.014717
scrx,synth_cells,117143
scrx,timed_endpoints,50560
scrx,wire_length_um,435477
