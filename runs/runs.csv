run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,util_pct,notes
layout-01,2026-12-25,213ab8f,place,-1.283,-5.680,-0.319,,,424579,56.3,netlist md5 9bebfac (29045 cells); datapath fenced east; 28% of the die over capacity at global route; total overflow not printed
layout-02,2026-12-25,213ab8f,place,-0.756,-32.875,-0.396,59529,,418216,55.5,netlist md5 9bebfac; fence removed
layout-03,2026-12-25,213ab8f,place,-0.043,-0.153,-0.380,44581,,413812,54.9,netlist md5 9bebfac; 30 um die margin and placer without route inflation; seed 1 of 3
layout-04,2026-12-25,213ab8f,place,-0.600,-16.325,-0.380,44805,,415528,54.7,RTL snapshot synthesized in build/layout (md5 6e714c5; 29307 cells); stitched netlist equivalent to the RTL
layout-05,2026-12-25,213ab8f,place,-1.711,-87.423,-0.383,53642,,423072,55.3,netlist md5 3acf0a7 (28976 cells); flow of layout-03
layout-06,2026-12-25,213ab8f,place,0.631,0.000,-0.383,49134,,417617,54.6,netlist md5 3acf0a7; repair_timing after legalization
layout-07,2026-12-25,213ab8f,place,0.853,0.000,-0.377,48652,,416064,55.4,RTL snapshot synthesized in build/layout (md5 7d8638d; 28329 cells); placed netlist equivalent to the RTL
layout-08,2026-12-25,c2bf017,place,0.820,0.000,0.219,11047,,407516,54.2,netlist md5 089842d (Q = 2); gaps thinned; bus stages penned at the gap ends; aspect 1.52 with 40 and 100 um gaps; density 0.60; seed 2; no gcell edge short of tracks
layout-09,2026-12-25,c2bf017,place,1.222,0.000,0.216,16384,,493397,54.6,netlist md5 7c0f2b6 (Q = 3); flow of layout-08 at aspect 1.52; 16123 and 16478 with seeds 2 and 3; 33616 at aspect 1.6
layout-10,2026-12-25,c2bf017,place,0.612,0.000,0.216,10369,,488206,54.0,netlist md5 7c0f2b6; placer room for routes on; 13722 with seed 2
layout-11,2026-12-25,c2bf017,route,0.519,0.000,0.066,,0,529013,58.5,netlist md5 7c0f2b6; placement of layout-10; sign-off slack met (0.654 / 0.080 ns) but 411 pins over the slew limit on scan_en; 131 ports without a buffer; clock slew 224 ps at tt
layout-12,2026-12-25,c2bf017,route,0.309,0.000,0.104,9340,0,513709,57.0,netlist md5 cf92105 (34937 cells); port buffers and 15% repair margins; 668 pins over the slew limit on scan_en; clock slew 205 ps at tt near a macro pin hung on a leaf
layout-13,2026-12-25,c2bf017,place,0.629,0.000,0.358,8436,,487058,54.0,netlist md5 cf92105; scan_en and test_mode free in the flow; macro clock pins left on the tree
layout-13,2026-12-25,c2bf017,cts,0.292,0.000,0.052,,,502788,55.8,clk insertion 5.38 / 2.09 ns and skew 0.171 / 0.124 ns at ss / ff; axi_clk 18 delay cells and 0.29 / 0.06 ns behind clk; macro clock pins within 0.07 ns of the registers
layout-13,2026-12-25,c2bf017,route,0.033,0.000,0.089,,0,523748,58.1,flow figures at ss and ff on its own extraction; sign-off slack 0.153 / 0.104 ns; electrical and clocks pass
layout-14,2026-12-25,a58ef9e,place,0.369,0.000,0.354,16740,,486122,54.0,netlist md5 a4e16bd (34908 cells) with the reset bypass as one kit mux; no gcell edge short of tracks; 8.5% of the die over 100%
layout-14,2026-12-25,a58ef9e,cts,0.142,0.000,0.066,,,513143,57.0,clk insertion 5.35 / 2.03 ns and skew 0.283 / 0.146 ns at ss / ff; axi_clk 17 delay cells and 0.19 / 0.05 ns after clk; clock slew aim 0.15 ns at ss
layout-14,2026-12-25,a58ef9e,route,0.100,0.000,0.082,,0,546478,60.7,351 macro feed buffers; sign-off setup 0.285 / hold 0.091 ns; 3 nets over the antenna ratio at macro pins; 4 pins over the slew limit and 2 over the load limit
layout-14,2026-12-25,a58ef9e,eco,-0.087,-0.298,0.113,,0,547235,60.8,flow figures on its own extraction; sign-off setup 0.011 / hold 0.112 ns; antenna and electrical and routing and clocks pass; 4 antenna feed buffers; 180 cells added and 27 resized
layout-15,2026-12-25,a58ef9e,place,0.741,0.000,0.356,15625,,492436,54.7,netlist md5 a4e16bd; and2_0 padded like conb_1; no gcell edge short of tracks; 7.8% of the die over 100%
layout-15,2026-12-25,a58ef9e,cts,0.476,0.000,0.058,,,514346,57.1,clk insertion 5.44 / 2.07 ns and skew 0.290 / 0.131 ns at ss / ff; axi_clk 12 delay cells and within 0.011 ns of clk; macro clock pins 0.012 to 0.136 ns early
layout-15,2026-12-25,a58ef9e,route,0.445,0.000,0.028,,0,534309,59.3,343 macro feed buffers; sign-off setup 0.581 / hold -0.001 ns; 4 antenna nets at macro pins; 1 pin over the slew limit
layout-15,2026-12-25,a58ef9e,eco,0.444,0.000,0.091,,0,537742,59.7,ECO on the route's quick sign-off; 4 antenna feed buffers; 801 cells added and 83 resized; flow figures on its own extraction
layout-15,2026-12-25,a58ef9e,signoff,0.581,0.000,0.074,,0,522799,88.1,SIGNOFF PASS with 29 checks; worst setup at ss_100C_1v60 and worst hold at ff_n40C_1v95 in both modes; area and utilization as sign-off counts them (cells without fill over the core with macros)
layout-16,2026-12-25,18f85eb,place,0.672,0.000,0.347,0,,498682,55.9,die 1.53:1 at 45%; real tracks (adjustments 0.07/0.03/0/0 and no closer tracks); four met4 straps a column; rows 10 um off the channel faces; 0 tracks over at placement
layout-16,2026-12-25,18f85eb,cts,0.550,0.000,0.054,,,515832,57.9,leaves of 64 within 250 um; clk insertion 4.80 / 1.82 ns and skew 0.249 / 0.117 ns at ss / ff; 363 hold buffers
layout-16,2026-12-25,18f85eb,route,0.487,0.000,0.123,1,0,538011,60.4,345 macro feed buffers; 21 tracks over at the stage's first global route and 1 at each global route before detailed routing; 1048 hold buffers before and 108 after detailed routing
layout-16,2026-12-25,18f85eb,eco,0.487,0.000,0.123,,0,538068,60.4,ECO on the route's partial sign-off; 18 cells added (7 for hold) and 7 resized; flow figures on its own extraction
layout-17 corner-1,2026-12-25,4ca87b9,global route,-0.002,,,6370,,,,corner arrangement at 1.63:1 as planned; 4236 tracks over at placement; request stages at the far end of the shared gaps
layout-17 corner-2,2026-12-25,4ca87b9,global route,0.098,,,2071,,,,request stages at the gap mouths; north pins over an 82 um gap; 1467 tracks over at placement
layout-17 corner-3,2026-12-25,4ca87b9,global route,0.112,,,1155,,,,request stages along the channel face; no rows beside the prior macros; 859 tracks over at placement
layout-17 rows-156,2026-12-25,4ca87b9,global route,0.215,,,437,,,,released arrangement at 1.56:1; 41 tracks over at placement
layout-17 rows-156-strip,2026-12-25,4ca87b9,global route,0.419,,,46,,,,prior macros 10 um off the edge; strip held to 40% by the channel; 9 tracks over at placement
layout-17 rows-155-flush,2026-12-25,4ca87b9,global route,0.622,,,1,,,,1.551:1; flush prior macros; strip held to 40%; 0 tracks over at placement
layout-17,2026-12-25,b9f1989,place,1.016,0.000,0.337,0,,490640,54.2,1.551:1 with the settings of rows-155-flush; datapath region 58.9%
layout-17,2026-12-25,b9f1989,cts,0.232,0.000,0.070,,,511552,56.5,
layout-17,2026-12-25,b9f1989,route,-1.149,-15.512,0.120,309,0,530351,58.6,364 macro feed buffers; 5 tracks over at the stage's first global route; 3 and 309 at the global routes before the two detailed routes; misses on axi_clk to clk coefficient loads
layout-17,2026-12-25,b9f1989,eco,0.012,0.000,0.106,,0,532756,58.8,207 cells added and 50 resized; flow figures on its own extraction
layout-17,2026-12-25,b9f1989,signoff,-0.149,,,,,,,sign-off of the ECO database failed on setup (4 endpoints) and slew (64 pins at ss) at the coefficient loads; stopped before drc (runs/excerpts/signoff-layout17.txt)
layout-18-b1,2026-12-25,f08a04c,route,0.710,0.000,0.122,257,0,,,layout-17 placement with crossing hold delays (152 cells at the tree stage); 8 and 29 tracks over before the first detailed route; 257 after the routed hold repair with the incremental route (50 and 150 rounds asked: same)
layout-18-full,2026-12-25,f08a04c,route,0.258,0.000,0.118,2,0,533523,58.9,flush prior macros at 1.551:1; full route after the routed hold repair: 1 and 2 tracks over; 40 nets detoured 2.2 to 2.8 mm over the north prior macro
layout-18-full,2026-12-25,f08a04c,signoff,,,,,,,,"route's sign-off: slack passed, 164 slew pins at ss on detoured nets; three ECO rounds added 196, 194 and 190 cells without converging"
layout-18-mouth-40,2026-12-25,f08a04c,route,0.203,0.000,,76,,,,"floorplan trial, channel held to 40% before each gap mouth; 5 tracks at placement (0 and 1 without it)"
layout-18-pins-gap,2026-12-25,fcc1ffe,route,0.508,0.000,0.052,2516,0,,,"AXI, reset, scan pins over the gap before the prior column; 2,622 tracks at placement"
layout-18-north-12,2026-12-25,fcc1ffe,route,,,,12,0,,,"north prior macro 12 um down; 1 track at placement, 12 and 12 before the detailed routes; 4 detoured nets; ECO on own extraction 45, 3, 0 cells"
layout-18-north-8,2026-12-25,ba8f67c,route,0.684,,,16,0,,,"north prior macro 8 um down; 14 tracks at placement, 7 and 16 before the detailed routes; 2 detoured nets"
layout-18-north-16,2026-12-25,ba8f67c,route,0.504,,,31,0,,,"north prior macro 16 um down; 1 track at placement, 23 and 31 before the detailed routes; 1 detoured net"
layout-18-pins-prior-west,2026-12-25,ba8f67c,route,,,,932,0,,,"AXI, reset, scan pins over the north prior macro's west 150 um; 904 tracks at placement"
layout-18-north-9,2026-12-25,bcf3be6,place,,,,64,,,,"north prior macro 9.04 um down, edges 0.8 um above the gcell grid; 64 tracks at placement in the margin above it"
layout-18,2026-12-25,bcf3be6,place,0.284,0.000,0.347,1,,488575,54.0,"1.553:1, north prior macro 12 um down; 1 track over at its channel corner; starting utilization 45.3%; datapath region 56.6%"
layout-18,2026-12-25,bcf3be6,cts,0.321,0.000,0.055,,,517158,57.1,14 AXI clock delay cells
layout-18,2026-12-25,bcf3be6,route,0.112,0.000,0.095,12,0,544129,60.1,"9 tracks over before the first detailed route (its first call left 44 violations at the prior macros' corners, the second none), 12 before the last; 14 detoured nets routed again, 2 left"
layout-18,2026-12-25,bcf3be6,eco,0.068,0.000,0.095,,0,544607,60.1,"four rounds: 69, 18, 8, 1 cells added; figures on its own extraction"
layout-18,2026-12-25,bcf3be6,signoff,0.173,0.000,0.074,,0,,,"SIGNOFF PASS gibli_eq: 29 passed, on the build (runs/excerpts/signoff-layout18.txt)"
layout-19-release,2026-12-25,600508a,route,0.320,,0.104,14,0,,,"release settings, scratch run at 7 threads; 1 track at placement, 12 and 14 before the detailed routes; the tree differs from the build's (12 AXI clock delay cells against 14)"
layout-19-axi-clock,2026-12-25,600508a,route,0.236,,0.092,65,0,,,"AXI clock pin over the register block; 1, 57 and 65 tracks; the gap 2-3 mouth clear, 40 to 50 tracks in the channel at x 945-1000 and 1511-1518 um"
layout-19-prior-mirror,2026-12-25,600508a,route,0.058,,0.114,10,0,,,"prior macros mirrored (MXR90, R270); 3, 149 and 10 tracks; the corridor above the north prior macro overflowed"
layout-19-routability,2026-12-25,600508a,route,0.320,,0.104,14,0,,,"placer's full routability mode; the release settings' figures exactly"
layout-19-units,2026-12-25,600508a,route,-0.043,-0.043,,391,0,,,"mapper, output FIFO and MMSE held to parts of the east end, AXI clock pin moved; 262, 315 and 391 tracks; datapath region 65.9%"
layout-19-draws,2026-12-25,600508a,route,,,,,,,,"placement seeds 1 to 7 of the release settings and of the AXI clock pin move: 4 to 455 and 0 to 2357 tracks before the first detailed route (runs/layout-19.rst)"
layout-20a,2026-12-26,f208b96,signoff,0.344,,0.099,,0,552621,,"4 register spare sites over the whole register block; SIGNOFF PASS, but the release 1.4 change missed the slew limit up to 4.49 ns"
layout-20b,2026-12-26,7d5b103,signoff,-0.214,-1.027,0.055,,0,,,"2 register sites among the slave's cells; routed fix stage left 5 canceller endpoints missing setup"
layout-20c,2026-12-26,7d5b103,place,0.570,,,,,,,"crowded core sites moved to the nearest cell under 70%: east strip emptied, logic 553 um from a spare; stopped"
layout-20d,2026-12-26,7d5b103,eco,0.173,0.000,0.090,,0,,,"crowded sites moved within 100 um; release 1.4 change missed slew by 0.1 ns at the slave's read data gate"
layout-20,2026-12-26,f7b1dd8,signoff,0.119,0.000,0.084,48/54,0,538535,59.9,"release 1.3: 44 core and 6 register spare modules, 1000 cells; SIGNOFF PASS gibli_eq"
metal-eco-01,2026-12-26,e8ed9d8,signoff,0.119,0.000,0.084,,0,538535,59.9,"release 1.4: 33 spare cells, 61 nets touched, 349 rerouted; SIGNOFF PASS gibli_eq_eco"
layout-21a,2026-12-26,37de2fa,route,0.336,0.000,0.099,30/32,0,,,"own clock network (CLOCK_TREE_METHOD=own), sign-off before the ECO: mean clk arrival 4.47 ns at ss, skew 1.05 ns, 744 clock pins over the slew limit at tt; not released"
layout-21b,2026-12-26,8170ea5,route,0.497,0.000,0.069,269/441,0,,,"tree builder, slew aim 0.4 ns, sink slew 0.2 ns, default wide rule on half its levels; sign-off before the ECO: 5.14 ns, skew 0.40 ns"
layout-21c,2026-12-26,66b4142,signoff,0.804,0.000,0.070,30/32,0,529537,87.9,"builder without the wide rule; core derived from the new netlist two sites narrow (die 2482.6 um); 124.1 mW; sign-off failed only on ir (power sources off the narrower die) and record"
layout-21d,2026-12-26,66b4142,route,0.604,0.000,0.077,47/51,0,,,"release 1.4's core kept (die 2483.5 um); builder at 0.2 ns of skew within 250 um: 1,107 tree cells, sign-off before the ECO 5.76 ns mean and 0.45 ns skew at ss, 1,465 hold buffers"
layout-21,2026-12-26,bc4d37f,signoff,0.570,0.000,0.080,0/5/7,0,511116,87.4,"release 2.0: tree builder with 0.4 ns inner slew, 0.2 ns at the sinks, leaves to 300 um, 0.3 ns of balance, no wide rule; clk 4.83 ns at ss, skew 0.397 ns, 897 tree cells; 121.2 mW; SIGNOFF PASS gibli_eq"
layout-22a,2026-12-26,c6d31c3,eco,0.371,0.000,0.073,,0,,,"hold repaired before routing only where it misses, top gates sdlclkp_4; routed repair to 0.04 ns took 422 hold buffers and the ECO padded 367 more: 570 hold buffers, 179 crossing cells, 10,943 repair cells; sign-off slack and electrical only"
layout-22b,2026-12-26,2e9480a,signoff,0.498,0.000,0.046,,0,514228,87.4,"routed and ECO hold repair only where ends miss: 203 hold buffers, 179 crossing cells, 10,941 repair cells; clk 4.81 ns at ss, skew 0.425 ns; 121.3 mW; sign-off failed only on record (excepted endpoints 2,186 against 2,178)"
layout-22c,2026-12-26,d19cd46,signoff,0.300,0.000,0.042,,0,506352,87.2,"setup repair on the global routes only on paths under 0.2 ns: 10,300 repair cells, 203 hold buffers, 179 crossing cells; 120.3 mW; clk 4.85 ns, skew 0.452 ns; the ECO's slew repair took setup from 0.428 to 0.300 ns and the repairs had sized the datapath gate back to sdlclkp_1; SIGNOFF PASS gibli_eq, setup under the aim of 0.35 ns"
layout-22d,2026-12-26,18b5fa5,signoff,0.480,0.000,0.055,,0,507857,87.3,"top gates sized and kept before the tree, ECO setup repair to 0.35 ns: 11,073 repair cells, 287 hold buffers, 190 crossing cells; the builder then made a later tree, clk 6.08 ns at ss, skew 0.459 ns, 13.9 mW in the clock network, 122.1 mW; SIGNOFF PASS gibli_eq"
layout-22,2026-12-26,86b6b54,signoff,0.501,0.000,0.033,0/5/4,0,501221,87.1,"release 2.1: hold repaired only where it misses before the ECO, ECO hold only under its margin, setup repair on the global routes only on paths under 0.2 ns, ECO setup to 0.35 ns, top gates sdlclkp_4 after the tree; 10,999 repair cells, 179 hold buffers, 177 crossing cells; clk 4.87 ns at ss, skew 0.451 ns, 897 tree cells; 120.4 mW; SIGNOFF PASS gibli_eq, clean run 35 of 35"
layout-23a,2026-12-26,53f03d7,route,,,,2954/1647/,,,,"release 3.0's first netlist (39,229 cells) in release 2.1's outline and flow: placement global route 52.7% of the tracks and 2,954 over, 1,647 before detailed routing; detailed routing stopped at 7,637 violations, not converging"
layout-23b,2026-12-26,1a578af,global route,,,,4990/6316/,,,,"trial: single-port inputs folded into a byte beside the pins (40,677 cells); datapath region 67.2%"
layout-23c,2026-12-26,405af8d,global route,0.092,0.000,,2737/5425/,,,,"trial: operations on the stores' read requests, forced mismatch, expected word as a code (39,007 cells); datapath region 66.4%"
layout-23,2026-12-26,405af8d,route,0.666,0.000,0.044,2737/4018/,,,,"full flow of 405af8d: setup after the tree +0.666 ns; detailed routing stopped at 3,919 to 4,777 violations, not converging; the MMSE placed in the channel before column 2"
layout-23d,2026-12-26,405af8d,global route,-0.068,-0.178,,1283/1678/,,,,"trial: MMSE held to the south half of the gap before the prior column (unit region, not reviewed); datapath region 68.1%"
layout-23e,2026-12-26,405af8d,global route,-3.112,-276.220,,3643/5509/,,,,"trial: MMSE as layout-23d and the self-test controller held to the north half; datapath region 72.2%"
layout-23f,2026-12-26,7671db4,global route,0.163,0.000,,2385/2634/,,,,"trial: prior store test registers split by port (38,208 cells), release 2.1's flow settings; datapath region 69.8%"
layout-23g,2026-12-26,7671db4,global route,-0.649,-80.685,,1387/1437/,,,,"trial: layout-23f with the MMSE held as in layout-23d; datapath region 67.2%"
layout-23h,2026-12-26,7671db4,global route,0.267,0.000,,2301/2116/,,,,"trial: core derived at 45% from the new netlist (die 2,507.9 x 1,618.4 um, 4.06 mm2, channel 219.6 um); datapath region 60.8%; the overflow moves to the gap before the prior column, around the north prior macro's read flip-flops"
layout-23j,2026-12-26,8e7c330,global route,0.069,0.000,,2022/1969/,,,,"trial: prior macros tested through their write register and the read requests, no multiplexer at their pins (37,970 cells), release 2.1's flow settings; datapath region 65.7%; the controller split across the prior column"
layout-23i,2026-12-26,7671db4,global route,0.293,0.000,,1865/1833/,,,,"trial: core derived at 45% (die 2,507.9 x 1,618.4 um) and the MMSE held to the south half of the gap before the prior column; datapath region 62.3%; overflow left at the gap mouths and in the north die margin"
layout-23k,2026-12-26,8e7c330,global route,-1.823,-105.991,,4027/2765/,,,,"trial: layout-23j's netlist with a core derived at 45% (die 2,507.9 x 1,618.4 um); datapath region 61.6%"
layout-23l,2026-12-26,8e7c330,global route,0.157,0.000,,1038/1746/,,,,"trial: layout-23j's netlist with the MMSE held to the south half of the gap before the prior column (unit region, not reviewed); datapath region 67.2%"
layout-24a,2026-12-26,c2f5977,global route,,,,1023//,,,,"trial: release 3.0 netlist (38,710 cells) in release 2.1's core with its flow settings, placement seed 1; 49.86% of the tracks used"
layout-24b,2026-12-26,c2f5977,global route,,,,1102//,,,,trial: layout-24a with placement seed 2; 49.53% of the tracks used
layout-24c,2026-12-26,c2f5977,global route,,,,424//,,,,"trial: layout-24a with the MMSE held to the south half of the gap before the prior column (unit region), seed 1"
layout-24d,2026-12-26,c2f5977,global route,,,,58//,,,,trial: layout-24c with placement seed 2
layout-24e,2026-12-26,c2f5977,global route,,,,812//,,,,trial: layout-24c and the self-test controller held to the north half of the gap
layout-24f,2026-12-26,c2f5977,global route,,,,5566//,,,,trial: layout-24c and the self-test controller held to the south half of the gap
layout-24g,2026-12-26,c2f5977,global route,,,,1010//,,,,trial: the self-test controller alone held to the north half of the gap
layout-24h,2026-12-26,c2f5977,global route,,,,2130//,,,,"ablation: the shadow's folds taken out (37,826 cells), release 2.1's core"
layout-24i,2026-12-26,c2f5977,global route,,,,353//,,,,"ablation: the self-test never started, its registers kept by synthesis (38,312 cells), release 2.1's core"
layout-24j,2026-12-26,c2f5977,global route,,,,45//,,,,"ablation: both (36,217 cells), release 2.1's core"
layout-24k,2026-12-26,86b6b54,global route,,,,0//,,,,"control: release 2.1's netlist with the flow of the head, seeds 1, 2 and 3 gave 0, 86 and 0; 42.74% of the tracks used at seed 1"
layout-24l,2026-12-26,c2f5977,global route,,,,8//,,,,"trial: core derived at 45% (die 2,509.8 x 1,618.4 um), seeds 1, 2 and 3 gave 8, 26 and 395; 43.22% of the tracks used at seed 1"
layout-24m,2026-12-26,c2f5977,global route,,,,367//,,,,trial: layout-24l with the MMSE held to the south half of the gap before the prior column
layout-24,2026-12-26,33bb37b,signoff,0.351,0.000,0.020,8/24/15,0,551202,86,"release 3.0 netlist of c2f5977 in the outline derived at 45% (die 2,509.8 x 1,618.4 um); SIGNOFF PASS 29 passed; 8 tracks over in the ECO's global route; scan test 97.74%, under 98%"
layout-25,2026-12-26,4d98957,eco,0.520,0.000,0.029,481/200/5,,,86,"wrappers hold a selected macro's read flip-flops in test mode (38,413 cells), outline derived at 45% (2,510.2 x 1,615.7 um); register block in the gap before the prior column; 131 slew pins over before the ECO; ECO detailed route stopped at 5 to 16 violations after 120 starts; seeds 2 and 3 gave 253 and 2,039 at placement"
layout-26,2026-12-26,4d98957,eco,0.054,0.000,0.022,2/51/52,,,86,"layout-25 with the register block held to the north half of the east strip (unit region, reviewed R9-1 to R9-7); 53 slew pins over before the ECO; ECO detailed route stopped at 18 to 29 violations after 79 starts; seeds 2 and 3 gave 284 and 9 at placement; region not kept"
layout-26b,2026-12-26,4d98957,global route,,,,3155//,,,,"trial: register block held to the channel between the prior macros, seed 1 (seed 2: 1,837)"
layout-27a,2026-12-27,82ef1cd,eco,-1.659,-1.659,-0.003,679/2189/,0,,87,"release 3.1 netlist (37,351 cells) in the outline derived at 45% (2,503.3 x 1,615.7 um), register block free, at the north end of the gap before the prior column; setup miss on axi_rst_n to irq before the ECO; ECO stopped on 155 antenna violations after 3 rounds of diodes"
layout-27b,2026-12-27,7b0e35f,route,,,,11/50/,,,86,"release 3.0's core (2,509.8 x 1,618.4 um), register block free, again at the north end of the gap; detailed route 4, 3 and 2 violations after three calls at the north prior macro's south-west corner (1,937, 907 um); stage stopped"
layout-27c,2026-12-27,7b0e35f,route,,,,11/50/,,,86,"layout-27b with up to six detailed route calls; stopped by hand in the second call once layout-27e had closed"
layout-27d,2026-12-27,7b0e35f,place,,,,275//,,,,"trial: layout-27b with placement seed 2, register block free"
layout-27e,2026-12-27,7b0e35f,route,0.221,0.000,0.010,12/24/24,0,,86,"trial: register block held to the north half of the east strip (1,522 cells), 3 threads to placement and 6 after; both detailed routes clean in one call"
layout-27f,2026-12-27,23333f4,eco,0.194,0.000,0.008,12/24/24,,,86,"layout-27e at eight threads (identical to the route); ECO setup repair took back a buffering step and left 1,084 nets without wires, 1,286 nets rerouted, detailed routes 14, 17 and 11 violations at the north prior macro's corner, stopped on one antenna violation"
layout-27g,2026-12-27,23333f4,eco,,,,,,,86,"ECO setup repair with -skip_cell_moves and -skip_placing_again, then with -skip_last_gasp: still 1,084 nets without wires; stopped after the repair"
layout-27h,2026-12-27,92d75b1,signoff,,,,12/24/24,0,,86,"ECO setup repair sizing only: 215 nets rerouted, routes clean; sign-off failed electrical on two output FIFO clock gates (0.783 and 0.729 ns slew)"
layout-27i,2026-12-27,92d75b1,eco,,,,,,,86,"gates sized in the ECO's first round: 4 violations left at the north prior macro's corner (stopped); sized after the last round: scan enable slew 0.76 ns on extracted wires (not signed off)"
layout-27,2026-12-27,c7c5f89,signoff,0.275,0.000,0.019,12/24/24,0,540980,86,"release 3.1; gates sized after the ECO's first round; SIGNOFF PASS once runs/signoff.csv took its figures (d07577b); clock report fails with 0.957 ns of clk skew at ss (limit 0.6)"
layout-27k,2026-12-27,01c819e,signoff,0.281,0.000,0.019,12/24/24,0,541000,86,"cells within 10 um of the sized gates free to move: gates stayed, sign-off failed clock slew at 14 output FIFO pins (169.9 ps at tt, limit 150), clock report 0.723 ns of skew at ss; taken back in b0abb59"
layout-28a,2026-12-27,783d0e9,route,0.188,0.000,-0.001,,0,,86,"slow clock gates sized at the clock stage and the tree evened after the builder on estimates (0.379 ns of clk skew at ss); the route read 0.729 ns on sign-off's parasitics and four canceller clock pins 184.8 ps at tt (limit 150); stopped before the ECO"
layout-28b,2026-12-27,8c097af,eco,0.256,0.000,-0.005,,0,,86,"input buffers at their pins (39 moved); evening as layout-28a with the register pins held to 0.2 ns: route 0.910 ns of clk skew at ss and the same four pins over the slew limit; the ECO's routed evening took its round back on one routing violation and two opens"
layout-28c,2026-12-27,8c097af,signoff,0.101,0.000,-0.020,,0,,86,"4 threads; input buffers at their pins and slow gates sized at the clock stage, no evening there (route 0.713 ns of clk skew at ss); evened at the ECO on the router's extraction (0.570 ns there), 0.797 ns in sign-off's parasitics; sign-off stopped after its parasitics"
layout-28d,2026-12-27,8c097af,eco,,,,,,,86,"6 threads; as layout-28c with the ECO extracting each corner with sign-off's rules and via resistances; 5 antenna violations left after three rounds of diodes"
layout-28e,2026-12-27,bebf372,eco,,,,,,,86,"6 threads; as layout-28c without the evening, the ECO moving 69 clk branches over 0.2 ns from the mean on sign-off's parasitics; 300 cells added and 488 resized by the repairs, 5 antenna violations left; not kept"
layout-28f,2026-12-27,bebf372,eco,,,,,,,86,"clean run of bebf372: the ECO's second round left 2 antenna violations (a clock leaf into channel store bank 3's clk0, a signal net) after three rounds of diodes; six rounds left the same 2"
layout-28g,2026-12-27,bebf372,eco,,,,,,,86,"6 threads; release 3.1's placement with the slow gates sized at the clock stage: the ECO's first round left 3 antenna violations after three rounds of diodes"
layout-28h,2026-12-27,2906106,eco,,,,,,,86,"6 threads, layout-28c's database: after a round of diodes that mended nothing the ECO routed the two failing nets again from scratch; 4 antenna violations and 1 routing violation left"
layout-29a,2026-12-27,073c2ca,eco,0.213,,0.061,,0,,86,"trial flow, not committed; layout-27's route, ECO balancing on sign-off's parasitics: 2 slow gates buffered, 42 branches moved up the tree or delayed; partial sign-off passed, clock report 0.620 ns of clk skew at ss (0.357 foretold); the moved branches' new wires slowed their nets"
layout-29b,2026-12-27,073c2ca,eco,0.271,,0.058,,0,,86,"trial flow, not committed; as 29a with a branch moved up only where the net above passes within 60 um: clock report 0.762 ns at ss (0.619 foretold)"
layout-29c,2026-12-27,073c2ca,eco,0.212,,0.059,,0,,86,"trial flow, not committed; no branch moved up, 35 branches delayed toward the latest sink: clock report 0.489 ns at ss, but axi_clk 0.409 ns before clk (limit 0.3)"
layout-29d,2026-12-27,073c2ca,eco,0.048,,0.059,,0,,86,"flow of cf63eff before commit; as 29c with 3 delay cells at axi_clk's root: clock report 0.413 ns at ss, axi_clk +0.120 ns; the ECO added 753 cells, most of them hold buffers"
layout-29,2026-12-27,cf63eff,signoff,0.219,0.000,0.018,12/24/24,0,541432,86,"release 3.2; clean run of cf63eff, same route as layout-27, ECO balance as 29d but a different setup repair step: 164 ECO cells; SIGNOFF PASS; clock report 0.414 ns of clk skew at ss, 0.271 tt, 0.214 ff"
