Bus plan and floorplan candidates
=================================

Run: ``make place`` at 4 or 5 threads on the frozen RTL (73dfc0f) for each floorplan below, each in a build of its own, then one first pass of global routing on the placed database with the flow's layers and reserves (``flow/route_layers.tcl``, ``global_route -congestion_iterations 0 -allow_congestion``). The pass was made on the global placement (``3_3_place_gp.odb``) of every candidate, and on the detailed placement (``3_5_place_dp.odb``) of those that reached it. The map counts overflowing edges in 24 um bins (``flow/congestion_map.py``). The baseline is the floorplan of 2d1d2a6 (runs/18_placement_setup_repair.rst).

Cause
-----

On 2d1d2a6 the four read-buffer SRAMs' 1,024 read bits each reached four selects that were placed by their sinks: the response register of ``mesh_egress`` in the south-west, the write-data selects of both launch blocks and the fabric request register in the south-east. Every bit therefore crossed the south half up to four times, and 90% of the first pass's 16,229 overflowing edges lay in x = 48 to 144 um, y = 24 to 96 um. The bus plan (doc/plan.rst, "Bus plan") counts the same floorplan with its selects at their sinks and finds a cut at 100% of its M4 and M6 tracks::

    bus plan: selects at their sink, 30.3 tracks per um free, 12.6 over an SRAM
     cut x um at                        free um  SRAM um  tracks   bits  share
        174.6 pin groups                   60.8    102.2    3136   3136   100%
        185.3 column u_rbuf                60.8    102.2    3136   3136   100%
    FAIL bus plan: a cut is 100% full, above 60%

With every select at its source, in the read buffer's channel, the same floorplan's worst cut is at 51%.

Candidates
----------

- F1. The selects are held in an exclusive region in the read buffer's channel (``read_data_path``, ``flow/regions.py``), between the facing pin edges and their pin room. Members are found by query: the combinational cone forward from the read pins, the cone back from the write pins, and the registers at its start.
- F1b. As F1, but the scan swap replaced the line registers by new instances outside the group, so the join step after each stage now finds the members again. Region height up to the top of the read pins (fill 0.53).
- F1c. As F1b, with the line registers' twelve clock gates as members and the region up to the top of the write pins (fill 0.41).
- F1d. As F1c over the channel's full height, with the address cones too (fill 0.36).
- F1e. F1c with the M5 pairs over the region doubled to 5.4 um.
- F1f. F1e with the region sized for a fill of 0.50 (57.5 x 67.5 um).
- F3. The read buffer at the west edge with its channel over the mesh and channel 0 read pins, the write buffer as one column beside its readers in the middle. Worst cut 59%.
- F4. The read buffer at the west edge with a channel of 131 um (the write buffer's column moved out), and the write buffer as a facing pair under the tag group. Worst cut 51%.

East-west buses on M6 over the macro rows are not a separate candidate. The plan counts M6 over every SRAM, and the global router uses it there in every candidate.

.. list-table:: First pass of global routing, and the placement's own figures
   :header-rows: 1

   * - floorplan
     - overflow, global placement
     - overflow, detailed placement
     - hot bins (24 um)
     - placed IR VDD / VSS
     - placed WNS (ps)
   * - 2d1d2a6
     - not made
     - 16,229
     - x 48 to 144, y 24 to 96
     - 1.57% / 2.33%
     - -15.4
   * - F1
     - 5,982
     - 14,799
     - x 96 to 168, y 48 to 72
     - 1.54% / 2.43%
     - +0.4
   * - F1b
     - 3,453
     - not made
     - x 96 to 144, y 120 to 144
     - 2.57% / 2.37%, fails
     - -5.4
   * - F1c
     - 4,517
     - 13,660
     - x 96 to 144, y 48 to 72
     - 2.61% / 2.40%, fails
     - -1.9
   * - F1d
     - 17,251
     - 54,652
     - x 48 to 144, y 48 to 144
     - not read
     - not read
   * - F1e
     - 5,041
     - 16,633
     - x 72 to 144, y 48 to 72
     - 1.44% / 2.40%
     - not kept
   * - F1f
     - 1,410
     - 9,272
     - x 96 to 144, y 120 to 144 and y 48 to 72
     - 1.56% / 2.37%
     - +1.4
   * - W14, F1f with a write-buffer channel of 14 um
     - not made
     - 5,401
     - x 96 to 144, y 120 to 144
     - 2.39% / 2.81%, fails
     - 0.0
   * - W16, F1f with a write-buffer channel of 16 um and wide gates padded
     - not made
     - 7,133
     - x 96 to 144, y 120 to 144
     - 1.44% / 2.39%
     - 0.0
   * - F3
     - 10,992
     - stopped
     - x 48 to 96, y 48 to 72 and y 120 to 144
     - not read
     - not read
   * - F4
     - 5,524
     - not made
     - x 48 to 168, y 96 to 120
     - 3.36% / 3.14%, fails
     - -55.9

Diagnosis
---------

- Holding the selects at their source moved the overflow from the south half into the channel's mouth, where the 768 bits coming in and the 1,280 bits going out all pass between the two read-buffer columns (74 um, about 56 vertical tracks per um on M3, M5 and M7).
- F1 lost the 3,136 line registers to the scan swap, and they piled up against the region's south edge. F1b found them again. Their clock gates were then left at the region's edge, and two of them dropped 18 mV in the placed IR estimate, where the bins around them dropped about 5 mV. Taken into the region (F1c), two gates of the fabric's line register still sat together at its foot. The M5 pairs at 5.4 um over the region (F1e) bring that point to 10.1 mV.
- A region that is too tall leaves its members sparse near the mouth and draws the rest of the read buffer's logic out of the channel (F1c, F1e), and a region over the whole channel blocks it entirely (F1d). At a fill of 0.50 (F1f) the first pass at global placement falls to 1,410.
- Moving the read buffer west (F3, F4) gives the channel the mesh pins below it, but the half-line and write-buffer buses then cross the middle of the core. F4's write buffer under the tag group puts six SRAMs and the fabric port's logic into one corner and fails the IR estimate.
- The repair step adds about 7,600 cells (buffers on the long bus wires and the setup repair), and the first pass grows from 1,410 to 9,272 with them on F1f. The remaining hot bins are the channel's mouth and the top of the region, where the upper SRAMs' write pins are.

- On F1f all overflow that remains at the mouth comes from its width. W14 and W16 narrow the write buffer's channel, and the read-buffer channel widens by 10 and 8 um. The mouth's bins fall from about 2,800 to 560 (W14) and 90 (W16). W14 leaves the write buffer's pin edge 14 um of channel against the floorplan check's 15 um, and its IR estimate failed on two clock gates of the fabric's line register side by side in one row (19.7 mV). Every gate of more than 64 registers now keeps 2.16 um clear on either side at legalization (``flow/detail_place.tcl``), which brings that point under the tag SRAMs' own drop.

F1f was taken first (7645a39) and routed. W16 is taken after it (6c11556).

Global routing of F1f
---------------------

On the placement of F1f, global routing with 30 extra iterations at four threads ended at 133 overflowing edges (from 9,272), 120 gcells, all of them around the top of the region and the write buffer's channel::

    Total          7966269       3166937           39.75%             2 /  6 / 133

The flow's own stage (``make global_route``, up to 100 extra iterations) then ran on the tree of F1f (the stock tree, flow of 1baf82f), where repair had added 4,969 hold buffers, most of them at the read buffer's SRAM inputs inside the region. It prints no overflow between iterations.
It was stopped unconverged after 55 extra iterations (about 2 h 45 min, the later iterations about 4 minutes each), so detailed routing did not start.

On the placement of W16 the same 30 extra iterations, at six threads, ended at 93 overflowing edges (from 7,133), again around the top of the region and the write buffer's channel::

    Total          7964897       3169529           39.79%             3 /  4 / 93

Neither floorplan reaches zero overflow within about ten extra iterations, the condition for starting detailed routing. The remaining overflow sits where the region's members meet the upper SRAMs' write pins above it. The next step is that top edge (the region's height against the upper SRAMs' pins), judged the same way, then the flow's global route on the tree of e3796bc.

The top edge of the region (270e05c)
------------------------------------

On the placement of W16, 8,196 cells stood in the channel above the region (1,097 um2 over 2,700 um2 of rows), 3,886 of them read-buffer cells outside the group: 512 OA21 with their inverters and NAND gates, the metadata half selects that read the line registers and drive ``meta_lower_data``, and about 800 NOR2 and AND2 gates that take a member's output, are gated by a select and drive members again (the write-data bypass into the response select). Neither cone from the SRAM pins reaches such a cell, since it lies between them. Of the 1,033 nets named in the 30-iteration congestion report, 590 ran between a cell in that channel and a member. The region now takes both kinds (``data_path_members`` in ``flow/regions.py``): the cone forward from the line registers, and every read-buffer cell that a member drives and that drives only members. It holds 12,920 cells (2,197.6 um2) and, at the same fill of 0.50, is 65.5 x 67.1 um.

Placed at six threads (``make place NUM_THREADS=6``), then the same probe of 30 extra iterations on ``3_5_place_dp.odb`` at six threads. Global routing reached zero overflow after three extra iterations, in 2 min 20 s, with 14% less wire (1,822,154 um against 2,125,413 um on W16)::

    Total          7964017       2724402           34.21%             0 /  0 /  0

The placement's own figures: check_floorplan 0 failures, placed IR 10.10 mV (1.44%) on VDD and 16.60 mV (2.37%) on VSS, setup WNS -50.4 ps at SS with ideal clocks on 4 endpoints (the worst a fabric request port register placed away from its pin, TNS -86.9 ps). This floorplan meets the condition for detailed routing at placement.

Not run
-------

- Each candidate was placed once, and placements of one netlist and floorplan have moved by a few thousand overflowing edges between runs, so the small differences (F1, F1c, F1e) are not significant. The large ones (F1d, F3 and F4 against F1f) are.
- Global routing with extra iterations was not run on the rejected candidates.
- IR and timing were not read on F1d and F3, which were stopped.
