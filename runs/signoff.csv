name,figure,value
sst_lane,bench_offload_cycles,6907
sst_lane,cell_area_um2,216416
sst_lane,core_area_um2,1.71819e+06
sst_lane,die_area_um2,1.73259e+06
sst_lane,excepted_endpoints,0
sst_lane,exceptions,4
sst_lane,hold_slack_ns,0.12364
sst_lane,period_ns,10
sst_lane,power_mw,56.8398
sst_lane,setup_slack_ns,0.492457
sst_lane,synth_cells,9153
sst_lane,timed_endpoints,7099
sst_lane,wire_length_um,1.13788e+06
ullapool_sst,bench_offload_cycles,6907
ullapool_sst,cell_area_um2,468137
ullapool_sst,core_area_um2,739404
ullapool_sst,die_area_um2,8.12032e+06
ullapool_sst,excepted_endpoints,326
ullapool_sst,exceptions,12
ullapool_sst,hold_slack_ns,0.119645
ullapool_sst,max_delays_ns,5
ullapool_sst,period_ns,10
ullapool_sst,power_mw,256.993
ullapool_sst,setup_slack_ns,0.262645
ullapool_sst,synth_cells,17248
ullapool_sst,timed_endpoints,18732
ullapool_sst,wire_length_um,2.7727e+06
