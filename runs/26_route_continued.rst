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

(in progress)
