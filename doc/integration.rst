Integration notes
=================

``msc_slice`` is one slice of the memory-side HBM cache controller. A chip places 32 of them, one for each HBM3E channel across two stacks, each beside its own mesh stop and HBM controller-and-PHY macro and with its own link across the die to the fabric. The slice is a hard block built flat in ASAP7. It routes signals on M2 to M7 over its whole area and has the top of its power grid on M8 and M9, so the chip routes nothing across it and reaches it only at its pins on the south and north edges.

The block is not signed off. The frozen RTL (73dfc0f) has a route that the router finished with no violation: the route of 874ec36, carried on from its first part by the flow's second routing stage. The sign-off run on it, without the ECO stage, passes LVS and finds 31 routing and 6 DRC violations, all on M5 on the clock trunk's double-width wires; its timing is the route's own, before any repair on extracted parasitics, and the ECO stage's route on it was stopped as not converging (run record "Route of 874ec36 carried to zero violations"). The repaired RTL (87d0c69) has no finished route yet. The first part of its route was finished without the ECO stage and signed off as it stands, which left the router's 570 markers as routing, DRC and LVS misses (run record "Second routing stage of the repaired RTL"). Every figure below names the run and commit that gave it, and "Not signed off" lists the misses.

Outline
-------

The core is twice as wide as it is tall and is sized by ``flow/floorplan.py`` for 52% utilization, counting cells and SRAMs, rounded to whole rows of 0.27 um and sites of 0.054 um. The die adds 4.32 um east and west and 2.16 um north and south, so it keeps the 2:1 ratio. The outline therefore follows the netlist, and the specification's limit on the die area is 57,000 um2.

.. list-table::
   :header-rows: 1

   * - database
     - die (um)
     - core (um)
     - die area (um2)
     - source
   * - frozen RTL (73dfc0f), floorplan and pin stages of fbdda17
     - 334.800 x 167.400
     - 326.160 x 163.080 (6,040 sites, 604 rows), 52.05% utilization
     - 56,045.5
     - ``make pins`` on fbdda17, in no run record
   * - routed database of 2d08cc1 (RTL of 8f6d705)
     - 335.34 x 167.67
     - 326.70 x 163.35 (6,050 sites, 605 rows)
     - 56,226.5
     - sign-off run on 2d08cc1, run record "Pin-edge room, compact clock gates and the second capped route"

The sign-off run records only the two areas (56,226.5 um2 of die and 53,366.4 um2 of core). The sizes of that row follow from them by the rounding above. The floorplan scripts have not changed since the RTL freeze, so the hand-off outline will be the first row's unless they change. That is not settled, because the detailed route's violations point at the order of the south band and at where the read buffer's logic sits, which are floorplan matters. The pin order below may therefore still change before hand-off.

Macros
~~~~~~

The ten SRAMs stand in two rows against the north edge, and the south half of the core below y = 66.4 um holds no macro. Every SRAM turns its pin edge onto a channel and has a 2.16 um keep-out. West to east:

- The write buffer is one column of two ``fakeram7_64x256`` (beat 0 over beat 1), flush with the west edge and facing east onto a 16 um channel.
- The read buffer has a column for each bank (lower half over upper half), bank 0 facing east and bank 1 facing west across one channel of 81.8 um, which holds the read buffer's selects and line registers in an exclusive region.
- The tag group is two facing pairs of ``fakeram_256x64`` with 20 um loop channels, 10.8 um apart and flush with the east edge.

On the floorplan of 6c11556 (``make macros``) the columns span y = 66.96 to 165.02 um, with the write buffer at x = 4.32 to 37.57 um, the read buffer at x = 53.62 to 86.87 um and 168.70 to 201.95 um, and the tag group at x = 212.76 to 330.41 um from y = 123.12 um. The kit has no layout for these SRAMs, so the block's GDS holds only their outlines.

Pins
----

Every signal pin sits on the south or north edge of the die on M5 or M7, as a rectangle of its layer's width that reaches 0.24 um into the die. Neighbouring pins alternate between the two layers, and each layer keeps two of its tracks between its own pins, so pins on one layer stand at least 0.096 um apart on M5 and 0.128 um on M7. The densest groups average one pin every 0.064 um.

South edge
~~~~~~~~~~

The south edge carries 2,579 pins in seven groups, west to east in the neighbours' order. Within a group the ports follow the port order below, with bus bits ascending to the east, and each lane clock sits at the centre of its lane. The spans are those of the frozen RTL's pin database (first row of "Outline").

.. list-table::
   :header-rows: 1

   * - group
     - ports, west to east
     - pins
     - span, x (um)
     - pins per um
     - clock pin, x (um)
   * - mesh
     - ``mesh_req_valid``, ``mesh_req_hdr[0:63]``, ``mesh_req_data_valid``, ``mesh_req_data[0:255]``, ``mesh_req_credit``, ``mesh_rsp_credit``, ``mesh_rsp_valid``, ``mesh_rsp_hdr[0:15]``, ``mesh_rsp_data[0:511]``
     - 853
     - 6.492 to 61.980
     - 15.4
     -
   * - channel 0 read lane
     - ``pc0_rd_valid``, ``pc0_rd_data[0:255]``
     - 258
     - 64.272 to 113.916
     - 5.2
     - ``rd_fclk0`` at 88.976, between data bits 126 and 127
   * - channel 0 write lane
     - ``pc0_wr_valid``, ``pc0_wr_cmd[0:47]``, ``pc0_wr_data[0:255]``
     - 306
     - 116.240 to 173.484
     - 5.3
     - ``wr_fclk0`` at 144.784, between data bits 102 and 103
   * - core clock
     - ``core_clk``
     - 1
     - 175.696
     -
     -
   * - channel 1 write lane
     - ``pc1_wr_valid``, ``pc1_wr_cmd[0:47]``, ``pc1_wr_data[0:255]``
     - 306
     - 177.948 to 235.152
     - 5.3
     - ``wr_fclk1`` at 206.460, between data bits 102 and 103
   * - channel 1 read lane
     - ``pc1_rd_valid``, ``pc1_rd_data[0:255]``
     - 258
     - 237.516 to 287.184
     - 5.2
     - ``rd_fclk1`` at 262.284, between data bits 126 and 127
   * - fabric
     - ``fab_req_valid``, ``fab_req_hdr[0:63]``, ``fab_req_data_valid``, ``fab_req_data[0:255]``, ``fab_req_credit``, ``fab_rsp_credit``, ``fab_rsp_valid``, ``fab_rsp_hdr[0:15]``, ``fab_rsp_data[0:255]``
     - 597
     - 289.452 to 328.236
     - 15.4
     -

The spans are set by ``flow/south_band.py`` from the core width and the lane logic, and ``flow/pins.py`` spreads each group evenly over its span. Groups stand 2.16 um apart and 2.16 um from the core's corners. A read lane spans at least 45 um, and more when its ``rd_fclk`` region needs it at 70% fill (49.842 um here, over a region 32.94 um tall). A write lane spans the width of its launch block, 13 rows tall where the edge has room and 14 on the frozen RTL (57.402 um). The mesh and fabric groups share what is left in proportion to their pins. The two write lanes stand next to ``core_clk``, because their launch flops and forwarding gates hang on one ``core_clk`` branch, so channel 1 mirrors channel 0.

North edge
~~~~~~~~~~

The north edge carries 181 pins at 1 um, centred on the die, from x = 77.388 to 257.388 um on the frozen RTL. West to east:

- the 112 AXI4-Lite pins in the order of their names (``axi_araddr[0:11]``, ``axi_arprot[0:2]``, ``axi_arready``, ``axi_arvalid``, ``axi_awaddr[0:11]``, ``axi_awprot[0:2]``, ``axi_awready``, ``axi_awvalid``, ``axi_bready``, ``axi_bresp[0:1]``, ``axi_bvalid``, ``axi_rdata[0:31]``, ``axi_rready``, ``axi_rresp[0:1]``, ``axi_rvalid``, ``axi_wdata[0:31]``, ``axi_wready``, ``axi_wstrb[0:3]``, ``axi_wvalid``)
- ``ctl_clk`` (x = 189.420 um), ``core_rst_n``, ``ctl_rst_n``, ``scan_en`` and ``scan_mode``
- ``scan_in[0:31]`` (x = 194.384 to 225.420 um) and ``scan_out[0:31]`` (x = 226.384 to 257.388 um)

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - source
     - relation to ``core_clk``
   * - ``core_clk``
     - south, between the channels
     - 1.0 ns
     - 10 ns
     - memory PLL
     -
   * - ``ctl_clk``
     - north
     - 2.0 ns
     - 10 ns
     - divided outside the slice from the same PLL
     - rising edges aligned with every other ``core_clk`` rising edge, crossings timed as single-cycle paths
   * - ``rd_fclk0``, ``rd_fclk1``
     - south, centre of each read lane
     - 1.0 ns
     - 10 ns, reaches no register
     - forwarded by the HBM macro with each pseudo-channel's read data
     - same source and frequency, unknown phase, asynchronous
   * - ``wr_fclk0``, ``wr_fclk1`` (outputs)
     - south, centre of each write lane
     - 1.0 ns
     - 10 ns
     - ``core_clk`` through the lane's forwarding gate (``u_pc_wrN/u_forward_gate``) and an inverter
     - generated clock, rising edge half a period after the data launch

``ctl_clk`` must reach its pin with its rising edges aligned to those of ``core_clk`` at the ``core_clk`` pin. Both clocks are defined at the pins with no source latency, and the flow delays the ``ctl_clk`` tree until its registers' mean latency is within 15 ps of the ``core_clk`` registers in ``csr``, where the two meet. The misalignment that the chip may leave between the two pins is not stated, so it is open. The constraints carry no term for it beyond the clock uncertainty (30 ps for setup, 8 ps for hold).

Each read lane's capture register and FIFO write side run on ``rd_fclkN``, and the data crosses into ``core_clk`` through an 8-entry FIFO with Gray pointers. The read clock may stop during a core reset and restart at another phase. The capture flops see the clock late by the lane's insertion delay, which the specification limits to 350 ps with 80 ps of skew across a lane's capture flops.

The HBM macro must capture each write lane on the rising edge of its ``wr_fclkN`` at the pins, where every bit is stable from 250 ps before to 250 ps after the edge. The forwarding gates stay open in ``shift``, so ``wr_fclk0`` and ``wr_fclk1`` keep toggling there, while ``pc0_wr_valid`` and ``pc1_wr_valid`` are forced low so that the macro sees no command.

In ``shift`` the tester drives every input clock at 100 MHz with aligned edges, holds ``scan_mode`` and ``scan_en`` at 1 and holds both resets released. Each read lane's registers then run on ``core_clk`` through ``msc_clock_mux``, so the HBM macro need not forward a clock (the scan shift simulation holds both read clocks low). No capture mode (``scan_mode`` at 1 with ``scan_en`` at 0) is constrained, so capture timing is open.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF in both modes. The budgets on core-synchronous ports count from the mean clock arrival at the slice's own port registers, as the plan assumes that the neighbours see the same tree delay. The chip's clock distribution must keep to that assumption, since the slice's insertion delay is not inside the budget. The lane budgets count from the lane clock at the pins, as the HBM macro gives them.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock in ``func``
     - ``func`` max, min (ps)
     - ``shift`` max, min (ps)
   * - mesh request and response
     - ``mesh_*``
     - ``core_clk``, mean arrival
     - 400, 0
     - 4000, 0 on ``core_clk``
   * - fabric request and response
     - ``fab_*``
     - ``core_clk``, mean arrival
     - 550, 0
     - 4000, 0 on ``core_clk``
   * - AXI4-Lite
     - ``axi_*``
     - ``ctl_clk``, mean arrival
     - 900, 0 of the 2.0 ns period
     - 4000, 0 on ``ctl_clk``
   * - read lane N (inputs)
     - ``pcN_rd_valid``, ``pcN_rd_data``
     - ``rd_fclkN`` at the pin
     - 700, 300 (stable 300 ps either side of the edge)
     - 4000, 0 on ``core_clk``
   * - write lane N (outputs)
     - ``pcN_wr_valid``, ``pcN_wr_cmd``, ``pcN_wr_data``
     - ``wr_fclkN`` at the pin
     - 250, -250 (stable 250 ps either side of the edge)
     - 4000, 0 on ``wr_fclkN``
   * - test controls
     - ``scan_en``, ``scan_mode``
     - ``core_clk``, mean arrival
     - 400, 0 (held at 0)
     - held at 1
   * - chains 0 to 2, 3 to 5
     - ``scan_in``, ``scan_out``
     - ``rd_fclk0``, ``rd_fclk1``, mean arrival
     - 400, 0
     - 4000, 0 on ``core_clk``
   * - chains 6 to 30
     - ``scan_in``, ``scan_out``
     - ``core_clk``, mean arrival
     - 400, 0
     - 4000, 0 on ``core_clk``
   * - chain 31
     - ``scan_in[31]``, ``scan_out[31]``
     - ``ctl_clk``, mean arrival
     - 800, 0
     - 4000, 0 on ``ctl_clk``
   * - resets
     - ``core_rst_n``, ``ctl_rst_n``
     - asynchronous
     - at most 1000 to the synchronizer, no hold check
     - held at 1

The derivation of each budget and the exceptions are in "Timing constraints". The write-lane budget leaves the launch path 500 - 250 - 30 = 220 ps plus the forwarding gate's delay, and the specification also limits the spread of data arrivals against the lane clock at the pins to 60 ps at each corner.

Resets and start-up
-------------------

Both resets are asynchronous and active low. Each clock domain has its own ``msc_reset_sync`` (asynchronous assertion, two-stage synchronous release). Apart from the read FIFOs' write pointers and capture-valid flops, every flop with a reset resets synchronously, so ``core_clk`` and ``ctl_clk`` must run while their resets are low. The minimum length of a reset pulse is not specified, so it is open. The four-state simulation (``make xsim`` on the databases of aba9a5e and 1e97d0c) holds both resets for 16 ``core_clk`` cycles with every clock running, and every control output was known from the first cycle of reset ("Verification", section "Netlist simulations"). The HBM macro and the mesh and fabric link ends share ``core_rst_n`` with the slice.

Requests already inside the fabric live through a core reset, and their responses may come back later. Each fabric request carries a four-bit epoch that the slice advances at every release of ``core_rst_n``, and a response with another epoch is dropped and counted. The fabric must therefore return every response within 15 releases of ``core_rst_n`` after its request. A response held longer meets its own epoch again and can be delivered as the data of a new request with the same tag. The header fields are given in "Interface of the slice", sections "Fabric request" and "Fabric response".

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Resets the ``core_clk`` domain and both ``rd_fclk`` domains. The queue, tag cache, buffers and tables are emptied and every register but the fabric epoch returns to its reset value. Outstanding requests get no response, credit counts return to zero and no port accepts a transfer while the logic behind it is in reset. An AXI4-Lite access that finds the core in reset waits up to four ``ctl_clk`` cycles and then completes with SLVERR and no effect.
   * - ``ctl_rst_n``
     - Resets the AXI4-Lite slave alone, which holds ``axi_awready``, ``axi_wready`` and ``axi_arready`` low and drops a transaction in progress. The configuration registers live on ``core_clk``, so configuration and traffic go on unchanged.

The interface needs no order between the two releases. An access to a core register before the core has left reset completes with SLVERR, so software can poll a register (``ID`` reads 0x4D534301) until it is served. The core logic leaves reset one cycle after its synchronizer, and the first access after either reset is served normally.

Initial credits
~~~~~~~~~~~~~~~

Every sender's credit count is zero after reset, and a credit is a one-cycle pulse from the receiver. Cycles count from the ``core_clk`` cycle in which ``core_rst_n`` rises at the slice's pins.

.. list-table::
   :header-rows: 1

   * - link
     - granted by
     - first grant
     - credits
   * - mesh request
     - slice
     - only while ``CTRL.ENABLE`` is set
     - one per request with its beats, at most ``REQ_DEPTH`` (16) outstanding
   * - mesh response
     - mesh stop
     - 16 cycles or more after the release
     - one per response, the slice accepts up to 63
   * - fabric request
     - fabric
     - 16 cycles or more after the release
     - one per request with its beats, the slice accepts up to 63
   * - fabric response
     - slice
     - 8 credits, the first 16 to 24 cycles after the release
     - one back for each response taken, the two beats of a read being one response

The 16 cycles are longer than the reset synchronizer at either end, so no credit reaches a counter still held in reset. The fabric serves requests to one line in the order in which the slice sends them.

Software sequence
~~~~~~~~~~~~~~~~~

The metadata region in HBM holds garbage at power-up, and a core reset discards the cache. After every release of ``core_rst_n`` software takes these steps.

#. Write ``SLICE`` with the slice's number (PA[14:10]). The write is refused with SLVERR once ``INIT_START`` has been written, so a new number takes a flush, a core reset and a new initialization.
#. Write ``INIT_BASE`` and ``INIT_COUNT`` with the slice's metadata lines, and ``STEER_CFG`` and ``CTRL.STEER_ENABLE`` if steering is wanted (``STEER_CFG`` resets to 0x210).
#. Write ``COMMAND.INIT_START`` and wait for ``STATUS.INIT_DONE``.
#. Set ``CTRL.ENABLE``, after which the slice grants mesh request credits. The write is refused with SLVERR while ``INIT_DONE`` is 0.

Before a planned core reset, software clears ``CTRL.ENABLE``, waits for ``STATUS.IDLE``, writes ``COMMAND.FLUSH_START`` and waits for ``STATUS.FLUSH_DONE``, which is set after the last fabric write is acknowledged. Dirty lines are otherwise lost. A scan shift overwrites every flop on the chains, the AXI4-Lite slave's among them, so both resets must be asserted after test mode and before function resumes. Registers and their fields are given in "Interface of the slice".

Scan chains
-----------

Scan uses 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, each in one clock domain and at most 800 flops long. Synchronizer, reset-synchronizer and asynchronously reset flops stay off the chains, and so do the fabric epoch flops and the registered reset that advances them. Every stage of the ``SDFH`` flop inverts, so a chain of odd length returns its input inverted. Both ends of every chain lie near the scan pins on the north edge. In ``shift`` each read lane's clock mux takes ``core_clk`` from the trunk's centre, so that the lane chains shift within about 25 ps of the mean ``core_clk`` register at SS (estimate after the tree of 6d0ee02). The stitch report of the final database (``reports/scan_chains.txt``, or ``scan_chains_restitched.txt`` after the chains are ordered by clock net) gives each chain's length, inversion and end flops.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - clock in ``shift``
     - length
   * - 0 to 2
     - ``rd_fclk0`` (read lane 0)
     - ``core_clk`` through the lane clock mux
     - not recorded for the frozen RTL
   * - 3 to 5
     - ``rd_fclk1`` (read lane 1)
     - ``core_clk`` through the lane clock mux
     - not recorded for the frozen RTL
   * - 6 to 30
     - ``core_clk``
     - ``core_clk``
     - longest 799 on the frozen RTL with the flow of 2d1d2a6 (run record "Eighth RTL timing pass, not taken")
   * - 31
     - ``ctl_clk`` (AXI4-Lite slave)
     - ``ctl_clk``
     - 99 on the RTL of 5afbb24 (run record "First route")

``make scan_sim`` shifted every chain of the routed netlist of 2d08cc1 correctly, in a simulation without delays. The lane chains' lengths on the frozen RTL stand only in the stitch report of a flow run, and no run record quotes them, so they are open here.

Power
-----

Supply pins
~~~~~~~~~~~

The slice has one supply pair, ``VDD`` and ``VSS``, with no other domain. Their LEF pins are the M9 straps of the block's grid, vertical, 1.6 um wide and 6.0 um apart on each net, the two nets alternating every 3.0 um. The chip's grid joins them on M9. The grid below is described in "Physical flow", section "Power grid". The nominal supply is 0.70 V, with 0.63 V at SS and 0.77 V at FF.

Bump points
~~~~~~~~~~~

The block's IR analysis feeds each rail from bumps 50 um apart in both directions, each a 16 um pad that feeds every M9 strap of its net under it. The array starts at the slice's origin (its die's lower-left corner):

.. list-table::
   :header-rows: 1

   * - rail
     - pad centres, x (um)
     - pad centres, y (um)
     - pads
   * - ``VDD``
     - 12.5, 62.5, ... 312.5
     - 25, 75, 125
     - 21
   * - ``VSS``
     - 37.5, 87.5, ... 287.5
     - 25, 75, 125
     - 18

``flow/power_sources.py`` turns the pads into source points on the M9 straps for the sign-off IR check (``signoff/bumps.toml``), and must be run again when the grid or the outline changes. The block's IR figures hold only where the chip puts its bumps at these points, so each slice's origin must fall on the chip's bump array at a multiple of 50 um in both directions. The chip's bump map is not known to the repository, so this is open.

IR budget
~~~~~~~~~

The specification limits static IR drop to 2.5% per rail at the workload's power, taking 3 mW per SRAM, which is 17.5 mV at 0.70 V. In a hierarchy that limit is shared out between the levels, because their drops add. The slice is one flat level, and its limit (``ir_drop_pct = 2.5`` in ``signoff/msc_slice.limits.toml``) takes the whole 2.5% measured from ideal sources at the pads above. The grid was sized for the whole 17.5 mV as well.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, sign-off command
     - 117.5 mW, about 168 mA per rail at 0.70 V
     - sign-off run on 2d08cc1 (RTL of 8f6d705)
   * - static drop, sign-off
     - 2.45% (17.2 mV)
     - sign-off run on 2d08cc1, route not clean
   * - static drop, flow estimate at placement, frozen RTL
     - 1.57% on ``VDD``, 2.33% on ``VSS``
     - ``make place`` on 2d1d2a6, run record "Setup repair at placement"

On 2d08cc1 the slice therefore used 17.2 mV of the 17.5 mV, which leaves 0.3 mV for the package and the chip's path to the pads. How the 2.5% is shared between the chip and the slice has not been decided, so the slice's share is open. A chip share of any useful size needs a lower limit for the slice, which the limits do not give and the present grid was not designed for. The flow's own estimate, at one toggle in five cycles, moves with each placement. A trial RTL change that added 14 flops read 2.81% on ``VDD`` and 2.71% on ``VSS`` at placement (run record "Eighth RTL timing pass, not taken").

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final database (``6_final.odb``), its GDS and the SPEF that the final report extracted at each corner. Each OpenROAD session runs on one thread. How each view is written is given in "Physical flow", section "Hand-off views".

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use at the chip
   * - ``msc_slice.gds``
     - layout with fill, streamed by KLayout from the final DEF
     - merged into the chip's GDS. The SRAMs are only outlines, since the kit has no layout for them.
   * - ``msc_slice.lef``
     - abstract with the signal pins on M5 and M7 and ``VDD`` and ``VSS`` on M9
     - placement and routing of the chip. M1 to M9 are blocked over the whole block.
   * - ``msc_slice_ss.lib``, ``msc_slice_ff.lib``
     - timing models of ``func``, one corner each, written without ``set_driving_cell``
     - timing of the chip with the slice as one cell. ``VDD`` and ``VSS`` appear as inputs without arcs.
   * - ``msc_slice_func.sdc``, ``msc_slice_shift.sdc``
     - constraints of each mode with each mean-arrival reference resolved to a fixed register pin
     - timing of the slice with its netlist in any SDC reader
   * - ``msc_slice.v``
     - netlist with the scan chains, without supply pins, taps, fillers and decaps
     - simulation with the SRAM models of ``tb/models/``, and flat timing
   * - ``msc_slice_ss.spef``, ``msc_slice_ff.spef``
     - parasitics extracted from the route at SS and FF
     - flat timing with the netlist (``read_spef -path`` with the slice's instance name)
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - the constraints as the flow reads them
     - reference only. They source the sign-off command's procedure file, which is not in the views.

The models cover ``func`` only, so scan shift at the chip is timed with the netlist and ``msc_slice_shift.sdc``. Every arc that passes through an SRAM rests on the kit's typical-only SRAM timing, derated by 10% either way, and is an estimate.

``flow/check_handoff.py`` ends the target and fails when a view is missing or empty, when the LEF's pins and the netlist's ports differ in name or direction, when the LEF's supplies are not exactly ``VDD`` (power) and ``VSS`` (ground), or when a model lacks the cell, has other ports than the netlist and the supplies, gives a port another direction or is not at its corner's voltage. Each check was seen to fail on a damaged copy of a trial view. It does not hold the views to the database's pin positions, edges, layers, outline or clocks.

The views of the frozen RTL were first written from the routed database that the flow finished from the first part of the route of 874ec36, with its extracted SPEF, and passed the check; the models were within 11.1 ps of flat timing at SS on the lanes and inputs without derates, and within 55.5 ps on the outputs, whose model keeps one late clock-to-output (run record "Route of the tree with the write lanes' launch structure"). That database is not signed off, so these views are not for integration either. Earlier trials from clock-tree databases with estimated parasitics also passed the check ("Physical flow", section "Trial views").

Lane reports
~~~~~~~~~~~~

The excerpts of this section come from ``make lane_reports`` on the final database: each lane's capture-window margin and pin skew at SS and FF against its budget. No signed-off database exists yet. The excerpts below come from the database that the flow finished from the first part of the route of 874ec36, without the ECO stage (run record "Route of the tree with the write lanes' launch structure"); they are not figures for integration.

At SS::

    PASS       read_setup_margin_0          88.9  >= 0       pc0_rd_data[132], window 300 ps before the edge (input delay -max 700), rd_fclk0, 257 pins, 257 capture flops, SS
    PASS       read_hold_margin_0          187.2  >= 0       pc0_rd_data[149], window 300 ps after the edge (input delay -min 300), rd_fclk0, 257 pins, 257 capture flops, SS
    FAIL       read_pin_skew_0             197.7  <= 80      setup slack 88.9 to 286.6, rd_fclk0, 257 pins, 257 capture flops, SS
    PASS       read_clock_skew_0             7.8  <= 80      rd_fclk0, 257 pins, 257 capture flops, SS
    PASS       read_clock_insertion_0      205.7  <= 350     rd_fclk0, 257 pins, 257 capture flops, SS
    PASS       read_setup_margin_1          82.9  >= 0       pc1_rd_data[109], window 300 ps before the edge (input delay -max 700), rd_fclk1, 257 pins, 257 capture flops, SS
    PASS       read_hold_margin_1          215.9  >= 0       pc1_rd_data[39], window 300 ps after the edge (input delay -min 300), rd_fclk1, 257 pins, 257 capture flops, SS
    FAIL       read_pin_skew_1             178.4  <= 80      setup slack 82.9 to 261.2, rd_fclk1, 257 pins, 257 capture flops, SS
    PASS       write_spread_late_0          17.1  <= 60      late arrivals 500.1 to 517.2, wr_fclk0, 305 pins, SS
    PASS       write_spread_early_0         12.6  <= 60      early arrivals 429.2 to 441.8, wr_fclk0, 305 pins, SS
    PASS       write_spread_late_1          19.6  <= 60      late arrivals 465.8 to 485.4, wr_fclk1, 305 pins, SS
    PASS       write_spread_early_1         14.8  <= 60      early arrivals 398.0 to 412.7, wr_fclk1, 305 pins, SS

At FF the read margins are +209.4 and +206.0 ps (setup) and +218.0 and +228.1 ps (hold), the read pin skew 87.5 and 84.6 ps (missed), and the write spreads at most 16.0 ps. Every write-lane window margin is at least +145.8 ps at SS and +186.0 ps at FF. The read pin skew comes from unequal hold delay cells on the lane bits, not from the lane's clock, whose skew across the capture flops is under 9 ps.

Not signed off
--------------

The figures below were measured on the clean route of 874ec36 (frozen RTL), finished without the ECO stage, and are recorded in the run record "Route of 874ec36 carried to zero violations". ``signoff/pending`` gives the same items on the first routing part of the repaired RTL, from the run record "Second routing stage of the repaired RTL".

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - figure
   * - routing rules (``msc_slice:routing``)
     - no violation
     - the router left none; the sign-off check finds 31 on M5 on the clock trunk's double-width nets (16 spacings, 15 Rect Only)
   * - DRC (``msc_slice:drc``)
     - no class of error beyond a stock block's
     - 6 M5.W.3 markers in the 116 windows drawn, beside the clock trunk, whose rule doubles the M5 width
   * - setup (``msc_slice:slack:setup/func/SS``, ``msc_slice:slack:output_setup/func/SS``)
     - 0 ps at sign-off
     - -204.2 ps at SS in ``func`` (504 endpoints), from ``hbm_cmd``'s ``read_head_q[1]`` through nine buffers in series. Output setup -78.9 ps at SS on ``fab_req_data`` (12 ports). The ECO stage's repair reached -9.5 ps on estimates; its route was stopped as not converging.
   * - hold (``msc_slice:slack:hold/func/FF``, ``msc_slice:slack:hold/shift/*``)
     - no violation
     - -10.2 ps at FF in ``func`` (7 endpoints, the worst a scan input); -10.3, -20.4 and -23.0 ps at SS, TT and FF in ``shift`` at read lane 0's capture flops (31 endpoints at FF)
   * - ``core_clk`` skew and insertion (``core_clk_skew``, ``core_clk_insertion``)
     - 80 ps, 350 ps
     - 122.4 ps and 410.2 ps at SS; 95.3 ps and 287.7 ps at FF on the first part of the route
   * - read pin skew (``read_pin_skew_0``, ``read_pin_skew_1``)
     - 80 ps
     - 197.7 and 178.4 ps at SS, 87.5 and 84.6 ps at FF; the window margins and the read clocks' skew and insertion pass. The ECO stage's lane matching reached 49.9 and 49.7 ps at SS on estimates, not yet routed.
   * - slew (``msc_slice:electrical:slew/*``)
     - Liberty limits
     - 1,460 pins over the slew limit at SS in both modes, worst 0.456 ns in the read buffer against 0.32 ns; capacitance, fanout and port buffers pass

The sign-off run on that database passes LVS (no short, no net open), gatesim, with the fabric port's registered reset kept off the chains (22bca64), and the clock check, port registers included. The timing models and lane-report excerpts above come from the first part of the route and are to be written again once the ECO stage has run.
