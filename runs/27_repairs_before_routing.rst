Repairs moved ahead of the detailed route
=========================================

Run: ``make place`` and ``make global_route NUM_THREADS=8`` on the frozen RTL of 4474e15 from an empty build, with the tree-stage and global-route scripts of f5df888 (``cts.tcl`` and ``grt_repair.tcl``). The lane matching of ``read_lanes.tcl`` was run on the same run's ``4_2_shift_repaired.odb`` by hand, since the run's tree stage had started before the step was added to ``flow/flow.mk``.

The ECO stage on the clean route of 874ec36 changed 2,947 nets (772 slew buffers, 540 lane-matching cells, hold buffers and sizings), and its route did not converge (runs/26_route_continued.rst). This run checks the three moves that take that work ahead of the detailed route.

Placement and tree
------------------

Synthesis to detailed placement took about 15 minutes, with 110,554 placed cells and -50.4 ps of setup at SS on ``core_clk`` with ideal clocks. The tree stage took the trunk rule without double width on M5 and without the port net, and its repair ended at -59.2 ps of setup (TNS -24.2 ns) and +10.0 ps of hold with placement parasitics.

The hold repair in ``shift`` inserted 684 buffers (worst hold -61.1 ps at ``u_pc_rd0/u_lane/capture_valid_q`` before it). That is where the read lanes' bits get their own delays: lane 0 spread over 21 ps of setup slack at SS before it and over 93 ps after::

    lane_match: lane 0 before, setup slack 181.6 to 274.2 ps at SS over 257 capture pins
    lane_match: lane 0 round 1, 256 cells, setup slack 181.6 to 231.4 ps at SS
    lane_match: lane 1 before, setup slack 254.8 to 277.9 ps at SS over 257 capture pins
    lane_match: 256 delay cells in all

The matching therefore runs after the shift repair, as a step of its own (``read_lanes.tcl``), not after the func hold repair, where a first placement of it found nothing to do.

Global route
------------

The global route reached zero overflow, with -123.0 ps of setup at SS (TNS -20.7 ns) and -21.7 ps of hold on its parasitics. ``grt_repair.tcl`` then repaired slew with a 25% margin and setup with a 30 ps margin, by threshold swaps, sizing and load splitting, in 18 minutes::

    [INFO RSZ-0034] Found 1917 slew violations.
    [INFO RSZ-0038] Inserted 2768 buffers in 1399 nets.
    [INFO RSZ-0094] Found 874 endpoints with setup violations.
        final |       0 |    1217 |        1 |      0 |     0 |    +0.1% |  -11.506 |   -46412.5 |    -1771.1 |    642 | pc0_wr_data[253]
    [INFO RSZ-0051] Resized 1217 instances: 280 up, 0 up match, 0 down, 937 VT
    worst slack max -18.88
    worst slack min -23.04
    tns max -2348.47

The incremental route after the repair left no overflow.

.. list-table::
   :header-rows: 1

   * - at global route
     - route of 874ec36
     - this run
   * - setup at SS before repair
     - -188.5 ps
     - -123.0 ps
   * - slew repair
     - 1,551 buffers on 863 nets (10% margin)
     - 2,768 buffers on 1,399 nets (25% margin)
   * - setup at SS after repair
     - -105.8 ps (slew repair only)
     - -18.9 ps, TNS -2.3 ns
   * - hold at SS and FF
     - -10.4 ps
     - -23.0 ps, left to the ECO stage

Not run: the detailed route of this database, since the RTL has changed since 4474e15. The repaired RTL takes these scripts in runs/28_repaired_rtl.rst. Whether the 25% slew margin covers the extracted wires, and whether 30 ps of setup margin is enough, is seen only after its route.
