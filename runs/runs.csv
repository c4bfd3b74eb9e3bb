run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane_partition_placement,lane_partition,detailed placement,14.9,0.0,-0.2,0.0999,not run,2515
sketch_partition_placement_1,sketch_partition,detailed placement,-137.0,-3713.4,-9.7,0.0986,not run,19031
sketch_partition_placement_2,sketch_partition,detailed placement,-120.9,-3275.3,-9.3,0.0997,not run,19136
lane_partition_placement_2,lane_partition,detailed placement,15.4,0.0,-0.3,0.0996,not run,2460
sketch_partition_placement_3,sketch_partition,detailed placement,19.5,0.0,-10.1,0.0984,not run,16877
skew_partitioner_placement_1,skew_partitioner,detailed placement,23.7,0.0,0.7,0.0995,not run,55742
lane_partition_clock_tree_1,lane_partition,clock tree (stopped by RSZ-0060),-160.4,-889.1,-15.1,not run,not run,not written
lane_partition_clock_tree_2,lane_partition,global route,-163.8,-932.9,9.9,0,not run,2922
sketch_partition_clock_tree_1,sketch_partition,clock tree (stopped in hold repair),0.2,0.0,-44.7,not run,not run,not written
lane_partition_clock_tree_3a,lane_partition,clock tree (gates without nesting),-68.1,-646.3,10.0,not run,not run,not written
lane_partition_clock_tree_3b,lane_partition,clock tree (data enables),-83.5,-35875.4,10.0,not run,not run,not written
lane_partition_clock_tree_3c,lane_partition,clock tree (clones of 16),-46.2,-1387.1,10.0,not run,not run,not written
lane_partition_clock_tree_3d,lane_partition,clock tree (leaf gates at the mean),-13.7,-187.8,10.0,not run,not run,not written
lane_partition_clock_tree_3e,lane_partition,clock tree (stage gates +15 ps),-7.5,-13.4,10.0,not run,not run,not written
sketch_partition_clock_tree_2,sketch_partition,clock tree,0.2,0.0,6.2,not run,not run,not written
skew_partitioner_clock_tree_1,skew_partitioner,global route (overflow; stopped for memory),-5.4,-9.5,10.0,not converged,not run,not written
sketch_partition_clock_tree_3,sketch_partition,clock tree (macro pins moved up; taken back),0.1,0.0,-34.6,not run,not run,not written
skew_partitioner_placement_2,skew_partitioner,detailed placement (channel blockages; taken back),-112.9,-5781.8,not run,16007 (global route alone),not run,not written
lane_partition_global_route_3,lane_partition,global route,-12.2,not read,not read,0,not run,not written
sketch_partition_global_route_2,sketch_partition,global route,-27.4,not read,not read,0,not run,not written
lane_partition_detailed_route_1,lane_partition,detailed route (15 violations after 5 iterations; stopped for memory),not read,not read,not read,0,15,not written
sketch_partition_detailed_route_1,sketch_partition,detailed route (8707 violations after 2 iterations; stopped),not read,not read,not read,0,8707,not written
lane_partition_detailed_route_2,lane_partition,detailed route (15 violations after 5 iterations; 3 during the 7th; stopped at the end of the session),not read,not read,not read,0,15,not written
lane_partition_global_route_4,lane_partition,global route (layer capacities .60 .45 .30 .20 .20),-11.2,not read,not read,0,not run,not written
sketch_partition_global_route_4,sketch_partition,global route (layer capacities .50 .40 .25 .20 .15),-219.9 (flow constraints; -83.7 functional),not read,not read,0,not run,not written
lane_partition_detailed_route_3,lane_partition,detailed route (0 violations after 7 iterations),not read,not read,not read,0,0,not written
sketch_partition_detailed_route_2,sketch_partition,detailed route (0 violations),not read,not read,not read,0,0,not written
lane_partition_signoff_1,lane_partition,signoff whole (FAIL: gatesim structure slack clocks),-1.78,-1.78,8.1,0,pass,2840
skew_partitioner_global_route_2,skew_partitioner,global route (M7 open over partitions; 10 overflow; GRT-0116),-36.2 (flow constraints at the tree),-2278.5,-126.7,10,not run,not written
sketch_partition_signoff_1,sketch_partition,signoff whole on a scratch GDS without the ECO (FAIL: mutants gatesim ir slack clocks electrical record),-49.75,not read,-13.3,0,pass,12939
lane_partition_route_2,lane_partition,detailed route and ECO (ICGx3 accept gates; 0 violations),3.1,0.0,7.7,0,pass,2859
lane_partition_final,lane_partition,signoff whole (SIGNOFF PASS),6.6,0.0,7.7,0,pass,2859
sketch_partition_final,sketch_partition,signoff whole after the ECO (FAIL: mutants gatesim ir slack clocks electrical record),-5.4 (output),not read,-11.6,0,pass,12939
skew_partitioner_cts_trial_4,skew_partitioner,clock tree in a scratch work folder (strip roots; refresh flags 100 ps late),-21.0,not read,-67.0,not run,not run,not read
sketch_partition_global_route_5,sketch_partition,global route (leaf split; macro hold margin; slew and setup margins; second repair round),20.09 (flow constraints),not read,9.71 (flow constraints),0,not run,not read
lane_partition_final_2,lane_partition,signoff whole from make on a new machine with an empty build folder (SIGNOFF PASS; figures equal to lane_partition_final),6.6,0.0,7.7,0,pass,2859
skew_partitioner_clock_tree_3a,skew_partitioner,clock tree from make (stock leaves; refresh flags 100 ps late),-48.96 (flow constraints),-905.2,10.0,not run,not run,not read
skew_partitioner_clock_tree_3b,skew_partitioner,clock tree from make (long leaves split; search key 100 ps late),-16.18 (flow constraints),-30.6,-68.96 (scan inputs),not run,not run,not read
skew_partitioner_clock_tree_3c,skew_partitioner,clock tree from make (and search estimate 100 ps late; scan-input hold step),0.17 (flow constraints),0.0,10.0,not run,not run,not read
skew_partitioner_global_route_3,skew_partitioner,global route from make (clock tree 3c),-2.86 (flow constraints),-2.9,10.0,0,not run,not read
sketch_partition_detailed_route_3,sketch_partition,detailed route and ECO from make (0 violations; 2 h 43 min at 8 threads),7.6 (OpenRCX; functional),not read,-1.9 (scan enable free),0,0,not read
skew_partitioner_detailed_route_2,skew_partitioner,detailed route beside the sketch route (stopped by the kernel for memory twice at 15.3 GB),not run,not run,not run,0,not run,not read
sketch_partition_final_2,sketch_partition,signoff whole from make after the leaf split and repair margins (OPEN: ir slack clocks electrical),11.3,not read,-1.3,0,pass,13065
skew_partitioner_detailed_route_3,skew_partitioner,detailed route from make at 7 threads (18 violations after seven passes; still running at the end of the session),not run,not run,not run,0,18,not read
sketch_partition_cts_trial_drivers,sketch_partition,clock tree trial (macro clock drivers; scan step at 20 ps; stopped at global route),20.0 (flow constraints; after repair),not read,7.4 (flow; before the scan step),not run,not run,not read
sketch_partition_cts_trial_leaf,sketch_partition,clock tree trial (macro pins on the leaf; scan step at 10 ps; stopped),not read,not read,-12.3 (flow; before the scan step),not run,not run,not read
sketch_partition_global_route_6,sketch_partition,global route from make (macro clock drivers; scan-input step; M5 straps over the macros),20.06 (flow constraints),not read,8.29 (flow constraints),0,not run,not read
skew_partitioner_global_route_3,skew_partitioner,global route from make (7 leaf splits; 2264 hold buffers after the tree),0.21 (flow constraints),not read,10.0 (flow constraints),0,not run,not read
lane_partition_detailed_route_4,lane_partition,detailed route and ECO from make (0 violations; 1 h 29 min at 4 threads),3.1 (OpenRCX; functional),not read,7.7 (scan enable free),0,0,not read
sketch_partition_detailed_route_4,sketch_partition,detailed route and ECO from make beside the top's route (0 violations; 3 h 07 min at 8 threads; 32.2 GB),10.1 (OpenRCX; functional),not read,-4.9 (scan enable free),0,0,not read
skew_partitioner_detailed_route_3,skew_partitioner,detailed route and ECO from make beside the sketch's route (0 violations; 2 h 40 min at 7 threads; 19.1 GB),-68.3 (OpenRCX; functional),not read,-16.1 (scan enable free),0,0,not read
skew_partitioner_detailed_route_4,skew_partitioner,detailed route and ECO from make on the routed partition views (1 violation left; 2 h 06 min at 8 threads; 21.1 GB),-65.5 (OpenRCX; functional),not read,-28.8 (scan enable free),0,1,not read
skew_partitioner_global_route_5,skew_partitioner,global route of the fifth tree of runs/top_rebuild_5.rst from make (stopped in extra iterations; probe route with the rules cleared),not read,not read,not read,513 gcells (probe),not run,not read
skew_partitioner_global_route_6,skew_partitioner,global route of the sixth build of runs/top_rebuild_5.rst without slew margins from make (stopped in extra iterations; probe route with the rules cleared),not read,not read,not read,504 gcells (probe),not run,not read
skew_partitioner_global_route_7,skew_partitioner,global route of the seventh build of runs/top_rebuild_5.rst with M2 derated by 18% from make (stopped in its second round of extra iterations),not read,not read,not read,27 gcells (router report after 20 iterations of the second round),not run,not read
skew_partitioner_global_route_8,skew_partitioner,global route of the seventh tree with the gated branches' clock nets at default spacing from make (commit 3719bd6; probe at SS func and FF func on the database),-4.0 (probe SS),-7.5 (probe SS),-17.2 (probe FF),0,not run,56613
skew_partitioner_detailed_route_5,skew_partitioner,detailed route of global_route_8 from make (42 min at 8 threads; 0 violations); the timing ECO stopped on the global-route hook and the build was set aside for the staging move,not read,not read,not read,0,0,not read
skew_partitioner_global_route_9,skew_partitioner,global route with the edge staging registers moved south and the hold straggler hook (trial worktree from the same synthesis; then from make at commit cc24435 with the same result; probe at SS func before the hook),-0.19 (probe SS),-0.19 (probe SS),-23.3 (probe SS; +10.0 after the hook with both corners),0,not run,not read
skew_partitioner_detailed_route_6,skew_partitioner,detailed route and ECO from make at commit cc24435 (43 min 26 s at 8 threads; 17.4 GB; 1 violation left against lane 3's obstruction on M6; no ECO swap kept),-43.6 (OpenRCX; functional),not read,-32.1 (OpenRCX; scan enable free),0,1,not read
skew_partitioner_eco_1,skew_partitioner,timing ECO (the top's own script: 501 threshold voltage swaps) and routing ECO (one BUFx2 to BUFx4f; net12971 again) on detailed_route_6 from make at commit 1118864 (ECO 15 min; routing ECO 32 min at 8 threads; sign-off of timing; runs/top_eco_1.rst),+12.0 (sign-off SS),0.0 (sign-off),+2.6 (sign-off),0,1,56531
skew_partitioner_eco_2,skew_partitioner,eco_1 again from make at commit 7e85905 with the routing ECO keeping M6 clear along lane 3's east edge (routing ECO 33 min at 8 threads; whole top sign-off),+12.0 (sign-off SS),0.0 (sign-off),+2.6 (sign-off),0,0,56531
sketch_partition_eco_1,sketch_partition,routing ECO with 12 clock leaf buffers and 15 clock buffer swaps routed by the block's own detailed router from make at commits eb644d2 and 5ff8b78 (64 iterations each; 1 h 11 min at 12 threads; 37.4 GB; runs/sketch_clock_eco_1.rst); not used,not read,not read,not read,0,2766 then 344 (router),not read
sketch_partition_eco_trial_scratch,sketch_partition,the same edits routed in a scratch session with every other net held (trial outside the flow on the make-built eco.odb; 7 min at 8 threads; 14 GB; signoff --only clocks slack),+10.4 (sign-off SS),not read,-21.8 (sign-off FF; 7 scan inputs behind the new buffers),0,0 (router),not read
sketch_partition_eco_2,sketch_partition,clock ECO routed in a scratch session with scan input delay chains from make at commit 1577c24 (12 leaf buffers; 15 swaps; 196 delay cells; 644 nets routed to 0 markers; ECO stage 52 min beside a CI run; signoff --only clocks slack: clock slew 56.4 ps; port skew 52.8 ps),+3.8 (sign-off SS),not read,-12.6 (sign-off FF; 8 endpoints),0,0 (router),not read
sketch_partition_hold_eco_1,sketch_partition,hold ECO stage after the clock ECO from make at commit 7b252db (17 threshold voltage swaps in 17 trials; 26 min 30 s at 8 threads; whole signoff: routing 418 and DRC markers of the clock ECO; IR VSS 1.0021%),+3.8 (sign-off SS),not read,+3.1 (sign-off FF),0,418 (sign-off routing),13442
sketch_partition_eco_trial_neighbours,sketch_partition,clock ECO scratch route with the routed nets' 42325 neighbours as regular wiring (make in a second work tree at commit 539cb95; stopped at the eighth iteration; 30.7 GB),not read,not read,not read,0,1286 (router),not read
skew_partitioner_rebuild_7,skew_partitioner,make from the clock tree at commit 7b252db on the hold ECO sketch's views (route 57 min; ECO 44 min; 473 swaps; whole signoff),+2.9 (sign-off SS),not read,+2.9 (sign-off FF),0,2 (sign-off routing; net12971),4256
sketch_partition_eco_trial_neighbours_truncated,sketch_partition,the neighbours trial with held special wire boxes of shape type COREWIRE (truncated ends) instead of NONE (scratch session alone on the DEF of the second work tree; 6 iterations; 29 min at 8 threads; 30 GB; not taken back),not read,not read,not read,0,90 (router),not read
skew_partitioner_placement_27d5b08,skew_partitioner,detailed placement (repaired table; ideal clocks),-34.0,-38.0,not run,not run,not run,not read
skew_partitioner_placement_fe0b34c,skew_partitioner,detailed placement (synchronizer left at the west edge by the placer),-258.75,-13771.19,not run,not run,not run,not read
skew_partitioner_placement_fe0b34c_hook_east,skew_partitioner,detailed placement (synchronizer hook on a short east row),-343.36,-17919.48,not run,not run,not run,not read
skew_partitioner_placement_fe0b34c_hook_middle,skew_partitioner,detailed placement (synchronizer in the north channel; reset through the command decode),-340.25,-6266.15,not run,not run,not run,not read
skew_partitioner_placement_7d43ffa,skew_partitioner,detailed placement (clear_start without the reset term),42.2,0.0,not run,not run,not run,not read
skew_partitioner_placement_a0b574f,skew_partitioner,detailed placement (sketch abstract with the accept buffers),37.7,0.0,not run,not run,not run,not read
skew_partitioner_placement_4a18f0d,skew_partitioner,detailed placement (sketch abstract with the accept buffers kept through placement),65.0,0.0,not run,not run,not run,not read
top_tree_trial_1,skew_partitioner,clock tree (trial on the sketch's global-route views; flow before commit 2947176),-249.0,not read,10.0,not run,not run,not read
top_tree_trial_3,skew_partitioner,clock tree (trial; constraints fixed; gates upsized),-14.1,not read,10.0,not run,not run,not read
top_tree_trial_4,skew_partitioner,clock tree (trial; north registers moved),-18.7,not read,10.0,not run,not run,not read
top_tree_trial_6,skew_partitioner,clock tree (trial; flow of commit 2947176),0.2,0.0,10.0,not run,not run,not read
top_grt_trial_6,skew_partitioner,global route (trial; flow of commit 2947176),1.7,0.0,10.0,0,not run,not read
sketch_partition_route_4a18f0d,sketch_partition,detailed route (make build of commit 4a18f0d; 2 h 38 min on 8 threads; 33.8 GB),-39.6,not read,-2.3,0,0 (router),not read
sketch_partition_eco_4a18f0d,sketch_partition,timing ECO then clock ECO (87 swaps to +11.3 ps; clock ECO scratch route stopped in iteration 37 at 601 router violations),11.3,not read,-2.3,not run,601 (router),not read
sketch_partition_fairness_route_trial,sketch_partition,fairness ECO routed stage by hand on a copy of route.odb of commit 4a18f0d (scratch route stopped in iteration 26 at 150 router violations),not read,not read,not read,not run,150 (router),not read
sketch_partition_cts_3ea229d,sketch_partition,clock tree (make from an empty build folder at commit 3ea229d; 129 leaves split; 12071 hold buffers at the tree's repair; runs/sketch_global_route_3.rst),not read,not read,not read,not run,not run,not read
sketch_partition_grt_3ea229d,sketch_partition,global route (make at commit 3ea229d: two repair rounds then every net routed again; detailed route stopped),-34.14,not read,-83.51,0,not run,not read
sketch_grt_trial_t1,sketch_partition,global route trial (round 1; full route; round 2),-66.62 (after round 2; -8.15 after round 1; -163.28 after the full route),not read,2.69 (after round 2; -17.06 after round 1),0 (after round 2; report file not read right),not run,not read
sketch_grt_trial_t2,sketch_partition,global route trial (stock repair; M3 adjustment 0.35),not read,not read,not read,GRT-0116 (2 cells),not run,not read
sketch_grt_trial_t4,sketch_partition,global route trial (targeted route again of the overflowing cell's nets),not read,not read,not read,1 cell (stage stopped),not run,not read
sketch_grt_trial_t5,sketch_partition,global route trial (as t6 with M5 adjustment 0.10),not read,not read,not read,1 cell (stage stopped),not run,not read
sketch_grt_trial_t6,sketch_partition,global route trial (route again and spread cells; commit 064331a),not read,not read,not read,1 cell (stage stopped),not run,not read
lane_partition_route_3ea229d,lane_partition,detailed route and ECO (make from an empty build folder at commit 3ea229d; route 2 h 05 min on 4 threads; 14 swaps),3.1 (ECO's own read),not read,7.7 (ECO's own read),0,0 (router),not read
sketch_partition_grt_gated_rules,sketch_partition,global route (make from an empty build folder; gated branches at default spacing; two repair rounds; 31 min),20.35,not read,5.21,0,not run,not read
sketch_partition_route_27853d2,sketch_partition,detailed route (make at commit 27853d2; 1 h 08 min on 8 threads; 31.5 GB peak),not read,not read,not read,0,0 (router),not read
skew_partitioner_place_27853d2,skew_partitioner,detailed placement (make from an empty build folder; ideal clocks),10.97,not read,not read,not run,not run,not read
lane_partition_route_27853d2,lane_partition,detailed route and ECO (make from an empty build folder; lane inputs as at commit 3ea229d; route 1 h 57 min on 4 threads; 14 swaps),not read,not read,not read,0,0 (router),not read
top_tree_trial_27853d2,skew_partitioner,clock tree (trial on the lane's final views and the sketch's global-route views of commit 27853d2; 4 threads; 11.5 min; 4168 hold buffers),0.16,not read,10.0,not run,not run,not read
top_grt_trial_27853d2,skew_partitioner,global route (trial on the same views; 204 gated branch nets at default spacing; 18.5 min),-0.92,not read,10.01,0,not run,not read
sketch_partition_final_c2c5d95,sketch_partition,timing ECO (30 swaps) then clock ECO (no edit) and hold ECO (10 swaps); sign-off run of 2026-12-28,19.3,not read,2.9,0,0 (sign-off drc),12875
skew_partitioner_cts_c2c5d95,skew_partitioner,clock tree on the partitions' final views (make; 9 min 51 s),0.16,not read,10.0,not run,not run,not read
skew_partitioner_grt_c2c5d95,skew_partitioner,global route on the same views (make; 14 min 33 s),-0.81,not read,10.01,0,not run,not read
skew_partitioner_route_c2c5d95,skew_partitioner,detailed route (make on the partitions' final views; stopped at the session's end in its second optimization iteration),not read,not read,not read,0,4643 (router; after iteration 1),not read
