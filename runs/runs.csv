run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-01,2026-12-19,ac98efa-dirty,synth,-1.948,-193.587,,,,4132834.3,40844,LANES=4 slow corner; ideal clocks before repair; synthesis estimate of the layout meets 9.30 ns by 0.07 ns
sustained-01-lanes3,2026-12-19,0db5323-dirty,sim,,,,,,,,LANES=3; S=256 workload users_per_slot 16 latency_error_cycles 0; S=2560 sustained users_per_slot 16 latency_error_cycles 0 lane use 88.9%; sustained run 2.5 s
sustained-01-lanes4,2026-12-19,0db5323-dirty,sim,,,,,,,,LANES=4; S=256 workload users_per_slot 16 latency_error_cycles 0; S=2560 sustained users_per_slot 16 latency_error_cycles 0 lane use 100.0%; sustained run 2.8 s
sustained-01-lanes5,2026-12-19,0db5323-dirty,sim,,,,,,,,LANES=5; S=256 workload users_per_slot 16 latency_error_cycles 0; S=2560 sustained users_per_slot 16 latency_error_cycles 0 lane use 80.0%; sustained run 3.1 s
place-01,2026-12-19,3657fb3-dirty,place,0.000,0.000,-0.60,14,,4308355,50624,slow corner after detailed placement; worst setup slack +0.90 ns on the SRAM read; hold at the fast corner with ideal clocks before CTS; overflow in tracks at a trial global route; 57 s on 4 threads
synth-02,2026-12-19,e84519c,synth,,,,,,4022759,32894,LANES=3; synthesis estimate meets 9.30 ns with 0.11 ns to spare
place-02,2026-12-19,e84519c,place,0.754,0.000,-0.69,489,,4183895,42189,LANES=3; shared tie cells; slow corner after detailed placement; hold at the fast corner with ideal clocks; overflow at a trial global route (all with free tracks)
cts-01,2026-12-20,ce5bd14-dirty,cts,1.41,0.000,0.10,,,4209343,44709,slow and fast corners on estimated wires; bank offset 0.81 ns slow and 0.36 ns fast; 1984 clk and 25 aclk tree buffers; 993 functional hold cells; 18 delay and 51 hold cells on shift paths; 24 s for the step on 8 threads
route-01,2026-12-20,ce5bd14-dirty,route,1.07,0.000,0.067,0,0,4233671,45903,sign-off slack and hold (worst mode and corner) of the fourth routed layout; no edge over real capacity (685 edges over the adjusted one by 944 tracks); 0 router violations; 1246251 fill cells not counted; tree to GDS under 3 min on 8 threads
signoff-01,2026-12-20,a1492fd,signoff,1.072,0.000,0.067,0,,4233671,45903,whole run on the routed GDS; every check but drc and the project checks after it passed as printed (lvs and routing included); drc not finished after 5 h 28 min (two tiles of the kit's extra rules; no marker elsewhere); IR 0.12% VDD and 0.15% VSS
signoff-02,2026-12-20,3ca3b58,signoff,1.072,0.000,0.067,0,0,4233671,45903,whole run on the rebuilt base layout without the kit's extra DRC rules; every check passed but the two stale pending rows; 590 DRC rules no marker; LVS 11/11; power 50.7 mW; IR 0.118% VDD 0.152% VSS; 32 min on 8 threads
route-02,2026-12-20,10cc283,route,1.517,0.000,0.090,0,0,,46617,synchronized resets and 0.3 ns clock-port skew on crossings; router's hold repair on extracted wires after detailed routing (569 delay cells); sign-off slack electrical clocks crossings pass
signoff-03,2026-12-20,70c7ed0,signoff,1.390,0.000,0.058,0,0,4244028,46786,SIGNOFF PASS without the kit's extra DRC rules; die one row lower than the frozen outline (floorplan sized from the new synthesis); power 51.1 mW; IR 0.087% VDD 0.123% VSS; 28 min on 8 threads
signoff-04,2026-12-20,deaf3c3,signoff,1.090,0.000,0.101,0,0,4236824,46040,SIGNOFF PASS on the frozen outline without the kit's extra DRC rules; own layout figures miss: aclk 107.5 ps after clk at the port registers (slow; bound 100); power 52.0 mW; IR 0.121% VDD 0.136% VSS; 25 min on 8 threads
signoff-05,2026-12-20,b76a0f2,signoff,1.121,0.000,0.084,0,0,4238468,46129,SIGNOFF PASS and every own check passes (aclk -27.7 ps slow -11.2 ps fast beside clk at the port registers); without the kit's extra DRC rules; power 52.0 mW; IR 0.104% VDD 0.168% VSS; 28 min on 8 threads
sustained-02-lanes3,2026-12-20,48d82f0,sim,,,,,,,,LANES=3 on the RTL of the synchronized resets; S=256 workload users_per_slot 16 latency_error_cycles 0; S=2560 sustained users_per_slot 16 latency_error_cycles 0 lane use 88.9%
sustained-02-lanes4,2026-12-20,48d82f0,sim,,,,,,,,LANES=4 on the RTL of the synchronized resets; S=256 workload users_per_slot 16 latency_error_cycles 0; S=2560 sustained users_per_slot 16 latency_error_cycles 0 lane use 100.0%
sustained-02-lanes5,2026-12-20,48d82f0,sim,,,,,,,,LANES=5 on the RTL of the synchronized resets; S=256 workload users_per_slot 16 latency_error_cycles 0; S=2560 sustained users_per_slot 16 latency_error_cycles 0 lane use 80.0%
fill-01,2026-12-20,e31cc04,route,,,,,0,,46114,fill with sg13g2_fill_8/4/2/1 widest first: 334922 fill instances against 1244925; DEF 77.3 MB against 152.4 MB; GDS 74.3 MB against 135.0 MB; drc ended after 886 s against 1706 s
signoff-06,2026-12-20,e31cc04,signoff,1.121,0.000,0.084,0,0,4238468,46114,SIGNOFF PASS on the refilled base from a clean checkout with the outline goal (die 9115362 um2); every own check passes; without the kit's extra DRC rules; 17 min 46 s with layout and own checks
drc-extra-01,2026-12-20,e31cc04,drc,,,,,0,,46114,the kit's extra DRC rules on the refilled base: 862 KLayout rules and 0 markers in 1 h 36 min; the earlier attempt with narrow fill had not ended after 5 h 28 min
signoff-07-base,2026-12-20,cc1a8c7,signoff,1.121,0.000,0.084,0,0,,46114,make signoff from a clean checkout: SIGNOFF PASS on the base with every own check; 56 min for the three revisions
signoff-07-eco_a,2026-12-20,cc1a8c7,signoff,0.794,0.000,0.084,0,0,,46264,SIGNOFF PASS on eco_a with every own check; 150 cells added 18 resized 5 moved 0 removed (disturbance 23); 548 nets rerouted
signoff-07-eco_ab,2026-12-20,cc1a8c7,signoff,0.794,0.000,0.083,0,0,,46335,SIGNOFF PASS on eco_ab with every own check; 71 cells added 0 resized 0 moved 0 removed; 197 nets rerouted; eco-bench and eco-sustained pass
release-1.0-base,2026-12-20,cc1a8c7,release,1.121,0.000,0.084,0,0,,46114,signoff --release: SIGNOFF PASS 30 checks in 15 min 33 s
release-1.0-eco_a,2026-12-20,cc1a8c7,release,0.794,0.000,0.084,0,0,,46264,signoff --release: SIGNOFF PASS 31 checks in 17 min 50 s
release-1.0-eco_ab,2026-12-20,cc1a8c7,release,0.794,0.000,0.083,0,0,,46335,signoff --release: SIGNOFF PASS 31 checks in 18 min 24 s
ties-01,2026-12-20,723e129,place,,,,949,,,41818,1.0 RTL at placement: tie cells 4569 (1.0 grouping) 4565 (grouped by pin position with the repair on them) 1301 (grouped and kept whole); overflow 949 / 86 / 8 tracks; placed cells 41818 / 41804 / 38540
signoff-08,2026-12-20,0e75a61,signoff,1.079,0.000,0.094,,0,,44697,seven layouts of the gated base; failures in turn: bench bound into the design; rtl memory; slew 2.664 ns and SRAM load 65.9 fF; shift hold -0.24 ns at a gated aclk chain head; port skew 0.510 ns; gate loads 312.9 fF; last layout every check but record passing; power 34.50 to 34.77 mW
correlation-01,2026-12-20,cc1a8c7,analysis,,,,,,,,flow routed slack against sign-off on the ten worst endpoints of base and eco_a of release 1.0: gap up to 0.65 ns from sign-off's 12% slow-corner capacitance; derates not lost; ECO repair margin 0.9 ns
sustained-03-lanes3,2026-12-20,38ba42c,sim,,,,,,,,LANES=3 gated RTL; S=256 workload users_per_slot 16 latency_error_cycles 0; S=2560 sustained users_per_slot 16 latency_error_cycles 0 lane use 88.9%
sustained-03-lanes4,2026-12-20,38ba42c,sim,,,,,,,,LANES=4 gated RTL; S=256 workload users_per_slot 16 latency_error_cycles 0; S=2560 sustained users_per_slot 16 latency_error_cycles 0 lane use 100.0%
sustained-03-lanes5,2026-12-20,38ba42c,sim,,,,,,,,LANES=5 gated RTL; S=256 workload users_per_slot 16 latency_error_cycles 0; S=2560 sustained users_per_slot 16 latency_error_cycles 0 lane use 80.0%
signoff-09-base,2026-12-20,38ba42c,signoff,1.079,0.000,0.094,353,0,,44697,make signoff from a clean checkout: SIGNOFF PASS on the gated base with every own check; power 34.77 mW (goal 42.0); 56 min 44 s for the three revisions
signoff-09-eco_a,2026-12-20,38ba42c,signoff,1.065,0.000,0.094,,0,,44843,SIGNOFF PASS on eco_a with every own check; 146 cells added 11 resized 4 moved 0 removed (disturbance 15); 639 nets rerouted; power 34.84 mW
signoff-09-eco_ab,2026-12-20,38ba42c,signoff,0.963,0.000,0.094,,0,,44921,SIGNOFF PASS on eco_ab with every own check; 78 cells added 6 resized 0 moved 0 removed (disturbance 6); 297 nets rerouted; power 34.88 mW; eco-bench and eco-sustained pass
release-1.1-base,2026-12-20,38ba42c,release,1.079,0.000,0.094,,0,,44697,signoff --release: SIGNOFF PASS 30 checks in 16 min 11 s; power 34.77 mW
release-1.1-eco_a,2026-12-20,38ba42c,release,1.065,0.000,0.094,,0,,44843,signoff --release: SIGNOFF PASS 31 checks in 15 min 32 s; power 34.84 mW
release-1.1-eco_ab,2026-12-20,38ba42c,release,0.963,0.000,0.094,,0,,44921,signoff --release: SIGNOFF PASS 31 checks in 16 min 0 s; power 34.88 mW
drc-extra-02,2026-12-20,38ba42c,drc,,,,,0,,44697,the kit's extra DRC rules on the handed-off base GDS of release 1.1: 862 KLayout rules and 0 markers in 3 h 25 min (extra rules as one process with two jobs)
drc-extra-03,2026-12-20,38ba42c,drc,,,,,0,,44921,the kit's extra DRC rules on the handed-off eco_ab GDS of release 1.1: 862 KLayout rules and 0 markers in 1 h 40 min (six parts with six jobs; a first one-process run stopped after 1 h 21 min)
spares-01,2026-12-21,6c4b29f,route,1.05,,,,,,45436,"spare clusters: 60 then 69 clusters (1242 cells, two rows above the job memory stack); spare clk flops in the nominal band only after a routed buffer step (99 buffers); metal-only eco_ab closed at the fourth base (setup -0.720 then -0.339 then +0.206 ns)"
signoff-10-base,2026-12-21,c14f166,signoff,1.137,0.000,0.090,335,0,,45436,first clean make signoff of release 1.2: SIGNOFF PASS on the base with spares (lock N/A outside the project's folder); power 34.29 mW
signoff-10-eco_a,2026-12-21,c14f166,signoff,0.489,0.000,0.089,,0,,45546,SIGNOFF FAIL on eco_a: clock slew 151.2 ps against 150 at the typical corner on a leaf that five new flops filled to eight sinks; run stopped after 42 min 12 s
signoff-11-base,2026-12-21,995d16f,signoff,1.137,0.000,0.090,335,0,,45436,make signoff from a clean checkout: SIGNOFF PASS on the base with 69 spare clusters and every own check; power 34.29 mW (goal 42.0); 61 min 12 s for the three revisions
signoff-11-eco_a,2026-12-21,995d16f,signoff,0.552,0.000,0.089,,0,,45549,SIGNOFF PASS on eco_a with every own check; 113 cells added 7 resized 0 moved 0 removed (disturbance 7); 429 nets rerouted; no spare used; power 34.35 mW
signoff-11-eco_ab,2026-12-21,995d16f,signoff,0.552,0.000,0.089,,0,,45549,SIGNOFF PASS on metal-only eco_ab with every own check; 0 cells added resized moved or removed; placement and base_layers frozen; 109 spares used; 242 nets rerouted; power 34.36 mW; eco-bench and eco-sustained pass
drc-extra-04,2026-12-21,995d16f,drc,,,,,0,,45436,the kit's extra DRC rules on the base GDS of release 1.2: 862 KLayout rules and 0 markers in 1 h 44 min (six parts with four jobs; GDS equal to the released one by strmcmp)
drc-extra-05,2026-12-21,995d16f,drc,,,,,0,,45549,the kit's extra DRC rules on the metal-only eco_ab GDS of release 1.2: 862 KLayout rules and 0 markers in 1 h 41 min (six parts with four jobs; GDS equal to the handed-off one by strmcmp)
release-1.2-base,2026-12-21,995d16f,release,1.137,0.000,0.090,,0,,45436,signoff --release: SIGNOFF PASS 30 checks in 16 min 5 s; power 34.29 mW
release-1.2-eco_a,2026-12-21,995d16f,release,0.552,0.000,0.089,,0,,45549,signoff --release: SIGNOFF PASS 31 checks in 19 min 2 s; power 34.35 mW; disturbance 7
release-1.2-eco_ab,2026-12-21,995d16f,release,0.552,0.000,0.089,,0,,45549,"signoff --release: SIGNOFF PASS 31 checks in 18 min 18 s; power 34.36 mW; metal only, disturbance 0"
release-1.2.1-base,2026-12-21,7fd6fcb,signoff,1.137,0.000,0.090,,0,,45436,clean make signoff: SIGNOFF PASS 29 checks; power 34.29 mW; DEF and netlist equal to signoff-11's
release-1.2.1-eco_a,2026-12-21,7fd6fcb,signoff,0.552,0.000,0.089,,0,,45549,clean make signoff: SIGNOFF PASS 30 checks; power 34.35 mW; compare-point list of 315 from the sweep
release-1.2.1-eco_ab,2026-12-21,7fd6fcb,signoff,0.552,0.000,0.089,,0,,45549,clean make signoff: SIGNOFF PASS 30 checks; power 34.36 mW; metal only; all three in 67 min 24 s
cts-02,2026-12-21,a89a474,cts,1.455,0.000,0.062,232,0,,44156,"clk tree builder without the buffer distance and strong leaves plus routed balance (78 buffers): 16 cells at most, nominal 1.837 to 1.964 ns, spread 126.4 ps, typical clock slew 97.7 ps, clk wire 284.9 mm"
release-1.3-signoff-base,2026-12-21,a89a474,signoff,1.455,0.000,0.062,232,0,,44156,"clean make signoff: SIGNOFF PASS 29 checks; power 33.08 mW, clock tree 6.83 mW"
release-1.3-signoff-eco_a,2026-12-21,a89a474,signoff,1.247,0.000,0.088,,0,,44433,clean make signoff: SIGNOFF PASS 30 checks; power 33.14 mW; disturbance 55
release-1.3-signoff-eco_ab,2026-12-21,a89a474,signoff,1.246,0.000,0.088,,0,,44433,"clean make signoff: SIGNOFF PASS 30 checks; power 33.15 mW; metal only, 110 spares; all three in 64 min 36 s"
release-1.3-plain-a89a474-base,2026-12-21,a89a474,signoff,1.455,0.000,0.062,,0,,44156,clean make signoff without --record on a second machine: SIGNOFF FAIL record only (runs/signoff.csv of a89a474 holds release 1.2's figures); every other check passed; same figures as the first build
scan-order-01-A,2026-12-21,a89a474-dirty,route,,,,,,,,bank flip-flops last in each clk chain before the tree: scan nominal to bank 8; hold cells 1826; nominal spread 170.2 ps (miss); bank and job SRAM inputs 74 and 232 (miss)
scan-order-01-B,2026-12-21,a89a474-dirty,route,,,,,,,,bank flip-flops last after the tree: scan nominal to bank 12; hold cells 1956; spread 131.3 ps; bank and job SRAM inputs 70 and 270 (miss)
scan-order-01-C,2026-12-21,a89a474-dirty,route,,,,,,,,latest clock first (banks in old order) after the tree: scan nominal to bank 0 and other 71; hold cells 1826; spread 165.8 ps (miss); job SRAM inputs 226 (miss)
scan-order-01-D,2026-12-21,a89a474-dirty,route,,,,,,,,latest clock first with banks by arrival after the tree: all four scan causes met; hold cells 1670; spread 155.9 ps (miss); job SRAM inputs 246 (miss); not kept
release-1.3-signoff-5a42fb2-base,2026-12-21,5a42fb2,signoff,1.455,0.000,0.062,232,0,,44156,clean make signoff without --record: SIGNOFF PASS 30 checks (record passes); figures as the first build; DEF and netlist equal to a89a474's
release-1.3-signoff-5a42fb2-eco_a,2026-12-21,5a42fb2,signoff,1.247,0.000,0.088,,0,,44433,clean make signoff: SIGNOFF PASS 31 checks; disturbance 55
release-1.3-signoff-5a42fb2-eco_ab,2026-12-21,5a42fb2,signoff,1.246,0.000,0.088,,0,,44433,clean make signoff: SIGNOFF PASS 31 checks; metal only; all three in 1 h 43 min 55 s beside the extra DRC runs
release-1.3-base,2026-12-21,5a42fb2,release,1.455,0.000,0.062,,0,,44156,signoff --release: SIGNOFF PASS 30 checks in 28 min 7 s
release-1.3-eco_a,2026-12-21,5a42fb2,release,1.247,0.000,0.088,,0,,44433,signoff --release: SIGNOFF PASS 31 checks in 29 min 28 s
release-1.3-eco_ab,2026-12-21,5a42fb2,release,1.246,0.000,0.088,,0,,44433,signoff --release: SIGNOFF PASS 31 checks in 28 min 53 s; frozen placement and base_layers kept
drc-extra-06,2026-12-21,a89a474,drc,,,,,0,,44156,kit's extra rules on the release 1.3 base GDS (equal by strmcmp to 5a42fb2's): 862 rules 0 markers in 3 h 5 min at 3 jobs
drc-extra-07,2026-12-21,5a42fb2,drc,,,,,0,,44433,kit's extra rules on the release 1.3 eco_ab GDS: 862 rules 0 markers in 3 h 0 min at 3 jobs
hold-repair-01-grt,2026-12-21,5a42fb2,grt,,,,,,,,"global route step repeated from release 1.3's tree: stock repair 758 hold cells for 367 ends under the margin; -hold_beyond 0 758; -hold_missed_only 249; with sg13g2_buf_1 not used 214"
hold-repair-01-A,2026-12-21,b199b64-dirty,route,,,,,,,44096,"-hold_missed_only on global routes: aclk domain 9; hold cells 1866; spread 170.5 ps (miss); bank SRAM inputs 74 and scan bank to bank 126 (miss)"
hold-repair-01-B,2026-12-21,b199b64-dirty,route,,,,,,,44025,"-hold_missed_only before routing: aclk domain 6; hold cells 1761; spread 148.3 ps; scan nominal to bank 294 and scan other 154 (miss); eco_a spread 148.0 ps"
hold-repair-01-D,2026-12-21,b199b64-dirty,route,,,,,,,43685,"as B with clk chains from the latest clock to the earliest: aclk 7; hold cells 1468; spread 132.0 ps; bank SRAM inputs 65 (miss); eco_a 1570 hold cells, job SRAM 226 and port registers 376 (miss); sign-off later failed port buffers (output buffers swept)"
hold-repair-01-E,2026-12-21,1e3ba1d,route,,,,,,,,"as D with the margin before routing at 0.15 ns: hold cells 2126; scan nominal to nominal 613 and five other causes over their bounds"
hold-repair-01-F,2026-12-21,1e3ba1d-dirty,route,1.367,,0.086,,,,43539,"as D with the scan_out output buffers kept: electrical and slack checks pass; hold cells 1341; spread 171.9 ps (miss)"
hold-repair-01-F2,2026-12-21,1e3ba1d-dirty,route,,,,,,,,"as F with each balance buffer kind's delay foretold from routed shifts, six rounds: hold cells 1323, all causes in bound; spread 150.3 ps (miss)"
hold-repair-01-F3,2026-12-21,1e3ba1d-dirty,route,,,,,,,43566,"as F2 with buffers that fit the gap better than none and overshooting buffers taken out: hold cells 1310, all causes in bound; spread 145.2 ps; eco_a and eco_ab spread 145.8 and 145.3 ps, bank SRAM inputs 69 and port registers 366 (miss)"
release-1.3.1-build,2026-12-21,0acabc9,signoff,1.401,0.000,0.087,292,0,,43566,"clean make signoff THREADS=8 SIGNOFF_ARGS=--record: SIGNOFF PASS icu 29, icu_eco_a 30, icu_eco_ab 30; eco bench 0 failed; eco sustained 0 failures; 1 h 45 min 47 s; hold cells 1310 all causes in bound; spread 145.2 ps"
release-1.3.1-icu,2026-12-21,b0f680e,release,1.401,0.000,0.087,,0,,43566,signoff --release: SIGNOFF PASS 30 checks in 28 min 49 s
release-1.3.1-eco_a,2026-12-21,b0f680e,release,1.102,0.000,0.084,,0,,43769,signoff --release: SIGNOFF PASS 31 checks in 29 min 19 s; disturbance 23
drc-extra-08,2026-12-21,0acabc9,drc,,,,,0,,43566,kit's extra rules on the release 1.3.1 base GDS (trial F3's copy; equal by strmcmp): 862 rules 0 markers in 3 h 3 min 54 s at 3 jobs
drc-extra-09,2026-12-21,0acabc9,drc,,,,,0,,43769,kit's extra rules on the release 1.3.1 eco_ab GDS (trial F3's copy; equal by strmcmp): 862 rules 0 markers in 3 h 4 min 36 s at 3 jobs
release-1.3.1-eco_ab,2026-12-21,b0f680e,release,1.101,0.000,0.084,,0,,43769,signoff --release: SIGNOFF PASS 31 checks in 30 min 27 s; frozen placement and base_layers kept
prefetch-01-faulty-lanes3,2026-12-22,6069870-dirty,sim,,,,,,,,LANES=3 with the lane of 97fe555; prefetch_wait BENCH FAIL 5153 mismatches; prefetch_sweep BENCH FAIL 1949 mismatches
prefetch-01-faulty-lanes4,2026-12-22,6069870-dirty,sim,,,,,,,,LANES=4 with the lane of 97fe555; prefetch_wait BENCH FAIL 5153 mismatches; prefetch_sweep BENCH FAIL 1949 mismatches
prefetch-01-faulty-lanes5,2026-12-22,6069870-dirty,sim,,,,,,,,LANES=5 with the lane of 97fe555; prefetch_wait BENCH FAIL 5153 mismatches; prefetch_sweep BENCH FAIL 1949 mismatches
prefetch-01-mended-lanes3,2026-12-22,6069870-dirty,sim,,,,,,,,LANES=3 with the lane of f7684a9; prefetch_wait BENCH PASS; prefetch_sweep BENCH PASS
prefetch-01-mended-lanes4,2026-12-22,6069870-dirty,sim,,,,,,,,LANES=4 with the lane of f7684a9; prefetch_wait BENCH PASS; prefetch_sweep BENCH PASS
prefetch-01-mended-lanes5,2026-12-22,6069870-dirty,sim,,,,,,,,LANES=5 with the lane of f7684a9; prefetch_wait BENCH PASS; prefetch_sweep BENCH PASS
prefetch-01-merged-faulty-lanes3,2026-12-22,15152b5-dirty,sim,,,,,,,,LANES=3 with the lane of 97fe555; prefetch BENCH FAIL 7102 mismatches (5153 before the disable at cycle 216320 and 1949 after)
prefetch-01-merged-faulty-lanes4,2026-12-22,15152b5-dirty,sim,,,,,,,,LANES=4 with the lane of 97fe555; prefetch BENCH FAIL 7102 mismatches (5153 before the disable at cycle 216320 and 1949 after)
prefetch-01-merged-faulty-lanes5,2026-12-22,15152b5-dirty,sim,,,,,,,,LANES=5 with the lane of 97fe555; prefetch BENCH FAIL 7102 mismatches (5153 before the disable at cycle 216320 and 1949 after)
prefetch-01-merged-mended-lanes3,2026-12-22,15152b5-dirty,sim,,,,,,,,LANES=3 with the lane of f7684a9; prefetch BENCH PASS
prefetch-01-merged-mended-lanes4,2026-12-22,15152b5-dirty,sim,,,,,,,,LANES=4 with the lane of f7684a9; prefetch BENCH PASS
prefetch-01-merged-mended-lanes5,2026-12-22,15152b5-dirty,sim,,,,,,,,LANES=5 with the lane of f7684a9; prefetch BENCH PASS
prefetch-01-out-none,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with the twelve of 6069870 and no prefetch; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 100% branches 94.5% mutants 28 of 30 control 19 of 20
prefetch-01-out-odd-offset,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with odd_offset out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 100% branches 94.5% mutants 28 of 30 control 19 of 20
prefetch-01-out-saturation,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with saturation out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 100% branches 94.5% mutants 28 of 30 control 19 of 20
prefetch-01-out-s768,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with s768 out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 100% branches 94.5% mutants 28 of 30 control 19 of 20
prefetch-01-out-west-gaps,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with west_gaps out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 99.8% branches 93.9% mutants 28 of 30 control 18 of 20
prefetch-01-out-contention,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with contention out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 100% branches 94.5% mutants 28 of 30 control 19 of 20
prefetch-01-out-late,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with late out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 99.8% branches 93.3% mutants 27 of 30 control 17 of 20
prefetch-01-out-slot-length,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with slot_length out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 100% branches 94.5% mutants 28 of 30 control 19 of 20
prefetch-01-out-registers,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with registers out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 99.6% branches 93.6% mutants 27 of 30 control 17 of 20
prefetch-01-out-long-slot,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with long_slot out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 100% branches 94.5% mutants 28 of 30 control 19 of 20
prefetch-01-out-reset-core,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with reset_core out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 100% branches 94.5% mutants 28 of 30 control 19 of 20
prefetch-01-out-reset-axi,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with reset_axi out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 100% branches 94.5% mutants 28 of 30 control 19 of 20
prefetch-01-out-workload,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off with workload out of design.json for prefetch and in the extra bench; lines 831 of 831 branches 309 of 327; mutants 29 of 30 (2 equivalent) control 20 of 20; own bench alone lines 100% branches 94.5% mutants 28 of 30 control 19 of 20
prefetch-01-eco-a-odd-offset-extra,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off of eco_a with odd_offset in the extra bench; lines 862 of 862 branches 321 of 339; mutants 29 of 30 (2 equivalent) control 19 of 20; own bench alone lines 99.8% branches 94.1% mutants 28 of 30 control 18 of 20; the same with the twelve of 6069870 in its design.json
prefetch-01-eco-ab-odd-offset-extra,2026-12-22,e29efb0-dirty,signoff,,,,,,,,function sign-off of eco_ab with odd_offset in the extra bench; lines 881 of 881 branches 329 of 347; mutants 29 of 30 (2 equivalent) control 19 of 20; own bench alone lines 99.8% branches 94.2% mutants 28 of 30 control 18 of 20; the same with the twelve of 6069870 in its design.json
drc-extra-10,2026-12-22,1870feb,drc,,,,,0,,43922,kit's extra rules on the release 1.4 base GDS (trial D's copy; equal by strmcmp to f5a0a57's clean build): 862 rules 0 markers in 1 h 19 min 47 s at 3 jobs
relayout-01-A,2026-12-22,6069870,route,,,,,,,,release 1.3.1's flow on the mended netlist: 1394 hold cells; over bound: bank SRAM inputs 176 scan nominal to nominal 184 aclk 31; spread 142.6 ps
relayout-01-B,2026-12-22,6069870-dirty,route,,,,,,,,no balance buffer on SRAM clock branches: 1282 hold cells; bank SRAM inputs 58; spread 110.5 ps; eco_a spread 200.7 ps (ECO flops on a lifted spare leaf)
relayout-01-C,2026-12-22,112f7cc,route,,,,,,,,B with ECO flops off lifted spare leaves: eco_a spread 111.6 ps; over bound: scan nominal to nominal 199 aclk 31; power check 33.74 mW
relayout-01-D,2026-12-22,1870feb,route,,,,,,,43922,C with nominal scan flops sorted by clock arrival in windows of 8: 1216 hold cells; scan nominal to nominal 119; aclk 33 over its bound; spread 130.5 ps
release-1.4-clean-6c34b05,2026-12-22,6c34b05,signoff,1.344,,0.029,,0,,43922,clean make signoff --record: base and eco_a SIGNOFF PASS; eco_ab SIGNOFF FAIL slack: hold -0.007 ns u_regs.request to core_error through ECO B spares
release-1.4-clean,2026-12-22,f5a0a57,signoff,1.344,,0.029,,0,782279,43922,clean make signoff --record in 51 min 6 s: SIGNOFF PASS icu (29) icu_eco_a (30; setup 1.101 hold 0.029) icu_eco_ab (30; setup 1.097 hold 0.041); power 33.76 33.82 33.83 mW; eco bench 0 failed; eco sustained 0 failures
sustained-release-1.4,2026-12-22,f5a0a57,sim,,,,,,,,make sustained at LANES 3 4 5: users_per_slot 16 latency_error_cycles 0; lane use 88.9% at 3 lanes
ci-f3cdc21,2026-12-22,f3cdc21,ci,,,,,,,,.ci/run with env -i and an empty HOME: 12 passed 0 failed in 7 min 48 s
release-1.4-plain,2026-12-22,f3cdc21,signoff,1.344,,0.029,,0,782279,43922,plain make signoff of a clean checkout in 49 min 59 s: SIGNOFF PASS icu (30) icu_eco_a (31) icu_eco_ab (31); record passed; eco bench 0 failed; eco sustained 0 failures; DEFs equal to f5a0a57's build
drc-extra-11,2026-12-22,f5a0a57,drc,,,,,0,,44092,kit's extra rules on the release 1.4 eco_ab GDS (trial copy; DEF equal and GDS equal by strmcmp to the clean builds): 862 rules 0 markers in 1 h 17 min 4 s at 3 jobs
relayout-02-T1,2026-12-22,b998776-dirty,route,,,,,,,43101,leaf slew aim 120 ps: 1694 clk buffers; clk wire 289.2 mm; hold cells 1348 (aclk 64; scan nominal to nominal 238 over 141); power 32.87 mW tree 6.51 mW
relayout-02-T2,2026-12-22,b998776-dirty,route,,,,,,,42799,leaf slew aim 140 ps: 1650 clk buffers; clk wire 273.0 mm; hold cells 998 (aclk 27); power 32.82 mW tree 6.50 mW; spread 125.3 ps
relayout-02-T3,2026-12-22,b998776-dirty,route,,,,,,,,leaf slew aim 120 ps and placement density 0.60: 246 mm clk wire on estimated wires; stopped at the routed aclk alignment (aclk 84.5 ps late)
relayout-02-A1,2026-12-22,b998776-dirty,route,,,,,,,,T2 and a delay cell in front of the request gate: hold cells 1051 (aclk 19); clk wire 272.2 mm; power 32.66 mW tree 6.35 mW
relayout-02-A2,2026-12-22,b998776-dirty,route,,,,,,,,A1 and the repairs at the tree without aclk to clk hold uncertainty: hold cells 1024 (aclk 20); spread 152.6 ps over 150; power 32.52 mW tree 6.18 mW
relayout-02-A4,2026-12-22,b998776-dirty,route,0.844,,0.074,,,,43670,A2 and delay cells in front of the request gate and the leaves of the request toggle and axi_up: hold cells 1060 (aclk 19); power 32.90 mW tree 6.55 mW; eco_a port registers 392 over 348; sign-off setup and hold of the same layout
relayout-02-A6,2026-12-22,b998776-dirty,route,1.380,,-0.132,,,,,A4 with the shift and global-route repairs also without aclk to clk uncertainty and the routed repair to its margin alone: hold cells 810 (aclk 6); sign-off hold fails on 17 crossings (-0.094) and scan_out[0] in shift (-0.132)
relayout-02-F1,2026-12-22,b998776-dirty,route,1.340,,0.092,,,,43590,A4 without A2's change and the routed repair aiming setup at 1.8 ns: hold cells 1031 (aclk 19); power 32.81 mW tree 6.47 mW; eco_a 43750 placed cells
relayout-02-F2,2026-12-22,b998776-dirty,route,1.345,,0.061,,,,43418,F1 with the routed repairs of the base and the ECOs to their margin alone: hold cells 860 (aclk 19); power 32.80 mW; eco_a 43475 placed cells setup 1.162 hold 0.061 32.86 mW; eco_ab setup 1.155 hold 0.065 32.87 mW
relayout-02-F3,2026-12-22,7687fae,route,1.379,,0.079,,0,772116,43477,F2 with a first stage that the scan sort put last swapped with the flop before it: hold cells 856 (aclk 18; other 17 over 16); clk wire 273.1 mm; power 33.06 mW tree 6.71 mW
release-1.4.1-clean,2026-12-22,7687fae,signoff,1.379,,0.079,,0,772116,43477,clean make signoff --record in 97 min 48 s: SIGNOFF PASS icu (29) icu_eco_a (30; setup 1.131 hold 0.057; disturbance 7) icu_eco_ab (30; setup 1.133 hold 0.057; metal only); power 33.06 33.12 33.12 mW; eco bench 0 failed; eco sustained 0 failures
ci-7687fae,2026-12-22,7687fae,ci,,,,,,,,.ci/run with env -i and an empty HOME: 13 passed 0 failed in 11 min 9 s
relayout-03-H1,2026-12-23,bbb0eea-dirty,route,1.365,,0.037,,,,,F3 with the global-route hold repair at 0.05 ns (0.1): 18 cells there at 19 ends (160 at 210); hold cells 725 (aclk 18; other 0); power 32.77 mW tree 6.45 mW; sign-off worst hold io_read_row[9] into bank 1's SRAM
relayout-03-H2,2026-12-23,bbb0eea-dirty,route,,,,,,,,H1 and the length gate's clock moved up to a net 0.15 ns ahead: took clknet_leaf_1_clk 0.56 mm away (0.256 ns); lane branches 0.11 ns later; 293 balance buffers (213); hold cells 746 (aclk 11; other 19); not kept
relayout-03-H3,2026-12-23,bbb0eea-dirty,route,1.392,,0.046,,,768663,43266,H2 with a lead of 0.12 ns and a pin within 150 um: clknet_leaf_6_clk 70 um away (0.141 ns); 163 balance buffers; hold cells 714 (aclk 8; other 0); power 32.60 mW tree 6.27 mW; eco_a setup 1.069 hold 0.046 32.66 mW; eco_ab setup 0.694 hold 0.046 32.67 mW
release-1.4.2-clean,2026-12-23,571296d,signoff,1.392,,0.046,,0,768663,43266,clean make signoff --record in 92 min 1 s: SIGNOFF PASS icu (29) icu_eco_a (30; setup 1.069 hold 0.046; disturbance 16) icu_eco_ab (30; setup 0.694 hold 0.046; metal only); power 32.60 32.66 32.67 mW; hold cells 714 731 731 (aclk 8; other 0); eco bench 0 failed; eco sustained 0 failures; base and eco_ab DEFs equal to H3's
ci-571296d,2026-12-23,571296d,ci,,,,,,,,.ci/run under env -i with PATH PDK_ROOT FLOW_HOME and PYTHON_EXE kept and an empty HOME: 13 passed 0 failed in 11 min 20 s
handoff-1.4.2,2026-12-23,9444c5d,handoff,,,,,,,,make handoff in the clean build's folder: views of base eco_a and eco_ab; corner order passed on each (376 tables); the model sessions without driving cells printed worst hold -0.01 ns at the fast corner on the base and 0.00 on the ECOs
drc-extra-12-base,2026-12-23,571296d,drc,,,,,0,,43266,kit's extra rules on the release 1.4.2 base GDS (trial copy of H3; DEF equal and GDS equal by strmcmp to the clean build): 862 rules 0 markers in 2 h 20 min 49 s at 3 jobs beside other runs
drc-extra-12-eco_ab,2026-12-23,571296d,drc,,,,,0,,43336,kit's extra rules on the release 1.4.2 eco_ab GDS (trial copy of H3's eco_ab; DEF equal and GDS equal by strmcmp to the clean build): 862 rules 0 markers in 2 h 26 min 23 s at 3 jobs beside other runs
release-1.4.2-release,2026-12-23,9444c5d,signoff,1.392,,0.046,,0,768663,43266,signoff run --release in the clean build's folder: SIGNOFF PASS icu (30) icu_eco_a (31; setup 1.069 hold 0.046) icu_eco_ab (31; setup 0.694 hold 0.046; frozen kept); record passed on each
ci-be8f131,2026-12-23,be8f131,ci,,,,,,,,.ci/run under env -i with PATH PDK_ROOT FLOW_HOME and PYTHON_EXE kept and an empty HOME on the records commit of release 1.4.2: 13 passed 0 failed in 15 min 37 s
