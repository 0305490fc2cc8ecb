name,figure,value
sst_lane,bench_offload_cycles,6906
sst_lane,cell_area_um2,210062
sst_lane,core_area_um2,1.81564e+06
sst_lane,die_area_um2,1.83041e+06
sst_lane,excepted_endpoints,0
sst_lane,exceptions,4
sst_lane,hold_slack_ns,0.116714
sst_lane,period_ns,10
sst_lane,power_mw,55.2034
sst_lane,setup_slack_ns,0.552266
sst_lane,synth_cells,9137
sst_lane,timed_endpoints,7223
sst_lane,wire_length_um,1.11643e+06
ullapool_sst,bench_offload_cycles,6906
ullapool_sst,cell_area_um2,476630
ullapool_sst,core_area_um2,1.53368e+06
ullapool_sst,die_area_um2,9.36917e+06
ullapool_sst,excepted_endpoints,330
ullapool_sst,exceptions,12
ullapool_sst,hold_slack_ns,0.006233
ullapool_sst,max_delays_ns,5
ullapool_sst,period_ns,10
ullapool_sst,power_mw,246.283
ullapool_sst,setup_slack_ns,0.794473
ullapool_sst,synth_cells,17441
ullapool_sst,timed_endpoints,20076
ullapool_sst,wire_length_um,2.88117e+06
