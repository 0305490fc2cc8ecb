name,figure,value
sst_lane,bench_offload_cycles,6906
sst_lane,cell_area_um2,215248
sst_lane,core_area_um2,1.71819e+06
sst_lane,die_area_um2,1.73259e+06
sst_lane,excepted_endpoints,0
sst_lane,exceptions,4
sst_lane,hold_slack_ns,0.103527
sst_lane,period_ns,10
sst_lane,power_mw,56.657
sst_lane,setup_slack_ns,0.387428
sst_lane,synth_cells,9137
sst_lane,timed_endpoints,7255
sst_lane,wire_length_um,1.18298e+06
sst_lane-release,bench_offload_cycles,6906
sst_lane-release,cell_area_um2,215248
sst_lane-release,core_area_um2,1.71819e+06
sst_lane-release,die_area_um2,1.73259e+06
sst_lane-release,excepted_endpoints,0
sst_lane-release,exceptions,4
sst_lane-release,hold_slack_ns,0.103527
sst_lane-release,period_ns,10
sst_lane-release,power_mw,56.657
sst_lane-release,setup_slack_ns,0.387428
sst_lane-release,synth_cells,9137
sst_lane-release,timed_endpoints,7255
sst_lane-release,wire_length_um,1.18298e+06
ullapool_sst,bench_offload_cycles,6906
ullapool_sst,cell_area_um2,450479
ullapool_sst,core_area_um2,862638
ullapool_sst,die_area_um2,8.24392e+06
ullapool_sst,excepted_endpoints,326
ullapool_sst,exceptions,12
ullapool_sst,hold_slack_ns,0.113783
ullapool_sst,max_delays_ns,5
ullapool_sst,period_ns,10
ullapool_sst,power_mw,255.762
ullapool_sst,setup_slack_ns,0.09437
ullapool_sst,synth_cells,16107
ullapool_sst,timed_endpoints,17732
ullapool_sst,wire_length_um,3.28716e+06
ullapool_sst-release,bench_offload_cycles,6906
ullapool_sst-release,cell_area_um2,452246
ullapool_sst-release,core_area_um2,862638
ullapool_sst-release,die_area_um2,8.24392e+06
ullapool_sst-release,excepted_endpoints,326
ullapool_sst-release,exceptions,12
ullapool_sst-release,hold_slack_ns,0.113384
ullapool_sst-release,max_delays_ns,5
ullapool_sst-release,period_ns,10
ullapool_sst-release,power_mw,255.983
ullapool_sst-release,setup_slack_ns,0.316344
ullapool_sst-release,synth_cells,16107
ullapool_sst-release,timed_endpoints,17732
ullapool_sst-release,wire_length_um,3.22653e+06
