Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial synthesis, 16 / 32 / 48 entries
     - 9f978ba + working tree
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 22,175 / 23,824 / 26,331
   * - trial placement
     - 9f978ba + working tree
     - global placement
     - -402.3
     - -880.1
     - not run
     - not run
     - not run
     - 25,268 (53%)
   * - second placement (T2 compare in T1; T1 compare unconnected, not valid)
     - 7666216 + working tree
     - global placement
     - -518.9
     - -207.8
     - not run
     - not run
     - not run
     - 24,416 (51%)
   * - repair after the second placement (T1 compare unconnected, not valid)
     - 7666216 + working tree
     - repair and detailed placement
     - -2.5
     - -0.018
     - -11.0 (ideal clocks)
     - not run
     - not run
     - 24,585 (52%)
   * - third placement (T1 compare connected)
     - ec9da72
     - global placement
     - -331.0
     - -686.4
     - not run
     - not run
     - not run
     - 25,066 (53%)
   * - repair after the third placement
     - ec9da72
     - repair and detailed placement
     - -58.6
     - -54.4
     - -11.3 (ideal clocks)
     - not run
     - not run
     - 25,081 (53%)
   * - fourth placement with scan, after repair
     - 9b686db + scan stages of the working tree
     - repair and detailed placement
     - -18.2
     - -2.59
     - -6.6 (ideal clocks)
     - not run
     - not run
     - 26,943 (57%)
   * - fifth placement and repair (scan flops resized)
     - 9b686db, flow 8f7a432
     - repair and detailed placement
     - -11.7
     - -0.16
     - -6.4 (ideal clocks)
     - not run
     - not run
     - 26,990 (57%)
   * - first full pass, clock trees
     - 9b686db, flow ce91fe2
     - clock trees and repair
     - 0.0 (placement parasitics)
     - 0.0
     - -97.8 (FF)
     - not run
     - not run
     - 29,231 (61%)
   * - first full pass, global route
     - 9b686db, flow f9a5d27
     - global route, electrical repair only
     - -65.5
     - -6.1
     - -66.2 (FF)
     - 0
     - not run
     - 
   * - first full pass, routed and extracted
     - 9b686db, flow f9a5d27
     - GDS
     - -46.9
     - -4.2
     - -72.1 (FF)
     - 0
     - 0 (router)
     - 29,234 (61%)
   * - second full pass, repair after placement
     - 9b686db, flow 71cc9ed
     - repair and detailed placement
     - -5.2
     - -0.08
     - -15.0 (ideal clocks)
     - not run
     - not run
     - 26,940 (57%)
   * - second full pass, clock trees
     - 9b686db, flow 71cc9ed
     - clock trees and repair
     - 0.0 (placement parasitics)
     - 0.0
     - -40.0 (FF)
     - not run
     - not run
     - 29,506 (62%)
   * - second full pass, global route
     - 9b686db, flow 71cc9ed
     - global route, electrical repair only
     - -54.1
     - -3.7
     - -22.6 (FF)
     - 0
     - not run
     - 
   * - second full pass, routed and extracted, before the ECO
     - 9b686db, flow 71cc9ed
     - detailed route
     - -72.6
     - -3.6
     - -23.2 (FF)
     - 0
     - 0 (router)
     - 
   * - second full pass, after the ECO (extracted)
     - 9b686db, flow 71cc9ed
     - ECO, detailed route of the whole block
     - -15.1 (flow view; scan_en left free)
     - -0.47
     - +2.8 (FF)
     - 0
     - 0 (router)
     - 29,527 (62%)
   * - third full pass, repair after placement
     - 9b686db, flow 9cc82ce
     - repair and detailed placement
     - -25.2
     - -4.6
     - -6.2 (ideal clocks)
     - not run
     - not run
     - 26,937 (57%)
   * - third full pass, clock trees
     - 9b686db, flow 9cc82ce
     - clock trees and repair
     - 0.0 (placement parasitics)
     - 0.0
     - -37.9 (FF)
     - not run
     - not run
     - 29,692 (62%)
   * - third full pass, global route
     - 9b686db, flow 9cc82ce
     - global route, electrical repair only
     - -31.3
     - -2.0
     - -33.9 (FF)
     - 0
     - not run
     - 
   * - third full pass, routed and extracted, before the ECO
     - 9b686db, flow 9cc82ce
     - detailed route
     - -66.5
     - -1.8
     - -38.4 (FF)
     - 0
     - 0 (router)
     - 
   * - third full pass, after the ECO (extracted)
     - 9b686db, flow 9cc82ce
     - ECO, detailed route of the whole block
     - +1.1 (flow view)
     - 0.0
     - +4.0 (FF)
     - 0
     - 0 (router)
     - 29,709 (62%)
   * - closure flow trial, repair with fanout limit 32
     - RTL 5267690, flow 2a554d4
     - repair after placement
     - -95.7
     - -268.8
     - 
     - 
     - 
     - 
   * - closure flow trial, repair without a fanout limit (side run)
     - RTL 5267690, flow 2a554d4
     - repair after placement
     - -24.0
     - -1.7
     - -9.4 (ideal clocks)
     - 
     - 
     - 
   * - closure flow trial, repair with fanout limit 64
     - RTL 5267690, flow eb5ea10
     - repair after placement
     - -48.3
     - -8.1
     - -9.4 (ideal clocks)
     - 
     - 
     - 26,787 (56%) at placement
   * - closure flow trial, clock trees
     - RTL 5267690, flow eb5ea10
     - clock trees, stopped in hold repair
     - -22.3 after setup repair
     - -0.7
     - -48.5 (FF), stalled
     - 
     - 
     - 
   * - 44 entries with the fill hold, placement check
     - 2979a18
     - repair after placement
     - -141.1
     - -395.0
     - -0.5 (ideal clocks)
     - 
     - 
     - 30,610 (64%)
   * - clock trees with the gates cloned, 44 entries
     - 2979a18, flow ef2f32c
     - clock trees, stopped in the fourth setup repair call
     - -59.7 (before repair -290.2)
     - -13.0 (before repair -400.2)
     - -82.1 (FF) before repair, hold repair not reached
     - 
     - 
     - 
   * - fourth full pass, repair after placement
     - ef923bc, flow e8d650b
     - repair after placement, five setup calls
     - -6.2
     - -0.34
     - -0.6 (ideal clocks)
     - 
     - 
     - 30,425 (64%)
   * - fourth full pass, clock trees
     - ef923bc, flow ff36fe5
     - clock trees, stopped in legalization after hold repair (DPL-0036)
     - 0.0 after setup repair
     - 0.0
     - 14,474 hold buffers, 25 endpoints mended, 772 cells not placed
     - 
     - 
     - +4.8% from hold buffers
   * - RTL restructured for setup, placement check
     - 8855d50, flow ef923bc (one setup call)
     - repair after placement
     - -79.0
     - -28.9
     - 
     - 
     - 
     - 30,552 (64%)
   * - scan chains reordered by clock leaf, on a copy of the kept 44-entry tree
     - 2979a18, flow 909308a
     - clock trees as built, before repair
     - -366.4 (-290.2 in stitched order)
     - -474.6 (-399.3 in stitched order)
     - -82.1 (FF), SI endpoints below 10 ps 2,462 (15,014 before)
     - 
     - 
     - 
   * - fifth pass, repair after placement (restructured RTL)
     - 3a32a05, flow c5da79c
     - repair after placement, two setup calls
     - -1.7 after legalization (+0.2 after the second call)
     - -0.03
     - -4.1 (ideal clocks)
     - 
     - 
     - 30,554 (64%)
   * - scan hops over 20 um buffered after the reorder by leaf, on a copy of the fifth-pass repair database
     - 1d2f844 (f75ce1b without the buffers)
     - clock trees as built, before repair
     - -352.2 (-352.2 without the buffers, -356.4 in stitched order)
     - -95.6 (-229.9 without the buffers, -92.4 in stitched order)
     - -94.4 (FF), SI endpoints below 10 ps 2,589 (2,597 without the buffers)
     - 
     - 
     - +27 for 366 buffers
   * - fifth full pass, clock trees with the chains reordered by leaf
     - 3a32a05, flow c5da79c
     - clock trees, setup and hold repair, legalization
     - -23.1
     - -0.04
     - +2.3 (FF), 4,518 hold buffers
     - 
     - 
     - 32,074 (67%)
   * - fifth full pass, routing
     - 3a32a05, flow c5da79c
     - detailed route
     - -246.6 on the extraction (-73.7 at global route before its electrical repair)
     - -139.5
     - -32.3
     - 0
     - 0 (router)
     - 
   * - fifth full pass, ECO
     - 3a32a05, flow 22a6ddd
     - ECO repair to +2.9 ps and 1,127 hold buffers; its route of the changed nets stopped twice (DRT-1231), then stalled at 17,072 violations
     - 
     - 
     - 
     - 
     - 
     - 
   * - run of record, first attempt: ECO, timing round
     - 3a32a05, flow cc34e69
     - ECO repair (+2.9 ps on its estimate), every signal net routed again
     - -195.9 on the extraction
     - -101.2
     - -29.7
     - 
     - 0 (router)
     - 
   * - run of record, first attempt: ECO slew round and final database
     - 3a32a05, flow cc34e69
     - slew repair, every signal net routed again, finish, GDS
     - -178.7 on the extraction
     - -83.2
     - -30.6
     - 
     - 0 (router)
     - 32,288 (68%)
   * - run of record, first attempt: sign-off
     - 3a32a05, flow cc34e69
     - SIGNOFF FAIL (23 passed; failed: structure, slack, clocks, electrical; open: rtl)
     - -160.9 (SS, func)
     - 
     - -30.9 (FF), -20.6 (SS)
     - 
     - passes
     - 22,675 (cell area)
   * - run of record, second attempt: route stage
     - 3a32a05, flow 7ea1a8b (hop buffers in the tree stage)
     - global route, electrical repair, detailed route
     - -111.8 on the extraction (-79.5 global route)
     - -71.3
     - -40.4
     - 
     - 0 (router)
     - 
   * - run of record, second attempt: ECO timing and slew rounds
     - 3a32a05, flow 33e1e60
     - useful skew on 771 registers, sizing, hold and slew repair, two whole-block routes
     - -104.6, then -65.1 on the extraction
     - -20.6, then -7.2
     - -25.9, then +4.2
     - 
     - 0 (router)
     - 
   * - run of record, second attempt: ECO touch round
     - 3a32a05, flow 33e1e60
     - 341 threshold swaps; the written database lost the wires of 754 nets, so finish, GDS and sign-off were void; the swaps made again without the router, scratch
     - -46.1 on the extraction
     - -0.8
     - +4.2
     - 
     - 
     - 32,369 (68%)
   * - third attempt, front end (stopped in the repair stage)
     - RTL and flow of de58c86 (signal wires at 1.27 times before the route)
     - synthesis to stitch done; placement, then two of the repair stage's setup calls
     - -1,995.4 on the scaled placement estimate after placement (-349.4 unscaled before); repair from -825.6 (11,839 endpoints) to -324.5, then -168.2
     - -216.0 after the first call
     - 
     - 
     - 
     - 30,952 (65%) after placement
   * - run of record, third attempt: repair and tree stages
     - RTL de58c86, flow 6fa28ad (repair), 3f9a293 (tree: repair_design around the setup calls)
     - repair stage (five setup calls), tree stage
     - -123.4 after the repair stage, -87.2 after the tree stage (scaled placement estimate; seven line-buffer write data endpoints, through stranded cells)
     - -1.7, then -0.30
     - -1.3, then +2.2
     - 
     - 
     - 32,761 (69%)
   * - run of record, third attempt: route stage (stopped)
     - RTL de58c86, flow 3f9a293
     - global route (18 extra iterations, 0 overflow), repair_design, then about 100 minutes in the incremental global route until stopped
     - -71.9 on the global route
     - -5.6
     - -23.4
     - 0
     - 
     - 
   * - run of record, third attempt: route stage without repair, trial outside make
     - RTL de58c86, flow d6b08a6 on the third attempt's tree database, THREADS=8
     - global route, detailed route (0 violations), extraction
     - -118.1 on the extraction (-87.2 on the scaled placement estimate, -71.9 global route)
     - -16.2
     - -31.4
     - 0
     - 0 (router)
     - 
   * - fourth attempt, front end
     - RTL de58c86, flow e95c89a (stranded cells moved after placement), THREADS=3
     - placement, repair stage, tree stage (its legalization failed on three cells; again from 78bee45)
     - -1,615.1 after placement (-1,995.4 in the third), -111.7 after the repair stage, -8.1 after the tree stage (scaled placement estimate)
     - -1.3, then -0.07
     - +1.3 after the tree stage
     - 
     - 
     - 32,753 (69%) after the tree stage
   * - run of record, fourth attempt: route stage
     - RTL de58c86, flow d6b08a6 (route stage), front end of 78bee45, THREADS=12
     - global route (17 extra iterations, 0 overflow, 50.1% of the derated tracks), detailed route (0 violations), 49.5 min
     - -59.5 on the global route, -83.6 on the extraction (-8.1 on the scaled placement estimate after the tree stage)
     - -4.6, then -12.8
     - -22.7, then -27.6
     - 0
     - 0 (router)
     - 
   * - run of record, fourth attempt: ECO timing round
     - RTL de58c86, flow 40f288a
     - 21 clock nets split, 392 registers on 143 skew buffers, 269 slew buffers, three sizing calls with the extraction read again after each (-49.2, -28.5), 500 hold buffers, whole-block route (0 violations, 54 min)
     - -59.8 on the extraction
     - -6.1
     - -17.6
     - 
     - 0 (router)
     - 32,947 (69%)
   * - run of record, fourth attempt: second round skipped (ECO_SLEW=skip), touch and report rounds
     - RTL de58c86, flow 40f288a
     - 34 threshold swaps made on the routed database, final extraction; 12 slews over 320 ps and 65.8 ps at a clock pin left
     - +5.6 on the extraction
     - 0.0
     - -17.6
     - 
     - 0 (router)
     - 32,947 (69%)
   * - run of record, fifth attempt: ECO second round (whole-block route) and touch round, on the fourth attempt's cache
     - RTL de58c86, flow 82f8b31
     - 88 hold buffers, 14 slew buffers, 3 setup calls, whole-block route; 26 threshold swaps; 17 slews over 320 ps left
     - -1.5 on the extraction (-46.8 before the swaps)
     - -6.4
     - -2.6
     - 
     - 0 (router)
     - 32,980 (69%)
   * - run of record, fifth attempt: port skew stage, first run (one routed round)
     - flow 3261951
     - 8 clock gates moved, 27 hold and 6 slew buffers; route of the changed nets ended with 800 violations
     - +6.0 on the extraction
     - 0.0
     - -15.0 (70 endpoints)
     - 
     - 800 (router)
     - 
   * - run of record, fifth attempt: port skew stage, fourth run (move and hold rounds), of record
     - flow 8d6c459
     - move round as above, its 343 reported nets routed again in a fresh session (0 violations); hold round 53 hold buffers; worst port register 52.9 ps from the mean at SS
     - +6.0 on the extraction
     - 0.0
     - +8.2
     - 
     - 0 (router)
     - 32,988 (69%, after fill's report)
   * - sizing-only setup repair, scratch, on the routed database of the timing round
     - 3a32a05, flow cc34e69
     - repair_timing with threshold swap, sizing and pin swap on the extraction, not routed
     - -38.6 (from -195.9)
     - -2.8
     - 
     - 
     - 
     - 589 cells resized
   * - run of record, sixth attempt (RTL of c7eea17, empty build)
     - c7eea17
     - repair after placement (stopped at the start of the clock-tree stage)
     - -21.1 after legalization (+0.1 after setup call 4)
     - -0.25
     - 
     - 
     - 
     - 31,495 (66%)
   * - run of record, seventh attempt (RTL of 5843688, empty build)
     - f48f4d1, flow 084aa1d from the repair stage
     - global route; detailed route stopped in its fourth iteration (20,138 violations after the third)
     - -81.6 at global route; -83.1 after the tree stage
     - -5.66; -1.52
     - -82.7; -1.4
     - 0 after 27 extra iterations
     - 
     - 33,384 (70%)
   * - run of record, eighth attempt (RTL of f3f6533, empty build)
     - f3f6533; the tree stage and global route on 8537999 (same flow files)
     - clock trees; global route stopped with GRT-0116
     - -729.0 after global placement; -49.9 after repair (-47.5 with scan_en held); -95.2 after the tree stage
     - -1,330 after global placement; -40.9 after repair (-10.9 with scan_en held); -11.4 after the tree stage
     - -3.1 with ideal clocks; -0.4 after the tree stage
     - 284 after 50 extra iterations
     - 
     - 31,874 (67%) after repair; 33,365 (70%) after the tree stage
   * - run of record, ninth attempt (RTL of f3f6533, the eighth attempt's stitched database)
     - flow 7403848 (repair), 93d359e (route)
     - global route; detailed route started and stopped at landing
     - -32.9 after repair; -142.5 after the tree stage; -347.1 at global route
     - -8.1 after repair; -17.0 after the tree stage; -37.2 at global route
     - 0.0 after the tree stage; -85.7 at global route
     - 0 after 18 extra iterations
     - 
     - 31,880 (67%) after repair; 33,355 (70%) after the tree stage
   * - run of record, tenth attempt (RTL of 17800b1, empty build)
     - 17800b1, flow fb702d7 (the repair stage's fallback to legalization without padding)
     - repair after placement (the first run's legalization failed on 329 cells)
     - -455.5 after global placement; +0.1 after the second setup call; -277.9 after legalization
     - -3,077 after global placement; -29.0 after repair
     - -1.5 with ideal clocks
     - 
     - 
     - 35,060 (74%) after global placement; 35,250 (74%) after repair
   * - run of record, eleventh attempt (RTL of 4c73d5c, empty build)
     - a86c357; the tree stage on 81a665b
     - the tree stage's first setup call, stopped by the session's end (its legalization after the tree passed without padding)
     - -424.6 after global placement; 0.0 after the fourth setup call; -19.7 after legalization; -1,595.2 on the built tree before its repairs; -983.6 after its electrical repair; -294.8 in its first setup call when stopped
     - -1,372.6 after global placement; -2.3 after repair; -825 on the built tree; -606 after its electrical repair
     - +0.3 with ideal clocks
     - 
     - 
     - 35,040 (74%) after global placement; 35,240 (74%) after repair
   * - run of record, twelfth attempt (RTL of a956f8c, empty build)
     - a956f8c, flow f319baf
     - global placement; the repair stage started and was stopped unfinished
     - -425.5 after global placement; -438.5 at the start of the repair stage's first setup call when stopped
     - -2,026.4 after global placement
     - not run
     - not run (placement's weighted congestion 1.28)
     - not run
     - 35,591 (75%)
