name,figure,value
sst_lane,bench_offload_cycles,7591
sst_lane,cell_area_um2,199139
sst_lane,core_area_um2,1.68301e+06
sst_lane,die_area_um2,1.69723e+06
sst_lane,excepted_endpoints,0
sst_lane,exceptions,4
sst_lane,hold_slack_ns,0.138814
sst_lane,period_ns,9.091
sst_lane,power_mw,55.3257
sst_lane,setup_slack_ns,0.233996
sst_lane,synth_cells,8176
sst_lane,timed_endpoints,6469
sst_lane,wire_length_um,1.0328e+06
sst_lane-100mhz,bench_offload_cycles,6907
sst_lane-100mhz,cell_area_um2,199139
sst_lane-100mhz,core_area_um2,1.68301e+06
sst_lane-100mhz,die_area_um2,1.69723e+06
sst_lane-100mhz,excepted_endpoints,0
sst_lane-100mhz,exceptions,4
sst_lane-100mhz,hold_slack_ns,0.138814
sst_lane-100mhz,period_ns,10
sst_lane-100mhz,power_mw,50.2699
sst_lane-100mhz,setup_slack_ns,1.143
sst_lane-100mhz,synth_cells,8176
sst_lane-100mhz,timed_endpoints,6469
sst_lane-100mhz,wire_length_um,1.0328e+06
sst_lane-eco,bench_offload_cycles,6907
sst_lane-eco,cell_area_um2,214549
sst_lane-eco,core_area_um2,1.7094e+06
sst_lane-eco,die_area_um2,1.72375e+06
sst_lane-eco,excepted_endpoints,0
sst_lane-eco,exceptions,4
sst_lane-eco,hold_slack_ns,0.143857
sst_lane-eco,period_ns,10
sst_lane-eco,power_mw,50.5842
sst_lane-eco,setup_slack_ns,0.180489
sst_lane-eco,synth_cells,8521
sst_lane-eco,timed_endpoints,7111
sst_lane-eco,wire_length_um,1.11619e+06
ullapool_sst,bench_offload_cycles,7591
ullapool_sst,cell_area_um2,452324
ullapool_sst,core_area_um2,690111
ullapool_sst,die_area_um2,7.92256e+06
ullapool_sst,excepted_endpoints,326
ullapool_sst,exceptions,12
ullapool_sst,hold_slack_ns,0.121122
ullapool_sst,max_delays_ns,5
ullapool_sst,period_ns,9.091
ullapool_sst,power_mw,229.214
ullapool_sst,setup_slack_ns,0.515479
ullapool_sst,synth_cells,13088
ullapool_sst,timed_endpoints,18796
ullapool_sst,wire_length_um,2.64531e+06
ullapool_sst-100mhz,bench_offload_cycles,6907
ullapool_sst-100mhz,cell_area_um2,452324
ullapool_sst-100mhz,core_area_um2,690111
ullapool_sst-100mhz,die_area_um2,7.92256e+06
ullapool_sst-100mhz,excepted_endpoints,326
ullapool_sst-100mhz,exceptions,12
ullapool_sst-100mhz,hold_slack_ns,0.121122
ullapool_sst-100mhz,max_delays_ns,5
ullapool_sst-100mhz,period_ns,10
ullapool_sst-100mhz,power_mw,226.947
ullapool_sst-100mhz,setup_slack_ns,0.64437
ullapool_sst-100mhz,synth_cells,13088
ullapool_sst-100mhz,timed_endpoints,18796
ullapool_sst-100mhz,wire_length_um,2.64531e+06
ullapool_sst-eco,bench_offload_cycles,6907
ullapool_sst-eco,cell_area_um2,449011
ullapool_sst-eco,core_area_um2,690111
ullapool_sst-eco,die_area_um2,8.0338e+06
ullapool_sst-eco,excepted_endpoints,326
ullapool_sst-eco,exceptions,12
ullapool_sst-eco,hold_slack_ns,0.117459
ullapool_sst-eco,max_delays_ns,5
ullapool_sst-eco,period_ns,10
ullapool_sst-eco,power_mw,227.634
ullapool_sst-eco,setup_slack_ns,0.453512
ullapool_sst-eco,synth_cells,13093
ullapool_sst-eco,timed_endpoints,18796
ullapool_sst-eco,wire_length_um,2.63944e+06
