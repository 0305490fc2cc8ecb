run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
lane-r01,2026-12-25,sst_lane,place,0.434,0.000,,,,12053,189763,first run on the RTL; spine 120 um; rows 44/26/26; adjustments 0.65/0.5/0.15/0.15
lane-r01,2026-12-25,sst_lane,global_route,-0.126,,0.07,10716,,12053,189763,trial route; spine overflow 8590 upright; band 1 overflow 1598 across
lane-r02,2026-12-25,sst_lane,place,0.313,0.000,,,,,201955,slice registers fenced into the bands; logic of no group pushed into the spine
lane-r02,2026-12-25,sst_lane,global_route,-1.665,,,205161,,,201955,trial route; fences dropped
lane-r03,2026-12-25,sst_lane,place,0.631,0.000,0.10,,,11555,186245,spine 120 um; rows 34/32/18; adjustments 0.2/0.3/0.1/0.15; setup margin 0.7 ns; utilization 38.1%
lane-r03,2026-12-25,sst_lane,global_route,0.163,0.000,0.06,18,,11555,186245,trial route; hold at the fast corner
top-r01,2026-12-25,ullapool_sst,floorplan,,,,,,19981,363586,first top netlist; band of 52 rows (200 um) needs 3845 um of islands on a 3381 um band; 80 rows leaves the root no room at the middle
top-r01,2026-12-25,ullapool_sst,place,2.05,0.000,0.08,,,23988,466760,band 90 rows; lane halo 1 row; adjustments 0.3/0.15/0.1/0.1/0.1; net_clk +0.15; chain limit lifted in a copy
top-r01,2026-12-25,ullapool_sst,global_route,-2.28,-15.610,,124299,,23988,466760,trial route; net_clk -1.06; overflow over the root and the east island and at the lanes' pin rows
top-r01,2026-12-25,ullapool_sst,global_route,1.34,0.000,,20063,,24127,461137,band 110 rows; lane halo 8 rows; trial route; net_clk -0.24
top-r01,2026-12-25,ullapool_sst,place,2.21,0.000,0.09,,,24186,465691,band 120 rows; lane halo 8 rows; net_clk +0.25 (hold +0.16 fast); chain limit lifted in a copy
top-r01,2026-12-25,ullapool_sst,global_route,1.68,0.000,,5840,,24186,465691,trial route; net_clk +0.25; overflow mostly Metal3 and Metal5 over the east island
top-r02,2026-12-25,ullapool_sst,scan_stitch,,,,,,,,3185 core_clk and 1472 net_clk flops for 3 and 1 chains of at most 650; stitch stops
top-r03,2026-12-25,ullapool_sst,place,2.64,0.000,0.06,,,23631,456487,adopted outline (120 rows; halo 8 rows); lane views from the routed lane; net_clk +0.22 (hold +0.16 fast); chain limit lifted in a copy
top-r03,2026-12-25,ullapool_sst,global_route,2.79,0.000,,2158,,23631,456487,trial route; net_clk +0.20
lane-r04,2026-12-25,sst_lane,cts,0.369,0.000,0.10,,,,,depth 4; macro branch tapped at the clock pin; macro advance 0.312 ns; skew 0.350 ns (placed estimate)
lane-r04,2026-12-25,sst_lane,global_route,0.592,0.000,0.10,17,,,,clock nets without non-default rule (110 tracks with it); blockages cut back 1.0 um at the macro pin edges
lane-r04,2026-12-25,sst_lane,route,0.676,0.000,0.08,,166,11914,192105,extracted; 166 router markers between the back-to-back macros (580 before the blockage cut)
lane-r04,2026-12-25,sst_lane,signoff,0.593,,0.097,,424,11914,192050,FAIL: drc M4.b 160 and NW.b1 264 at the macro pairs; 3 scan_out ports without buffer; mutants 83.3%
lane-r05,2026-12-25,sst_lane,cts,0.384,0.000,0.10,,,,,depth 5; macro advance 0.330 ns; skew 0.364 ns (placed estimate); ro_pop test_mode and 3 scan_out ports buffered again
lane-r05,2026-12-25,sst_lane,global_route,0.477,0.000,0.10,112,,,,slew and load repaired with 20% in hand; overflow within free tracks in the spine beside macros 0 and 1
lane-r05,2026-12-25,sst_lane,route,0.549,0.000,0.09,,166,13070,210587,extracted; ECO found nothing to repair; lane skew 0.373 ns; insertion 1.490 ns at the slow corner
lane-r05,2026-12-25,sst_lane,signoff,0.360,,0.116,,424,13062,210528,OPEN: drc M4.b 160 and NW.b1 264 at the macro pairs and mutants 83.3% pending; IR drop 0.11%
lane-r05,2026-12-25,sst_lane,route,0.611,0.000,0.10,51,0,12952,210225,trial in a copy: one row between the macros of each pair; sign-off drc and routing pass
top-r04,2026-12-25,ullapool_sst,scan_stitch,,,,,,,,9 top chains: 16-21 of 533-534 core_clk flops and 22-24 of 512-513 net_clk flops; chain ends checked; 10 scan ports given buffers
top-r05,2026-12-25,ullapool_sst,place,2.06,0.000,0.09,,,21837,446573,net_clk +0.83; repair cells join their islands
top-r05,2026-12-25,ullapool_sst,cts,1.67,0.000,0.10,,,23069,467988,trunk and taps; core insertion 3.34 ns; block skew 0.45 ns; net skew 0.11 ns (slow)
top-r05,2026-12-25,ullapool_sst,global_route,1.70,0.000,0.09,0,,24377,476441,untimed first route; thinned strap stacks; net_clk +0.77
top-r05,2026-12-25,ullapool_sst,detailed_route,,,,,0,,,0 antenna violations; ECO found nothing to repair
top-r05,2026-12-25,ullapool_sst,final,1.71,0.000,0.09,,0,24377,476441,extracted; net_clk +0.80; block skew 0.64 ns (slow)
lane-r06,2026-12-25,sst_lane,signoff,0.552,,0.117,,0,12910,210062,OPEN: mutants 83.3% pending; one row between each back-to-back macro pair; DRC and LVS clean; IR drop 0.05%
top-r07,2026-12-25,ullapool_sst,final,0.63,0.000,0.08,0,0,24315,476189,FIFO rows as registers (17445 cells at synthesis); place density 0.62 clears 1 track of overflow at the root island; core +1.76 ns; block skew 0.65 ns (slow)
lane-r06,2026-12-25,sst_lane,signoff,0.552,,0.117,,0,12910,210062,PASS: 28 checks passed after the bench caught 29 of 30 lane mutants
top-r06,2026-12-25,ullapool_sst,signoff,0.86,,0.05,,,24377,476441,whole run on the top-r05 layout stopped in drc; design rtl mutants and lvs failed and were mended later; IR drop 0.05%
top-r07,2026-12-25,ullapool_sst,signoff,0.794,,0.006,0,0,24315,476630,PASS: 30 checks passed, the kit's extra DRC rules left out as at a release; the lane's PASS run counted for levels and LVS
clean-r01,2026-12-25,both,signoff,,,,,,,,make signoff from a clean checkout of 71f2fbf: both levels SIGNOFF PASS; own checks pass but flat-timing (-0.055 ns in shift); hand-off views written
lane-r07,2026-12-25,sst_lane,global_route,-0.539,-1.543,,1072,,,207812,trial route of placement; spine 100 um; rows 28/32/18; use 48.2%; spines of 80 and 90 um overflowed by 10420 and 7864
lane-r07,2026-12-25,sst_lane,final,0.387,0.000,0.099,,0,13062,210993,flow read at nominal RC
lane-r07,2026-12-25,sst_lane,signoff,-0.150,,0.132,,0,13062,210950,FAIL: output setup and slew on ro_data[141] behind a 1700 um net
lane-r07,2026-12-25,sst_lane,final,0.091,0.000,0.109,,0,13257,212363,ECO and final on RC corner copies; long nets split again; ECO setup margin 0.15 ns
lane-r07,2026-12-25,sst_lane,final,-0.227,-3.936,0.101,3358,0,13439,214462,trial dropped: readout head registers fixed at their pins
lane-r07,2026-12-25,sst_lane,signoff,0.148,,0.145,,0,13257,212360,PASS: 28 checks; record written again
top-r08,2026-12-25,ullapool_sst,global_route,,,,1,,,,stopped: one track of overflow at the west side of mux2 under lane 2
top-r08,2026-12-25,ullapool_sst,eco,0.084,,0.106,0,0,26068,491485,shift mode in the ECO; shift balance before repair; about 1500 hold cells
top-r08,2026-12-25,ullapool_sst,final,1.19,0.000,0.10,0,0,24959,483568,mux regions at readout width; shift balance after repair; ECO hold margin 0.05 ns in both modes
top-r08,2026-12-25,ullapool_sst,signoff,0.785,,0.118,0,0,24959,483570,every check passed but record: die area, and an antenna diode on the net_rst_n wire that the four reset-pin exceptions now count
clean-r02,2026-12-25,both,signoff,,,,,,,,make signoff from a clean checkout of c5e05fa in 21 min 42 s: both levels SIGNOFF PASS with record; every own check passes; hand-off views written
top-r08,2026-12-25,ullapool_sst,signoff,,,,,0,,,drc alone with the kit's extra rules: passed in 1358 s; the top's sign-off now runs them
clean-r03,2026-12-25,both,signoff,,,,,0,,,make signoff from a clean checkout of d1ef94d in 33 min 30 s with the kit's extra DRC rules at the top: both levels SIGNOFF PASS; every own check passes
lane-r08,2026-12-26,sst_lane,place,,,,,,,,spine crossings counted by kind (333 and 342 beside macros 0 and 1); each macro's slice fenced in the region its pins face; 278 and 276 crossings at 100 um
lane-r09,2026-12-26,sst_lane,global_route,,,,,,,,spines of 85 to 90 um on the regions of lane-r08; 90 um met the die goal but bands 1 and 2 placed at 80% and 81% and the upper readout outputs failed
lane-r10,2026-12-26,sst_lane,final,0.178,0.000,0.090,,0,13053,212136,FIFO of slices 3 and 4 in the main region, Im products in band 2; spine 90 um, rows 26/30/18; die 779.52 x 2222.64 um
lane-r10,2026-12-26,sst_lane,signoff,0.299,,0.089,,0,13053,212136,SIGNOFF PASS with the die area goal met (1732592 um2)
top-r09,2026-12-26,ullapool_sst,global_route,,,,1947,,,,offload east and islands filling a 58-row band under an 8-row halo on the lane of lane-r07; density 0.58
top-r09,2026-12-26,ullapool_sst,global_route,,,,403,,,,70-row band and 4-row halo; parser and header copies padded next: 282
top-r09,2026-12-26,ullapool_sst,global_route,,,,3,,,,70 rows with the west lanes' readout cells fixed, alternating strap stacks and a net island; 64 rows gave 1626
top-r09,2026-12-26,ullapool_sst,eco,0.215,,0.100,,0,24352,441324,70-row band routed on the lane of lane-r07; die 3310.08 x 2536.38 um misses the goal
top-r10,2026-12-26,ullapool_sst,global_route,,,,4,,,,70-row band on the lane of lane-r10 with stacks on one rail in four and the root trunk split; 71/3 rows gave 7
top-r10,2026-12-26,ullapool_sst,signoff,0.265,,0.126,4,0,24679,443015,SIGNOFF PASS with both die area goals met; die 3269.76 x 2521.26 um
top-r10,2026-12-26,ullapool_sst,signoff,0.113,,0.115,7,0,23995,437454,port buffers pulled to their pins; SIGNOFF PASS with both goals met
release-1.0,2026-12-26,both,signoff,,,,,0,,,first attempt: make signoff from a clean checkout of 5e1cfde in 30 min 14 s: both levels SIGNOFF PASS; own checks pass; check-handoff fails on tx_axis_tready hold (16 to 37 ps pessimistic); port buffers then pulled to their pins
release-1.0,2026-12-26,both,signoff,,,,,0,,,make signoff from a clean checkout of 3670d20 in 30 min 54 s: every step passed; signoff run --release passed at both levels
lane-r11,2026-12-26,sst_lane,signoff,0.387,,0.104,,0,13596,215248,eight spare clusters (136 cells) fixed before placement; metal fill ahead of the ECO; SIGNOFF PASS (commit 3e12e64)
top-r11,2026-12-26,ullapool_sst,signoff,0.319,,0.113,3,0,25266,452246,18 spare clusters (306 cells); metal fill to TopMetal1; port buffers pulled again after the tree; SIGNOFF PASS (commit 3e12e64)
density-r02,2026-12-26,both,signoff,,,,,,,,density rules on the filled layouts of c4bfcc3: only TM2.c fails at both levels and TM1.c in the lane; Metal1 to Metal5 36.3% to 45.7%; TopMetal1 37.2% at the top
release-1.1,2026-12-26,both,signoff,,,,,0,,,make signoff from a clean checkout of c4bfcc3 in 45 min 23 s: every step passed; signoff run --release passed at both levels
release-1.0,2026-12-26,both,signoff,,,,,0,,,rebuilt: make signoff from a clean checkout of 3670d20 in 29 min 22 s: every step passed, both record checks passed
base-1.1,2026-12-26,both,signoff,,,,,,,,release 1.1 rebuilt from c4bfcc3: final DEF and GDS (time stamps cleared) of both levels match the recorded digests
eco-r01,2026-12-26,ullapool_sst,estimate,2.248,,,,,,,DSCP cone planned at base_fold_q on 36 spares in east_5 to east_8; estimate from the spare list with fill counted
eco-r02,2026-12-26,ullapool_sst,signoff,0.316,,0.113,,0,25266,452246,DSCP patch on 39 spares routed with other nets held; patched flops' setup +1.66 ns; 7 masks (Metal1 to Metal4; Via1 to Via3); 0 cells changed; 72 nets rerouted; SIGNOFF PASS under the release configuration
all-layer-r01,2026-12-26,ullapool_sst,signoff,0.094,,0.114,,0,25009,450479,changed RTL through every layer under the main configuration: SIGNOFF PASS; recorded as the main configuration's figures
density-r03,2026-12-26,ullapool_sst,signoff,,,,,,,,density rules on release 1.2's ECO top: only TM2.c fails; Metal1 to Metal5 36.33% to 44.05%; TopMetal1 37.16%
release-1.2,2026-12-26,both,signoff,,,,,0,,,make signoff from a clean checkout of 0a938db in 41 min 36 s: every step passed; signoff run --release passed at both levels under the release configurations
band-r01,2026-12-26,ullapool_sst,global_route,,,,25743,,,,trial 1: 58 rows; parser header copies offload and packetizer in one region; their buses ran along it (1281 nets at one cut)
band-r01,2026-12-26,ullapool_sst,global_route,,,,9349,,,,trial 2: 58 rows; the three fenced apart; synthesis joined two lanes' merge stages into AOI22 cells between their pins
band-r01,2026-12-26,ullapool_sst,global_route,,,,361,,,,trial 3: 58 rows; each lane's merge stage an instance of its own; 954 nets at the busiest cut
band-r01,2026-12-26,ullapool_sst,global_route,,,,27,,,,trial 4: 60 rows; 160-bit readout
band-r01,2026-12-26,ullapool_sst,signoff,-0.115,,0.11,4,0,,,trial 5: 62 rows routed; sign-off slack check only; net_flush's path across the band and back
band-r01,2026-12-26,ullapool_sst,signoff,0.240,,0.119,0,0,,,trial 6: 62 rows; net-side reset logic moved in full; sign-off slack check only
band-r01,2026-12-26,ullapool_sst,signoff,0.347,,0.112,1,0,,,trial 8: 58 rows with the readout narrowed to 80 bits; sign-off slack check only; placed cells use 60.4% of the band
band-r01,2026-12-26,ullapool_sst,global_route,0.94,,0.15,3,0,,,trial 9: 60 rows narrowed; flow's final figures; band use 58.4% at placement
lane-r12,2026-12-26,sst_lane,global_route,,,,473,,,,readout FIFO of 80-bit half entries; 473 nets across the spine beside macros 0 and 1 against 305 tracks
lane-r12,2026-12-26,sst_lane,signoff,0.353,,0.118,,0,13625,216491,word entries with a half step at the head; vias at the LEF's resistance; sign-off slack check only
timing-gaps-r01,2026-12-26,both,analysis,,,,,,,,reset path gap 0.265 ns on release 1.2's all-layer build (0.394 ns from via resistance); lane views' part of the top's gap to flat timing from 176 ps to 23 ps
lane-r12,2026-12-26,sst_lane,signoff,0.492,,0.124,,0,13481,216416,placement repair margin 0.55 ns; 52.49% at placement; SIGNOFF PASS under the main configuration
release-1.3,2026-12-26,both,signoff,0.263,,0.120,4,0,79705,468137,make signoff from a clean checkout of a901d48 in 40 min 4 s: every step passed; signoff run --release passed at both levels; band 60 rows at 58.1%
density-r04,2026-12-26,both,signoff,,,,,,,,density rules on release 1.3: TM2.c fails at both levels and TM1.c in the lane; top Metal1 to Metal5 36.18% to 44.22%; TopMetal1 37.20%
lane-r13,2026-12-26,sst_lane,signoff,0.180,,0.144,,0,13241,214549,local gates on the readout FIFO; outline of 26/29/16 rows; SIGNOFF PASS under the main configuration
top-r12,2026-12-26,ullapool_sst,signoff,0.454,,0.117,,0,22219,449011,local gates on 10 banks and the TX FIFO rows; band of 56 rows at 57.9%; SIGNOFF PASS under the main configuration
release-1.4,2026-12-26,both,signoff,0.454,,0.117,,0,75183,449011,make signoff from a clean checkout of d5023c0 in 45 min 14 s: every step passed; signoff run --release passed at both levels
base-1.4,2026-12-27,both,rebuild,,,,,,,,release 1.4 rebuilt from d5023c0 in 4 min 23 s; both final DEFs and both cleared GDS digests equal the record
eco-r03,2026-12-27,ullapool_sst,eco_route,0.30,0.000,0.10,,0,22219,449011,taps on the flops' nets: 14 spares; Metal1 to Metal5 and Via1 to Via4 changed
eco-r03,2026-12-27,ullapool_sst,eco_route,,,,,,,,taps on low copies with bit 7 inverted: DRT-0073 at spare_config_1_inv_1/Y; not routed
eco-r03,2026-12-27,ullapool_sst,eco_route,0.16,0.000,0.10,,0,22219,449011,nets beside the used spares freed up to Metal4: 15 spares; Metal1 to Metal4 and Via1 to Via3 changed; worst path on the patch
eco-r03,2026-12-27,ullapool_sst,eco_route,0.30,0.000,0.10,,0,22219,449011,cost with twice the longest chain (release): patch +1.58 ns setup and +0.70 ns hold; worst path the base's
lane-eco,2026-12-27,sst_lane,signoff,0.180,,0.144,,0,13241,214549,release 1.4's lane under the ECO configuration with frozen netlist checks; SIGNOFF PASS in 9 min 13 s
top-eco,2026-12-27,ullapool_sst,signoff,0.454,,0.117,,0,22219,449011,release 1.4's top with the interval bound patch under the ECO configuration: frozen 12 of 12 (39 nets rerouted); SIGNOFF PASS in 27 min 35 s
release-1.5,2026-12-27,both,signoff,0.454,,0.117,,0,75183,449011,make signoff from a clean checkout of 6ab669e in 54 min 5 s: every step passed; signoff run --release passed at both levels; main configurations passed on the same layouts
density-r05,2026-12-27,both,signoff,,,,,,,,density rules on release 1.5: TM2.c fails at both levels and TM1.c in the lane; top Metal1 to Metal5 36.60% to 44.38%; TopMetal1 37.21%; lane as release 1.4
grade-r01,2026-12-27,both,trial,-0.744,-97.249,0.000,,,75183,449011,release 1.5's final layouts timed at 9.091 ns before any change: flat 324 failing setup endpoints (worst -0.744 operand to product), lane alone 142 (worst -0.823 capture from the top), top with lane views 12 (worst -0.613 header); hold met
grade-r02,2026-12-27,both,bench,,,,,,,,release 1.5's bench at 9.091 ns: 11 of 12 runs pass in both simulators; bypass fails from about 9.02 to 9.11 ns by its spectrum's alignment with the frames; offload 7591 cycles
grade-r03,2026-12-27,sst_lane,global_route,,,,13438,,12225,201707,all three datapath groups bounded at 7.0 ns in synthesis: products shared across bands; global route overflows beside macro 2
grade-r03,2026-12-27,sst_lane,global_route,,,,2798,,12443,203137,products alone bounded at 7.0 ns: 339 nets cross beside macro 2 on 305 tracks; global route overflows
grade-r03,2026-12-27,sst_lane,final,0.185,0.000,0.115,0,0,13020,213388,Im cross products built apart: 291 nets cross; rows 26/29/16; band 2 77.2%
grade-r03,2026-12-27,sst_lane,global_route,,,,8243,,,200740,Im multipliers kept in the main region: band 2 63.6%; the main region's spine overflows
grade-r03,2026-12-27,sst_lane,global_route,,,,5503,,,,one Im multiplier kept in the main region: overflows
grade-r03,2026-12-27,sst_lane,signoff,0.321,,0.135,,0,13679,217684,rows 26/28/17: band 2 74.3%; SIGNOFF OPEN at 9.091 ns (bench bypass and the checks that need it); SIGNOFF PASS at 10.0 ns
grade-r03,2026-12-27,ullapool_sst,signoff,0.453,,0.116,,0,22613,449599,SIGNOFF OPEN at 9.091 ns (bench bypass and the checks that need it); SIGNOFF PASS at 10.0 ns; flat with fill +0.160 setup +0.064 hold; 73.18 mW at 110 MHz
grade-r04,2026-12-27,both,signoff,0.453,,0.116,,0,77329,449599,make signoff from a clean checkout of f718b1b in 73 min 17 s: every step but check-handoff passed; OPEN at 9.091 ns (bench bypass), PASS at 10.0 ns; --release PASS at both levels at 10.0 ns
grade-r05,2026-12-27,sst_lane,final,0.204,0.000,0.113,,,,,READOUT_DEPTH 4 on rows 26/28/17: placed 48.00%
grade-r05,2026-12-27,sst_lane,global_route,,,,3297,,,,READOUT_DEPTH 4 on rows 17/27/17: 295 nets across 212 tracks under macro 0; stopped
grade-r05,2026-12-27,sst_lane,final,0.229,0.000,0.112,,,,,READOUT_DEPTH 4 on rows 22/27/17: placed 49.87%
grade-r05,2026-12-27,sst_lane,final,0.177,0.000,0.115,,,,,READOUT_DEPTH 4 on rows 20/27/17: placed 50.54%
grade-r05,2026-12-27,sst_lane,final,0.149,0.000,0.118,,,12471,199749,READOUT_DEPTH 4 on rows 19/26/17: placed 51.73%; band 2 76.5%; insertion 1.869 ns over 1.8
grade-r05,2026-12-27,sst_lane,final,0.159,0.000,0.116,,0,12487,199139,READOUT_DEPTH 4 on rows 18/27/17: placed 51.57%; band 2 74.3%; insertion 1.796 ns; taken
grade-r05,2026-12-27,ullapool_sst,final,0.43,0.000,0.11,,0,22866,452324,on the lane of rows 18/27/17: die 3269.76 x 2422.98 um
grade-r05,2026-12-27,sst_lane,signoff,0.234,,0.139,,0,12487,199139,SIGNOFF PASS at 9.091 ns (29 checks)
release-1.6,2026-12-27,both,signoff,0.415,,0.116,,0,72814,452324,make signoff from a clean checkout of 027bf4f in 77 min 4 s: every step passed but the record of ullapool_sst-100mhz (lane power from a 9.091 ns lane release run started beside it); run again after the lane's 10.0 ns run it passed; --release PASS at both levels
reset-r01,2026-12-27,ullapool_sst,final,0.35,0.000,0.11,,0,22983,454112,tvalid dropped on the net reset request; lane unchanged (DEF equal to release 1.6's); net_clk setup +0.47 ns
power-r02,2026-12-27,both,power,,,,,,72931,,idle run with changing filterbank data: 22.13 of 73.44 mW at 9.091 ns (30.1%); 30.3% at 10.0 ns; release 1.6's layouts 29.9%
release-1.7,2026-12-28,both,signoff,0.515,,0.121,,0,72931,454112,make signoff in a clone of 3e7c193 in 121 min 54 s: lane PASS at both periods; top PASS at 9.091 ns; top 10.0 ns record failed on setup (+0.644 against +0.415) and was re-recorded; own checks failed in power-ratio alone; --release at cd0d743 PASS at both levels at 9.091 and 10.0 ns
