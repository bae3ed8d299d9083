Route of 874ec36 carried to zero violations
============================================

Run: the route of 874ec36 (``5_2_route.odb``, 225 violations after iterations 0 to 15 of the routing stage, run record "Route of the tree with the write lanes' launch structure"), carried on by the flow's new second routing stage (``route_continue.sh`` with ``route_continue.tcl``, 19b29fc and 444f0b2) on 8 threads. The netlist, placement, tree and first part of the route are those of that record.

Why the ECO stage's route had not converged
-------------------------------------------

The router's schedule rips up every net of a routing window in its first three iterations, but only when the design has no initial routing: with saved wires it routes only nets without wires in those iterations, and rips up around markers after them. The first start of the second part, on the unchanged database, stopped after 20% of its iteration 0 with::

    [ERROR DRT-1231] Pin u_tag_pipe/flags_q\[910\]$_DFF_P_/SE does not have access point

on a net that no repair had touched, the same pin as the ECO stage's route had stopped on. The error is raised when a routing window takes in a pin from the saved wires that reach it while all of the pin's access points lie outside the window. The ECO stage had handled it by removing that net's wires and starting the route again in the same session, and its later starts began with the markers of the earlier ones (4,237 after 10% of the third start, 8,491 before the fourth), which explains the 21,898 violations after its iteration 0 from a database with 265 changed nets. Each attempt now runs in a fresh process: ``route_continue.tcl`` removes the net's wires, writes the database and exits with status 3, and ``route_continue.sh`` starts the next attempt from that database. The ECO stage was split the same way into a repair (``eco.tcl``) and a route.

Second part, first run
----------------------

Three attempts stopped on ``DRT-1231`` after about 9 minutes each (pin access took 6.7 to 8.8 minutes of that), on the same three ``SE`` pins as the ECO stage's route (``u_tag_pipe/flags_q[910]``, ``u_rbuf/gen_source[0].gen_entry[0].lower_q[222]``, ``u_tag_pipe/flags_q[2586]``); their nets are two branches of the scan enable's tree and one tag-pipe net. The fourth attempt routed to zero:

.. list-table::
   :header-rows: 1

   * - iteration after the restart
     - violations after it
     - time
   * - 0 (nets without wires only)
     - 359
     - 10 min 2 s
   * - 1, 2
     - 231, 215
     - 9 min 26 s, 23 s
   * - 3 to 8
     - 174, 162, 149, 146, 144, 95
     - about 1 min each
   * - 9 to 13
     - 91, 79, 56, 28, 19
     - 7 min 21 s to 3 min 18 s
   * - 14 to 16
     - 19, 19, 3
     - 1 min 30 s to 8 min 5 s
   * - 17 to 21
     - 3, 3, 3, 3, 3
     - 3 s to 1 min 44 s
   * - 22
     - 0
     - 1 min 55 s

The attempt took 1 h 4 min (4 h 39 min of CPU, 28.3 GB at peak); with the three stopped attempts the stage took 1 h 36 min. The wire length stayed at 1,794,5xx um and the via count at 1,949,3xx to 1,949,5xx through the iterations: the second part moved only wires around its markers.

Its extraction then stopped the ECO stage at once::

    [WARNING RCX-0114] Net 1183 core_clk does not start from an iterm or a bterm.
    Error: eco.tcl, 34 build/flow/5_2_route_done.spef: 1 drivers with loads lack parasitics, such as core_clk

``core_clk``'s port net carries the tree's trunk rule (``clock_trunk``, twice the width and spacing on M5 to M7; ``cts.tcl`` gives it to the port net and the trunk alike), and its pin on M7 is 32 nm wide. The first part had left ``Rect Only`` markers on M7 where the wide wire met the pin. In the second part's database, the M7 path of the net had shrunk to one point at (175.696, 0.196) um, and nothing joined the via at (175.696, 0.592) um to the pin: the port was open, and the router reported no marker for it. ``route_continue.tcl`` now takes such a rule off a port net whose rule is wider than its pin, removes the net's wires, and routes it again at the default width (444f0b2). The cause lies in the tree stage, which should not give the port net the trunk rule; that change waits for the next run of the tree stage, since it would start the flow again from the tree.

``odb::orderWires``, which rebuilds each wire from its pins, was tried as a repair and rejected: on ``5_2_route.odb`` it dropped every one of the router's 262,957 patches (the wire encodings' rectangles) and 686 of its 757 rule changes, so the DRC checks would have failed on the result.

Second part, second run
-----------------------

Run: ``route_continue.sh route_finish`` on 8 threads from the database of the third stopped attempt above (the three ``SE`` nets' wires already removed), with the rule fix of 444f0b2, and the stage's stamp written as ``make`` writes it. From ``5_2_route.odb`` the stage would first stop on the same three pins, unless the rerouted port net changed where the router stops; that was not run.

The attempt began with ``core_clk loses the rule clock_trunk, wider than its port's pin, and is routed again`` and routed to zero without stopping:

.. list-table::
   :header-rows: 1

   * - iteration after the restart
     - violations after it
     - time
   * - 0 (nets without wires only)
     - 360
     - 11 min 26 s
   * - 1, 2
     - 231, 215
     - 10 min 3 s, 36 s
   * - 3 to 11
     - 172, 169, 152, 126, 126, 118, 121, 115, 114
     - 1 min 18 s to 2 min 38 s each
   * - 12 to 16
     - 96, 68, 54, 48, 48
     - 4 min 57 s to 2 min 8 s
   * - 17 (rips up all nets of each window)
     - 66
     - 3 min 42 s
   * - 18 to 20
     - 36, 31, 31
     - 1 min 47 s to 1 min
   * - 21
     - 0
     - 7 min

It took 1 h 9 min (5 h 3 min of CPU, 27.8 GB at peak); ``check_antennas`` found no violation, and the final marker report is empty. After iteration 12 its 96 markers stood in the same two places as the first part's: 40 in the read buffer's slot table (x 48 to 60 um, y 24 to 36 um) and 38 at the channel's mouth (x 96 to 120 um, y 60 to 72 um), mostly M2 end-of-line keep-outs and shorts on M2 and M3. ``core_clk``'s wire now runs on M7 from the pin at y = 0.196 um to a via at 0.336 um at the default width.

Finished without the ECO stage
------------------------------

Run: ``make final ECO=0`` (fill, GDS, final reports at SS and FF, layout picture, route map), ``make targets ECO=0``, ``make lane_reports ECO=0 TRIAL_PARASITICS=`` and ``signoff run signoff/msc_slice.toml -j 6 --record`` on the database of the second run above, the sign-off run beside the ECO stage. ``make scan_sim`` and ``make xsim`` were not run on it; the sign-off command's gatesim passed. The figures of ``runs/signoff.csv`` come from this run.

The final reports give the route's own timing, unrepaired::

    group           setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    core_clk           -204.2     -27472.2      516       30.2          0.0        0   (SS)
    rd_fclk0             85.8          0.0        0       43.6          0.0        0   (SS)
    rd_fclk1             82.9          0.0        0       44.7          0.0        0   (SS)
    core_clk            174.6          0.0        0      -10.2        -34.6        7   (FF)

These equal the figures before the second part to within 0.6 ps: the second part moved wires only around its markers. ``make targets`` gives ``core_clk`` insertion 410.2 ps and skew 122.4 ps at SS (missed), read pin skew 194.9 and 178.4 ps (noted), utilization 61.5%; the lane reports equal those of the previous record (read pin skew 197.7 and 178.4 ps at SS and 87.5 and 84.6 ps at FF, every other figure within budget). The route map's track use is that of the previous record to within 0.2 points on each layer.

The sign-off run, in the command's own lines::

    FAIL  lvs          7 of 8 items passed, 885 s
    OPEN  drc          3 of 4 items passed, 3331 s
    OPEN  electrical   7 of 13 items passed, 1340 s
    OPEN  routing      5 of 7 items passed, 4539 s
    OPEN  slack        42 of 48 items passed, 1345 s
    PASS  bench        18 of 18 items passed, 221 s
    PASS  clocks       22 of 22 items passed, 3795 s
    PASS  constrained  19 of 19 items passed, 3795 s
    PASS  corners      11 of 11 items passed, 1348 s
    PASS  coverage     4 of 4 items passed, 289 s
    PASS  crossings    5 of 5 items passed, 294 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  exceptions   3 of 3 items passed, 3794 s
    PASS  gatesim      24 of 24 items passed, 2567 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  ir           2 of 2 items passed, 1538 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  macros       11 of 11 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 3568 s
    PASS  parasitics   3 of 3 items passed, 1340 s
    PASS  placement    4 of 4 items passed, 102 s
    PASS  power        6 of 6 items passed, 1219 s
    PASS  rtl          7 of 7 items passed, 1776 s
    PASS  sdc          25 of 25 items passed, 3797 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 103 s

``SIGNOFF FAIL msc_slice (not signed off): 23 passed; failed: lvs; open: routing, drc, slack, electrical``. LVS passes every item and fails only on its pending row, which had nothing left under it and is removed: no short and no open in 123,702 nets. The routing check finds 31 violations in two rules, where the first part had left 221 in 22: 16 ``Metal_Spacing`` on M5 beside ``clock_trunk_00_net`` at x = 58.3 to 58.4 um, y = 25.6 to 29.9 um, and 15 ``Rect_Only`` on M5 on ``clock_tap_30_delayed10340`` at (277.06, 31.61) um. The command notes that it holds nets with a non-default rule to the LEF's spacing. DRC, in the 116 windows drawn, finds only 6 ``M5.W.3`` markers ("M5 horizontal width may not be an even integer multiple of its minimum width") at (62.17, 42.47), (62.17, 42.76) and (58.38, 34.98) um and 3 more, beside the same trunk. Both come from the trunk rule of ``cts.tcl``, which doubles the M5 width: an odd multiple of the width, or the default width with double spacing, would keep the rule's purpose without breaking the deck. That change belongs to the tree stage's next run. IR reads 2.33% (VSS) and power 109.1 mW, as on the first part; slack and electrical are the route's own, before any repair (``signoff/pending``).

ECO stage on the clean route
----------------------------

Run: ``make eco`` on the database of the second run, beside the sign-off run. The ``func`` repair printed::

    [INFO RSZ-0034] Found 623 slew violations.
    [INFO RSZ-0038] Inserted 772 buffers in 621 nets.
    [INFO RSZ-0051] Resized 1067 instances: 61 up, 0 up match, 0 down, 1006 VT
    [INFO RSZ-0032] Inserted 44 hold buffers.
    lane_match: lane 0 before, setup slack 88.8 to 283.7 ps at SS over 257 capture pins
    lane_match: lane 0 round 3, 0 cells, setup slack 88.8 to 138.7 ps at SS
    lane_match: lane 1 before, setup slack 82.9 to 261.2 ps at SS over 257 capture pins
    lane_match: lane 1 round 3, 0 cells, setup slack 82.9 to 132.6 ps at SS
    lane_match: 540 delay cells in all
    eco: 2508 cells new, resized or moved, 954 of them swapped in place, 2947 nets to route again

Setup at SS after the repair, on estimates for the changed nets, was -9.5 ps in the trial of the same script on the first part's database (313 endpoints, the worst at ``pc0_wr_cmd[37]``); the lanes' spread of setup slack fell to 49.9 and 49.7 ps. Its route then began with 5,182 nets without wires (the changed nets and those that the new cells created) and gave 87,594 violations after its iteration 0 (16 min) and 26,084 after its iteration 1 (10 min), against the 360 of the main route's own continuation: the new nets were laid into a finished route without room for them. It was stopped in its iteration 2, after 47 minutes of routing, as not converging at a rate that could end in the session.

The ECO stage therefore changes too much for a routed database of this density. The slew repair's 772 buffers and the lane matching's 540 cells belong before the detailed route, where the main route places their wires with the rest: the slew repair at global routing with the extracted wires' margin, and the lane matching after the tree's hold repair. The ECO stage would then keep its threshold swaps in place (954 of its changes, which keep their wires) and a few sizings. That is the next run; it starts the flow again from the tree stage, together with the trunk rule's removal from ``core_clk``'s port net.

What was not run
----------------

- ``make scan_sim`` and ``make xsim`` on this database; ``make handoff`` and ``make handoff_timing`` on it.
- The ECO stage's ``shift`` round, and the stages after the ECO stage.
- The second routing stage from ``5_2_route.odb`` with 444f0b2 in one ``make`` call: the second run started from the third stopped attempt's database.
