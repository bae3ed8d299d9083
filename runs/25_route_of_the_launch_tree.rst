Route of the tree with the write lanes' launch structure
========================================================

Run: the tree stage of 874ec36's flow on the placement of 270e05c (frozen RTL of 73dfc0f), then ``make global_route NUM_THREADS=10`` and ``make detail_route ROUTE_THREADS=14`` with the reductions of 8bc2e41. It is the first route with ``flow/launch.tcl``.

Tree stage
----------

Of the tree stage's inputs only ``flow/launch.tcl`` had changed since the route of 8bc2e41, so the stage was taken up at its saved database after the hold repair in ``shift`` (``4_2_shift_repaired.odb``), and its last four steps (``launch.tcl``, ``regions.py join``, ``tree_join.py``, ``detail_place.tcl``) ran as the flow's recipe runs them, with the stamp written as ``make`` writes it. The launch step printed::

    launch: lane 0, 305 bits in 14 rows, 13 leaves from clock_tap_10_net_regs (gate on leaf 6), 10 chain runs with 10 exit buffers, 5 hop buffers and 1 old clock buffers removed
    launch: lane 1, 305 bits in 14 rows, 13 leaves from clock_tap_20_net_regs (gate on leaf 6), 12 chain runs with 12 exit buffers, 0 hop buffers and 2 old clock buffers removed
    [INFO RSZ-0038] Inserted 81 buffers in 35 nets.

With placement parasitics, setup at SS in ``func`` read -48.2 ps over 71 endpoints (TNS -0.92 ns), against -59.2 ps before the launch step; the worst is ``fab_req_data`` at its output ports (9 endpoints), then the read lane's ``beat_valid`` into the read buffer's fabric write data (-28.4 ps) and ``tag_pipe``'s victim word (-33.7 ps). The registers on port paths read at most 47.6 ps from their clock's mean on ``core_clk`` (19,993 registers, counting every register that a port reaches, the scan enable's included), 2.1 ps on ``ctl_clk`` and 31.6 and 31.7 ps on ``rd_fclk0`` and ``rd_fclk1``, against the sign-off command's 50 ps. These two figures come from a session of their own on ``4_2_cts_repaired.odb``, not from a flow report.

Global route
------------

The global route reached zero overflow after 13 extra iterations (10 min 18 s for the routing itself)::

    M2              912196        494496           54.21%             0 /  0 /  0
    M3             1371287        745401           54.36%             0 /  0 /  0
    M4             1021851        579952           56.76%             0 /  0 /  0
    M5             1503660        516073           34.32%             0 /  0 /  0
    M6             1188937        500730           42.12%             0 /  0 /  0
    M7             1206219        195766           16.23%             0 /  0 /  0
    Total          7204150       3032418           42.09%             0 /  0 /  0

Setup read -188.5 ps (TNS -22.8 ns) and hold -10.4 ps on the global-routing parasitics, and -105.8 ps (TNS -16.6 ns) after the slew repair, which inserted 1,551 buffers on 863 nets and resized 213 cells. The route of 8bc2e41 read -144.5 and -137.1 ps at the same points. With placement parasitics on the repaired database, hold in ``shift`` read -8.4 ps at one SRAM address pin and met elsewhere.

Detailed route
--------------

A first start with the router's bound of 64 iterations ended its iteration 0 with 127,590 violations in 24 minutes (127,574 on 8bc2e41). At the rate of the route of 8bc2e41 after its tenth iteration (a fifth to a third of what is left each iteration, 9 to 10 minutes each), a route to zero would have taken about five hours and could not have ended in the session with the stages after it. It was stopped, and the flow now routes in two parts (874ec36): iterations 0 to 15 in the routing stage, saved, and the rest in the ECO stage's own route.

The bounded route (``DRT_END_ITER=15``) ran on a machine with no other run beside it for most of its time, which made its first iterations shorter than on 8bc2e41:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
     - 8bc2e41, for comparison
   * - 0
     - 127,590
     - 21 min 53 s
     - 127,574
   * - 1
     - 41,987
     - 14 min 44 s
     - 42,375
   * - 2
     - 37,458
     - 11 min 54 s
     - 37,805
   * - 3
     - 8,356
     - 7 min 12 s
     - 9,987
   * - 4
     - 4,686
     - 5 min 19 s
     - 5,024
   * - 5
     - 3,120
     - 3 min 17 s
     - 3,505
   * - 6
     - 2,323
     - 2 min 51 s
     - 2,842
   * - 7
     - 1,784
     - 2 min 35 s
     - 2,340
   * - 8
     - 1,493
     - 5 min 7 s
     - 1,819
   * - 9
     - 1,113
     - 5 min 1 s
     - 1,389
   * - 10
     - 739
     - 6 min 21 s
     - 999
   * - 11
     - 403
     - 7 min 16 s
     - 656
   * - 12
     - 333
     - 7 min 37 s
     - 
   * - 13
     - 322
     - 8 min 10 s
     - 
   * - 14
     - 267
     - 9 min 55 s
     - 
   * - 15
     - 225
     - 7 min 49 s
     - 

The route took 2 h 7 min (16 h of CPU, 27.9 GB at peak), and ``check_antennas`` found no violation. Iterations 11 to 15 remove less each (403, 333, 322, 267, 225), so the rest is left to the ECO stage's route. The 225 markers of the last iteration, by kind (``flow/drc_map.py``)::

    63 Lef58EolKeepOut on M2
    19 Short on M3
    18 Short on M2
    18 Rect Only on M5
    17 Metal Spacing on M3
    16 Lef58SpacingEndOfLine on M2
    15 Lef58EolKeepOut on M3
    13 Lef58EolKeepOut on M4

After iteration 13, 322 markers stood in four places: 87 in one row of the read buffer's slot table at x 51.6 to 58.8 um, y 26.8 to 27.3 um, 66 at x 76.5 to 81.3, y 39.8 to 42.1, and 176 at the channel's mouth (x 96 to 119, y 64 to 74) on the write buffer's read data, the half-line reads and ``hbm_cmd``'s nets. The two slot-table spots hold 90 and 155 cells at 75 and 78% cell density over 9 x 2 and 6 x 4 um, among them ten ``ICGx5`` gates and eight ``BUFx16f`` clock buffers in the first and 20 ``OA33x2`` in the second: clock gates and leaf buffers packed against high-pin cells. The ``Rect Only`` markers on M5 and M7 lie on ``core_clk`` at its pin on the south edge and on one delayed tap net of the trunk, where the trunk's wide wires meet.

Finished without the ECO stage
------------------------------

Run: ``make final ECO=0 NUM_THREADS=8`` on the route of 874ec36 (fill, GDS, the final reports at SS and FF, the layout picture and the route map), then ``make targets ECO=0``, ``make lane_reports ECO=0 TRIAL_PARASITICS=``, ``make scan_sim``, ``make xsim`` and ``signoff run signoff/msc_slice.toml -j 6 --record``, the last beside the ECO stage's runs. The database has the 225 violations of the route, so routing, DRC and LVS are judged on a route that is not clean; its timing is the route's own, before any repair on extracted parasitics. The figures of ``runs/signoff.csv`` come from this run.

The final reports, at SS and FF with extracted parasitics::

    group           setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    core_clk           -204.1     -27535.3      515       29.6          0.0        0   (SS)
    rd_fclk0             85.8          0.0        0       43.6          0.0        0   (SS)
    rd_fclk1             82.9          0.0        0       44.7          0.0        0   (SS)
    core_clk            174.6          0.0        0      -10.2        -34.7        7   (FF)

The worst setup path starts at ``hbm_cmd``'s ``gen_channel[0].u_channel.read_head_q[1]``, whose 300-odd loads hang on a chain of nine ``BUFx16f`` slew and wire buffers in series (24 to 42 loads each, 510 ps from the flop's output to the last buffer), and then passes ``OR3x1`` gates that drive 14 to 15 fF with 220 to 240 ps edges. Global routing read -105.8 ps on the same netlist; the extracted route adds about 100 ps, mostly on such long buffered nets.

Target scripts (``make targets``):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - SS
     - FF
   * - ``core_clk`` insertion
     - 350 ps
     - 411.1 (missed)
     - 287.7
   * - ``core_clk`` skew
     - 80 ps
     - 122.4 (missed)
     - 95.3 (missed)
   * - read clock insertion, lanes 0 and 1
     - 350 ps
     - 205.7, 205.7
     - 120.8, 121.4
   * - read clock skew, lanes 0 and 1
     - 80 ps
     - 7.8, 8.1
     - 7.1, 8.1
   * - read window margin, lanes 0 and 1
     - at least 0
     - 88.9, 82.9
     - 209.4, 206.0
   * - write-lane spread, late and early, lane 0
     - 60 ps
     - 17.1, 12.6
     - 13.2, 11.2
   * - write-lane spread, late and early, lane 1
     - 60 ps
     - 19.6, 14.8
     - 16.0, 12.8
   * - SLVT share
     - 35%
     - 12.0% (14,522 of 121,092 cells)
     -

Lane reports (``make lane_reports``) pass every figure but the read pin skew, and the target fails on it::

    PASS       read_setup_margin_0          88.9  >= 0       pc0_rd_data[132], window 300 ps before the edge (input delay -max 700), rd_fclk0, 257 pins, 257 capture flops, SS
    PASS       read_hold_margin_0          187.2  >= 0       pc0_rd_data[149], window 300 ps after the edge (input delay -min 300), rd_fclk0, 257 pins, 257 capture flops, SS
    FAIL       read_pin_skew_0             197.7  <= 80      setup slack 88.9 to 286.6, rd_fclk0, 257 pins, 257 capture flops, SS
    FAIL       read_pin_skew_1             178.4  <= 80      setup slack 82.9 to 261.2, rd_fclk1, 257 pins, 257 capture flops, SS
    PASS       write_spread_late_0          17.1  <= 60      late arrivals 500.1 to 517.2, wr_fclk0, 305 pins, SS
    FAIL       read_pin_skew_0              87.5  <= 80      setup slack 209.4 to 297.0, rd_fclk0, 257 pins, 257 capture flops, FF
    FAIL       read_pin_skew_1              84.6  <= 80      setup slack 206.0 to 290.6, rd_fclk1, 257 pins, 257 capture flops, FF

The cause was read from the two ends of lane 0's spread at SS on the same parasitics. ``pc0_rd_data[132]`` reaches its capture flop through ``HB4xp67`` (207 ps, with a 288 ps edge into 12.2 fF) and the input buffer, ``pc0_rd_data[149]`` through a ``BUFx2`` (57 ps) and the input buffer: the hold repairs after the tree gave the lane's bits different delay cells, so the bits' delays differ by the cells, not by their wires. ``pc0_rd_data[149]`` is also where hold in ``shift`` misses by 12 to 25 ps (below). A lane built to one delay range per bit, as the write lanes' launch structure is, is the next step; the plan's derivation of that range is still open.

``make scan_sim`` passed (32 chains, 24,680 flops, longest 799, 927 shift cycles), and so did ``make xsim`` (400 strobes after release).

``signoff run`` ended ``SIGNOFF FAIL`` after 64 minutes: 21 checks pass, among them bench, coverage, mutants, equiv, rtl, crossings, corners, parasitics, power (109.1 mW), IR (1.94% on VDD, 2.33% on VSS), macros, grid, placement and the constraint checks. Clocks and gatesim pass their items and fail only because their pending rows no longer have a miss under them; both rows are removed. The command's lines for the open checks::

    OPEN  routing      4 of 26 items passed      (221 violations; 63 M2 end-of-line keep-outs, 47 shorts, 21 Rect Only on M5 and M7)
    OPEN  drc          3 of 7 items passed       (11 violations in the 116 windows drawn: M5.W.3 6, M4.S.2 2, M5.S.2 2, V4.S.1-2-3 1)
    OPEN  lvs          6 of 7 items passed       (30 shorts; 0 of 123,702 nets open)
    OPEN  slack        42 of 48 items passed
        fail setup/func/SS: -0.20414 ns, read_head_q[1] to channel_beat_slot[0]; 503 of 53904 endpoints miss, by 27.07 ns in all
        fail output_setup/func/SS: -0.080914 ns, fab_req_data[123]; 12 of 1518 endpoints miss
        fail hold/func/FF: -0.010206 ns, record_q[36] to dispatch_error/SI; 7 endpoints
        fail hold/shift/SS, TT, FF: -0.012009, -0.021264 and -0.024579 ns, pc0_rd_data[149] to capture_data_q[149]; 36 endpoints at FF
    OPEN  electrical   7 of 13 items passed      (slew: 1,452 pins at SS, worst 0.458 ns in the read buffer against 0.32 ns; 56 at TT, 45 at FF)

The routing and DRC markers lie in the same places as the route's own: the two packed spots of the slot table (x 51 to 62 um, y 26 to 43 um) and the channel's mouth (x 96 to 119 um, y 62 to 75 um). Every DRC marker drawn lies in the slot table's spots.

The route map of the final DEF (``flow/route_map.py``, committed at the time as runs/route_map.png) gives the routed track use at 5 um::

    layer  dir   mean    p99    max   >70%  across    wire um
    M2     H    18.3%  45.1%  56.1%      0    0.0%     270899
    M3     V    31.6%  76.3%  79.5%    108    0.0%     500636
    M4     H    35.3%  83.0%  87.7%    352    0.0%     419156
    M5     V    22.6%  78.3%  84.0%    128    0.0%     267808
    M6     H    27.9%  73.2%  80.6%     79    0.0%     248618
    M7     V     9.8%  58.5%  64.8%      0    0.0%      87352

The darkest part of the map is the south-west quarter and the channel between the two banks, where M4 carries the wide buses.

ECO stage
---------

The ECO stage had never run before. Its first run (``make eco``) read the route's extraction (setup -204.1 ps, TNS -36.7 ns over 1,125 endpoints with both corners loaded) and stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tag_pipe/_15564_/Y' and net 'u_tag_pipe/_11263_' at grid (268755, 101175): found route to 1 pins, expected 4

Rebuffering builds its trees from the global routes that ``global_route -start_incremental`` takes back from the router's guides, and those can miss pins on a routed database. A trial of the repair alone with ``-sequence "vt_swap,sizeup,split"`` on the same database reached::

    final |       0 |    1083 |        2 |      0 |     0 |    +0.0% |   -9.783 |   -45646.8 |    -1580.5 |    316 | pc0_wr_data[217]
    [INFO RSZ-0051] Resized 1083 instances: 58 up, 0 up match, 0 down, 1025 VT

so ``eco.tcl`` now repairs setup with those moves only (3591620). A cell that took only another threshold flavour in place keeps its wires, so of 1,074 changed cells 975 were swaps and 265 nets were to be routed again, after 40 hold buffers. That second run's detailed route was killed by the kernel for memory (29 GB) in its first iteration, while the sign-off run and the netlist simulations ran beside it. Its router had started with track assignment over the whole design (672,310 vertical and 520,182 horizontal wires), so the ECO stage's route costs about as much as the main route's first iterations. The third run, alone on the machine with the restart on ``DRT-1231`` (461b09d), repaired as the second did and then stopped three times on a flop's ``SE`` pin without access point (``u_tag_pipe/flags_q[910]``, ``u_rbuf/...lower_q[222]``, ``u_tag_pipe/flags_q[2586]``); each time the wires of that pin's net (two branches of the scan enable's tree and one tag-pipe net) were removed and the route started again. The fourth start ran its iterations, but from a worse route than the one it was given:

.. list-table::
   :header-rows: 1

   * - ECO route iteration
     - violations after it
   * - 0
     - 21,898
   * - 1, 2, 3
     - 10,411, 9,746, 9,021
   * - 4 to 9
     - 8,837, 8,763, 8,720, 8,697, 8,683, 8,654
   * - 10 to 14
     - 8,624, 8,600, 8,596, 8,588, 8,564

The main route had left 225. The ECO route ran track assignment over the whole design again (672,310 vertical and 520,182 horizontal wires) and took about 4 to 5 minutes an iteration; from its fifth iteration it removed under 1% a iteration, so it was stopped in its sixteenth, as not converging. Its markers were not written, since the stage writes them only at the end, so their kind and place are not known. The likely causes, not yet told apart, are that the router rebuilds every net's wiring from its guides when it starts on a routed database, and that each restart after ``DRT-1231`` began from the database that the stopped route had left. The next attempt writes the ECO route's markers each iteration, and tries the restart from a database written before the first route.

Hand-off views on this database
-------------------------------

Run: ``make handoff ECO=0`` and ``make handoff_timing ECO=0`` on the database of the section above, one thread each, beside the ECO stage. Every view was written (GDS, LEF, netlist, models at SS and FF, SDC per mode, SPEF per corner), and ``flow/check_handoff.py`` ended ``check_handoff: 0 failures``; its last lines::

    PASS gds extent: 0.000 0.000 334.800 167.400 um within the outline 0.000 0.000 334.800 167.400
    PASS gds fill cells: 154397, 154397 in the database
    check_handoff: 0 failures

``make handoff_timing`` timed 24 boundary checks at each corner with each model and flat. With the sign-off derates the model's slack differs from flat timing by -28.5 to +52.7 ps at SS and by -16.5 to +32.6 ps at FF. Without derates (the "0%" columns) the lanes and the mesh, fabric and AXI4-Lite inputs differ by at most 11.1 ps at SS and 6.9 ps at FF, and the outputs by -27.1 to +55.5 ps at SS and -14.4 to +34.3 ps at FF, on output setup and output hold alike; the model keeps a single late clock-to-output, as the hand-off notes say. Some lines at SS::

    read_lane_0   pc0_rd_data[0]     setup     239.1     252.4    +13.3     256.3     253.3     -3.0
    write_lane_0  pc0_wr_data[255]   setup     159.2     135.1    -24.0     173.4     182.6     +9.1
    fabric_out    fab_req_data[255]  hold      604.0     656.8    +52.7     636.2     691.7    +55.5
    model_timing: largest difference +55.5 ps at SS (model slack less flat slack)

These views come from a database that is not signed off (225 route violations, no ECO stage) and are not for integration.

Not run
-------

- The ECO stage did not finish: its route was stopped at 8,564 violations, so neither of its rounds, nor the sign-off run on its database, has a result. Setup, hold and the route's last 225 violations therefore stand as the main route left them.
- Slew was not repaired after the route; the ECO stage repairs timing only.
- Hold in ``shift`` was read only by the sign-off run; the ECO stage's ``shift`` round has not run.
