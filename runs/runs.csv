run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,commit_or_note
slice_synth_1,ffm_slice,synthesis,,,,,,8548,"22,838 cells incl. 16 banks at LANES=4 (first synthesis); LANES stays 4"
slice_place_1,ffm_slice,placement,0.000,0.000,,,,3320,"SS, ideal clocks, OCV and uncertainty; 23,271 cells; utilization 45.8 %; die 201.96 x 100.98 um"
slice_cts_1,ffm_slice,clock tree,,,-0.069,,,,"failed: RSZ-0060 after 5,570 hold buffers; stock tree 147-517 ps latency, 311-370 ps skew"
top_place_1,ffm_top,placement,+0.042,0.000,-0.0008,,,1688,"SS, ideal clocks, on a provisional slice view built from its port budgets; 11,038 cells"
flat_place_1,ffm_top+ffm_slice,placement,+0.204,0.000,-0.0173,,,,"flat timing script on placed netlists, no parasitics, ideal clocks; hold misses at bank inputs before hold repair"
top_place_2,ffm_top,placement,+0.0847,,-0.0003,,,,"SS/FF placed, ideal clocks, on views of the placed slice; the top's own paths (boundary paths wait for the slice's clock-tree views: the placed view carries 1,041 ps of clock-pin delay and gives -0.484 ns); die 423.92 x 263.96 um; SLVT 11.2 %"
slice_cts_2,ffm_slice,clock tree,+0.017,0.000,+0.015,,,4032,"own tree hooks (M5 clock wires, BUFx12-24, banks rehung); scan_en hold pass blocked by its functional setup (RSZ-0064), -0.046 at SE with scan_en free; 4,441 hold buffers"
slice_cts_3,ffm_slice,clock tree,+0.017,0.000,+0.015,,,4031,"scan_en pass with -allow_setup_violations, +0.015 with scan_en free; arrival 294/178 ps SS/FF, port registers within 27 ps of the mean; 28,580 cells"
slice_grt_1,ffm_slice,global route,+0.001,0.000,+0.012,0,,4067,"stock route settings; overflow cleared in 4 extra iterations; 483 more hold buffers; 29,065 cells"
slice_route_1,ffm_slice,final,+0.0064,0.000,-0.0234,0,0,9685,"ORFS final report (stock, slow and fast in one session): detailed route 11,442 -> 2,317 -> 1,728 -> ... -> 0 violations; hold -23.4 ps from scan_in[1] to a bank address register's SI in the func SDC; full signoff not yet run on it"
slice_route_1t,ffm_slice,final,+0.0073,,+0.0032,0,0,3959,"trial sign-off of slice_route_1 with the 16 scan-port buffers renamed: their bracketed names had kept the SPEF from annotating their nets (STA-1648/1650), which made the -23.4 ps; fails only slew 341.5 > 320 ps at u_banks/_3421_/Y (and record)"
slice_cts_4,ffm_slice,clock tree,,,,,,,"failed: hold margin 20 ps with setup margin 10 ps, RSZ-0060 after 5,583 hold buffers stuck on u_slots/free_q[10]/SI; back to hold margin 15, no setup margin"
slice_cts_5,ffm_slice,clock tree,,0.000,+0.014,,,,"setup met; rebuild from synthesis with bracket-free scan buffer names and 20 % slew and capacitance margins; 4,415 hold buffers"
slice_grt_2,ffm_slice,global route,+0.008,0.000,+0.015,0,,,"rebuild: overflow 0, 5 slew buffers in 3 nets; 29,436 cells"
slice_route_2,ffm_slice,final,+0.032,0.000,+0.007,0,0,4105,"rebuild (make slice slice-views, 68 min; detailed route 52 min, 11,121 -> 0 violations); per-corner SPEF; no slew miss; clock insertion 250/192/159 ps SS/TT/FF; M6 bands free"
slice_signoff_1,ffm_slice,sign-off,+0.035,,+0.007,,0,3997,"signoff_full: every design item passes (slack, clocks port skew 35 ps of 47, clock slew 27.7 ps, IR 0.46 %, DRC deck, LVS, routing); FAIL only from 22 pending rows with nothing under them and record (no --record run)"
top_cts_1,ffm_top,clock tree,-0.052,-0.052,+0.0147,,,,"slice pins on the tree builder's macro tree from the views' clock-tree-path arcs; clock gates land there too, 140 ps early; skid output gate enable (out_ready) misses; 3,591 hold buffers"
top_cts_2,ffm_top,clock tree,,,-0.0049,,,,"failed: RSZ-0060 at 3,678 hold buffers (ceiling a fifth of the instances); skid output entry without gate"
top_cts_3,ffm_top,clock tree,-0.029,-0.064,+0.0093,,,,"hold ceiling 40 %; ingress west gate enable (in_valid) misses -29.3 ps; 3,721 hold buffers"
top_cts_4,ffm_top,clock tree,0.000,0.000,+0.0146,,,,"ingress data registers ungated: setup met, hold after 4,847 buffers; register tree spread 106 ps at SS"
top_route_1,ffm_top,final,+0.0267,0.000,-0.0055,0,0,90255,"make top-final 43.5 min; GRT no overflow, 957 more hold buffers; DRT 3,425 -> 0 in 5 passes; 24,285 instances without fill"
top_signoff_1,ffm_top,sign-off,,,-0.0008,,6998,,"full run of top_route_1 (26.5 min): LVS, routing, grid, placement, crossings, power pass; hold -0.8 ps (3 SI endpoints), port skew 47.3-51.0 ps (bar 47.15), clock slew 61.5 ps TT, 16 data slews over; gate-level runs stop on slice assertions before reset; M4.W.3 markers on slice bank pins; 32 slice scan inputs differ from the RTL; stale IR feed points"
top_route_2,ffm_top,final,+0.0184,0.000,-0.0160,0,0,90264,"early port registers delayed at the tree; partial sign-off: port skew 59.3 ps SS (139 late registers at the west end), clock slew 82 ps TT, 9 data slews over"
top_eco_test_1,ffm_top,ECO,,,,,,,"hold ECO on top_route_1: 94 hold buffers; detailed route stopped with DRT-1231 (pin beside a new buffer without access point); neighbours' nets are rerouted since"
slice_rebuild_2,ffm_slice,final,,,,,,,"make slice after the simulation-only RTL change: synthesis, placement and final database identical to slice_route_2 (same odb checksum); GDS differs only in its header date"
slice_signoff_3,ffm_slice,sign-off,+0.035,,+0.007,,0,3997,"SIGNOFF PASS ffm_slice at the frozen RTL (29 passed): port skew 35.1 ps, clock slew 27.7 ps, IR 0.46 %, power 80.2 mW"
top_eco_1,ffm_top,ECO,+0.0193,0.000,-0.0122,0,0,90289,"final_eco.tcl round 1 on top_route_2 (26 min): 11 late and 11 early port groups, 15 clock pins buffered, 6 slew and 207 hold buffers; port registers -17.1 to +51.1 ps of the mean (estimate); round 2 stopped on a clock pin without a net"
flat_final_1,ffm_top+ffm_slice,sign-off,+0.0403,0.000,-0.0258,,,,"flat timing script on both final netlists and the signoff SPEFs: hold misses at 6 top registers (TNS -53.3 ps), none in a slice; 1,274 unannotated drivers are CTS dummy loads, tie cells and unread inputs"
top_signoff_2,ffm_top,sign-off,+0.0102,,-0.0084,0,7284,2272,"SIGNOFF OPEN ffm_top (22 passed): hold 1 endpoint a corner, port skew 48.8 ps, clock slew 61.2 ps TT, 10 data slews, IR VDD 7.9 % VSS 11.0 %, tool items equiv/rtl macros and DRC M4.W.3 on bank pins; LVS, routing, grid, gatesim pass"
slice_route_2,ffm_slice,route,+0.0393,0.000,+0.0081,0,0,3822,"from the tree stage on with scan chains in clock-leaf order and segmented supply pins in the abstract: 2,868 hold buffers in the routed slice (5,261 before; scan inputs 2,900 to 219); ORFS final report"
slice_signoff_4,ffm_slice,sign-off,+0.0437,,+0.0052,0,0,3822,"SIGNOFF PASS ffm_slice (28 passed) on slice_route_2 at commit 897610a; power 80.1 mW, synth 22,948 cells, die 20,394 um2 (goal 20,400)"
top_trial_1,ffm_top,route,,,,0,9,,"trial in a scratch folder with the dense M7 grid, own clock trunk and the old slice views: 1,575 hold buffers after the tree and 561 at global route, no overflow; detailed route ended on 9 M7 spacing markers between north and south pins and the supply straps at the die edge (pins moved to M3 and M5)"
release_run_1,ffm_slice+ffm_top,sign-off,,,,,,,"make signoff from a clean clone of 5cd0352 (4 h 38 min at four threads): slice rebuilt identical to slice_route_2 (same odb), SIGNOFF PASS ffm_slice (29 passed); SIGNOFF FAIL ffm_top (ECO stage lost its routing patches to extraction); own checks failed on check-lane (parse of the last log line) and check-clock-tree"
top_cts_5,ffm_top,clock tree,,,,,,,"taps by sixth and landing-buffer column: ingress leaves near their registers; 1,774 hold buffers at the tree, 177 at GRT; routed +36.4 / -1.2 ps; gated leaves up to 125 um, clock pins 75-123 ps at SS in the ECO's list; stopped"
top_cts_6,ffm_top,clock tree,,,,,,,"as top_cts_5 with clusters of at most 24 sinks and 35 um: widest leaf 158 um; 2,574 + 272 hold buffers; stopped at routing"
top_cts_7,ffm_top,clock tree,,,,,,,"as top_cts_5 with leaves regrouped by place: no tree taken (dummy loads on the leaves); 1,774 + 158 hold buffers; stopped at routing"
top_cts_8,ffm_top,clock tree,,,,,,,"clock gates copied by register region (6 gates -> 17): widest leaf 67 um, slice branch 1.1 ps from the registers; 2,140 hold buffers at the tree (port 1,375, scan 140, macro 107, register 518), 284 at GRT; flow of 069e393"
top_route_3,ffm_top,route,+0.0511,0.000,+0.0018,0,0,,"routed top_cts_8 (ORFS final report); ECO stage: round 1 53 clock buffers, round 2 67 hold buffers, stopped on 2 nets without wires"
top_signoff_4,ffm_top,sign-off,+0.0590,,-0.0043,0,6638,2093,"signoff run on top_route_3 before its ECO stage (43 min, -j 4): 24 passed; clock slew 46.4 ps TT, port skew 34.6 ps, IR 0.79 %, power 369.0 mW; hold -4.3 ps FF at 3 skid registers, 3 clock-gate SE pins over the slew limit; M4.W.3 tool row"
flat_final_2,ffm_top+ffm_slice,sign-off,+0.0282,0.000,+0.0026,,,,"flat timing on both final netlists and the top_signoff_4 / slice_signoff_4 SPEFs: PASS"
clock_tree_1,ffm_top,sign-off,,,,,,,"make check-clock-tree on top_signoff_4 parasitics: FAIL, clk spread 66.8 ps at SS (393.3 to 460.1 ps), target 30 ps"
eco1_2,ffm_slice,ECO,,,,,,,"make eco1 on slice_signoff_4's database: 195 cells (17 registers) + 21 hold buffers; first sign-off failed routing and DRC (16,634 M2 minimum-area markers: extraction in the session dropped the routing patches) and the bench (sources copied before the bench patches)"
eco1_3,ffm_slice,ECO,+0.0438,,+0.0057,,0,,"make eco1 with the copy extraction and the revision B bench: 195 cells (17 registers) + 18 + 3 hold buffers in three routed rounds; abstract equal to the base's; scan chains 432-433 flops"
eco1_signoff_1,ffm_slice,sign-off,+0.0429,,+0.0056,0,0,3846,"SIGNOFF PASS ffm_slice_eco1 (29 passed, 13.8 min at -j 4): 216 cells added, 0 moved (bound 228); frozen ports, pins, outline, placement, clock tree unchanged; equiv proved at 3,460 registers; mutants 30/30, 20/20"
top_cts_9,ffm_top,route,,,,,,,"as top_cts_8 with each gate copy's SE on its registers' scan_en branch: 2,140 hold buffers at the tree, 1,765 at GRT (705 endpoints), then GRT-0232 congestion; change taken back"
top_eco_3,ffm_top,ECO,,,+0.0094,,,,"final stage again on top_cts_8 with the nets named: 53 clock and 67 hold buffers, hold +9.4 ps FF in its own extraction; stopped on net6428 and net6429, the scan_en branch split by repair_design buffers load_slew6438 and wire6439 and not routed again"
slice_signoff_5,ffm_slice,sign-off,+0.0437,,+0.0052,0,0,3822,"SIGNOFF PASS ffm_slice (28 passed) on the slice rebuilt from an empty cache: every figure equal to slice_signoff_4"
top_eco_4,ffm_top,ECO,+0.0380,,+0.0081,,,,"final stage of flow 56aea73 on the rebuilt top_route_3: 53 clock + 65 hold buffers; the two nets without wires (lost to trial swaps in a round that changed nothing) routed by the last pass; 2 test-enable pins 364 ps; database not used (script edited while running, fill placed twice)"
top_eco_5,ffm_top,ECO,+0.0318,,+0.0083,,,,"final stage of flow da64cbb: 72 + 65 cells added, 6 resized, test-enable sinks split behind slew_eco_0; 0 slew violations, hold +8.3 ps FF in its own extraction"
top_signoff_5,ffm_top,sign-off,+0.0317,,+0.0083,0,6638,2105,"SIGNOFF OPEN ffm_top (28 passed; only the M4.W.3 tool row open) on top_eco_5, flow da64cbb: port skew 20.6 ps, clock slew 46.4 ps TT, IR 0.80 %, 369.1 mW, mutants 90 % and 100 %"
eco1_4,ffm_slice,ECO,+0.0409,,+0.0021,,0,,"make eco1 with the wireless-net pass (flow 56aea73): 195 patch cells (17 registers) + 16 + 4 repair cells in two routed rounds; abstract equal to the base's"
eco1_signoff_2,ffm_slice,sign-off,+0.0409,,+0.0021,0,0,3846,"SIGNOFF PASS ffm_slice_eco1 (29 passed) on eco1_4: 215 cells added (bound 228), port skew 37.4 ps, clock slew 38.3 ps, IR 0.46 %, mutants 30/30 and 19/20"
eco2_trial_1,ffm_top,ECO,,,,,,,"make eco2 on the top_eco_4 database (trial): cone patch 56 cells (1 register), 44 gates removed, 11 clock-gate copies matched (after the cone-patch fix); stopped in its first detailed route on DRT-1231 (no access point at u_landing.u_west.write_data[179] SI)"
handoff_A_1,ffm_top+ffm_slice,hand-off,,,,,,,"make handoff REVISION=A on slice_signoff_5 and top_eco_5 databases: every read-back check passed"
eco2_5,ffm_top,ECO,,,,,,,"make eco2 on the final top (top_eco_5): same patch (56 cells, 1 register); stopped again on DRT-1231 at u_landing.u_west.write_data[179] SI in the 2nd iteration of its first route (407 markers after iteration 0, 156 of them present in the unmodified base)"
release_run_2,ffm_slice+ffm_top,sign-off,+0.0317,,+0.0083,,,,"make signoff from a clean clone of 3bd2f24 (4 h 26 min at four threads): slice and top databases byte-identical to the build tree's; SIGNOFF PASS ffm_slice (29 passed), SIGNOFF OPEN ffm_top (29 passed, only the M4.W.3 tool row open), SIGNOFF PASS ffm_slice_eco1 (30 passed); ECO 2 stopped on DRT-1231, so ffm_top_eco2 did not run; own checks pass but check-clock-tree (62.8 ps)"
eco2_trial_2,ffm_top,ECO,+0.0318,,+0.0083,,0,,"apply stage of 78b59ef on the final top with the eco1_4 views (scratch folder): tree NDR lifted on kept nets; base markers gone (271 after iteration 0, 0 after iteration 3); patch met hold and slew, no repair round; 73 tree-net rules restored"
eco1_5,ffm_slice,ECO,+0.0422,,+0.0033,,0,,"make eco1 with the tree-rule handling (78b59ef): 195 patch cells (17 registers) + 19 + 2 repair cells in two routed rounds (216 in all, bound 228); 133 tree-net rules restored; abstract equal to the base's"
eco1_signoff_3,ffm_slice,sign-off,+0.0423,,+0.0033,0,0,3846,"SIGNOFF PASS ffm_slice_eco1 (29 passed) on eco1_5: 216 cells added (bound 228), frozen ports/pins/outline/placement/clock tree unchanged, port skew 38.2 ps, clock slew 36.1 ps, IR 0.46 %, 80.2 mW, mutants 30/30 and 20/20"
eco2_6,ffm_top,ECO,+0.0318,,+0.0083,,0,,"make eco2 at 78b59ef on the final top (top_eco_5) and the eco1_5 slice: cone patch 56 cells (1 register on an existing clock leaf), 44 gates removed; first route clean after three iterations, hold and slew met on extracted parasitics so no repair round; 73 tree-net rules restored; final.odb and GDS written"
eco2_signoff_1,ffm_top,sign-off,+0.0316,,+0.0083,0,6638,2107,"full signoff run of ffm_top_eco2 on eco2_6 (--record): 29 passed, drc failed only on M4.W.3 (6,638 markers on the slices' bank pins, the tool row of the base top, then not yet listed for this configuration, so the verdict read FAIL); 56 cells added or moved (bound 82), frozen ports/pins/outline/placement/clock tree unchanged, equivalence at 2,509 registers and 3,168 macro inputs, port skew 20.6 ps FF, clock slew 46.4 ps TT, IR 0.69 % VDD / 0.80 % VSS, 369.4 mW, mutants 27/30 and 19/20"
handoff_B_1,ffm_top+ffm_slice,hand-off,,,,,,,"make handoff REVISION=B on eco1_5 and eco2_6 databases: every read-back check passed; slice clk insertion 0.252/0.194/0.161 ns, top clk 0.379/0.302/0.256 ns SS/TT/FF"
checks_b_2,ffm_top+ffm_slice,own checks,,,,,,,"make signoff-checks-b on eco1_5 and eco2_6: scan shift PASS (slice 8 chains of 432-433 flops, top 9 chains of 160 to 2,026 flops), bank-pin markers PASS (all 8,678 M4.W.3 markers of eco2_signoff_1 on bank pins)"
checks_b_3,ffm_top+ffm_slice,own checks,-0.0007,-0.0007,+0.0018,,,,"make signoff-checks-b with flat timing, clock tree and SLVT added: flat timing FAIL -0.7 ps at out_ready -> u_skid.out_result[19] (reference register at the mean of all 16,200 flat registers, 478.4 ps); clock tree 62.8 ps (listed); scan, SLVT 21.8 %/3.7 %, bank-pin markers PASS"
checks_b_4,ffm_top+ffm_slice,own checks,+0.0316,0,+0.0018,,,,"flat timing with the port references of the top's own session (scripts/flat_timing_ports.tcl): PASS setup +31.6 ps SS, hold +1.8 ps FF; revision A on the same script +31.7/+8.1 ps; clock tree 62.8 ps (listed), everything else PASS"
release_run_3,ffm_slice+ffm_top,sign-off,+0.0317,,+0.0083,,,,"make signoff of both revisions from a clean clone of d0f9efd (5 h 19 min at four threads): all four databases byte-identical to the build tree's; SIGNOFF PASS ffm_slice (29), SIGNOFF OPEN ffm_top (29, only the M4.W.3 tool row), SIGNOFF PASS ffm_slice_eco1 (30), SIGNOFF OPEN ffm_top_eco2 (30, only the M4.W.3 tool row); own checks of both revisions pass but check-clock-tree (62.8 ps, listed); flat timing +31.7/+8.1 ps (A), +31.6/+1.8 ps (B)"
grid_frozen_1,ffm_slice+ffm_top,own checks,,,,,,,"make check-grid-frozen-slice check-grid-frozen-top on the build tree's final databases, byte-identical to release_run_3's: PASS at both levels, every supply wire, via and pin shape of eco1_5 and eco2_6 as in its base (slice VDD 41,572 and VSS 41,143 shapes, top 65,510 and 65,012); tests/faults/run_faults.sh: the check fails on a slice with one M5 VDD strap added, and every other own check on its bad input"
drc_retry_1,ffm_top,sign-off,,,,,6638,,"signoff run --only drc on the final top (signoff 1.6d, default draw): the tool row reads as before, 6,638 M4.W.3 markers on the slices' bank pins"
review_drc_1,ffm_slice+ffm_top,sign-off,,,,,,,"other DRC window draws (--seed) on the revision A databases: slice seeds 2 to 5 PASS (about 98 distinct of 231 windows with the default draw); top seed 2 only M4.W.3 (4,846 markers, all 6,062 window markers on bank pins); runs/review_draws.rst"
review_mutants_1,ffm_slice+ffm_top,sign-off,,,,,,,"mutant draw seed 2: top 26/30 and 19/20, slice 30/30 and 19/20; top mutant 13 (request-slot count) a gap in the bench, the other survivors equivalent; runs/review_draws.rst"
review_mutants_2,ffm_top,sign-off,,,,,,,"mutant draw seed 2 on the bench with the request-slot check (8c6bfe1): 27/30 and 19/20, mutant 13 caught"
top_signoff_6,ffm_top,sign-off,+0.0317,,+0.0083,0,6638,2105,"full signoff run with --record on the new bench (8c6bfe1): SIGNOFF OPEN ffm_top, 28 passed, only the M4.W.3 tool row open; figures as release_run_3; mutants 27/30 and 20/20"
eco2_signoff_2,ffm_top,sign-off,+0.0316,,+0.0083,0,6638,2107,"full signoff run of ffm_top_eco2 with --record on the new bench (8c6bfe1): SIGNOFF OPEN, 29 passed, only the M4.W.3 tool row open; figures as release_run_3; mutants 27/30 and 19/20"
slice_signoff_6,ffm_slice,sign-off,+0.0437,,+0.0052,0,0,3822,"full signoff run with --record on the slice bench whose random test pops as a candidate group starts (cbabf6c): SIGNOFF PASS ffm_slice, 28 passed; figures as release_run_3; mutants 30/30 and 18/20"
eco1_signoff_4,ffm_slice,sign-off,+0.0423,,+0.0033,0,0,3846,"full signoff run of ffm_slice_eco1 with --record on the same bench (cbabf6c): SIGNOFF PASS, 29 passed; figures as release_run_3; mutants 30/30 and 18/20 (control 95 and 98, set aside in eco1_signoff_3, now survive: a lane's product valid flag without reset, as in the base)"
review_mutants_3,ffm_slice+ffm_top,sign-off,,,,,,,"mutant draws on the new benches (6d72c05): top seed 3 27/30 18/20, slice seed 3 30/30 19/20, ffm_top_eco2 seed 2 27/30 19/20, ffm_slice_eco1 seed 2 30/30 19/20; every survivor equivalent (runs/review_draws.rst)"
review_drc_2,ffm_top,sign-off,,,,,,,"top DRC window draws seeds 3 to 5 on the revision A database: M4.W.3 only in each (5,829, 5,067, 4,509 markers; stand-in check finds all window markers on bank pins); five draws cover about 560 of 1,161 windows"
top_early_1,ffm_top,early sign-off,,,,,,,"signoff run --early on the synthesized top with the scan_en budget of b6279cf: FAIL sdc (no [[timing.port]] gives scan_en's shift budget) and constrained (false paths across clk and hclk leave 8 clock-gate SE pins without a bound); runs/reset_scan_rebuild.rst"
top_early_2,ffm_top,early sign-off,,,,,,,"the same after 5f8793f (cross pairings bounded to 10 ns, shift budget in the configurations): lock, constrained, exceptions, sdc pass"
ci_revb_1,ffm_slice+ffm_top,CI,,,,,,,".ci/run on a clean clone of 67f170b with an empty HOME, pinned to 7 cores beside the layout runs: 8 passed, 0 failed in 823 s (revision B sources and both ECO configurations' function checks included)"
slice_signoff_7,ffm_slice,sign-off,+0.0437,,+0.0052,0,0,3822,"slice rebuilt from an empty cache at four threads (1 h 41 min), signed at 1a94e3f: SIGNOFF PASS, 29 passed, record check equal to runs/signoff.csv"
eco1_6,ffm_slice,ECO,+0.0423,,+0.0033,,0,3846,"ECO 1 on the rebuilt slice: 195 patch cells and 21 hold buffers, as eco1_5"
eco1_signoff_5,ffm_slice,sign-off,+0.0423,,+0.0033,0,0,3846,"ffm_slice_eco1 at 67f170b: SIGNOFF PASS, 30 passed, record check equal to runs/signoff.csv; mutants 30/30 and 18/20"
top_eco_6,ffm_top,ECO stage,,,,,,,"top rebuilt with the reset-entry RTL (326b1e3) and scan_en constraints (5f8793f): stopped in the routed-database ECO stage on DRT-1231 (u_ingress.data_west[134] SI has no access point) after the router reworked about 300 markers; cause the root nets' non-default rule, fixed in f221c19"
top_eco_7,ffm_top,ECO stage,+0.0341,,+0.0009,0,0,,"the same with f221c19: one round, 14 clock buffers, 19 slew buffers, 1 upsized, 592 nets routed again, markers 1,550 -> 109 -> 68 -> 1 -> 0; stage extraction setup +34.1 ps SS, hold +0.9 ps FF; hold buffers 1,949 at the tree and 294 at global route; the tree stage's hold pass with scan_en free found no violation at 15 ps margin"
top_signoff_7,ffm_top,sign-off,+0.0316,,+0.0009,0,6638,2052,"full signoff run with --record at f221c19: SIGNOFF OPEN, 28 passed, only the M4.W.3 tool row open (6,638 markers); port skew 40.1 ps (func SS), clock slew 32.8 ps TT, IR 0.78 %, 367.8 mW, timed endpoints 16,534 -> 19,050, excepted 496 -> 5,544; mutants 27/30 and 19/20"
checks_7,ffm_slice+ffm_top,own checks,+0.0316,,+0.0009,,,,"make signoff-checks on the rebuilt databases: flat timing func +31.6/+0.9 ps, shift scan_en setup +3.03 ns and hold +12.2 ps (+45.4 ps into the slices), scan shift 8 and 9 chains, SLVT 21.8 %/3.2 %, utilization 46.15 %, channels 9.96 um, all 8,678 M4.W.3 markers on bank pins, xprop, lane and model pass; check-clock-tree FAIL 71.0 ps (listed)"
eco2_7,ffm_top,ECO,+0.0329,,+0.0023,,0,,"ECO 2 on the rebuilt top with the eco1_6 slice: 59 patch cells (1 register), 51 gates removed, one round of 3 hold buffers; stage extraction setup +32.9 ps SS, hold +2.3 ps FF"
handoff_A_2,ffm_slice+ffm_top,hand-off,,,,,,,"make handoff REVISION=A on the rebuilt databases: every read-back check passed; the top's shift SDC carries scan_en's budget against clk and hclk; mean clock arrival at the top's registers clk 0.379/0.302/0.257 ns, hclk 0.175/0.136/0.113 ns at SS/TT/FF"
handoff_B_2,ffm_slice+ffm_top,hand-off,,,,,,,"make handoff REVISION=B on eco1_6 and eco2_7: every read-back check passed; mean clock arrival at the top's registers clk 0.379/0.302/0.257 ns, hclk 0.176/0.137/0.114 ns at SS/TT/FF"
checks_b_5,ffm_slice+ffm_top,own checks,+0.0301,,+0.0023,,,,"make signoff-checks-b on eco1_6 and eco2_7 with the extractions of eco1_signoff_5 and eco2_signoff_3: flat timing func +30.1/+2.3 ps, shift scan_en setup +3.02 ns and hold +12.2 ps (+43.7 ps into the slices), scan shift 8 chains of 432-433 and 9 of 160 to 2,026, SLVT 21.8 %/3.2 %, grid frozen at both levels (slice VDD 41,572 and VSS 41,143 shapes, top 65,510 and 65,012); check-clock-tree FAIL 71.0 ps over 2,349 registers (listed); check-bank-pin-markers could not run before eco2_signoff_3's DRC had written its markers"
ci_revb_2,ffm_slice+ffm_top,CI,,,,,,,".ci/run on a clean clone of 8f653ba with an empty HOME, pinned to 9 cores beside a signoff run: 8 passed, 0 failed in 900 s"
eco2_signoff_3,ffm_top,sign-off,+0.0301,,+0.0023,0,6638,2053,"full signoff run of ffm_top_eco2 with --record at 922b952: SIGNOFF OPEN, 29 passed, only the M4.W.3 tool row open; frozen 0 changes, equiv and rtl proved in full, 62 ECO cells of 82, port skew 40.3 ps, clock slew 33.1 ps, IR 0.78 %, 368.1 mW; mutants 27/30 and 20/20 (control 100 proved equivalent)"
checks_b_6,ffm_top,own checks,,,,,,,"make check-bank-pin-markers on eco2_signoff_3's DRC markers: all 8,678 M4.W.3 markers on the slices' bank pins"
faults_2,ffm_slice+ffm_top,own checks,,,,,,,"make check-faults on the rebuilt placed databases (tests/faults/run_faults.sh): every own check fails on its bad input, among them flat timing in shift on a shift SDC with scan_en held high (cannot run: no path from scan_en into a slice)"
top_eco_8,ffm_top,ECO stage,+0.0075,,+0.0062,0,0,,"final stage with every clk register balanced (first version, not committed): 5 groups bypass delay buffers, 3 get new ones, leaf retaps through a buffer each; own-register spread of the latest SS arrival 77.8 -> 53.7 ps; the control receiver's two registers 39 ps late behind a buffer on their ICGx1 output; setup +7.5 ps SS, hold +6.2 ps FF on the stage extraction"
top_eco_9,ffm_top,ECO stage,+0.0079,,+0.0093,0,0,,"final stage of 1f91768: 5 groups bypass delay buffers, 3 get new ones, 8 resized by measured arrival, 2 registers retapped on the bare gate output, 3 unloaded tree buffers removed; round 1 markers 1,367 -> 71 -> 54 -> 0, round 2 42 hold buffers, markers 865 -> 0; spread of the latest SS arrival 44.0 ps; setup +7.9 ps SS, hold +9.3 ps FF on the stage extraction"
top_signoff_8,ffm_top,sign-off,+0.0063,,+0.0087,0,6638,2052,"full signoff run with --record on top_eco_9 (1f91768): SIGNOFF OPEN, 28 passed, only the M4.W.3 tool row open (6,638 markers, tried again); setup +6.3 ps SS (out_ready to u_skid.out_result[54]), hold +9.3 ps func FF and +8.7 ps shift FF; port skew 19.4 ps (func SS), clock slew 30.4 ps TT, IR 0.79 %, 367.8 mW; mutants 27/30 and 20/20"
checks_8,ffm_slice+ffm_top,own checks,+0.0063,,+0.0081,,,,"make checks on top_eco_9 with top_signoff_8's extraction: flat timing func +6.3/+8.1 ps, shift scan_en setup +3.03 ns and hold +8.4 ps (+44.0 ps into the slices), scan shift 8 and 9 chains (160 to 2,018), SLVT 21.8 %/3.2 % (13,733 top cells), utilization 46.15 %, channels 9.96 um, xprop, lane and model pass; check-clock-tree FAIL 38.6 ps over 2,348 registers (395.6 to 434.2 ps, listed)"
eco2_8,ffm_top,ECO,+0.0078,,+0.0062,,0,,"ECO 2 on top_eco_9 with the eco1_6 slice: 59 patch cells (1 register), 51 gates removed (the frozen except list unchanged), one round of 1 hold buffer; stage extraction setup +7.8 ps SS, hold +6.2 ps FF"
handoff_A_3,ffm_slice+ffm_top,hand-off,,,,,,,"make handoff REVISION=A on top_eco_9: every read-back check passed; mean clock arrival at the top's registers clk 0.377/0.301/0.257 ns, hclk 0.175/0.136/0.113 ns at SS/TT/FF"
checks_9,ffm_top,own checks,,,,,,,"make check-bank-pin-markers on top_signoff_8's DRC markers: all 8,678 M4.W.3 markers on the slices' bank pins"
handoff_B_3,ffm_slice+ffm_top,hand-off,,,,,,,"make handoff REVISION=B on eco1_6 and eco2_8: every read-back check passed; mean clock arrival at the top's registers clk 0.377/0.301/0.257 ns, hclk 0.177/0.138/0.115 ns at SS/TT/FF"
ci_9,ffm_slice+ffm_top,CI,,,,,,,".ci/run on a clean clone of 1a739d8 with an empty HOME, pinned to 7 cores beside a signoff run: 8 passed, 0 failed in about 16 minutes"
eco2_signoff_4,ffm_top,sign-off,+0.0062,,+0.0062,0,6638,2054,"full signoff run of ffm_top_eco2 with --record on eco2_8 (1f91768): SIGNOFF OPEN, 29 passed, only the M4.W.3 tool row open; frozen 0 changes, equiv and rtl proved in full, 60 ECO cells of 82, port skew 19.3 ps, clock slew 30.4 ps, IR 0.79 %, 368.1 mW; mutants 27/30 and 20/20 (control 100 proved equivalent)"
checks_b_7,ffm_slice+ffm_top,own checks,+0.0062,,+0.0026,,,,"make signoff-checks-b on eco1_6 and eco2_8 with the extractions of eco1_signoff_5 and eco2_signoff_4: flat timing func +6.2/+2.6 ps, shift scan_en setup +3.02 ns and hold +8.4 ps (+42.2 ps into the slices), scan shift 8 chains of 432-433 and 9 of 160 to 2,026, SLVT 21.8 %/3.2 %, all 8,678 M4.W.3 markers on bank pins, grid frozen at both levels; check-clock-tree FAIL 38.5 ps over 2,349 registers (listed)"
ci_10,ffm_slice+ffm_top,CI,,,,,,,".ci/run on a clean clone of 90fdc4a with an empty HOME, pinned to 9 cores: 8 passed, 0 failed in about 15 minutes"
