Runs
====

Each row is one run of the flow on the full-size ``tcu``. Timing is at the SS
corner in mode ``func``. A blank stage figure means that the run did not reach
that stage. The records beside this file give the cause and fix of each run
that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - c1a0c55
     - synthesis
     - +160 (unplaced)
     - 0
     - 
     - 
     - 
     - 7,213
     - synthesis.rst
   * - synth-2
     - 3403d53
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,230
     - synthesis.rst
   * - place-1
     - before 1eb6b04
     - detailed placement
     - -70.1
     - -857.8
     - -2.6 (ideal clocks)
     - 
     - 
     - 
     - placement.rst
   * - place-2
     - 1eb6b04
     - global route
     - 
     - 
     - 
     - 849
     - 
     - 
     - placement.rst
   * - place-3
     - e518bcd
     - global route
     - -32.1
     - -53.5
     - -19.2 (ideal clocks)
     - 0
     - 
     - 8,126 (cells and macros)
     - placement.rst
   * - cts-1
     - 5c867fe and a first tree stage
     - global route, stopped with overflow
     - +54.4
     - 0
     - -1.4
     - not converged
     - 
     - 
     - cts.rst
   * - cts-2
     - 3a77486
     - clock tree and repair
     - -1.5
     - -1.5
     - -1.4
     - 
     - 
     - 
     - cts.rst
   * - synth-3
     - 259780a
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,486
     - placement.rst
   * - place-4
     - 259780a
     - global route, stopped
     - -88.4
     - -6,980.5
     - -12.3 (ideal clocks)
     - not converged after 12 extra iterations
     - 
     - 8,449 (cells and macros)
     - placement.rst
   * - synth-4
     - 8274d6d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,271
     - placement.rst
   * - place-5
     - 8274d6d
     - global route
     - -28.8
     - -52.7
     - -10.1 (ideal clocks)
     - 0
     - 
     - 8,159 (cells and macros)
     - placement.rst
   * - cts-3
     - 8274d6d, clock tree of d710835
     - clock tree and repair
     - +47.3
     - 0
     - +4.5
     - 
     - 
     - 
     - cts.rst
   * - cts-4
     - d6c3a56
     - clock tree and repair
     - +31.2
     - 0
     - +4.3
     - 
     - 
     - 
     - cts.rst
   * - route-1
     - cts-3 database, routing of eaf8577
     - global route and repair, stopped in the incremental route
     - -158.1 (global route)
     - -23,426.1
     - -47.9
     - 0
     - 
     - 
     - route.rst
   * - route-2
     - cts-4 database, routing of eaf8577
     - global route and repair, stopped in the incremental route
     - -237.4 (global route)
     - -91,252.8
     - -78.7
     - 0
     - 
     - 
     - route.rst
   * - route-3
     - 394822a
     - detailed route, stopped after 20 iterations with 47 violations
     - -116.2 (global route, repaired)
     - -25,363.5
     - -82.8
     - 0
     - 47 (router, iteration 20)
     - 
     - route.rst
   * - cts-5
     - dc295a4
     - clock tree and repair
     - +31.2
     - 0
     - +4.3
     - 
     - 
     - 
     - cts.rst
   * - route-4
     - cts-5 database, routing before f036e92
     - global route and repair, stopped in detailed route
     - -75.4 (global route, repaired; -54.9 before)
     - -7,737.6
     - -31.6
     - 0
     - 
     - 
     - route.rst
   * - grt-a to grt-c
     - cts-5 database
     - global route trials of layer adjustments
     - -54.9 (grt-b, global route)
     - -405.4
     - -35.2
     - 0 (grt-b); a and c not converged, stopped
     - 
     - 
     - route.rst
   * - route-5
     - f036e92, c04cf3f
     - detailed route, fill, extraction
     - -161.4 (extracted)
     - -26,539.5
     - -17.3
     - 0
     - 5 (router, iteration 30)
     - 6,571.8 (cells, sign-off)
     - route.rst
   * - trial sign-off
     - route-4 global route, two router iterations, scratch build
     - whole sign-off, 19 passed
     - -176.3 (sign-off)
     - 
     - -20.1
     - 
     - 12,958 (router)
     - 
     - signoff.rst
   * - signoff-1
     - c04cf3f, route-5 (-D final=6_final)
     - whole sign-off, 22 passed, recorded
     - -161.4 (sign-off, SS)
     - -26,540
     - -17.3 (FF)
     - 0
     - 4 (sign-off routing), drc passed
     - 6,571.8
     - signoff.rst
   * - eco-1
     - c04cf3f
     - routed ECO, stopped in its detailed route
     - +5.6 (old parasitics)
     - 
     - 
     - 
     - 87,268 at 80% of iteration 0
     - 
     - route.rst
   * - eco-2
     - before eco-3
     - threshold voltage ECO with registers
     - +11.5 (extracted)
     - 0
     - -43.0
     - 0
     - 5
     - 
     - route.rst
   * - eco-3
     - before eco-4
     - threshold voltage ECO, stopped: 393 nets lost their wires
     - (+11.3, not valid)
     - 
     - 
     - 
     - 5
     - 
     - route.rst
   * - eco-4
     - committed with this record
     - threshold voltage ECO applied in a session of its own, GDS
     - +4.2 (extracted)
     - 0
     - -17.3
     - 0
     - 5
     - 
     - route.rst
   * - signoff-2
     - c649195, eco-4
     - whole sign-off, 22 passed, recorded
     - +4.2 (sign-off, SS)
     - 0
     - -17.3 (FF)
     - 0
     - 4 (sign-off routing), drc passed
     - 6,571.8
     - signoff.rst
   * - rc-1
     - 2758dac, route-5
     - layer RC fitted to extraction
     - -163.1 (extracted), -183.4 (global route)
     - 
     - 
     - 
     - 
     - 
     - rc.rst
   * - place-6
     - 2758dac
     - repaired placement on fitted RC
     - +91.4 (ideal clocks)
     - 0
     - -9.2 (ideal clocks)
     - 0 (11 extra iterations)
     - 
     - 8,281.1 (with macros)
     - placement.rst
   * - cts-6
     - 2758dac
     - clock tree, cts-5's stage
     - +51.9
     - 0
     - +2.1
     - 
     - 
     - 
     - cts.rst
   * - cts-7a to cts-7i
     - scratch builds
     - clock gates beside their registers; seven stalled or stopped in repair
     - -9.1 (cts-7h)
     - -9.1
     - -0.3
     - 
     - 
     - 
     - cts.rst
   * - route-6
     - 2758dac
     - global route, stopped before detailed route
     - -66.1 (global route)
     - -4,739.1
     - -87.1
     - 0
     - 
     - 
     - cts.rst
   * - route-7
     - 004f439
     - global route with hold repair, detailed route
     - -137.9 (global route)
     - -32,317.7
     - -43.0
     - 0
     - 1 (30 iterations)
     - 
     - route.rst
   * - eco-route-1
     - scratch build, eco-4
     - routed ECO, stopped in detailed route (DRT-1231)
     - 
     - 
     - 
     - 
     - 205 after iteration 12
     - 
     - route.rst
   * - eco-5
     - 004f439, route-7
     - threshold voltage ECO (24 swaps), GDS
     - +6.3 (extracted)
     - 0
     - -14.9
     - 0
     - 1
     - 
     - route.rst
   * - signoff-3
     - 681ed58, eco-5
     - whole sign-off, 21 passed, recorded
     - +9.3 (sign-off, SS)
     - 0
     - -14.2 (FF)
     - 0
     - 1 (sign-off routing), drc passed
     - 6,795.6
     - signoff.rst
   * - cts-8a to cts-8r
     - scratch builds, place-6
     - clock tree trials: clustering, leaf buffers and leaf copies, repair margins
     - +20.5 (cts-8m)
     - 0
     - +15.3
     - 
     - 
     - 
     - cts.rst
   * - cts-9
     - 3b220d5
     - clock tree with split leaves, hold repaired to 20 ps
     - -10.9
     - -10.9
     - +16.5
     - 
     - 
     - 
     - cts.rst
   * - grt-9a, grt-9b
     - 3b220d5 and a scratch stage, cts-9
     - global route without hold repair, and with a full second route
     - -75.8, -77.2
     - -2,905.4, -8,963.5
     - -29.5, -20.6
     - 0
     - 
     - 
     - route.rst
   * - route-8
     - 0335ebc, grt-9b
     - detailed route, finishing stage
     - -65.9 (extracted)
     - -436.8
     - -3.7
     - 0
     - 1 (30 iterations)
     - 
     - route.rst
   * - eco-6
     - scratch build, route-7
     - threshold voltage ECO with hold swaps (120 hold swaps)
     - 
     - 
     - -5.5
     - 
     - 
     - 
     - route.rst
   * - eco-7
     - 409b67d, route-8
     - threshold voltage ECO (26 setup and 3 hold swaps), GDS
     - +9.5 (extracted)
     - 0
     - -1.3
     - 0
     - 1
     - 
     - route.rst
   * - signoff-4
     - 1f5fc9f, eco-7
     - whole sign-off, 25 passed, open on pending rows, recorded
     - +12.4 (sign-off, SS)
     - 0
     - -3.6 (FF)
     - 0
     - 1 (sign-off routing), drc passed
     - 7,126.0
     - signoff.rst
   * - eco-8
     - d579a81, route-8
     - threshold voltage ECO (26 setup and 12 hold swaps), GDS
     - +9.5 (extracted)
     - 0
     - +2.0
     - 0
     - 1
     - 
     - route.rst
   * - signoff-5
     - d579a81, eco-8
     - whole sign-off, 25 passed, slack failed on its emptied row, recorded
     - +12.4 (sign-off, SS)
     - 0
     - +2.3 (FF)
     - 0
     - 1 (sign-off routing), drc passed
     - 7,126.0
     - signoff.rst
   * - eco-9
     - scratch build, route-8
     - threshold voltage ECO with SLVT swaps for slew (trial)
     - 
     - 
     - +2.0
     - 
     - 
     - 
     - route.rst
   * - place-7
     - ecd879c, clean build, twelve threads
     - placement
     - +85.9
     - 
     - 
     - 
     - 
     - 
     - cts.rst
   * - cts-10
     - ecd879c, place-7
     - clock tree, far loads split by distance
     - +1.0
     - 0
     - +13.1
     - 
     - 
     - 
     - cts.rst
   * - grt-10, grt-11
     - ecd879c and 10a16b9, cts-10
     - global route with slew and hold repair, with hold repair alone (trials)
     - -411.4, -315.6
     - -220,841.1, -114,105.6
     - -33.3, -24.1
     - 0
     - 
     - 
     - route.rst
   * - grt-12
     - 64056eb, cts-10
     - global route, no repair
     - -75.0
     - -300.3
     - -9.1
     - 0
     - 
     - 
     - route.rst
   * - route-9
     - 64056eb, grt-12
     - detailed route, finishing stage
     - -36.7 (extracted)
     - -60.3
     - -14.1
     - 0
     - 8 (30 iterations)
     - 
     - route.rst
   * - eco-10
     - 24b38df, route-9
     - threshold voltage ECO (7 slew, 99 hold and 2 setup swaps), GDS
     - +7.0 (extracted)
     - 0
     - -5.8
     - 0
     - 8
     - 
     - route.rst
   * - signoff-6
     - 24b38df, eco-10
     - whole sign-off in the clean build, 24 passed, failed clocks and rebuilt, recorded
     - +9.2 (sign-off, SS)
     - 0
     - -4.8 (FF)
     - 0
     - 8 (sign-off routing), drc passed
     - 7,162.8
     - signoff.rst
   * - recheck-6
     - 310b4e9, eco-10
     - ``--only clocks,rebuilt`` with eco-10's views committed
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff.rst
   * - release run
     - 310b4e9, eco-10
     - ``signoff run --release``: 26 passed, failed routing, slack, clocks and electrical (the open items)
     - +9.2 (sign-off, SS)
     - 0
     - -4.8 (FF)
     - 0
     - 8
     - 7,162.8
     - signoff.rst
   * - eco-11
     - 347046d, route-9
     - threshold voltage ECO with 2 launching leaves of scan hops slowed (110 swaps), GDS
     - +7.0 (extracted)
     - 0
     - +0.9
     - 0
     - 8
     - 
     - route.rst
   * - signoff-7
     - 564bade, eco-11
     - whole sign-off in the clean build, SIGNOFF OPEN, 26 passed, recorded
     - +9.2 (sign-off, SS)
     - 0
     - +1.0 (SS)
     - 0
     - 8 (sign-off routing), drc passed
     - 7,162.8
     - signoff.rst
   * - place-8
     - ef2f033, clean build, ten threads
     - placement, without the M3 strip along the notch's south edge
     - 
     - 
     - 
     - 
     - 
     - 
     - cts.rst
   * - cts-11
     - ef2f033, place-8
     - clock tree, port registers balanced after the splits, rounds taken back
     - +6.9
     - 0
     - +15.5
     - 
     - 
     - 
     - cts.rst
   * - grt-13, grt-13a
     - ef2f033, cts-11
     - global route, without and with timing priority for 10% of nets
     - -147.3
     - -9,457.2
     - -19.2
     - 0
     - 
     - 
     - route.rst
   * - grt-13b
     - scratch folder, cts-11
     - global route with resistance-aware layers for 10% of nets (trial)
     - -1.8
     - -3.2
     - -13.2
     - 0
     - 
     - 
     - route.rst
   * - grt-14
     - 229fd63, cts-11
     - global route with resistance-aware layers for 10% of nets
     - -1.8
     - -3.2
     - -13.2
     - 0
     - 
     - 
     - route.rst
   * - route-10
     - 229fd63, grt-14
     - detailed route, finishing stage
     - +13.3 (extracted)
     - 0
     - -13.8
     - 0
     - 9 (30 iterations)
     - 
     - route.rst
   * - eco-12
     - 229fd63, route-10
     - threshold voltage ECO (14 slew swaps, hold swaps, 7 leaf buffers slowed; 121 swaps), GDS
     - +13.3 (extracted)
     - 0
     - -4.7
     - 0
     - 9
     - 
     - route.rst
   * - so-quick-12
     - 010a5be, eco-12
     - ``signoff run --only clocks,slack,electrical,routing`` before the whole sign-off
     - +15.1 (sign-off, SS)
     - 0
     - -4.1 (FF)
     - 0
     - 9
     - 
     - signoff.rst
   * - signoff-8
     - cb4b028, eco-12
     - whole sign-off in the clean build, SIGNOFF FAIL, 25 passed, failed lvs (no row), recorded
     - +15.1 (sign-off, SS)
     - 0
     - -4.1 (FF)
     - 0
     - 9 (sign-off routing), drc passed, 2 LVS shorts
     - 7,141.8
     - signoff.rst
   * - recheck-8
     - c233040, eco-12
     - ``signoff run --only lvs`` with the LVS row added
     - 
     - 
     - 
     - 
     - 2 LVS shorts
     - 
     - signoff.rst
   * - release run 8
     - c233040, eco-12
     - ``signoff run --release``: 26 passed, failed routing, lvs, slack and electrical (the open items)
     - +15.1 (sign-off, SS)
     - 0
     - -4.1 (FF)
     - 0
     - 9, 2 LVS shorts
     - 7,141.8
     - signoff.rst
   * - place-9, cts-12, grt-15
     - scratch copy, trial of place-8's flow
     - global route, placement target density 0.750 in place of 0.810 (not committed)
     - -4.4
     - -4.4
     - -8.0
     - 0
     - 
     - 
     - placement.rst
   * - eco-route-2
     - scratch script, eco-12
     - routed ECO with slew and hold buffers and route-10's violation nets, held wires (4 threads), stopped
     - 
     - 
     - 
     - 
     - 108 after 14 iterations
     - 
     - route.rst
   * - eco-route-3
     - scratch script, eco-12
     - as eco-route-2 on ten threads, stopped by the stage on an escaped net name after round 1
     - 
     - 
     - 
     - 
     - 133 after 8 iterations
     - 
     - route.rst
   * - eco-route-4
     - scratch script, eco-12
     - as eco-route-3, held nets released after each round, stopped in round 3
     - 
     - 
     - 
     - 
     - 177 after round 2
     - 
     - route.rst
   * - route-10c
     - scratch script, route-10
     - more detailed route iterations on the routed database, stopped
     - 
     - 
     - 
     - 
     - 9 after each of 4 iterations
     - 
     - route.rst
   * - eco-route-5
     - b468fa9, eco-12
     - routed ECO with 15 hold buffers, 30 nets routed again, other wires held, GDS
     - +13.2 (extracted)
     - 0
     - +4.8
     - 0
     - 0 new (route-10's 9 kept)
     - 
     - route.rst
   * - so-quick-13
     - b468fa9, eco-route-5
     - ``signoff run --only clocks,slack,electrical,routing,lvs`` before the whole sign-off
     - +15.1 (sign-off, SS)
     - 0
     - +5.3 (FF)
     - 0
     - 9, 2 LVS shorts
     - 
     - signoff.rst
   * - signoff-9
     - 6a1291b, eco-route-5
     - whole sign-off, SIGNOFF OPEN, 26 passed, open routing, lvs and electrical, recorded
     - +15.1 (sign-off, SS)
     - 0
     - +5.3 (FF)
     - 0
     - 9 (sign-off routing), drc passed, 2 LVS shorts
     - 7,143.4
     - signoff.rst
   * - release run 9
     - 6a1291b, eco-route-5
     - ``signoff run --release``: 27 passed, failed routing, lvs and electrical (the open items)
     - +15.1 (sign-off, SS)
     - 0
     - +5.3 (FF)
     - 0
     - 9, 2 LVS shorts
     - 7,143.4
     - signoff.rst
   * - place-10
     - scratch copy, trial of place-8's flow
     - placement, partial blockage holding the tag compare region to 75% of its sites (not committed); stopped in the placement's global route
     - +98.0 (placement)
     - 
     - -9.4
     - still overflowing after 32 extra iterations
     - 
     - 
     - placement.rst
   * - grt-16
     - scratch copy, trial on cts-11
     - global route with M2 and M3 adjustments of 0.55 and 0.45 over the tag compare region (not committed), stopped
     - 
     - 
     - 
     - still overflowing after 26 extra iterations
     - 
     - 
     - route.rst
   * - eco-route-6
     - scratch script, eco-12
     - routed ECO with hold buffers and route-10's violation nets, held wires (7 threads), stopped in round 2
     - 
     - 
     - 
     - 
     - 9 after round 1
     - 
     - route.rst
   * - eco-route-7
     - scratch script, eco-12
     - as eco-route-6 with the resizer's slew buffers, stopped
     - 
     - 
     - 
     - 
     - 88 after 6 iterations
     - 
     - route.rst
   * - eco-route-8
     - scratch script, eco-12
     - as eco-route-6 with the cells beside the violations padded, stopped
     - 
     - 
     - 
     - 
     - 217 after 5 iterations
     - 
     - route.rst
   * - eco-route-9
     - scratch script, eco-12
     - as eco-route-6 with the places beside supply via stacks closed, stopped in round 2
     - 
     - 
     - 
     - 
     - 13 after round 1
     - 
     - route.rst
   * - eco-route-10
     - scratch script, eco-12
     - as eco-route-9 with the slew repaired by size or one buffer, stopped in round 2
     - 
     - 
     - 
     - 
     - 49 after round 1, 82 in round 2
     - 
     - route.rst
   * - eco-route-11
     - scratch script, eco-12
     - eco-route-5's stage with the slew repaired by size or one buffer, stopped in round 2
     - 
     - 
     - 
     - 
     - 18 after round 1, 23 in round 2
     - 
     - route.rst
   * - route-10d
     - scratch script, route-10
     - detailed route again with the 7 places beside supply via stacks closed (10 iterations)
     - 
     - 
     - 
     - 
     - 2
     - 
     - route.rst
   * - route-10e
     - scratch copy, route-10
     - mending stage (flow/route_mend.tcl), three rounds
     - 
     - 
     - 
     - 
     - 2, 4 and 6 after rounds 1 to 3, all at the notch's west edge
     - 
     - route.rst
   * - eco-13, eco-route-12
     - scratch copy, route-10e
     - threshold voltage ECO (103 swaps) and routed ECO (13 hold buffers) on the mended route, finishing stage reading it (not committed)
     - +13.3
     - 0
     - +4.8
     - 0
     - 0 new
     - 
     - route.rst
   * - signoff-10
     - scratch copy, eco-route-12
     - whole sign-off on the mended route: SIGNOFF FAIL, 25 passed, failed lvs (stale pending row, no short), open routing and electrical
     - +15.1 (sign-off, SS)
     - 0
     - +4.9 (FF)
     - 0
     - 1 (sign-off routing), no LVS short
     - 
     - route.rst
   * - grt-17, route-11
     - ffd3bbe, clean build on another machine, ten threads
     - detailed route; placement and clock tree repeated place-8 and cts-11 exactly, the global route did not repeat grt-14
     - +4.6 (global route)
     - 0
     - -11.9
     - 0
     - 52
     - 
     - route.rst
   * - route-11a
     - 4fd7d9e, route-11
     - mending stage, round 1 with 49 places closed; route-11's database kept
     - 
     - 
     - 
     - 
     - 186 after round 1, against route-11's 52
     - 
     - route.rst
   * - route-11b, route-11c
     - scratch copies, route-11
     - mending trials: edge tracks closed as well (stopped at 342), supply places only (stopped in pin access)
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - grt-18, route-12
     - ac7045b, clean build, ten threads
     - detailed route, stopped after iteration 21 of 30; the pin placement wrote its database before the notch strips, so this route had none (fixed in 18d3d29); placement, clock tree and global route repeated cts-11 and grt-17 exactly
     - +4.6 (global route)
     - 0
     - -11.9
     - 0
     - 117 after iteration 21
     - 
     - route.rst
   * - cts-13b
     - scratch copy, five threads
     - clock tree trial: wires buffered beyond 50 um in place of 100 um; global route stopped at its 40th extra iteration against overflow
     - -15.0 (clock tree)
     - -53.3
     - +13.7
     - 
     - 
     - 
     - route.rst
   * - grt-19
     - 18d3d29, scratch copy, five threads
     - global route with the M3 and M5 strips along the notch's west edge; grt-14's figures to the last digit, also at ten threads
     - -1.8 (global route)
     - -3.2
     - -13.2
     - 0
     - 
     - 
     - route.rst
   * - route-13
     - d035bca (flow of 18d3d29), main build from grt-19's databases, ten threads
     - detailed route: 6 violations after 30 iterations (2 h 19 min), all M3 signal wires beside VSS via stacks; the mending stage's first round left none; finishing stage on extracted parasitics
     - +9.4
     - 0
     - -18.4
     - 0
     - 0 after mending
     - 
     - route.rst
   * - eco-14, eco-route-12
     - d035bca, same build
     - 169 threshold voltage swaps, then 21 cells and 42 nets of the routed ECO routed again with every other wire held; no router violation
     - +9.8
     - 0
     - +5.0
     - 0
     - 0
     - 
     - route.rst
   * - cts-14a, grt-20
     - d035bca with a change, scratch copy, five threads
     - clock tree trial: a leaf buffer whose registers are all far moves to them in place of a halfway buffer; insertion 381.0 ps, skew 90.7 ps; not kept
     - -20.3 (clock tree), -0.0 (global route)
     - -30.1, -0.0
     - +13.7, -12.5
     - 0
     - 
     - 
     - cts.rst
   * - cts-14b
     - d035bca with a change, scratch copy, five threads
     - clock tree trial: cts-14a and the register tails trimmed at 28 ps; insertion 390.3 ps, skew 82.1 ps; not kept
     - -4.5 (clock tree)
     - -4.5
     - +12.4
     - 
     - 
     - 
     - cts.rst
   * - signoff-11
     - 35a9325 (views and pending rows), database of eco-route-12 at d035bca
     - sign-off, both modes, three corners: SIGNOFF OPEN, 28 passed, open electrical (slew of 2 pins); routing and LVS pass
     - +11.8 (sign-off)
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 7,144
     - signoff.rst
   * - release run
     - 35a9325, same build
     - ``signoff run --release``: SIGNOFF FAIL, 29 passed, failed electrical (the open slew row); record 17 of 17
     - +11.8 (sign-off)
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 7,144
     - signoff.rst
   * - eco-route-13
     - cfee3ed with a change, scratch copy, five threads
     - routed ECO trial: slew buffers halfway along the routed wire; round 1 left 11 violations, stopped in round 2
     - 
     - 
     - 
     - 
     - 11
     - 
     - route.rst
   * - eco-route-14
     - cfee3ed with a change, scratch copy, five threads
     - routed ECO trial: slew buffers at the freest point from 30 to 70% of the wire; 2 violations after three rounds, 24 released nets left without a wire (the router kept its copy of their old wires)
     - 
     - 
     - 
     - 
     - 2
     - 
     - route.rst
   * - eco-route-15
     - cfee3ed with a change, scratch copy, five threads
     - routed ECO trial: eco-route-14 with a wider release; stopped in round 1
     - 
     - 
     - 
     - 
     - 
     - 
     - route.rst
   * - eco-route-16
     - cfee3ed with a change, scratch copy, ten threads
     - routed ECO trial: eco-route-14 with each later round in a session of its own; 0 violations after round 2, but ``_06483_`` routed again with 322 um, 7 slew misses
     - -110.3
     - -294.9
     - +5.0
     - 
     - 0
     - 
     - route.rst
   * - eco-route-17
     - eeeedef, scratch copy of the main build, ten threads
     - routed ECO with slew buffers on the routed wire and the old guides for both nets of each split: 23 cells and 46 nets routed again, every other wire held; 0 violations in round 1, 0 slew misses
     - +9.8
     - 0
     - +5.0
     - 0
     - 0
     - 
     - route.rst
   * - rebuild-14
     - cfee3ed, clean clone with an empty build folder, five threads to global route, then ten
     - ``make grt`` and ``make signoff SIGNOFF_ARGS=--record``, ended at 09:59 after about 4 h 40 min: placement database equal to the byte, detailed route violations by iteration and the finishing, eco-14 and eco-route-12 summaries equal to the main build's to the digit; SIGNOFF OPEN, 28 passed, open electrical, as signoff-11; ``make checks`` 4 passed, 2 failed (stage margins, clock tree), as signoff-11
     - +9.8
     - 0
     - +5.0
     - 0
     - 0
     - 
     - route.rst
   * - signoff-12
     - eeeedef, database of eco-route-17
     - sign-off, both modes, three corners: SIGNOFF PASS, 29 passed
     - +11.7 (sign-off)
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 7,144
     - signoff.rst
   * - release 1.0
     - eeeedef, same build
     - ``signoff run --release``: SIGNOFF PASS, 30 passed, record included
     - +11.7 (sign-off)
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 7,144
     - signoff.rst
   * - synth-5
     - d3c2791, mended RTL
     - synthesis: 40,990 cells, 7,437.9 um2 with the macros
     - 
     - 
     - 
     - 
     - 
     - 7,438
     - mend.rst
   * - place-11
     - 6a079ff (flow), d3c2791 (RTL), main build, ten threads
     - placement in the RTL freeze's outline: 46,987 instances, 60.1% of the core L
     - +93.1
     - 0
     - 
     - 
     - 
     - 8,522
     - mend.rst
   * - cts-15
     - same build
     - clock tree: 6,072 hold buffers, insertion 421.6 ps, skew 119.9 ps
     - +17.2
     - 0
     - +16.0
     - 
     - 
     - 
     - mend.rst
   * - grt-20
     - same build
     - global route
     - -1.8
     - -1.8
     - -14.7
     - 0
     - 
     - 
     - mend.rst
   * - route-14
     - ccc8279, same build, twelve threads
     - detailed route: 3 M4 spacings to the notch's obstruction after 30 iterations (35 min); mending stage closed nothing
     - +15.6
     - 0
     - -15.5
     - 
     - 3
     - 
     - mend.rst
   * - eco-15
     - same build
     - 149 threshold voltage swaps
     - +15.6
     - 0
     - +0.4
     - 
     - 3
     - 
     - mend.rst
   * - eco-route-18
     - 2e54609, same build, twelve threads
     - routed ECO: 4 slew buffers, 132 nets routed again in 3 rounds (6, 5, 1 violations); sign-off's router check reads 3
     - +13.6
     - 0
     - +5.1
     - 
     - 1
     - 
     - mend.rst
   * - signoff-13
     - c89bc05, database of eco-route-18
     - sign-off, both modes, three corners: SIGNOFF FAIL, 27 passed, failed lvs (1 short), open routing (3 markers)
     - +25.5 (sign-off)
     - 0
     - +5.5 (FF)
     - 0
     - 3
     - 7,472
     - mend.rst
   * - signoff-14
     - c89bc05 with the pending rows of routing and LVS, same database
     - sign-off without ``--record``: SIGNOFF OPEN, 28 passed, open routing and lvs
     - +25.5 (sign-off)
     - 0
     - +5.5 (FF)
     - 0
     - 3
     - 7,472
     - mend.rst
   * - route-fix-1
     - 29d5b00 with a trial flow/route_fix.tcl (not committed), database of eco-route-18, eight threads
     - route fix trial: 14 nets of 9 violations and 98 guide neighbours released, all else held; stopped before its finish
     - 
     - 
     - 
     - 
     - 40
     - 
     - mend.rst
   * - route-fix-2
     - 29d5b00 with a trial flow/route_fix.tcl, same
     - route fix trial: 14 nets released, the ECO's 125 other nets free; router count 2, sign-off's routing check 1 (signoff-15)
     - 
     - 
     - 
     - 
     - 1
     - 
     - mend.rst
   * - route-fix-3
     - 29d5b00 with a trial flow/route_fix.tcl, same
     - route fix trial: as route-fix-2 with the last M3 track at the notch closed; 6 shorts south of the notch's corner
     - 
     - 
     - 
     - 
     - 6
     - 
     - mend.rst
   * - route-fix-4
     - 29d5b00 with a trial flow/route_fix.tcl, same
     - route fix: pass 1 as route-fix-2; pass 2 on 2 nets, router count 0, 4 M2 shorts with held wires (signoff-16)
     - 
     - 
     - 
     - 
     - 4
     - 
     - mend.rst
   * - route-fix-5
     - 29d5b00 with a trial flow/route_fix.tcl, pass 1 of route-fix-4
     - route fix trial: passes 2 to 4 with every other wire held; an M2 short left
     - 
     - 
     - 
     - 
     - 1
     - 
     - mend.rst
   * - route-fix-6
     - 77188ad, on pass 1 of route-fix-4 (the same code but for one list file's name)
     - route fix: passes 2 and 3 with guide neighbours free (73 and 459 nets); 76 nets with another wire, 51,890 held wires kept
     - +13.6
     - 0
     - +5.1
     - 
     - 0
     - 
     - mend.rst
   * - signoff-15
     - 29d5b00 with the route fix's database of route-fix-2
     - ``--only routing``: 1 marker (M4 spacing of lsu_st_addr[1] to the notch)
     - 
     - 
     - 
     - 
     - 1
     - 
     - mend.rst
   * - signoff-16
     - 29d5b00 with the route fix's database of route-fix-4
     - ``--only routing,lvs``: 4 M2 shorts, 2 in LVS
     - 
     - 
     - 
     - 
     - 4
     - 
     - mend.rst
   * - signoff-17
     - 77188ad, database of route-fix-6
     - ``--only routing,lvs``: both pass, nothing under their pending rows
     - 
     - 
     - 
     - 
     - 0
     - 
     - mend.rst
   * - signoff-18
     - 77188ad with the views and pending rows of its records, database of route-fix-6
     - sign-off, both modes, three corners: SIGNOFF PASS, 29 passed
     - +25.5 (sign-off)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 7,472
     - mend.rst
   * - fn-3
     - tree of 5590c5c
     - ``--only lock,design,bench,coverage,mutants`` with the address_bits sequence: all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - bench.rst
   * - place-12
     - clean clone of 5590c5c, empty build folder, ten threads
     - placement, the same figures as place-11: 46,987 instances, 60.1% of the core L
     - +93.1
     - 0
     - 
     - 
     - 
     - 8,522
     - mend.rst
   * - cts-16
     - same build
     - clock tree, the same figures as cts-15: 6,072 hold buffers, insertion 421.6 ps, skew 119.9 ps
     - +17.2
     - 0
     - +16.0
     - 
     - 
     - 
     - mend.rst
   * - grt-21
     - same build
     - global route; differs from grt-20 on the same inputs
     - -6.0
     - -6.0
     - -15.1
     - 0
     - 
     - 
     - mend.rst
   * - route-15
     - same build, twelve threads
     - detailed route: 1 violation
     - -2.2
     - -2.2
     - -13.6
     - 
     - 1
     - 
     - mend.rst
   * - eco-16
     - same build
     - 119 threshold voltage swaps
     - +7.8
     - 0
     - -4.2
     - 
     - 1
     - 
     - mend.rst
   * - eco-route-19
     - same build, twelve threads
     - routed ECO: 150 nets routed again in 3 rounds (5, 5, 7 violations), 52,333 other nets kept exactly
     - +8.1
     - 0
     - +5.0
     - 
     - 7
     - 
     - mend.rst
   * - route-fix-7
     - same build, eight threads, ``make route-fix`` from start to finish
     - route fix: 4 passes (14, 1, 6 and 2 nets released; router 2, 1, 3, 0); 70 nets with another wire, 51,448 kept
     - +8.1
     - 0
     - +4.9
     - 
     - 0
     - 
     - mend.rst
   * - signoff-19
     - 5590c5c, database of route-fix-7
     - sign-off: SIGNOFF FAIL, 29 passed, rebuilt failed (committed timing models of route-fix-6)
     - +31.2 (sign-off)
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 7,473
     - mend.rst
   * - signoff-20
     - cbc8d1a (timing models of route-fix-7), database of route-fix-7
     - sign-off, both modes, three corners, ``--record``: SIGNOFF PASS, 29 passed
     - +31.2 (sign-off)
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 7,473
     - mend.rst
