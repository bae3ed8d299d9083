Detailed route of the data path floorplan
=========================================

Run: ``make global_route NUM_THREADS=8`` and ``make detail_route ROUTE_THREADS=13`` on 6d0ee02 (frozen RTL of 73dfc0f, floorplan of 270e05c with the extended data path region, the ``core_clk`` trunk, the lanes' shift clock from the trunk and the repair of hold in ``shift``), after ``make place NUM_THREADS=6`` and ``make cts NUM_THREADS=8``. The route ran with the router's bound of 64 iterations and was stopped in its fourth iteration.

Tree and global route
---------------------

The tree stage reported, at SS with placement parasitics::

    cts: lane 0 shift arrival 355.7 ps (lane tree 209.7 ps) against core_clk's mean 337.7 ps, 0 buffers added
    cts: lane 1 shift arrival 361.2 ps (lane tree 207.9 ps) against core_clk's mean 337.7 ps, 0 buffers added
    shift repair: before  worst slack min -61.08, tns min -23505.51 (683 endpoints)
    shift repair: after   worst slack min 10.01, 684 hold buffers

The tree's repair in ``func`` inserted 4,079 hold buffers and ended at -59.2 ps setup and +10.0 ps hold. Before the shift clock came from the trunk, hold in ``shift`` at read lane 0's capture flops read -257.8 ps on the same placement, the flops' clock arriving about 240 ps after the mean of the ``core_clk`` registers.

The flow's global route on the tree reached zero overflow after four extra iterations (2 min 37 s for the routing itself), the first time on the frozen RTL::

    Total          7960629       2932985           36.84%             0 /  0 /  0

Setup read -108.7 ps (TNS -33.2 ns) and hold -7.3 ps on the global-routing parasitics, and -108.4 ps after the slew repair, which inserted 975 buffers on 582 nets.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0
     - 162,268
     - 28 min
   * - 1
     - 61,220
     - 22 min
   * - 2
     - 54,284
     - 19 min

The second iteration removed only 11% of what the first left, as on 0.60 density of the earlier floorplan (139,473, 54,057, 52,025, runs/15_gate_trees_and_density.rst), so the route was stopped early in the third. Peak memory was 27.7 GB. The marker report of iteration 2 (36,395 markers) by kind and place::

    $ python3 flow/drc_map.py route_drc.rpt-2.rpt mouth=84,54,120,78 southwest=0,0,156,60 dp_region=95,67,161,134 ...
        4893 Lef58EolKeepOut on M2
        4235 Short on M2
        3230 Metal Spacing on M3
        3140 Short on M3
        2120 Short on M4
    mouth: 7367 markers, 20.2% of all, 8.53 per um2
    southwest: 15537 markers, 42.7% of all, 1.66 per um2
    dp_region: 8081 markers, 22.2% of all, 1.83 per um2

A fifth of the markers lie in one box of 36 x 24 um at the foot of the read buffer's west bank, where the region's corner meets the lower SRAM's read pins (12.4 markers per um2 in its densest 20 x 16 um). The nets named there are the wide buses: the write buffer's read data, the half-line reads, the beat data, the response data and the bank lines, with the fabric port's and the channel logic's own nets. Cell density there is 0.54, so the cause is the crossing of those buses, not the cells. Global routing had counted the box as fitting, with M2 to M4 at 47 to 50% of their reduced capacity, while M5, M6 and M7 stood at 28, 34 and 9%.

Fix
---

``route_layers.tcl`` raises the reduction of M2 to 0.35 and of M3 and M4 to 0.30, so that global routing gives the wide buses to the upper layers. A probe of global routing on the same tree with those values (two threads, no pin access step) reached zero overflow after 12 extra iterations, with M2 to M4 demand down by 9 to 12% and 5% more wire::

    M2              912216        495587           54.33%             0 /  0 /  0
    M3             1371287        744847           54.32%             0 /  0 /  0
    M4             1021851        579923           56.75%             0 /  0 /  0
    M5             1503660        510408           33.94%             0 /  0 /  0
    M6             1188937        496727           41.78%             0 /  0 /  0
    M7             1206219        191540           15.88%             0 /  0 /  0
    Total          7204170       3019032           41.91%             0 /  0 /  0

Route with the new reductions (8bc2e41)
---------------------------------------

Run: ``make global_route NUM_THREADS=10`` and ``make detail_route ROUTE_THREADS=14`` on the tree of 6d0ee02 with the reductions of 8bc2e41. The flow's global route reached zero overflow after 12 extra iterations (9 min 44 s for the routing itself). Setup read -144.5 ps (TNS -37.1 ns) and hold -13.0 ps on the global-routing parasitics, and -137.1 ps after the slew repair, which inserted 1,438 buffers on 815 nets. The wires that move up cost setup about 30 ps at this estimate.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it, 6d0ee02
     - violations after it, 8bc2e41
   * - 0
     - 162,268
     - 127,574 (28 min)
   * - 1
     - 61,220
     - 42,375 (29 min)
   * - 2
     - 54,284
     - 37,805 (20 min)
   * - 3
     - stopped
     - 9,987 (11 min)
   * - 4
     -
     - 5,024 (5 min)
   * - 5
     -
     - 3,505 (3 min)
   * - 6
     -
     - 2,842 (4 min)
   * - 7
     -
     - 2,340 (3 min)
   * - 8
     -
     - 1,819 (4 min)
   * - 9
     -
     - 1,389 (6 min)
   * - 10
     -
     - 999
   * - 11
     -
     - 656

The first three iterations leave 20 to 31% fewer violations than on 6d0ee02, and the second again removes only 11% of what the first left. The third, where the router's rip-up widens, takes them from 37,805 to 9,987, and each later one removes 19 to 24% of what is left. The route was still running, at the router's bound of 64 iterations, when this record was written, about 2 h 30 min after its start and with 21.8 GB in use. Iterations 10 and 11 took about 12 minutes each. The stopped route of 6d0ee02 may have turned the same way in its third iteration, so the reductions are judged by the first three iterations only. The marker report of iteration 2 (29,752 markers) by place::

    mouth: 4465 markers, 15.0% of all, 5.17 per um2
    southwest: 11374 markers, 38.2% of all, 1.22 per um2
    dp_region: 7213 markers, 24.2% of all, 1.63 per um2
    tag_flags: 1762 markers, 5.9% of all, 0.82 per um2
    read_lane0: 1200 markers, 4.0% of all, 0.69 per um2
    read_lane1: 1398 markers, 4.7% of all, 0.81 per um2

Cause
-----

The buses that meet at the mouth were traced from their drivers to their sinks on the database after global routing (median positions, um):

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - from
     - to
   * - ``wbuf_read_data``
     - 512
     - write buffer, x 48, y 87
     - ``hbm_cmd`` and ``fab_port`` registers, x 116, y 62
   * - ``half_read_data``
     - 768
     - region, x 117, y 74
     - ``hbm_cmd`` and ``fab_port`` registers, x 118, y 61
   * - ``response_data``
     - 512
     - region, x 113, y 102
     - ``mesh_egress``, x 80, y 63
   * - ``beat_data``
     - 512
     - read lanes, x 127, y 64
     - region and ``miss_ctl``, x 126 to 128, y 67 to 86

The placer draws the channel and fabric registers that take both the write buffer's data and the half-line reads to the foot of the region, and the write buffer's 512 bits reach them under the west bank, eastwards, where the 512 response bits leave the region westwards for the mesh egress. The two buses cross at the corner of the region and the west bank's lower SRAM. Inside the region the markers are mostly M3 shorts and spacing on the read buffer's own nets and the bank lines, with 721 on the supply nets under the M5 pairs at 5.4 um. The next candidates are the places of those registers and of the response register (the write buffer's data reaching its sinks without crossing the response), and a sparser grid over the region now that its clock gates are split; both are judged by the first iterations of a route, since global routing no longer tells them apart.

Not run
-------

- The first route was stopped in its fourth iteration, and the second had not finished when this record was written, so the ECO stage, fill, GDS, the final reports and the sign-off run were not made on either.
- Setup and hold on extracted parasitics were not read.
- The write lanes' launch structure (run record "Write-lane spread") was merged after the second route had started and is in neither route.
