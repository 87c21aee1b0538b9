run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
are_slice-place-1,placed,-141.8,-141.8,-2.5,,,15268
are_slice-place-2,placed,-369.4,-116107.9,-2.4,,,15425
are_slice-place-3,placed,-3.4,-3.4,-1.9,,,15362
are_slice-place-4,placed,12.4,0.0,-2.6,64708,,15387
are_slice-place-5b,placed,-59.7,-4252.0,-1.1,83828,,15525
are_slice-place-5c,placed,-177.1,-99906.4,3.3,131630,,15488
are_slice-place-5d,placed,-57.8,-501.7,-3.1,57942,,15423
are_slice-place-5e,placed,19.1,0.0,12.0,50280,,15261
are_slice-place-5f,placed,12.9,0.0,4.9,56134,,15317
are_slice-place-6,placed,22.9,0.0,7.7,48941,,15302
are_slice-place-7,placed,33.5,0.0,13.1,48037,,14753
chambeshi_are-place-1,placed,-2448.8,-5992435.9,13.2,,,245429
chambeshi_are-place-2,placed,-2383.0,-9587847.3,13.6,,,248972
chambeshi_are-place-3,placed,-2238.0,-7320484.7,13.1,,,246519
chambeshi_are-place-4,placed,-15963.9,-10258492.5,20.2,,,252047
chambeshi_are-place-5,placed,-1951.4,-654432.6,19.8,,,234750
chambeshi_are-place-6,placed,-430.6,-198911.5,18.1,,,236069
chambeshi_are-place-7,placed,-435.8,-131484.4,19.8,,,241507
chambeshi_are-place-8,stopped,-14521.9,-97760307.7,,,,247522
chambeshi_are-place-9,placed,-703.7,-537487.2,19.9,,,241947
chambeshi_are-place-10,placed,-647.8,-181803.2,19.8,,,241840
chambeshi_are-place-11,placed,-757.2,-158441.7,19.8,,,241928
chambeshi_are-place-12,placed,-670.6,-115006.0,20.0,,,241304
chambeshi_are-place-13,placed,-647.5,-64990.5,19.9,,,242332
chambeshi_are-place-14,placed,-329.9,-8251.3,20.6,,,241057
chambeshi_are-place-15,placed,-550.2,-71107.2,20.8,,,241457
chambeshi_are-place-16,placed,-619.8,-51877.8,23.3,,,244483
chambeshi_are-place-17,placed,-618.0,-58502.6,22.3,,,242490
chambeshi_are-place-18,placed,-423.0,-61079.7,19.8,,,243381
chambeshi_are-place-19,placed,-329.9,-8251.3,20.6,,,241057
chambeshi_are-place-20,placed,-471.2,-46981.4,20.3,,,243859
chambeshi_are-place-21,placed,-286.8,-15367.9,20.4,,,242582
are_slice-route-1,global route (stopped in detailed route),,,,6.5%,164904,
are_slice-route-2,routed (sign-off),6.0,0.0,-3.9,2.1%,0,15485
are_slice-route-3,routed (sign-off slack),0.9,0.0,1.8,,0,
are_slice-route-4,routed (sign-off slack),48.9,0.0,-45.0,,0,
are_slice-route-5,routed (sign-off slack),65.5,0.0,-51.0,,0,
are_slice-route-6,routed (sign-off slack),-7.0,,2.2,,0,
are_slice-route-6-eco,threshold ECO (sign-off slack),8.5,0.0,2.2,,0,
chambeshi_are-route-1,global route (failed),,,,14.5%,,
chambeshi_are-route-2,detailed route (stopped),-1055.7,-3044791.0,-67.9,4.0%,25611,
are_slice-signoff-1,whole sign-off (failed mutants),8.5,0.0,2.2,,0,15276
are_slice-signoff-2,whole sign-off (failed exceptions),8.5,0.0,2.2,,0,15276
chambeshi_are-route-3,routed (3 passes),,,,,39016,
chambeshi_are-signoff-1,whole sign-off (unfinished),-189.9,-23080,-370.8,,39016,
are_slice-signoff-3,whole sign-off (PASS),8.5,0.0,2.2,,0,15276
chambeshi_are-route-4,global route (stopped in detailed route),,,-309.4,3.9%,,
chambeshi_are-route-5,routed (6 passes),-97.2,-1579.8,2.35,4.5%,91250,
chambeshi_are-signoff-2,whole sign-off (stopped out of memory),-189.9,-23080,-370.8,,39016,
chambeshi_are-route-6,routed (6 passes),-185.3,-17963.9,6.25,4.5%,32526,
chambeshi_are-signoff-3,sign-off timing of route-6 (--only),-168.3,-4543,-19.8,,32526,
chambeshi_are-flat-2,flat timing of route-6,-168.3,-6932.2,-19.8,,32526,
chambeshi_are-signoff-4,whole sign-off of route-6 (stopped out of memory),-168.3,-4543,-19.8,,32526,
chambeshi_are-route-7,routed (5 rounds),-184.6,-25529.3,-4.2,,25740,
chambeshi_are-signoff-5,sign-off timing and IR of route-7 (--only),-193.1,-14270,3.7,,25740,
chambeshi_are-signoff-6,sign-off timing of route-7 after its ECO (--only),-114.3,-2344,3.7,,25740,
chambeshi_are-signoff-7,lvs routing and levels of route-7 after its ECO (--only),,,,,27826,
chambeshi_are-ir-1,grid trial on route-7's placement (--only ir),,,,,,
chambeshi_are-flat-3,flat timing of route-7 after its ECO,-173.8,-4962.8,3.8,,25740,
chambeshi_are-signoff-8,whole sign-off of route-7 after its ECO (ended; drc routing levels goals not read),-114.3,-2344,3.7,,,
are_slice-route-7,routed on the new machine (sign-off slack),-1.7,,3.3,,0,
are_slice-route-7-eco,threshold ECO (25 cells),15.1,0.0,3.3,,0,
are_slice-signoff-4,whole sign-off (PASS),15.1,0.0,3.3,,0,
chambeshi_are-route-9,routed on the new machine (5 rounds; sign-off slack before the ECO),-115.7,,-9.3,,24880,
chambeshi_are-signoff-9,DRC of route-9 after its ECO (--only drc; FAIL 12 rules),,,,,7661,
chambeshi_are-signoff-10,timing electrical parasitics and IR of route-9 after its ECO (--only),-67.4,-760,-9.3,,24880,
chambeshi_are-cts-1,tree stage trial (own session at SS and FF; placement estimates),-67.0,-282.4,-68.9,,,241548
chambeshi_are-route-10,routed (5 rounds; sign-off slack before the ECO),-207.6,-3516,-47.9,,18070,
chambeshi_are-signoff-11,slack electrical parasitics IR of route-10 after its ECO (425 swaps) and hold stage (39 cells) (--only),-39.8,-91,5.0,,18070,
chambeshi_are-signoff-12,DRC of route-10 before its ECO (--only drc; stopped at 273 of 958 windows; no verdict),,,,,,
chambeshi_are_eco-before,base route-9 rebuilt at the ECO's MAC budgets (sign-off slack --only),-172.4,-22390,-9.3,,24880,
chambeshi_are_eco-1,ECO revision (597 pins moved; 611 cells added and 3529 resized; sign-off --only),-174.2,-1686,-7.7,,25398,19353
chambeshi_are-ir-2,grid trial placed and spliced into the routed top (--only ir; 1.09% and 1.13% against 3.46% and 3.28% with the old grid),,,,,,240697
chambeshi_are-electrical-1,slew ECO tried by hand on route-10 after its hold stage (115 buffers and 81 resized; not signed off),,,,,29552,
are_slice-signoff-5,whole sign-off of the slice after its ECO was rebuilt (15 swaps; SIGNOFF PASS),10.6,,3.3,,0,27929
chambeshi_are-flat-4,flat timing of route-11 (boundary 54.3 ps SS and 59.4 ps FF; core skew 83.7 ps),-80.9,-2409.9,1.0,,,
chambeshi_are-route-12,spine revision: global route (region check failed at 21 of 24 regions; detailed routing not started),-441.0,-518845.9,,124627,,236838
are_slice-signoff-6,revised slice (one offer and shared port) after its ECO (102 swaps); port_buffers at scan_out[7] and record fail,4.7,,4.4,,0,27929
chambeshi_are-route-13,spine revision with 9086 fanout buffers in a 24 um column: global route (region check failed at 13 of 24 regions),-1601.5,,,246230,,
chambeshi_are-route-14,spine revision with fanout buffers spread and freed (repair removed 8500 of 9086): global route (region check failed at 21 of 24),-1435.8,,,138421,,
chambeshi_are-route-11,routed top before the revision with the redrawn grid (threshold ECO 1548 swaps; slew ECO; hold 16 cells),-112.1,,-12.2,,25263,
chambeshi_are-signoff-13,whole sign-off of route-11 (stopped by the memory limit at 128 min; no IR DRC LVS routing verdict),-81.7,-258.2,5.2,,25263,
chambeshi_are-route-15,spine revision with fanout buffers spread over 90 um and kept fixed: global route (region check failed at 13 of 24),-1103.4,,,203776,,
are_slice-signoff-7,revised slice with scan_out buffers (255 swaps; SIGNOFF PASS; figures recorded),3.2,,4.9,,0,27929
chambeshi_are-signoff-14,IR of route-11 alone (--only ir; 1.09% VDD and 1.20% VSS with the redrawn grid),,,,,,
chambeshi_are-route-16,trial with the spine 180 um wide (uncommitted one-line change): global route (region check failed at 8 of 24),-1252.6,,,226927,,
chambeshi_are-route-17,spine foot rearranged and A_N/W_N level with slice 2 (after a mirrored-slice attempt stopped at MPL-0005): global route (region check 9 of 24 over 70%),-353.7,-20381.8,,35201,,
chambeshi_are-route-18,spine foot rearranged alone beside route-17: global route (region check 11 of 24 over 70%),-548.0,,,47549,,
chambeshi_are-route-19,kept chain pairs; a bit's fanout buffers together; clock nets routed first: global route (9 of 24 over 70%),-222.7,-5365.2,-2.5,18539,,
chambeshi_are-route-20,A_Q's gates in its box; hold repair keeps setup: global route (9 of 24 over 70%) and detailed route run past the check as a trial (42 violations and 7 opens after 5 passes; 2254 at the notch's pins),-57.6,-568.0,-23.6,18491,42,
chambeshi_are-route-21,trial with the spine 160 um wide (uncommitted): global route (3 of 24 over 70%; all within the whole supply),-67.7,-2575.5,-11.0,23601,,
chambeshi_are-route-22,revised top laid out at 260b70d: region check within supply; detailed route 1 violation and no open net (2254 at the notch's pins); threshold ECO 2 swaps; hold stage 27 cells,-57.6,-568.0,-23.6,18491,1,
chambeshi_are-signoff-15,sign-off of route-22 without drc (routing LVS slack electrical IR power pass; levels and record fail),12.5,,5.0,,0,
chambeshi_are_eco-2,ECO revision on route-22 (1855 of 109894 instances touched): slack electrical parasitics frozen only,-63.0,-77.3,5.0,,,
are_slice-route-7,slice with the sent reports (7e56fe8): routed clean; threshold ECO 709 swaps; port buffers resized into delay cells by hold repair,-22.2,,4.2,,0,27929
are_slice-route-8,port buffers held through hold repair: threshold ECO 439 swaps,-0.2,,4.6,,0,27929
are_slice-route-9,every buffer held through hold repair (d3d4eda): threshold ECO 281 swaps,11.6,,3.9,,0,27929
are_slice-signoff-8,whole sign-off of route-9: 27 pass; ir fails (VSS 1.10% at the port edge past the last M5 pair),11.6,,3.9,,0,27929
chambeshi_are-route-23,top with the mended RTL over are_slice-route-9: region check within supply (100%); 7 router violations and the notch's 2254; ECO 1715 swaps; hold stage 411 cells; ingest_req_ready paths miss,-39.8,-603.3,3.1,16331,7,
are_slice-route-10,M5 pair at the port edge (55dfaf4): threshold ECO 467 swaps; slew ECO 13 resized; IR 0.71%/0.71%,10.2,,4.2,,0,27929
are_slice-signoff-9,whole sign-off of route-10 (SIGNOFF PASS; figures recorded),10.2,,4.2,,0,27929
chambeshi_are-route-24,top at c863589 with the ready-late scheduler: region check 97%; 2 router violations and the notch's 2254; ECO 874 swaps; hold 71 cells; slew ECO and hold stage in 3 passes each (37 and 21 violations),9.9,,5.5,17879,2,
chambeshi_are-route-25,route-24's ECO stages again with 12 passes each (c3d38ad): 2 router violations and the notch's; LVS 2 shorts; slack and electrical as route-24,9.9,,5.5,,2,
chambeshi_are_eco-3,ECO revision rebuilt on route-24 (1496 of 112050 instances touched): slack electrical parasitics frozen,-72.9,-87.1,1.3,,,
chambeshi_are-signoff-16,sign-off of route-24 without drc and slack: 22 pass; routing (24) lvs (11 shorts) clocks (port skew 52.4 ps) electrical (2 slew) fail; slack alone passes,9.9,,5.6,,24,
chambeshi_are-route-26,route-25 with the second ECO pass (1 slew driver to LVT; 22 leaf clock buffers to SLVT for port skew; 205 threshold swaps; no hold cell) and the knot stage (2 shorts to none) at 0ebbb31,9.3,,5.5,,0,
chambeshi_are-signoff-17,whole sign-off of route-26 (SIGNOFF PASS; figures recorded): port skew 31.9 ps; IR 1.12/1.15%; 568.9 mW,3.2,,4.9,,0,472810
chambeshi_are_eco-5,ECO revision rebuilt on route-26 (1403 of 112050 instances touched): slack (3 endpoints) open; frozen rtl electrical lvs routing pass,-76.4,-89.1,1.0,,0,
are_slice-signoff-10,whole sign-off of route-10 with the bench of 6ebc038 (SIGNOFF PASS; figures recorded),10.2,,4.2,,0,27929
chambeshi_are-route-27,top at 0f0197d (priming): layouts-top whole; ECO 1276 swaps; slew ECO 23 added 20 resized; hold 292 cells; trim again on a fresh DEF: 2 slew drivers swapped, port skew widest 50.1 ps from the mean (no buffer swapped), hold 3 cells; knots 0; no sign-off,,,,,0,
chambeshi_are-route-28,route-27 with trim pass 3 at 2a2767e (5 line buffers slower for port skew: 50.1 to 37.2 ps; 2 hold-repair cells taken out of the ingest_req_ready input; session reading),10.1,,5.0,,0,
chambeshi_are-signoff-18,whole sign-off of route-28 stopped after slack failed: hold in shift mode at FF (u_control.acknowledge into the acknowledge synchronizer; setup and the other 18 checks run so far passed),,,-6.6,,,
chambeshi_are_eco-6,ECO revision built on route-28 (1086 of 109941 instances touched; session reading -59.2 ps); superseded before its sign-off,,,,,,
chambeshi_are-route-29,route-28 with the hold stage in scan shift mode at be40795 (1 delay cell),10.1,,5.0,,0,
chambeshi_are-signoff-19,whole sign-off of route-29 (SIGNOFF PASS; figures recorded): port skew 37.1 ps; IR 1.21%; 564.2 mW,0.7,,5.0,,0,472815
chambeshi_are-flat-6,flat timing of route-29 on chambeshi_are-signoff-19's parasitics: core skew 105.65 ps at SS over 100 (69.39 at FF); boundary skew 46.33 ps SS and 20.55 ps FF; 150 drivers unannotated,6.3,,4.2,,,
chambeshi_are_eco-7,ECO revision built on route-29 with the shift-mode hold stage (1088 of 109942 instances touched); superseded before its sign-off,,,,,,
chambeshi_are-route-30,route-29 with the core skew rounds at 3fb2570 (5 gate-line buffers of the write-back queue slower: 105.5 to 94.8 ps by the session) and 21 threshold swaps,10.0,,5.0,,0,
chambeshi_are-signoff-20,whole sign-off of route-30 (SIGNOFF PASS; figures recorded): port skew 37.8 ps; IR 1.21%; 564.2 mW,0.2,,5.0,,0,472815
chambeshi_are-flat-7,flat timing of route-30 on chambeshi_are-signoff-20's parasitics: core skew 95.00 ps at SS (66.86 at FF) within 100; boundary skew 46.33 ps SS over 25 and 20.55 ps FF; 150 drivers unannotated,6.3,,4.2,,,
chambeshi_are_eco-8,ECO revision built on route-30 (1085 of 109942 instances touched): slack (14 endpoints) open; frozen rtl electrical clocks lvs pass; routing drc ir not run,-65.4,-121.0,5.0,,,
