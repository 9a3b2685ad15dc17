====
Runs
====

Every run that decided something, newest last. Timing is setup at SS
(0.63 V, 100 C) in function mode, with 5% derates on cells and nets (10% on the
value and row-state macros), 33 ps setup uncertainty, scan flops and clock
gates in. Placement runs use ideal clocks and placement parasitics. Hold is
not judged before the clock tree, and overflow and DRC are not measured before
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Cell area um2
     - B0 work list
     - Record
   * - h1
     - sau_head, K = 32
     -
     - synthesis
     -
     -
     -
     -
     -
     - 5,254 (41,213 cells)
     - sau_head first synthesis and K
   * - h2
     - sau_head, K = 24
     - detailed placement
     - -509.0
     - -20,676
     - not run
     - not run
     - not run
     - 6,038 placed
     -
     - sau_head placement and adder mapping
   * - h3
     - sau_head, K = 24
     - detailed placement
     - -1.2
     - -4.1
     - not run
     - not run
     - not run
     - 5,595 placed
     -
     - sau_head placement and adder mapping
   * - t1
     - sau_top
     - detailed placement
     - -66.1
     - -66.1
     - not run
     - not run
     - not run
     - 4,059 placed (own cells)
     -
     - sau_top first placement
   * - t2
     - sau_top
     - detailed placement
     - +10.9
     - 0
     - not run
     - not run
     - not run
     - 4,080 (own cells)
     -
     - sau_top placement, clock tree and global route
   * - h4
     - sau_head, K = 24
     - routed, filled, GDS
     - -73.5
     - -9,715
     - +2.7 (FF)
     - 0
     - 4
     - 6,273 at global route
     -
     - sau_head clock tree and routing
   * - t3
     - sau_top
     - global route
     - -417.8
     - -78,313
     - -179.5
     - 0
     - not run
     - 4,080 plus hold buffers
     -
     - sau_top placement, clock tree and global route
   * - t4
     - sau_top, five variants
     - global route
     -
     - -52.0 (e)
     -
     - +5.5 (e)
     - 0
     - not run
     - 4,736 own cells plus hold buffers
     - sau_top clock tree, route and sign-off
   * - h5
     - sau_head, K = 24
     - routed, threshold swap, GDS, sign-off
     - -28.5
     - -99.3
     - +7.6 (FF)
     - 0
     - 4
     - 6,818
     -
     - sau_head repair, route and sign-off
   * - t5
     - sau_top
     - routed, threshold swap, GDS, sign-off
     - +25.4
     - 0
     - -4.5 (FF)
     - 0
     - 0 router, 17 deck (M8)
     - 4,736
     -
     - sau_top clock tree, route and sign-off
   * - t6
     - sau_top
     - global route, stopped
     -
     - -290.5 before repair
     -
     - -203.4
     -
     - not run
     -
     - sau_top clock tree, route and sign-off
   * - h6
     - sau_head, K = 24
     - routed, threshold swap, GDS (make signoff)
     - +16.4
     - 0
     - +15.7
     - 0
     - 4
     - 18,279 design area with macros
     -
     - make signoff from a clean checkout
   * - t7
     - sau_top
     - detailed route, stopped
     -
     - -21.5 at global route
     -
     - +15.0 at global route
     - 0
     - 0 router
     -
     - make signoff from a clean checkout
   * - h7
     - sau_head, K = 24
     - routed, threshold swap, GDS, sign-off (make signoff)
     - +15.3
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 6,655
     - 0 hold fails at FF and SS; 95 pins over 110 ps (SS); 49,119 instances; 878 um2 free at the top-k array
     - make signoff from a clean checkout
   * - t8
     - sau_top
     - routed, threshold swap, GDS, sign-off (make signoff)
     - +13.8
     - 0
     - -54.3 (shift, SS)
     - 0
     - 0 router, 8 deck (M8)
     - 4,678
     - 1 hold fail at FF (-1.4 ps, func); 99 pins over 110 ps (SS); 29,605 instances
     - make signoff from a clean checkout
   * - h8
     - sau_head, fixed outline 1:2.45
     - global route (detailed route stopped)
     - -213.6
     - -15,915
     - +18.9
     - 0
     -
     -
     -
     - Fixed outline, constant folding, clocks and hold
   * - V1
     - sau_head, north band 29.97 um
     - global route, stopped
     - -1.1 (tree)
     -
     - +19.7 (tree)
     - 86 after the first round
     -
     -
     -
     - Fixed outline, constant folding, clocks and hold
   * - T1
     - sau_head, placement density 0.62
     - global route
     - -193.2
     - -10,777
     - -29.9
     - 0
     -
     -
     -
     - Fixed outline, constant folding, clocks and hold
   * - T3
     - sau_head, 10% critical nets in global route
     - global route
     - -213.6
     - -15,915
     - +18.9
     - 0
     -
     -
     -
     - Fixed outline, constant folding, clocks and hold
   * - T4
     - sau_head, transitions repaired on placement parasitics
     - global route
     - -52.2
     - -3,554
     - +18.8
     - 0
     -
     -
     -
     - Fixed outline, constant folding, clocks and hold
   * - h9
     - sau_head, fixed outline, T4's global route
     - routed, threshold swap; hold stage's ECO route unfinished
     - +15.5 (-51.3 before the swap)
     - 0
     - -0.0 (FF), 1 endpoint
     - 0
     - 0 after the route; 23 after the hold stage's third pass
     -
     -
     - Fixed outline, constant folding, clocks and hold
   * - t9
     - sau_top, fixed outline, h8's tree as the partition view
     - global route (planned clock trunk)
     - +20.2
     - 0
     - +1.7
     - 0
     -
     -
     -
     - Fixed outline, constant folding, clocks and hold
   * - h9 (final)
     - sau_head, fixed outline
     - hold stage with ``repair_design``, final, views, ``signoff run``
     - +1.1
     - 0
     - +12.3
     - 0
     - 0
     - 6,528.4
     - 0.22% added or moved by B0's ECO; 78 violations over 110 ps
     - Repair on the routed layout and the first new sign-off
   * - h9b
     - sau_head, fixed outline
     - h9's swap database, transitions split and sized on extracted wires, hold, ECO route, ``signoff run``
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - 6,541.6
     -
     - Repair on the routed layout and the first new sign-off
   * - t10
     - sau_top, h9's tree as the partition view
     - routed, threshold swap, hold stage (stopped)
     - +19.6
     - 0
     - -35.8 before the hold stage
     - 0
     - 0 after the first route
     -
     -
     - Repair on the routed layout and the first new sign-off
   * - t11
     - sau_top, h9's final views
     - routed, threshold swap, hold stage with a full route, final, views, ``signoff run`` (partial)
     - +2.6
     - 0
     - -6.8 (7 endpoints)
     - 0
     - 0 (68 um on M8)
     -
     -
     - Repair on the routed layout and the first new sign-off
   * - B0 on h9
     - sau_head, revision B0
     - ECO in both modes, full route, final, views, ``signoff run``
     - -4.4
     - -12.9
     - +7.8
     - 0
     - 0
     - 6,548.5
     - 0.23% added or moved
     - Repair on the routed layout and the first new sign-off
   * - h10b
     - sau_head, fixed outline
     - tree stage with the port-register bypasses held to 30 um, global route stopped on overflow
     -
     -
     -
     - 48
     -
     -
     -
     - Port-register window at the partition
   * - h10
     - sau_head, fixed outline
     - h9b's placement, port registers balanced round the all-register mean, routed, hold stage with a full route, final, views, ``signoff run``
     - +11.7
     - 0
     - +12.0
     - 0
     - 0
     - 6,512.5
     - B0's ECO: 0.20% added or moved, 6 clock pins over 110 ps that B0 may not change
     - Port-register window at the partition
   * - t12
     - sau_top, h9b's final views
     - synthesis to final with case analysis on the tied outputs, the new grid and the routed clock trim, ``signoff run``
     - -9.2 (12 endpoints)
     - -32.7
     - +6.4
     - 0
     - 0 (102 M4.S.2 deck markers inside the partitions)
     -
     -
     - Top: tied outputs, supply grid and a clock trim on extracted wires
   * - B0 on h10
     - sau_head, revision B0
     - ECO in both modes (not routed)
     -
     -
     - +7.0 (estimated)
     -
     -
     -
     - 0.20% added or moved (69 added, 79 resized, 26 moved)
     - Port-register window at the partition
   * - h11
     - sau_head, fixed outline
     - h10's eco database, repair stage with the clock-pin repair and a full route, last-violation stage with a full route, final, views, ``signoff run`` (SIGNOFF PASS)
     - +15.3
     - 0
     - +6.6
     - 0
     - 0
     - 6,527.9
     - B0's ECO: 0.23% added or moved, clock tree unchanged, 0 clock pins over 100 ps at SS
     - Clock-pin transition and the last violations
   * - t13
     - sau_top, h10's final views
     - synthesis to final with the delay-cell trim in the hold stage, ``signoff run`` (mutants, deck and levels not ended)
     - +13.5
     - 0
     - +3.9
     - 0
     - 0 router markers
     -
     - 1 hold endpoint at -1.1 ps (FF, 10 ps uncertainty), 126 pins over 110 ps
     - Clock-pin transition and the last violations
   * - B0 on h11
     - sau_head, revision B0
     - ECO in both modes (not routed)
     -
     -
     - +3.0 (estimated)
     -
     -
     -
     - 0.23% added or moved (78 added, 109 resized, 30 moved)
     - Clock-pin transition and the last violations
   * - h12
     - sau_head, fixed outline
     - h11's last-violation database, final stage with the supply vias at three macros' pin edge moved clear of the wire ends, views, ``signoff run`` (SIGNOFF PASS)
     - +15.3
     - 0
     - +6.6
     - 0
     - 0
     - 6,527.9
     - B0's ECO: 0.23% added or moved, clock tree unchanged
     - Supply vias at the macro edges, the top on final views, B0's last violations
   * - t14
     - sau_top, h12's final views
     - synthesis to final, views, ``signoff run`` (first run failed only on two pending rows with nothing under them, which were removed)
     - +17.0
     - 0
     - +3.2
     - 0
     - 0 router markers, deck passes
     - 4,595.5
     - 2 hold endpoints, worst -1.1 ps (func, FF, 10 ps uncertainty), 99 pins over 110 ps at SS, of 28,965 instances
     - Supply vias at the macro edges, the top on final views, B0's last violations
   * - B0 on h12
     - sau_head, revision B0
     - ECO in both modes, route, final, views, ``signoff run`` (SIGNOFF FAIL, electrical); last-violation stage, second run not ended
     - +17.9
     - 0
     - +2.6
     - 0
     - 0
     - 6,541.3
     - 0.23% added or moved by the ECO; 15 pins over 110 ps after the route
     - Supply vias at the macro edges, the top on final views, B0's last violations
   * - B0 on h12, last-violation stage
     - sau_head, revision B0
     - third run of the last-violation stage on B0's route: repair on B0's extraction, full route (12 iterations, 2 markers left, stage stopped)
     - +14.3
     - 0
     - +3.3
     - 0
     - 2 router markers
     -
     - 5 cells added, 21 resized; no pin over 110 ps on the extraction before the route
     - B0: the partition's last-violation route, the top's scripts
   * - B0 top trial on t14
     - sau_top, revision B0 scripts on A0's partition views
     - ECO in both modes (a test of the scripts, not a B0 result), B0's route, the last-violation stage up to its route
     - +23.8 (-6.0 after B0's route)
     - 0
     - +3.8
     - 0
     - 0 router markers after B0's route, no wire on M8
     -
     - 0.74% added or moved (174 added, 110 resized, 41 moved), clock tree unchanged
     - B0: the partition's last-violation route, the top's scripts
   * - B0 on h12, last-violation stage, fourth run
     - sau_head, revision B0
     - last-violation stage at 20 route iterations (0 markers after 8), final stage and views
     - +13.9
     - 0
     - +3.1
     - not reported
     - 0 router markers
     -
     - 13 added, 21 resized; 4 pins over 110 ps after the route (worst 160.7 ps), two resized OR4x2 cells taken 16 and 18 um by the legalizer
     - B0: legalization by shifting, and B0's sign-off runs
   * - B0 on h12, last-violation stage, fifth run
     - sau_head, revision B0
     - legalization with the cells within 6 um of far-moved cells free; stopped before its route
     -
     -
     -
     -
     -
     -
     - 230 cells moved, farthest 11.29 um
     - B0: legalization by shifting, and B0's sign-off runs
   * - B0 on h12, last-violation stage, sixth run
     - sau_head, revision B0
     - shifting legalization, full route (0 markers after 9 iterations), threshold swap, final, views, ``signoff run`` (SIGNOFF PASS, 29 checks)
     - +18.7
     - 0
     - +3.3
     - not reported
     - 0 router markers, deck passes
     - 6,543.7
     - 0.46% added or moved (91 added, 129 moved, 130 resized), clock tree unchanged; 113 cells moved by the legalization, farthest 4.14 um; 2 drivers to LVT by the swap; worst transition 102.8 ps
     - B0: legalization by shifting, and B0's sign-off runs
   * - B0 on t14, on the B0 partition
     - sau_top, revision B0
     - ECO in both modes on the sixth run's partition views, B0's route (0 markers after 5 iterations), last-violation stage (0 markers after 5 iterations), threshold swap (none needed), final, views, ``signoff run`` (first: 29 checks passed, drc ended in ERROR when the disk filled; second: SIGNOFF PASS, 30 checks, setup +21.3 ps, hold +3.7 ps)
     - +24.2
     - 0
     - +1.7
     - not reported
     - 0 router markers, deck passes
     -
     - 0.80% added or moved (175 added, 56 moved, 157 resized), clock tree unchanged; flat timing with the B0 partition: setup +8.6 ps, hold +3.3 ps; IR sum VDD 1.903%, VSS 1.933%
     - B0: legalization by shifting, and B0's sign-off runs
   * - make signoff at 62395d2, A0
     - sau_head and sau_top, revision A0
     - the whole target in a clean checkout: synthesis to GDS, views, ``signoff run --record`` (SIGNOFF PASS, 27 and 28 checks, the lock not applicable in the clone), every A0 project check passed; layouts and views those of h12 and t14 byte for byte but for date stamps
     - +15.3 (sau_head), +17.0 (sau_top), sign-off
     - 0
     - +6.6 (sau_head), +3.2 (sau_top), sign-off
     - not reported
     - 0 router markers, deck passes
     - 6,527.9 (sau_head), 4,595.5 (sau_top)
     - see B0 row below
     - make signoff from a clean checkout
   * - make signoff at 62395d2, B0
     - sau_head_b0 and sau_top_b0, revision B0
     - the whole target in a clean checkout: B0's ECO stages on the A0 databases above, views, ``signoff run --record`` (SIGNOFF PASS, 28 and 29 checks), every B0 project check passed; layouts and views those of B0 on h12 and B0 on t14 byte for byte but for date stamps
     - +18.7 (sau_head_b0), +21.3 (sau_top_b0), sign-off
     - 0
     - +3.3 (sau_head_b0), +3.7 (sau_top_b0), with 10 ps uncertainty, sign-off
     - not reported
     - 0 router markers, deck passes
     - 6,543.7 (sau_head_b0), 4,622 (sau_top_b0)
     - 0.46% and 0.80% added or moved, clock trees unchanged; hold buffers 4.96%; flat timing setup +8.6 ps, hold +3.3 ps
     - make signoff from a clean checkout
   * - r1
     - sau_head, revision A0, constraints with the macros' 10% on their checks
     - views; ``make signoff`` from an empty build folder, resumed on ea3f9c7 and 2d8a9f2; ``signoff run`` in a folder of its own: SIGNOFF FAIL (routing, LVS, DRC on 25 router markers in one spot; port skew 56.9 ps; one transition 153.3 ps). The last-violation stage of 2d3959f then stopped on 5 markers (its route: setup +0.5 ps, hold +4.1 ps, five pins over 150 ps)
     - +18.1, sign-off (-52.1 after the first route and swap; -1.7 after the routed repair stage, a new session; +17.2 after the last-violation and swap stages)
     - 0 (sign-off)
     - +6.7, sign-off
     - 0 (global route)
     - 25 router markers after the last-violation stage
     - 6,517 (sign-off)
     - bank and row-state pins: setup +185.7 ps at SS, hold +24.3 ps at FF
     - Macro checks with their 10% margin
   * - r2
     - sau_head, revision A0, constraints with the macros' 10% on their checks
     - views; ``make signoff`` from an empty build folder (placement from 3e387fc with the channel between banks 2 and 3 held to 36% cell area at global placement; routed stages on d04187f, routing only the touched nets); ``signoff run --record`` in a folder of its own: SIGNOFF PASS, 27 checks
     - +14.2, sign-off (-38.3 at global route; -40.6 after the first route, +15.0 after the swap)
     - 0 (sign-off)
     - +6.1, sign-off
     - 0 (global route)
     - 0 router markers (first route: 6 passes, 47 min), deck passes
     - 6,471.4 (sign-off)
     - bank and row-state pins: setup +157.2 ps at SS, hold +16.6 ps at FF (``make bank-pins``)
     - Macro checks with their 10% margin
   * - r3
     - sau_head, revision A0, and B0's ECO on it, constraints with the macros' 10% on their checks
     - views (``make final-head views-head`` on ae37111 from an empty build folder, then ``make signoff`` on 69377aa); ``signoff run`` in a folder of its own: SIGNOFF PASS, 28 checks. B0 partition in its route stage and A0 top in detailed route at the end of the working session
     - +14.2, sign-off (as r2)
     - 0 (sign-off)
     - +6.1, sign-off (as r2)
     - not read
     - 0 router markers, deck passes
     - 6,471.4 (sign-off)
     - B0 ECO 0.17% added or moved, setup +27.6 ps, hold +8.8 ps
     - B0 route with kept wires, and make signoff by level
   * - r4
     - sau_head, sau_top and sau_head_b0, revisions A0 and B0, constraints with the macros' 10% on their checks
     - ``make signoff`` on dc59a2f from an empty build folder: A0 partition SIGNOFF PASS, 27 checks; A0 top built, its sign-off run failed the pending check (a stale row) and passed every other check that had finished, its deck still running at the end of the working session; B0 partition's build failed at its abstract check (a B0 wire 0.024 um past A0's obstruction); B0 top not run
     - +14.2 (sau_head), +22.6 (sau_top), sign-off; flat timing -3.3 (func SS)
     - 0 (sign-off); -16.3 flat
     - +6.1 (sau_head), +3.1 (sau_top), sign-off
     - not read
     - 0 router markers at all three levels; deck passes on the A0 partition
     - 6,471.4 (sau_head, sign-off)
     - B0: ECO 0.17% added or moved; last-violation route with kept wires 0 markers in 7 passes; 17 pins over 110 ps after the swap stage, worst 148.8 ps (stage's timing)
     - B0 route with kept wires, and make signoff by level
   * - r4t
     - sau_top, revision A0
     - r4's top from its routed repair stage: swap-top with 41 ps for input-port paths (29c9d4f), final and view stages; ``signoff run --record``: 28 checks passed, none failed, the deck, mutants and record still running at the end of the working session; flat timing and the IR sum pass, the untimed-net check fails (``head_out_weight[14]``, 4.04 fF against 4.00 fF)
     - +48.8, sign-off (+41.2 in the stage)
     - 0
     - +3.1, sign-off
     - not read
     - 0 router markers (r4's route, no wire change)
     - not read
     - flat timing setup +16.8 ps (func SS), hold +3.1 ps (FF); IR sum VDD 1.629%, VSS 1.429%
     - B0 route with kept wires, and make signoff by level
