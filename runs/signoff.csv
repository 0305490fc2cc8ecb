name,figure,value
sst_lane,bench_offload_cycles,6906
sst_lane,cell_area_um2,212363
sst_lane,core_area_um2,1.7524e+06
sst_lane,die_area_um2,1.76694e+06
sst_lane,excepted_endpoints,0
sst_lane,exceptions,4
sst_lane,hold_slack_ns,0.144591
sst_lane,period_ns,10
sst_lane,power_mw,55.4734
sst_lane,setup_slack_ns,0.147519
sst_lane,synth_cells,9137
sst_lane,timed_endpoints,7223
sst_lane,wire_length_um,1.15663e+06
ullapool_sst,bench_offload_cycles,6906
ullapool_sst,cell_area_um2,483568
ullapool_sst,core_area_um2,1.4971e+06
ullapool_sst,die_area_um2,9.07127e+06
ullapool_sst,excepted_endpoints,334
ullapool_sst,exceptions,12
ullapool_sst,hold_slack_ns,0.118248
ullapool_sst,max_delays_ns,5
ullapool_sst,period_ns,10
ullapool_sst,power_mw,247.609
ullapool_sst,setup_slack_ns,0.784561
ullapool_sst,synth_cells,17385
ullapool_sst,timed_endpoints,20078
ullapool_sst,wire_length_um,2.82993e+06
