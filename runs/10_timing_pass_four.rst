Fourth RTL timing pass
======================

Runs: ``make -f flow/flow.mk place NUM_THREADS=4`` on 938731f (before the pass) and on the RTL of each of five steps, named below as the first to fifth placement: 1f6e624, 0f046f3, 9b702dd, e292e29 and 0a5d9f1. The flow's settings are its defaults (``GPL_TIMING_DRIVEN=0``). Paths were grouped by the units of their start and end with an OpenSTA script of our own on each placed database (SS, ideal clocks, estimated parasitics). The figures after the tree come from the stages of ``make cts`` run by hand on the fourth and fifth placements without ``scan.py restitch``, which stops on every placed database of this floorplan (see "What failed").

Causes
------

Before the pass the placed design had 4,635 failing ``core_clk`` endpoints. After the tree and its repair the third pass had left about 6,700, with the worst at -398 ps. The groups at placement were these.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
     - cause
   * - ``u_rbuf``
     - ``u_rbuf``
     - 1,915
     - -517
     - a slot reservation wrote 128 slot flags, their clock gates and the fill and writeback tables in its own cycle
   * - ``u_tag_pipe``
     - ``u_rbuf``
     - 865
     - -409
     - the dispatch from the lookup result ran through ``hbm_cmd`` into the same reservation
   * - ``u_fab_port``
     - ``u_rbuf``
     - 348
     - -612
     - the fabric's half-line request left ``fab_port`` through a 54-load ``write_try`` and went on into the bank arbitration and the SRAM enables
   * - ``u_pc_rd0``
     - ``u_miss_ctl``
     - 325
     - -642
     - the lane beat's valid enabled the frame words and the flush word through a chain of 16 buffers
   * - ``u_tag_pipe``
     - ``u_tag_pipe``
     - 254
     - -739
     - the loop's bypass priority chain, then the frame-tag compare and the SECDED syndromes
   * - ``u_hbm_cmd``
     - ``u_hbm_cmd``
     - 208
     - -495
     - one channel's beat 0 request made a round trip through the write buffer into the other channel's issue
   * - ``u_reset``
     - every unit
     - 71
     - -328
     - the synchronizer's output reached every reset flop through a chain of nine BUFx16

Smaller groups came from the FIFO read pointer of each lane (2,048 mux inputs on three bits), the slice check in ``mesh_ingress``, the room test of the lookup issue, the fabric read mask and the credit count of ``fab_port``. The worst path before the pass::

    -738.8 u_tag_pipe/e2_same_set_1_q$_DFF_P_ -> u_tag_pipe/e3_update_data_q[43]$_DFF_P_/D

Fixes
-----

- Each ``core_clk`` unit registers the synchronized reset and resets from its own copy.
- The read buffer registers a reservation before it writes the slot, fill and writeback tables, and leaves a claimed slot out of the offers until its flags are set.
- ``fab_port`` drives its buffer read requests and ``write_try`` from flops loaded with the next state's values, forms both values of ``credit_ok`` ahead of the commit, opens a read tag one cycle after the commit, and forms its write-buffer grant itself.
- The lookup loop chooses every source but the pass one ahead at E1 and registers its frame-tag match, sector match and line bits there, with the SRAM words' syndromes. The issue's room test is a flop, and the flag array's set is decoded ahead of its register.
- ``miss_ctl`` registers its metadata word, with a word select registered at the lower beat from a tag that now holds from the lower beat on.
- Each lane's FIFO word is selected by a one-hot copy of the read pointer, and ``hbm_cmd`` forms its write-buffer grant from the write flags of ``mesh_ingress``.
- The wide data selects of the read buffer and ``mesh_egress`` have one copy of their select flops for each 64-bit group, kept apart in synthesis by the ``keep`` attribute.
- A returned line's slot is decoded before the register that reads the slot table, the SRAMs of a bank are enabled whenever one of them may be read, a response read gives way to any half-line request of its bank, and a port without a grant reads zero half-line data, which the lane data takes without a select.
- ``steer`` registers its decoded interval length and ``mesh_ingress`` copies the slice number.
- The read buffer no longer stores a writeback's line address. ``fab_port`` forms it from the base of ``miss_ctl``'s writeback table and the entry index, which removes 720 flops.

No cycle was added to the hit path, and the bench's hit latency stays at 5 cycles. These latencies changed:

- every ``core_clk`` unit leaves reset one cycle later, so the first fabric response credit comes in cycle 19 of the bench's count instead of 18 (limit 16 to 24);
- a metadata return reaches the frame table and the flush engine one cycle after its upper beat, so a tag-cache miss is served one cycle later;
- writes of ``SLICE`` and ``STEER_CFG`` take effect one cycle later;
- the slot tables are written, and a fabric read tag is opened, one cycle after the reservation and the commit, before any data can come back.

Results
-------

.. list-table:: Placed at SS, ideal clocks, estimated parasitics
   :header-rows: 1

   * - figure
     - 938731f
     - first
     - second
     - third
     - fourth
     - fifth
   * - ``core_clk`` WNS (ps)
     - -739
     - -504
     - -571
     - -571
     - -511
     - -455
   * - ``core_clk`` TNS (ns)
     - -1,044
     - -122
     - -190
     - -179
     - -172
     - -174
   * - failing ``core_clk`` endpoints
     - 4,635
     - 1,080
     - 1,387
     - 1,412
     - 1,371
     - 1,471
   * - ``wr_fclk0`` WNS (ps)
     - -15
     - -32
     - -48
     - -47
     - -25
     - -45
   * - synthesized flops
     - 24,476
     - 24,879
     - 24,994
     - 25,040
     - 25,070
     - 24,350
   * - longest scan chain (limit 800)
     - 790
     - 806
     - 810
     - 812
     - 813
     - 785
   * - placed cells
     - 118,120
     - 119,087
     - 120,276
     - 118,385
     - 114,437
     - 110,289
   * - SLVT share
     - 17.0%
     - 11.7%
     - 12.6%
     - 11.9%
     - 12.4%
     - 13.1%

The bench gives the same figures on every step (line and lookup rate 100, hit latency 5), except the mixed run's lookup rate, 73.3 before the pass and 73.2 after it, since a tag-cache miss takes a cycle longer. The placements of one netlist differ by up to 100 ps of WNS (run "Third RTL timing pass, read-buffer side"), so the groups are the better guide. The worst group of each placement:

.. list-table::
   :header-rows: 1

   * - placement
     - worst path
     - slack (ps)
   * - first
     - ``u_hbm_cmd`` fill head to the lower SRAM enable of bank 1
     - -504
   * - second
     - ``u_hbm_cmd`` write-buffer request to ``fab_port``'s read request flops
     - -571
   * - third
     - the flag array read, ``e1_set_q`` to ``e2_valid_bits_q``
     - -571
   * - fourth
     - a channel's half-line request through the response read issue to ``response_start_q``
     - -511
   * - fifth
     - ``u_rbuf`` head pointer through the response bypass and read issue to ``data_from_bank_q``
     - -455

After the tree of the fourth placement, with both corners loaded and placement parasitics, setup repair took the design from -558 ps (2,620 failing endpoints) to -135 ps (1,321), against -398 ps and about 6,700 after the third pass's tree::

    final |       3 |     795 |       26 |      5 |    14 |    +0.0% | -134.816 |  -121620.7 |   -91470.1 |   1321 | u_tag_pipe/credit_use$_SDFF_PP0_/D
    final |      79 |   10161 |            0 |    +3.1% | -47.526 | -2997.226 | u_tag_pipe/flags_q[1377]$_DFF_P_/SI
    worst slack max -208.09
    tns max -99850.09

Hold repair then added 10,161 buffers and left -48 ps on shift paths, since the chains were not reordered by clock net, and gave back setup to -208 ps and -99.9 ns. After the final legalization our grouping, with SS alone loaded, counts 761 failing endpoints. The largest groups:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_hbm_cmd``
     - ``u_rbuf`` (SRAM address of a half-line read)
     - 134
     - -206
   * - ``u_tag_pipe``
     - ``u_tag_pipe`` (flag read into E2)
     - 106
     - -151
   * - ``u_hbm_cmd``
     - ``u_pc_wr0`` (metadata pattern to the lane)
     - 65
     - -71
   * - ``u_tag_pipe``
     - ``u_hbm_cmd`` (dispatch into the queue clock gates)
     - 64
     - -54
   * - ``u_rbuf``
     - ``u_rbuf`` (response offer)
     - 62
     - -77
   * - ``u_miss_ctl``
     - ``u_miss_ctl`` (victim word to the miss port)
     - 53
     - -112

No group from ``u_reset``, none from ``u_rbuf`` into ``u_mesh_egress`` and none from a read lane into ``u_miss_ctl`` fails after the tree.

The same stages on the fifth placement, which carries the last two steps, end closer::

    final |       0 |     893 |        8 |      3 |     4 |    +0.0% | -124.908 |  -123381.3 |   -97094.5 |   1394 | pc0_wr_valid
    final |     248 |   10008 |            0 |    +3.1% | -41.526 | -2941.372 | u_tag_pipe/flags_q[2116]$_DFF_P_/SI
    worst slack max -124.89
    tns max -97041.76

After the final legalization 772 endpoints fail at SS. No group holds more than 149 of them, and the worst ends between -129 ps (``op_valid`` of ``miss_ctl`` into the lookup line register of ``req_queue``) and -94 ps: a write lane's data select in ``hbm_cmd``, the flag read into E2, the commit of ``fab_port``, the queue clock gates of ``hbm_cmd``, the response select of ``rbuf`` and the fabric slot grant. The requirement of -50 ps is still missed by about 75 ps.

.. list-table:: After the tree and its repair, SS, propagated clocks, placement parasitics
   :header-rows: 1

   * - figure
     - third pass
     - fourth placement
     - fifth placement
   * - ``core_clk`` WNS (ps)
     - -398
     - -208
     - -125
   * - ``core_clk`` TNS (ns)
     - -843
     - -99.9
     - -97.0
   * - failing ``core_clk`` endpoints
     - about 6,700
     - 761
     - 772
   * - worst hold (ps)
     - +10 (chains reordered)
     - -48
     - -42
   * - hold buffers
     - 1,308
     - 10,161
     - 10,008

Flow run with the merged fixes
------------------------------

``make -f flow/flow.mk cts`` on 8 threads on 5afbb24, which carries this pass, the restitch fix of 2a24208 and the lost-line fix in ``miss_ctl`` (one flop), so the figures below are the flow's own, with the chains ordered by clock net. The RTL is the same at 2286c00.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - before the pass (2a24208)
     - 5afbb24
   * - placed ``core_clk`` WNS, ideal clocks (ps)
     - -739
     - -414
   * - placed ``core_clk`` TNS (ns)
     - -1,044
     - -227
   * - failing endpoints at placement
     - 4,635
     - 1,628
   * - placed cells
     - 118,120
     - 111,313
   * - SLVT share
     - 17.0%
     - 12.9%
   * - longest scan chain
     - 790
     - 785
   * - WNS after the tree's repair, SS and FF loaded (ps)
     - -327
     - -134
   * - hold after the tree's repair (ps)
     - +10
     - +10
   * - hold cells
     - 4,323 ``HB4xp67`` and 180 buffers
     - 5,400 ``HB4xp67`` and 98 buffers
   * - first pass of global routing after the tree
     - 25,448 at 0.25
     - 32,356 at 0.15

The worst endpoint after the tree's setup repair is ``pc0_wr_valid``, a write-lane output whose clock is forwarded, so its figure mixes the two loaded corners' latencies (doc/flow.rst, "Clock trees"). The placed write-lane 0 outputs read -65 ps with ideal clocks. The flow's global route of this database (layer adjustment 0.15, 8 threads) had not converged after 39 extra iterations and was stopped there, so detailed routing and sign-off were not run on this RTL.

What failed or was not checked
------------------------------

- The scan chains of the first to fourth placements exceed 800 flops (806 to 813), because the pass added about 600 ``core_clk`` flops to a domain that had 273 to spare in its 25 chains. ``check_floorplan`` fails on it, and so does ``make place``. The fifth step removes the read buffer's copy of the writeback lines, which brings the longest chain to 785.
- ``scan.py restitch`` stops on every placed database of this floorplan, this pass's and 938731f's alike, with ``scan: scan_out[22] was driven by u_tag_pipe/flags_q[1733]$_DFF_P_, not by a tie``. On every placed database each ``scan_out`` port buffer also drives a functional load, so the restitch would move a functional net to the new chain end if it went on. ``make cts`` therefore does not run, and the figures after the tree come from the same stages without the reordering, which leaves the chains as stitched and the shift paths across clock nets unrepaired.
- The random mix of the lookup unit test fails: a fabric read finds main memory older than the last write to its line. With metadata latencies of 12 to 16 cycles the RTL before the pass fails it at 14 and 16, and the RTL of the pass passes at 14 only of 13 to 16, so the failure depends on timing and is older than the pass. Its cause was not found (see "Verification").
- The mutant draw passes (27 of 30, 19 of 20 in control logic). Four mutants survive: the read buffer's lower-half flag at a first beat (the known survivor), a SECDED correction condition in ``tag_pipe`` and a node of the channel slot pick, which the draw reaches now that expressions moved, and the slot store flag of slot 1 read as set by channel 0, which only costs a bank write. None has a better test yet.
- Hold after the tree was repaired only to -48 ps, since the chains were not reordered. Routing and the sign-off timing were not run, and the figures after the tree rest on the SRAMs' typical-only timing (estimate).
- The write lanes' output timing at placement moved with the placements (``wr_fclk0`` from -15 ps to -45 ps, ``wr_fclk1`` to -50 ps in the fifth). The launch registers did not change, and the lanes' window is judged by the target scripts on a routed database.
