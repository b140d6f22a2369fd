run,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2
lane_r1_capacitance,sign-off slack electrical clocks,0.050,0,0.071,0,0 router,805189 design
lane_r2_first_signoff,whole sign-off,0.683,0,0.063,0,0,410050 cells
lane_r3_port_hold,whole sign-off,0.827,0,-0.016,0,0,408550 cells
lane_r4_signoff,whole sign-off,0.789,0,0.111,0,0,413570 cells
top_r1_trunk_estimate,final (flow),0.203,0,0.102,0,0 router,n/a
top_r2_gated_branches,final (flow),0.083,0,0.058,0,0 router,n/a
top_r3_port_buffers,sign-off slack electrical clocks,0.025,0,0.137,0,0 router,n/a
top_r4_first_signoff,whole sign-off,0.238,0,0.128,0,1,226800 cells
top_r5_inserted_pins,whole sign-off,0.153,0,0.140,0,0,224400 cells
top_r6_signoff,whole sign-off,0.153,0,0.140,0,0,224400 cells
analysis_scan_share,own analysis on the signed-off layouts,0.153,0,0.111,0,0,scan share 11.00% lane / 10.12% top
scan_a2_chain_plan,final (flow) and scan-share,0.524,0,0.145,0,0,scan share 6.42% lane / 4.83% top
scan_a3_fences,stitched placement (estimate only),n/a,n/a,n/a,n/a,n/a,lane estimate 109.5 mm (185.1 mm exclusive)
scan_a4_density,final (flow) and scan-share,0.951,0,0.158,0,0,scan share 7.61% lane
top_r7_inverter_pairs,sign-off slack electrical clocks routing antenna,0.382,0,0.129,0,0,clock skew 0.189 ns
lane-full (release 1.0),whole sign-off,0.524,0,0.145,0,0,442370 cells
top-full (release 1.0),whole sign-off,0.382,0,0.129,0,0,228607 cells
top_r8_chain_trim,make clock-check and sign-off top-full,0.447,0,0.124,0,0,own sinks mean 4.377 ns
bench5-mut (frames ahead),sign-off mutants lane,n/a,n/a,n/a,n/a,n/a,26 of 30 caught
lane-full (clean 2172352),whole sign-off,0.732,0,0.046,0,0,461206 cells
top-full (clean 2172352),whole sign-off,0.447,0,0.124,0,0,224744 cells
bench-r34-before-top (top flags ahead),sign-off bench top at 762e984 before the check,n/a,n/a,n/a,n/a,n/a,10 runs pass in 46 s quiet / 61 s loaded
bench-r34-before-lane (top flags ahead),sign-off bench lane at 762e984 before the check,n/a,n/a,n/a,n/a,n/a,10 runs pass in 47 s quiet / 72 s loaded
bench-r34 ahead on f3fdbf8 (top flags ahead),own bench build run ahead,n/a,n/a,n/a,n/a,n/a,BENCH FAIL: frame 0 flagged by the underrun of frame 4
bench-r34 far on f3fdbf8 (top flags ahead),own bench build run far,n/a,n/a,n/a,n/a,n/a,BENCH FAIL: frame 0 flagged by errors 129 and 130 ahead
bench-r34 far on 762e984 (top flags ahead),own bench build run far,n/a,n/a,n/a,n/a,n/a,BENCH PASS in 23276400 cycles (222 to 262 s)
bench-r34-top (top flags ahead),sign-off bench top,n/a,n/a,n/a,n/a,n/a,10 runs pass in 51 s quiet / 63 s loaded
bench-r34-lane (top flags ahead),sign-off bench lane,n/a,n/a,n/a,n/a,n/a,10 runs pass in 51 s quiet / 73 s loaded
bench-r34-mut (top flags ahead),sign-off mutants and coverage top,n/a,n/a,n/a,n/a,n/a,30 of 30 and 17 of 20 caught / 99.9% lines and 99.7% branches
top-eco-phys (ECO of R34),sign-off logic timing layout decks,0.119,0,0.125,0,0 router,228622 cells
lane-full (clean 1494095),whole sign-off,0.732,0,0.046,0,0,461206 cells
top-full (clean 1494095),whole sign-off after the ECO,0.119,0,0.125,0,0,228622 cells
lane-release (release 1.1),signoff --release,0.732,0,0.046,0,0,461206 cells
top-release (release 1.1),signoff --release,0.119,0,0.125,0,0,228622 cells
scan_a5_placement_rounds,final (flow) and scan-share,1.009,0,0.158,0,0,scan share 4.04% lane
lane-full (clean 48a7472),whole sign-off,0.537,0,0.142,0,0,429561 cells
top-full (clean 48a7472),whole sign-off after the ECO,0.054,0,0.144,0,0,233506 cells
lane-release (release 1.2),signoff --release,0.537,0,0.142,0,0,429561 cells
top-release (release 1.2),signoff --release,0.054,0,0.144,0,0,233506 cells
top_r10_own_rtl,whole sign-off (clean 4802580),0.405,0,0.135,0,0,own sinks 4.336 to 4.488 ns
lane-full (clean 4802580),whole sign-off,0.537,0,0.142,0,0,429561 cells
top-full (clean 4802580),whole sign-off,0.405,0,0.135,0,0,229714 cells
lane-release (release 1.3),signoff --release,0.537,0,0.142,0,0,429561 cells
top-release (release 1.3),signoff --release,0.405,0,0.135,0,0,229714 cells
area_r1 A9 lane (AREA_TRIAL=1),sign-off slack electrical clocks,0.696,0,0.154,0,0,21336 cells 425074 um2; clock-check fails
area_r1 A9 top (AREA_TRIAL=1),sign-off slack electrical clocks,0.375,0,0.150,0,0,11956 cells 226004 um2; electrical fails
area_r1 T3 (AREA_TRIAL=1 TIE_SPAN=20),sign-off slack electrical clocks,0.247,0,0.048,0,0,lane 21685 / top 11793 cells
area_r2 B1 lane,sign-off slack electrical clocks,0.256,0,0.154,0,0,21893 cells
area_r2 B2 lane / top,sign-off slack electrical clocks,0.273 / 0.257,0,0.121 / 0.071,0,0,21377 / 11046 cells
area_r2 B3 lane / top,sign-off slack electrical clocks,0.608 / 0.428,0,0.123 / 0.084,0,0,21444 / 11097 cells
area_r2 B4 lane / top,sign-off slack electrical clocks,0.410 / 0.437,0,0.118 / 0.129,0,0,21438 / 11015 cells
area_r2 B5 lane / top,whole sign-off (top fails record only),0.388 / 0.420,0,0.118 / 0.129,0,0,21452 / 10918 cells
area_r2 B6 lane / top,sign-off slack electrical clocks (electrical fails),0.369 / 0.295,0,0.124 / 0.106,0,0,21134 / 11035 cells
area_r2 B7 lane / top,sign-off slack electrical clocks,0.348 / 0.336,0,0.091 / 0.099,0,0,21011 / 10840 cells
area_r2 B8 lane / top,sign-off slack electrical clocks,0.409 / 0.133,0,0.146 / 0.107,0,0,21057 / 11012 cells
area_r2 B9 lane / top,whole sign-off (top fails record only; flat 0.318 / 0.048),0.643 / 0.414,0,0.143 / 0.126,0,0,21091 / 11053 cells
release_1_4 (B10) lane / top,whole sign-off and release,0.643 / 0.468,0,0.143 / 0.151,0,0,21091 / 11403 cells 423930 / 221090 um2
lane_r5 eco first RTL (lane),sign-off timing (fails setup and clock slew),-1.551,,,0,0,+3386 / -1484 cells +20345 um2
lane_r5 eco r6 (lane / top),sign-off timing,0.381 / 0.468,0,0.145 / 0.151,0,0,+1590 / -579 cells +12269 um2
release_1_5 lane / top,whole sign-off and release,0.381 / 0.468,0,0.145 / 0.151,0,0,22102 / 11403 cells 436194 / 221086 um2
fresh_r1 F1 lane,sign-off timing (hold under guard band),0.897,0,0.060,0,0,
fresh_r1 F2 lane / top,sign-off timing,0.906 / 0.500,0,0.133 / 0.120,0,0,
fresh_r1 F3 spares lane / top,sign-off timing (top under guard bands),0.994 / 0.346,0,0.146 / 0.100,0,0,
fresh_r1 F4 lane / top,sign-off timing,0.994 / 0.509,0,0.146 / 0.135,0,0,
release_1_6 lane / top,whole sign-off and release,0.994 / 0.509,0,0.146 / 0.135,0,0,21811 / 11644 cells 430782 / 223661 um2
release_1_7 L1 lane,sign-off timing (release 1.6 RTL; an SRAM clock pin over its slew),0.360,0,0.139,0,0,
release_1_7 L2 lane,sign-off timing (release 1.6 RTL),0.468,0,0.136,0,0,
release_1_7 L3 top,sign-off timing (release 1.6 RTL),0.389,0,0.164,0,0,
release_1_7 L4 lane / top,sign-off timing (flat hold under guard band),0.778 / 0.446,0,0.133 / 0.122,0,0,
release_1_7 L5 top,sign-off timing,0.440,0,0.141,0,0,
release_1_7 lane / top,whole sign-off and release,0.778 / 0.440,0,0.133 / 0.141,0,0,22288 / 12548 cells 438865 / 240348 um2
release_1_8 lane / top,whole sign-off (release 1.7 layouts rebuilt),0.778 / 0.440,0,0.133 / 0.141,0,0,22288 / 12548 cells 438865 / 240348 um2
