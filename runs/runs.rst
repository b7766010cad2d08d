Runs
====

Every run that decided something, in order. Slack is at the slow corner for
setup and at the worse of SS and FF for hold, with ideal clocks before the
tree. Area is the standard-cell area of the placed design without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - P1
     - ca8ce43
     - detailed placement
     - -248
     - -1,296
     - -14.8
     - not routed
     - not routed
     - 109,221
     - 15,008
   * - P2
     - 336f20b
     - detailed placement
     - -525
     - -127
     - -6.9
     - not routed
     - not routed
     - 99,119
     - 14,373
   * - E1
     - 336f20b
     - detailed placement, ``ABC_AREA = 1``
     - -504
     - -92
     - -14.8
     - not routed
     - not routed
     - 116,587
     - 15,906
   * - P3
     - 60224de
     - detailed placement
     - -3.6
     - -0.004
     - -15.0
     - not routed
     - not routed
     - 94,920
     - 14,140

Hold before the tree is read with ideal clocks and is repaired after CTS, so
the hold column only shows that nothing is far out. The flow's IR-drop
session on P2 read 1.75 % on VDD at SS with the specified macro powers; this
is an estimate, since the macros are models.

.. list-table:: Exploration past placement
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Note
   * - E2
     - 336f20b
     - clock tree with repair
     - -0.09
     - -50.2
     - 11,524
     - stock tree settings, macros on the tree builder's macro net
   * - E3
     - 7d562e4
     - clock tree alone, three trials on one placement
     - -75 (T3)
     - -75 (T3)
     - not repaired
     - own macro clock buffers and SLVT tree buffers chosen
   * - E4
     - 5519c1c
     - R1's tree rebuilt on its placement, chains stitched again after it
     - +0.17
     - +5.03
     - 5,124
     - against 15,101 with the chains as placed (``runs/e4_scan_restitch.rst``)
   * - E5
     - e3326dd (branch ``unit-gates``)
     - run R4: tree with unit gates and re-stitched chains, global routing
     - -0.27 (tree)
     - +7.99 (tree)
     - 8,161
     - SS insertion 527.6 ps, skew 144.0 ps; global route overflow 39 (``runs/e5_unit_gates.rst``)
   * - E6
     - 43f8e48 (branch ``next``)
     - own trunk, hub and taps, gated nets built alone, delay buffers to balance; tree step only
     - not read
     - not read
     - not run
     - SS 327.3 to 362.5 ps, skew 35.3 ps; FF skew 31.5 ps, placement estimates (``runs/e6_two_level_tree.rst``)
   * - E6, T7 to T10
     - 64f9006 to df6443f (branch ``next``)
     - whole hook after the tree on R4's placement: balancing, ring delay, repair, shift-mode hold repair
     - +13.88 (T8, estimate)
     - +4.50 (T8, estimate)
     - not run
     - T8 SS 332.3 to 365.2 ps, skew 33.0 ps; T9 (taps out) 303.4 to 350.3 ps, skew 46.8 ps (``runs/e6_two_level_tree.rst``)
   * - E7, T11a to T11c
     - 674b79c, with the re-stitch and dummy-load fixes from the tree step (R6's synthesis and floorplan)
     - placement at densities 0.56 and 0.50, and one site of padding a side at 0.60; global routing, and for T11c detailed routing at the default iteration limit
     - -9.77 (T11c, tree, estimate)
     - +5.96 (T11c, tree, estimate)
     - T11c: 1,531 and 1,181 (shift) at the tree, 206 at global routing
     - T11c's detailed routing left 41,427 violations after the first pass (61 min) and 6,323 after the second (85 min, 45.5 GB), and was stopped in the third; lower densities delayed the tree's target to 373.9 and 389.8 ps; padding cut the first pass from 73 to 61 min with the same mix of violations (``runs/e7_routing_trials.rst``)
   * - E7, T12d to T13f
     - c6b879b (as d919c71) to 14a78ff (R6's placement)
     - tree step: delay behind the gates, leaves within 25 um, ring delay in passes, tap roots beside the hub
     - +9.93 (T13f, estimate)
     - +4.21 (T13f, estimate)
     - T13f: 2,540 and 503 (shift) at the tree
     - T13f SS 318.3 to 351.3 ps, skew 33.1 ps (placement estimates); delay buffers at idle 151 to 72 (``runs/e7_routing_trials.rst``)
   * - E8, D1 to D3, A70, T14 to T16
     - 5bd04d1 and 93974a1 (T11c's databases for D, A and T14; R7's placement for T15)
     - router's first pass, stopped early; global routing; balancing in the tree step
     - not read
     - not read
     - not counted
     - router memory follows the routed share of the block, not threads (12.3 GB at 10 % with 15 threads, 11.6 GB with 12); adjustments 0.70, 0.55, 0.35 on M2 to M4: M2 demand -26 %, first-pass count -12 % at 60 %, in the flow (93974a1); a two-level gate-tap tree raised the target from 349.9 to 372.5 ps; R7's target 373.1 ps comes from its placement; the gate tap fed from the trunk's port buffer (T16) took it to 342.8 ps, in the flow (``runs/e8_router_and_tree.rst``)
   * - E9, clips A, B and S
     - 93974a1 (a 40 x 40 um window of R7's global-routed database)
     - router's first and second passes on the clip
     - not read
     - not read
     - not counted
     - a sparse M1-to-M2 via array on the rails left the router's counts and time as they were (memory -1.1 GB on the clip); spreading the cells by 1.21 in area cut violations by 2 to 5 % and raised CPU time by 13 to 22 %; neither goes into the flow (``runs/e9_router_clips.rst``)
   * - E10, T18, clips D0 and D1
     - 578fc20 with six complex-cell families on the don't-use list (T18); R6's report for the marker count
     - placement (T18); router's first and second passes on clips of the placed blocks
     - not read
     - not read
     - not counted
     - ``AO221x1``, ``OA211x2`` and ``AO32x1`` carry 62 % of R6's M2 end-of-line markers on 9.8 % of the cell area; without them (3.9 % more cell area) a clip's router met 57 % and 90 % fewer violations after its first two passes, for 15 to 17 % less CPU time; not in the flow yet (``runs/e10_access_cells.rst``)

   * - E11, T19
     - 81af49f (R7's placement, the tree stage to the balancing)
     - balancing with delay chains placed where there is room, each pass legalized
     - not read
     - not read
     - not counted
     - the table macro's hold misses in R7b trace to a delay chain spread 30 um across the macro channel by the tree stage's legalization (its clock 429.7 ps against a 373.1 ps target, placement estimates); with the change every macro clock came at 323.8 to 338.4 ps and the latest sink at 344.6 ps against a 342.8 ps target (``runs/e11_macro_clock_chain.rst``)
   * - T20
     - 6b5b6ff (R8's placement, the tree stage to the balancing)
     - the ring chain behind a tree buffer beside the ring tree's root
     - not read
     - not read
     - not counted
     - the chain and its buffer at (177.5, 187.5) um, 9 chain buffers, latest ring sink 311.4 ps on placement estimates (R8: 8 buffers at the port, 302.3 ps; 349 to 432 ps at SS once extracted); not routed
   * - T21
     - 8cbd38c (R8's tree database, global routing)
     - clock nets on M4 to M7 (as R8), M3 to M7, M5 to M7, or with the tree's non-default rule on every clock net
     - not read
     - not read
     - no overflow for M4 and M3 up; overflow for M5 up and for the rule, both stopped
     - TT on global-route parasitics: 76 clock pins over 60 ps (worst 85.6 ps) as R8, 71 (145.6 ps) from M3; detours where M4 to M7 are full, not fixed by layers or width (``runs/r8_access_cells.rst``)

   * - E12, T22 to T27
     - the commits of this record's changes (R8's placement, the tree and global-route stages)
     - clock leaves split, trunk rule, chains beside their loads and never across a macro, ICGx4 group gates, clock cells held after the balancing; the global-route stage reading its own database again and repairing until clean
     - T22 and T25 after global routing: +16.3 (global routes)
     - T22: +8.1 after the new hook; T25: +7.9 as the stage left it (R8's stage database: -43.3 at FF)
     - not counted
     - register clock pins over 60 ps at TT on the stage's own routes: 128 (R8) to 5 (T22) and 0 (T25); core clock arrival at SS on T25's global-route database 290 to 356.5 ps (T24's tree: 278.5 to 458.0); before the stage's repair setup -176.6 ps on T25's routes from 71 ps of skew between the list unit and the stage memory; balancing on global routes stopped the router with GRT-0183 (T26) or, rerouting whole, made the tree later (T27: 292.8 to 418.4 ps) and the stage 34 min longer; not detailed-routed (``runs/e12_clock_leaves.rst``)
   * - E13, clips A and B
     - adccc34 (a 40 x 40 um window of the placed database of R11's first start, on the frozen core)
     - router to convergence on the clip, stock schedule (A) and a schedule whose later passes reroute only around violations (B)
     - not read
     - not read
     - not counted
     - A: 681, 18, 4, 0 violations in 292 s; B: 681, 40, 0 in 468 s at 8.4 GB; the stock schedule stays, in the project's own routing step (``runs/e13_router_schedule.rst``)

.. list-table:: First full pass
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
   * - R1, tree
     - 5519c1c
     - clock tree with repair
     - -2.9
     - -26.3
     - not routed
     - not routed
     - 113,992
   * - R1, global route
     - 5519c1c (flow f22ea7e)
     - global routing with repair
     - +0.1
     - 8 or more
     - 0
     - not routed
     - 114,776
   * - R1, detailed route
     - 5519c1c (flow f22ea7e)
     - first pass of detailed routing, then stopped
     - not read
     - not read
     - 0
     - 65,537
     - 114,776

   * - R2, tree
     - 5519c1c (flow 73361c3, clean clone)
     - clock tree with repair
     - +0.07
     - -25.5
     - not routed
     - not routed
     - not counted
   * - R2, global route
     - 5519c1c (flow 73361c3, clean clone)
     - global routing with repair
     - +0.6
     - 8 or more
     - 0
     - not routed
     - 115,818
   * - R2, detailed route
     - 5519c1c (flow 73361c3, clean clone)
     - first pass of detailed routing, twice; second iteration stopped
     - not read
     - not read
     - 0
     - 45,547
     - 115,818
   * - R3, global route
     - 5519c1c (R2's placement, re-stitch of commit 17dad6f)
     - tree and global routing with repair
     - +0.07
     - 8 or more
     - 0
     - not routed
     - 106,160
   * - R5
     - 5519c1c (flow be7ff21, clean clone)
     - whole ``make signoff``: one detailed-routing pass, GDS, verdict FAIL
     - -35.2 (sign-off, extracted)
     - -0.3 func, -119.5 shift (sign-off)
     - 0
     - 29,954
     - 106,160

   * - R6
     - 57d6016 (RTL with unit gates, clean clone)
     - whole ``make signoff`` with the two-level tree: one detailed-routing pass, GDS, verdict OPEN
     - +4.1 (sign-off, extracted)
     - -4.6 func, -77.6 shift (sign-off)
     - 0
     - 29,596
     - 101,420
   * - R7
     - 93974a1 (R6's RTL with the elaboration check of f72fe2e, clean clone)
     - whole ``make signoff`` with padding, new layer adjustments and the router uncapped; stopped in the router's third pass
     - +14.4 (global route, estimate)
     - +8.0 (global route, estimate)
     - 0
     - router's count 38,387 after the first pass, 4,881 after the second
     - 95,569 after detailed placement
   * - R7b
     - 93974a1 (R7's checkout and build folder, from its global-routed database)
     - R7's router run again to its end: no violation after seven passes (4 h 52 min); ECO step started, not finished
     - +0.3 (sign-off before the ECO step, extracted)
     - -100.5 (sign-off before the ECO step)
     - 0
     - router's count 0; sign-off's routing and LVS checks pass, DRC one V1.S.2 marker on 100 of 500 windows
     - 108,827 in the router
   * - R7c
     - 93974a1 (R7's checkout and build folder, R7b's routed database)
     - ECO step: extraction and repair done, then ended by the kernel for want of memory at 46.5 GB a fifth of the way through the router's first pass over the whole block
     - +0.26 before repair, extracted
     - -100.46 before repair
     - 0
     - not routed after the ECO's changes (400 cells new, resized or moved)
     - not counted
   * - R8
     - a1c971e, 81af49f from the tree stage, 0d56465 from global routing (clean clone, 15 threads); resumed once in its build folder
     - whole ``make signoff`` without six complex-cell families: detailed routing converged with no violation after nine passes (3 h 33 min, routed database after 5 h 30 min); the ECO step's router ended by the kernel at 49.0 GB in its first pass; whole ``signoff run`` and own checks on the routed database before the ECO step: SIGNOFF FAIL, 24 passed; with the reporting-only ECO step (969e8f4) ``make signoff``'s verdict: 24 passed, record failed (R6's recorded figures), drc, slack, clocks and electrical open; run again with ``--record`` at 091a388: SIGNOFF OPEN, 24 passed, drc, slack, clocks and electrical open, R8's figures in ``runs/signoff.csv``
     - -6.3 (sign-off before the ECO step, extracted)
     - -96.7 shift at SS, -38.8 func at FF (sign-off before the ECO step)
     - 0
     - router's count 0; sign-off's routing and LVS pass, DRC one V1.S.2 marker on 100 of 500 windows; clock slew 169.65 ps at TT
     - 105,289
   * - R9
     - dcafd16 (clean clone, 15 threads); resumed once after the router in its build folder
     - whole ``make signoff`` of the tree and global-route fixes: router started after 1 h 31 min and converged with no violation after seven passes (4 h 16 min, routed database after 5 h 53 min, stage peak 47.2 GB); reporting-only ECO step; ``make signoff``'s ``signoff run --record``: SIGNOFF FAIL, 24 passed, drc, clocks and electrical failed only on their stale pending rows, slack open on one shift-mode hold endpoint; own checks: clock tree passes at every corner (SS 273.7 to 333.6 ps, skew 59.9 ps), idle power 17.8 % of full load (estimate) fails; trials T28 to T30 of the twelve unit gates (tree stage only)
     - +2.5 (sign-off, extracted)
     - -27.0 shift at SS on 1 endpoint; func +0.5 at FF (sign-off)
     - 0
     - router's count 0; sign-off's routing, LVS and DRC pass; clock slew 52.9 ps at TT
     - 104,382
   * - R10
     - bd72fd9 (clean clone, 15 threads)
     - whole ``make signoff`` of the twelve unit gates, the tap roots beside the hub, the two hubs and the global-route stage's shift-mode hold repair: router started after 2 h 40 min (tree stage's repair 38 min, global-route stage 67 min); balancing target 329.5 ps; shift hold on global routes +0.9 to +8.1 ps with 2 buffers; first router pass 31,336 violations in 49 min; the session ended in the second pass, no routed database
     - +12.0 (global routes)
     - +8.1 (global routes, func and shift)
     - 0
     - not finished
     - not counted
   * - R11
     - adccc34's RTL at 3e766b7 (clean clone, 15 threads); from the tree stage at 821a31e on the same placement; resumed at a815bdb and from the ECO step at eded2ba and 5e20a11 in its build folder
     - mended RTL on the two-row core margin; first start stopped at the floorplan check (55.16 %), first tree stage stopped (north unit gates behind the builder's wire repair, target 366.3 ps); second tree stage target 340.3 ps, setup -23.7 ps after its repair; global-route stage setup +6.0 ps, hold +8.0 ps in both modes; router started 51 min after the tree stage and converged with no violation after seven passes in 1 h 54 min (31,668, 3,041, 1,660, 33, 4, 4, 0; peak 45.5 GB), routed database 2 h 47 min after the tree stage's restart; at a815bdb SIGNOFF OPEN (slack only: -3.4 ps setup, -6.6 ps hold) with ``make signoff`` exiting 0; at eded2ba the ECO step's nine threshold-voltage swaps and SIGNOFF PASS, 28 passed; again at 5e20a11 (comments moved in the ECO scripts) with the same figures, own checks PASS and ``make signoff`` exit status 0
     - +2.2 (sign-off after the ECO step, extracted; -3.4 before it)
     - +1.6 at FF, func and shift (sign-off after the ECO step; -6.6 before it)
     - 0
     - router's count 0; sign-off's routing, LVS and DRC pass; clock slew 59.0 ps at TT
     - 105,521

R11's record is ``runs/r11_mended_rtl.rst``. R10's record is ``runs/r10_unit_gates.rst``. R9's record is ``runs/r9_tree_routed.rst``. R7's record is ``runs/r7_padded_routing.rst``, R7b's ``runs/r7b_router_restart.rst``. R8's is ``runs/r8_access_cells.rst``. R7c's is ``runs/r7c_eco_step.rst``. R6's record is
``runs/r6_two_level_tree.rst``, and ``runs/signoff.csv`` now holds the figures of its ``signoff run --record``.

R5's slack is sign-off's, on extracted parasitics; its verdict and misses are
in ``runs/r5_first_verdict.rst``.

R1's slack is the flow's own reading with placement or global-route
parasitics at the worse corner, not sign-off's. Cells are counted by
``scripts/slvt_share.tcl`` and include the tree and hold buffers (15,242 hold
buffers after the tree, 771 more after global routing).
