Seventh RTL timing pass
=======================

Runs: ``make place NUM_THREADS=4`` on 9cc45fa (the RTL of 8f6d705, global placement density 0.60), on 5009d7d (stopped in its IR step once its timing reports were written) and on 835aeef, and ``make flow_reports NUM_THREADS=4`` (the same stages through detailed placement and its timing reports) on the RTL of each trial below. All figures are ``core_clk`` setup at SS after placement and ``repair_design``, with ideal clocks and placement parasitics. Paths were grouped by the registers at their start and end with an OpenSTA script of our own on each placed database, as in "Sixth RTL timing pass". The clock tree was not built in this pass.

Causes
------

Placed again on the present flow, 9cc45fa gave -191.4 ps, TNS -13.69 ns and 319 failing endpoints. The groups below -80 ps were these::

    -191.4    24  u_rbuf/read_valid_q -> u_rbuf/data_from_source_q[]
    -173.6     8  u_rbuf/read_valid_q -> u_rbuf/data_from_bank_q[]
    -161.2     6  u_rbuf/claim_slot_q[] -> u_rbuf/fabric_offer_q[]
    -143.9     4  u_req_queue/lookup_line[] -> u_tag_pipe/e2_older_valid_q[]
    -142.5     4  u_req_queue/lookup_line[] -> u_tag_pipe/e2_older_dirty_q[]
    -141.6    13  u_miss_ctl/frame_state_q[] -> u_miss_ctl/op_word[]
    -127.8     6  u_rbuf/claim_slot_q[] -> u_rbuf/slot_index[]
    -102.6     1  u_rbuf/claim_slot_q[] -> u_rbuf/fabric_offer_valid_q[]
     -88.5     1  u_rbuf/claim_slot_q[] -> u_rbuf/slot_grant[]
     -81.3    24  u_tag_pipe/e3_from_word_q[] -> u_tag_pipe/e3_update_data_q[]

The worst path starts on the read buffer's ``read_valid_q``::

    12   15.8  104.5  153.5  153.5 v u_rbuf/read_valid_q$_SDFF_PN0_/QN (SDFHx3_ASAP7_75t_R)
    17   21.7   30.3   64.0  290.4 v u_rbuf/load_slew9665/Y (BUFx16f_ASAP7_75t_R)
     2    7.0  116.4  125.6  715.9 v u_rbuf/_56959_/Y (AOI21x1_ASAP7_75t_R)
     3    7.1   23.8   44.6 1059.3 v u_rbuf/wire3867/Y (BUFx4f_ASAP7_75t_L)
                18.3    0.0 1119.6 ^ u_rbuf/data_from_source_q[21]$_SDFF_PN0_/D (SDFHx4_ASAP7_75t_R)
                            -191.4   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - group
     - cause
   * - ``read_valid_q`` into the response data selects
     - the read issue waited for ``read_valid_q`` through the bypass test, after a buffer tree that also feeds both banks' 64-way search masks, and then crossed the response port to the eight copies of the selects
   * - ``lookup_line`` into ``e2_older_valid_q`` and ``e2_older_dirty_q``
     - each bit of the binary line index drove the 16-way valid and dirty selects of every source in all four tag SRAM channels, about 220 inputs behind a chain of seven ``BUFx16f``
   * - ``frame_state_q`` into ``op_word`` and the other operation fields
     - the two bits of ``choose_index`` each selected the word, frame, request and state of all four frames through a mux tree
   * - ``claim_slot_q`` into the slot offers
     - the offers' 64-way masks share the claim decode of the slot tables, which spreads over all 128 slots
   * - ``e3_from_word_q`` into ``e3_update_data_q``
     - the lookup loop, where the way select of the pass one ahead fans out over the 56-bit word

The group from ``u_mesh_egress/space`` into the queue's entry states, listed after the sixth pass, did not fail on 9cc45fa and read -49.6 ps on 835aeef, but -108.4 ps on 5009d7d. The lane data of ``pc_wr1`` (-66.4 ps from ``second_stage_q``, -57.0 ps from the miss entries) did not fall below -80 ps on 9cc45fa.

Fixes
-----

- First step (5009d7d). ``rbuf`` registers the bypass test of the read issue. With the port ready, a bank read waits while a bypass candidate is left over after this cycle's bypass, unless ``favor_read_q`` is set. That test needs only the next values of the candidates, the pick, the read issue and ``favor_read_q``, so it is formed into one flop, ``issue_open_q``, which replaces ``bypass_candidate_q``. The read issue is then an AND of the port's ready flop, the bank flags and ``issue_open_q``.
- Second step (17121ce). ``req_queue`` registers ``lookup_line_select``, the line index one-hot, beside ``lookup_line``, and ``tag_pipe`` picks the E1 line bits with it. This adds 16 flops.
- Third step (835aeef). ``miss_ctl`` reads the chosen frame's fields with ``choose_select``, the same choice one-hot, through AND-OR gates. ``choose_index`` still loads ``op_index_q``.

Every step keeps the function. The bench passes on each with the figures of 9cc45fa (line and lookup rate 100%, hit latency 5, mixed lookup rate 73.2, the same cycle counts in all twelve runs), and so do the unit tests of ``rbuf`` and of ``lookup`` (metadata latencies 12 to 15). Each changed unit was also run against its previous version with the same random inputs for 200,000 cycles, every output compared in every cycle. That comparison found a deliberately wrong copy of the change to ``rbuf`` and of the change to ``miss_ctl``. It did not find a wrong line select at E2 in ``tag_pipe``, whose random inputs seldom reach the loop's bypass, so the second step rests on the bench and the lookup unit test. No latency in "Interface of the slice" or "Plan of the slice" changed.

Trials not committed:

- The offers take a copy of the claims of their own. When synthesis merged its valid flops into ``claim_q`` (second placement), the claim paths into the slot tables fell to -175 ps. With the valid flops kept apart (fourth and fifth placements), the claim groups into the offers were gone, but the paths into the slot tables fell to -83 and -291 ps. The copy costs 22 flops, and the copy of the sixth pass ended the same way.
- ``hbm_channel`` queues an initialization with its invalid word as payload and a full mask, and registers the pattern selects with the mask bit of their word, so the lane data is an AND-OR of flops. ``mesh_ingress`` gives the write beat number a flop of its own. On the fourth placement the pattern selects were reached from that beat flop through the write-buffer read grant at -170 ps.
- The bypass selects of the response data take the pick without the read issue, and a bank line masks the bypass line. It was placed only with the claim copy.

Results
-------

The placements, in the order they were made:

.. list-table::
   :header-rows: 1

   * - placement
     - RTL
     - WNS (ps)
     - TNS (ns)
     - failing
   * - 9cc45fa
     - the RTL of 8f6d705
     - -191.4
     - -13.69
     - 319
   * - first
     - the first step, from an earlier text of ``rbuf.sv`` with an offer copy of the claims that synthesis merged away
     - -131.9
     - -6.65
     - 200
   * - second
     - the three steps and the claim copy, its valid flops merged into ``claim_q``
     - -221.2
     - -11.47
     - 243
   * - third
     - 835aeef, which ``make place`` on 835aeef repeated exactly
     - -201.0
     - -8.56
     - 198
   * - fourth
     - the three steps, the claim copy kept apart and the trials of ``hbm_channel``, ``mesh_ingress`` and the response bypass selects
     - -245.7
     - -15.95
     - 278
   * - fifth
     - the first and second steps, the claim copy and the response bypass selects
     - -291.3
     - -20.49
     - 347
   * - 5009d7d
     - the first step
     - -381.3
     - -30.05
     - 377

The RTL of the first placement and that of 5009d7d have the same logic, and their placements differ by 250 ps of WNS. Single placements therefore say little, and the groups are the better guide. The groups that the steps and trials aim at, worst slack in ps with the endpoints in parentheses:

.. list-table::
   :header-rows: 1

   * - group
     - 9cc45fa
     - first
     - 5009d7d
     - 835aeef
     - second
     - fourth
     - fifth
   * - ``read_valid_q`` into the data selects
     - -191.4 (32)
     - none
     - -24.2 (8)
     - none
     - none
     - none
     - none
   * - ``lookup_line`` into ``e2_older_*``
     - -143.9 (12)
     - -112.7 (8)
     - -103.9 (8)
     - none
     - none
     - none
     - none
   * - ``frame_state_q`` into the operation fields
     - -141.6 (13)
     - none
     - -381.3 (81)
     - none
     - none
     - none
     - -184.5 (66)
   * - ``claim_slot_q`` into the offers
     - -161.2 (14)
     - -22.8 (2)
     - -164.6 (11)
     - -198.4 (15)
     - none
     - none
     - none
   * - claims into the slot tables
     - -31.0 (2)
     - none
     - -66.7 (2)
     - -16.6 (4)
     - -175.4 (109)
     - -83.0 (65)
     - -291.3 (90)
   * - ``miss_ctl`` into the command checks of ``csr``
     - none
     - -52.0 (2)
     - -63.9 (2)
     - -201.0 (3)
     - -204.9 (4)
     - -245.7 (4)
     - -288.3 (4)

The committed design against its starting point:

.. list-table:: Placed at SS, ideal clocks, placement parasitics
   :header-rows: 1

   * - figure
     - 9cc45fa
     - 5009d7d
     - 835aeef
   * - ``core_clk`` WNS (ps)
     - -191.4
     - -381.3
     - -201.0
   * - ``core_clk`` TNS (ns)
     - -13.69
     - -30.05
     - -8.56
   * - failing ``core_clk`` endpoints
     - 319
     - 377
     - 198
   * - ``wr_fclk0`` WNS (ps)
     - -78.2
     - -69.5
     - -69.9
   * - synthesized flops
     - 24,710
     - 24,708
     - 24,724
   * - ``core_clk`` scan flops, longest chain (limit 800)
     - 19,960, 799
     - 19,958, 799
     - 19,974, 799
   * - placed cells
     - 111,782
     - 111,777
     - 110,628
   * - cell area (um2)
     - 18,676
     - 18,744
     - 18,489
   * - SLVT share
     - 13.8%
     - 13.1%
     - 13.4%

The worst path of 835aeef runs from the writeback table's busy flags through the idle terms of ``miss_ctl`` and ``req_queue`` into the command checks of ``csr``::

     4    5.9  101.9  116.7  116.7 ^ u_miss_ctl/writeback_busy_q[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
     1    7.6  122.1   98.0  462.6 ^ u_miss_ctl/_14532_/Y (AND3x1_ASAP7_75t_R)
     1    6.1  106.7  101.2  715.5 ^ u_req_queue/_11116_/Y (AND5x1_ASAP7_75t_R)
     1   18.6  151.5   88.9 1069.5 ^ u_csr/_3630_/Y (AND2x2_ASAP7_75t_R)
               174.1   31.7 1101.2 ^ u_csr/flush_start$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                            -201.0   slack (VIOLATED)

After the third step, the groups below -80 ps are these::

    -201.0     1  u_miss_ctl/writeback_busy_q[] -> u_csr/flush_start
    -198.4     2  u_rbuf/claim_slot_q[] -> u_rbuf/fabric_offer_valid_q[]
    -173.0     7  u_rbuf/claim_slot_q[] -> u_rbuf/fabric_offer_q[]
    -166.5     5  u_rbuf/claim_slot_q[] -> u_rbuf/slot_index[]
    -160.9     1  u_tag_pipe/e3_from_q[] -> u_tag_pipe/credit_used_q
    -160.9     1  u_tag_pipe/e3_from_q[] -> u_tag_pipe/credit_use
    -158.3    15  u_hbm_cmd/half_read_slot[] -> u_rbuf/data_from_bank_q[]
    -147.2     1  u_rbuf/claim_slot_q[] -> u_rbuf/slot_grant[]
    -111.7     7  u_rbuf/half_read_grant[] -> u_fab_port/data_select_q[]
     -91.8    24  u_tag_pipe/e3_from_q[] -> u_tag_pipe/e3_update_data_q[]
     -83.3    18  u_fab_port/fab_req_data[] -> fab_req_data[]

With ``read_valid_q`` off the read issue, the half-line requests of the channels (``half_read_slot``, through the bank's ``half_asked``) now lead into the data selects. The lookup loop still fails from ``e3_from_q``, by -92 to -161 ps over the placements that did not move it elsewhere.

What failed or was not checked
------------------------------

- The requirement of -50 ps at placement is still missed, by 151 ps on 835aeef. TNS fell from -13.69 to -8.56 ns and the failing endpoints from 319 to 198, but two placements of the same logic differed by 250 ps of WNS, and the group that leads each placement changes with it.
- The claims still reach the offers through the decode that they share with the slot tables (-198.4 ps on 835aeef). A copy for the offers moved the failure into the slot tables on every placement that had it, so it was not committed.
- The command checks of ``csr`` wait for an AND of busy and count flags across ``miss_ctl`` and ``req_queue`` (-201.0 ps on 835aeef, -52 ps on the first placement). Registering those terms would make ``STATUS.IDLE`` and the command refusals a cycle later than "Interface of the slice" states, so it was not tried.
- The fabric request data leaves ``request_data_q`` of ``fab_port`` on the flop's output, which also drives the scan chain, and a long wire to the pin (-71 to -162 ps over the placements). The RTL drives the port straight from the flop, so this is left to placement.
- ``make place`` stops at its IR step on 9cc45fa (VSS 23.50 mV or 3.36% against 2.5%, VDD 2.01%), so the layout image and the floorplan checks did not run there. On 835aeef it ran to its end, with 1.73% on VDD and 2.41% on VSS, and the floorplan checks found no failure. The VSS drop moves with the placement and has little margin.
- The flops grew by 14 and the longest ``core_clk`` chain holds 799 of 800, so the chains have room for 26 more flops. The claim copy would need 22.
- ``signoff run --only rtl,mutants,coverage`` on 835aeef: coverage passes (lines 99.5%, branches 98.95%), and mutants pass with 28 of 30 caught over all modules and 18 of 20 in control logic. The survivors are those of 8f6d705 (6, 25 at ``rbuf.sv:713``, 92 at ``hbm_channel.sv:358`` and 98 at ``rbuf.sv:625``), and 92 still has no test. The ``rtl`` check fails, because it reads ``build/flow/6_final.odb``, which a placement does not make. ``signoff run --only lock,design,bench`` passed on the first step's logic and on 835aeef, and ``--only design,bench`` on clean exports of 5009d7d and 17121ce.
- The clock tree, routing, sign-off timing, the gate-level simulations and formal equivalence were not run, so hold and the figures after the tree are unknown for this pass. The SRAM timing is typical only.
