Interface of the slice
======================

This note gives what is seen at the ports and registers of ``msc_slice``, fully enough to verify the block from. Field layouts also stand in ``rtl/msc_pkg.sv``. All ports except the AXI4-Lite group and the read lanes are sampled and driven on the rising edge of ``core_clk``. Bit 0 of every field is its least significant bit, and the lower half of a line (bytes 0 to 31) is beat 0.

Normal operation
----------------

After ``core_rst_n`` is released, software programs the slice number and the metadata range, starts metadata initialization, waits for ``STATUS.INIT_DONE`` and sets ``CTRL.ENABLE``. The slice then grants mesh request credits. Each request is looked up in the tag cache and served from HBM or main memory, and its response returns on the mesh response port with the request ID. A stream of read hits to lines that alternate pseudo-channels runs at one lookup and one 64-byte line per cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - 1.0 GHz core clock
   * - ``ctl_clk``
     - in
     - 1
     - 
     - 500 MHz register clock, rising edges aligned with every other ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite slave reset, active low, synchronized inside
   * - ``mesh_req_valid``, ``mesh_req_hdr``
     - in
     - 1, 64
     - ``core_clk``
     - request header
   * - ``mesh_req_data_valid``, ``mesh_req_data``
     - in
     - 1, 256
     - ``core_clk``
     - write data beat
   * - ``mesh_req_credit``
     - out
     - 1
     - ``core_clk``
     - one request credit per cycle asserted
   * - ``mesh_rsp_valid``, ``mesh_rsp_hdr``, ``mesh_rsp_data``
     - out
     - 1, 16, 512
     - ``core_clk``
     - response with a whole line
   * - ``mesh_rsp_credit``
     - in
     - 1
     - ``core_clk``
     - one response credit per cycle asserted
   * - ``pcN_rd_valid``, ``pcN_rd_data``
     - in
     - 1, 256
     - ``rd_fclkN``
     - read data beat of pseudo-channel N
   * - ``rd_fclkN``
     - in
     - 1
     - 
     - read clock forwarded by the HBM macro, 1.0 GHz, any phase
   * - ``pcN_wr_valid``, ``pcN_wr_cmd``, ``pcN_wr_data``
     - out
     - 1, 48, 256
     - ``wr_fclkN``
     - command and write data beat of pseudo-channel N
   * - ``wr_fclkN``
     - out
     - 1
     - 
     - ``core_clk`` inverted, forwarded with the write lane
   * - ``fab_req_valid``, ``fab_req_hdr``
     - out
     - 1, 64
     - ``core_clk``
     - fabric request header
   * - ``fab_req_data_valid``, ``fab_req_data``
     - out
     - 1, 256
     - ``core_clk``
     - fabric write data beat
   * - ``fab_req_credit``
     - in
     - 1
     - ``core_clk``
     - one fabric request credit per cycle asserted
   * - ``fab_rsp_valid``, ``fab_rsp_hdr``, ``fab_rsp_data``
     - in
     - 1, 16, 256
     - ``core_clk``
     - fabric response beat
   * - ``fab_rsp_credit``
     - out
     - 1
     - ``core_clk``
     - one fabric response credit per cycle asserted
   * - ``axi_*``
     - both
     - 112 pins
     - ``ctl_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and test mode, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - chain clock
     - scan chains

Mesh request
------------

A request is a cycle with ``mesh_req_valid`` set. The mesh stop may send a request only while it holds a credit, and each request uses one.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - opcode: 0 read line, 1 write line, 2 and 3 reserved
   * - [13:2]
     - request ID
   * - [53:14]
     - line address PA[45:6]
   * - [63:54]
     - zero, ignored

A write sends beat 0 with ``mesh_req_data_valid`` in the cycle of its header and beat 1 with ``mesh_req_data_valid`` alone in the next cycle. A new header may come in the cycle after beat 1. A read has no beats. Opcodes 2 and 3 have no beats, and get status 3 whatever their slice bits. IDs need not be unique among outstanding requests. Each request gets its own response.

The address fields follow the plan: PA[6] selects the pseudo-channel, PA[9:6] the line in its 1 KB sector, PA[14:10] the slice, PA[34:15] the frame (PA[22:15] the tag-cache set) and PA[45:35] the sector tag.

Mesh response
-------------

A response is a cycle with ``mesh_rsp_valid`` set. The slice sends one only while it holds a response credit, and each response uses one. Every request gets exactly one response.

.. list-table:: Response header
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - request ID
   * - [12]
     - kind: 0 read data, 1 write done
   * - [14:13]
     - status: 0 good, 1 slice mismatch, 2 metadata error, 3 unsupported opcode
   * - [15]
     - zero

``mesh_rsp_data`` holds the line for a good read and for a read with status 2, and is zero otherwise. A request with status 1 or 3 makes no HBM or fabric access, and its kind follows its opcode bit 0.

Responses may leave in any order, but a read is not passed over for long while response credits flow. A read's line reaches the slice with its second beat on a read lane or on the fabric response port. After that, at most 1,024 other responses are sent before the read's own. The count starts again in every cycle in which the mesh stop withholds a response credit while the slice holds fewer than 63, so the limit covers only traffic that the mesh stop does not hold back.

Credits
-------

Every link counts credits in the sender, and every sender's count is zero after reset. A credit is a one-cycle pulse from the receiver.

.. list-table::
   :header-rows: 1

   * - link
     - granted by
     - credits
     - first grant
   * - mesh request
     - slice
     - one per request with its beats, at most ``REQ_DEPTH`` outstanding and held
     - only while ``CTRL.ENABLE`` is set
   * - mesh response
     - mesh stop
     - one per response, the slice accepts up to 63
     - no earlier than 16 cycles after ``core_rst_n`` rises at the pins
   * - fabric request
     - fabric
     - one per request with its beats, the slice accepts up to 63
     - no earlier than 16 cycles after ``core_rst_n`` rises at the pins
   * - fabric response
     - slice
     - 8 after reset, then one back for each response taken, the two beats of a read being one response
     - 16 to 24 cycles after ``core_rst_n`` rises at the pins

The slice grants a mesh request credit only while one queue entry and one write-buffer line are free for it beyond those already promised. Clearing ``CTRL.ENABLE`` stops new grants, and requests on credits already granted are still accepted and served.

Read lanes
----------

Each pseudo-channel returns two beats for each read command, in command order, lower half first, in consecutive ``rd_fclkN`` cycles with ``pcN_rd_valid`` set. At the pins each bit is stable from 300 ps before to 300 ps after the rising edge of ``rd_fclkN``. The slice has no back-pressure on this lane and accepts one beat every cycle.

Write lanes
-----------

A command is a cycle with ``pcN_wr_valid`` set. Each bit is stable from 250 ps before to 250 ps after the rising edge of ``wr_fclkN`` at the pins. A write command carries beat 0 of its data in the same cycle, and beat 1 follows on ``pcN_wr_data`` in the next cycle. A read command may be issued in that next cycle; a write may not. The HBM macro accepts a command every cycle.

.. list-table:: HBM command word
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - op: 0 read line, 1 write line, 2 masked write, 3 never sent
   * - [25:2]
     - line address within the pseudo-channel
   * - [33:26]
     - word mask of a masked write (bit w enables 64-bit word w of the line), zero otherwise
   * - [47:34]
     - zero

A data line of line address PA[45:6] goes to pseudo-channel PA[6] at address {0, PA[34:15], PA[9:7]}. The metadata word of frame f is word f[2:0] of metadata line m = f[19:3], which goes to pseudo-channel m[0] at address {1, 0000000, m[16:1]}. The slice never reads or writes any other address.

Fabric request
--------------

A request is a cycle with ``fab_req_valid`` set, sent only while the slice holds a fabric request credit. A write sends beat 0 with ``fab_req_data_valid`` in its header cycle and beat 1 with ``fab_req_data_valid`` alone in the next cycle.

.. list-table:: Fabric request header
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - op: 0 read line, 1 write line
   * - [8:2]
     - tag
   * - [9]
     - epoch bit 0
   * - [49:10]
     - line address PA[45:6]
   * - [52:50]
     - epoch bits 3:1
   * - [63:53]
     - zero

No two outstanding requests of one op share a tag. The epoch is a four-bit count held in flops that no reset clears. It advances by one at each release of the core reset and wraps from 15 to 0. The flops are kept off the scan chains, so a scan shift leaves the epoch unchanged.

Fabric response
---------------

A read returns two beats in consecutive cycles, beat 0 (the lower half) first, each with ``fab_rsp_valid`` and the same header apart from the beat bit. A write is acknowledged by one cycle. The fabric may return requests in any order. The fabric serves requests to one line in the order in which the slice sends them.

.. list-table:: Fabric response header
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - kind: 0 read data, 1 write acknowledge
   * - [7:1]
     - tag
   * - [8]
     - epoch bit 0
   * - [9]
     - beat
   * - [12:10]
     - epoch bits 3:1
   * - [15:13]
     - zero

Every response carries the tag and epoch of its request. A response whose epoch differs from the current one, or whose tag has no outstanding request of its kind, is dropped and counted in ``STRAY_COUNT``. Its credit is still returned.

The fabric must return each response before ``core_rst_n`` has been released 16 times after its request was sent, that is within 15 releases. At the 16th release the epoch is back at the request's value, and a late response would be taken for a new request with the same tag.

Registers
---------

The registers sit behind the AXI4-Lite slave on ``ctl_clk``. They live on ``core_clk`` and are reset by ``core_rst_n`` alone. Byte strobes are honoured per byte. An access to an unmapped address completes with SLVERR, and a read of one returns zero.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D534301
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, [1] ``STEER_ENABLE``
   * - 0x008
     - ``STATUS``
     - RO, W1C on [3]
     - [0] ``INIT_BUSY``, [1] ``INIT_DONE``, [2] ``ENABLED``, [3] ``META_ERROR``, [4] ``FLUSH_BUSY``, [5] ``FLUSH_DONE``, [6] ``IDLE``
   * - 0x00C
     - ``SLICE``
     - RW
     - [4:0] slice number. A write is accepted only while ``INIT_DONE`` and ``INIT_BUSY`` are clear, which is after a core reset and before ``INIT_START``. Any other write completes with SLVERR and has no effect, because cached frames and queued requests hold no slice bits. Software changes the number by flushing, resetting the core and initializing again.
   * - 0x010
     - ``INIT_BASE``
     - RW
     - [16:0] first metadata line
   * - 0x014
     - ``INIT_COUNT``
     - RW
     - [17:0] number of metadata lines
   * - 0x018
     - ``COMMAND``
     - WO
     - [0] ``INIT_START``, [1] ``FLUSH_START``
   * - 0x01C
     - ``STEER_CFG``
     - RW
     - [7:0] ``RATIO`` (default 16), [11:8] ``INTERVAL_LOG2`` (default 2)
   * - 0x020
     - ``ECC_INJECT``
     - RW
     - [1:0] ``MODE``: 1 flips bit 0, 2 flips bits 0 and 1 of the next tag-SRAM write, then clears
   * - 0x024
     - ``CORRECTED_COUNT``
     - RO, write clears
     - [15:0] corrected tag and metadata words, saturating
   * - 0x028
     - ``UNCORRECTED_COUNT``
     - RO, write clears
     - [15:0] uncorrectable tag and metadata words, saturating
   * - 0x02C
     - ``ERROR_FRAME``
     - RO
     - [19:0] frame of the last uncorrectable word, [31] valid. For a tag entry, [7:0] is its set and [19:8] the frame tag as read, which may itself be in error.
   * - 0x030
     - ``STRAY_COUNT``
     - RO, write clears
     - [15:0] dropped fabric responses, saturating
   * - 0x034
     - ``HBM_LINES``
     - RO
     - lines moved by HBM in the last steering interval
   * - 0x038
     - ``FABRIC_LINES``
     - RO
     - lines moved by the fabric in the last steering interval
   * - 0x03C
     - ``STEER_CREDIT``
     - RO
     - [15:0] steering credits left
   * - 0x040
     - ``LOOKUPS``
     - RO
     - lookup passes of requests that reach a hit or a miss, wrapping. A request that waits for a metadata fetch and replays is counted again.
   * - 0x044
     - ``HITS``
     - RO
     - lookups that found their line valid, wrapping

Reset values are zero except ``ID``, ``STEER_CFG`` (0x210) and ``STATUS.IDLE``. ``STATUS.IDLE`` is set while no request holds a queue entry and no metadata fetch, write-back, initialization or flush is under way. Responses and reads already sent to HBM or the fabric may still be outstanding. ``STATUS.ENABLED`` follows ``CTRL.ENABLE``.

A write to a write-clear counter with any byte strobe set clears the whole count. Writes to RO registers other than the write-clear counters have no effect and complete with OKAY, and ``COMMAND`` reads as zero. A ``COMMAND`` write with both bits set has no effect and completes with SLVERR.

A write of 1 to ``CTRL.ENABLE`` while ``INIT_DONE`` is 0 leaves ``ENABLE`` at 0 and completes with SLVERR. A refused write changes neither field. ``INIT_START`` while ``ENABLE`` is set or ``INIT_BUSY`` or ``FLUSH_BUSY`` is set has no effect and completes with SLVERR, and so has ``FLUSH_START`` while ``ENABLE`` is set or the slice is not idle.

Metadata word
-------------

A frame's metadata word in HBM and its tag-cache entry share one layout. The word is seen on the write lanes when it is written back and on the read lanes when it is fetched.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - frame tag
   * - [22:12]
     - sector tag
   * - [23]
     - sector valid
   * - [39:24]
     - line valid, bit 24 + i for line i
   * - [55:40]
     - line dirty, bit 40 + i for line i
   * - [62:56]
     - check bits
   * - [63]
     - zero, not checked

The check bits form a SECDED code over bits 62:0. Data bit k (bits 55:0) sits at the k-th position of 1 to 63 that is not a power of two. Check bit b (0 to 5) is the parity of the data bits whose position has bit b set, and check bit 6 is the parity of the data bits and check bits 5:0.

Metadata initialization
-----------------------

``INIT_START`` writes every word of metadata lines ``INIT_BASE`` to ``INIT_BASE + INIT_COUNT - 1`` with the invalid word of its frame: frame tag f[19:8], everything else zero, and its check bits. Lines alternate pseudo-channels as their address gives, and the engine issues one line per cycle over both channels. ``INIT_BUSY`` is set from the start until the last write command has been issued, and ``INIT_DONE`` is then set. ``INIT_START`` clears ``INIT_DONE`` until its last write command has been issued. The range is read at ``INIT_START``. An initialization also empties the tag cache. Requests outstanding at ``INIT_START`` or accepted during the initialization are each answered, and a read among them may return any value that its line has held.

Flush
-----

Software writes ``FLUSH_START`` only while ``INIT_DONE`` is set. ``FLUSH_START`` on a disabled, idle slice writes every dirty line of the frames covered by ``INIT_BASE`` and ``INIT_COUNT`` back to main memory and marks it clean in the metadata. The tag cache is written back first and is empty when the flush ends. ``FLUSH_DONE`` is set after the last fabric write has been acknowledged, so software may then reset the core without losing data.

Requests on credits granted before ``CTRL.ENABLE`` was cleared may still arrive while the flush runs (``FLUSH_BUSY`` set). They are accepted and held in the request queue, and they are looked up only after the flush has ended, so their responses wait for the whole flush. A request accepted before ``FLUSH_BUSY`` is set is served first, and the flush waits for it. The flush therefore writes back the lines that were dirty when it began. A line that a held request writes is dirty afterwards and reaches main memory with the next flush, and a read returns the data of the last write to its line as usual. ``STATUS.IDLE`` is set again once these requests have completed.

The flush decodes every metadata word of its range, whatever its valid and dirty bits say. The outcome of each word is as follows:

- A word with a single-bit error is corrected and counted in ``CORRECTED_COUNT``. Its dirty lines reach main memory as those of a good word do, and it is written back corrected and clean.
- An uncorrectable word is counted in ``UNCORRECTED_COUNT``, its frame is logged in ``ERROR_FRAME`` and ``STATUS.META_ERROR`` is set. Its lines cannot be known, so none is written to main memory. The word is replaced in HBM by the invalid word of its frame, and a later flush or fetch does not meet the error again.

A flush runs as one walk, first over the 1,024 tag-cache entries and then over the metadata lines of the range. Its duration in ``core_clk`` cycles, from the ``FLUSH_START`` write to ``FLUSH_DONE``, is::

   T = 5,130 + N (L_HBM + 12) + F (L_HBM + 15) + sum of (d + 1) + S

Here N is ``INIT_COUNT``, F is the number of words in the range that differ from their frame's invalid word, and d is the number of dirty lines of a word that is written back. L_HBM is the HBM read latency, counted from a read command on the write lane pins to its first beat on the read lane pins. The tag walk takes five cycles per entry, and the register write and the changes of state add ten. Each metadata line is one read round trip. Each word that differs is read again and checked, even when it is clean. The read beats cross into ``core_clk`` one cycle earlier at some phases of ``rd_fclkN``, and a line or word on such a channel then takes one cycle less. A tag entry with a SECDED error adds 36 cycles.

A word that is written back (dirty lines or an error) issues one writeback read per cycle and then queues its clean word, which gives the d + 1. Its lines leave on the fabric every 3 cycles, or every 4 while read beats still arrive, so the last acknowledge is seen W = L_HBM + L_FAB + 3d + 16 to L_HBM + L_FAB + 4d + 15 cycles after the word was checked. L_FAB is the fabric's write-acknowledge latency, from a write header to its acknowledge at the fabric pins. The walk goes on during the writeback, but the next word that is checked, and the end of the flush, wait until the writeback table is empty. S is the sum of these waits. When dirty words follow one another, each therefore takes W, and the fabric latency is paid once for every dirty word. A metadata read that follows on the same pseudo-channel also queues behind the writeback's data beats, by up to 8 cycles. Charging every writeback in full gives an upper bound, with S replaced by the sum of W.

The table gives a full range (``INIT_COUNT`` of 131,072 lines, every frame of the slice) with the latencies of the testbench's models (L_HBM = 16, L_FAB at most 41). These figures are estimates from the expression and were not simulated.

.. list-table::
   :header-rows: 1

   * - range
     - cycles
     - at 1.0 GHz
   * - no word in use (F = 0)
     - 3,675,146
     - 3.7 ms
   * - every word in use, no dirty line
     - 36,181,002
     - 36 ms
   * - every word with 16 dirty lines, upper bound
     - 196,613,130
     - 0.20 s

The testbench times every flush from its ``FLUSH_START`` write to the ``STATUS`` read that shows ``FLUSH_DONE``, so the measured figures include up to 17 cycles of polling. These are the closing flushes of some runs, and the first flush of ``flush_traffic``, which runs with requests held.

.. list-table::
   :header-rows: 1

   * - run
     - lines
     - words with dirty lines
     - dirty lines
     - cycles
   * - ``replace``
     - 32
     - 0
     - 0
     - 6,144
   * - ``credits``
     - 64
     - 0
     - 0
     - 7,116
   * - ``flush_traffic`` (first flush)
     - 64
     - 16
     - 16
     - 7,742
   * - ``errors``
     - 200
     - 7
     - 7
     - 11,712
   * - ``hazards``
     - 256
     - 13
     - 35
     - 13,332
   * - list from ``cex_victim_replaced``
     - 320
     - 28
     - 40
     - 18,120
   * - list from ``flush_errors``
     - 320
     - 53
     - 53
     - 17,820

Steering
--------

With ``STEER_ENABLE`` set, the slice counts the lines moved by HBM (reads, writes, fills, metadata) and by the fabric in each interval of 2^(8 + ``INTERVAL_LOG2``) cycles. At the end of an interval the credit for the next is set to RATIO x HBM_LINES / 64 - FABRIC_LINES, limited to 0 and 1023. ``RATIO`` is read at the end of each interval. A new ``INTERVAL_LOG2`` applies to the running interval, which ends at once if it has already run longer. Each clean read hit and each read line miss that finds a credit uses one. A clean read hit is then served by a fabric read, and a read line miss is served by the fabric without a fill. The method follows "Near-Optimal Access Partitioning for Memory Hierarchies with Multiple Heterogeneous Bandwidth Sources" (Gaur et al.), section IV. Steering never changes the data that a request sees.

Metadata errors
---------------

Tag-cache entries and HBM metadata words carry SECDED check bits. A single error is corrected and counted in ``CORRECTED_COUNT``, and the request goes on as usual. An uncorrectable word or entry is counted in ``UNCORRECTED_COUNT``, its frame is logged in ``ERROR_FRAME`` and ``STATUS.META_ERROR`` is set. The request that meets it completes as the table gives.

.. list-table::
   :header-rows: 1

   * - uncorrectable word or entry
     - request
     - metadata afterwards
   * - the HBM word fetched for the request's frame
     - status 2
     - the frame's invalid entry in the tag cache, written to HBM when evicted
   * - a tag entry whose frame tag as read is the request's frame, with no other way of the set holding that frame
     - status 2
     - the frame's invalid entry in the tag cache, written to HBM when evicted
   * - a tag entry whose frame tag as read is the request's frame, with another way holding that frame
     - status 0, served from that way
     - the damaged entry is dropped
   * - a tag entry of another frame
     - status 0, served from its frame's entry, which is fetched if it is not cached
     - the damaged entry is dropped

So no request gets status 2 because its lookup met another frame's uncorrectable entry. A request with status 2 is served by main memory: a read returns main memory's line and a write is written there. Later requests to the frame find its invalid entry and read main memory until the line is written again. A request whose sector replacement has already started when its frame's entry turns out uncorrectable completes with status 0, because the new sector starts with every line invalid.

A double error cannot be located, so the slice takes the frame tag as read, and this leaves a limit. A double error that changes the frame-tag bits of an entry makes it read as another frame's entry. The frame that owned the entry gets no invalid entry, so its changes held only in the tag cache are lost. Its set is logged, but its later requests get status 0 from its older HBM word. The same happens to an entry with intact frame-tag bits when the first lookup to meet it is of another frame. A sector replacement writes the frame's rewritten word, which names the new sector with every line invalid, to HBM ahead of any later fetch of the frame, so the older word always names the frame's present sector. The frame's changes held only in the tag cache are lost, and its lines read older values of their own: a line that the older word names valid holds in HBM a value of its own line, and any other line is read from main memory. If the changed frame tag names a frame that no way holds, a lookup of that frame takes the frame's metadata as lost, and the frame's HBM word is replaced by the invalid word when the entry is evicted.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Empties the queue, tag cache, buffers and tables and sets every register but the epoch to its reset value. Outstanding mesh requests get no response, and outstanding HBM reads and fabric requests are abandoned. Credit counts return to zero, and no port accepts a transfer while the logic behind it is in reset. The cache contents in HBM are discarded, so software must flush before a planned reset and initialize again after any core reset. An AXI4-Lite access that finds the core in reset waits up to four ``ctl_clk`` cycles. It is served normally if the core has left reset by then, and otherwise completes with SLVERR and has no effect.
   * - ``ctl_rst_n``
     - Resets the AXI4-Lite slave alone, which holds ``axi_awready``, ``axi_wready`` and ``axi_arready`` low and drops a transaction in progress. Configuration and traffic go on unchanged.

A scan shift overwrites every flop on the chains, the AXI4-Lite slave's among them, so both resets must be asserted after test mode and before function resumes. The first access after either reset is served normally. The HBM macro and the mesh and fabric link ends share ``core_rst_n``, so a response from before the reset can only arrive from the fabric, where the epoch drops it within the bound of "Fabric response".

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - outcome
   * - one line
     - Requests take effect in the order in which their headers were accepted. A read returns the data of the last write to its line accepted before it. The write-done responses of writes to one line leave in header order.
   * - one set, other lines
     - No visible effect but latency. A lookup sees every update of an earlier lookup of the set.
   * - one frame, other sector
     - The frame changes sector, the old sector's dirty lines are written to main memory, and per-line order holds throughout. A request to a line of the old sector that comes later reads the written data from main memory.
   * - one metadata line
     - Each frame's word is written by its own masked write, so the last state of each word stands. The order between frames is free.
   * - read-buffer slot, write-buffer line
     - Not visible. Each request has its own.
   * - responses
     - Order is free within the wait limit of "Mesh response". Every response carries its request ID.
   * - credits
     - As in the table above. A request on a credit already granted is always accepted.
   * - each reset
     - As in the table above.
