Physical flow
=============

The slice is placed flat as ``msc_slice`` by our own OpenROAD stages, run by ``make`` from ``flow/flow.mk``. Each stage reads the database of the stage before it from ``build/flow/``, does one step of the floorplan or placement and writes its own database. Tcl stages are plain sequences of tool commands. The floorplan, pin, macro and region work is Python on OpenDB, so that every object is found by a query on its master, hierarchy or port name and every size is computed from the netlist. The ASAP7 platform files are read in place from ``$FLOW_HOME/platforms/asap7``.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - database
     - script
     - work
   * - ``synth``
     - ``1_synth.v``
     - ``synth.tcl``
     - hierarchical netlist at SS
   * - ``floorplan``
     - ``2_1_floorplan.odb``
     - ``floorplan.tcl``, ``floorplan.py``
     - link, tie cells, die and core from the cell and macro area, rows, the platform's tracks, signal layers M2 to M7
   * - ``pins``
     - ``2_2_pins.odb``
     - ``pins.py``
     - every signal pin by port name, south and north edges
   * - ``macros``
     - ``2_3_macros.odb``
     - ``macros.py``
     - two macro rows against the north edge, keep-outs, rows cut under them
   * - ``regions``
     - ``2_4_regions.odb``
     - ``regions.py create``
     - read-lane regions, launch blocks, forwarding gates
   * - ``pdn``
     - ``2_5_pdn.odb``
     - ``pdn.tcl``
     - power grid, M1 to M9
   * - ``taps``
     - ``2_6_taps.odb``
     - ``taps.tcl``
     - well taps and end caps
   * - ``scan_swap``
     - ``3_1_scan_swap.odb``
     - ``scan.py swap``
     - plain flops to scan flops
   * - ``port_buffers``
     - ``3_2_port_buffers.odb``
     - ``port_buffers.tcl``, ``ports.tcl``, ``fanout.py``, ``regions.py join``
     - synthesis buffers removed, one buffer per port, trees on nets of over 4,000 loads, region members gathered again
   * - ``global_place``
     - ``3_3_place_gp.odb``
     - ``global_place.tcl``
     - timing- and routability-driven global placement
   * - ``scan_stitch``
     - ``3_3_scan_stitch.odb``
     - ``scan.py stitch``
     - 32 chains, ordered by location
   * - ``resize``
     - ``3_4_place_resized.odb``
     - ``resize.tcl``, ``ports.tcl``, ``regions.py join``
     - buffers on the stitched scan ports, ``repair_design``, new buffers join their regions
   * - ``detail_place``
     - ``3_5_place_dp.odb``
     - ``detail_place.tcl``
     - legalization, mirroring, placement check
   * - ``place``
     - ``reports/``
     - ``reports.tcl``, ``ir.tcl``, ``layout_image.py``
     - setup at SS by clock, cells and utilization, static IR drop, a picture
   * - ``cts``
     - ``4_2_cts_repaired.odb``
     - ``clock_gates.py``, ``cts.tcl``, ``scan.py restitch``, ``cts_repair.tcl``, ``shift_repair.tcl``, ``launch.tcl``, ``regions.py join``, ``detail_place.tcl``
     - wide clock gates split, clock trees, SRAM and forwarding-gate clock pins on register leaves, ``ctl_clk`` balanced to ``core_clk``, chains ordered by clock net, setup and hold repair at SS and FF, write-lane launch cells placed by pin on a clock branch of their own
   * - ``global_route``
     - ``5_1_groute.odb``, ``5_1_grt.odb``
     - ``global_route.tcl``, ``grt_repair.tcl``
     - global routing on M2 to M7, then repair of slew and capacitance on the routed estimates
   * - ``detail_route``
     - ``5_2_route.odb``
     - ``detail_route.tcl``
     - detailed routing, antenna check
   * - ``eco``
     - ``5_2_route.spef``, ``5_3_eco.odb``, ``5_3_eco.spef``, ``5_4_eco_shift.odb``
     - ``extract.tcl``, ``eco.tcl``
     - extraction of the routed database, setup and hold repair on it at SS and FF, changed nets routed again
   * - ``final``
     - ``6_final.odb``, ``6_final.def``, ``6_final.gds``, ``reports/final_*``
     - ``fill.tcl``, ``gds.py``, ``final_report.tcl``, ``layout_image.py``
     - port net names, filler cells, GDS streamed by KLayout, extracted timing at SS and FF, SPEF, a picture
   * - ``targets``
     - ``reports/targets_*.txt``
     - ``targets.tcl``
     - the specification's clock, lane, SLVT and utilization targets at SS and FF

A stage depends on the database before it and on a stamp in ``build/flow/stamps/`` that holds the checksums of its scripts and inputs and the values of its settings. A stamp is rewritten only when one of them changes, so an edited script reruns its own stage and those after it, and a file that is rewritten unchanged reruns nothing. The floorplan follows the netlist file itself, so every synthesis reruns the whole placement. ``NUM_THREADS`` (8 by default) is passed to ``set_thread_count`` in the placement stages, and ``GPL_TIMING_DRIVEN`` is 0 by default, which places without slack weighting; it saves about ten minutes, and repair after placement and after clock tree synthesis works on slack anyway. ``SETUP_REPAIR_TNS=0`` and ``SETUP_REPAIR_ITERATIONS=300`` are the defaults of the repair after clock tree synthesis: it works on the worst path of each failing endpoint group first and stops after 300 passes, which bounds the stage's run time. Every tool writes its log to ``build/flow/logs/``, and a failing stage prints the end of its log. ``make place`` ends with ``check_floorplan`` and fails when it does.

Floorplan
---------

Die and core
~~~~~~~~~~~~

``floorplan.py`` sums the area of the standard cells and of the SRAMs in the linked netlist and sizes the core for 52% utilization with a width twice the height. The height is rounded to whole rows of 0.27 um and the width to whole sites of 0.054 um. The core sits 8 rows inside the die at the north and south and 80 sites at the east and west, so the die keeps the core's 2:1 ratio. The figures in this note are those of the placement run of the RTL at commit ``3644edd`` (``make place``, ``REQ_DEPTH`` 16), whose netlist has 137,264 cells.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - cells
     - 137,387 cells after tie-cell repair
     - 17,917 um2
   * - SRAMs
     - 4 x 16.72 x 42.0 + 6 x 33.25 x 46.8
     - 12,146 um2
   * - core area at 52%
     - (17,917 + 12,146) / 0.52
     - 57,812 um2
   * - core height
     - sqrt(57,812 / 2) = 170.0, rounded to 630 rows
     - 170.10 um
   * - core width
     - 2 x 170.10, 6,300 sites
     - 340.20 um
   * - utilization
     - 30,062 / 57,868
     - 51.95%
   * - die
     - 340.20 + 2 x 4.32 by 170.10 + 2 x 2.16
     - 348.84 x 174.42 um

Rows use the ``asap7sc7p5t`` site, and the routing tracks are the platform's own (``make_tracks.tcl``). Signal routing is set to M2 to M7 in the database, M1 being the cells' own layer. M8 and M9 carry only power.

South band and lanes
~~~~~~~~~~~~~~~~~~~~

A band of 130 rows (35.1 um) along the south edge holds the port registers under their pins. ``south_band.py`` lays out the south edge from the netlist and is shared by the pin, region and check scripts.

- Each read lane's ``rd_fclk`` domain (``u_pc_rdN/u_lane``) gets an exclusive region directly above its pins. It is at least 45 um wide and at most as tall as the band less the SRAM keep-out, and holds its cells at 70% fill, with plain flops counted at the size of ``SDFHx1`` and one port buffer for each pin.
- Each write lane (``u_pc_wrN``) gets an exclusive launch block under its pins, 13 rows tall where the edge has room, at 70% fill counting one port buffer a pin. The forwarding gate is fixed at the block's centre.
- The mesh and fabric groups share what the lanes leave, in proportion to their pins, and need at least 0.064 um a pin.

The groups run west to east as mesh, channel 0 read lane, channel 0 write lane, ``core_clk``, channel 1 write lane, channel 1 read lane, fabric. The write lanes sit next to ``core_clk``, because their launch flops and forwarding gates hang on one ``core_clk`` branch. Each lane clock pin sits at the centre of its lane.

Pins
~~~~

Pins lie on M5 (tracks every 0.048 um) and M7 (every 0.064 um). Neighbouring pins alternate between the two layers, and each layer keeps two of its tracks between its own pins, so the densest edge holds one pin every 0.064 um (15.6 pins per um) with every pin on a track. The alternation costs 14% of the 18.2 pins per um that the two layers give without it, and the edge still has room. Within a group the ports follow the interface order of the port table, bits ascending to the east. The north edge holds the AXI4-Lite ports, ``ctl_clk``, both resets and the scan ports at 1 um, centred.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - span (um)
     - pins per um
     - region or block under the pins (um)
   * - mesh request and response
     - 853
     - 6.5 to 62.7
     - 15.2
     -
   * - channel 0 read lane with ``rd_fclk0``
     - 258
     - 65.0 to 116.6
     - 5.0
     - 51.84 x 32.94
   * - channel 0 write lane with ``wr_fclk0``
     - 306
     - 118.9 to 180.6
     - 5.0
     - 61.83 x 3.51 (13 rows)
   * - ``core_clk``
     - 1
     - 182.9
     -
     -
   * - channel 1 write lane with ``wr_fclk1``
     - 306
     - 185.1 to 246.7
     - 5.0
     - 61.83 x 3.51 (13 rows)
   * - channel 1 read lane with ``rd_fclk1``
     - 258
     - 249.1 to 300.8
     - 5.0
     - 51.84 x 32.94
   * - fabric request and response
     - 597
     - 303.0 to 342.3
     - 15.2
     -

Each read lane holds 5,959 cells after the scan swap, which at 70% fill need 51.8 um of width at the band's height, more than the 45 um minimum. Each write lane's 614 cells and 306 port buffers fit 13 rows at 61.8 um. The mesh and fabric pins take 95.4 um of the edge at 15.2 pins per um.

Macros
~~~~~~

``macros.py`` finds the SRAMs by master and hierarchy (``u_rbuf``, ``u_wbuf``, ``u_tag_pipe``) and orders them by bank, half, beat and way from their instance names. Each SRAM faces its pin edge onto a channel and gets a 2.16 um keep-out. The rows under the SRAMs and their keep-outs are removed, so no cell can land there. Positions are snapped to the site grid in x and to the rows in y, and then each SRAM moves down by under one M4 pitch (48 nm) so that an M4 track runs through the middle of its pins. The pins are M4 stubs 24 nm high, and off the tracks the detailed router finds no way to them. The SRAMs are ``FIRM``. A gap of up to 21.6 um between two SRAMs that both turn their backs on it loses its rows, because no pin needs it and the placer had filled the gap between the tag pairs with logic and gated-clock buffers, under the detailed router's densest markers. A placement blockage cannot serve, since the global placer counts every blockage as fixed area inside each region (``GPL-0301``).

A buffer SRAM (``fakeram7_64x256``) brings about 520 signal pins to one edge, one on every other M4 track over its 46.8 um height, and each wire turns onto M3 or M5 within a few um of its pin. With rows up to the keep-out, the detailed route of fcc6c10 left 10.8 markers per um2 inside the write buffer's keep-out and 8.9 in the next 3 um, mostly M3 and M5 shorts and end-of-line rules, and 0.4 beyond 8 um. A strip 6 um wide in front of each buffer SRAM's pin edge, beyond its keep-out, therefore loses its rows as well, so that the pins fan out before they meet a cell. The write buffer's channel is 24 um wide for the same reason, where it was 15 um. Both rows stand against the north edge, west to east:

.. list-table::
   :header-rows: 1

   * - group
     - arrangement
     - channel
   * - write buffer
     - one column, beat 0 over beat 1, flush with the west edge
     - 24 um to the east
   * - read buffer
     - a column for each bank (lower half over upper half), bank 0 facing east and bank 1 facing west
     - the width that is left, 74.4 um
   * - tag group
     - tag pair (ways 0 and 1) and tag pair (ways 2 and 3), 10.8 um apart, flush with the east edge
     - 20 um loop channels

Groups stand 10.8 um apart, two M8 strap pitches, which the power grid needs between macros. On the netlist of 8f6d705 the columns span y = 67.20 to 165.31 um, with the write buffer at x = 4.32 to 37.57 um, the read buffer's columns at x = 61.61 to 94.86 um and 169.24 to 202.49 um, and the tag group at x = 213.30 to 330.95 um (y from 123.36 um). The south half of the core, from the band up to y = 66.4 um, has no macro.

Regions after each step
~~~~~~~~~~~~~~~~~~~~~~~

Region members are kept in a group of the region's name, which is what the placers read, and the hierarchy prefix is stored on the region. ``regions.py join`` first adds every instance under the prefix again except buffers and inverters, because the scan swap replaces the flops. Buffers are left out of that step because ``repair_design`` can name a repeater after the module of its driver and put it on a long wire far from the region. A buffer or inverter joins only when its connections all lead to members of one region or to ports under it, and the rule repeats until nothing changes, so that chains of buffers join too. The flow calls it after port buffering, after ``repair_design``, after the clock tree is built and after the repair that follows it.

The read buffer's data path region (``read_data_path``) has no hierarchy prefix. Its members are the logic between the line registers and the read buffer's SRAM pins, found as cones from the pins, with the line registers and their clock gates, the metadata half selects forward from those registers, and every cell that a member drives and that drives only members, and ``regions.py join`` finds them again after each step. After the tree, ``tree_join.py`` adds the tree cells whose loads all lie in the group, moves the tree cells that drive loads outside it and stand inside it or in the rowless pin room beside it to the region's nearer end, and brings members that repair left across its edge inside, since the legalizer stopped on each of these cases (DPL-0036, DPL-0017). Clock gates of more than 64 registers keep 2.16 um clear on either side at every legalization, because before the tree a gate alone drives 256 clock pins.

Power grid
----------

The grid is designed for the 2.5% static drop of the specification with 3 mW in each SRAM, which is 17.5 mV a rail at 0.70 V.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch a net (um)
     - share of the layer
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
     -
   * - M5
     - vertical straps, 2.7 over the read-lane regions
     - 0.12
     - 10.8
     - 3%, 11% over the read lanes
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
     - 11%
   * - M7
     - vertical straps
     - 0.544
     - 10.8
     - 10%
   * - M8
     - horizontal mesh, 2.0 over the SRAMs
     - 1.6
     - 5.4
     - 59%
   * - M9
     - vertical mesh, block pins
     - 1.6
     - 6.0
     - 53%

Every M5 strap is joined to each rail of its net that it crosses by a stack of V2, V3 and V4 with pads on M3 and M4. With pairs every 2.7 um the core held 52,676 such stacks in 53,014 um2, and the detailed route of 00dd767 left 132,876 violations after three iterations, mostly end-of-line keep-outs and shorts on M2 to M4. The pairs therefore stand 10.8 um apart over most of the core.

The two read-lane regions keep pairs every 2.7 um. Their FIFO clock gates and capture flops sit in a few rows at the south edge, and rails fed every 10.8 um dropped 22.4 mV there on the placement of 42a3f04, most of it along the rail halfway between two straps. ``pdn.tcl`` adds these straps itself after ``pdngen``, which cannot confine a strap to an area:

- the regions are found in the database by name (``read_lane*``) and must carry the hierarchy prefix that ``regions.py`` stores;
- the core pairs that cross a region give the phase, width and pair spacing, so the added straps stand where those of the 2.7 um grid stood;
- every added strap gets the core straps' own stack to each rail of its net, with its M3 fill, and a via to each M6 strap of its net;
- a strap ends at the region's outermost rail of its net.

The stage stops if it finds no read-lane region, no core pair over a region, or no complete stack on the core straps. Placed cells need not move under added straps, since the stacks land on the rails.

We compared the grids on the placed database of 42a3f04. For each, the grid was removed, built again by a variant of ``pdn.tcl`` and measured by ``ir.tcl`` at the typical corner (105 mW). Stacks are counted as V2 cuts on both nets.

.. list-table::
   :header-rows: 1

   * - M5 pairs
     - M2-to-M5 stacks
     - worst VDD (mV)
     - worst VSS (mV)
     - worst points, VDD and VSS
   * - every 2.7 um (00dd767)
     - 52,676
     - 9.4 (1.34%)
     - 15.8 (2.26%)
     - tag SRAMs ``gen_way[2]`` and ``gen_way[3]``
   * - every 10.8 um (42a3f04)
     - 13,635
     - 22.4 (3.20%)
     - 21.3 (3.04%)
     - FIFO clock gates of read lanes 1 and 0
   * - every 5.4 um
     - 26,371
     - 14.4 (2.06%)
     - 16.6 (2.37%)
     - FIFO clock gates of read lanes 1 and 0
   * - 10.8 um, 5.4 um over the read lanes
     - 14,865
     - 14.7 (2.10%)
     - 16.6 (2.37%)
     - FIFO clock gates of read lanes 1 and 0
   * - 10.8 um, 2.7 um over the read lanes and launch blocks
     - 17,544
     - 11.3 (1.61%)
     - 16.1 (2.30%)
     - read-buffer clock gates at x = 111 um, tag SRAM ``gen_way[3]``
   * - 10.8 um, 2.7 um over the read lanes (329efc9)
     - 17,079
     - 11.3 (1.61%)
     - 16.1 (2.30%)
     - read-buffer clock gates at x = 111 um, tag SRAM ``gen_way[3]``

With the 10.8 um pitch the launch blocks stay under 8.3 mV on both nets, so they get no added straps. The worst VSS point on every grid is the east tag SRAM at the north-east corner, 34 um east of the last VSS bump column, and the M5 pitch moves it by 0.3 mV. Cells beside that SRAM read about 10.5 mV.

The SRAMs get a grid of their own over their M4 supply bars: M5 straps at 2.7 um and M8 at 2.0 um, joined to the core grid's M6, M7 and M9. Its keep-out is 0.5 um, so the core straps reach the last row under each SRAM. Vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from M8 to M9 one of 0.114 um, because the generator's own arrays break the deck's cut spacing.

The static drop is estimated on the placed design with the typical Liberty at 0.70 V. Every net is taken to toggle once in five ``core_clk`` cycles, because the timer's own propagation adds up activities through XOR trees to dozens of transitions a cycle. With that propagation the placement of the RTL at commit ``fbb64d6`` read 188 mW and a 23.7 mV drop over the XOR trees of ``miss_ctl``, against 110 mW and 9.5 mV at one toggle in five. Each SRAM keeps its Liberty power and gets the specification's 3 mW on top. The figure is an estimate until the workload's activity is read. The platform gives M8 and M9 no resistance, so the extraction rules' values for a minimum-width wire (8.4e-3 and 8.9e-3 kohm per um) are set first. Each rail has a bump every 50 um in both directions, the two rails' columns offset by 25 um and the array starting at the slice's origin. A bump is a 16 um pad and feeds all the M9 nodes of its net under it. ``ir.tcl`` writes those pads as the analyzer's source file (``reports/bumps_NET.csv``).

Placement
---------

- Port buffering removes the synthesis buffers and puts one ``BUFx2`` on every port that switches. ``buffer_ports`` leaves out the ports that case analysis holds in ``func`` (``scan_en``, ``scan_mode``), so ``ports.tcl`` inserts theirs, and the scan outputs get theirs once the chains are stitched. Where a chain's last flop also drives logic, ``scan.py`` gives the scan output a ``BUFx4f`` of its own, so that every port that switches meets a buffer. On fcc6c10 twelve scan outputs met the logic directly.
- A signal net of more than 4,000 loads gets a balanced tree of ``BUFx4`` with 24 loads each before placement, its loads grouped by instance name. In this design that is only the scan enable (26,696 loads, 1,162 buffers in three levels). Without it, ``repair_design`` spent over half an hour on that one net, because it re-estimates the whole net after each buffer.
- Global placement is routability-driven (timing-driven unless ``GPL_TIMING_DRIVEN`` is 0, the default) at a target density of 0.65, with one site of padding on each side of a cell. With a tree under every clock gate, 0.65 left the flop arrays at 82 to 97% cell area, which the detailed route of 982e965 could not clear. Without those trees and with the pin-edge strips cleared, 0.65 gave -80 ps of setup and -46.6 ns of TNS after the tree's repair, against -100 ps and -67.6 ns at 0.60, on the same netlist. At 0.55 the cells drawn to the read buffer's west column spread so far that global routing overflowed east of it and did not converge. Timing-driven placement was tried once on the frozen RTL and left placement at -27 ps after setup repair, against -15 ps without it, with a static drop of 2.50% on VDD, so it stays off. Clock nets are estimated on M5. The placer's own buffering only weights nets and is not kept, since its buffers would join no region.
- Before global placement, ``density_screen.tcl`` places fixed ``DECAPx10`` cells over a share of the rows (``DENSITY_SCREEN_SHARE``, 0.30 by default) along the north edge of the south band that ``density_spots.tcl`` names (x 60 to 172 um, y 36 to 52 um, and the column over launch block 0 down to y = 20 um), where the wide buses enter the band. The second routing stage of the repaired RTL stopped with 95% of its markers in three spots of that edge, mostly M2 end-of-line keep-outs and shorts between the read buffer's own nets, in spots that the repairs and the tree's gates had raised to 50 to 68% cell area and 13 to 15 signal pins per um2 (run records "Second routing stage of the repaired RTL" and "Density screen"). With only those spots screened, the first routing part of 9d78dfb moved its markers into the gaps between them, to x 72 to 120 um, where the cell area reached 63 to 83% (run record "Route of the screened placement"), so the screen now covers the whole edge. The screen keeps its share from the placer and every later repair, and stays in the layout as decaps. The cells keep clear of the taps, and the spots lie outside every placement region. A partial placement blockage would have served the placer the same way, but the placer counted its area into every placement region as well and stopped on the read lanes (GPL-0301).
- ``repair_design`` fixes slew, capacitance, fanout and long wires. Setup repair follows it with ideal clocks, on the worst path of each group as after the tree, since each port budget counts from the clock edge here as it counts from the tree's mean arrival later. Hold repair waits for the tree. On the frozen RTL, setup repair took placement from -427 ps to -15 ps after legalization, for 307 resized cells and 3 buffers (runs/18_placement_setup_repair.rst).
- Detailed placement legalizes, mirrors cells to shorten wires, and fails on any placement violation.

Clock trees
-----------

The ``core_clk`` tree starts with a trunk that ``cts.tcl`` places itself: two H levels of ``BUFx16f`` from a root on the core's centre line to the centres of 16 sixteenths of the core, with a rule of double width and spacing on its nets. The tree builder then makes only the local trees below the taps, and the tap buffers are removed again. The derivation is in the plan ("Clock tree") and the attempts in the run record "Clock tree of core_clk". The notes below describe the parts that the trunk keeps.

- ``clock_gates.py`` clones every clock gate that drives more than 24 registers and shares its registers between the clones by location. A clone keeps the gate's clock, enable and test enable, so the logic is unchanged and the tree builder sees leaves of a similar size. A group is then halved across its longer side until the shortest tree through its clock pins is at most 45 um long, and the gate moves to the centre of its group. Registers that their data paths spread over a few hundred um had given 201.7 ps clock edges at TT on fcc6c10, against the limit of 60 ps. On the placement of 8f6d705 at a density of 0.65 the 650 gates of synthesis become 2,658, where the count alone made 1,129.
- A clock gate that drives no other gate drives its registers directly: ``cts.tcl`` gives its output net no tree of its own (``set_cts_config -skip_nets``) and sizes the gate to ``ICGx5``, which takes 24 register clock pins and 45 um of wire (about 19 fF) with an edge of about 45 ps at TT. The gate's clock pin stays a sink of the tree above it. With a tree of its own, each such net had taken a root and two leaf buffers, mostly ``BUFx16f``: 5,569 tree buffers in all on the placement of 982e965, packed into the flag array and the read buffer's slots at 82 to 97% cell area, where that run's detailed route left its densest violations.
- ``cts.tcl`` takes the SRAM clock pins and the write lanes' forwarding gates off the clock nets, builds every tree in one call from LVT buffers (``BUFx4`` to ``BUFx16f``) with clock wires estimated on M5, and then joins each of those pins to the nearest leaf net of its own clock that reaches registers through buffers alone. An SRAM then sees the latency of the registers that it talks to, and a forwarded clock leaves with the latency of its lane's launch flops.
- Each read lane's clock mux is an ``AO22x1`` in the RTL, and on fcc6c10 it drove the lane's two tree roots over a net routed 246.5 um long with a 945 ps edge. Once the tree stands, ``cts.tcl`` sizes it to ``AO22x2`` and puts a ``BUFx16f`` beside it ahead of the roots. A buffer inserted before the tree became a sink of the mux, and the tree builder then left the 434 clock pins below it on one net.
- The tree builder takes the clock gates' clock pins as macro sinks and balances them against the free registers without the gate's own delay. ``cts.tcl`` therefore compares the median clock latency of the gated and the free ``core_clk`` registers and puts ``BUFx16f`` cells ahead of the register tree's root, one at a time, until the two are within 10 ps (at most eight).
- The ``ctl_clk`` tree is far shorter than the ``core_clk`` tree. Its root is delayed by ``BUFx8`` cells until the mean latency of its registers is within 15 ps of that of the ``core_clk`` registers in ``csr``, where the two clocks meet. The cells are placed at the tree's root, since the port lies on the north edge above the read buffer's east column, out of the legalizer's reach of any row.
- In shift a read lane's registers take ``core_clk`` through the clock mux's scan input. Joined to a register leaf, that input reached them about 240 ps after the mean of the ``core_clk`` registers at SS, and the lane pins' inputs, timed from that mean in shift, missed hold by 258 ps (-625.2 ps on the route of 2d08cc1). ``cts.tcl`` therefore drives each mux's scan input from the trunk's centre net through a ``BUFx16f`` beside the centre buffer, and adds ``BUFx8`` cells at the mux while the lane's estimated shift arrival (the scan input's arrival plus the lane tree's delay from the functional input) lies more than 15 ps under that mean. On the placement of 270e05c it lands 18 and 24 ps after the mean.
- The tree builder can leave a sink of a tap without a net (one clock gate on an eight-thread placement of 6c11556). ``cts.tcl`` lists every tap's sinks before the call and joins any that lost its net to the nearest register leaf.
- ``scan.py restitch`` then orders every chain again. The chains keep their strips, but the flops that share a clock net follow each other, and the groups run in the order of the location chain. Most shift paths then join two flops on one leaf, which see no skew and need no hold buffer. Repair buffers that the new order leaves without loads are removed.
- ``cts_repair.tcl`` legalizes the tree and runs ``repair_design`` once with the case analysis on ``scan_en`` lifted. Held at 0, the test enable shows no edge to repair, and on fcc6c10 3,664 test-enable pins were over the slew limit, 2.27 ns at the fabric data gates that the split had added. It then repairs setup on the worst path of each group and then hold at SS and FF together with a 10 ps margin. The write-lane outputs are left out of that hold repair, because with both corners loaded the forwarded clock's latency mixes the corners, and a buffer there would widen the lane's spread. Their window is judged one corner at a time by the sign-off command and ``targets.tcl``. ``shift_repair.tcl`` then repairs hold in ``shift`` with the same delay cells and a 10 ps margin, at most 5% of the cells in buffers. The ``core_clk`` registers see the same tree in both modes, so this mostly concerns the read lanes' registers, which take a different clock in each.
- ``launch.tcl`` then rebuilds each write lane's launch cells as the plan derives them ("Write lanes"). Every bit gets the same flop, inverter and port buffer, placed under its own pin, and the lane's flops and forwarding gate hang on 13 leaves of one branch buffer, which takes the net that fed the gate's branch. The chain hops inside the lane follow the new placement, and the valid bit's NOR2 gets a ``scan_mode`` buffer of its own. The flops are ``SDFHx1`` in SLVT and the inverters ``INVx2`` and port buffers ``BUFx4`` in LVT (``launch_masters.tcl``). Later repairs may swap or size any of these cells by its own path's slack: the repair at global route of 5a017fe's first routing part had swapped 99 of the two lanes' inverters to SLVT, swapped or resized port buffers and upsized 8 flops, so that lane 1's late spread reached 60.5 ps at SS, its earliest bit (``pc1_wr_data[216]``) behind an ``SDFHx4`` and a ``BUFx6f``. ``grt_repair.tcl`` and ``eco.tcl`` therefore give every launch cell its lane's master back after their repairs (``restore_launch_masters``), before their legalization. A do-not-touch mark would instead stop any step that rewires one of their pins (ODB-0370), as the chain hops and the valid bit's mask buffer of this step do. The step ends with ``repair_design``, because a flop under its pin can stand as far as the block's width (57 um) from where global placement had put it, next to the logic that feeds it. It stops if a lane port is not a port buffer behind an inverter (a NOR2 on the valid) behind a lane flop, or if a lane's chains do not account for every flop.
- A hold buffer on a read lane's port net joins the lane's region, and other hold buffers join no region. Outside the region, the lane's buffers stood on its flanks up to 50 um from their bits (read lane 1's upper bits east of its edge at x = 287.6 um, among the fabric port's cells), so each port net left the region and came back. With placement estimates on the tree's database of 9d78dfb that gave read pin skew of 109.0 and 100.4 ps at SS, and 61.9 and 21.9 ps with the buffers joined (run record "Route of the screened placement"). The 263 and 262 buffers (``HB4xp67``) add under 2% to regions at 74% cell area. The legalizer may move a cell up to 600 rows.

Routing
-------

- Global routing uses M2 to M7, with clocks on M4 to M7 (``route_layers.tcl``, read by both global-routing stages). The resource adjustment is 0.35 on M2, 0.30 on M3 and M4 and 0.05 above, since the detailed router's trouble lies on M2 to M4 among the cell pins and the grid's via stacks. With 0.20, 0.15 and 0.15 the global route of 6d0ee02 converged, but its detailed route stalled at 54,284 violations where the wide buses leave the read buffer's channel, while M5 to M7 stood at 9 to 34% usage (run record "Detailed route of the data path floorplan"). A 10 um strip in front of each buffer SRAM's pins gets 0.5 on M3 to M5, which keeps through traffic out of the space where the pins fan out. The same 0.5 on M2 to M4 over the three screened spots of ``density_spots.tcl`` was tried on the repaired RTL with a screen at 0.45, and global routing still had overflow after 23 of its extra iterations, a minute each, where the flow's own setting needs about ten; it was stopped and is not used. The stage stops if any overflow is left after 100 extra iterations, and writes ``5_1_groute.odb``. The next stage (``grt_repair.tcl``) repairs slew and capacitance on the routed estimates, with a 25% slew margin and the case analysis on ``scan_en`` and ``scan_mode`` lifted, then setup by threshold swaps, sizing and load splitting with a 30 ps margin, and routes the moved and new cells incrementally. Hold is left to the ECO stage, because the routed estimate puts gated clock branches up to 200 ps later than the tree's own and hold repair there chased misses that extraction need not show.
- The clock trees carry no non-default rule. On the flag array the tag sets' gated clock nets, with double spacing, were what global routing could not fit.
- ``make -f flow/flow.mk congestion_probe PROBE_DB=...`` runs one pass of global routing without extra iterations (``congestion_probe.tcl``, adjustment ``PROBE_ADJUSTMENT``, 0.10 by default, as in the flow) and prints each layer's overflow and a map of the overflow summed over 24 um bins (``congestion_map.py``). ``PROBE_BOX="x0 y0 x1 y1"`` also lists the net groups most often named in that box. A pass takes about a minute, so floorplans and placements are judged with it before a full route.
- The detailed-route stage first checks that every SRAM signal pin lies on an M4 track and stops at once if one does not, instead of after pin access and part of the first pass.
- Detailed routing runs in two parts, each in a process of its own that saves its database. The routing stage (``detail_route.tcl``, on ``ROUTE_THREADS`` threads, 14 by default) runs iterations 0 to ``DRT_END_ITER`` (15 by default) and saves ``5_2_route.odb``. The next stage (``route_continue.sh`` with ``route_continue.tcl``, on ``FINISH_THREADS``, 8 by default, since its iterations have few markers and keep few threads busy) carries the same route on from that database for up to ``DRT_FINISH_END_ITER`` (64) more iterations and saves ``5_2_route_done.odb``. The router takes the saved wires as an initial routing: its first three iterations route only nets without wires, and the later ones rip up and reroute around the markers that the first part left. On the frozen RTL the route loses about a fifth to a third of its violations each iteration after the third, and iterations take about 10 minutes from the tenth on, so a route to zero takes about five hours; split, a stopped session loses at most the part that was running, and the stages after the first part can be made on its database for their figures. On a routed database the router can stop on a pin that its saved wires reach inside one routing window while all of the pin's access points lie outside it (DRT-1231, met on flops' SE pins of the scan-enable tree, on nets that no repair had touched). ``route_continue.tcl`` then removes the wires of that pin's net, writes the database and exits with status 3, and ``route_continue.sh`` starts the route again from that database in a fresh process, up to 20 times; a second route in the same session kept the first one's markers and partial wires (the ECO runs on the route of 874ec36 began their fourth attempt with 8,491 violations carried over). Before it routes, ``route_continue.tcl`` takes a non-default rule off any port net whose rule is wider than its pin on the pin's layer, and removes that net's wires: the tree's trunk rule also lay on ``core_clk``'s port net, whose M7 pin is 32 nm wide, and the second part of the route of 874ec36 left that pin open without a marker, so that extraction found no start for the net (RCX-0114). ``odb::orderWires``, which gives every wire a start at its pins, is no remedy on a routed database: on the route of 874ec36 it dropped all 262,957 of the router's patches. ``ECO=0`` finishes the second part's database as it is, and such a database fails the sign-off command's routing and DRC checks while violations remain. The router writes its violations to ``reports/route_drc.rpt`` and ``reports/route_finish_drc.rpt``, and those left after each iteration to ``-N.rpt`` files beside them, so a route that does not converge still shows where it fails. ``flow/drc_map.py REPORT [name=x0,y0,x1,y1 ...]`` counts a report's markers by kind and layer and over 12 um bins, and within any boxes given. It stops if it cannot read every marker. The kit's technology LEF has no antenna rules, so ``check_antennas`` only confirms that no rule applies. The sign-off command judges antennas on the GDS.
- The ECO stage reads the routed database's parasitics for SS and FF. They are extracted with the kit's rules by ``extract.tcl`` in a session of its own that writes no database, because extraction drops the router's patches from the database in memory. The stage runs twice, and each round is a repair (``eco.tcl``) and then a route (``route_continue.sh``), each in a process of its own. In ``func`` (``5_3_eco_repaired.odb``, routed as ``5_3_eco.odb``) it repairs slew and capacitance on the extracted wires with a 5% slew margin and the test inputs lifted from case analysis, then setup on every failing endpoint (``ECO_REPAIR_TNS=100``) by threshold swaps, sizing and load splitting, and then hold with a 5 ps margin, with the HB delay cells freed as in the tree's repair. Last in that round, ``lane_match.tcl`` matches the read lanes' data paths (plan, "Read lanes"): every capture flop whose setup slack at SS lies more than 50 ps above its lane's worst gets a chain of HB delay cells in front of its D pin that brings it to about 25 ps above, and the lane is timed again, up to three rounds. The lane's worst bit is not touched, and the stage stops if that bit's slack falls. In a trial on the route of 874ec36 it placed 542 cells and took the spread of setup slack from 197.7 to 49.8 ps on lane 0 and from 178.4 to 49.7 ps on lane 1, with the worst slack unchanged (88.9 and 82.9 ps). In ``shift`` (``5_4_eco_shift_repaired.odb``, routed as ``5_4_eco_shift.odb``), on the ``func`` round's database and its own extraction, it repairs hold only, without trading setup, since the read lanes' capture flops take ``core_clk`` through their clock mux in ``shift`` and their hold there was last repaired with placement parasitics (``shift_repair.tcl``). Pin swapping, gate cloning and buffer removal are left out, so that every changed net is on a new, resized or moved cell. Only those cells are legalized, with the others locked. A cell that only took another threshold flavour of the same outline and pins in place keeps its wires; the wires of every other changed cell's nets are removed and routed again, globally and then in detail. ``ECO=1`` is the default, and ``ECO=0`` finishes the routed database without the stage. The ``shift`` round does not see ``func`` setup, so the final reports judge what it changed.

Finishing
---------

- A net that carries a port's name without the port is renamed first. The restitch leaves one where a moved scan output's old net still feeds logic, and a Verilog netlist would join it to the port.
- A cell or net at the top level whose name has slashes that lead to no module instance gets underscores in their place. Gate cloning names its clone after the original's path (``clone_1_u_fab_port/u_data_gate/u_cell_split9``), and the SPEF reader takes such a name as a path, finds nothing and leaves the net without parasitics, with warnings only.
- Filler and decap cells of every threshold flavour close the rows, and placement is checked once more.
- ``gds.py`` streams the DEF with KLayout, the kit's layer map and the kit's cell layouts, naming the LEF files in full because the technology file's LEF paths count from the DEF's folder. It fails on an empty cell other than an SRAM, whose layout the kit does not ship, on an orphan cell, and on any via named in the DEF's wiring that came out without a cell. The grid's vias are defined in the DEF itself, so a missing technology LEF shows only in the vias of the signal routes.
- ``final_report.tcl`` runs once at SS and once at FF, each corner in a session of its own. It extracts the routed nets with the kit's extraction rules, writes the SPEF and reads it back, since the timer does not see what extraction keeps in the database. It stops when a net with loads has no parasitics or only part of them (``flow/parasitics.tcl``), so an unrouted database fails here. It then reports setup and hold with propagated clocks for each clock's path group and for the asynchronous, path delay and gated clock groups, the worst paths, clock skew and latency, and slew, capacitance and fanout violations.
- ``layout_image.py`` draws the final database as ``reports/routed.png``, and ``route_map.py`` reads the final DEF's signal wiring and maps its track use as ``reports/route_map.png``: for each 5 um bin and routing layer, the wire that runs in the layer's direction against the length that the layer's tracks offer over the bin, with the highest share of M2 to M4 drawn from white through yellow and orange to red at 90%. Macros, straps and blockages are not taken off the tracks, so a share is a lower bound of the use; the script prints each layer's mean, 99th percentile and maximum and the bins above 70%. Path points that follow a via are not counted, since DEF leaves the layer after a via implicit, and their number is printed. It stops on a statement of the NETS section that it cannot read, and was seen to stop on a DEF with an unreadable statement and on one without a NETS section.

Target scripts
--------------

``make targets`` runs ``targets.tcl`` at SS and at FF on the final database with that corner's SPEF. It measures the specification's targets that the sign-off command does not judge and writes ``reports/targets_ss.txt`` and ``reports/targets_ff.txt``:

.. list-table::
   :header-rows: 1

   * - key
     - figure
     - limit
   * - ``core_clk_insertion``, ``core_clk_skew``
     - latest arrival, and spread of arrivals, over every ``core_clk`` register and SRAM clock pin
     - 350 ps, 80 ps
   * - ``read_clock_insertion_N``, ``read_clock_skew_N``
     - the same over the capture flops of read lane N
     - 350 ps, 80 ps
   * - ``read_window_margin_N``
     - the smaller of the worst setup and hold slacks from the lane's pins
     - at least 0 ps
   * - ``write_lane_spread_N_late``, ``write_lane_spread_N_early``
     - spread of the data arrivals at the lane's pins, late and early
     - 60 ps
   * - ``slvt_share``
     - SLVT cells among the standard cells, taps and fill left out
     - 35%

The script stops, as the final report does, when the SPEF leaves a net with loads without parasitics. The read lanes' pin skew and the utilization are printed as notes. A figure over its limit prints FAIL and fails the target, unless its key stands in ``signoff/pending``, in which case it prints OPEN.

Checks
------

``make ci-place`` runs the flow through global placement and the scan stitch, and fails when any of these holds:

- reading ``constraints/func.sdc`` gives a warning or error, such as a name that matches nothing;
- ``check_setup`` reports an unconstrained endpoint, a port without a delay, an unclocked register or any other warning. The forwarded clocks ``wr_fclk0`` and ``wr_fclk1`` leave on output ports that carry generated clocks, so those two ports alone are accepted without an output delay;
- an SRAM is not ``FIRM``, lies outside the core or off the site grid in x, has its pins off the M4 tracks, has no keep-out or overlaps another;
- ``check_power_grid`` finds an unconnected part of either grid, or a supply pin of any cell is on no net.

``flow/check_floorplan.py`` holds the placed database and the flow's settings to the floorplan and scan targets: 52% utilization at floorplan within one point, one placed pin a port on M5 or M7, the south groups in order with each lane clock at the centre of its lane, alternating layers at two tracks, read lanes at least 45 um wide, a keep-out of at least 1 um and no row under every SRAM, every SRAM's pin edge facing at least 15 um of channel, signal routing ending at M7, and, once the chains are stitched, 32 chains of at most 800 flops. ``make check_floorplan`` runs it on the stitched database.

Every check was seen to fail once on a bad input. Each damaged database was made from the stitched database of the placement run below by a short OpenDB script, and each check exited with status 1.

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - what it printed
   * - ``set_false_path -to [get_ports no_such_port]`` added to a copy of ``func.sdc``
     - ``ci_checks.tcl``
     - ``FAIL sdc: [WARNING STA-0366] port 'no_such_port' not found.``
   * - one read-buffer SRAM moved 1 nm east
     - ``ci_checks.tcl``
     - ``FAIL macro u_rbuf/gen_bank\[0\].u_lower/u_macro: off the site grid at 50.005 37.26``
   * - the placement of 5afbb24, with the SRAMs on the row grid
     - ``ci_checks.tcl``
     - ``FAIL macro u_rbuf/gen_bank\[0\].u_lower/u_macro: pins off the M4 tracks at y 117.99``
   * - the same database
     - ``detail_route.tcl``
     - ``detail_route: pins off the M4 tracks on 10 SRAMs: u_rbuf/gen_bank\[0\].u_lower/u_macro, ...``
   * - the ``VDD`` pin of one register-block cell disconnected
     - ``ci_checks.tcl``
     - ``FAIL supply: u_csr/_3706__66/VDD unconnected``
   * - both output delays of the mesh outputs removed from a copy of ``func.sdc``
     - ``ci_checks.tcl``
     - ``FAIL check_setup: There are 531 output ports missing set_output_delay. mesh_req_credit {mesh_rsp_data[0]} ...``
   * - the input delay of ``core_rst_n`` removed from a copy of ``func.sdc``
     - ``ci_checks.tcl``
     - ``FAIL check_setup: There is 1 input port missing set_input_delay. core_rst_n``
   * - the pin of ``mesh_req_hdr[3]`` moved to the north edge
     - ``check_floorplan.py``
     - ``FAIL mesh: 853 ports on the south edge, not ['mesh_req_hdr[3]']``
   * - the upper SRAM of bank 0 mirrored in place
     - ``check_floorplan.py``
     - ``FAIL u_rbuf/gen_bank\[0\].u_lower/u_macro: pin edge faces east onto 1.8 um of channel``

The undamaged database fails only the chain length, as the results below say. The chain length is listed in ``signoff/pending`` as ``scan_chain_length``, so ``check_floorplan.py`` prints it as OPEN and does not fail on it.

Results
-------

The placement run of the RTL at commit ``3644edd`` gave these figures (``build/flow/reports``). Timing is at SS with ideal clocks and placement parasitics, before any timing repair, so it measures the logic depth that placement leaves, not sign-off slack. The SRAMs have only a typical Liberty view, so every path through them is an estimate.

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - ``core_clk``
     - -1,453.9
     - -5,881,143
     - 10,214
   * - ``ctl_clk``
     - 284.6
     - 0
     - 0
   * - ``rd_fclk0``
     - 109.0
     - 0
     - 0
   * - ``rd_fclk1``
     - 168.4
     - 0
     - 0
   * - ``wr_fclk0``
     - -20.8
     - -23.2
     - 2
   * - ``wr_fclk1``
     - -0.8
     - -0.8
     - 1

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, taps left out
     - 138,261 (SLVT 12.5%)
   * - tap and end cells
     - 7,332
   * - utilization after detailed placement (cells, taps and SRAMs)
     - 58.1%
   * - static drop, VDD and VSS
     - 9.71 mV (1.39%) and 9.56 mV (1.37%), 113 mW, estimate
   * - global placement, weighted routing congestion at the end
     - 1.40
   * - detailed placement, largest move
     - 33.4 um
   * - scan chains
     - 32, longest 863 flops

The cell count goes from 137,387 to 138,261: port buffering removes 13,210 synthesis buffers and adds 2,698 port buffers, the scan-enable tree adds 1,172 buffers, ``repair_design`` adds 10,246, and the stitch removes the 32 tie cells on the scan outputs. The worst ``core_clk`` path starts at the fabric port's beat-slot register (``fabric_beat_slot[0]``, 2,013 loads), runs through a chain of 28 buffers that ``repair_design`` laid along that one net, and ends in the read buffer's entry registers. On 8 threads the run took 39 minutes after synthesis: 14 for global placement, 5 for ``repair_design`` and 8 for the reports.

These did not pass or were not checked:

- The stitch makes chains of up to 863 flops, over the 800 of the specification, because the slice has 26,280 scan flops for 32 chains.
- Timing repair, the clock tree, hold and routing are later stages, and the routability seen here is the placer's estimate only.
- The drop uses an assumed toggle rate and bump array, not the workload's activity or the chip's bump map.

Hand-off views
--------------

``make handoff`` writes the views that chip integration needs into ``build/handoff/``. They come from the final database (``6_final.odb``), its GDS and the parasitics that the final report extracted at each corner, so the target first runs the flow through ``final``. ``HANDOFF_DB``, ``HANDOFF_GDS``, ``HANDOFF_SPEF_SS`` and ``HANDOFF_SPEF_FF`` can be set on the command line to write trial views from an earlier database. A database named there is taken as it is, and the views follow the content of the database and SPEF files, not their dates, because a database named as a prerequisite would start the flow's rules for every stage before it. Each OpenROAD session runs on one thread and writes its log to ``build/handoff_work/``, so ``make -j2 handoff`` runs two sessions at a time.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written from
     - use at integration
   * - ``msc_slice.gds``
     - layout, a copy of ``6_final.gds``
     - final database, streamed by ``gds.py``
     - merged into the chip's GDS. The SRAMs are only their abstracts' outline, because the kit has no layout for them.
   * - ``msc_slice.lef``
     - abstract with the outline, the signal pins on M5 and M7, M1 to M7 blocked over the whole outline, and every M8 and M9 strap as a ``VDD`` or ``VSS`` pin
     - ``flow/abstract.tcl``, from the database
     - placement and routing of the chip. The slice routes M2 to M7 everywhere, so the chip routes nothing across it. The chip's grid joins the M8 and M9 pins.
   * - ``msc_slice.v``
     - netlist without supply pins, and without taps, fillers and decaps
     - ``write_verilog``
     - simulation, with the SRAM models in ``tb/models/``, and flat timing of the chip
   * - ``msc_slice_ss.lib``, ``msc_slice_ff.lib``
     - timing models, functional mode, one corner each
     - ``write_timing_model`` on the SS or FF libraries alone, the SPEF of that corner and ``func.sdc`` without ``set_driving_cell``
     - timing of the chip with the slice as one cell
   * - ``msc_slice_ss.spef``, ``msc_slice_ff.spef``
     - extracted parasitics, copies of ``6_final_ss.spef`` and ``6_final_ff.spef``
     - ``final_report.tcl``
     - flat timing with the netlist (``read_spef -path`` with the slice's instance name)
   * - ``msc_slice_func.sdc``, ``msc_slice_shift.sdc``
     - constraints of each mode as plain SDC
     - ``write_sdc`` after reading ``func.sdc`` or ``shift.sdc`` with the SS libraries and SPEF
     - timing of the slice alone, in any SDC reader, with the netlist
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - the constraints as the flow and sign-off read them, and the file that they source
     - copies
     - reference only, see below

Each timing model is written in a session that loads only its own corner. With both corners loaded, ``write_timing_model`` gives the fast model the slow clock-to-output, which hides hold misses at the chip. The models are written from a copy of ``func.sdc`` without its ``set_driving_cell`` line, because ``write_timing_model`` counts the clock port's driving cell into every arc. The chip's own drivers must be modelled at the chip. ``write_timing_model`` also lists ``VDD`` and ``VSS`` as inputs without arcs, and these stay unconnected in the chip's timing. The models cover the functional mode only. Scan shift at the chip is timed with the netlist and ``msc_slice_shift.sdc``. The clocks that the constraints generate on the output ports (``wr_fclk0`` and ``wr_fclk1``) are removed before a model is written, so each forwarded clock appears as an arc from ``core_clk``, and the chip must create the forwarded clocks again on the slice's pins. ``make handoff_timing`` times boundary paths of every interface with each model and with the flat database at the same corner and prints their differences. The models are written without derates, and keep only the late clock-to-output, so output hold and the lanes' hold are timed with the netlist and SPEF (run record "Lane reports and hand-off views on a trial database").

Each timing session stops when ``report_parasitic_annotation`` finds a net with loads that the SPEF annotates only in part or not at all. OpenSTA reads such a SPEF with warnings alone (STA-1648, STA-1650, STA-1652), which happens when an instance and a net share a name or a name's slashes lead to no module instance, and the model would then leave those nets without wires. A database whose fanout-tree buffers still bear their nets' names must be rebuilt from port buffering.

The SRAMs of the kit have a typical view only, which the constraints derate by 10% either way at every corner. Every arc of the models and every path in the SPEF timing that passes through an SRAM therefore rests on typical-only models, and its figures are estimates.

The port delays of ``func.sdc`` and ``shift.sdc`` are taken from the mean clock arrival of each clock's registers through ``at_mean_arrival``. That procedure stands in ``/opt/signoff/sdc.tcl``, which the constraints source by that absolute path, and it walks the timing graph through OpenSTA's own Tcl API. The files therefore read as they are only in OpenSTA or OpenROAD on a machine with the sign-off command installed, and with the slice's netlist linked. ``write_sdc`` resolves each ``at_mean_arrival`` to a fixed ``-reference_pin`` on one register's clock pin, so integration should read ``msc_slice_func.sdc`` and ``msc_slice_shift.sdc``. The reference pins are chosen on the SS parasitics. The copies under ``sdc/`` show how the delays were derived; they source the procedure file of the sign-off command, which is not copied into the views.

``flow/check_handoff.py`` ends the target. It runs in OpenROAD's Python with the database (``--db``) and holds the views to each other and to the database: the outline, every pin's name, width, layer, edge and shape, the obstructions and supply layers of the LEF, the scan flops of the netlist, the clocks and lane arcs of the models, the ports and reference pins of each SDC view, the ports of the SPEF files, and the GDS's extent and fill. It also reads each SDC view back with only the netlist and the kit's libraries loaded. Every check was seen to fail on an edited copy of a view (run record "Lane reports and hand-off views on a trial database").

Lane reports
------------

``make lane_reports`` writes ``lanes_ss.txt`` and ``lanes_ff.txt`` into ``build/flow/reports/`` from the final database and the SPEF of each corner, one corner per session. For each read lane it gives the capture-window margin on each side, the pin skew and the clock's skew and insertion across the capture flops, and for each write lane the window margin of every pin, the spread of data arrivals against the forwarded clock and the worst pins. The windows are read from the lane ports' delays in the constraints that the session loaded, and the skew, insertion and spread budgets are the specification's. Pin skew is held to the skew budget of 80 ps, since the specification gives it no limit of its own. The target fails when any figure is outside its budget, and ``make signoff`` runs it.

Trial views
~~~~~~~~~~~

The routed database did not exist yet when the target was written, so its views were written as trials from two databases of a flow run still in progress: the clock-tree database ``4_1_cts.odb`` and the repaired and legalized ``4_2_cts_repaired.odb``. Both predate the renaming of the fanout tree's buffers, and 1,172 of them share their output net's name, so a copy of each in ``build/`` got the ``_buffer`` suffix that ``fanout.py`` now gives them. Placement parasitics estimated on the copy (``estimate_parasitics -placement -spef_file``) stood in for both SPEF files, and a GDS streamed by ``gds.py`` from its DEF stood in for the final one. These views are not for integration.

Both trials passed the check. They ran with ``make -j2`` on a machine shared with other runs (a load of about 22 on 15 cores during the second), so the times below are long.

.. list-table::
   :header-rows: 1

   * - view
     - ``4_1_cts`` (s)
     - ``4_2_cts_repaired`` (s)
   * - LEF and netlist
     - 21
     - 30
   * - ``msc_slice_func.sdc``
     - 102
     - 161
   * - ``msc_slice_shift.sdc``
     - 80
     - 126
   * - SS model
     - 186
     - 247
   * - FF model
     - 183
     - 258
   * - check
     - 2
     - 2
   * - whole target
     - 289
     - 423

Loading the database and the 134 MB SPEF takes about 37 s of each timing session, as the failing session above shows, and the rest goes to the timing update and the view itself. The FF model's clock-to-output on ``mesh_rsp_valid`` at the smallest load is 499 ps against 887 ps in the SS model on ``4_2_cts_repaired``, so each model holds its own corner. ``msc_slice_func.sdc`` from ``4_1_cts`` was read back in OpenSTA with the netlist, the SS libraries and the trial SPEF, without ``sdc.tcl``. It gave no warning beyond the kit's own repeated timing groups (STA-1212).

The ``ctl_clk`` delay buffers of ``4_1_cts.odb`` stand partly outside the die before legalization (y = 174.30 to 174.57 um on a die 174.42 um tall), so that trial's LEF obstructions reach 0.15 um past the block's outline. On ``4_2_cts_repaired.odb`` they end at the outline.
