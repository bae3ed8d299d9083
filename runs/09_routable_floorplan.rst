Routable floorplan
==================

The third pass could not be routed: on the plan's floorplan, with the read buffer as two facing pairs on the south band, the first pass of global routing left 94,943 overflowing edges at placement and 174,872 after the clock tree (run record "Third pass through the clock trees to global routing"). This run moves both macro rows against the north edge and lets hold repair use the kit's delay cells. Figures are at SS unless named, and every overflow figure is the first pass of global routing (``make -f flow/flow.mk congestion_probe``, layer adjustment 0.25, no extra iterations).

Cause
-----

The read buffer holds 43,860 of the 118,000 placed cells and 6,530 um2 of cell area, about a third of the logic, against 2 x 35 x 46.8 = 3,276 um2 of channel between its pairs. Most of it therefore sat outside the channels, and its SRAM read data went to four places at once: the response select towards the mesh pins in the west, the half-line reads for both write lanes, and the half-line read for the fabric in the east. Each half-line read picks one of the four SRAMs, so every one of them needs bits from both channels. Over an SRAM only M6 runs east and west, and the south band carries every wide interface as well::

    hot spots after the tree (24 um bins), net groups named most often
      band, y < 36 um         u_fab_port 14,215   u_rbuf/sram_read_data 13,531   u_pc_rd1/u_lane 11,684
      read-buffer row         u_rbuf/sram_read_data 20,355   u_rbuf 10,342   u_rbuf/sram_write_data 10,143

Arrangements
------------

Each arrangement was placed from the same netlist (commit 293a3d4) on 4 threads. All keep the south band, the lane regions and the pins as they were.

.. list-table::
   :header-rows: 1

   * - arrangement
     - overflow at placement
     - placed WNS (ps)
     - placed TNS (ns)
     - worst IR drop
   * - plan: read-buffer pairs on the south band, write buffer and tags in the north row
     - 94,943
     - -1084
     - -1,573
     - 1.23%
   * - T1: north row of write-buffer pair, read buffer as a 2 x 2 block around a 42 um channel, tag pairs
     - 50,351
     - -931
     - -1,517
     - 1.29%
   * - T3: as T1, tag pairs stacked at the east edge, 96 um read-buffer channel
     - 30,699
     - -627
     - -1,544
     - 1.05%
   * - T4: write buffer as one column at the west edge, read-buffer block with an 86 um channel, tag pairs at the east edge
     - 9,582
     - -986
     - -936
     - 1.36%
   * - T5: read-buffer block at the west edge, write-buffer pair, stacked tag pairs
     - 12,294
     - -605
     - -1,479
     - 1.26%
   * - T6: read-buffer block at the west edge, stacked tag pairs, write-buffer pair
     - 17,858
     - -843
     - -550
     - 1.71%

The IR column is the larger of the two rails at TT, with 0.2 toggle rate and 3 mW for each SRAM, against a limit of 2.5%.

- T1 and T3 left the read buffer's cells on both sides of its west column. In T3, 1,700 um2 of them sat west of it, and the hot spot lay over that column (9,982 in one bin).
- T4 takes the width of the write-buffer pair off the north row by standing its two SRAMs in one column at the west edge. The read-buffer channel stays 86 um wide with the tag pairs side by side, and its SRAMs and the write buffer's have nothing west of them that they talk to across an SRAM.
- T5 and T6 put the read buffer at the west edge. They were better in slack, but traffic between the read-buffer channel and the groups east of it then crossed the east column.

T4 went into the flow (commit e1fb1d7). The plan's section "Macro rows" gives the arrangement and its reasons.

Hold repair with delay cells
----------------------------

The platform's exclusion of ``*xp*`` cells also bars its hold cells ``HB1xp67`` to ``HB4xp67``, so hold repair used ``BUFx2``, at about 15 ps each. The SRAM inputs need about 50 ps of hold at every corner. ``cts_repair.tcl`` now frees the four delay cells for hold repair alone and bars them again afterwards (commit 938731f). On the third pass's tree, with everything else equal:

.. list-table::
   :header-rows: 1

   * - after the tree's repair
     - ``BUFx2`` only
     - with ``HB*xp67``
   * - hold buffers
     - 8,845 ``BUFx2``
     - 1,299 ``HB4xp67`` and 9 others
   * - worst hold (SS and FF)
     - +10 ps
     - +10 ps
   * - worst setup
     - -398 ps
     - -398 ps

Flow run on the new floorplan
-----------------------------

``make -f flow/flow.mk global_route`` on 8 threads, commit 2a24208. The restitch after the tree first stopped::

    scan: scan_out[22] was driven by u_tag_pipe/flags_q[1733]$_DFF_P_, not by a tie

The port buffer in front of ``scan_out[22]`` also fed an inverter of the tag logic, so moving its input to the new chain end would have cut that inverter off its flop. The restitch now leaves such a buffer with the logic and moves the port instead (commit 2a24208).

.. list-table::
   :header-rows: 1

   * - stage
     - plan's floorplan (1e97d0c)
     - north macro rows (2a24208)
   * - placed WNS, ideal clocks (ps)
     - -1084
     - -739
   * - placed TNS (ns)
     - -1,573
     - -1,044
   * - failing ``core_clk`` endpoints
     - 8,099
     - 4,635
   * - WNS after the tree's repair (ps)
     - -398
     - -327
   * - hold buffers
     - 8,845
     - 4,503
   * - overflow at placement
     - 94,943
     - 9,582
   * - overflow after the tree
     - 174,872
     - 25,448
   * - worst IR drop at placement
     - 1.23% (VDD)
     - 1.53% (VSS)

Where the overflow sat after the tree
-------------------------------------

The first pass on the tree's database (25,448) left two hot spots, in 6 um bins::

    x 84-90 um, y 114-126 um   1,812 and 2,248   the 4.5 um slot between the two SRAMs of the read buffer's west column
    x 240-312 um, y 0-48 um    up to 4,708       read lane 1's region and the fabric pins

The slot between the stacked SRAMs is the only opening in M2 and M4 between the write buffer's channel and the read buffer's channel, and the first pass sends the response and the write buffer's read data through it. In the south-east, the lane region's own nets make up most of the overflow (17,125 of the gcell entries in the box), with its gated entry clocks on their non-default rules (4,223).

Three more arrangements were carried through the tree and its repair on 4 threads, from commit 2a24208:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow at placement
     - after the tree
     - WNS after the tree's repair (ps)
     - hold buffers
   * - flow (stacked SRAMs 4.5 um apart)
     - 8,556
     - 25,448
     - -327
     - 4,503
   * - stacked SRAMs abutted
     - not measured
     - 37,342
     - -278
     - 4,603
   * - stacked SRAMs 15.1 um apart
     - 2,847
     - 17,457
     - -381
     - 5,982
   * - 15.1 um apart, read-lane regions at 60% fill and up to 40 um tall
     - 3,524
     - 16,860
     - -365
     - 6,104
   * - T7: read buffer at the west edge, write-buffer column between it and the tags, lane regions as above
     - 16,241
     - 44,751
     - -356
     - 4,334

A 15 um corridor between the stacked SRAMs takes a third off the overflow but costs 54 ps of slack and 1,500 hold buffers, and the leaner lane regions change little. Neither is in the flow, since global routing converges without them (below).

Global routing
--------------

The flow's global route of the tree's database at the kit's adjustment of 0.25 ran 50 extra iterations in 150 minutes without reaching zero, then took the non-default rule off one clock net and started its iterations again::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_pc_rd0\/u_lane\/entry_clk\[1\]_split3
    [INFO GRT-0102] Start extra iteration 1/50

It was stopped there. The same database routed at an adjustment of 0.15, on 4 threads, converged after 27 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1262057        661833           52.44%             0 /  0 /  0
    M3             1632553        868966           53.23%             0 /  0 /  0
    M4             1306451        612209           46.86%             0 /  0 /  0
    M5             1350254        399585           29.59%             0 /  0 /  0
    M6             1064321        372959           35.04%             0 /  0 /  0
    M7             1074999        121418           11.29%             0 /  0 /  0
    Total          7690635       3036970           39.49%             0 /  0 /  0

With global-routing parasitics, setup read -499 ps and hold -141 ps, the latter on shift paths. Repair then fixed 501 slew and 18 capacitance violations with 1,000 buffers, but inserted only 36 hold buffers (``RSZ-0064 Unable to repair all hold checks within margin``), and the legalization after it failed::

    [INFO DPL-0034] Detailed placement failed on the following 6 instances:
    [INFO DPL-0035]  hold18772
    [ERROR DPL-0036] Detailed placement failed.

The hold buffers sat beside a read-lane region, where the default displacement of 100 rows finds no free site. The tree's stage legalizes with ``-max_displacement {2000 600}`` for that reason, and the route stage now does the same. Its hold repair may also use the delay cells. The flow's global routing is set to 0.15 (commit ddfcb60).

The flow's own stage on 8 threads (commit ddfcb60) reached the same converged route in 29.5 minutes, with the same congestion report as above, and wrote its database after its repair, 75 minutes later. The repair fixed slew and capacitance as before. Its hold repair, now with the delay cells, took about 55 minutes over 1,939 failing endpoints and inserted 48 cells before it gave up (``RSZ-0064 Unable to repair all hold checks within margin``). Legalization then passed, and the incremental route ended without overflow. The stage's own report after the repair, with global-routing parasitics at SS and FF::

    worst slack max -690.76
    worst slack min -174.26
    tns max -965965.25

Setup went from -499 ps to -691 ps and hold from -141 ps to -174 ps through the repair, which the next run has to explain before detailed routing starts.

Not done
--------

- Detailed routing, fill, GDS, the extracted timing, the target scripts and the full sign-off run were not made. Timing at global routing is far from met, so detailed routing was not started.
- Setup and hold got worse through the global-routing stage's repair (above). The hold misses sit on shift paths, which read +10 ps after the tree with placement parasitics.
- IR drop was checked at placement only, at an assumed activity.
