run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
lane-r01,2026-12-25,sst_lane,place,0.434,0.000,,,,12053,189763,first run on the RTL; spine 120 um; rows 44/26/26; adjustments 0.65/0.5/0.15/0.15
lane-r01,2026-12-25,sst_lane,global_route,-0.126,,0.07,10716,,12053,189763,trial route; spine overflow 8590 upright; band 1 overflow 1598 across
lane-r02,2026-12-25,sst_lane,place,0.313,0.000,,,,,201955,slice registers fenced into the bands; logic of no group pushed into the spine
lane-r02,2026-12-25,sst_lane,global_route,-1.665,,,205161,,,201955,trial route; fences dropped
lane-r03,2026-12-25,sst_lane,place,0.631,0.000,0.10,,,11555,186245,spine 120 um; rows 34/32/18; adjustments 0.2/0.3/0.1/0.15; setup margin 0.7 ns; utilization 38.1%
lane-r03,2026-12-25,sst_lane,global_route,0.163,0.000,0.06,18,,11555,186245,trial route; hold at the fast corner
