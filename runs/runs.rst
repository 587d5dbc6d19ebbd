Runs
====

Every flow run that decided something, in order. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty.
Runs 1 to 5 give it with estimated parasitics and ideal clocks before
timing repair, as the flow reports it after placement; runs 6, 8 and 9 with
the built tree and the flow's estimates; runs 7, 10, 11, 12 and later as the
sign-off command reads the routed database. Hold is at the fast corner unless noted.
Figures that involve the SRAM macros rest on their typical-only views and
are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Record
   * - 1
     - working tree of 23:22, before 2846744
     - global placement
     - 202,298
     - 74.1%
     - -827
     - -1,195
     - -11.4
     - 2,076
     - not run
     - ``r01_first_placement.rst``
   * - 2
     - as run 1
     - global placement, 429 x 286 um core
     - 199,998
     - 51%
     - -383
     - -639
     - not run
     - 7
     - not run
     - ``r02_wide_outline.rst``
   * - 3
     - b234f88, three lanes
     - detailed placement
     - 83,389
     - 56%
     - -75.5
     - -2.5
     - -11.7
     - 0 at global placement
     - not run
     - ``r03_three_lanes.rst``
   * - 4
     - 35166fe, egress grant registered
     - detailed placement
     - 82,829
     - 56%
     - -146.8
     - -34.5
     - -12.4
     - not read
     - not run
     - ``r04_r05_lane_stall.rst``
   * - 5
     - 3636198, packer skid register
     - detailed placement
     - 82,928
     - 56%
     - -23.8
     - -0.15
     - -14.9
     - 0
     - not run
     - ``r04_r05_lane_stall.rst``
   * - 6
     - 3636198, clock-tree settings of 1831f3b
     - clock tree, global route (trial)
     - 102,602 nets
     - 58%
     - -217.4
     - -52.9
     - -175.6
     - 0
     - not run
     - ``r06_clock_tree_trial.rst``
   * - 7
     - 3636198, run 6's global route
     - GDS, full sign-off
     - 102,591 standard cells
     - 58.1%
     - -206
     - -51.6
     - -267 at SS
     - 0
     - pass; 6 router markers
     - ``r07_trial_route.rst``
   * - 8
     - working tree before 38c0a22, lanes ungated
     - clock tree
     - not read
     - 57%
     - -13.2 (gates split)
     - not read
     - -82.3
     - not run
     - not run
     - ``r08_r09_clock_gates.rst``
   * - 9
     - 38c0a22, flow of 30d4b11
     - global route
     - 93,828 placed
     - 57%
     - -72.4
     - -3.8
     - -26.8
     - 0
     - not run
     - ``r08_r09_clock_gates.rst``
   * - 10
     - 38c0a22, flow of 30d4b11, clean build
     - GDS, full sign-off, own checks
     - 94,050 standard cells
     - 57.3%
     - -34.0
     - -0.82
     - -17.5 (func), -47.9 (shift, SS)
     - 0
     - pass
     - ``r10_first_signoff.rst``
   * - 11
     - 38c0a22, flow of 9b7ff41, clean build
     - GDS, full sign-off (recorded)
     - 84,684 synthesized
     - 56% at the floorplan
     - -34.4
     - -0.76
     - -10.1 (func), -78.5 (shift, SS)
     - 0
     - 41 V7 enclosure markers
     - ``r11_grid_and_gates.rst``
   * - 12
     - 38c0a22, flow of 05913cb, clean build
     - GDS, full sign-off (recorded), own checks
     - 84,244 synthesized, 13,968 um2 of logic routed
     - 57.85% of the core with macros
     - -27.2
     - -0.12
     - -33.0 (func and shift, FF); none at SS
     - 0
     - pass
     - ``r12_gate_spots_and_margins.rst``
   * - 13
     - 38c0a22, flow of 9a83716 to 86fcdda, from run 12's placement
     - clock tree and global route (trials, not routed)
     - as run 12
     - 58% at the tree
     - 0.0 after repair (flow's estimate)
     - 0.0
     - -3.4 and -3.8 (flow's estimate)
     - not reached
     - not run
     - ``r13_port_balance_trials.rst``
   * - 14
     - 38c0a22, flow of 586ab2f, from run 12's synthesis
     - GDS with the ECO, full sign-off, own checks
     - 84,244 synthesized, 13,903 um2 of logic routed
     - 54.14% of the core with macros
     - -4.1
     - -0.005
     - -11.2 (FF, func and shift), -1.1 at TT
     - 0
     - fail (router's patches lost before the ECO wrote its database)
     - ``r14_frozen_outline.rst``
   * - 15
     - 38c0a22, flow of 59ba444 (release 1.0), clean build
     - GDS with the ECO, full sign-off (recorded) and ``--release``, own checks
     - 84,244 synthesized, 14,322 um2 of cells routed
     - 54.61% of the core with macros
     - -8.2
     - -0.013
     - -9.5 (FF, func and shift); none at SS or TT
     - 0
     - pass
     - ``r15_release.rst``
   * - 16
     - 38c0a22, second ECO round trials on a copy of run 15's ECO database
     - the second round only, stopped or failed before a database
     - as run 15
     - as run 15
     - +11.0 (the round's estimate before its route)
     - 0.0 (estimate)
     - +10.1 (estimate)
     - 0
     - not run
     - ``r16_second_eco_round.rst``
   * - 17
     - 38c0a22, flow of 44dc79f, clean build (stages to the first ECO round byte-identical to run 15)
     - GDS with the ECO in two rounds, full sign-off (recorded), own checks
     - 84,244 synthesized, 14,327 um2 of logic routed
     - 54.61% of the core with macros
     - +10.9
     - 0.0
     - -0.5 (FF, func and shift, 1 endpoint); met at SS and TT
     - 0
     - pass
     - ``r17_second_round.rst``
   * - 18
     - 38c0a22, ECO rounds two and three of a92f155 on a copy of run 17's first-round database
     - GDS with the ECO in three rounds, full sign-off (not recorded)
     - 84,244 synthesized, 14,327 um2 of logic routed
     - 54.61% of the core with macros
     - +10.7
     - 0.0
     - +12.1
     - 0
     - pass
     - ``r18_hold_round.rst``
   * - 19
     - 38c0a22, flow of a6cca23, clean build (databases byte-identical to runs 15, 17 and 18 where the flow is the same)
     - GDS with the ECO in three rounds, full sign-off (recorded, SIGNOFF PASS), own checks
     - 84,244 synthesized, 14,327 um2 of logic routed
     - 54.61% of the core with macros
     - +10.7
     - 0.0
     - +12.1; +25.0 at TT, +33.6 at SS
     - 0
     - pass
     - ``r19_signoff_pass.rst``
   * - 20
     - 38c0a22, flow of b1791a3, clean build (databases byte-identical to run 19)
     - GDS with the ECO in three rounds, full sign-off (SIGNOFF PASS, lock and record among 29), own checks
     - 84,244 synthesized, 14,327 um2 of logic routed
     - 54.61% of the core with macros
     - +10.7
     - 0.0
     - +12.1; +25.0 at TT, +33.6 at SS
     - 0
     - pass
     - ``r20_release_rebuild.rst``
   * - 21
     - ECO RTL of c1b3289 (release 1.1 with eco/rtl.patch) on run 20's routed database
     - write-back ECO placed, scan-stitched, clocked, repaired and detail-routed; extracted, not repaired on the extraction, no GDS
     - 3,085 imported, about 5,900 added in all, 446 removed
     - not measured
     - -1,374.6 extracted (-59.7 placement estimate)
     - -139.9 extracted (-443.2 placement estimate)
     - -271.2 extracted, either corner (-129.5 placement estimate)
     - not measured
     - 0 router violations, 0 antenna violations; no DRC deck run
     - ``r21_writeback_eco_trial.rst``
   * - 22
     - ECO RTL of c1b3289 on run 20's routed database
     - placement trials of the write-back ECO, then detailed route, extraction and one repair round on the extraction; no GDS
     - 3,085 imported, about 6,200 added or changed, 446 removed
     - not measured
     - -66.7 extracted after the repair round (-13.9 on the stage's own global routes)
     - -1.24 extracted
     - +7.1 extracted
     - not measured (incremental global route with -allow_congestion)
     - 0 router violations, 0 antenna violations; no DRC deck run
     - ``r22_writeback_eco_placement.rst``
   * - 23
     - ECO RTL of c1b3289 on run 20's routed database
     - write-back ECO with two delay cells on the slot's clock, detail-routed and extracted; the first repair round's route stopped (DRT-1231)
     - 3,085 imported, 6,403 added or changed before the repair rounds, 446 removed
     - not measured
     - -100.1 extracted (-10.3 on the stage's own global routes)
     - -1.39 extracted
     - -60.4 extracted
     - not measured (incremental global route with -allow_congestion)
     - 0 router violations, 0 antenna violations after the ECO's route; no DRC deck run
     - ``r23_writeback_eco_late_slot.rst``
   * - 24
     - ECO RTL of c1b3289 on run 20's routed database
     - write-back ECO placement stage only (one delay cell on the slot's clock, closing SLVT swaps at a 100 ps margin); not routed
     - 3,085 imported, 6,155 added or changed, 446 removed
     - not measured
     - -44.1 on its global routes in a fresh session (-5.4 in the stage's own)
     - -0.017 in the stage's own session
     - not measured in a fresh session
     - not measured
     - not run
     - ``r23_writeback_eco_late_slot.rst``
   * - 25
     - bec5c4e (repairs after release 1.1, before the input queues)
     - global route
     - 88,449 synthesized
     - 55% after the global-route repair
     - -92.6 on global routes
     - -4.37
     - -7.7
     - 0
     - not run
     - ``r25_repaired_rtl_trial.rst``
   * - 26
     - cef51cc (the repaired RTL with input queues, static pipelines and job overlap)
     - global route
     - 94,530 synthesized
     - 57% after the global-route repair
     - -21.2 on global routes
     - -0.217
     - -29.2
     - 0
     - not run
     - ``r26_repaired_rtl_grt.rst``
   * - 27
     - 040d222, clean build
     - stopped in the hold repair at global route; tree database equal to
       run 26's
     - 94,530 synthesized
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - ``r27_clean_build_stopped.rst``
   * - 28
     - cef51cc (run 26's database), flow of 040d222 and 29fbc3f
     - detailed route and sign-off before the ECO; the ECO's first round
       (-175.3 ps setup, -3.1 ps hold and 5 router violations on its own
       extraction)
     - 94,530 synthesized
     - 57% after the global-route repair
     - -41.2 extracted
     - -0.219 extracted
     - -30.2 extracted
     - 0 router violations after 64 iterations
     - pass (190 of 950 windows)
     - ``r28_repaired_rtl_routed.rst``
   * - 29
     - cef51cc (run 28's database), ECO round of 96c21be
     - the ECO's first round again, stopped by lack of memory in its
       detailed route
     - as run 28
     - as run 28
     - +0.7 after the repairs (estimate)
     - not read
     - +20.0 after the repairs (estimate)
     - 97 router violations at the sixth iteration
     - not run
     - ``r29_eco_reorder.rst``
   * - 30
     - ec7df80, pointer file's M6 pairs every 2.16 um
     - clean build to detailed route at 6 threads; the ECO and sign-off
       from a later commit's flow
     - 126,979 instances at global route, taps included
     - 57%
     - -7.2 at sign-off after the ECO (-8.4 extracted before it)
     - -0.019 at sign-off
     - passes at sign-off (-34.9 extracted before the ECO)
     - 0 router violations after 9 iterations (3,725 s)
     - pass (190 of 950 windows)
     - ``r30_pointer_grid_route.rst``
   * - 32
     - ec7df80 (run 30's tree database), global-route hook of 3610a9a
     - global route
     - as run 30
     - as run 30
     - +25.1 with the margin, global-route estimates
     - 0.0
     - not read
     - 0
     - not run
     - ``r32_grt_memory_hold.rst``
   * - 31
     - f07b882, input queues of seven beats
     - clean build to global route, stopped there
     - not read
     - not read
     - +25.0 with the margin, global-route estimates
     - 0.0
     - -22.3, global-route estimates
     - 0
     - not run
     - ``r31_queue_depth_grt.rst``
   * - 33
     - ec7df80 (run 30's placement), hold cells of b0b726a
     - tree and global route (trial, repair at global route not finished)
     - 128,133 instances after the tree, taps included
     - not read
     - -136.4 before the global-route repair
     - -9.6 before the global-route repair
     - +0.7 after the tree, placement estimates
     - not read
     - not run
     - ``r33_early_hold_cells.rst``

   * - 34
     - ec7df80 (run 30's databases), early port registers padded
     - trial: tree stage from run 30's placement, ECO's second round from
       its first round, both with a pad that the flow does not carry
     - as run 30
     - as run 30
     - -22.5 after the second round, extracted (run 30: -18.2)
     - -0.089 after the second round, extracted
     - -2.7 after the second round, extracted
     - 0 router violations after 4 iterations
     - not run
     - ``r34_port_register_pad.rst``
   * - 35
     - b558fca, repaired RTL with input queues of seven beats
     - one uninterrupted ``make signoff`` in a clean clone at 12 threads;
       SIGNOFF OPEN, the listed Huffman-only goal the one open item
     - 126,252 standard cells after routing (``check_vt``)
     - 58.07% of the core with macros
     - +5.9 at sign-off (-43.8 extracted before the ECO)
     - 0.000 at sign-off
     - +5.5 at FF at sign-off (-14.9 extracted before the ECO)
     - 0 router violations (1,690 s)
     - pass
     - ``r35_repaired_rtl_signoff.rst``
   * - 36
     - 3241cb0 (at 09524c5), four-symbol Huffman engine and input queues
       of 24 beats
     - one ``make signoff`` in a clean clone at 12 threads, stopped in
       global route's timing repair, which no longer gained
     - 115,616 synthesized
     - 63% of the core with macros after the tree
     - -126.0 in global route's repair (-507.2 before it; -63.9 after the
       tree)
     - -24.8 in global route's repair
     - -16.4 after the tree
     - none at global route
     - not run
     - ``r36_four_symbol_engine.rst``
   * - 36, patch
     - 3241cb0 with ``r36_engine_pair_chain.patch`` (working copy)
     - ``make place`` at 4 threads, then ``make cts`` at 12, stopped after
       the tree's setup repair
     - not counted
     - not read
     - -33.9 after the tree's setup repair (run 36: -64.1); engine loop
       +1.6 after placement (run 36: -99.8)
     - -0.660 (the repair's startpoint TNS; run 36: -2.958)
     - not read
     - not routed
     - not run
     - ``r36_four_symbol_engine.rst``
