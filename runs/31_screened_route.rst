Route of the screened placement
===============================

Run: ``make build/flow/5_2_route.odb ROUTE_THREADS=14`` again from the saved ``5_1_grt.odb`` of the build of 0.30 in the previous record (RTL of 9d78dfb, flow scripts of c3eb06a), since the first attempt was stopped before it wrote its database. Then ``make final ECO=0 FINAL_ROUTE=build/flow/5_2_route.odb``, ``make targets``, ``make lane_reports TRIAL_PARASITICS=``, ``make scan_sim`` and ``make xsim`` with the same settings, and ``signoff run signoff/msc_slice.toml --record -j 6`` on 8d5e126. The second routing stage (``make build/flow/5_2_route_done.odb``, 8 threads) started beside them from the same first part.

First routing part
------------------

At a fixed thread count the router repeats itself: iterations 0 to 12 gave exactly the counts of the first attempt. The part took 3 h 14 min (01:43 to 04:57), against 3 h 11 min for 5a017fe.

.. list-table::
   :header-rows: 1

   * - iteration
     - 5a017fe
     - share 0.30
   * - 0
     - 159,526
     - 145,936
   * - 3
     - 15,458
     - 13,724
   * - 6
     - 5,073
     - 3,541
   * - 9
     - 2,812
     - 1,994
   * - 12
     - 947
     - 703
   * - 13
     - 712
     - 497
   * - 14
     - 607
     - 435
   * - 15
     - 570
     - 375

``flow/drc_map.py`` on the last report::

    markers 375
          75 Lef58EolKeepOut on M4
          69 Lef58EolKeepOut on M2
          54 Short on M2
          30 Lef58EolKeepOut on M3
          28 Short on M4

137 markers lie at the north edge of the south band over read lane 0 (x 72 to 120 um, y 36 to 48 um), in the gaps between the screened spots, and 236 at the south-east corner (x 276 to 300 um, y 0 to 12 um). 119 of those stand in one column at x = 286 um, y 0 to 8 um, and their nets are mostly read lane 1's port nets (``pc1_rd_data``), its reset ``u_pc_rd1/u_lane/lane_rst_n`` and the fabric port's nets.

Cause at the south-east corner
------------------------------

Read lane 1's region ends at x = 287.6 um, and its last pins lie at 287.5 um. Every ``pc1_rd_data`` port net passes through a hold buffer (``HB4xp67``, added by the hold repair after the tree), and ``regions.py`` kept hold buffers out of every region. The exclusive region then pushed all 256 of them to its flanks: 98 west of it at x = 231 to 237 um, and 158 (bits 97 and up) east of it at x = 288 to 293 um, among the fabric port's own hold buffers, all within 14 um of the south edge. Each port net therefore runs from its pin out of the region to its buffer and back in to its capture flop, and 158 of them cross the region's east edge there, where the lane's last capture flops and its write pointer are packed against the edge. Read lane 0 is built the same way, with 149 buffers west of its region (64.5 to 114.3 um) and 107 east of it. The same detour gives each bit its own wire length to the flop, which is the read pin skew that the sign-off targets miss (156.2 and 204.3 ps at SS below).

The regions are at 74% cell area, and the 263 and 262 buffers of the two lanes take 27 um2 of each region's 1,642 um2, so they fit. ``regions.py`` now lets a hold buffer join a read lane's region when all its connections are that lane's cells and ports (4558db4). A trial on the tree's database (``4_2_launch.odb``) of this build, with the changed join, ``tree_join.py`` and ``detail_place.tcl`` run by hand into a scratch folder, moved cells by at most 15.3 um. ``lane_reports.tcl`` with placement estimates at SS:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - ``4_2_cts_repaired.odb`` of the build
     - hold buffers joined
   * - read pin skew, lane 0 (limit 80)
     - 109.0
     - 61.9
   * - read pin skew, lane 1 (limit 80)
     - 100.4
     - 21.9
   * - read setup margin, lane 0 and 1
     - +125.0 and +171.3
     - +178.2 and +252.5
   * - read hold margin, lane 0 and 1
     - +230.9 and +198.3
     - +224.4 and +196.2

The write-lane figures do not change. The trial has not been routed.

The markers over read lane 0 sit in the gaps between the screened spots, so ``density_spots.tcl`` now screens the whole north edge of the band (x 60 to 172 um, y 36 to 52 um) and the column over launch block 0 down to y = 20 um, at the same share (4558db4). This has not been placed yet.

Sign-off on the first part
--------------------------

The flow was finished from the first part's database, as in the run record "Second routing stage of the repaired RTL", without the ECO stage. The sign-off run took 83 minutes beside the second routing stage, 79 of them in the routing check::

    SIGNOFF FAIL msc_slice (not signed off): 22 passed; failed: ir; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  ir           1 of 2 items passed, 2222 s
            fail drop/VSS: 2.6724 % (at most 2.5), 18.7 mV at u_mesh_egress/wire17953 (95.418, 135.54)
    OPEN  slack        42 of 48 items passed, 1684 s
            fail setup/func/SS: -0.14173 ns (at least 0), u_hbm_cmd/gen_channel[1].u_channel.pattern_select_q[1]$_DFF_P_/QN to u_pc_wr1/wr_data[59]$_DFF_P_/D; 265 of 53996 endpoints miss, by 9.779 ns in all
    OPEN  lvs          6 of 7 items passed, 999 s
            fail shorts: 62 shorts: net16722 to pc1_rd_data[195] to pc1_rd_data[98], pc1_rd_data[143] to pc1_rd_data[255], ...
    PASS  gatesim      24 of 24 items passed, 3134 s

.. list-table::
   :header-rows: 1

   * - item
     - first part of 5a017fe
     - first part of 9d78dfb, screen 0.30
   * - router markers left
     - 570
     - 375
   * - routing rule violations (sign-off)
     - 568
     - 365
   * - judged DRC markers (116 of 578 windows)
     - 42 in 5 rules
     - 24 in 4 rules (M4 at x = 286 to 288 um, y 1 to 7 um, and one V4)
   * - LVS shorts
     - 59
     - 62, most between read lane 1's port nets
   * - setup at SS, ``core_clk``
     - -98.1 ps (186 endpoints, TNS -4.9 ns)
     - -141.7 ps (265 endpoints, TNS -9.8 ns)
   * - output setup at SS
     - -11.9 ps (5 ports)
     - -22.7 ps (15 ports)
   * - hold, worst
     - -13.3 ps at FF, -3.2 ps at TT
     - -12.8 ps at FF (61 endpoints), -1.9 ps at TT
   * - pins over the slew limit at SS
     - 134
     - 164 (worst 0.404 ns against 0.32 ns)
   * - static IR, VDD and VSS
     - 1.91% and 2.07%
     - 2.12% and 2.67%
   * - ``core_clk`` skew and insertion at SS
     - 105.2 and 397.6 ps
     - 111.9 and 394.9 ps (76.4 and 260.5 ps at FF)
   * - read pin skew at SS and FF
     - 159.8 and 192.4 ps, 73.9 and 81.5 ps
     - 156.2 and 204.3 ps, 71.9 and 93.8 ps
   * - write-lane spread at SS, late and early
     - 48.0 and 41.2 ps, 60.5 and 53.5 ps
     - 23.6 and 15.4 ps, 16.8 and 13.7 ps
   * - read window margins at SS
     - +103.6 and +101.7 ps
     - +88.5 and +83.0 ps
   * - SLVT share
     - 13.1%
     - 13.0% (16,057 of 123,956 cells)

The write lanes now keep their masters through the repairs, and both lanes' spreads lie under 25 ps at SS (17.6 ps at FF at most), so the row for lane 1's late spread leaves ``signoff/pending``. The worst setup paths run from channel 1's ``pattern_select_q`` in ``hbm_cmd`` through a fanout of 26 and two long ``BUFx16f`` wires (122 ps on one) to write lane 1's launch flops, whose clock (271.7 ps) arrives 66 ps before the source's (337.5 ps). After the repair at global route the block's worst setup was -12.2 ps on global-route estimates, and no repair has run on extracted parasitics. The VSS drop peaks at the same node as on 5a017fe (14.4 mV there, 18.7 mV here), with the same total power (109.3 mW). The node lies at the west end of the rows at x = 95.0 um, east of the pin room in front of read-buffer bank 0's lower SRAM (x 53.6 to 86.9 um), just above the data path region.

``make scan_sim`` and ``make xsim`` on c3eb06a pass on this database's netlist::

    scan_sim: PASS 32 chains, 24706 flops, longest 800 (928 shift cycles)
    xsim: PASS 400 strobes in cycles 0 to 199 after release

``make lane_reports`` misses the read pin skew at SS on both lanes and at FF on lane 1 (93.8 ps), and gives every window margin at least +83.0 ps (read) and +157.4 ps (write) at SS.

Not run on this database: the ECO stage and the hand-off views.

Second routing stage
--------------------

The second stage (8 threads) stopped once in its iteration 0 on a pin without access point (``u_tag_pipe/flags_q[2031]/D``, DRT-1231), cleared that net and started again. Its violations after each iteration from the restart:

.. list-table::
   :header-rows: 1

   * - iterations
     - violations after each
   * - 0 to 4
     - 387, 361, 361, 323, 315
   * - 5 to 9
     - 310, 297, 279, 274, 268
   * - 10 to 13
     - 222, 202, 198, 181

Iterations 10 to 13 took 5 to 8 minutes each. On 5a017fe the second stage stood at 333 after 11 iterations. The stage was still running when this record was written, and it writes its database only at its end.

Pictures
--------

runs/routed.png and runs/route_map.png are drawn from this run's final database (``layout_image.py`` and ``route_map.py`` of the final reports). The route map shows the highest M2 to M4 use along the north edge of the south band from x = 40 to 180 um and around the read buffer's data path region.

Flow run of 4558db4
-------------------

``make build/flow/5_1_grt.odb NUM_THREADS=6`` from synthesis of 4558db4 started after the sign-off run. The wider screen places 1,943 decaps (1,128 before). Signal pins per um2 after global placement, from the scratch script of the previous record (decaps counted in the cell area, not in the pins):

.. list-table::
   :header-rows: 1

   * - window (um)
     - build of 0.30 (three spots)
     - 4558db4 (whole edge)
   * - x 72 to 84, y 36 to 48
     - 10.1
     - 5.6
   * - x 84 to 96, y 36 to 48
     - 9.2
     - 5.9
   * - x 96 to 108, y 36 to 48
     - 11.5
     - 6.3
   * - x 108 to 120, y 36 to 48
     - 10.6
     - 7.7
   * - x 200 to 212, y 36 to 48, for comparison
     - 10.8
     - 11.3

After the tree and its repairs the region join took 263 hold buffers into read lane 0 and 261 into read lane 1, and every load of a ``pc1_rd_data`` port now stands within 5 um of its pin in x (244 of 256 were farther on the routed build). ``lane_reports.tcl`` with placement estimates on ``4_2_cts_repaired.odb`` at SS passes every figure: read pin skew 33.3 and 20.5 ps, read setup margins +257.8 and +256.8 ps, hold margins +182.7 and +192.3 ps, write spreads 9.4 to 15.3 ps. The repair after the tree ends at -48.4 ps of setup. Global routing was still running when this record was written.
