run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-1,43bef94,tmb_tile,synthesis,met,0,,,,7962,"58,768 cells, 7,124 flops; layout estimate met by 14 ps"
synth-1,d48178a,tmb_top,synthesis,met,0,,,,27577,"59,935 cells, 22,132 flops; over the 51,000 size ceiling"
synth-2,d48178a,tmb_top,synthesis,met,0,,,,26117,"49,873 cells, 19,044 flops after the buffer and staging rework"
synth-3,59812c1,tmb_tile,synthesis,met,0,,,,7578,"55,428 cells at high effort"
synth-3,59812c1,tmb_top,synthesis,met,0,,,,,"47,059 cells at high effort"
place-1,832f2ca,tmb_tile,placement,+19.9,0,-1.1,0,,,"58.1% at the floorplan, 92.448 x 157.68 um"
cts-1,832f2ca,tmb_tile,clock tree,+20.2,0,+10.0,,,,"after repair"
route-1,832f2ca,tmb_tile,routing,,,,,0,,"router violations 0"
place-1,832f2ca,tmb_top,placement,-103.3,-571.5,-6.1,"8,659 tracks on 3,100 edges (derated)",,,"BIST broadcast to far bank multiplexers"
cts-1,832f2ca,tmb_top,clock tree,+0.1,0,+10.0,,,,"clock arrival spread about 400 ps by the tree builder"
route-1,832f2ca,tmb_top,routing,,,,,45,,"router violations in the row channel"
route-2,d01833b,tmb_tile,GDS,+38.9,0,+3.3,0,0,14577,"signoff-tile-2: SIGNOFF PASS, IR 0.19%"
route-2,d01833b,tmb_top,GDS,-1338,,+6.0,0,0,207914,"signoff-top-1: SIGNOFF FAIL; setup misses only through scan ports in functional mode, IR 3.68% VDD and 3.94% VSS"
signoff-only-1,7f97b50,tmb_top,GDS,met,0,,,,,"signoff-top-only-1: slack 42 of 42 after functional mode times scan ports for hold only; 128 scan_in crossings and ckpt_tuser unread remain"
signoff-tile-3,91bdf4f,tmb_tile,GDS,+38.9,0,+3.3,0,0,14577,"signoff-tile-3: SIGNOFF PASS on a new machine, figures equal to signoff-tile-2"
place-2,91bdf4f,tmb_top,placement,+74.5,0,-6.5,"6,358 tracks on 2,522 edges (derated)",,,"setup repair after detailed placement; was -263.1 ps"
cts-2,91bdf4f,tmb_top,clock tree,+12.2,0,+10.0,,,,"reset input buffers put back after repair"
signoff-top-2,ca4e784,tmb_top,GDS,+2.0,0,+4.2,0,0,207914,"SIGNOFF FAIL: one slew pin at 300 ps on a detoured net; IR 1.42% VDD and 1.56% VSS"
signoff-top-3,d8824eb,tmb_top,GDS,met,0,,0,,207914,"stopped after lvs to take the hold-buffer repair; every check it reached passed, slew included"
place-3,a1706f1,tmb_top,placement,+74.5,0,-6.5,"6,358 tracks on 2,522 edges (derated)",,,"same placement as place-2"
route-3,a1706f1,tmb_top,GDS,,,,0,0,,"final stage: 1 driver upsized, 50 hold buffers taken out, 54 nets rerouted, 0 router violations"
signoff-top-4,a1706f1,tmb_top,GDS,+13.0,0,+4.2,0,0,207914,"SIGNOFF FAIL on levels alone: the tile's GDS was rewritten after signoff-tile-3, so its power counted 0"
signoff-tile-4,a1706f1,tmb_tile,GDS,+38.9,0,+3.3,0,0,14577,"SIGNOFF PASS on the rewritten GDS, same views"
signoff-top-5,a1706f1,tmb_top,GDS,+13.0,0,+4.2,0,0,207914,"SIGNOFF PASS: IR 1.42% VDD and 1.56% VSS, 358.9 mW, flat setup +7.2 ps in the own check"
route-4,5856409,tmb_tile,GDS,+31.2,0,+16.7,0,,,"hold margin 20 ps in repair; slack check signoff-tile-only-2 at 211b8b9; flow's extraction +22.4 setup, +14.5 hold (was +28.1, +5.4); two builds from the floorplan byte-identical"
route-4,5856409+,tmb_top,GDS,+63.6,,-14.4,0,0,,"hold margin 15 ps in repair (not committed): the global-route setup repair took out 5,594 buffers and left stream input hold at -14.4 ps FF, -25.6 ps SS (flow's extraction)"
route-5,211b8b9,tmb_top,GDS,+23.9,0,+11.9,0,0,,"hold repair to 10 ps on the extracted routed top in the final stage (67 endpoints, 4,129 buffers, 0 router violations); slack check signoff-top-only-2"
signoff-tile-5,24c23d1,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"make-signoff-1 from an empty build folder: SIGNOFF PASS, IR 0.19% VDD and 0.20% VSS, 34.6 mW"
signoff-top-6,24c23d1,tmb_top,GDS,+23.9,0,+11.9,0,0,207914,"make-signoff-1: SIGNOFF PASS, IR 1.43% VDD and 1.58% VSS, 362.3 mW, mutants 28 of 30 and 15 of 20; own scripts all pass, flat setup +19.2 ps"
signoff-tile-6,8d30be8,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"make-signoff-2 from an empty build folder: SIGNOFF PASS, figures and GDS equal to signoff-tile-5"
signoff-top-7,8d30be8,tmb_top,GDS,+23.9,0,+11.9,0,0,207914,"make-signoff-2: SIGNOFF PASS, figures and GDS equal to signoff-top-6; own scripts all pass"
signoff-tile-8,cbdee82,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"release-2, make signoff views from an empty build folder: SIGNOFF PASS, figures and GDS equal to signoff-tile-6"
release-tile-2,cbdee82,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"release-2: signoff run --release, SIGNOFF PASS, 28 passed"
signoff-top-9,cbdee82,tmb_top,GDS,+23.9,0,+11.9,0,0,207914,"release-2: SIGNOFF PASS, figures and GDS equal to signoff-top-7; own scripts all pass; 30 views built"
release-top-1,cbdee82,tmb_top,GDS,+23.9,0,+11.9,0,0,207914,"release-2: signoff run --release, SIGNOFF PASS, 30 passed"
signoff-tile-7,b7cb907,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"release-1, stopped in its views step (runs/08_release.rst, section 5): SIGNOFF PASS before that"
release-tile-1,b7cb907,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"release-1: signoff run --release, SIGNOFF PASS"
signoff-top-8,b7cb907,tmb_top,GDS,+23.9,0,+11.9,0,0,207914,"release-1: SIGNOFF PASS and own scripts all pass before the views step was stopped"
eco1-13,17adc77,tmb_top_eco1,ECO GDS,+21.9,0,+19.7,0,0,207914,"ECO 1 stage on the routed 1.0 top: 437 patch cells and 328 repair cells added, 257 removed, no start cell moved; new paths only (runs/09_eco1.rst)"
eco1-full-1,b67e1cb,tmb_top_eco1,GDS,,,,0,,207914,"SIGNOFF FAIL: frozen (exceptions that match no change), parasitics (47 nets), lvs (GDS merged from another folder depth); stopped after lvs"
eco1-full-2,17adc77,tmb_top_eco1,GDS,,,,0,,207914,"stopped after parasitics failed on 47 nets at the new flops (names without escaped bus index)"
eco1-full-3,87d26b3,tmb_top_eco1,GDS,+23.3,0,+11.9,0,0,207910,"SIGNOFF FAIL: clocks (65.6 ps slew at 15 record flops, TT), goals (nets_rerouted 2489 > 1748); 28 passed; own scripts all pass"
eco1b-clocks,1361a62,tmb_top_eco1,GDS,,,,0,,207910,"--only clocks,slack,parasitics on the stage with the ICGx4 record gate: parasitics and slack passed; clocks not finished when recorded"
eco1-trial-dt,8557b13,tmb_top_eco1,ECO GDS,+23.0,0,+19.7,0,0,207914,"trial, not committed: untouched nets under set_dont_touch while routing; the router still changed 1,166 of them (runs/09_eco1.rst, section 4)"
eco1-goals-1,8557b13,tmb_top_eco1,GDS,,,,,,207914,"--only frozen,goals on eco1-trial-dt: frozen passed, nets_rerouted 2615 > 1748"
eco1-clocks-1,8557b13,tmb_top_eco1,GDS,,,,,,207914,"--only clocks on eco1-trial-dt (ICGx4 record gate): every clocks item passed; failed only on the stale pending row of the slew miss"
eco1-trials,8557b13,tmb_top_eco1,ECO GDS,,,,0,,207914,"trials of -first_nets, spread new cells, milder global route, fewer router iterations, fixed neighbours: 2,056 to 3,124 nets rerouted, see runs/09_eco1.rst section 4"
eco1-20,fbed839,tmb_top_eco1,ECO GDS,+142.7,0,+19.6,0,0,207914,"stage with fixed-neighbour routing: 437 patch and 396 repair cells, 1,279 nets routed, 0 router violations; new paths only"
eco1-goals-2,fbed839,tmb_top_eco1,GDS,,,,,,207914,"--only frozen,goals on eco1-20: frozen passed, cells added 833, removed 257, moved 0, nets_rerouted 2099 > 1748"
eco1-clocks-2,fbed839,tmb_top_eco1,GDS,,,,,,207914,"--only clocks on eco1-20: every clocks item passed; failed only on the stale pending row of the slew miss"
signoff-tile-9,fbed839,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"release-3 (release run of 1.1): SIGNOFF PASS, GDS equal to release 1.0"
release-tile-3,fbed839,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"release-3: signoff run --release, SIGNOFF PASS"
eco1-full-4,fbed839,tmb_top_eco1,GDS,+23.0,0,+11.9,0,0,207914,"release-3: SIGNOFF OPEN, 29 passed, open goals (nets_rerouted 2099 > 1748); own scripts all pass; views built"
release-eco1-1,fbed839,tmb_top_eco1,GDS,+23.0,0,+11.9,0,0,207914,"release-3: signoff run --release, SIGNOFF FAIL: 30 passed, goals failed (nets_rerouted 2099 > 1748, open items fail the release bars)"
eco1-trial-r1,fa970d8,tmb_top_eco1,ECO GDS,,,,,,207914,"trial: new cones take over the start's buffer chains, nets freed by pins spanning the new cells: 697 new, 202 gone, 1,345 changed nets (2,244, diagnosis script)"
eco1-trial-r3,fa970d8,tmb_top_eco1,ECO GDS,,,,,,207914,"trial: nets freed by wires on M1 to M3 over the new cells, chains not taken over: 757 new, 257 gone, 770 changed (1,784, diagnosis script)"
eco1-trial-r2,fa970d8,tmb_top_eco1,ECO GDS,+23.2,0,+19.6,0,0,207914,"trial: both changes: 728 new, 202 gone, 674 changed (1,604, diagnosis script); DEF fc66b15d, as eco1-21 and eco1-trial-r4"
eco1-21,fa970d8,tmb_top_eco1,ECO GDS,+23.2,0,+19.6,0,0,207914,"stage as committed: 437 patch and 291 repair cells, 202 old-cone cells removed, 1,132 nets routed, 0 router violations; new paths only"
q_r2,fa970d8,tmb_top_eco1,GDS,,,,,,207914,"--only frozen,goals on eco1-21: frozen passed, cells added 728, removed 202, moved 0, resized 0, nets_rerouted 1600 <= 1748"
eco1-full-5,fa970d8,tmb_top_eco1,GDS,+20.5,0,+11.9,0,0,207914,"whole sign-off on eco1-21, stopped after 19 checks had passed (frozen, equiv, slack, corners, electrical, LVS among them) to leave memory for release-4; no verdict"
eco1-trial-hc,fa970d8,tmb_top_eco1,ECO GDS,+22.0,0,+19.7,0,0,207914,"trial, not committed: clock nets held in the freeing rounds (4 threads): 721 new, 202 gone, 642 changed, 81 clock nets still moved by the last all-free round"
signoff-tile-10,f7440ca,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"release-4 (release run of 1.1): SIGNOFF PASS, GDS equal to release 1.0"
release-tile-4,f7440ca,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"release-4: signoff run --release, SIGNOFF PASS, exit 0"
eco1-full-6,f7440ca,tmb_top_eco1,GDS,+20.5,0,+11.9,0,0,207914,"release-4: SIGNOFF PASS, 30 passed; cells added 728, removed 202, moved 0, resized 0, nets_rerouted 1600 <= 1748; own scripts all pass; views built"
release-eco1-2,f7440ca,tmb_top_eco1,GDS,+20.5,0,+11.9,0,0,207914,"release-4: signoff run --release, SIGNOFF PASS, 31 passed, exit 0; release 1.1 tagged v1.1"
baseline-tile,e962ad1,tmb_tile,GDS,+31.2,0,+16.7,0,0,14577,"merged baseline: SIGNOFF PASS, same GDS as release 1.1, 34.56 mW"
baseline-top,e962ad1,tmb_top,GDS,+31.2,0,+10.5,,258,207914,"merged baseline: SIGNOFF FAIL on routing, DRC, LVS, electrical (65 shorts in the row channel); 363.05 mW, 111,274 placed cells; own scripts pass"
t1_noise,e962ad1,tmb_top,global route,+31.0,,+10.2,,119,207914,"crosstalk buffering off: 79,171 placed cells at global route; not routed clean"
tile_power,d6d5df3,tmb_tile,GDS,+34.0,0,+15.6,0,0,14577,"delay buffers: partial sign-off PASS (power, slack, clocks, electrical, equiv), 33.43 mW"
T13_hold25,e962ad1,tmb_tile,GDS,+37.9,0,+18.5,0,0,14577,"tree slew 60 ps, RVT port buffers, no Vt swap, hold margin 25: 34.36 mW; not kept"
trB,908eacb,tmb_top,detailed route,,,,,226,207914,"t1 settings with the row channel's M2-M5 capacity cut 60%: 226 violations"
rB,8690ac8,tmb_top,detailed route,,,,,185,207914,"soft row-channel blockage with the merged RTL and release 1.1 tile settings: 185 violations at round 10; stopped"
s1,8690ac8,tmb_top,GDS,-134.3,,+8.2,0,0,207914,"hard row-channel blockage: SIGNOFF FAIL on taps, wells, 44 slew pins, one setup path and goals; 351.78 mW, 79,879 placed cells, 0 router and DRC violations"
S_E_hold15,d794f8d,tmb_tile,GDS,+18.5,0,+16.0,0,0,14577,"no SLVT, tree slew 60 ps, hold 15 ps with final-stage hold: partial sign-off PASS, 32.64 mW"
l6,0237ef9,tmb_top,detailed route,,,,,0,207914,"north root gates abut kept taps; 0 router violations, 9 slew drivers for the final stage"
signoff-0237ef9,0237ef9,tmb_tile,GDS,+18.5,0,+16.0,0,0,14577,"SIGNOFF PASS; 32.64 mW, no SLVT"
signoff-0237ef9,0237ef9,tmb_top,GDS,+4.95,0,+9.16,0,0,207914,"SIGNOFF FAIL on goals only (power 343.30 mW, setup and hold margins); 75,954 placed cells; flat -3.6 / +9.1 ps"
tlast-grt,d0cc17a,tmb_top,global route,,,,23180,,207914,"mended TLAST stop, flow of 0237ef9: GRT-0116, 6,007 gcell edges short, all in the row channel"
f1,69a8431,tmb_top,final,,,,0,0,207914,"north registers of columns 0 to 3 held west of their column, row channel at full global-route capacity: 0 router violations, 178 slew pins in the north-west"
f3,db8c005,tmb_top,final,-148.9,,,0,0,207914,"column 0 left free: routes clean; partial sign-off fails setup on three scan hops padded with hold buffers"
trims,b8d5efb,tmb_top,final,,,,0,0,207914,"hold trims on scan data pins too: slack passes, crossings fails on a synchronizer's first stage before a lockup latch"
stitch,65c54d7,tmb_top,final,-4.2,,+8.9,0,0,207914,"clock runs clear of synchronizer first stages: sign-off fails slack on ckpt_tvalid to edge_data[124] and goals"
signoff-5591e04,5591e04,tmb_tile,GDS,+18.5,0,+16.0,0,0,14577,"SIGNOFF PASS; 32.64 mW, same GDS as 0237ef9"
