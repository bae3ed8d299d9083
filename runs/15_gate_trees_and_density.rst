Gated clock trees, placement density and the first capped route
==================================================================

This run finds what packed the cells where the detailed route of 982e965 failed, removes the clock buffers that did it, compares three placement densities up to global routing, and takes the best through a detailed route bounded to two iterations, so that the stages after routing and the full sign-off run could be made on a routed database for the first time. All runs use the RTL of 8f6d705 and the grid and floorplan of 982e965. Figures are at SS unless named.

Where the violations were
-------------------------

The marker report after the second iteration of the route of 982e965 (``route_drc.rpt-1.rpt``, 43,189 markers) was set against the placed cells of its global-routed database in 12 by 12 um bins (cell area over bin area, macros left out of the area)::

    bin x 168 y  36 markers  2373 cellarea  86.3% pins/um2 16.28 cells  648 [('BUF', 213), ('OA33', 88), ('SDFH', 74), ...]
    bin x  84 y  60 markers  1816 cellarea  32.6% pins/um2 11.23 cells  384 [('AO22', 143), ('AO221', 67), ('HB4', 56), ...]
    bin x 300 y  72 markers  1798 cellarea  96.0% pins/um2 11.78 cells  493 [('SDFH', 181), ('BUF', 164), ('OA33', 47), ('ICG', 40), ...]
    bin x 156 y  36 markers  1735 cellarea  89.2% pins/um2 16.40 cells  661 [('BUF', 202), ('AOI21', 90), ('SDFH', 86), ...]
    bin x 156 y  60 markers  1491 cellarea  82.6% pins/um2 15.42 cells  622 [('BUF', 200), ('AOI21', 80), ('SDFH', 71), ...]
    bin x 288 y  60 markers  1474 cellarea  97.2% pins/um2 13.13 cells  519 [('SDFH', 183), ('BUF', 148), ('OA33', 74), ('ICG', 54), ...]

Global placement had aimed at 0.65, yet the worst bins held 82 to 97% cell area at routing, and each held 150 to 210 buffers. By name, the buffers in the read buffer's channel (x = 156 to 192 um, y = 36 to 72 um) were mostly the trees of the slots' gated clocks (``clkbuf_*_u_rbuf/gen_slot[N].info_clk``, 254 ``BUFx16f``), then ``repair_design``'s wire and slew buffers. The box south of the east tag pair held 3,194 ``tag_pipe`` cells and about 760 tree buffers of the tag sets' gated clocks. The design held 4,121 ``clkbuf`` cells.

The cause is the tree builder. ``clock_gates.py`` leaves no gate with more than 24 registers, yet the tree builder gave each gate's output net a tree of its own (1,001 nets, ``CTS-0010``), each a root and two leaf buffers, mostly ``BUFx16f`` (0.32 um2 each). Those buffers were placed by legalization after global placement, among the registers that they drive.

Gates drive their registers
---------------------------

A clock gate of at most 24 registers now drives them directly: ``cts.tcl`` passes those gates' output nets to ``set_cts_config -skip_nets`` and sizes the gates to ``ICGx5``. From the kit's SS Liberty, at a 20 ps input edge::

    ICGx1  23 fF: 167 ps, edge 329 ps      ICGx5  23 fF: 63 ps, edge 74 ps      ICGx5  11.5 fF: 47 ps, edge 42 ps

A list of net names was not read back by the command (``STA-0361 net ... not found``, with the escaped names of the flat netlist), so the script passes the timer's net handles. Rebuilt on the placed database of 982e965, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - tree under every gate (982e965)
     - gates drive their registers
   * - tree buffers (``clkbuf``, ``clkload``, ``delaybuf``)
     - 5,569
     - 1,403
   * - ``core_clk`` register clock arrivals
     - 380 to 468 ps (spread 88)
     - 341 to 483 ps (spread 142)
   * - read clocks' register clock arrivals
     - spread 90 and 91 ps
     - spread 60 and 62 ps
   * - WNS and TNS after the tree, before repair
     - -218 ps, -41.6 ns
     - -171 ps, -36.3 ns

The tree builder does not count a gate's own delay, so gated registers now arrive later than free ones, and the ``core_clk`` spread grows. That spread is not the skew target, which the target scripts measure; it is listed here because it moves the wrong way.

Three densities
---------------

With the gates changed, the flow was run from global placement to global routing at three target densities, side by side on 10, 8 and 8 threads. Global routing is single-threaded; its first pass was mapped by a probe with the flow's layered reserves (``congestion_probe.tcl`` with the adjustments of ``global_route.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - 0.55
     - 0.60 (flow)
     - 0.65
   * - WNS after placement and ``repair_design`` (ps)
     - -211
     - -187
     - -138
   * - WNS, TNS and hold after the tree's repair
     - -172 ps, -108 ns, +10 ps
     - -146 ps, -92 ns, +10 ps
     - -125 ps, -75 ns, +10 ps
   * - overflow of global routing's first pass
     - 12,564
     - 6,760
     - not run
   * - extra iterations of global routing
     - not converged after 61 (stopped)
     - 23, no overflow
     - not run (stopped after the tree's repair)

At 0.55 and at 0.60 the overflow lies in one place, east of the read buffer's west column (x = 72 to 96 um, y = 48 to 96 um: 3,503 and 2,630 in two 24 um bins at 0.55), where the nets named most are the bank's read lines to the response select (``u_rbuf/gen_response_select[].bank_line_0[]``), the write buffer's read data and the bank's write data. The lower the density, the further the logic on those lines spreads from the SRAM pins, and the more wires cross that strip. At 0.60 the densest bins after the slew repair of global routing hold 91, 86 and 80% cell area, and 21 bins 70% or more; with gate trees at 0.65, thirteen of the 25 bins with the most markers were over 80%. The 0.65 run was stopped for want of cores once 0.60 had converged; its timing was the best of the three, and it remains a candidate with the gates changed.

After global routing at 0.60 and the slew repair, the global-routing parasitics read -209 ps of setup, -115 ns of TNS and -402 ps of hold. The worst hold path (-160 ps at FF before the slew repair) ends on an ``rbuf`` entry register whose clock comes from a leaf buffer of the gates' tree with a 145 ps delay into 38 fF (``clkbuf_leaf_14_core_clk``, three gates far apart), then through its gate (101 ps into 34 fF). Hold is left to the ECO stage and to sign-off.

Detailed route
--------------

The route of the 0.60 placement was first run with the router's bound of 64 iterations, 14 threads. Its first iteration left 139,473 violations in 37 minutes, against 173,305 for 982e965, 155,637 for the grid trial and 245,937 for 00dd767. At that rate the route would not have converged for hours, and OpenROAD writes no database before the route ends, so it was stopped in its second iteration and run again with ``DRT_END_ITER=2`` (``flow/detail_route.tcl``), which ends the route after its third iteration with its violations left in. That repeated the first iteration's counts exactly.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
   * - 0
     - 139,473
   * - 1
     - 54,057 (79,297 for 982e965, 74,600 for the grid trial)
   * - 2
     - 52,025

The three iterations took 1 hour 4 minutes (13 h 50 min of CPU, 28.4 GB at peak), and ``check_antennas`` found no violation, since the kit's technology LEF has no antenna rules. A later ``make final`` with the old default settings started the route again and was stopped within a minute, after it had overwritten the route's log; the counts above were read from that log while the route ran, and the marker reports of iterations 1 and 2 (``route_drc.rpt-1.rpt``, ``route_drc.rpt-2.rpt``) are the route's own. ``make`` now defaults to the settings of this run (14 threads, ``DRT_END_ITER=2``, ``ECO=0``), so that it repeats the route rather than starting another.

The last marker report (35,309 markers) by kind and place::

    $ python3 flow/drc_map.py route_drc.rpt wbuf_east=37.6,60,50,120 rbuf0_east=85.8,40,100,120 \
          read_lane0=64.4,2.16,114.3,35.1 read_lane1=237.7,2.16,287.6,35.1 rbuf_channel=140,24,180,72 tag_flags=212,60,331,123
        4184 Lef58EolKeepOut on M2
        3316 Short on M3
        3031 Short on M2
        2434 Lef58SpacingEndOfLine on M2
        2410 Metal Spacing on M3
    wbuf_east: 5924 markers, 16.8% of all, 7.96 per um2
    rbuf0_east: 5690 markers, 16.1% of all, 5.01 per um2
    read_lane0: 3045 markers, 8.6% of all, 1.85 per um2
    read_lane1: 661 markers, 1.9% of all, 0.40 per um2
    rbuf_channel: 4100 markers, 11.6% of all, 2.14 per um2
    tag_flags: 3189 markers, 9.0% of all, 0.43 per um2

The flag array, which held the densest bins of 982e965, now carries 0.43 markers per um2. A third of what is left lies in two strips about 12 um wide beside the pin edges of the write buffer's column (x = 37.6 um) and of the read buffer's west column (x = 85.8 um), where each SRAM brings about 530 signal pins to one edge on M4. The second strip is where global routing overflowed. The route is therefore limited now by the SRAM pin edges and the logic drawn to them, which is a floorplan matter: the orientation of those columns, the place of the response select, and the room beside each pin edge.

Stages after the route
----------------------

With ``ECO=0`` the routed database went through fill (171,222 fillers and decaps), the GDS stream (286 cells, 43 via cells for the 43 vias of the DEF) and the final reports. The ECO stage was not run: its own detailed route would start on every violation that the main route left.

Final report at SS, propagated clocks, parasitics extracted from the routed database (``reports/final_ss.txt``)::

    group           setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    core_clk           -339.7    -107074.2     1415     -171.1      -1564.7       47
    ctl_clk             363.3          0.0        0       48.5          0.0        0
    rd_fclk0             -8.9         -8.9        1     -500.6     -86289.7      262
    rd_fclk1            208.0          0.0        0      -14.4       -832.3      103
    wr_fclk0             86.3          0.0        0      172.1          0.0        0
    wr_fclk1            116.9          0.0        0      174.6          0.0        0
    asynchronous        697.3          0.0        0       56.5          0.0        0
    path_delay          459.0          0.0        0          -            -        -

The extracted figures include the shorts and detours of a route that is not clean, so they are not sign-off figures. The hold miss of ``rd_fclk0`` has one cause. Lane 0's clock mux (``u_pc_rd0/u_clock_mux/u_select``, an ``AO22x1``) drives the lane's tree roots directly, one of them 60 um away at the region's south-west corner, and the route took that net 246.5 um long through the markers of read lane 0 (lane 1's is 56.7 um). The mux then drives 58 fF with a 945 ps edge and 354 ps of delay, which delays every lane-0 capture flop. The mux needs a clock buffer at its output, placed by the tree's roots, before the next route.

Scan shift through all 32 chains passed on the final netlist (``make scan_sim``), and so did the four-state reset simulation (``make xsim``, 400 strobes, 14 control outputs known from 15 cycles before release).

Sign-off run
------------

``signoff run signoff/msc_slice.toml -j 10 --record`` on the routed database and GDS of fcc6c10 took 61 minutes in both modes at SS, TT and FF, and ended ``SIGNOFF FAIL``, since none of its failures were yet listed as open. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass; ``equiv`` proves the final netlist, with its ``ICGx5`` gates, equal to the synthesized one
   * - placement, macros, grid, power, parasitics, corners, sdc, constrained, exceptions, goals
     - pass; 110.7 mW on the workload
   * - routing
     - fail: 11,793 shorts, 37 rule kinds
   * - drc
     - fail: 2,011 judged violations, mostly M4 spacing and bends
   * - lvs
     - fail: 1,361 shorts; every other item passes
   * - slack
     - fail: setup -339.7 ps (func, SS), hold -500.6 ps (func, SS) and -1047.8 ps (shift, SS) at read lane 0's capture flops
   * - clocks
     - fail: port-register skew 98.4 ps on ``core_clk`` and 166.4 ps on ``rd_fclk0`` at SS; clock edges of 201.7 ps at TT at 4,949 clock pins
   * - electrical
     - fail: 6,377 pins over the slew limit at SS, the fabric data gate's test-enable pins worst at 2.27 ns; the lane-0 clock mux at 58.1 fF
   * - ir
     - error: the bump map (``signoff/bumps.toml``) still held source points of an earlier, wider outline, 18 of them off the die; regenerated by ``flow/power_sources.py`` and judged again in a run of its own (below)
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable

Two of these failures come from this run's own change. The clock edges of 201.7 ps at TT, against the specification's 60 ps, are at registers behind gates that now drive up to 24 registers with no tree of their own: ``ICGx5`` drives them well within Liberty's limit but not within 60 ps once routed. The gates need a smaller group, or a leaf buffer again where the group is spread. The ``core_clk`` skew at the port registers (98.4 ps against 50) has the same source in part, since the tree builder does not count the gate's delay. The rest follows from the unclean route and from the lane-0 clock mux.

Each failing check stands in ``signoff/pending`` under its name, with its figures, and the target scripts' misses stand there under their own keys.

With the bump map regenerated, ``signoff run signoff/msc_slice.toml --only ir`` passed in 12.5 minutes: 1.97% (13.8 mV) on VDD and 2.10% (14.7 mV) on VSS at the workload's power, both worst at x = 166 um, y = 68 um beside the read buffer's east column, with 162 and 144 source points. That run's ``record`` item reported an error, since ``--record`` with only this check had no figure to write; ``runs/signoff.csv`` is the full run's.
