name,figure,value
sst_lane,bench_offload_cycles,6906
sst_lane,cell_area_um2,210528
sst_lane,core_area_um2,1.80955e+06
sst_lane,die_area_um2,1.82429e+06
sst_lane,excepted_endpoints,0
sst_lane,exceptions,4
sst_lane,hold_slack_ns,0.116101
sst_lane,period_ns,10
sst_lane,power_mw,55.0092
sst_lane,setup_slack_ns,0.359504
sst_lane,synth_cells,9137
sst_lane,timed_endpoints,7223
sst_lane,wire_length_um,1.09955e+06
