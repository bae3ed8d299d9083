Pin-edge room, compact clock gates and the second capped route
================================================================

This run takes the failures that the route and sign-off run of fcc6c10 traced to the floorplan and the clock trees, changes the flow for each (2d08cc1), and takes the RTL of 8f6d705 through every stage again with the detailed route bounded to three iterations, as before. Figures are at SS unless named. The flow ran on 5 threads to the tree's repair and on 14 in detailed routing.

Causes
------

- SRAM pin edges. A buffer SRAM has a signal pin on every other M4 track of its 46.8 um pin edge. The last marker report of fcc6c10 held 10.8 markers per um2 inside the write buffer's 2.16 um keep-out, where there is no cell, 8.9 in the next 3 um, 3.1 in the 3 um after and 0.4 beyond 8 um, mostly M3 and M5 shorts and end-of-line rules. The wires leaving the pins had no room to turn before they met the cells drawn to them.
- Clock edges. A gate that drives its registers directly needs them close together. On the placement of the 0.65 trial (a30d4bf) the shortest tree through a gate's clock pins was over 45 um for most of the 1,127 such gates, and over 80 um for 495 of them, with 7,189 registers. Those gave the 201.7 ps edges at TT.
- Gated against free registers. The tree builder takes a gate's clock pin as a macro sink and balances it against the free registers without the gate's own delay.
- Read lane 0. The clock mux (``AO22x1``) drove the lane's two tree roots, one of them 60 um away, itself.
- Test enable. With ``scan_en`` held at 0 by case analysis, repair sees no edge on its nets, and the gates that ``clock_gates.py`` adds after placement join them unrepaired.
- Scan outputs. Where a chain's last flop also drives logic, the stitch moved the port onto that flop's net with no buffer.

Changes
-------

- ``macros.py``: a strip 6 um wide beyond the keep-out in front of each buffer SRAM's pin edge loses its rows, and the write buffer's channel is 24 um wide (15 before). The read buffer's channel is then 74.4 um wide (86 before).
- ``route_layers.tcl``, read by both global-routing stages: the layered reserves as before, and 0.5 on M3 to M5 from 2.16 to 10 um in front of each buffer SRAM's pins. A first version that reached the SRAM's edge took in cells of no M4 capacity, which the reduction wrapped round to 65,535 tracks (``GRT-0114``, M3 and M4 reported at -499% and -659% reduction). That global route was stopped.
- ``clock_gates.py``: a group is halved across its longer side until its shortest tree is at most 45 um long, and the gate moves to its group's centre. The 650 gates of synthesis became 2,658 (1,129 with the count alone).
- ``cts.tcl``: every gate that drives no other gate drives its registers directly as ``ICGx5``. After the tree, each lane's clock mux becomes ``AO22x2`` with a ``BUFx16f`` beside it ahead of the roots. Inserted before the tree, that buffer was a sink of the mux, and the tree builder left 434 clock pins on one net below it (hold -272 ps at lane 0); that run was stopped at the tree's repair. Buffers go ahead of the register tree until the gated and free registers' median latencies are within 10 ps. The ``ctl_clk`` delay buffers are placed at the tree's root, since with the pin-edge strips no row lay within the legalizer's reach of the port (``DPL-0036`` on the first attempt).
- ``cts_repair.tcl``: ``repair_design`` once with the case analysis on ``scan_en`` lifted.
- ``scan.py``: a ``BUFx4f`` on each scan output whose chain end also drives logic.
- ``global_place.tcl``: density 0.65. Both densities were run on the new floorplan to the tree's repair, side by side.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (fcc6c10 at 0.60, a30d4bf at 0.65)
     - 2d08cc1 at 0.60
     - 2d08cc1 at 0.65 (routed)
   * - setup after placement and ``repair_design`` (WNS, TNS, failing)
     - -187 ps at 0.60; -138.9 ps, -15.5 ns, 272 at 0.65
     - -312.6 ps, -30.9 ns, 516
     - -287.9 ps, -12.8 ns, 273
   * - setup after the tree's repair
     - -146 ps, -92 ns at 0.60; -125 ps, -75 ns at 0.65
     - -100.0 ps, -67.6 ns
     - -80.1 ps, -46.6 ns, hold +10 ps
   * - ``core_clk`` register clock arrivals after the tree, placement parasitics
     - 340 to 484 ps (1st to 99th percentile 390 to 467)
     - not measured
     - 312 to 401 ps (324 to 376)
   * - clock pins over 85 ps at SS after the tree
     - 2,898
     - not measured
     - 0
   * - overflow in global routing's first pass, extra iterations
     - 6,760 and 23 at 0.60; 14 iterations at 0.65
     - stopped
     - 9,464 and 27
   * - setup and hold after global routing's slew repair
     - -209 ps, -402 ps at 0.60; -166 ps, -55 ps at 0.65
     - 
     - -201 ps (-70.7 ns), -75 ps
   * - detailed route: violations after iterations 0, 1 and 2
     - 139,473, 54,057, 52,025 in 64 min
     - 
     - 143,424, 51,253, 47,257 in 41 min (28.0 GB)

The new floorplan moved the markers rather than removing them. The last marker report holds 34,422 markers (35,309 before)::

    $ python3 flow/drc_map.py route_drc.rpt wbuf_east=37.6,67,47.6,166 rbuf0_east=94.9,67,104.9,166 \
          read_lane0=64.4,2.16,114.3,35.1 rbuf_channel=104.9,67,159.2,166 south_centre=48,0,216,72 tag_flags=212,60,331,123
    wbuf_east: 188 markers, 0.5% of all, 0.19 per um2
    rbuf0_east: 267 markers, 0.8% of all, 0.27 per um2
    read_lane0: 4409 markers, 12.8% of all, 2.68 per um2
    rbuf_channel: 3344 markers, 9.7% of all, 0.62 per um2
    south_centre: 25868 markers, 75.1% of all, 2.14 per um2
    tag_flags: 3041 markers, 8.8% of all, 0.41 per um2

The strips beside the pin edges, a third of the markers before at 5 to 8 per um2, now read 0.2 to 0.3 per um2. Three quarters of the markers now lie in the south centre (x = 48 to 216 um, below y = 72 um), where the read buffer's logic went once its channel lost 24 um of rows, beside the fabric port, the command queues, read lane 0's region and the launch blocks. Cell area there is 55 to 75% of each 12 um bin, not higher than elsewhere, and the markers are M2 to M4 end-of-line rules, shorts and spacing. Global routing put M2 to M4 at 49 to 51% use and M5 to M7 at 9 to 40%. A first pass with reserves of 0.45, 0.35 and 0.30 on M2 to M4 and 0.10 above (a probe on the tree's database, not run further) overflowed 43,044 times, most on the horizontal layers M2 (21,413), M4 (11,767) and M6 (6,912), so the south half is short of horizontal tracks for its east-west traffic, and reserves alone will not clear it.

Final reports and targets
-------------------------

Propagated clocks, parasitics extracted from the route, which is not clean (``reports/final_ss.txt``, ``final_ff.txt``)::

    group           setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    core_clk           -348.4     -91136.3     1417      -33.2      -1016.4       97    SS
    rd_fclk0             99.5          0.0        0      -57.6      -4975.7      123    SS
    rd_fclk1            233.0          0.0        0       35.4          0.0        0    SS
    core_clk             21.5          0.0        0      -88.2     -21543.1      697    FF
    rd_fclk0            300.8          0.0        0      -60.5       -132.7        3    FF

The worst setup path starts at the read buffer's ``half_select_q[9]``, whose net reaches 260 loads through six wire buffers in a row (430 ps), and ends at the fabric request data after three more wire buffers.

.. list-table::
   :header-rows: 1

   * - target (SS)
     - limit
     - fcc6c10
     - 2d08cc1
   * - ``core_clk`` skew, insertion
     - 80 ps, 350 ps
     - 295.6 ps, 686.9 ps
     - 168.6 ps, 487.7 ps
   * - lane 0 capture skew, insertion, window margin
     - 80 ps, 350 ps, 0
     - 107.3 ps, 826.4 ps, -500.6 ps
     - 130.5 ps, 358.5 ps, -57.6 ps
   * - lane 1 capture skew, insertion, window margin
     - 80 ps, 350 ps, 0
     - 32.6 ps, 325.5 ps, -14.4 ps
     - 31.3 ps, 247.8 ps, +54.1 ps
   * - write spread, lane 0 late and early, lane 1 late and early
     - 60 ps
     - 96.7, 64.2, 115.5, 98.6 ps
     - 102.2, 91.6, 108.5, 93.8 ps
   * - SLVT share, utilization
     - 35%, none
     - 13.5%, 60.5%
     - 13.4%, 61.5%

Lane 0 carries 2.68 markers per um2 against 0.45 in lane 1, and its capture skew is four times lane 1's on the same tree, so its figures include the route's detours.

Sign-off run
------------

``signoff run signoff/msc_slice.toml -j 9 --record`` on the routed database and GDS of 2d08cc1 took 60 minutes and ended ``SIGNOFF FAIL``. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - fcc6c10
     - 2d08cc1
   * - lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
     - pass
   * - power, ir
     - 110.7 mW; IR judged in a run of its own at 2.10%
     - 117.5 mW; 2.45% (17.2 mV), a pass
   * - gatesim
     - pass
     - fail: ``final/test=reset_core``, seeds 1 and 3
   * - routing
     - 11,793 shorts
     - 9,183 shorts
   * - drc
     - 2,011
     - 2,397, mostly M4 spacing and bends
   * - lvs
     - 1,361 shorts
     - 1,528 shorts
   * - slack
     - setup -339.7 ps, hold -500.6 ps (func, SS), -1047.8 ps (shift, SS)
     - setup -348.4 ps, hold -57.6 ps (func, SS) and -71.8 ps (func, FF), -625.2 ps (shift, SS)
   * - clocks
     - edges of 201.7 ps at TT at 4,949 pins; port skew 98.4 and 166.4 ps
     - edges of 90.4 ps at TT at 86 pins; port skew 98.3 ps (``core_clk``) and 72.6 ps (``rd_fclk0``)
   * - electrical
     - 6,377 slew pins at SS, 2.27 ns worst; 12 scan outputs unbuffered
     - 4,082 slew pins at SS, 1.54 ns worst; every switching port buffered

The bench failure is new and comes from the scan chains. The bench shifts 30 random words with the core reset high, then resets the core and checks that fabric requests carry the new epoch. The fabric port's registered reset (``reset_q``) was on a chain, so during the shift it took the chain's bits while the reset pin was high, and the epoch flop, which is kept off the chains, toggled once for each 0 among them. Whether the epoch ended right depended on the chain order, which the restitch of this run changed. ``scan.py`` keeps that flop off the chains from 22bca64 on.

The slew failures that remain lie behind ``scan_mode``, which case analysis holds in ``func``: the read-lane clock muxes' selects (1.54 ns) and the forwarding gates' test enables (1.48 ns). The test-enable pins behind ``scan_en`` fell from 3,664 to 1,623, most of them within 10% of the limit once extracted. From 7268ca0 on, the global-routing repair lifts the case analysis on both inputs and keeps a 10% slew margin.

Frozen RTL on this flow
-----------------------

The RTL of the seventh timing pass (73dfc0f) was placed with the flow of 7268ca0, which adds only the scan and repair changes above (``make final NUM_THREADS=5``)::

    placement (reports.tcl)   core_clk  -423.4 ps   TNS -19,979 ps   399 failing
    after the tree's repair   core_clk  -112.2 ps   TNS -48,153 ps   hold +10.0 ps

The RTL of 8f6d705 on 2d08cc1 gave -287.9 ps and -80.1 ps at the same steps, and 73dfc0f itself, before the scan change, gave -386.3 ps and -84.5 ps. The worst placed path runs from ``miss_ctl`` to ``csr``'s ``flush_start`` through six wire buffers, where the seventh pass had found -201 ps on its own floorplan.

Global routing of that placement had not converged after 48 extra iterations, where the RTL of 8f6d705 had needed 27, and was stopped there, so the route of the frozen RTL, and with it a sign-off judgement of the scan and repair changes, is still to be made.

Not run or unchecked
--------------------

- The ECO stage did not run (``ECO=0``), since the route is not clean.
- Neither the scan change of 22bca64 nor the repair change of 7268ca0 has been judged by the sign-off command, since the global route of 7268ca0 was stopped unconverged.
- The 0.60 placement was not routed. Its clock arrivals were not measured.
- The higher reserves were tried only as one first pass of global routing.
