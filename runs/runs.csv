run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place-1,2026-12-25,d7f5a99-dirty,place,0.355,0.000,,39035,,1142256,Metal5 straps over the rows joined to the rails; vias walled off north-south routing
place-2a,2026-12-25,d7f5a99-dirty,place,-4.839,-349.768,,74613,,1151750,lane slices with front end elastic buffer and parser; rejected
place-2b,2026-12-25,d7f5a99-dirty,place,-2.387,-14.945,,22989,,1147673,lane slices with front end and elastic buffer; rejected
place-2c,2026-12-25,d7f5a99-dirty,place,-1.304,-17.137,,59230,,1149252,place-2b with soft keep-outs in the gaps of row S; rejected
place-2d,2026-12-25,d7f5a99-dirty,place,-8.700,-882.633,,56787,,1149909,place-2b with unnamed logic joined to the slices; rejected
place-3,2026-12-25,d7f5a99-dirty,place,0.355,0.000,,24,,1142256,reference placement; Metal5 over SRAMs only; no regions; SDC plus rx_sigdet input delay
place-4,2026-12-25,f5aff39,place,0.375,0.000,,165,,1124141,committed RTL SDC and flow at EB_DEPTH 12; coverage check accepts max-delay bounded synchronizer inputs
route-1,2026-12-25,b8dbc74-dirty,signoff,-0.237,-0.294,-4.493,0,0,1166906,trees and repair in functional mode only; sign-off setup and shift-mode hold failed; no port buffers
route-2,2026-12-25,b2e6953-dirty,signoff-timing,0.281,0.000,0.042,0,0,1216047,both modes loaded from the tree on and port buffers; 7 reset pins over the slew limit
route-3,2026-12-25,c17a964-dirty,signoff-timing,-0.159,-0.901,0.060,0,0,1218956,slew and load margin 20%; 45 tied reset pins over the slew limit; write data into the banks missed setup
route-4,2026-12-25,c17a964-dirty,route,0.435,0.000,0.039,0,0,,own tie cell for every tied pin; setup margin 0.6 before routing; flow figures on extracted wires only
route-5,2026-12-25,7968837-dirty,signoff,0.265,0.000,0.090,0,0,1265916,route-4 with one round of repair on the extracted detailed route; whole sign-off passed timing layout drc and lvs; bench phase run fails on the RTL
route-6,2026-12-25,7968837-dirty,groute,0.523,0.000,-0.018,0,,,leaf clusters of 80 um; stopped at the global route gate on shift-mode hold; not adopted
route-7,2026-12-25,33e9880-dirty,signoff-timing,0.005,0.000,0.105,0,0,1262367,route-5 flow on the overlapped output picks; timing group passed; whole sign-off not run
signoff-1,2026-12-25,bdcae6b,signoff,0.005,0.000,0.105,0,0,1262370,whole sign-off of route-7: SIGNOFF PASS; core_clk latency 2.811 ns in sign-off's figure
exp-1,2026-12-25,0fc90aa-dirty,route,0.360,0.000,0.083,0,0,1221102,route-7 netlist with sign-off's wire scale and cut margins; ties shared in 20 um squares; no shift-mode hold on scan D pins; flow timing only
route-8,2026-12-25,9507cca,signoff-timing,0.329,0.000,0.053,0,0,,make all with the new flow; ECO stage changed nothing; sign-off timing failed rx_lock[3] port buffer and 128 ports' hold cut in shift mode
route-9,2026-12-25,0201d0a,signoff-partial,0.287,0.000,0.087,0,0,1224031,core_clk mux at the spine's centre (core_clk 2.449 ns); technology via resistance; sign-off stopped during drc, every check finished before it passed
route-10,2026-12-25,bbfc3df,own-checks,0.156,0.000,0.086,0,0,1227171,aligner noise fix; own checks passed; west bank nets at the 0.15 ns aim; sign-off stopped
route-11,2026-12-25,ba08e6d,signoff,0.345,0.000,0.085,0,0,1224303,setup margins 0.30 and 0.20 ns; own checks passed; whole sign-off run on the bench before the mutant tests
route-12,2026-12-25,cf8f419,groute,0.292,0.000,-0.019,0,,,every input with a kept port buffer; stopped at the hold gate before detailed routing
route-13,2026-12-25,d2f0d91,signoff-record,0.327,0.000,0.084,0,0,1224100,hold margin 0.10 ns before routing; sign-off record run passed bench size timing layout and goals
signoff-2,2026-12-25,46659c3,signoff,0.327,0.000,0.084,0,0,1224105,release 1.0: make signoff from a clean checkout; SIGNOFF PASS with 30 checks; own checks passed
bench-3,2026-12-26,60ab467,bench,,,,,,,lone lock rise timed against the last comma in reset_lane; mutants 27 of 30 and 17 of 20; write-buffer and closing-stamp mutants open
eco-1,2026-12-26,f540462,eco-signoff,0.327,0.000,0.084,0,0,1224221,release 1.1 ECO: 12 gates on fill sites and 36 nets rerouted on the 1.0 database; sign-off passed every check but the record (no row yet)
signoff-3,2026-12-26,179dcbf,signoff,0.327,0.000,0.084,0,0,1224221,release 1.1: make signoff from a clean checkout; SIGNOFF PASS for ponrx (30 checks) and ponrx_eco1 (31 checks); own checks passed on both databases
handoff-3,2026-12-26,7a5f3ca,handoff,,,,,,,release 1.1 views: signal pins opened to the edge on Metal2 and Metal3 in the LEF; LEF check fails on the 1.1 LEF and passes on the new one; trial top routes 12 nets onto all four edges with 0 router violations
proof-1,2026-12-26,c4506d8,proof,,,,,,,pool bound of 31 undecided (abc pdr stopped at 35 min); output reads proved; the pool holds one word over a yield level of 4; mutants 20 and 99 stay open
capture-1,2026-12-26,0469e57,timing,0.327,0.000,0.044,0,0,1224221,capture mode timed on the 1.1 database: no miss at any corner; worst hold +0.044 ns (sign-off) and +0.016 ns (own) on lane 3's Gray pointer at fast; domain means within 0.090 ns at fast, so no tree spread
eco-2,2026-12-26,724a1d1,eco-signoff,0.327,0.000,0.080,0,0,1224221,release 1.2 ECO: one buffer on scan_clk's branch into lane 3 and 3 nets rerouted on the 1.1 database; capture hold at fast +0.044 to +0.080 ns; sign-off passed every check but the record (no row yet)
bench-4,2026-12-26,92cbc84,bench,,,,,,,pool case in the queue bench: peak 29 words (one over the yield level) in round 0 and in 74 of 1200 drawn rounds; 30 never seen in 31480 rounds; mutants 20 and 99 pass the unit suite and stay open
signoff-4,2026-12-26,1305b32,signoff,0.327,0.000,0.080,0,0,1224221,release 1.2: make signoff from a clean checkout; SIGNOFF PASS for ponrx (30 checks) ponrx_eco1 (31) and ponrx_eco2 (31); own checks passed on all three databases; capture hold at fast +0.080 ns
r2-1,2026-12-26,4dd310e-dirty,route,,,,,0,,release 2.0 tree to ECO stages on release 1.0's placement; the stop check failed on core_clk at 2.711 ns after repair moved a tree buffer and global route detoured its net; tree cells now held in place during repair
r2-2,2026-12-26,c1e1f2e,route,0.452,0.000,0.095,,0,1230163,release 2.0 placed and routed: 8 chains of 1487 flops with 5 lockup latches; 114 spare groups (1.61% of cell area); 10 scan_clk branch buffers set by the tree stage; capture hold +0.263/+0.165/+0.095 ns (own; slow/typical/fast); core_clk 2.461 ns
r2-3,2026-12-26,d14f885,signoff,0.457,0.000,0.092,0,0,1230163,release 2.0 first whole sign-off on its own with --record: SIGNOFF PASS ponrx_r2 (30 checks); capture hold +0.267/+0.168/+0.092 ns; rows for the new configuration written to runs/signoff.csv
signoff-5,2026-12-26,6bd6c5c,signoff,0.457,0.000,0.092,0,0,1230163,release 2.0: make signoff from a clean checkout; SIGNOFF PASS for ponrx (30 checks) ponrx_eco1 (31) ponrx_eco2 (31) and ponrx_r2 (31); own checks passed on all four databases; 1.0 to 1.2 DEFs identical to signoff-4
clock-1,2026-12-26,10ba693,report,,,,,,,core_clk insertion of 2.0 read in the clock check (2.503 ns) and the stop check (2.461 ns): the two cell Liberty revisions alone; the stop check's bound moves from 2.514 to 2.493 ns (1.2 on the flow's Liberty)
eco-3,2026-12-26,aaa7e77,signoff,0.457,0.000,0.092,0,0,1230163,release 2.1: signal-detect fix in metal on 16 spare gates of 2.0's layout; 43 nets rerouted and no cell changed; first whole sign-off of ponrx_eco3 with --record: SIGNOFF PASS (30 checks) after a first attempt was killed for memory with three runs side by side
signoff-6,2026-12-26,2755c1a,signoff,0.457,0.000,0.092,0,0,1230163,release 2.1: make signoff from a clean checkout; SIGNOFF PASS for ponrx (30 checks) ponrx_eco1 (31) ponrx_eco2 (31) ponrx_r2 (31) and ponrx_eco3 (31); own checks passed on all five databases; 1.0 to 2.0 DEFs identical to signoff-5; peak memory 38.7 GB with two runs
r3-1,2026-12-26,0cc7542,report,,,,,,,release 2.1's sign-off power (66.57 mW) by class and unit: 32.4 mW in 6374 free-running flip-flops and 12.8 mW in the core_clk tree above the gates; 2.0's rise over 1.2 is its tree (+1.82 mW) and spares (+0.31 mW); no forwarded counter-table read in the workload
r3-2,2026-12-26,47a4b1b,bench,,,,,,,release 3.0 RTL against 2.1: 16 of 16 runs with equal port traces (the late header gate fails 11); close bench reaches 24 waiting closes and catches the stuck end gate; lane bench passes; 3 pool proofs undecided at 40 min as in 1.0; sign-off's bench build misses an rx_clk edge in the lane driver on 3.0 (test=reset_lane)
r3-3,2026-12-26,47a4b1b,route,0.341,0.000,0.094,0,0,1204901,release 3.0 layout: 2.0's floorplan and chains with no Gray pointer at a segment end; gates at their registers; core_clk latest sink 2.553 ns (bound 2.558); power estimate 50.45 mW after the tree against 59.33 on the 2.1 stand-in
r3-4,2026-12-26,47a4b1b,signoff,0.424,0.000,0.093,0,0,1204901,release 3.0 first whole sign-off with --record: 52.29 mW (goal 59.9); 26 checks pass; bench coverage mutants gatesim fail on test=reset_lane where sign-off's Verilator build misses a lane driver clock edge (tool rows in signoff/pending); own checks pass
r3-5,2026-12-27,846316c,bench,,,,,,,sign-off's bench on 3.0 tried again: reset_lane still fails; the same build passes with the kit's model of the clock root mux in place of sign-off's and fails with every other single change tried
signoff-7,2026-12-27,846316c,signoff,0.424,0.000,0.093,0,0,1204901,release 3.0: make signoff from a clean checkout; SIGNOFF PASS for ponrx (30 checks) ponrx_eco1 (31) ponrx_eco2 (31) ponrx_r2 (31) and ponrx_eco3 (31); SIGNOFF OPEN for ponrx_r3 (27 passed; bench coverage mutants gatesim open on the tool rows); own checks passed on all six databases; 1.0 to 2.1 DEFs identical to signoff-6; peak memory 39.8 GB with two runs
r4-1,2026-12-27,c4f9f8d,breakdown,,,,,,1204901,release 3.0's routed cells by class (flip-flops 755792 um2; layout adds 190000: repair 72525 clock trees 63072 ties 19298 spares 18616 hold 14318); scan_en and core reset trees 2110 and 1209 buffers; 1148 ties one per tied SRAM pin; row S gaps crossed by 626 and 554 nets
r4-2,2026-12-27,c4f9f8d-dirty,bench,,,,,,,sign-off's missed lane edge traced to Verilator 5.046: its wake-up test before a new wait reads the wrong bit for a trigger in the upper half of a 64-bit word; 3.0's lane triggers sit at bits 32-35 (2.1's at 2-5); with the four tests corrected sign-off's bench build passes 16 of 16 runs; tests/cases/missed_edge reproduces it; no design cause
r4-3,2026-12-27,c4f9f8d-dirty,bench,,,,,,,coverage in the project's own Verilator build (make coverage-own): 3.0 99.69% lines 99.49% branch arms 93.04% toggle bits on 17 runs; 2.1 99.69% 99.50% 92.70% on 16 runs; the negative fails on an injected failing run
r4-4,2026-12-27,c4f9f8d-dirty,place,-0.061,-0.061,,1268,,1105137,first placement in the 4.0 outline (5930 sites by 245 rows; 47-row lane band; density 0.76; ties in 100 um squares) at 64.7%; floorplan check met; tie sharing by pin position tried and dropped since repair splits the SRAM ties again
r4-5a,2026-12-27,c4f9f8d-dirty,eco,0.624,0.000,0.088,1428,0,1184460,tree aimed at 180 ps; first global route 826 gcell edges over adjusted capacity all with free tracks; detailed route clean; 15 clock pins over 0.220 ns (worst 0.33); tree 65591 um2; rejected
r4-5b,2026-12-27,c4f9f8d-dirty,eco,0.565,0.000,0.092,,0,,tree at 150 ps as in 3.0: 23 clock pins over 0.220 ns (worst 0.39) on nets that go round row S's east macro and weak drivers
r4-5c,2026-12-27,c4f9f8d-dirty,cts,,,,,,,tree hops bounded at 250 um: core_clk latest sink 3.010 ns against the 2.558 ns bound; stopped at the capture check
r4-5d,2026-12-27,c4f9f8d-dirty,eco,0.565,0.000,0.092,,0,,wider wires on the upper half of the tree levels: same tree and same 23 misses
r4-6,2026-12-27,c4f9f8d-dirty,route,,,,,31,,clock slew repair after detailed routing: shorts where resized cells met old wires and extraction stopped; moved before detailed routing
r4-7,2026-12-27,c4f9f8d-dirty,eco,0.504,0.000,0.090,0,0,1184359,clock slew repair on the global route with 40 ps in hand (316 misses to 2; 59 drivers resized; 19 buffers); no clock pin over 0.220 ns after routing; 69.4% routed; DEF 23add5fe
r4-8,2026-12-27,1444ca5,signoff,0.458,0.000,0.089,0,0,1184359,first whole sign-off of 4.0 with --record on r4-7's layout: SIGNOFF OPEN 26 passed; bench coverage mutants gatesim open on the Verilator tool rows; 52.51 mW; die 2719735 um2; goals 5 of 5; own checks found hclk's test clock window at fast empty
r4-9,2026-12-27,fe19daf-dirty,own-checks,0.538,0.000,0.091,0,0,1184640,final 4.0 layout (DEF eec5e30d): hclk's AHB outputs get 0.12 ns more capture hold in the flow (74 hold buffers) and 4.0's loader reads the constraints again with the wires; hclk window at fast -0.081 to 0.018 ns around -0.020; make r4-checks and r4-negative pass; core_clk insertion 2.487 ns on the kit's Liberty (bound 2.489)
signoff-8,2026-12-27,ce42c00,signoff,0.481,0.000,0.090,0,0,1184640,release 4.0: make signoff from a clean checkout; 1.0 to 2.1 verdicts kept from signoff-7 on 207 identical inputs; SIGNOFF OPEN for ponrx_r3 (27 passed) and ponrx_r4 (27 passed; goals 5 of 5; 52.49 mW; die 2719735 um2); bench coverage mutants gatesim open on the Verilator tool rows; DEFs 1.0 to 3.0 identical to signoff-7 and 4.0's eec5e30d
r41-1,2026-12-27,3506c8a-dirty,signoff,0.655,0.000,0.091,0,,,trial layout of the lock mend alone (falling-edge lock sample) in 4.0's stages: no limit miss; sign-off --only crossings structure frozen slack bench: bench test=reset_lane fails in Verilator and passes in four states; timestamp sweep of TS_EARLY on 4.0's latencies (5 chosen: 14.48 ns slow)
r41-2,2026-12-27,f6ec766,eco,,,,,,,first layouts of the 4.1 sources: clock mux on the lock sample untraceable by the chain stitcher; sample at a chain end (-1.256 ns to scan_out[3]); one clock pin 0.230 ns after routing with 40 ps margin
r41-3,2026-12-27,68099e2,own-checks,0.613,0.000,0.088,0,0,1188632,first complete 4.1 layout (DEF 5a67a80d) with 60 ps clock margin; make r41-checks and r41-negative pass after the clock check reads falling-edge sinks at their falling transition; timestamp 13.95 ns slow 13.85 ns fast; coverage-own 99.70% lines
r41-4,2026-12-27,f233878,signoff,0.608,0.000,0.088,0,0,1188632,first whole sign-off of 4.1 with --record: SIGNOFF FAIL on power 53.997 mW (goal 53.3; clock trees 14.09 mW against 4.0's 12.34; leaves on sg13g2_buf_4) and the capture-mode lock sample crossing; bench gatesim coverage mutants on the Verilator fault
r41-5,2026-12-28,80cb3ef,own-checks,0.283,0.000,0.088,0,0,1192919,final 4.1 layout (DEF 5ebeec96): tree leaves on sg13g2_buf_1 and buf_2; 60 ps clock margin and the ECO's resize of one clock driver; core_clk latest sink 2.324 ns (flow); make r41-checks and r41-negative pass; timestamp 14.37 ns slow 13.70 ns fast
r41-6,2026-12-28,c4a4180-dirty,signoff,0.380,0.000,0.087,0,0,1193100,sign-off of the final 4.1 layout (DEF 5ebeec96) with --record: SIGNOFF OPEN 26 passed; goals 5 of 5; 50.46 mW (4.0: 52.49); bench gatesim coverage mutants open on the Verilator tool rows; DRC and LVS clean; IR 0.10%
