Write-lane spread
=================

Each write lane launches its 305 pins from flops in its launch block and forwards ``core_clk`` inverted through the gate at the block's centre. The specification holds the spread of data arrivals against the lane's clock to 60 ps at each corner. The last routed database (2d08cc1) read 102 to 108 ps at SS, and the lane reports of the trial database in run record "Lane reports and hand-off views on a trial database" read 70.2 and 68.6 ps.

Every figure below is a trial figure with placement parasitics (``TRIAL_PARASITICS=placement``), from a repaired tree database of the flow at 6d0ee02 (``build/flow/4_2_cts_repaired.odb``), measured with::

    make lane_reports LANE_DB=build/flow/4_2_cts_repaired.odb TRIAL_PARASITICS=placement NUM_THREADS=2

On that database the target printed, for SS::

    FAIL TRIAL write_spread_late_0          65.6  <= 60      late arrivals 464.1 to 529.6, wr_fclk0, 305 pins, SS
    PASS TRIAL write_spread_early_0         51.1  <= 60      early arrivals 396.1 to 447.2, wr_fclk0, 305 pins, SS
    FAIL TRIAL write_spread_late_1          68.4  <= 60      late arrivals 448.8 to 517.2, wr_fclk1, 305 pins, SS
    PASS TRIAL write_spread_early_1         54.7  <= 60      early arrivals 381.7 to 436.3, wr_fclk1, 305 pins, SS

Cause
-----

A session on the same database split each pin's worst path into the clock arrival at its launch flop, the flop's clock to output and the rest of the path to the pin. The spreads of the parts at SS (late arrivals) were:

.. list-table::
   :header-rows: 1

   * - part
     - lane 0 (ps)
     - lane 1 (ps)
   * - clock arrival at the launch flops
     - 28.5 (334.6 to 363.1)
     - 7.9 (326.9 to 334.8)
   * - clock to output
     - 55.9 (54.1 to 110.0)
     - 46.5 (60.2 to 106.7)
   * - flop output to pin
     - 55.9 (49.7 to 105.6)
     - 31.9 (53.2 to 85.1)

- Lane 0's flops hung on 15 leaves of taps 10 and 20, and lane 1's on 16 leaves of tap 20, each leaf shared with other registers. The forwarding gates sat on one of those leaves.
- The flops were ``SDFHx1`` in RVT and SLVT (184 and 121 in lane 0, 293 and 12 in lane 1), and each output also drove its chain neighbour's scan input wherever the chain order put it.
- Global placement kept the flops in the block but not under their pins. ``pc0_wr_cmd[7]`` was launched at x = 168.6 um, on a leaf of tap 20, for a pin at x = 118 um, and its inverter drove 9.2 fF to the port buffer. The port buffers were ``BUFx2`` in RVT (10 and 270) and SLVT (294 and 34) and one ``BUFx6f`` or ``BUFx3`` on each valid.

Fix
---

``flow/launch.tcl`` runs in the tree stage after ``shift_repair.tcl`` and rebuilds both lanes as the plan derives them ("Write lanes", "Launch structure"). Every bit takes ``SDFHx1_ASAP7_75t_L``, ``INVx2_ASAP7_75t_L`` and a ``BUFx4_ASAP7_75t_L`` port buffer, and the forwarded clock the same inverter and port buffer. Bit k in pin order takes row k mod 14 of its block under its own pin. The lane's flops and gate move to one ``BUFx16f`` branch above the block's centre, on the net that had fed the gate's branch, and to 13 ``BUFx16f`` leaves in the block's middle row. The chain hops inside each lane follow the placement, and each run's last flop drives its exit through a buffer. The step then runs ``repair_design`` and the flow goes on with ``regions.py join``, ``tree_join.py`` and ``detail_place.tcl``. It printed::

    launch: lane 0, 305 bits in 14 rows, 13 leaves from clock_tap_10_net_regs (gate on leaf 6), 10 chain runs with 10 exit buffers, 5 hop buffers and 1 old clock buffers removed
    launch: lane 1, 305 bits in 14 rows, 13 leaves from clock_tap_20_net_regs (gate on leaf 6), 12 chain runs with 12 exit buffers, 0 hop buffers and 2 old clock buffers removed
    [INFO RSZ-0038] Inserted 83 buffers in 36 nets.

We ran it on a copy of ``4_2_cts_repaired.odb`` and legalized with ``detail_place.tcl`` (``detailed_placement -max_displacement {2000 600}``, no violations, 24.0 um at most). Three trials led to the step as committed:

- Masters, placement and the clock branch alone gave 54.9 and 53.8 ps late at SS, with the early spread at 11.7 and 11.8 ps. Without the valid bits the late spread was 11.8 and 12.5 ps.
- The valid's NOR2 passed on the 1 ns edge of the unrepaired ``scan_mode`` net (984 ps on its input), which put the valid 41 ps after the other bits. ``NOR2x1`` in place of ``NOR2x2`` gained 2 ps. A ``scan_mode`` buffer beside each NOR2 brought the late spread to 18.4 and 12.6 ps.
- Under their pins some flops stood far across the block from the logic that feeds them. An ``AO21x1`` in ``hbm_cmd`` reached ``u_pc_wr1/wr_data[255]`` with a 431 ps edge, and the worst setup slack at the launch flops' data inputs fell from -34.4 to -54.5 ps at SS. The ``repair_design`` at the end of the step brought it to -13.0 ps.

Results
-------

.. list-table:: Lane reports on placement parasitics (ps)
   :header-rows: 1

   * - figure
     - budget
     - 4_2_cts_repaired.odb, SS
     - with launch.tcl, SS
     - 4_2_cts_repaired.odb, FF
     - with launch.tcl, FF
   * - write spread, late, lane 0
     - at most 60
     - 65.6 (miss)
     - 17.1
     - 32.6
     - 12.3
   * - write spread, early, lane 0
     - at most 60
     - 51.1
     - 11.3
     - 22.8
     - 7.9
   * - write spread, late, lane 1
     - at most 60
     - 68.4 (miss)
     - 12.6
     - 37.2
     - 9.9
   * - write spread, early, lane 1
     - at most 60
     - 54.7
     - 11.8
     - 26.0
     - 8.4
   * - write setup margin, lane 0 and 1
     - at least 0
     - 101.0 and 108.7
     - 150.0 and 152.9
     - 155.5 and 163.1
     - 188.6 and 191.2
   * - write hold margin, lane 0 and 1
     - at least 0
     - 184.8 and 220.8
     - 251.0 and 252.5
     - 206.4 and 223.6
     - 236.1 and 235.0

The parts of the spread after the step, at SS late, read 5.0 and 5.2 ps of clock, 6.4 and 7.5 ps of clock to output and 15.0 and 10.5 ps from flop to pin. At FF they read 6.1 and 6.3 ps of clock, 3.2 ps of clock to output and 8.5 and 6.0 ps from flop to pin. The launch flops' clock arrivals at SS moved from 334.6 to 363.1 ps to 362.1 to 367.1 ps in lane 0 and from 326.9 to 334.8 ps to 325.5 to 330.7 ps in lane 1.

The read-lane figures of the same reports moved by at most 0.3 ps (read hold margins +0.3, insertions -0.3). ``read_pin_skew_0`` and ``read_pin_skew_1`` fail at SS on both databases, at 120.8 and 104.6 ps, which the step does not change.

A separate session per corner on each database, with placement parasitics:

.. list-table:: Timing in func and shift (ps)
   :header-rows: 1

   * - figure
     - 4_2_cts_repaired.odb
     - with launch.tcl
   * - func setup at SS, worst and total
     - -52.8 and -1,300.3 (94 endpoints)
     - -48.2 and -920.2 (71 endpoints)
   * - func setup at SS, worst at the launch flops' data inputs
     - -34.4
     - -13.0
   * - func hold at SS and FF, worst
     - +26.1 and +7.3
     - +32.6 and +7.3
   * - func setup at FF, worst
     - +155.5
     - +188.6
   * - shift hold at SS and FF, worst
     - +26.1 and +6.8
     - +32.7 and +6.8
   * - shift hold at the launch flops, SS and FF
     - +26.1 and +10.3
     - +34.1 and +10.5
   * - ``core_clk`` insertion and skew at SS (20,013 pins)
     - 421.2 and 127.6
     - 421.2 and 127.6

A trace of every chain from its scan input found the same 32 chains, each with the same number of flops, and all 24,680 scan flops on them in both databases. ``make scan_sim`` on the database after the step, given a chain report written from that trace (``CHAIN_REPORT=``), printed::

    PASS pc0_wr_valid and pc1_wr_valid low in all 927 cycles
    scan_sim: PASS 32 chains, 24680 flops, longest 799 (927 shift cycles)

On a copy of ``4_2_cts_repaired.odb`` with the port buffer of ``pc0_wr_data[5]`` removed, the step stopped before it wrote a database (exit 1)::

    Error: launch.tcl, 402 launch: pc0_wr_data[5] is driven by u_pc_wr0/_557_, not a port buffer

Not run or unchecked
--------------------

- The full tree stage with the step in it (``make cts``) has not run, because only the repaired database was at hand. The step ran on ``4_2_cts_repaired.odb``, which had already been through ``regions.py join``, ``tree_join.py`` and ``detail_place.tcl`` once.
- Nothing has been routed or extracted with the step, so every figure rests on placement parasitics. The wire of the leaf nets and of the output wires (at most 6 um) is estimated, not extracted.
- The shift simulation ran with a chain report traced from the database, not with the report of ``scan.py restitch``. If a chain starts or ends inside a lane, the first or last flop that report names is no longer the one on the database, which we did not check.
- The window is still off centre. With the launch structure the data reaches the pins about 50 ps after the forwarded edge's matched point, since the flop's clock to output (about 70 ps at SS) stands against the gate's (22 ps), so the setup margin is about 100 ps smaller than the hold margin at SS.
