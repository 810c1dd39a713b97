run,revision,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
P1,base,3_4_place_resized,2.395,0,0.041,0.10,,
P3,deep,3_place,0.488,0,0.065,0.19,,
P4,base,3_place,1.715,0,0.063,0.22,,573553
P4,deep,3_place,-0.010,-0.1,0.054,0.22,,574422
P4,base,4_cts,0.013,0,0.148,0.22,,
P5,base,3_place,1.710,0,0.063,0.22,,573462
P5,deep,3_place,0.073,0,0.058,0.22,,574360
G1,base,5_1_grt (failed GRT-0229; slack after CTS),0.033,0,0.150,not removed,,
R1,base,3_place + global route (adjustments 0.45/0.35/0.10/0.10),,,,39673,,
R1b,base,3_place of R1 + global route (flat 0.20),,,,22246,,
R2,base,3_place (routability-driven) + global route,,,,59028,,
R3,base,3_place (density 0.75) + global route,,,,35707,,
R4,base,3_place (outline at 33.72%) + global route,,,,9190,,
R4b,base,3_place of R4 + global route (adjustments 0.30/0.25/0.10/0.10),,,,2096,,
R5,base,3_place (channels at 10%) + global route (0.30/0.25/0.10/0.10),,,,15731,,
R6,base,5_1_grt,,,,2081,,
R6,deep,5_1_grt,,,,8197,,
R6,base,6_final (signoff),-2.031,,-2.114,,21365 router / 5214 deck,615625
R6,deep,6_final (signoff),-9.735,,-2.576,,33309 router / 9830 deck,619482
R7,base,5_2_route after two rounds (cells padded one site),,,,10153,60574 router,
R8,base,3_place + global route (spine 55%; channels 70%; 0.45/0.35/0.10/0.10),,,,9508,,
R9,base,3_place + global route (spine 45%; channels 70%; 0.45/0.35/0.10/0.10),,,,7265,,
R9,base,5_1_grt (0.30/0.25/0.10/0.10),,,,5005,62376 router after two rounds,
R10,base,5_2_route stopped after eight rounds (0.45/0.35/0.10/0.10),,,,10714,7356 router,
R11,base,5_1_grt,,,,14615,,
R11,deep,5_1_grt,,,,27550,,
R12,base,3_place + global route (column channels 20%),,,,4781,,
R11,base,5_2_route (all rounds),,,,,76668 / 46196 / 42324 / 19895 / 13682 / 12003 / 11110 / 10612 / 10079 / 9400 / 8525 router,
R11,deep,5_2_route stopped after two rounds,,,,,96350 / 65347 router,
R13,base,3_3_place_gp (spine region),,,,GPL-0305 divergence,,
R14,base,3_place + global route (spine 40%; channels 20%; cluster 45%),,,,1196,,
R14,base,5_1_grt,,,,2157,,
R14,deep,5_1_grt,,,,5095,,
R14,base,5_2_route first eight rounds,,,,,54366 / 32298 / 30508 / 10985 / 4776 / 2855 / 2068 / 1683 router,
R14,base,4_cts clock tree (clk_core ss insertion 1.424 to 5.161 ns; skew 0.447 ns),,,,,,
R14,deep,4_cts clock tree (clk_core ss insertion 1.416 to 5.178 ns; skew 0.413 ns),,,,,,
R15,base,5_2_route 21 rounds,,,,,54366 / 32298 / 30508 / 10985 / 4776 / 2855 / 2068 / 1683 / 1444 / 1409 / 1006 / 836 / 699 / 610 / 565 / 519 / 484 / 852 / 538 / 507 / 432 router,
R15,deep,5_2_route 21 rounds,,,,,64648 / 39216 / 37642 / 16108 / 8014 / 5565 / 4396 / 3946 / 3459 / 3134 / 2608 / 2350 / 2117 / 1958 / 1905 / 1781 / 1674 / 2825 / 1847 / 1501 / 1270 router,
R15,base,5_4_eco first version (two antenna rounds; stopped; slack before repair),-3.302,-3.703,-0.050,,25708 / 6902 / 5989 / 2243 then 16141 / 8333 / 7829 / 5568 then 10803 / 9291 / 9244 router,
R16,base,4_cts trial (gates on the trunk; clk_core ss insertion 1.057 to 4.695 ns; skew 0.373 ns),0.454,,0.149,,,
R17,base,5_4_eco (3424 nets rerouted; 13 rounds),,,,,21831 / 7022 / 6019 / 2401 / 1424 / 1139 / 1008 / 930 / 913 / 897 / 769 / 690 / 580 router,
R17,deep,5_4_eco (3825 nets rerouted; 13 rounds),,,,,28652 / 10469 / 9070 / 5013 / 3677 / 3183 / 2832 / 2652 / 2477 / 2367 / 2155 / 1983 / 1884 router,
R17,base,signoff (func ss; hold ff; routing; DRC),-10.267,-19.89,-0.008,,561 routing / 718 DRC,
R17,deep,signoff (func ss; hold ff; routing; DRC),-17.234,-71.65,0.033,,1941 routing / 1938 DRC,
R18,base,5_1_grt (RTL of run S3; flow.sdc; reset leaves of 200 um; main gate enable +2.24 ns),-3.678,-130.5,,1167,,
R18,deep,5_1_grt,,,,7960,,
R18,base,5_2_route 21 rounds,,,,,44408 / 30352 / 28054 / 8394 / 2546 / 1408 / 1099 / 819 / 698 / 561 / 375 / 241 / 187 / 186 / 183 / 182 / 161 / 199 / 172 / 172 / 169 router,
R18,base,5_4_eco (3487 nets rerouted; 13 rounds),,,,,20660 / 5956 / 4957 / 1539 / 795 / 599 / 522 / 420 / 393 / 355 / 326 / 263 / 224 router,
R18,base,signoff (func ss; hold tt; routing; DRC),-2.313,-86.43,-0.147,,193 routing / 60 DRC,
P6,base,5_1_grt (floorplan slots at 42.07%; units seeded and held),,,,360653,,
P7,base,5_1_grt (floorplan views at 42.14%; units seeded and held),,,,330722,,
P8,base,5_1_grt (floorplan bands at 42.02%; units seeded and held),,,,62815,,
P9,base,5_1_grt round 15 of 30 (bands at 33.00%; stopped; congestion report sum),,,,12332,,
P10,base,5_1_grt round 15 of 30 (bands at 30.01%; 80 um channels; stopped; congestion report sum),,,,8694,,
P11,base,5_1_grt (spine at 27.58%; unseeded; no band 1 keep-out),,,,4386,,
P12,base,5_1_grt round 5 of 30 (spine at 27.58%; seeded; stopped; congestion report sum),,,,15577,,
P13,base,5_1_grt (floorplan bands at 42.02%; unseeded),,,,62026,,
R19,base,5_1_grt (flow LEF with pins drawn over their GDS metal; stopped by the overflow),,,,3130,,
R20,base,5_1_grt (shipped SRAM pin shapes; stopped by the overflow),,,,1328,,
R20,deep,5_1_grt (shipped SRAM pin shapes; stopped by the overflow),,,,8679,,
P14,base,5_1_grt (spine; row above each macro top held at 5%; stopped by the overflow),,,,1120,,
R21,base,5_1_grt (the flow with the row above each macro top held at 5%; stopped by the overflow),,,,1120,,
R21,deep,5_1_grt (the flow with the row above each macro top held at 5%; stopped by the overflow),,,,3177,,
P15,base,5_1_grt probe on R21's tree database (met1 0.40 and met2 0.30),,,,306,,
P15,deep,5_1_grt probe on R21's tree database (met1 0.40 and met2 0.30),,,,658,,
P15,base,5_1_grt probe on R21's tree database (macros moved 0.8 um down onto the gcell grid),,,,497,,
P15,deep,5_1_grt probe on R21's tree database (macros moved 0.8 um down onto the gcell grid),,,,1748,,
P15,base,5_1_grt probe on R21's tree database (macros on the gcell grid; met1 0.40 and met2 0.30),,,,82,,
P15,deep,5_1_grt probe on R21's tree database (macros on the gcell grid; met1 0.40 and met2 0.30),,,,168,,
R22,base,5_1_grt (make signoff from a clean checkout; macros on the gcell grid; 50 rounds; stopped by the overflow on met3 and met4),,,,146,,
R22,deep,5_1_grt (make signoff from a clean checkout; macros on the gcell grid; 50 rounds; stopped by the overflow on met3 and met4),,,,206,,
P16,base,5_1_grt probe on R22's tree database (met3 and met4 0.05),,,,121,,
P16,base,5_1_grt probe on R22's tree database (met3 and met4 0.0),,,,0,,
C8,base,5_1_grt (trunk and region trees with CLOCK_TRUNK = 1 on the placement of R23; clk_core skew at ss 0.593 ns),-0.040,,,0,,
R23,base,5_1_grt (make signoff from a clean checkout of 136b06a; repair on global routes then antenna diodes; slew violations 952),-0.035,-0.035,0.112,0,,
R23,deep,5_1_grt (as base; slew violations 679),-0.312,-0.312,0.126,0,,
R23,base,5_2_route rounds 0 to 20 (then 102 antenna nets; the antenna round routes again from 6239),,,,,66414 / 43227 / 39834 / 16558 / 8670 / 5878 / 4807 / 3666 / 2934 / 2552 / 1472 / 787 / 722 / 624 / 490 / 412 / 376 / 432 / 338 / 283 / 282 router,
R23,deep,5_2_route stopped after round 8,,,,,70423 / 47309 / 45619 / 21325 / 13021 / 9792 / 7750 / 6541 / 5047 router,
P17,base,5_1_grt on R23's tree database (met1 0.45 and met2 0.35; slew violations 870),-0.025,-0.025,0.034,0,,
P17,base,5_2_route first 9 rounds,,,,,62723 / 36658 / 33991 / 14065 / 6625 / 3929 / 3044 / 2414 / 1893 router,
P17,deep,5_1_grt on R23's tree database (met1 0.45 and met2 0.35; one thread; after timing repair; before antenna repair; 260 slew violations),-0.098,-0.098,0.028,0,,
R24,base,5_1_grt (make signoff from a clean checkout of 494d9e7; straps 5 um short of SRAM pin edges; repair on global routes then antenna diodes; slew violations 859),-0.523,-2.948,-0.074,0,,
R24,deep,5_1_grt (as base; slew violations 1010),-0.239,-0.245,0.055,0,,
R24,base,5_2_route rounds 0 to 20 (3 h 20 min),,,,,61707 / 36588 / 33752 / 13677 / 6792 / 4118 / 3009 / 2406 / 1906 / 1393 / 577 / 355 / 283 / 213 / 162 / 140 / 117 / 122 / 65 / 34 / 16 router,
R24,deep,5_2_route rounds 0 to 20 (5 h 28 min),,,,,65615 / 40640 / 38228 / 16346 / 8799 / 6335 / 4816 / 4148 / 3078 / 2609 / 1632 / 1045 / 771 / 651 / 524 / 488 / 430 / 760 / 255 / 207 / 152 router,
P18,base,5_1_grt on R24's tree database (repair again after the antenna diodes; slew violations 168; 0 antenna nets),0.077,0,-0.016,0,,
R25,base,5_1_grt (as P18; slew violations 168; 0 overflow),0.077,0,-0.016,0,,
R25,deep,5_1_grt (repair after the diodes; slew violations 154; 0 overflow),0.075,0,0.151,0,,
P20,base,4_cts tree part on R24's placement then a global route (clock leaf groups balanced on the global routes; clk_core skew at ss 1.152 to 0.401 ns),,,,,,
P21,base,3_5_place_dp on R25's placement (one site of padding on each side of the sine and twiddle tables' cells; displacement 182224 um against 179540 um),,,,,,
R25,base,5_2_route rounds 0 to 20 (2 h 51 min; 8 threads),,,,,55432 / 36785 / 33694 / 13115 / 6195 / 4114 / 2780 / 2234 / 1609 / 1271 / 689 / 356 / 262 / 207 / 156 / 149 / 122 / 122 / 88 / 62 / 33 router,
R25,deep,5_2_route rounds 0 to 20 (4 h 47 min; 6 threads),,,,,57891 / 39869 / 37429 / 17457 / 10389 / 7428 / 5717 / 4331 / 3431 / 3151 / 1695 / 1208 / 828 / 715 / 517 / 439 / 359 / 359 / 230 / 204 / 200 router,
R25,base,5_4_eco first (6ed488b flow with the 21-round ECO route; 90 antenna nets and 278 diodes; 569 cells touched; 1102 nets routed again; 24 new nets left without guides),,,,,8528 / 2984 / 2497 / 1490 / 1053 / 881 / 667 / 443 / 284 / 223 / 80 / 51 / 51 / 2 / 2 / 2 / 0 then 9 antenna nets and 403 / 230 / 172 / 134 / 50 / 38 / 38 / 0 router,
R25,base,6_final (second ECO from b2e00aa; signoff SIGNOFF FAIL on slack only; routing DRC LVS antenna clean),-0.617,-3.212,0.074,0,0,654329
R25,deep,5_4_eco route (from b2e00aa on 8 threads; first route 21 rounds to 141; antenna round 19 nets and 50 diodes then 1701 to 569 after 11 rounds; stopped not converging),,,,,12764 / 4248 / 3770 / 2500 / 2181 / 2035 / 1833 / 1608 / 1415 / 1259 / 1001 / 672 / 631 / 537 / 402 / 270 / 249 / 249 / 177 / 156 / 141 router,
R26,base,5_1_grt after the last antenna round (clock balance 67 cells; leaf groups spread 2.301 to 1.443 ns),0.083,0,0.150,0,,
R26,base,5_2_route rounds 0 to 20 (2 h 01 min; 7 threads; table padding),,,,,60823 / 35557 / 33647 / 13382 / 6248 / 3689 / 2386 / 1834 / 1262 / 932 / 439 / 199 / 175 / 137 / 90 / 58 / 19 / 19 / 7 / 5 / 4 router,
R26,deep,5_1_grt first global route (stopped by GRT-0116; met3 44 met4 10 met2 1),,,,55,,
P22,base,5_5_eco round 2 on R25's base ECO layout (SDC read after the SPEF: -0.48 ns at ss where R25's ECO read -0.10; 1747 cells touched; route stopped in round 15 at 263),-0.48,,,,33034 / 12142 / 10537 / 5381 / 3397 / 2701 / 2268 / 2002 / 1716 / 1358 / 717 / 479 / 378 / 334 / 263 router,
P23,base,5_1_grt on R25's placement with the tree builder's tree (control; make clock-tree skew at ss 2.014 ns),-0.012,,0.141,0,,
P23,base,5_1_grt with the ungated tree's upper levels rebuilt (skew at ss 0.928 ns),0.383,,0.122,0,,
P23,base,5_1_grt with all three trees rebuilt (skew at ss 0.669 ns; latest sink 7.349 ns; no clock net over the slew limit),0.049,,0.151,0,,
P24,deep,5_1_grt on R26's deep placement with the ungated tree rebuilt (skew at ss 1.718 ns; insertion 2.328 to 8.307 ns),-0.137,-0.137,0.108,0,,
P24,deep,5_1_grt first global route with all three trees rebuilt (P24b; stopped by GRT-0116; met3 69 met4 41 met1 1 met2 1),,,,112,,
R26,base,5_5_eco route and antenna round (ECO round 2),,,,,127 router,
R26,base,sign-off of 6_final (SIGNOFF FAIL: routing drc lvs on main_view/bank3/net3145 along hist_memory0; open: slack clocks electrical),-0.289,-0.289,0.071,,59 rules + 2 shorts,666249
R27,base,5_1_grt after the last antenna round (upper clock levels rebuilt; slew margin 20% at global route; leaf groups spread 2.623 to 1.915 ns),0.045,0,0.150,0,,
R27,base,5_2_route rounds 0 to 20 (1 h 45 min; 7 threads),,,,,61532 / 36089 / 32449 / 11761 / 5471 / 3404 / 2188 / 1497 / 1073 / 955 / 369 / 219 / 124 / 121 / 72 / 40 / 3 / 2 / 2 / 2 / 1 router,
R27,base,5_4_eco ECO round 1 (no margin; 90 antenna nets; 219 cells; 141 nets) route and three antenna rounds,0.01,,,,11 router,
R27,deep,5_1_grt after the last antenna round (band 2 room 13.8 um from the south and north channels; leaf groups spread 1.428 to 0.598 ns),0.166,0,0.145,0,,
R27,deep,5_2_route rounds 0 to 20 (7 threads),,,,,59156 / 35560 / 33614 / 12784 / 6261 / 3362 / 2240 / 1746 / 1398 / 1168 / 442 / 144 / 45 / 40 / 40 / 40 / 12 / 12 / 10 / 10 / 10 router,
R27,deep,5_4_eco ECO round 1 (no margin; 84 antenna nets; 257 cells; 179 nets) route and antenna rounds,,,,,1 router,
P25,base,port registers toward the mean arrival on R27's base 5_1_grt (one session; 108 port registers -0.552..+0.374 to -0.271..+0.319 ns at ss),0.018,,0.150,,,
P26,base,5_1_grt with the record port beside its pins and P25's step (stopped by GRT-0232 after the slew repair; markers at x 1332-1339 um in band 2's west-leg hot cut),,,,3,,
R27,base,sign-off of 6_final (SIGNOFF FAIL: routing and lvs on one short twiddle/_0639_ to VGND; open: slack clocks electrical rebuilt goals; 22 passed),-0.039,-0.052,0.089,,1 short,672022
R27,deep,sign-off of 6_final (SIGNOFF FAIL: antenna on a stale pending row and clocks; open: routing drc lvs slack electrical; 20 passed; 12 rule faults and 5 shorts in the sine table and transform),-0.568,-0.568,,,12 rules + 5 shorts,
R28,base,5_1_grt after the last antenna round (band 2 room in base; record port beside its pins; port registers -0.202..+0.184 ns of the mean; leaf groups spread 1.710 to 0.879 ns),0.019,0,0.150,0,,
R28,deep,5_1_grt after the last antenna round (leaf groups spread 1.478 to 0.700 ns; port registers -0.199..+0.155 ns),0.239,0,0.145,0,,
R28,base,5_2_route rounds 0 to 20 (2 h 07 min; 7 threads),,,,,8 router,
R28,deep,5_2_route rounds 0 to 20 (2 h 48 min; 7 threads),,,,,18 router,
R28,base,5_5_eco ECO rounds 1 and 2 (307 and 72 cells; setup margin 0.05 ns) on the flow's extraction,0.06,,,,0 router,
R28,deep,5_5_eco ECO rounds 1 and 2 (230 and 84 cells; setup margin 0.05 ns) on the flow's extraction,0.38,,,,0 router,
P28,base,R27 5_5_eco: net of the one short routed again from its guides (short stays through 11 rounds; cells under a met4 VGND strap's via stack),,,,,1 short,
P29,base,R27 5_5_eco: cells at the marker moved off it and rerouted (short cleared; 9 shorts among twiddle nets after 8 rounds; not adopted),,,,,9 router,
R29,base,5_1_grt after the last repair (mended register domain; leaf groups spread 2.286 to 1.533 ns; port registers -0.187..+0.244 ns),,,,0,,
R29,deep,5_1_grt after the last repair (leaf groups spread 2.608 to 1.858 ns; port registers -0.298..+0.820 ns),,,,0,,
R29,base,5_2_route rounds 0 to 20 (1 h 41 min; 6 threads),,,,,4 router,
R29,deep,5_2_route rounds 0 to 20 (2 h 23 min; 7 threads),,,,,24 router,
R29,base,6_final at sign-off (setup +0.805 ns; clock-pin slew 470.07 ps at tt; 61 slew pins at ss),0.805,,0.056,,0 routing,
P31,base,R29 3_place: leaf split before the upper rebuild (clock pins over 150 ps at tt on a global route 48 to 2),,,,,,
R30,base,5_1_grt end of stage (leaf split; port balance with a second delay cell),1.042,0,0.150,0,,
R30,deep,5_1_grt end of stage (leaf split; antenna diodes took setup at ss from +0.314 ns),-1.891,-19.572,0.117,0,,
R30,deep,5_2_route rounds 0 to 20 (3 h 36 min; 8 threads),,,,,117 router,
R30,base,5_2_route rounds 0 to 20 (1 h 30 min; 6 threads),,,,,1 router,
P32,base,R29 5_5_eco with the ECO repeater step: 9 repeaters; 5 pins over 0.75 ns at ss with sign-off's extraction settings (R29 sign-off: 61),0.74,0,,,0 router,
R31,base,5_1_grt end of stage (same figures as R30),1.042,0,0.150,0,,
R31,deep,5_1_grt end of stage (first with the present port balance; ports -0.294 to +0.656 ns),0.021,0,0.095,0,,
R31,base,5_2_route rounds 0 to 20 (1 h 34 min; 7 threads),,,,,1 router,
R31,base,5_4_eco first ECO route (upsizing after the repair; 212 nets routed again; setup read on the detailed route before the round),0.92,0,,,33 router,
R31,deep,5_2_route rounds 0 to 20 (3 h 2 min; 8 threads),,,,,92 router,
R32,base,5_4_eco first ECO route on R31's detailed route (29 SRAM-input buffers; 295 diodes; 375 nets routed again),,,,,184 router,
R32,base,5_4_eco end of the second antenna round (no net over the antenna rule),,,,,208 router,
R32,deep,5_4_eco first ECO route on R31's detailed route (16 SRAM-input buffers; 425 diodes; 465 nets routed again),,,,,68 router,
R32,deep,5_4_eco end of the second antenna round (no net over the antenna rule),,,,,232 router,
R33,base,5_1_grt end of stage (60 SRAM-input buffers; 2903 diodes; no net over the antenna rule),1.056,0,0.150,0,,
R33,deep,5_1_grt end of stage (48 SRAM-input buffers; 3392 diodes; ports -0.294 to +0.656 ns),0.042,0,0.148,0,,
R33,base,5_2_route rounds 0 to 20 (1 h 44 min; 7 threads; beside R32's ECO until 02:14),,,,,10 router,
R33,base,5_4_eco check on the detailed route (69 nets over the antenna rule; 14 SRAM-input pins; 14 buffers; 233 diodes; 293 nets routed again),,,,,,
R33,deep,5_2_route rounds 0 to 20 (3 h 6 min; 8 threads; beside R32's ECO until 02:14),,,,,106 router,
R33,base,5_4_eco first ECO route rounds 0 to 20 (6 nets over the antenna rule after it),,,,,5 router,
R33,base,5_4_eco first antenna round's route (3 nets over the antenna rule after it),,,,,15 router,
R33,base,5_4_eco second antenna round's route after round 19 (last read; databases lost with the machine),,,,,132 router,
R33,deep,5_4_eco check on the detailed route (78 nets over the antenna rule; 10 SRAM-input buffers; 248 diodes; 32 repeaters; 408 nets routed again),,,,,,
R33,deep,5_4_eco first ECO route rounds 0 to 20 (8 nets over the antenna rule after it),,,,,109 router,
R33,deep,5_4_eco first antenna round's route after round 11 (last read; databases lost with the machine),,,,,460 router,
P33,deep,5_route cell density in 40 um squares (band 2 mean 61.2%; 113 squares over 70%; densest 97.2%),,,,,,
P34,deep,5_1_grt port registers read with 5_1_grt.sdc and read-back guides (-0.672 to -0.360 ns from the mean; stage report +0.384 to +0.658 ns),,,,,,
R34,base,5_1_grt end of stage (60 SRAM-input buffers; as R33),1.056,0,0.150,0,,
R34,deep,5_1_grt end of stage (48 SRAM-input buffers; as R33),0.042,0,0.148,0,,
R34,base,5_2_route rounds 0 to 20 (2 h 55 min; 7 threads; as R33 round by round),,,,,10 router,
R34,base,5_4_eco first ECO route rounds 0 to 20 (293 nets routed again; as R33 from round 1),,,,,5 router,
R34,deep,5_2_route rounds 0 to 20 (5 h 15 min; 8 threads; as R33 round by round),,,,,106 router,
P35,base,5_route antenna repair alone (69 nets over the rule; 364 diodes; 0 placed cells moved; 154 nets lose their wires),,,,,,
R35,base,5_1_grt end of stage (7 threads; as R34),1.056,0,0.150,0,,
R35,base,5_2_route rounds 0 to 20 (1 h 45 min; 15 threads; as R34 round by round),,,,,10 router,
R35,base,5_4_eco first ECO route rounds 0 to 20 (1 h 49 min; 15 threads; as R34),,,,,5 router,
R35,base,5_4_eco first antenna round without margin (6 nets; 7 diodes; 695 after round 0; 270 after round 7 when last read),,,,,,
P36,gcd,5_2_route antenna repair with margin 90 on a clean route (36 nets lose wires; 45 diodes; 185 after round 0; unchanged route 7),,,,,,
