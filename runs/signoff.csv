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
