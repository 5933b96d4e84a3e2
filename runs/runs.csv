run,date,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,utilization,cells
lane-synth-1,2026-12-22,53a4622+,dfe_lane,synthesis,2,,,,,3847.8,,28648
lane-place-1,2026-12-22,53a4622+,dfe_lane,global placement,-26.2,-74.7,-136.0,0.0993,,4286.3,58.27,30773
lane-taps-1,2026-12-22,6cb252f,dfe_lane,synthesis,1,,,,,3145.5,,23105
lane-taps-2,2026-12-22,6cb252f,dfe_lane,synthesis,2,,,,,3902.2,,29087
lane-taps-3,2026-12-22,6cb252f,dfe_lane,synthesis,0,,,,,4550.5,,33817
lane-place-2,2026-12-22,6cb252f,dfe_lane,global placement,24.7,0.0,-136.3,0.0987,,4344.4,58.40,31246
lane-place-3,2026-12-22,6cb252f,dfe_lane,global placement,17.4,0.0,-134.9,0.0996,,4359.2,58.59,31456
lane-place-4,2026-12-22,6cb252f,dfe_lane,global placement,8.4,0.0,-134.9,0.0978,,4341.8,58.36,31291
lane-place-mux,2026-12-22,6cb252f+,dfe_lane,global placement,-10.0,-26.3,-135.8,0.0973,,4334.6,58.36,30820
top-synth-1,2026-12-22,8e51997+,dfe_top,synthesis,6,,,,,1865.0,,11876
top-place-1,2026-12-22,6cb252f+,dfe_top,global placement,-3306.6,-429009.3,-159.3,,,3440.5,4.06,27165
top-place-2,2026-12-22,6cb252f+,dfe_top,global placement,-293.8,-57931.5,-132.2,,,3618.8,4.27,28761
top-place-3,2026-12-22,6cb252f+,dfe_top,global placement,-641.0,-16479.7,-132.4,,,3545.1,4.18,28073
top-place-4,2026-12-22,6cb252f+,dfe_top,global placement,-445.9,-2258.4,-133.8,,,3602.9,4.24,27249
top-place-5,2026-12-22,6cb252f+,dfe_top,global placement,-382.3,-1796.1,-134.9,,,3334.6,3.93,24216
top-place-6,2026-12-22,6cb252f+,dfe_top,global placement,-383.7,-1752.5,-136.3,0.0944,,2923.9,3.44,20095
top-place-7,2026-12-22,8e51997+,dfe_top,global placement,-371.6,-24964.4,-135.6,0.0923,,2995.5,3.88,19985
top-place-8,2026-12-22,8e51997+,dfe_top,global placement,68.6,0.0,-134.4,0.0923,,3003.0,3.89,20333
lane-place-5,2026-12-22,f9bb2e4,dfe_lane,global placement,11.3,0.0,-136.0,,,,58.33,25115
top-place-9,2026-12-22,7b4b809,dfe_top,global placement,-16.9,-16.9,-135.7,,,2993.8,3.88,20409
lane-cts-1,2026-12-22,8e51997+,dfe_lane,clock tree,-5.5,-5.5,-29.8,,,4034.2,66.80,30373
lane-cts-2,2026-12-22,8e51997+,dfe_lane,clock tree,13.0,0.0,20.0,,,3770.8,62.44,27822
lane-route-1,2026-12-22,8e51997+,dfe_lane,sign-off,31.3,0.0,17.1,0,0,3739.9,62.45,27712
lane-route-2,2026-12-22,cec9db8+,dfe_lane,sign-off,26.9,0.0,16.0,0,0,3741.2,62.47,27637
lane-route-3,2026-12-22,460d096+,dfe_lane,GDS and whole sign-off,28.8,0.0,16.9,0,0,3753.7,56.13,27732
lane-route-4,2026-12-22,cd89f51,dfe_lane,GDS and whole sign-off (SIGNOFF PASS),24.5,0.0,15.6,0,0,3751.7,56.10,27761
top-place-10,2026-12-22,a45152b,dfe_top,detailed placement (routed tile views),70.2,0.0,-170.7,,,2787.3,3.25,18978
top-route-1,2026-12-22,a45152b+,dfe_top,GDS (tiles' rclk on the port),132.0,0.0,19.2,20,0,3795.5,4.43,29600
top-route-2,2026-12-22,0aabd1a+,dfe_top,GDS,12.6,0.0,15.8,,0,4292.7,5.01,34429
top-route-3,2026-12-22,57f20c6,dfe_top,GDS and whole sign-off (FAIL),37.6,0.0,18.5,60,0,4084.4,4.76,32716
top-route-4,2026-12-22,57f20c6+,dfe_top,GDS and partial sign-off,65.4,0.0,15.6,,0,4060.0,4.88,33283
top-route-5,2026-12-22,57f20c6+,dfe_top,GDS,124.4,0.0,18.0,,0,4026.9,4.70,30482
top-route-6,2026-12-22,45e46d8+,dfe_top,GDS and flat timing,53.3,0.0,14.5,,0,3907.5,4.56,31138
top-route-7,2026-12-22,45e46d8+,dfe_top,GDS and partial sign-off,89.3,0.0,18.5,,0,4060.2,4.74,31956
top-route-8,2026-12-22,45e46d8+,dfe_top,GDS,89.3,0.0,18.5,,0,4061.8,4.74,31978
top-route-9,2026-12-22,76e664a,dfe_top,GDS and whole sign-off (FAIL: electrical),13.1,0.0,18.2,,0,4008.0,4.68,30839
top-route-10,2026-12-22,b24639e,dfe_top,GDS and whole sign-off (SIGNOFF PASS),46.7,0.0,14.4,,0,4031.9,4.70,31124
top-route-11,2026-12-22,b6c3e20+,dfe_top,GDS (ring registers' branch with one delay cell; global-route hold margin -40 ps),127.4,0.0,18.9,,,3768.2,4.40,28251
top-route-11b,2026-12-22,b6c3e20+,dfe_top,GDS (as 11 with global-route hold margin 0 ps),115.4,0.0,18.7,,,3825.6,4.46,28696
top-route-11c,2026-12-22,b6c3e20+,dfe_top,GDS (as 11 without the delay cell),96.0,0.0,12.2,,,3701.9,4.32,28517
top-route-12,2026-12-22,b6c3e20+,dfe_top,GDS and partial sign-off (flat timing FAIL: ring_in hold -10.7 ps),96.0,0.0,12.2,,,3701.9,4.32,28517
top-route-13,2026-12-22,b6c3e20+,dfe_top,GDS (ring inputs 40 ps lower in the repairs),122.3,0.0,16.0,,,3777.6,,
top-route-13d,2026-12-22,b6c3e20+,dfe_top,GDS and flat timing (as 13 with the balance 25 ps after the tiles),139.7,0.0,16.5,,,3797.4,4.43,28027
top-route-14,2026-12-22,babe2da,dfe_top,GDS and partial sign-off (slack electrical clocks power PASS),139.7,0.0,16.5,,,3797.4,4.43,28027
top-route-15,2026-12-22,babe2da+,dfe_top,GDS (feeder tap at the registers' mean; dropped),114.7,0.0,15.0,,,3980.2,,
top-route-15e,2026-12-22,babe2da+,dfe_top,GDS (feeder tap 20 ps early; dropped),112.5,0.0,16.7,,,3951.3,4.61,30632
top-route-16,2026-12-22,babe2da,dfe_top,GDS (the flow of top-route-14 again; same DEF),139.7,0.0,16.5,,,3797.4,4.43,28027
eco-lane-1,,c7fb972+,dfe_lane,ECO and whole sign-off (slack failed at SS through an FAx1; adders swapped),-12.6,,,,,3751.7,56.10,27761
eco-lane-2,,c7fb972+,dfe_lane,ECO with adders and XOR cells kept (frozen lvs electrical slack power PASS),,,,,,3751.7,56.10,27761
eco-top-1,,c7fb972+,dfe_top,ECO on eco-lane-2's views (slack failed: tile view minimum period 952.1 ps),,,,,,,,
eco-lane-3,,c922833+,dfe_lane,ECO with floors without CRPR (tile view minimum period 946.1 ps),,,,,,3751.7,56.10,27761
eco-lane-4,,c922833+,dfe_lane,ECO timed by the layout tool (tile view minimum period 938.6 ps),,,,,,3751.7,56.10,27761
eco-top-3,,c922833+,dfe_top,ECO on eco-lane-4's views (frozen slack electrical PASS),,,,,,3797.9,44.93,28039
lane-route-5,2026-12-23,94ce5fe,dfe_lane,GDS and whole sign-off in the clean make signoff (SIGNOFF PASS; same DEF as lane-route-4),24.5,0.0,15.6,,0,3751.7,56.10,27761
top-route-17,2026-12-23,94ce5fe,dfe_top,GDS and whole sign-off in the clean make signoff (SIGNOFF PASS; same DEF as top-route-14),138.9,0.0,5.0,,0,3797.9,44.93,28039
eco-lane-5,2026-12-23,94ce5fe,dfe_lane,ECO and whole sign-off in the clean make signoff (SIGNOFF PASS),19.7,0.0,15.6,,0,3751.7,56.10,27761
eco-top-4,2026-12-23,94ce5fe,dfe_top,ECO and whole sign-off (SIGNOFF PASS); flat timing of the ECO failed at -48.9 ps on drst_n to u_lane7,54.9,0.0,5.0,,0,3797.9,44.93,28039
top-route-10r,2026-12-23,b24639e,dfe_top,GDS and partial sign-off power clocks slack placement (top-route-10 rebuilt for the hold padding table; same cells and slack),46.7,0.0,14.4,,,4031.9,,31124
lane-route-6,2026-12-23,c55ced4,dfe_lane,GDS and whole sign-off in the clean make signoff (SIGNOFF PASS; same DEF as lane-route-4),24.5,0.0,15.6,,0,3751.7,56.10,27761
top-route-18,2026-12-23,c55ced4,dfe_top,GDS and whole sign-off in the clean make signoff (SIGNOFF PASS; same DEF as top-route-14),138.9,0.0,5.0,,0,3797.9,44.93,28039
eco-lane-6,2026-12-23,c55ced4,dfe_lane,ECO and whole sign-off in the clean make signoff (SIGNOFF PASS; frozen 0 changes),19.7,0.0,15.6,,0,3751.7,56.10,27761
eco-top-5,2026-12-23,c55ced4,dfe_top,ECO and whole sign-off in the clean make signoff (SIGNOFF PASS; frozen 0 changes; cells ahead of the tiles' reset pins kept),54.9,0.0,5.0,,0,3797.9,44.93,28039
step-lane-1,2026-12-23,2f6c25b,dfe_lane,STEP ECO (cut cones) and whole sign-off: routing FAIL (43 violations beside the new wires),,,,,43,,,
step-lane-2,2026-12-23,4075bfe,dfe_lane,STEP ECO (cut cones) and whole sign-off: equiv rtl gatesim FAIL on 12 bits of value,19.7,0.0,15.9,,0,,,27770
step-lane-3,2026-12-23,4075bfe+,dfe_lane,STEP ECO (whole cones) and whole sign-off: hold FAIL from ring_in_data,19.1,0.0,-157.2,,0,3759.2,,27867
step-lane-4,2026-12-23,ab5dffc,dfe_lane,STEP ECO (whole cones and hold repair) and whole sign-off: all passed but record,19.2,0.0,15.8,,0,3760.9,,27886
step-top-1,2026-12-23,8240cc1,dfe_top,top sign-off over step-lane-4: slew FAIL at u_laneN/scan_mode (0.468 ns),,,,,,,,28039
step-lane-5,2026-12-23,77b4664,dfe_lane,STEP ECO (port buffer on scan_mode) and whole sign-off: all passed but record,19.2,0.0,15.8,,0,3761.0,,27887
step-top-2,2026-12-23,77b4664,dfe_top,top sign-off over step-lane-5: stopped before DRC power and goals; every check that ended passed,,,,,,,,28039
step-lane-5r,2026-12-23,db99576,dfe_lane,STEP ECO rebuilt from an empty build (stopped clean run): view check FAIL +13.3 ps at 45 ring_in_data ports,,,,,,,,27887
step-lane-6,2026-12-23,db99576+,dfe_lane,STEP ECO with slew repair (50% free; SLVT allowed): trial; took INVxp33 and HB1 in SLVT,,,,,,,,
step-lane-7,2026-12-23,e01d456,dfe_lane,STEP ECO with slew repair (50% free; no SLVT): view check +5.3 ps (bound +6),,,,,,,,27888
step-lane-8,2026-12-23,35a0373,dfe_lane,STEP ECO with slew repair (70% free; no SLVT): view check +1.8 ps,,,,,,,,27894
lane-route-7,2026-12-23,35a0373,dfe_lane,GDS and whole sign-off in the clean make signoff (SIGNOFF PASS; figures as lane-route-6),24.5,0.0,15.6,,0,3751.7,56.10,27761
top-route-19,2026-12-23,35a0373,dfe_top,GDS and whole sign-off in the clean make signoff (SIGNOFF PASS; figures as top-route-18),138.9,0.0,5.0,,0,3797.9,44.93,28039
eco-lane-7,2026-12-23,35a0373,dfe_lane,ECO and whole sign-off in the clean make signoff (SIGNOFF PASS; figures as eco-lane-6),19.7,0.0,15.6,,0,3751.7,56.10,27761
eco-top-6,2026-12-23,35a0373,dfe_top,ECO and whole sign-off in the clean make signoff: sign-off killed by the kernel (out of memory) after 6 minutes,,,,,,,,28039
step-lane-9,2026-12-23,35a0373,dfe_lane,STEP ECO and whole sign-off in the clean make signoff (SIGNOFF PASS; 169 added 36 removed 347 nets rerouted),19.4,0.0,16.0,,0,3761.6,,27894
step-top-3,2026-12-23,35a0373,dfe_top,top sign-off over step-lane-9 in the clean make signoff (SIGNOFF PASS),54.9,0.0,5.0,,0,3797.9,44.93,28039
lane-route-8,2026-12-24,333ea53,dfe_lane,GDS and whole sign-off in the clean make signoff of release 1.1 (SIGNOFF PASS; figures as lane-route-6),24.5,0.0,15.6,,0,3751.7,56.10,27761
top-route-20,2026-12-24,333ea53,dfe_top,GDS and whole sign-off in the clean make signoff of release 1.1 (SIGNOFF PASS; figures as top-route-18),138.9,0.0,5.0,,0,3797.9,44.93,28039
eco-lane-8,2026-12-24,333ea53,dfe_lane,ECO and whole sign-off in the clean make signoff of release 1.1 (SIGNOFF PASS; figures as eco-lane-6),19.7,0.0,15.6,,0,3751.7,56.10,27761
eco-top-7,2026-12-24,333ea53,dfe_top,ECO and whole sign-off in the clean make signoff of release 1.1 (SIGNOFF PASS; figures as eco-top-5),54.9,0.0,5.0,,0,3797.9,44.93,28039
step-lane-10,2026-12-24,333ea53,dfe_lane,STEP ECO and whole sign-off in the clean make signoff of release 1.1 (SIGNOFF PASS; as step-lane-9),19.4,0.0,16.0,,0,3761.6,,27894
step-top-4,2026-12-24,333ea53,dfe_top,top sign-off over step-lane-10 in the clean make signoff of release 1.1 (SIGNOFF PASS; as step-top-3),54.9,0.0,5.0,,0,3797.9,44.93,28039
rec-cause-1,2026-12-24,22e3243,dfe_top,replays of the repair after detailed routing on the pre-repair top (2060 buffers as the flow; 346 keeping nothing in hand),,,,,,,,
rec-top-1,2026-12-24,22e3243,dfe_top,hold padding recovery ECO and trial sign-off (2826 removed); flat hold -31.2 ps at ring_in_data[17],52.4,0.0,5.2,,,,,25213
rec-top-2,2026-12-24,7be6bb2,dfe_top,recovery ECO with the ring inputs' 40 ps lead (2748 removed); sign-off all but record; flat hold -3.0 ps at ring_in_data[29],52.6,0.0,5.0,,0,3620.8,,25291
rec-top-3,2026-12-24,4f4cb19,dfe_top,recovery ECO keeping the ring inputs' hold buffers (2760 removed) and whole sign-off with --record (SIGNOFF PASS); flat hold +2.9 ps,52.4,0.0,5.5,,0,3620.0,,25279
rec-lane-1,2026-12-24,22e3243,dfe_lane,tile padding measured by the recovery choice (959 of 2621 hold buffers unneeded; nothing changed),,,,,,,,
lane-route-9,2026-12-25,d826771,dfe_lane,GDS and whole sign-off in the clean make signoff of release 1.2 (SIGNOFF PASS; figures as lane-route-6),24.5,0.0,15.6,,0,3751.7,56.10,27761
top-route-21,2026-12-25,d826771,dfe_top,GDS and whole sign-off in the clean make signoff of release 1.2 (SIGNOFF PASS; figures as top-route-18),138.9,0.0,5.0,,0,3797.9,44.93,28039
eco-lane-9,2026-12-25,d826771,dfe_lane,ECO and whole sign-off in the clean make signoff of release 1.2 (SIGNOFF PASS; figures as eco-lane-6),19.7,0.0,15.6,,0,3751.7,56.10,27761
eco-top-8,2026-12-25,d826771,dfe_top,ECO and whole sign-off in the clean make signoff of release 1.2 (SIGNOFF PASS; figures as eco-top-5),54.9,0.0,5.0,,0,3797.9,44.93,28039
step-lane-11,2026-12-25,d826771,dfe_lane,STEP ECO and whole sign-off in the clean make signoff of release 1.2 (SIGNOFF PASS; as step-lane-9),19.4,0.0,16.0,,0,3761.6,,27894
step-top-5,2026-12-25,d826771,dfe_top,top sign-off over step-lane-11 in the clean make signoff of release 1.2 (SIGNOFF PASS; as step-top-3),54.9,0.0,5.0,,0,3797.9,44.93,28039
rec-top-4,2026-12-25,d826771,dfe_top,recovery ECO (2760 removed) and whole sign-off in the clean make signoff of release 1.2 (SIGNOFF PASS; figures as rec-top-3); flat hold +2.9 ps,52.4,0.0,5.5,,0,3620.0,,25279
reset-tb-1,2026-12-25,535c0be+,both,new reset tests in the bench: fail on the RTL before the mend and pass on the mended RTL (tile 16 of 16 and top 16 of 16 bench items),,,,,,,,
reset-lane-1,2026-12-25,535c0be+,dfe_lane,tile from the mended RTL with signoff --only slack electrical (pass),28.8,0.0,16.9,0,,3740.6,55.72,27224
reset-top-1,2026-12-25,535c0be+,dfe_top,top over reset-lane-1 with signoff --only slack electrical (electrical FAIL: slew behind scan_mode and scan_en port buffer),142.1,0.0,8.7,107,,3759.3,,27891
reset-top-2,2026-12-25,535c0be+,dfe_top,held inputs' port buffers and static-net slew repair with signoff --only slack electrical (pass),134.3,0.0,9.4,107,,3758.4,,27902
reset-lane-2,2026-12-25,e0e57e9,dfe_lane,GDS and whole sign-off in a clean make signoff (SIGNOFF PASS; same DEF as reset-lane-1),28.8,0.0,16.9,0,0,3740.6,56.22,27224
reset-top-3,2026-12-25,e0e57e9,dfe_top,GDS and whole sign-off in a clean make signoff (FAIL: gatesim assertion at time 0 and VSS drop 2.12%; same DEF as reset-top-2),134.3,0.0,9.4,107,0,3758.8,,27902
reset-top-4,2026-12-25,5a5d8a2+,dfe_top,M5 straps every 5.4 um with signoff --only slack electrical ir (pass; VSS 0.94%),130.9,0.0,8.4,140,,,,27558
reset-lane-3,2026-12-25,e6db80a,dfe_lane,GDS and whole sign-off in a clean make signoff (SIGNOFF PASS; same DEF as reset-lane-1),28.8,0.0,16.9,0,0,3740.6,56.22,27224
reset-top-5,2026-12-25,e6db80a,dfe_top,GDS and whole sign-off in a clean make signoff (SIGNOFF PASS; same DEF as reset-top-4; view check of the tile's views failed at 30 ring ports),130.9,0.0,8.4,140,0,3665.4,44.68,27566
reset-lane-4,2026-12-25,31488dc+,dfe_lane,global routing to GDS with the static nets' slew repair (view check: tile views at most +0.7 ps optimistic but 22.6 ps pessimistic at 15 ring ports),17.8,0.0,16.6,0,,3741.3,55.73,27230
reset-lane-5,2026-12-25,31488dc+,dfe_lane,reset-lane-4's DEF with views written with shared-net inputs timed one by one; whole sign-off (SIGNOFF PASS 28 checks),28.0,0.0,16.8,0,0,3741.3,56.23,27230
reset-top-6,2026-12-25,31488dc+,dfe_top,GDS over reset-lane-4's views (10504 hold buffers; SRAM pairs clocked 68 ps late),127.7,0.0,13.1,,,3918.6,4.56,29735
reset-top-7,2026-12-25,31488dc+,dfe_top,GDS with the SRAM clock's reach up to 320 um (9558 hold buffers),133.7,0.0,13.2,,,,,29289
reset-top-8,2026-12-25,31488dc+,dfe_top,GDS over reset-lane-5's views (10353 hold buffers; four balance cells),120.7,0.0,11.6,,,,,29457
reset-top-9,2026-12-25,31488dc+,dfe_top,GDS with the balance to the nearest cell 20 ps after the tiles (10036 hold buffers),122.8,0.0,13.0,,,,,29143
reset-top-10,2026-12-25,31488dc+,dfe_top,GDS with the front-end hold credit of 40 ps after the tree (9641 hold buffers),128.0,0.0,15.9,,,,,28722
reset-top-11,2026-12-25,31488dc+,dfe_top,GDS with the hold margin after the tree at 0 in place of the credit (10526 hold buffers; not kept),127.6,0.0,11.0,,,,,29625
reset-top-12,2026-12-25,31488dc+,dfe_top,reset-top-10 again with signoff --only slack electrical clocks power ir (pass; 165.33 mW) and the view check (FAIL: the top's view +6.6 ps at ring_in_data[19]),127.8,0.0,13.6,,,,,28722
reset-top-13,2026-12-25,eb55a1d+,dfe_top,GDS with the top's static nets to 64 ps with signoff --only slack electrical (pass) and the view check (PASS),125.7,0.0,13.2,,,,,29013
reset-lane-6,2026-12-25,c4a16a7,dfe_lane,GDS and whole sign-off in a clean make signoff with the lock (SIGNOFF PASS 27 checks; same DEF as reset-lane-4),28.0,0.0,16.8,0,0,3741.3,56.23,27230
reset-top-14,2026-12-25,c4a16a7,dfe_top,GDS and whole sign-off in a clean make signoff with the lock (SIGNOFF PASS 29 checks; same DEF as reset-top-13; every own check passed),125.7,0.0,13.2,,0,3871.5,,29021
