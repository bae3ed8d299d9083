Setup repair at placement
=========================

The frozen RTL (73dfc0f) placed at -423.4 ps on ``core_clk`` with the flow of 7268ca0, against the specification's -50 ps (runs/17_pin_edges_and_compact_gates.rst). The placement stage then ran ``repair_design`` only, which buffers long wires for slew and capacitance but never sizes a driver or buffers for delay, so the long wires across the core were left as slow as slew allowed. Their worst ran from ``miss_ctl`` to ``csr`` through six wire buffers.

Change
------

``resize.tcl`` now runs ``repair_timing -setup`` after ``repair_design``, on the worst path of each group (``SETUP_REPAIR_TNS=0``) with the same iteration bound as after the tree, and the stage's stamp records both settings. Clocks are ideal there, so each port budget counts from the clock edge, as it counts from the tree's mean arrival once the tree is built, and port paths read as they will after the tree. Hold repair still waits for the tree.

The flow ran from synthesis on 6 threads (``make place NUM_THREADS=6``, then ``make cts``), with the RTL of 73dfc0f and the flow of this commit.

Results
-------

::

    resize: 7438 cells added
    worst slack max -427.44
    [INFO RSZ-0094] Found 364 endpoints with setup violations.
    [INFO RSZ-0051] Resized 307 instances: 26 up, 0 up match, 0 down, 281 VT
    resize: 7441 cells added with setup repair
    worst slack max 0.01

Detailed placement moved cells by 0.4 um on average and 39.0 um at most, and gave back 15 ps on a few paths.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - flow of 7268ca0
     - this run
   * - ``core_clk`` after placement (WNS, TNS, failing)
     - -423.4 ps, -20.0 ns, 399
     - -15.4 ps, -29 ps, 7
   * - read clocks after placement
     - +148 ps, +185 ps
     - +147.8 ps, +185.4 ps
   * - ``core_clk`` after the tree, before its repair
     - not recorded
     - -132.5 ps
   * - ``core_clk`` after the tree's setup repair
     - not recorded
     - -79.0 ps, -41.0 ns
   * - after the tree's hold repair (setup, TNS, hold)
     - -112.2 ps, -48.2 ns, +10.0 ps
     - -113.8 ps, -41.6 ns, +10.0 ps
   * - placed cells, SLVT share
     - 110,451
     - 110,454, 13.6%
   * - utilization after placement
     - 57.8%
     - 57.86%
   * - static drop at placement, VDD and VSS
     - 1.57%, 2.33%
     - 1.57%, 2.33%

The worst placed paths now lie inside the read buffer, from its head pointer (``head_q[2]``, 11 loads) through 16 stages to the writeback and fill slot flags, at -15.4 and -11.2 ps. They are logic depth, not distance. After the tree the worst endpoints are the write lane's command and data outputs (``pc0_wr_cmd[24]``, -132.5 ps before repair), whose budget counts from the forwarded clock.

A second run with timing-driven global placement (``GPL_TIMING_DRIVEN=1``) on the same netlist gave -195.5 ps before setup repair and -27.1 ps after detailed placement (11 failing endpoints), but its static drop on VDD read 2.50%, over the 2.5% limit, so ``make place`` stopped there. It is not used.

Global routing
--------------

One pass of global routing on this placement, with the flow's layer reserves and no extra iterations, overflowed 16,229 times, 14,600 of them between x = 48 and 144 um and y = 24 and 96 um::

    M2   48.71%   7685
    M4   48.39%   4392
    M6   34.32%   2492

The nets most often named there are the read buffer's response selects (``bank_line_0`` and ``bank_line_1``, 17,373 together), the write buffer's read data (4,480) and the half-line read data (3,587). The cells in that box fill 49% of it, no more than elsewhere in the south half, so the overflow comes from the wide buses crossing it east to west, not from cell density.

The full global route after the tree (``make global_route NUM_THREADS=6``) had not converged after 66 extra iterations, each slower than the last, and was stopped there, as the route of 7268ca0 was after 48.

Two placements with a partial placement blockage over that box (``create_blockage -max_density`` of 40 and then 50) stopped in global placement, where the placer diverged (``GPL-0305``), so spreading the cells there could not be judged.

Not run or unchecked
--------------------

- Global routing did not converge, so detailed routing and sign-off were not run, and neither the scan change of 22bca64 nor the repair change of 7268ca0 has been judged by the sign-off command yet.
- Setup after the tree is still -113.8 ps. Its repair there works on the worst path only, as before.
- Timing-driven placement was run once, and its tree and route were not made.
