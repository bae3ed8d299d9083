Repaired RTL from synthesis
===========================

Run: ``make place NUM_THREADS=6``, ``make global_route NUM_THREADS=10`` and ``make detail_route ROUTE_THREADS=14`` on 5a017fe from an empty build. Its RTL is that of 87d0c69, the frozen RTL with the six repairs of "Design review", section "Repairs after layout", and its flow scripts are those of f5df888 (runs/27_repairs_before_routing.rst).

Placement
---------

Synthesis to detailed placement took about 20 minutes beside other runs. The repairs added 837 placed cells (111,391 against 110,554 for the frozen RTL's placement in the run before), 153 um2 of cell area and three output buffers, for the epoch bits now carried on ``fab_req_hdr[52:50]``. Scan swap kept five flops off the chains: the four epoch flops and the fabric port's registered reset.

.. list-table::
   :header-rows: 1

   * - after placement
     - frozen RTL (4474e15)
     - repaired RTL
   * - placed cells
     - 110,554
     - 111,391
   * - cell area
     - 18,395.6 um2
     - 18,548.3 um2
   * - utilization
     - 57.72%
     - 57.81%
   * - setup at SS, ``core_clk``, ideal clocks
     - -50.4 ps (4 endpoints)
     - -0.4 ps (1 endpoint)
   * - static IR at placement
     -
     - 1.38% on VDD, 2.13% on VSS at 105.0 mW

Tree
----

The tree stage ended at -129.0 ps of setup at SS (TNS -19.7 ns) with placement parasitics, after 4,280 hold buffers in ``func`` and 522 in ``shift``. The lane matching found both lanes already within its band and added no cell::

    lane_match: lane 0 before, setup slack 252.6 to 289.7 ps at SS over 257 capture pins
    lane_match: lane 1 before, setup slack 250.6 to 273.1 ps at SS over 257 capture pins
    lane_match: 0 delay cells in all

Global route
------------

The global route reached zero overflow (43.1% of the resources used, 2.10 m of wire). On its parasitics setup at SS read -214.1 ps (TNS -21.0 ns) and hold -15.0 ps. The worst path was an output of the fabric request data, whose register drives an ``INVx1`` over 34.8 fF with a 564 ps edge before the port buffer::

    Startpoint: u_fab_port/fab_req_data[203]$_DFF_P_
    Endpoint: fab_req_data[203] (output port clocked by core_clk)
         1   34.8  564.4  199.9  678.2 ^ u_fab_port/_4528_/Y (INVx1_ASAP7_75t_R)
         1   11.8  102.3  292.7  970.9 ^ output1454/Y (BUFx2_ASAP7_75t_R)
                                 -204.2   slack (VIOLATED)

The repair of ``grt_repair.tcl`` took 19 minutes::

    [INFO RSZ-0034] Found 1954 slew violations.
    [INFO RSZ-0038] Inserted 3003 buffers in 1481 nets.
    [INFO RSZ-0094] Found 1066 endpoints with setup violations.
        final |       0 |    1027 |        5 |      0 |     0 |    +0.0% |    3.453 |   -41474.3 |        0.0 |    622 | pc1_wr_data[19]
    [INFO RSZ-0051] Resized 1027 instances: 57 up, 0 up match, 0 down, 970 VT
    worst slack max -19.50
    worst slack min -15.57
    tns max -162.27

.. list-table::
   :header-rows: 1

   * - at global route, SS
     - route of 874ec36 (frozen RTL)
     - frozen RTL, scripts of f5df888
     - repaired RTL
   * - setup before repair
     - -188.5 ps
     - -123.0 ps
     - -214.1 ps
   * - setup after repair
     - -105.8 ps
     - -18.9 ps (TNS -2.3 ns)
     - -19.5 ps (TNS -0.16 ns)
   * - hold
     - -10.4 ps
     - -23.0 ps
     - -15.6 ps

Detailed route
--------------

The first part of the detailed route (``DRT_END_ITER=15``, 14 threads, 3 h 11 min, 28.1 GB at peak) ran beside two CI runs and a sign-off run of two threads each for part of its time. It removed violations more slowly than the route of 874ec36, whose first part had left 225:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
     - 874ec36, for comparison
   * - 0
     - 159,526
     - 18 min 29 s
     - 127,590
   * - 1
     - 60,582
     - 16 min 1 s
     - 41,987
   * - 2
     - 54,900
     - 12 min 56 s
     - 37,458
   * - 3
     - 15,458
     - 10 min 23 s
     - 8,356
   * - 4
     - 8,827
     - 8 min 4 s
     - 4,686
   * - 5
     - 6,378
     - 6 min 33 s
     - 3,120
   * - 6
     - 5,073
     - 4 min 31 s
     - 2,323
   * - 7
     - 4,165
     - 3 min 40 s
     - 1,784
   * - 8
     - 3,534
     - 5 min 29 s
     - 1,493
   * - 9
     - 2,812
     - 9 min 9 s
     - 1,113
   * - 10
     - 1,642
     - 9 min 26 s
     - 739
   * - 11
     - 1,198
     - 12 min 6 s
     - 403
   * - 12
     - 947
     - 12 min 30 s
     - 333
   * - 13
     - 712
     - 18 min 21 s
     - 322
   * - 14
     - 607
     - 21 min 9 s
     - 267
   * - 15
     - 570
     - about 23 min
     - 225

Iteration 0 ended with 32,000 more violations than on 874ec36, and the last iterations took twice as long. The global route's repair put 3,003 slew buffers into 1,481 nets, against 1,551 buffers there, and those cells may crowd the spots where the router works hardest. Neither that nor where the remaining markers lie was read in this run.

The second routing stage started from its database (``5_2_route.odb``) and had not finished when the run was stopped. Not run yet: the rest of that stage, the ECO stage, final reports, target scripts, lane reports and the sign-off run. The tree's skew and insertion, the read lanes' pin skew and slew after routing are therefore not known for the repaired RTL.
