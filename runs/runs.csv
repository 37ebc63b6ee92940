run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
synth-01,2026-12-22,e8e79ea+,synth,-,-,-,-,-,11680.9,95374
place-01,2026-12-22,e8e79ea+,place,-242.9,-226078.6,-8.5,0,-,13363.5,101192
place-02,2026-12-22,03e97d8+,place,-81.4,-1727.2,-8.5,0,-,13275.3,95957
place-03,2026-12-22,196ac93,place,-9.3,-49.4,-8.3,0,-,13274.3,96349
cts-00,2026-12-23,28ea081+,clock tree (stopped in repair),-1678.6,-10039136.0,-,-,-,-,-
cts-01,2026-12-23,5c2828f,global route,-74.9,-2231.3,-17.2,0,-,-,-
route-01-grt,2026-12-23,0496f0d,global route,-0.6,-1.3,-5.5,0,-,-,-
route-01,2026-12-23,d8fa22d,sign-off (GDS),-58.4,-3551.1,-30.9,0,4,14569.3,109112
eco-01,2026-12-23,2094a38,ECO repair (stopped in detailed route),0.8,0.0,5.0,-,-,-,-
route-02-place,2026-12-23,497b577,place,-38.6,-2936.3,27.1,0,-,13280.0,96948
route-02-grt,2026-12-23,62fd146,global route,-34.9,-216.0,3.9,0,-,15157.1,116259
cts-03,2026-12-23,4515451,clock tree,-0.4,-0.8,-2.5,-,-,-,-
route-03-grt,2026-12-24,4515451,global route (try 1),-32.3,-39.1,-34.7,0,-,-,-
route-04-grt,2026-12-24,2cdab25,global route,0.3,0.0,-4.8,1,-,-,112318
route-04,2026-12-24,2cdab25,detailed route,-6.5,-16.3,-17.5,-,0,-,-
eco-02,2026-12-24,607440f,ECO repair (route session failed),9.8,0.0,5.0,-,-,-,-
route-04-signoff,2026-12-24,5b9d7f6,sign-off without the ECO (GDS),-6.5,-16.3,-17.5,-,0,-,-
eco-03,2026-12-24,ca7130c,ECO repair and route (stopped in pass 5),9.8,0.0,5.0,-,1190,-,-
synth-02,2026-12-24,b61359b,synth,-,-,-,-,-,-,95970
synth-02-place,2026-12-24,b61359b,place,-55.8,-4417.5,27.1,0,-,13256.7,96772
cts-04,2026-12-24,9c6fe2a,clock tree (trial),-,-,-,-,-,-,-
route-05-cts,2026-12-24,9c6fe2a,clock tree,-2.1,-13.6,-3.1,-,-,-,-
route-06-grt,2026-12-25,6c95d62,global route,-10.2,-10.2,-35.9,0,-,-,-
route-06,2026-12-25,6c95d62,detailed route (extracted),-18.0,-44.7,-30.3,-,0,-,-
route-06-eco,2026-12-25,dfb8245,ECO repair and full route (extracted),14.5,0.0,-2.8,-,0,-,-
route-06-signoff,2026-12-25,8a217c5,sign-off after the ECO (GDS),13.7,0.0,-2.8,-,0,15196.2,117426
route-07,2026-12-25,7bb5f8a,touch-up ECO and full route (extracted),-25.0,-928.5,-3.1,-,0,-,-
route-07-vt,2026-12-25,764fd87,Vt stage (extracted),12.6,0.0,-3.1,-,0,-,-
route-07-signoff,2026-12-25,c0ef22b,sign-off after the touch-up and Vt stages (GDS),12.6,0.0,-3.1,-,0,15217.6,117717
route-07b,2026-12-25,de1a3d7,Vt stage with scan flops (extracted),12.6,0.0,2.1,-,0,-,-
route-07b-signoff,2026-12-25,de1a3d7,sign-off after the second Vt stage (GDS): SIGNOFF PASS,12.6,0.0,2.1,-,0,15217.6,117717
release-1.0,2026-12-25,e0d7319,release sign-off (GDS): SIGNOFF PASS,12.6,0.0,2.1,-,0,15217.6,117717
clean-rebuild,2026-12-25,a71cb8e,make signoff from a clean checkout (GDS) with --release: SIGNOFF PASS,12.6,0.0,2.1,-,0,15217.6,117717
shift-01,2026-12-26,2a07325+,timing of route-07b with scan_en free in the shift mode (sign-off timing group): PASS,12.6,0.0,2.1,-,-,-,-
cts-05,2026-12-26,8d0adb1+,tree stage to release 1.1's clock plan (9 tries; try 9: register mean 414.1 ps at SS against 517.1; clock above the gates 1.571 mW at idle against 1.648 (estimates)),-3.8,-23.2,-2.5,-,-,-,-
route-08,2026-12-26,1d1c1e3+,global route of cts-05 try 8 with the rebalance holding the mean: stopped in repair (east branches 145 ps late),-,-,-,-,-,-,-
eco-04,2026-12-26,c450a90+,incremental ECO and touch-up routes on copies of the release build (touch-up: 1,090 nets; ECO: 8,459 nets; 0 violations),-,-,-,-,0,-,-
sim-01,2026-12-26,12fef28,RTL simulation with port and SRAM event logs (nine long-bench cases at COLUMNS 6 to 10; 45 of 45 BENCH PASS; write-back at most 118 cycles after a phase's last pop against a nearest read at 200),-,-,-,-,-,-,-
rebuild-02,2026-12-27,905d131,make signoff from an empty build folder (finished at df6bac8; GDS): release 1.0's figures at every stage and its GDS; entry check 9 rows missed and listed; SIGNOFF OPEN on the record alone; --record renewed runs/signoff.csv; SIGNOFF PASS at e82a101,12.6,0.0,2.1,0,0,15217.6,117717
