Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 16,600
     - 01_first_synthesis.rst
   * - first bench
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 02_first_bench.rst
   * - first placement
     - detailed placement
     - -1770 (``core_clk``, SS, ideal clocks)
     - -7,166,651
     - not run
     - not routed
     - not run
     - 19,871
     - 03_first_placement.rst
   * - first RTL timing pass
     - detailed placement
     - -1375 (``core_clk``, SS, ideal clocks)
     - -5,757,419
     - not run
     - not routed
     - not run
     - 21,171
     - 04_timing_pass_one.rst
   * - second RTL timing pass
     - detailed placement
     - -1505 (``core_clk``, SS, ideal clocks)
     - -5,864,641
     - not run
     - not routed
     - not run
     - 21,306
     - 05_timing_pass_two.rst
   * - third RTL timing pass, read-buffer side
     - detailed placement
     - -1321 (``core_clk``, SS, ideal clocks)
     - -1,386,275
     - not run
     - not routed
     - not run
     - 20,114
     - 06_timing_pass_three.rst
   * - third RTL timing pass, lookup side (135e36b)
     - detailed placement
     - -1448 (``core_clk``, SS, ideal clocks)
     - -4,764,058
     - not run
     - not routed
     - not run
     - 20,413
     - 06_lookup_timing_pass.rst
   * - third RTL timing pass, lookup side (567a384)
     - detailed placement
     - -1463 (``core_clk``, SS, ideal clocks)
     - -5,157,030
     - not run
     - not routed
     - not run
     - 20,371
     - 06_lookup_timing_pass.rst
   * - clock trees, first builds (3f382ae)
     - clock tree repair
     - -843 (``core_clk``, SS and FF, propagated clocks, placement parasitics)
     - -3,903,662
     - -91 ps, 13,552 hold buffers
     - not routed
     - not run
     - not recorded
     - 07_clock_trees.rst
   * - third pass (1e97d0c), placement
     - detailed placement
     - -1084 (``core_clk``, SS, ideal clocks)
     - -1,573,122
     - not run
     - not routed
     - not run
     - 18,900
     - 08_clock_trees_and_global_route.rst
   * - third pass (1e97d0c), clock trees
     - global routing, stopped in its twelfth extra iteration
     - -398 (``core_clk``, SS and FF, propagated clocks, placement parasitics)
     - -905,163
     - -104 ps, 10,888 hold buffers
     - 239,524 after the first pass
     - not run
     - 21,375
     - 08_clock_trees_and_global_route.rst
   * - third pass (1e97d0c), chains ordered by clock net
     - clock tree repair, trial global routes
     - -398 (``core_clk``, SS and FF, propagated clocks, placement parasitics)
     - -843,525
     - +10 ps, 8,845 hold buffers
     - 174,872 after the first pass
     - not run
     - 21,219
     - 08_clock_trees_and_global_route.rst
   * - north macro rows (2a24208), placement
     - detailed placement
     - -739 (``core_clk``, SS, ideal clocks)
     - -1,044,206
     - not run
     - 8,556 after the first pass
     - not run
     - 18,813
     - 09_routable_floorplan.rst
   * - north macro rows (2a24208), clock trees
     - global routing
     - -327 (``core_clk``, SS and FF, propagated clocks, placement parasitics)
     - -477,476
     - +10 ps, 4,323 delay cells and 180 buffers
     - 25,448 after the first pass
     - not run
     - 20,938
     - 09_routable_floorplan.rst
   * - north macro rows (ddfcb60), global routing at 0.15
     - global routing with its repair
     - -691 (SS and FF, propagated clocks, global-routing parasitics)
     - -965,965
     - -174 ps, 48 more hold cells
     - 0
     - not run
     - not recorded
     - 09_routable_floorplan.rst
   * - fourth RTL timing pass, first placement (1f6e624)
     - detailed placement
     - -504 (``core_clk``, SS, ideal clocks)
     - -122,452
     - not run
     - not routed
     - not run
     - 19,077
     - 10_timing_pass_four.rst
   * - fourth RTL timing pass, fourth placement (e292e29)
     - detailed placement
     - -511 (``core_clk``, SS, ideal clocks)
     - -172,414
     - not run
     - not routed
     - not run
     - 18,876
     - 10_timing_pass_four.rst
   * - fourth RTL timing pass, fourth placement, tree stages without chain reordering
     - clock tree repair
     - -208 (``core_clk``, SS and FF, propagated clocks, placement parasitics)
     - -99,850
     - -48 ps, 10,161 hold buffers, chains not reordered
     - not routed
     - not run
     - 21,606
     - 10_timing_pass_four.rst
   * - fourth RTL timing pass, fifth placement (0a5d9f1)
     - detailed placement
     - -455 (``core_clk``, SS, ideal clocks)
     - -173,792
     - not run
     - not routed
     - not run
     - 18,237
     - 10_timing_pass_four.rst
   * - fourth RTL timing pass, fifth placement, tree stages without chain reordering
     - clock tree repair
     - -125 (``core_clk``, SS and FF, propagated clocks, placement parasitics)
     - -97,042
     - -42 ps, 10,008 hold buffers, chains not reordered
     - not routed
     - not run
     - 20,925
     - 10_timing_pass_four.rst
   * - lost-line fix merged (5afbb24), placement
     - detailed placement
     - -414 (``core_clk``, SS, ideal clocks)
     - -227,043
     - not run
     - not routed
     - not run
     - 18,390
     - 10_timing_pass_four.rst
   * - lost-line fix merged (5afbb24), clock trees
     - clock tree repair
     - -134 (SS and FF, propagated clocks, placement parasitics)
     - -103,317
     - +10 ps, 5,400 delay cells and 98 buffers
     - 32,356 after the first pass at 0.15
     - not run
     - not recorded
     - 10_timing_pass_four.rst
   * - fifth RTL timing pass, first placement (087437c)
     - detailed placement
     - -414 (``core_clk``, SS, ideal clocks)
     - -108,058
     - not run
     - not routed
     - not run
     - 18,126
     - 12_timing_pass_five.rst
   * - fifth RTL timing pass, sixth placement (baed0f2)
     - detailed placement
     - -253 (``core_clk``, SS, ideal clocks)
     - -28,977
     - not run
     - not routed
     - not run
     - 18,313
     - 12_timing_pass_five.rst
   * - fifth RTL timing pass, eighth placement (45c0c1d)
     - detailed placement
     - -231 (``core_clk``, SS, ideal clocks)
     - -30,594
     - not run
     - not routed
     - not run
     - 18,382
     - 12_timing_pass_five.rst
   * - fifth RTL timing pass, ninth placement (a14944b)
     - detailed placement
     - -220 (``core_clk``, SS, ideal clocks)
     - -36,299
     - not run
     - not routed
     - not run
     - 18,405
     - 12_timing_pass_five.rst
   * - first route (5afbb24 RTL, trees without clock rules, 6391352)
     - global routing and its slew repair; detailed routing stopped (DRT-0255, SRAM pins off the M4 tracks)
     - -273 (``core_clk``, SS and FF, global-routing parasitics)
     - -193,323
     - -54 ps, not repaired
     - 0 after 10 extra iterations at 0.10
     - not reached
     - not recorded
     - 11_first_route.rst
   * - sixth RTL timing pass, RTL of a14944b placed again (6067605)
     - detailed placement
     - -326 (``core_clk``, SS, ideal clocks)
     - -30,891
     - not run
     - not routed
     - not run
     - 18,410
     - 13_timing_pass_six.rst
   * - sixth RTL timing pass, first placement (62eec8d)
     - detailed placement
     - -185 (``core_clk``, SS, ideal clocks)
     - -18,105
     - not run
     - not routed
     - not run
     - 18,564
     - 13_timing_pass_six.rst
   * - sixth RTL timing pass, third placement (1cebd4f)
     - detailed placement
     - -297 (``core_clk``, SS, ideal clocks)
     - -10,470
     - not run
     - not routed
     - not run
     - 18,532
     - 13_timing_pass_six.rst
   * - sixth RTL timing pass, sixth placement (8f6d705)
     - detailed placement
     - -214 (``core_clk``, SS, ideal clocks)
     - -15,232
     - not run
     - not routed
     - not run
     - 18,563
     - 13_timing_pass_six.rst
   * - detailed route of 00dd767 (M5 every 2.7 um)
     - detailed routing, stopped in its fourth iteration
     - -191 (``core_clk``, SS, global-routing parasitics)
     - -91,644
     - -62 ps, not repaired
     - 0 after 11 extra iterations at 0.10
     - 132,876 after three iterations
     - 18,405
     - 14_grid_via_stacks.rst
   * - grid trial (42a3f04, M5 every 10.8 um, layered reserves)
     - detailed routing, stopped in its third iteration
     - -210 (``core_clk``, SS, global-routing parasitics)
     - -90,728
     - -60 ps, not repaired
     - 0 after 11 extra iterations
     - 74,600 after the second iteration (155,637 after the first)
     - 18,425
     - 14_grid_via_stacks.rst
   * - present flow with cleared gaps (982e965, RTL of 8f6d705)
     - detailed routing, stopped in its third iteration
     - -238 (``core_clk``, SS, global-routing parasitics)
     - -114,275
     - -48 ps, not repaired
     - 0 after 14 extra iterations
     - 79,297 after the second iteration (173,305 after the first)
     - not recorded
     - 14_grid_via_stacks.rst
   * - gates drive their registers, density 0.55 (8f6d705 RTL, a30d4bf)
     - global routing, stopped
     - -172 (``core_clk``, SS, after the tree's repair)
     - -108,122
     - +10 ps after the tree's repair
     - 12,564 in the first pass; not converged after 61 extra iterations
     - not run
     - not recorded
     - 15_gate_trees_and_density.rst
   * - gates drive their registers, density 0.65 (a30d4bf with 0.65)
     - global routing and its slew repair
     - -166 (``core_clk``, SS, global-routing parasitics)
     - -91,036
     - -55 ps, not repaired
     - 0 after 14 extra iterations
     - not run
     - 19,738
     - 15_gate_trees_and_density.rst
   * - gates drive their registers, density 0.60 (flow, fcc6c10)
     - detailed routing bounded to three iterations, fill, GDS, final reports, full sign-off run
     - -340 (``core_clk``, SS, extracted from a route that is not clean)
     - -107,074
     - -501 ps at SS on ``rd_fclk0``, -171 ps on ``core_clk``
     - 0 after 23 extra iterations
     - 52,025 after the third iteration
     - 19,962 at global routing
     - 15_gate_trees_and_density.rst
   * - seventh RTL timing pass, RTL of 8f6d705 placed again (9cc45fa)
     - detailed placement
     - -191 (``core_clk``, SS, ideal clocks)
     - -13,687
     - not run
     - not routed
     - not run
     - 18,676
     - 16_timing_pass_seven.rst
   * - seventh RTL timing pass, third step (835aeef)
     - detailed placement
     - -201 (``core_clk``, SS, ideal clocks)
     - -8,557
     - not run
     - not routed
     - not run
     - 18,489
     - 16_timing_pass_seven.rst
   * - pin-edge room, compact clock gates, density 0.65 (2d08cc1, RTL of 8f6d705)
     - detailed routing bounded to three iterations, fill, GDS, final reports, full sign-off run
     - -348 (``core_clk``, SS, extracted from a route that is not clean); -80 after the tree's repair
     - -91,136
     - -58 ps at SS on ``rd_fclk0``, -33 ps on ``core_clk``; -88 ps at FF on ``core_clk``
     - 0 after 27 extra iterations (9,464 in the first pass)
     - 47,257 after the third iteration (143,424 after the first)
     - 18,561 placed
     - 17_pin_edges_and_compact_gates.rst
   * - frozen RTL (73dfc0f) on the flow of 7268ca0
     - global routing, stopped
     - -423 (``core_clk``, SS, after placement); -112 after the tree's repair
     - -48,153 after the tree's repair
     - +10 ps after the tree's repair
     - not converged after 48 extra iterations
     - not run
     - 18,468 placed
     - 17_pin_edges_and_compact_gates.rst
   * - setup repair at placement, frozen RTL (73dfc0f)
     - global routing, stopped
     - -15 (``core_clk``, SS, after placement); -114 after the tree's repair
     - -29 after placement; -41,565 after the tree's repair
     - +10 ps after the tree's repair
     - 16,229 in one pass on the placement; not converged after 66 extra iterations
     - not run
     - 18,469 placed
     - 18_placement_setup_repair.rst
   * - eighth RTL timing pass, not taken (idle status from flops, fabric select copies)
     - detailed placement; IR estimate 2.81% stopped ``make place``
     - -45 (``core_clk``, SS, after placement); -217 before setup repair
     - -73 after placement
     - not run
     - not run
     - not run
     - 18,547 placed
     - 19_timing_pass_eight_trial.rst
   * - lane reports and hand-off views on a trial database (fbdda17, frozen RTL)
     - clock tree; views and lane reports on placement parasitics
     - -114 (``core_clk``, SS, after the tree's repair)
     - -41,565 after the tree's repair
     - +10 ps after the tree's repair
     - not run
     - not run
     - not read
     - 20_lane_reports_and_views.rst
   * - bus plan, read-buffer data path region (7645a39, frozen RTL)
     - detailed placement, one pass of global routing per floorplan
     - +1.4 (``core_clk``, SS, after placement)
     - -24 after placement
     - not run
     - 9,272 in one pass on the placement, 133 after 30 extra iterations (16,229 on 2d1d2a6); flow stage stopped after 55 on the tree; 6c11556: 7,133 and 93
     - not run
     - not read
     - 21_bus_plan_floorplans.rst
   * - core_clk trunk (e3796bc, frozen RTL, floorplan of 7645a39)
     - clock tree and its repair, five attempts
     - -52.4 (``core_clk``, SS, after the tree's repair; -77.3 with the stock tree)
     - -22,715 after the tree's repair
     - +10 ps after the tree's repair
     - not run
     - not run
     - not read
     - 22_clock_tree.rst
   * - write-lane spread (launch structure on the repaired tree of 6d0ee02)
     - clock tree and its repair, then the launch step on a copy; lane reports on placement parasitics
     - -48.2 (SS, func; -52.8 before the step)
     - -920 (-1,300 before the step)
     - +7.3 ps at FF in func, +6.8 ps at FF in shift
     - not run
     - not run
     - not read
     - 23_write_lane_spread.rst
   * - data path region's top edge (270e05c, frozen RTL)
     - detailed placement, global routing with extra iterations on the placement
     - -50.4 (``core_clk``, SS, after placement, ideal clocks)
     - -87 after placement
     - not run
     - 0 after 3 extra iterations on the placement (93 after 30 on 6c11556)
     - not run
     - not read
     - 21_bus_plan_floorplans.rst
   * - detailed route of the data path floorplan (6d0ee02, frozen RTL)
     - clock tree, global route, detailed route stopped in its fourth iteration
     - -108.4 (``core_clk``, SS, global-routing parasitics)
     - -31,018 after the slew repair of global routing
     - -7.6 ps (global-routing parasitics)
     - 0 after 4 extra iterations on the tree
     - 162,268, 61,220 and 54,284 after iterations 0 to 2 (stopped); 8bc2e41: 127,574, 42,375, 37,805, then 9,987 after iteration 3 and 656 after 11, unfinished
     - not read
     - 24_route_of_the_data_path_floorplan.rst
   * - route of the launch tree (874ec36, frozen RTL, floorplan of 270e05c)
     - tree with the write lanes' launch step, global route, detailed route of iterations 0 to 15, fill, GDS, final reports, sign-off run; ECO stage stopped, its route unconverged at 8,564
     - -204.1 (``core_clk``, SS, extracted, before the ECO stage; -9.8 in a trial of its setup repair)
     - -27,071 (sign-off, extracted)
     - -10.2 ps at FF in func, -24.6 ps at FF in shift (extracted)
     - 0 after 13 extra iterations on the tree
     - 127,590 after iteration 0, 8,356 after 3, 225 after 15; sign-off: 221 routing, 11 DRC in 116 windows, 30 LVS shorts
     - 20,422 (sign-off)
     - 25_route_of_the_launch_tree.rst
   * - route of 874ec36 carried to zero (second routing stage, 19b29fc and 444f0b2)
     - second part of the route from the first part's database, twice (the first left ``core_clk``'s port open), fill, GDS, final reports, targets, lane reports, sign-off run; ECO stage on the clean route, its route at 26,084 after two iterations, stopped
     - -204.2 (``core_clk``, SS, extracted, before the ECO stage; -9.5 on estimates after its repair)
     - -27,472 (final report, SS, extracted)
     - -10.2 ps at FF in func, -23.0 ps at FF in shift (extracted)
     - (global route of the previous row)
     - 0 after 21 iterations of the second part; sign-off: 31 routing (M5, on the trunk's double-width nets), 6 DRC in 116 windows, LVS clean
     - 20,422 (sign-off)
     - 26_route_continued.rst
   * - repairs before the detailed route, on the frozen RTL of 4474e15 (f5df888)
     - global route with the slew and setup repair; lane matching after the tree's hold repairs, by hand
     - -18.9 (``core_clk``, SS, global-route parasitics, after repair); -123.0 before it
     - -2,348
     - -23.0 ps (global-route parasitics, left to the ECO stage)
     - 0
     - not routed
     - 18,396 (placed)
     - 27_repairs_before_routing.rst
   * - repaired RTL of 87d0c69 from synthesis (5a017fe)
     - detailed route, first part (iterations 0 to 15)
     - -19.5 (``core_clk``, SS, global-route parasitics, after repair); -214.1 before it
     - -162
     - -15.6 ps (global-route parasitics, left to the ECO stage)
     - 0
     - 159,526 after iteration 0, 15,458 after 3, 570 after 15
     - 18,548 (placed)
     - 28_repaired_rtl.rst
   * - second routing stage of the repaired RTL (f2ca5f8, 41e4b19), sign-off on the first part (5289ef6), clock-cell padding trial to global route
     - second stage stopped at iteration 11; fill, GDS, final reports, targets and sign-off run on the first part's database, without the ECO stage
     - -98.1 (``core_clk``, SS, extracted, before any repair); -13.0 at global route with the padding
     - -4,911 (final report, SS, extracted)
     - -13.3 ps at FF, -3.2 ps at TT (extracted)
     - 0
     - 721 after the second stage's iteration 0, 333 after 11; sign-off: 59 LVS shorts, 42 DRC in 116 windows
     - 18,548 (placed)
     - 29_second_route_stage.rst
   * - density screen and launch masters (9d78dfb, c3eb06a), screen shares 0.30 and 0.45 to global route, 0.30 routed
     - first routing part, iteration 11 of 15 (no database yet)
     - -12.2 (``core_clk``, SS, global-route estimates, after the repair); -142.8 before it
     - -62 (after the repair)
     - -7.3 ps (global-route estimates)
     - 0
     - 955 router markers after iteration 11 (1,198 on 5a017fe)
     - 18,673 (placed), 20,954 after the repair at global route
     - 30_density_screen.rst
   * - route of the screened placement (9d78dfb, c3eb06a), sign-off on its first part (8d5e126), trial of hold buffers joined to the read lanes at placement
     - first routing part (iterations 0 to 15), fill, GDS, final reports, targets, lane reports, netlist simulations and sign-off run, without the ECO stage; second stage running
     - -141.7 (``core_clk``, SS, extracted, before any repair)
     - -9,780 (sign-off, SS, extracted)
     - -12.8 ps at FF, -1.9 ps at TT (extracted)
     - 0
     - 375 router markers after the first part, 181 after iteration 13 of the second stage; sign-off: 365 routing, 24 DRC in 116 windows, 62 LVS shorts
     - 20,954 (sign-off)
     - 31_screened_route.rst
