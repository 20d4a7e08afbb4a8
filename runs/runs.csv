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
