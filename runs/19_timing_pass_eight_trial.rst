Eighth RTL timing pass, not taken
=================================

Run: ``make place NUM_THREADS=4`` on the RTL change below, made on a branch from the frozen RTL, with the flow of 2d1d2a6, which repairs setup at placement (runs/18_placement_setup_repair.rst). The baseline is the frozen RTL (73dfc0f) placed with the same flow. All figures are ``core_clk`` setup at SS with ideal clocks and placement parasitics, from ``reports/timing_ss.txt`` after detailed placement and from the log of the resize step before its setup repair. One placement was made, so the figures of this pass rest on a single placement, which earlier passes found can move by 250 ps on its own.

Causes
------

On the frozen RTL the worst path before setup repair ran from the writeback table's busy flags in ``miss_ctl`` through the idle terms of ``miss_ctl`` and ``req_queue`` into the command check of ``csr``, across the core::

    0* | ... | -427.444 | -47694.6 | -17925.1 | 364 | u_csr/flush_start$_SDFF_PN0_/D

The command check needs ``idle`` in the cycle in which it serves the access, so the AND of about ten terms in ``miss_ctl``, the queue's AND and the refusal logic all sat on one wire from the middle of the core to ``csr``. The second known path started at ``half_select_q`` of the read buffer, whose fabric bit reached its 256 AND-OR gates through six wire buffers and then crossed to the fabric request data in ``fab_port``.

Fixes
-----

- ``miss_ctl`` drives ``miss_idle`` from a flop, and ``req_queue`` registers its own idle terms into ``queue_idle_q`` and gives ``idle`` as the AND of the two flops. ``STATUS.IDLE`` and the idle test of ``FLUSH_START`` therefore show the slice one cycle late, which the change also wrote into "Interface of the slice". Neither unit can turn busy in a cycle without a request in the E0 register or a command pulse, so the test refuses no less than before. Two flops are added.
- ``rbuf`` gives the fabric port's half-line select one copy for each 64 bits of ``half_read_data``, kept apart in synthesis. The channel ports keep one select flop per SRAM. Twelve flops are added.

The bench passes all twelve runs (``make bench``), with line and lookup rates of 100%, a hit latency of 5 cycles and a mixed lookup rate of 73.3%. Cycle counts were not compared run by run with the frozen RTL.

Results
-------

.. list-table:: Placed at SS, ideal clocks, placement parasitics
   :header-rows: 1

   * - figure
     - frozen RTL (73dfc0f)
     - this pass
   * - ``core_clk`` WNS before setup repair (ps)
     - -427.4
     - -216.5
   * - ``core_clk`` TNS before setup repair (ns)
     - -17.93
     - -8.34
   * - endpoints failing before setup repair
     - 364
     - 159
   * - ``core_clk`` WNS after detailed placement (ps)
     - -15.4
     - -45.2
   * - ``core_clk`` TNS after detailed placement (ps)
     - -29.1
     - -72.6
   * - failing ``core_clk`` endpoints after detailed placement
     - 7
     - 5
   * - placed cells
     - 110,454
     - 110,669
   * - cell area (um2)
     - 18,469
     - 18,547
   * - ``core_clk`` scan flops, longest chain (limit 800)
     - 799
     - 800
   * - static IR estimate at placement (limit 2.5%)
     - 1.57% VDD, 2.33% VSS
     - 2.81% VDD, 2.71% VSS

The command check now has slack to spare (``u_csr/flush_start`` D at +152.5 ps after detailed placement), and so has the fabric data behind the select copies, which no longer passes a wire buffer chain of 260 loads::

    u_rbuf/fabric_select_q[12]$_DFF_P_/QN    103.02  103.02 v
    u_rbuf/load_slew7342/Y      31 loads      78.49  322.80 ^
    u_fab_port/fab_req_data[248]$_DFF_P_/D   17.73  622.66 ^   272.43 slack (MET)

The channel ports' selects, which kept one flop per SRAM, have +76 ps into ``u_pc_wr1/wr_data``. Before setup repair the worst endpoint is ``u_rbuf/data_from_bank_q[7]``. After detailed placement the five failing endpoints are three fabric data ports and two flops of the lookup::

    fab_req_data[27] (output)             420.00  465.16  -45.16 (VIOLATED)
    fab_req_data[109] (output)            420.00  432.89  -12.89 (VIOLATED)
    fab_req_data[65] (output)             420.00  429.60   -9.60 (VIOLATED)
    u_tag_pipe/e2_changed_bits_q[3]$_DFF_P_/D   930.09  934.85   -4.76 (VIOLATED)
    u_tag_pipe/room_q$_SDFF_PN1_/D              934.74  934.95   -0.22 (VIOLATED)

The worst runs from ``fab_port``'s output register through three wire buffers to its pin (465 ps against the 420 ps that the 550 ps budget leaves), so it is set by where the register stands, not by the RTL, which drives the port straight from the flop. Setup repair had closed it at +0.66 ps before detailed placement moved the cells. The frozen RTL's residue after detailed placement lay inside ``rbuf`` (``head_q`` into ``writeback_stored_q`` and ``fill_stored_q``, -15.4 ps), which no longer fails here.

What failed or was not checked
------------------------------

- The specification's -50 ps at placement is met (-45.2 ps), but by less than the frozen RTL's -15.4 ps on the same flow, and on one placement only. Without the flow's setup repair the RTL alone still misses by 166 ps.
- ``make place`` stopped at its IR step: the flow's estimate reads 2.81% on VDD and 2.71% on VSS against 2.5%, where the frozen RTL's placement read 1.57% and 2.33%. The estimate has moved with each placement before (runs of the seventh pass), and the cells grew by 0.2%. ``make check_floorplan`` was run by hand and found no failure. The layout image was not made.
- The longest ``core_clk`` chain now holds exactly 800 flops, the limit, so any further flop copy needs room on the chains first.
- ``signoff run --only lock,design,bench,mutants`` passed: 28 of 30 mutants caught over all modules and 18 of 20 in control, with the survivors of the seventh pass (6, 25 at ``rbuf.sv:714``, 92 at ``hbm_channel.sv:358`` and 98 at ``rbuf.sv:626``). No new test was written for them in this pass.
- Coverage, the clock tree, routing, gate-level simulation, equivalence and the sign-off timing were not run, so hold and the figures after the tree are unknown for this RTL.

Outcome
-------

The change is not taken into the design, which stays at the frozen RTL of 73dfc0f:

- On the flow that repairs setup at placement, it places 30 ps worse than the frozen RTL, on one placement each.
- Its placement stops the flow at the IR estimate.
- The one-cycle-late idle status is argued above but has no model check or bench assertion of its own, and the bench was not compared cycle by cycle.
- The scan chains have no room left for the further flop copies that the next step would need.

The two long wires that it shortens are the ones that set routed setup on 2d08cc1 (runs/17_pin_edges_and_compact_gates.rst), so it is the first candidate once the route converges and routed timing can judge it.

