Second routing stage of the repaired RTL
========================================

Run: ``make detail_route FINISH_THREADS=12`` on f2ca5f8, in the build of the previous record, whose first routing part (``5_2_route.odb``, 570 violations after iteration 15) it carries on. The flow scripts are those of f5df888 up to the change below.

Markers of the first part
-------------------------

``flow/drc_map.py`` on the first part's last report puts 542 of the 570 markers between y = 24 and 48 um, 507 of them in three spots at the north edge of the south band, and 22 at the south-east corner (x over 276 um, y under 12 um)::

    markers 570
         171 Lef58EolKeepOut on M2
          83 Short on M2
          56 Lef58EolKeepOut on M3
          52 Lef58EolKeepOut on M4
          47 Lef58SpacingEndOfLine on M2

.. list-table::
   :header-rows: 1

   * - window (um)
     - markers, first part
     - cell density
     - signal pins per um2
     - cells
   * - x 60 to 72, y 36 to 48
     - 47
     - 62%
     - 15.4
     - 486 of ``rbuf``, 93 ``OA33x2``, 45 ``BUFx16f``, 43 ``BUFx6f``
   * - x 120 to 132, y 24 to 48
     - 226
     - 68%
     - 14.4
     - 921 of ``rbuf``, 148 scan flops, 126 ``OA33x2``, 89 ``ICGx5``
   * - x 156 to 168, y 36 to 48
     - 234
     - 50%
     - 13.1
     - 447 of ``rbuf``, 92 ``OA22x2``, 27 ``BUFx12f``, 16 ``BUFx16f``
   * - x 200 to 212, y 36 to 48, for comparison
     - 0
     - 47%
     - 12.7
     - 401 of ``hbm_cmd``

The figures come from ``5_2_route.odb`` with a scratch OpenROAD script, not a flow stage. All three spots hold the read buffer's slot registers with their clock gates and leaf buffers, the same mix that held the markers of the frozen RTL's route in the slot table further west (run record "Route of the tree with the write lanes' launch structure"). Here the clock gates stand closer together: 89 ``ICGx5`` in 288 um2.

Pins without access point
-------------------------

The stage stopped five times in its iteration 0 on ``DRT-1231``, each time about ten minutes in. The threads had reported two pins before the first stop and three before the fifth, but ``route_continue.tcl`` cleared only the first pin's net each time, so every further pin cost an attempt. 41e4b19 clears the nets of every reported pin. The stage was then started by hand from the fifth attempt's database, with the nets of the two pins that it had also reported (``u_tag_pipe/flags_q[2612]`` and ``flags_q[461]``, both ``D``) cleared by a scratch script, so seven nets were routed again from their guides. That start passed iteration 0.

Convergence
-----------

.. list-table::
   :header-rows: 1

   * - iteration of the second stage
     - violations after it
     - ended at
   * - 0
     - 721
     - 15:15
   * - 1
     - 597
     - 15:17
   * - 2
     - 573
     - 15:17
   * - 3
     - 470
     - 15:19
   * - 4
     - 410
     - 15:21
   * - 5
     - 398
     - 15:23
   * - 6
     - 396
     - 15:25
   * - 7
     - 391
     - 15:27
   * - 8
     - 384
     - 15:29
   * - 9
     - 358
     - 15:34
   * - 10
     - 341
     - 15:39
   * - 11
     - 333
     - 15:48

Iteration 0 rebuilt the seven cleared nets and ended with 721 markers, 151 more than the first part had left. From iteration 5 each iteration removed 1 to 7% of the markers and took 2 to 9 minutes, against the frozen RTL's second stage, which took 225 markers to zero in 21 iterations (run record "Route of 874ec36 carried to zero violations"). After iteration 11, 311 of the 333 markers still lay in the same band and 149 in the spot at x = 156 to 168 um (1.03 per um2). The stage was stopped there as not converging: the router writes its database only at the end, and at that rate it would not have ended before the run had to stop. No database of this stage exists.

Sign-off on the first part
--------------------------

Since the second stage left no database, the flow was finished from the first part's database, as for the frozen RTL's first part (run record "Route of the tree with the write lanes' launch structure"): ``make final ECO=0 FINAL_ROUTE=build/flow/5_2_route.odb``, ``make targets`` with the same settings, and ``signoff run signoff/msc_slice.toml --record -j 8`` on 5289ef6 (RTL of 87d0c69). The ECO stage was not run. It took 70 minutes beside the padding trial below, most of it in the routing check (67 minutes)::

    SIGNOFF FAIL msc_slice (not signed off): 22 passed; failed: structure, lvs, slack; open: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  routing      4 of 23 items passed, 3995 s
        fail rules/Lef58EolKeepOut/M2: 171 in .../routing/violations.txt: clknet_leaf_4_clock_tap_10_net_regs and inst:u_rbuf/store_pending_q[13]$_SDFF_PN0_ at 157.419 38.520 um, ...
    FAIL  lvs          6 of 7 items passed, 523 s
        fail shorts: 59 shorts: pc1_rd_data[238] to u_pc_rd1/u_lane/_5610_, ...
    FAIL  slack        42 of 48 items passed, 1049 s
        fail setup/func/SS: -0.098092 ns (at least 0), u_rbuf/lookup_high_q[20]$_DFF_P_/QN to u_rbuf/entry_id_q[64]$_DFFE_PP_/D; 186 of 54065 endpoints miss, by 4.865 ns in all
    PASS  gatesim      24 of 24 items passed, 2548 s

The routing check finds 568 violations in 19 rules, the router's own markers: the first of them lies between a clock leaf net and a slot register of the read buffer.

.. list-table::
   :header-rows: 1

   * - item
     - clean route of 874ec36 (frozen RTL)
     - first part of the repaired RTL's route
   * - router markers left
     - 0
     - 570
   * - setup at SS, ``core_clk``
     - -204.2 ps (504 endpoints)
     - -98.1 ps (186 endpoints, TNS -4.9 ns)
   * - output setup at SS
     - -78.9 ps (12 ports)
     - -11.9 ps (5 ports)
   * - hold, worst
     - -23.0 ps at FF in ``shift``
     - -13.3 ps at FF (139 endpoints in ``func``, 152 in ``shift``), -3.2 ps at TT
   * - pins over the slew limit at SS
     - 1,460
     - 134 (worst 0.411 ns against 0.32 ns)
   * - static IR, VDD and VSS
     - 1.94% and 2.33%
     - 1.91% and 2.07%
   * - LVS
     - clean
     - 59 shorts, at the router's markers
   * - DRC, judged, in 116 of 578 windows
     - 6 (M5.W.3 beside the trunk)
     - 42 in 5 rules (M4 and M5 spacing, M4 bends, V3 corners), in the marker spots
   * - ``core_clk`` skew and insertion at SS (``make targets``)
     - 122.4 and 410.2 ps
     - 105.2 and 397.6 ps
   * - read pin skew at SS
     - 197.7 and 178.4 ps
     - 159.8 and 192.4 ps
   * - write-lane spread at SS, late
     - 17.1 and 19.6 ps
     - 48.0 and 60.5 ps (lane 1 over its 60 ps)
   * - SLVT share
     - 12.0%
     - 13.1% (16,153 of 123,449 cells)

The bench (24 gate-level items as well), coverage, mutants, equivalence, clocks, constraints, power, IR and the macro and grid checks pass. ``structure`` failed on three allow entries that no longer match anything: the four-bit epoch reads ``fab_rsp_hdr[12:10]``, which the allow list still named as unread. 0e0f157 takes them out of the list, and ``signoff run --only structure`` on 9432f62 then passed all 7 items. The routing, DRC and LVS misses lie where the router left its markers, and ``signoff/pending`` lists every miss with its figure.

The write-lane spread grew from under 20 ps to 48 and 60.5 ps at SS (22.5 and 24.1 ps at FF). Its cause has not been read yet. The global route's repair now swaps and sizes cells on setup paths, and the write lanes' launch paths may be among them.

The new paths of the repairs, timed at SS on the final database with its extracted parasitics by a scratch script (``report_checks`` from or through the named cells), all meet:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack at SS
   * - epoch compare, from ``u_fab_port/epoch_q``
     - +439.3 ps
   * - lookup hold of the flush, through ``lookup_hold``
     - +23.0 ps
   * - flush word compare, from ``u_miss_ctl/flush_*``
     - +105.8 ps
   * - write hit's beat 0 read, into the write buffer's SRAMs (from ``u_tag_pipe/dispatch_hbm_write[0]``)
     - +3.2 ps

``make scan_sim`` and ``make xsim`` on 9432f62 pass on this database's netlist::

    scan_sim: PASS 32 chains, 24706 flops, longest 800 (928 shift cycles)
    xsim: 386 of 1492 header and data bits unknown at the end, not judged
    xsim: PASS 400 strobes in cycles 0 to 199 after release

``make lane_reports LANE_DB=build/flow/6_final.odb TRIAL_PARASITICS=`` gives the figures of ``make targets`` and the window margins: at SS at least +101.7 ps for the read lanes (setup) and +159.5 ps for the write lanes, at FF at least +193.5 ps. It misses the read pin skew at SS (159.8 and 192.4 ps) and at FF on lane 1 (81.5 ps), and lane 1's late write spread at SS::

    FAIL       write_spread_late_1          60.5  <= 60      late arrivals 414.8 to 475.3, wr_fclk1, 305 pins, SS

On 874ec36 that lane's late arrivals were 465.8 to 485.4 ps, so the spread grew because some pins became faster.

Not run on this database: the ECO stage.

Trial: padding for clock cells
------------------------------

The markers lie where clock gates and leaf buffers stand against the slot registers' high-pin cells, so ``flow/clock_padding.tcl`` keeps one site free on either side of every clock gate and every buffer or inverter that drives a clock net, in each legalization from detailed placement to the repair at global route. This was run from the saved global placement of the previous record to global route (6 threads), in a trial build:

.. list-table::
   :header-rows: 1

   * - figure
     - previous record
     - with the padding
   * - clock cells padded (tree stage)
     - 0
     - 3,581
   * - setup at SS after the tree's repair, placement parasitics
     - -129.0 ps
     - -128.7 ps
   * - global route overflow, wire
     - 0, 2.102 m
     - 0, 2.091 m
   * - setup at SS before and after the global route's repair
     - -214.1 and -19.5 ps
     - -151.7 and -13.0 ps (TNS -0.44 ns)
   * - hold at SS after it
     - -15.6 ps
     - -15.5 ps
   * - spot at x 120 to 132 um, y 24 to 48 um, at global route
     - 68% cells, 14.4 signal pins per um2
     - 68% cells, 14.4 signal pins per um2

The padding moves clock cells apart from their neighbours but leaves the spots' cell and pin density as it was, so it does not by itself lower the load on the router there. It is in the flow from 6c675c2 and has not been routed. A lower placement density over the read buffer's slot registers is the other remedy, and has not been tried.
