run,commit,stage,lanes,cells,flops,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_um2,note
r01-synth-lanes2,42322df,synth,2,42290,10674,-1.33,,,,,827948,first synthesis of the whole RTL
r01-synth-lanes1,42322df,synth,1,36604,10016,-1.23,-30.85,,,,748098,first synthesis of the whole RTL
r02-place,58446c9,place,1,42642,10016,0.315,0.000,,34 edges (38 tracks),,941982,floorplan at 53% and 1.6:1; scan swapped and stitched; repair_design only
r04-cts,28e0539,cts,1,45912,10016,0.723,0.000,0.100,,,,two trees through the clock gates; hold into SRAM inputs repaired
r04-groute,28e0539,global route,1,45912,10016,0.490,0.000,0.012,96 edges (222 tracks),,,all edges with free tracks
r04-route,28e0539,route,1,45913,10016,0.751,0.000,0.028,0,0,,extracted; 3.10 m of wire
r04-eco,28e0539,eco,1,46421,10016,0.751,0.000,0.105,0,0,,one round: 3 buffers and 1 resize for 4 slew misses, 505 hold buffers
r04-final,28e0539,final,1,46421,10016,0.751,0.000,0.105,0,0,985415,GDS merged; no TopMetal2
r04-signoff,28e0539,signoff,1,46421,10016,0.819,0.000,0.061,0,0,985415,whole sign-off: SIGNOFF PASS; DRC density not checked
r05-release,13dadfd,signoff,1,46421,10016,0.819,0.000,0.061,0,0,985415,make signoff from a clean checkout: SIGNOFF PASS and own checks passed
r06-mutants,cc4ddce,signoff (lock design bench mutants coverage),1,,,,,,,,,mutants 29 of 30 and 18 of 20 caught; evt_ready rule kills the aspect stall mutant; three survive
r08-closure,3cdd33e,signoff,1,46421,10016,0.819,0.000,0.061,0,0,985415,whole sign-off with the die area and aspect goals and size ratio 1.0: SIGNOFF PASS; nothing pending; recorded
r09-release-make,a2c8e52,signoff,1,46421,10016,0.819,0.000,0.061,0,0,985415,release 1.0: make signoff from a clean checkout: SIGNOFF PASS (32 passed) and own checks passed
r09-release-bars,a2c8e52,signoff --release,1,46421,10016,0.819,0.000,0.061,0,0,985415,release 1.0: signoff run --release from a clean checkout: SIGNOFF PASS (32 passed) with nothing open
r10-clock-cts,1862b2e,cts,1,45479,10016,1.263,0.000,0.080,,,,SRAM gates at the top of their units' trees and step gates delayed: no SRAM input hold buffer; leaves at a 150 ps slew; hold margin 0.08 ns; 274 hold buffers
r10-clock-signoff,1862b2e,signoff (timing power),1,45481,10016,0.921,0.000,0.060,,,970089,release 1.1 clock tree: 19.284 mW (clock buffers 4.881 mW); shift setup +1.612 ns; 1909 clock buffers; only timing and power run
r11-cells-place,c721aec,place,1,41500,10016,0.315,0.000,,31 edges (41 tracks),,933694,tie cells shared within 60 um of their loads: 2485 to 1343
r11-cells-signoff,e5cbc16,signoff (timing layout),1,44697,10016,0.821,0.000,0.091,0,,971615,ties shared again before routing and 453 repair buffers pruned behind the tree; area and placed-cell goals still missed
r11-scan-gates-signoff,36b8338,signoff (placement power slack electrical goals),1,44392,10016,0.894,0.000,0.073,,,961287,scan chains kept together by clock gate: hops between gates 4745 to 394 and hold cells on scan paths 435 to 27; 16.284 mW; placed-cell goal missed
r11-eco-hold-signoff,21937bc,signoff (placement power slack electrical goals),1,43997,10016,0.892,0.000,0.031,,,958375,routed repair takes hold only to its 0.08 ns margin: 54 hold buffers in place of 449; 4 SRAM hold buffers; 16.281 mW; hold goal missed on scan hops into the bank slices
r10-hold-cts,201fd79,cts,1,45566,10016,0.858,0.000,0.080,,,,"tree without the non-default rule; setup repaired before the SRAM clock steps; SRAM gate enables buffered; 326 hold buffers"
r10-hold-signoff,201fd79,signoff (timing layout),1,44112,10016,0.900,0.000,0.014,,,961126,"3 SRAM input hold buffers; hold still missed on west bus inputs and scan hops that the routed extraction read 0.02 to 0.04 ns better than sign-off"
r10-hold-trial,91ecfc0,signoff (timing layout),1,44149,10016,0.900,0.000,0.062,,,961465,"trial: repair stage after routing repairs hold under 0.075 ns on LEF-resistance extraction (change not in the repository); 363 hold buffers; placed cells still over 44000"
r12-recovery,e1bb0d8,signoff (placement power slack electrical clocks goals),1,43716,10016,0.796,0.000,0.067,,,955922,release 1.1 layout of the three changes together: 16.29 mW; shift setup +1.702 ns; 38 hold buffers on SRAM inputs; every release 1.1 goal met
r13-closure,5bb9c73,signoff --record,1,43716,10016,0.796,0.000,0.067,0,0,955922,release 1.1: whole sign-off with the record from a clean checkout: SIGNOFF PASS (31 passed); 16.29 mW; recorded figures equal those committed
r14-release-bars,5bb9c73,signoff --release,1,43716,10016,0.796,0.000,0.067,0,0,955922,release 1.1: signoff run --release from a clean checkout: SIGNOFF PASS (32 passed) with nothing open
r14-release-make,5bb9c73,signoff,1,43716,10016,0.796,0.000,0.067,0,0,955922,release 1.1: make signoff from a clean checkout: SIGNOFF PASS (32 passed) and own checks passed
r15a-grade150,feb1d92,signoff (slack electrical clocks),1,,10016,-0.437,-71.18,0.075,,,,"150 MHz grade on the release 1.1 flow: 256 bank reads miss, port skew 0.544 ns"
r15b-grade150,31b0d1a,signoff (slack electrical clocks power placement),1,44803,10016,0.175,0.000,0.070,,,965194,"capture gates delayed and SRAM output buffers taken out; port skew 0.541 ns still over"
r15c-grade150,de1ec3f,signoff,1,44328,10016,0.064,0.000,0.079,,0,960786,"whole sign-off: every check but the record passes; 107 hold buffers on SRAM inputs"
r15d-grade150,1dbe755,signoff (slack electrical clocks power placement),1,44793,10016,0.139,0.000,0.060,,,965205,"port-skew delay moved to the leaves: 74 SRAM hold buffers; clock slew 160.5 ps at typical"
r15e-grade150,ce949f4,signoff (slack electrical clocks power placement),1,44796,10016,0.138,0.000,0.060,,,965232,"leaf buffer sized up: clock slew 210.3 ps, since the net's wire sets it"
r15f-grade150,3bc39a7,signoff (slack electrical clocks power placement),1,44806,10016,0.140,0.000,0.081,,,965479,"extraction as sign-off's and slow clock leaves split: every check run passes"
r15f-grade120,3bc39a7,signoff (slack electrical clocks power placement),1,43749,10016,0.796,0.000,0.078,,,956158,"120 MHz block on the new extraction"
r15g-grade150,e8d6353,signoff (slack electrical clocks power placement),1,44304,10016,0.082,0.000,0.075,,,960219,"port buffers held at their pins: release 1.2 layout; 19.76 mW"
r15g-grade120,e8d6353,signoff (slack electrical clocks power placement),1,43637,10016,0.829,0.000,0.080,,,955481,"release 1.2 layout of the 120 MHz block; 16.29 mW"
r16-trunk-base,31b0d1a,signoff (slack electrical clocks),1,44810,10016,0.175,0.000,0.070,174 tracks on 92 edges,0,,"trunk without a spacing rule: 3.2% coupling on the trunk"
r16-trunk-rule,04c5f27,signoff (slack electrical clocks),1,44267,10016,-0.152,,0.077,178 tracks on 97 edges,0,,"trial: double spacing on the 52 trunk nets; setup missed on the bank slice to sweep paths"
r17-record-grade120,537390a,signoff --record,1,43637,10016,0.829,0.000,0.080,0,0,955481,"release 1.2: whole sign-off with the record from a clean clone: SIGNOFF PASS (30 passed); same layout as r15g"
r17-record-grade150,537390a,signoff --record,1,44304,10016,0.082,0.000,0.075,0,0,960219,"release 1.2, 150 MHz grade: whole sign-off with the record from a clean clone: SIGNOFF PASS (30 passed)"
r17-release-bars-grade120,3abef0f,signoff --release,1,43637,10016,0.829,0.000,0.080,0,0,955481,"release 1.2: signoff run --release from a clean clone: SIGNOFF PASS (31 passed) with nothing open"
r17-release-bars-grade150,3abef0f,signoff --release,1,44304,10016,0.082,0.000,0.075,0,0,960219,"release 1.2, 150 MHz grade: signoff run --release from a clean clone: SIGNOFF PASS (31 passed) with nothing open"
r17-release-make-grade120,3abef0f,signoff,1,43637,10016,0.829,0.000,0.080,0,0,955481,"release 1.2: make signoff from a clean clone: SIGNOFF PASS (31 passed); own checks fail on the timing model's evt_valid hold (28 ps pessimistic)"
r17-release-make-grade150,3abef0f,signoff,1,44304,10016,0.082,0.000,0.075,0,0,960219,"release 1.2, 150 MHz grade: make signoff from a clean clone: SIGNOFF PASS (31 passed) and own checks passed"
r18-change-grade120,105401b,signoff --record,1,43817,10042,0.829,0.000,0.080,0,0,957956,"release 1.3 change on the release 1.2 layout: SIGNOFF PASS (32 passed, frozen included); cells added 188, removed 8, resized 1, moved 1"
r18-change-grade150,105401b,signoff --record,1,44484,10042,0.082,0.000,0.075,0,0,962686,"release 1.3 change on the release 1.2 layout, 150 MHz grade: SIGNOFF PASS (32 passed, frozen included); cells added 188, removed 8"
r19-release-bars-grade120,538af82,signoff --release,1,43817,10042,0.829,0.000,0.080,0,0,957956,"release 1.3: signoff run --release from a clean clone: SIGNOFF PASS (32 passed, frozen included) with nothing open"
r19-release-bars-grade150,538af82,signoff --release,1,44484,10042,0.082,0.000,0.075,0,0,962686,"release 1.3, 150 MHz grade: signoff run --release from a clean clone: SIGNOFF PASS (32 passed, frozen included) with nothing open"
r19-release-make-grade120,538af82,signoff,1,43817,10042,0.829,0.000,0.080,0,0,957956,"release 1.3: make signoff from a clean clone: SIGNOFF PASS (32 passed) and own checks passed"
r19-release-make-grade150,538af82,signoff,1,44484,10042,0.082,0.000,0.075,0,0,962686,"release 1.3, 150 MHz grade: make signoff from a clean clone: SIGNOFF PASS (32 passed) and own checks passed; the first run was killed for memory and run again alone"
r20-metal-fix-grade120,3107463,signoff --record,1,43817,10042,0.829,0.000,0.080,0,0,957956,"release 1.4 metal fix on the release 1.3 layout: SIGNOFF PASS (32 passed, frozen included); cells added, removed, resized and moved 0; 14 nets rerouted; masks Metal1 to Metal3, Via1 and Via2"
r20-metal-fix-grade150,3107463,signoff --record,1,44484,10042,0.082,0.000,0.075,0,0,962686,"release 1.4 metal fix on the release 1.3 layout, 150 MHz grade: SIGNOFF PASS (32 passed, frozen included); cells added, removed, resized and moved 0; 14 nets rerouted"
r21-release-bars-grade120,2cbe443,signoff --release,1,43817,10042,0.829,0.000,0.080,0,0,957956,"release 1.4: signoff run --release from a clean clone: SIGNOFF PASS (33 passed, frozen included) with nothing open"
r21-release-bars-grade150,2cbe443,signoff --release,1,44484,10042,0.082,0.000,0.075,0,0,962686,"release 1.4, 150 MHz grade: signoff run --release from a clean clone: SIGNOFF PASS (33 passed, frozen included) with nothing open; the first run was stopped for memory and run again"
r21-release-make-grade150,2cbe443,signoff,1,44484,10042,0.082,0.000,0.075,0,0,962686,"release 1.4, 150 MHz grade: make signoff from a clean clone: SIGNOFF PASS (33 passed) and own checks passed"
r21-release-make-grade120,2cbe443,signoff,1,43817,10042,0.829,0.000,0.080,0,0,957956,"release 1.4: make signoff from a clean clone: SIGNOFF PASS (33 passed) and own checks passed; the first run was killed for memory and run again in the same clone"
r22a-split-place,5850f2e~,place,1,42764,10046,-4.457,-178.4,,281 edges 406 tracks (estimate),,,"split-bank derivative, first arrangement: corridor at 775 um, line gap 329 um; sweep adders spill into the corridor band"
r22b-split-place,5850f2e,place,1,,10046,-1.117,-166.0,,142 edges 271 tracks (estimate),,,"second arrangement: corridor at 393 um, bank 0 alone in the south-east, line gap 469 um"
r23a-split,5850f2e,signoff (slack electrical clocks power placement ir),1,46011,10046,0.167,0.000,0.078,,,976947,"spare ties kept out of tie sharing; catalog outputs up to 179 fF (64)"
r23b-split,5850f2e+,final,1,46338,10046,-0.496,,0.080,,0,,"catalog capture strip; a chain of fifty buffers on the sweep's window load"
r23c-split,5850f2e+,signoff (slack electrical placement),1,46180,10046,0.093,0.000,0.075,,0,978417,"channels at the clear width, spare height blocked; catalog mask inputs 0.3845 ns slew (0.38) at fast"
r23d-split,5850f2e+,signoff (slack electrical clocks power placement ir),1,46210,10046,0.227,0.000,0.075,,0,978740,"SRAM inputs in the routed repair; 176 hold buffers on SRAM inputs"
r23e-split,a5d11ca,final,1,46076,10046,0.151,,0.081,353 tracks on 177 edges,0,,"hold margin 0.10 ns: 12 SRAM hold buffers; abstract's east edge has the alerts above the bus"
r23f-split,427c921,signoff (slack electrical clocks power placement ir),1,46124,10046,0.198,0.000,0.078,481 tracks on 300 edges,0,978606,"alerts below the bus, corridor 210 um; partial-load power 2.472 mW (goal 2.409)"
r23g-split-trial,427c921+,signoff (slack electrical clocks power),1,45986,10046,0.251,0.000,0.075,,0,,"trial: clock tree skew 0.40 ns, slew 0.17 ns; partial 2.388 mW; catalog A_DOUT[52] 72.8 fF (64)"
r24-record-split,427c921,signoff --record,1,46124,10046,0.198,0.000,0.078,0,0,978606,"release 1.5 derivative: whole sign-off with the record, DRC extra rules: SIGNOFF PASS (31 passed); own checks pass but partial-load power"
r25-release-bars-split,40f64d0,signoff --release,1,46124,10046,0.198,0.000,0.078,0,0,978606,"release 1.5 derivative: signoff run --release from a clean clone: SIGNOFF PASS (32 passed) with nothing open"
r25-release-make-split,40f64d0,signoff,1,46124,10046,0.198,0.000,0.078,0,0,978606,"release 1.5 derivative: make signoff from a clean clone: SIGNOFF PASS (32 passed); own checks pass but partial-load power 2.4715 mW (2.4087)"
r26-breakdown-split,427c921,routed (power ratio check's simulation and extraction),1,46124,10046,,,,,,978606,"release 1.5 derivative: clock and register power by segment; idle 1.546 mW, 1.020 mW of it in the root of clk; partial 2.472 mW"
r26-breakdown-150,2cbe443,routed (power ratio check's simulation and extraction),1,44484,10042,,,,,,962686,"150 MHz grade of release 1.4 for comparison: idle 1.417 mW, partial 2.291 mW; root of clk 0.907 mW"
r27-base-cts,427c921,cts (estimated wires),1,47843,10046,-0.008,-0.008,0.101,,,,"release 1.5 measured at the tree stage: idle 1.554 mW, partial 2.481 mW"
r27-base-grt,427c921,global route (estimated wires),1,46087,10046,-0.227,-1.150,0.037,481 tracks on 300 edges,,,"release 1.5 on its global routes: idle 1.572 mW, partial 2.497 mW"
r27-b-cts,e057ce3+,cts (estimated wires),1,47907,10046,-0.623,-1.564,0.100,,,,"attempt B, root sized ahead of the repairs: idle 1.505 mW, partial 2.433 mW; bank 0 SRAM gate enable -0.623 ns"
r27-b-grt,e057ce3+,global route (estimated wires),1,46165,10046,-1.087,-14.425,0.056,581 tracks on 273 edges,,,"attempt B on its global routes; power not measured"
r27-b2-cts,0d798de+,cts (estimated wires),1,47843,10046,-0.018,-0.018,0.085,,,,"attempt B, root sized after the repairs: idle 1.505 mW, partial 2.432 mW (goal 2.409)"
r27-b2-grt,0d798de+,global route (estimated wires),1,46087,10046,-0.232,-1.306,0.083,411 tracks on 232 edges,,,"attempt B on its global routes: idle 1.518 mW, partial 2.445 mW"
r27-c-cts,e057ce3+,cts (estimated wires),1,48903,10046,-0.597,-9.524,0.101,,,,"attempt C, tree per gated domain: idle 1.296 mW, partial 2.207 mW; 934 hold buffers"
r27-c-grt,e057ce3+,global route (estimated wires),1,47075,10046,-0.678,-13.393,-0.059,455 tracks on 299 edges,,,"attempt C on its global routes: idle 1.302 mW, partial 2.215 mW; 988 cells over release 1.5, hold missed; not routed"
r27-a-cts,99ff69c,cts (estimated wires),1,47998,10052,-0.116,-0.388,0.100,,,,"attempt A, register-group gates: idle 1.473 mW, partial 2.094 mW"
r27-a-grt,99ff69c,global route (estimated wires),1,46268,10052,-0.731,-11.845,0.076,243 tracks on 153 edges,,,"attempt A on its global routes: idle 1.483 mW, partial 2.115 mW"
r27-ab-cts,99ff69c+,cts (estimated wires),1,47998,10052,-0.116,-0.188,0.082,,,,"A with B: idle 1.439 mW, partial 2.060 mW"
r27-ab-grt,99ff69c+,global route (estimated wires),1,46268,10052,-0.547,-6.804,0.076,293 tracks on 169 edges,,,"A with B on its global routes: idle 1.451 mW, partial 2.085 mW"
r27-ab-routed,4a63de0,signoff (placement electrical slack power clocks),1,,10052,0.147,,0.082,,,,"A with B routed: catalog A_DOUT[50] 78.7 fF and A_DOUT[51] 72.9 fF over 64 fF after its output buffers were taken out; idle 1.423 mW, partial 2.050 mW"
r27-final-cts,3800eb2,cts (estimated wires),1,48068,10052,-0.116,-0.188,0.082,,,,"as signed off, catalog buffers kept and its capture clock delayed: idle 1.443 mW, partial 2.064 mW"
r27-final-grt,3800eb2,global route (estimated wires),1,46338,10052,-0.496,-6.935,0.065,236 tracks on 156 edges,,,"as signed off, on its global routes: idle 1.450 mW, partial 2.082 mW"
r28-quick-split,75dc664,signoff (placement electrical slack power clocks),1,46402,10052,0.148,0.000,0.076,,,980406,"release 1.6 layout: 19.67 mW; idle 1.442 mW (4.9%), partial 2.071 mW (7.0%) by the power ratio check"
r28-record-split,3800eb2,signoff --record,1,46402,10052,0.148,0.000,0.076,236 tracks on 156 edges,0,980406,"release 1.6 derivative: whole sign-off with the record, DRC extra rules: SIGNOFF PASS (31 passed); idle 1.442 mW (4.9%), partial 2.071 mW (7.0%); IR 0.052%"
r29-release-bars-split,c600cfe,signoff --release,1,46402,10052,0.148,0.000,0.076,0,0,980406,"release 1.6 derivative: signoff run --release from a clean clone: SIGNOFF PASS (32 passed) with nothing open"
r29-release-make-split,c600cfe,signoff,1,46402,10052,0.148,0.000,0.076,0,0,980406,"release 1.6 derivative: make signoff from a clean clone: SIGNOFF PASS (32 passed), every own check passing; idle 1.4422 mW, partial 2.0706 mW"
r30-capture-first-120,c413d38,signoff --only timing (capture),1,43817,10016,0.829,0.000,-0.890,,,957956,"release 1.4 layout with the first capture constraints (not committed): hold from scan_en timed against ring_clk missed at up to 752 core scan muxes; setup of rst_n into the ring's view synchronizer -4.467 ns"
r30-capture-first-150,c413d38,signoff --only timing (capture),1,44484,10016,-6.054,,-0.535,,,962686,"release 1.4 layout with the first capture constraints (not committed): scan_en hold -0.535 ns (slow), rst_n into the view synchronizer -6.054 ns"
r30-capture-first-split,c413d38,signoff --only timing (capture),1,46402,10052,-5.216,,-0.130,,,980406,"release 1.6 layout with the first capture constraints (not committed): scan_en hold -0.130 ns (fast), rst_n into the view synchronizer -5.216 ns"
r30-capture-record-120,d50abbe,signoff --only timing --record,1,43817,10016,0.829,0.000,0.080,,,957956,"release 1.4 layout, three modes: capture setup +1.427 ns, hold +0.080 ns, removal +2.996 ns; figures recorded"
r30-capture-record-150,d50abbe,signoff --only timing --record,1,44484,10016,0.082,0.000,0.075,,,962686,"release 1.4 layout, three modes: capture setup +0.893 ns, hold +0.075 ns, removal +3.061 ns; figures recorded"
r30-capture-split,d50abbe,signoff --only timing,1,46402,10052,0.148,0.000,0.076,,,980406,"release 1.6 layout, three modes: capture setup +1.017 ns, hold +0.076 ns, removal +2.993 ns"
r31-record-split,d50abbe,signoff --record,1,46402,10052,0.148,0.000,0.076,,0,980406,"release 1.6 layout in three modes: whole sign-off with the record, DRC extra rules: SIGNOFF PASS (31 passed); capture setup +1.017 ns, hold +0.076 ns"
r32-release-bars-120,1e30a59,signoff --release,1,43817,10016,0.829,0.000,0.080,0,0,957956,"release 1.7, 120 MHz block, three modes: signoff run --release from a clean clone: SIGNOFF PASS (33 passed) with nothing open; layout and views with run r21's checksums"
r32-release-bars-150,8d91ddc,signoff --release,1,44484,10016,0.082,0.000,0.075,0,0,962686,"release 1.7, 150 MHz grade, three modes: signoff run --release from a clean clone: SIGNOFF PASS (33 passed) with nothing open; layout and views with run r21's checksums"
r32-release-bars-split,8d91ddc,signoff --release,1,46402,10052,0.148,0.000,0.076,0,0,980406,"release 1.7 derivative, three modes: signoff run --release from a clean clone: SIGNOFF PASS (32 passed) with nothing open; layout and views with run r29's checksums"
r32-own-checks,8d91ddc,own checks,1,,,,,,,,,"release 1.7: make own-checks passed for all three configurations from the same clean clone, the scan capture check among them"
r32-ci-empty,309b85e,make ci,,,,,,,,,,"from an empty build folder in a clean clone beside two whole sign-offs: 61 passed in 25.3 min"
r32-ci-built-race,8d91ddc,make ci,,,,,,,,,,"built tree, nothing else running: 60 of 61 in 17.6 min; the layer comparison's self-test raced on a shared folder of own checks (R87)"
r32-ci-built,230dacb,make ci,,,,,,,,,,"built tree, nothing else running: 61 passed in 17.4 min"
r33-ring-release-120,f32a0c6,ring release fix,1,43832,10044,0.748,0.000,0.080,,0,,"flow's own figures of 13_final: 8 cells added beside the ring node's input register, 21 fill cells taken out, 15 nets routed again, no repair needed"
r33-ring-release-150,f32a0c6,ring release fix,1,44499,10044,0.048,0.000,0.081,,0,,"flow's own figures of 13_final: 8 cells added, 20 fill cells taken out, 15 nets routed again, no repair needed"
r33-ring-release-split,f32a0c6,ring release fix,1,46421,10054,0.124,0.000,0.081,,0,,"flow's own figures of 13_final: 8 cells added, 19 fill cells taken out, 15 nets routed again, no repair needed"
r34-signoff-120,e4c3313,signoff --record,1,43825,10044,0.829,0.000,0.080,0,0,958134,"release 1.8 120 MHz: SIGNOFF PASS (32 passed), frozen against release 1.4's layout: 8 cells added, none moved, 19 nets routed again"
r34-signoff-150,e4c3313,signoff --record,1,44492,10044,0.082,0.000,0.075,0,0,962864,"release 1.8 150 MHz: SIGNOFF PASS (32 passed), frozen against release 1.4's layout: 8 cells added, none moved, 19 nets routed again"
r34-signoff-split,e4c3313,signoff --record,1,46410,10054,0.148,0.000,0.076,0,0,980583,"release 1.8 derivative: SIGNOFF PASS (32 passed), frozen against release 1.6's layout: 8 cells added, none moved, 17 nets routed again; placed cells 4 under their limit"
r35-release-bars-120,990ace4,signoff --release,1,43825,10044,0.829,0.000,0.080,0,0,958134,"release 1.8 120 MHz: signoff run --release from a clean clone: SIGNOFF PASS (33 passed) with nothing open; start layout with run r21's checksums"
r35-release-bars-150,990ace4,signoff --release,1,44492,10044,0.082,0.000,0.075,0,0,962864,"release 1.8 150 MHz: signoff run --release from a clean clone: SIGNOFF PASS (33 passed) with nothing open; start layout with run r21's checksums"
r35-release-bars-split,990ace4,signoff --release,1,46410,10054,0.148,0.000,0.076,0,0,980583,"release 1.8 derivative: signoff run --release from a clean clone: SIGNOFF PASS (33 passed) with nothing open; start layout with run r29's checksums"
r35-own-checks,e4c3313,own checks,1,,,,,,,,,"release 1.8: make own-checks passed for all three blocks in the same clean clone"
r35-ci-first,e4c3313,make ci,,,,,,,,,,"from an empty build folder in a clean clone: 67 of 69 in 19.2 min; the release 1.4 equivalence proof read the fixed layout (R95)"
r35-ci-empty,990ace4,make ci,,,,,,,,,,"from an empty build folder in a clean clone, nothing else running: 69 passed in 18.6 min"
