run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-1,4b8112e,pea_tile,synthesis,,,,,,191997,first synthesis: 13811 logic cells
synth-1,4b8112e,pea_top,synthesis,,,,,,,first synthesis: 15067 logic cells (tiles as boxes)
place-1,23e592d,pea_tile,global placement,-0.026,-0.026,,,,340078,die 2044.8 x 166.3 um; setup repair at placement
place-1,23e592d,pea_top,global placement,0.080,0.000,,,,3701932,die 8299.68 x 446.04 um; against the placed tile's views
route-1,5ece23f,pea_tile,detailed route,0.013,0.000,0.084,0,0,788377,28% at floorplan (34% final); sign-off slack +0.073 setup / +0.080 hold
route-1,5ece23f,pea_top,detailed route,-0.248,-1.160,0.112,0.4% of die over capacity at global route,0,6337190,die 8299.68 x 763.56 um; sign-off setup -0.121 ns on 34 endpoints
route-2,9c7562e,pea_top,detailed route + ECO,0.019,0.000,0.126,0.4% of die over capacity at global route,0,6337190,sign-off --only slack: setup +0.019 ns; DOUT loads 7 fF; flat skew 0.601 ns
route-3,e4048bf,pea_tile,detailed route + ECO,-0.008,,0.075,0,0,788393,port buffer at each pin; sign-off (signoff-tile-2) setup +0.030 hold +0.076; SIGNOFF PASS
route-3,e4048bf,pea_top,detailed route + ECO,0.089,0.000,0.114,0,0,6337344,memories 3.84 um apart with the centre gap centred
route-4,983ea89,pea_tile,detailed route + ECO,-0.008,,0.075,0,0,788393,rebuilt from an empty build; sign-off (signoff-tile-3) setup +0.030 hold +0.076; SIGNOFF PASS
route-4,983ea89,pea_top,detailed route + ECO,0.033,0.000,0.076,0,0,6337344,no load-less memory clock buffer; sign-off (signoff-top-4) setup +0.038 hold +0.108; SIGNOFF PASS
density-tile,983ea89,pea_tile,sign-off drc with density rules,,,,,8 rules,788393,no metal or Activ fill in the GDS; every global density rule fails
signoff-top-5,bb1d8be,pea_top,whole sign-off,0.038,0.000,0.108,0,0,6337344,same layout rebuilt from the constraints with the hand-off guard; SIGNOFF PASS
trial-1,de64c8e,pea_slice column,detailed route,0.31,0.000,,0,0,667108,one slice column of arrangement (b): banks R90 and MXR90 and coefficient bank MX in 671.04 x 994.14 um; 878 of 878 memory pins routed; 504 of 504 memory supply bars on the grid; setup and hold from the global route estimate
tile-shape,63f3434,pea_tile,global route,0.064,,,818 tracks over reserve (0 short),,423612,die 1009.6 x 419.58 um; 52.5% at floorplan; Metal3 79.2% Metal2 60.2%
tile-shape,63f3434,pea_tile,global route,0.275,,,215 tracks over reserve (0 short),,422574,die 816.0 x 517.86 um; 52.5% at floorplan; Metal3 67.5% Metal2 55.1%
tile-shape,63f3434,pea_tile,global route,0.275,,,1 track over reserve (0 short),,422692,die 669.6 x 631.26 um; 52.5% at floorplan; Metal3 55.9% Metal2 55.5%
tile-shape,63f3434,pea_tile,global route,-0.104,,,4434 tracks over reserve (0 short),,376307,die 816.0 x 461.16 um; 59% at floorplan; Metal3 77.8% Metal2 63.1%
tile-shape,63f3434,pea_tile,global route,0.032,,,2106 tracks over reserve (0 short),,377214,die 739.2 x 510.30 um; 59% at floorplan; Metal3 69.7% Metal2 58.2%
tile-shape,63f3434,pea_tile,detailed route,-0.466,,,541 tracks over reserve (0 short),0,377132,die 669.6 x 563.22 um; 59% at floorplan; Metal3 63.3% Metal2 56.5%; WNS at global route; no router violation
tile-shape,63f3434,pea_tile,global route,0.159,,,10 tracks over reserve (0 short),,377132,die 669.6 x 563.22 um; 59%; Metal3 and Metal4 reserve 0.10 Metal2 0.5; Metal3 58.3% Metal2 45.8%; chosen
tile-shape,63f3434,pea_tile,global route,,,,failed (GRT-0232),,369539,die 669.6 x 551.88 um; 60% at floorplan; Metal3 145% near the middle after the repairs
place-2,58636f2,pea_top,global placement,-0.104,-0.502,,,,4586673,first placement of the memory columns against an earlier 669.6 um tile's views; worst paths the switch links sw_e_in[81]
route-5,36586c2,pea_tile,detailed route + ECO,0.120,0.000,0.046,9 tracks over reserve (0 short),0,377132,67.6% final; route check +0.117 / +0.151 (slow)
signoff-tile-4,36586c2,pea_tile,whole sign-off,0.120,0.000,0.046,0,0,377132,27 passed; failed goals (a pending row that nothing failed under) and record
signoff-tile-5,36586c2,pea_tile,whole sign-off,0.120,0.000,0.046,0,0,377132,SIGNOFF PASS with --record; IR 0.105%; 24.54 mW
route-5a,58636f2,pea_top,detailed route + ECO,0.329,0.000,0.243,57 tracks over reserve (0 short),0,4586673,first build of the columns; own checks: skew 0.743 ns and scan_out[6] unknown after reset
signoff-top-6,58636f2,pea_top,whole sign-off,0.329,0.000,0.091,0,0,4586673,failed drc (1348 NW.b1 markers at the turned banks) and record
route-5b,51f4674,pea_top,detailed route + ECO,0.429,0.000,0.275,27 tracks over reserve (0 short),0,4586673,cells 4 um from macros; own check skew 0.843 ns (FIFO and train gates)
signoff-top-7,51f4674,pea_top,whole sign-off,0.429,0.000,0.097,0,0,4586673,drc and lvs pass; failed parasitics (2 nets routed in two pieces) and record
route-5,cf92cd1,pea_top,detailed route + ECO,0.444,0.000,0.082,27 tracks over reserve (0 short),0,4586673,gate copies and trunk kept; own checks all pass; flat skew 0.506 ns
signoff-top-8,cf92cd1,pea_top,whole sign-off,0.444,0.000,0.082,0,0,4586673,SIGNOFF PASS with --record; IR 0.175%; 131.76 mW
release-check-1,cf92cd1,pea_tile,whole sign-off --release,0.120,0.000,0.046,0,0,377132,SIGNOFF PASS with nothing open (29 passed); working-copy build
release-check-1,cf92cd1,pea_top,whole sign-off --release,0.444,0.000,0.082,0,0,4586673,SIGNOFF PASS with nothing open (31 passed); working-copy build
route-7,64a399c,pea_top,detailed route + ECO,0.476,0.000,0.205,,0,4586673,spine ECO counts routed wire: 6 buffers; flat skew 0.466 ns; route check figures (working copy)
release-1,5dbe4e4,pea_tile,whole sign-off --release (clean checkout),0.120,0.000,0.046,0,0,377132,SIGNOFF PASS with the release bars (29 passed); own checks 6 of 6; hand-off checks pass
release-1,5dbe4e4,pea_top,whole sign-off --release (clean checkout),0.426,0.000,0.080,0,0,4586673,SIGNOFF PASS with the release bars (31 passed); flat skew 0.466 ns; 113.3 mW full load
decap-1,25a4f46,pea_tile,whole sign-off,0.310,0.000,0.074,,0,377132,"6,692 decaps (40,541 sites) after the switch strips went to 50 um; 28 passed, record failed on the moved setup slack"
decap-1,25a4f46,pea_top,whole sign-off,0.449,0.000,0.085,,0,4586673,"35,817 decaps; drc and lvs pass; failed levels (tile record); flat skew 0.623 ns (spine buffers pushed away)"
decap-3,5be6b93,pea_tile,whole sign-off --record,0.310,0.000,0.074,,0,377132,"SIGNOFF PASS (28 passed); 6,684 decaps, 200 pF; IR 0.106%; 24.73 mW"
decap-3,5be6b93,pea_top,whole sign-off --record,0.320,0.000,0.100,,0,4586673,"SIGNOFF PASS (30 passed); 35,909 decaps, 1,188 pF; flat skew 0.539 ns; own checks 7 of 7"
fill-1,5dbe4e4,pea_top,flat timing with grounded fill (release-1 build),0.117,0.000,0.200,,,4586673,"func slow +0.120 without fill on sign-off's extraction (+0.023 on the router's); shift +0.426 to +0.386"
fill-1,5be6b93,pea_top,flat timing with grounded fill (decap-3 build),0.289,0.000,0.223,,,4586673,"func slow +0.310 without fill; shift +0.320 to +0.246; fast hold +0.100 to +0.095"
antenna-1,5dbe4e4,pea_top,stricter antenna deck on the GDS (release-1 build),,,,,0,4586673,"no marker of any rule; 33 min"
antenna-1,1b2acba,pea_top,stricter antenna deck on the GDS (decap-3 build),,,,,0,4586673,"no marker; worst net ratio 199.01, worst across a tile edge 195.73, limit 200 (220 may stand)"
release-2,a13589f,pea_tile,whole sign-off --release (clean checkout),0.310,0.000,0.074,0,0,377132,"SIGNOFF PASS with the release bars (29 passed); own checks 7 of 7; hand-off checks pass"
release-2,a13589f,pea_top,whole sign-off --release (clean checkout),0.320,0.000,0.100,0,0,4586673,"SIGNOFF PASS with the release bars (31 passed); flat skew 0.539 ns; 113.0 mW full load; 1,989 pF of decap"
eco1-bench-1,442b35e,pea_top_eco1,"sign-off lock, design and bench on the patched RTL",,,,,,,"SIGNOFF PARTIAL: lock, design and bench passed (3 of 3); the release bench runs unchanged on the capture patch; workload 5.000 cycles per output"
eco1-layout-1,fcb43a5,pea_top_eco1,"ECO 1 on release 1.1's routed top; whole sign-off with --record, own checks",0.343,0.000,0.077,0,0,4586673,"SIGNOFF PASS (31 passed); cells added 203 (goal 250), moved 0, removed 11, nets rerouted 463 (goal 600); own checks 7 of 7; flat skew 0.547 ns; 113.06 mW full load"
antenna-2,bd45dd9,pea_top_eco1,stricter antenna deck on the ECO'd GDS (eco1-layout-1 build),,,,,0,4586673,"no marker of any rule; worst net ratio 199.01 (the release's net), 0 over 200, limit 200 (220 may stand)"
release-3,bd45dd9,pea_tile,whole sign-off --release (clean checkout),0.310,0.000,0.074,0,0,377132,"SIGNOFF PASS with the release bars (29 passed); the tile as released in 1.1"
release-3,bd45dd9,pea_top_eco1,whole sign-off --release (clean checkout),0.343,0.000,0.077,0,0,4586673,"SIGNOFF PASS with the release bars (32 passed); ECO: 203 cells added, 0 moved, 11 removed, 463 nets rerouted; own checks 7 of 7; hand-off checks pass; 61 min"
compact-shape-a1,903b531,pea_top_compact,global route (arrangement A; release 1.2 layer budgets),0.377,0.000,0.157,8831,,3821243,"scripts of 903b531 without its channel blockages and layer budgets; rows 60.4%; channels filled by slice logic; TopMetal1 overflow 2395"
compact-shape-b1,903b531,pea_top_compact,global route (arrangement B; release 1.2 layer budgets),0.430,0.000,0.152,5652,,3821243,"scripts of 903b531 without its channel blockages and layer budgets; rows 60.8%; TopMetal1 overflow 1866"
compact-shape-a2,903b531,pea_top_compact,global route (arrangement A; soft channel blockages; lighter budgets),0.159,0.000,-0.035,1781,,3821243,"rows 60.3%; TopMetal1 overflow 1146"
compact-shape-b2,903b531,pea_top_compact,global route (arrangement B; soft channel blockages; lighter budgets),0.151,0.000,-0.197,1905,,3821243,"rows 60.1%; TopMetal1 overflow 1173"
compact-shape-a3,bb34eca,pea_top_compact,global route (arrangement A; TopMetal1 at no budget cut),0.159,0.000,0.040,305,,3821243,"rows 60.3%; no TopMetal1 overflow; chosen"
compact-route-1,bb34eca,pea_top_compact,whole sign-off (arrangement A),-0.340,,0.056,,0,3821243,"SIGNOFF FAIL: slack, electrical (36 slew), clocks (typical slew), record; TopMetal1 detours; flow 30 min"
compact-route-2,b5e5698,pea_top_compact,whole sign-off (TopMetal1 straps halved; leaf clusters 100 um),,,,,0,3821243,"SIGNOFF FAIL: electrical (10 slew); own clock skew 1.199 ns; flow 7 min"
compact-route-4,f320923,pea_top_compact,whole sign-off (13-row channels; second design ECO round),,,0.100,,,3842014,"SIGNOFF FAIL: parasitics (one open net); slack and electrical pass; own clock skew 0.503 ns"
compact-route-5,748eac7,pea_top_compact,whole sign-off --record (open nets routed again),0.279,0.000,0.100,0,0,3842014,"SIGNOFF PASS (30 passed); own checks 7 of 7; flow 7.5 min"
antenna-3,748eac7,pea_top_compact,stricter antenna deck on the compact GDS (compact-route-5 build; equal to release-4's),,,,,0,3842014,"no marker; worst net ratio 199.74, 0 at or over 200, limit 200 (220 may stand)"
release-4,fbd650c,pea_tile,whole sign-off --release (clean checkout of d275fd9),0.310,0.000,0.074,0,0,377132,"SIGNOFF PASS with the release bars (29 passed); the tile as released in 1.1"
release-4,fbd650c,pea_top_compact,whole sign-off --release (clean checkout of d275fd9),0.279,0.000,0.100,0,0,3842014,"SIGNOFF PASS with the release bars (31 passed); die 3.842 mm2 (goal 3.9); own checks 7 of 7; hand-off checks pass; 46.5 min"
release-4,fbd650c,pea_top_eco1,make signoff-release-1.2 on a clean clone of d275fd9,0.343,0.000,0.077,0,0,4586673,"SIGNOFF PASS (32 passed) and tile PASS; ECO own checks 7 of 7; top and ECO'd top DEFs equal release-3's"
spares-plan,e04369f,pea_tile_spares,spare stage to placement only (plan),,,,,,377132,"25 groups, 13 flops; 304 decaps under them; 15 nets over the spares' sites"
spares-plan,e04369f,pea_top_spares,spare stage to placement only (plan),,,,,,3842010,"64 groups, 23 flops; 586 decaps under them; no net over the spares' sites"
spares-1,uncommitted draft of cfe2296,pea_tile_spares,first spare stage to GDS and whole sign-off,0.289,0.000,0.075,,0,377132,"all but record passed; 178 nets rerouted; report: 120.7 um to a group, over the first limit of 95"
spares-1,uncommitted draft of cfe2296,pea_top_spares,first spare stage to GDS,,,,,0,3842010,"report: 171.4 um to a group at the passage foot, over the first limit of 150"
spares-2,ba8c45a,pea_tile_spares,spare stage to GDS and whole sign-off --record,0.289,0.000,0.077,,0,377132,"SIGNOFF PASS (29 passed); 182 nets rerouted (goal 212); 0 moved or removed; report 0 failed"
spares-2,ba8c45a,pea_top_spares,spare stage to GDS and whole sign-off --record,0.278,0.000,0.100,,0,3842010,"SIGNOFF PASS (31 passed); 240 nets rerouted (goal 348); 0 moved or removed; report 0 failed; 131.39 mW"
antenna-4,ba8c45a,pea_top_spares,stricter antenna deck on the top's GDS with spares (spares-2 build),,,,,0,3842010,"no marker; worst net ratio 199.74, limit 200 (220 may stand); 32 min"
release-5,4eb9f3c,pea_tile_spares,whole sign-off --release (clean checkout of 4eb9f3c),0.289,0.000,0.077,0,0,377132,"SIGNOFF PASS with the release bars (30 passed); 182 nets rerouted, none moved or removed; 25 groups, 13 spare flops"
release-5,4eb9f3c,pea_top_spares,whole sign-off --release (clean checkout of 4eb9f3c),0.278,0.000,0.100,0,0,3842010,"SIGNOFF PASS with the release bars (32 passed); 240 nets rerouted, none moved or removed; own checks 7 of 7; spare report 0 failed; hand-off checks pass; 50.7 min"
repair-1,8dcfb4e,pea_top,RTL mends with their testbench runs and own checks,,,,,,,"4 new runs failed on release 2.1 and pass; reset structure 24 flops -> 0; elaboration at PES_PER_TILE = 1 6 findings -> 0; synthesized top 16650 cells, 8218 registers"
repair-layout-1,3c151ec,pea_tile_spares,make signoff --release on the working build (repaired top; tile unchanged),0.289,0.000,0.077,0,0,377132,"SIGNOFF PASS (30 passed)"
repair-layout-1,3c151ec,pea_top_spares,make signoff --release on the working build: compact flow and spare stage on the repaired RTL,0.319,0.000,0.105,0,0,3842010,"SIGNOFF FAIL on record only (excepted_endpoints 400 against 392 recorded); own checks 7 of 7; spare report 0 failed; RTL checks pass; flow's final report +0.34 ns"
record-1,3c151ec,pea_top_spares,whole sign-off --record on the repair-layout-1 build,0.319,0.000,0.105,0,0,3842010,"SIGNOFF PASS (31 passed); 252 nets rerouted (goal 348); 0 moved or removed; 132.42 mW"
antenna-5,3c151ec,pea_top_spares,stricter antenna deck on the top's GDS (repair-layout-1 build; DEFs equal release-6's),,,,,0,3842010,"no marker; worst net ratio 199.62, limit 200 (220 may stand); 18 min"
release-6,a7017b7,pea_tile_spares,whole sign-off --release (clean checkout of a7017b7),0.289,0.000,0.077,0,0,377132,"SIGNOFF PASS with the release bars (30 passed); tile unchanged from release 2.1"
release-6,a7017b7,pea_top_spares,whole sign-off --release (clean checkout of a7017b7),0.319,0.000,0.105,0,0,3842010,"SIGNOFF PASS with the release bars (32 passed); 252 nets rerouted, none moved or removed; own checks 7 of 7; spare report 0 failed; RTL checks pass; 29.6 min"
repair-2,00c6b0a,pea_top,stream input hold with its test in the coef run,,,,,,,"coef failed on release 2.2 (beat taken behind a waiting sample block; stall after 20000 cycles without that check) and passes; 12 of 12 runs two- and four-state; Flow control figures measured outside the bench (about 12 million runs): 9/18, 17/36 behind one block, 28/47 behind two"
repair-layout-2,e52c1b2,pea_top_spares,new layout of the mended top with five flow mends (scan stitch, tree repair with fill, memory and leaf clocks, setup and slew in the design rounds),0.097,0.000,0.070,0,0,3842010,"first layout: scan stitch stopped (FLW-0922), then own skew 0.932 ns and flat setup -0.046 ns; after the mends sign-off timing groups pass, own skew 0.594 ns, flat +0.095 ns"
record-2,e52c1b2,pea_top_spares,whole sign-off --record on the repair-layout-2 build,0.097,0.000,0.070,0,0,3842010,"SIGNOFF PASS (31 passed); 243 nets rerouted (goal 348); 0 moved or removed; 131.45 mW; tile SIGNOFF PASS (29 passed), figures unchanged"
antenna-6,e52c1b2,pea_top_spares,stricter antenna deck on the top's GDS (repair-layout-2 build; DEFs equal release-7's),,,,,0,3842010,"no marker; worst net ratio 199.65, limit 200 (220 may stand); 19 min"
release-7,5268ca7,pea_tile_spares,whole sign-off --release (clean checkout of 5268ca7),0.289,0.000,0.077,0,0,377132,"SIGNOFF PASS with the release bars (30 passed); tile unchanged from release 2.2"
release-7,5268ca7,pea_top_spares,whole sign-off --release (clean checkout of 5268ca7),0.097,0.000,0.070,0,0,3842010,"SIGNOFF PASS with the release bars (32 passed); 243 nets rerouted, none moved or removed; own checks 7 of 7; spare report 0 failed; RTL checks pass; hand-off checks pass; 36.0 min"
