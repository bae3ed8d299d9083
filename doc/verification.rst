Verification
============

The slice is verified at its ports by a self-checking testbench that was written from "Interface of the slice" and the plan, without the RTL. A Python reference model states the same behaviour at transaction level, unit tests exercise the harder units, and the two Murphi models of "Protocol and pipeline models" check the ordering rules. The sign-off command runs the testbench, its coverage and its mutants.

Testbench
---------

``tb/msc_slice_tb.sv`` holds one ``msc_slice`` as ``dut`` with its default parameters, and these bench models, one module per file:

- ``msc_mesh_stop`` sends requests only on credits it holds, grants response credits, and matches every response to its request by ID.
- ``msc_hbm_channel`` (two instances) is one pseudo-channel of the HBM macro. It samples the write lane at the rising edge of ``wr_fclkN``, decodes the command word, keeps lines by address with word-masked writes, and returns two beats per read in command order on ``rd_fclkN`` after a settable latency (16 cycles by default). Beats change at the falling edge of ``rd_fclkN``, so they are centred on its rising edge. The metadata region holds garbage until something is written to it.
- ``msc_fabric`` is main memory and the fabric link end. Every line starts from a value computed from its address, requests are served in any order after a random latency, and stray or old-epoch responses can be injected. Requests open at a core reset stay in the fabric and can be returned late, after later resets, on the test's signal.
- ``msc_axi_master`` runs one AXI4-Lite transaction at a time on ``ctl_clk``.

``tb/msc_tb_pkg.sv`` holds the scoreboard, the error count and the bench's own random generator, so a run repeats exactly from its ``+seed``.

``+period_ns`` gives the ``core_clk`` period. ``ctl_clk`` has twice that period and rises with every other ``core_clk`` rising edge. ``rd_fclk0`` and ``rd_fclk1`` have the ``core_clk`` period and start at a fraction of it given by ``+rd_phase0`` and ``+rd_phase1`` (0.3 and 0.7 by default). Both resets are asserted at time zero and released at a falling edge of ``core_clk``, and cycles after a reset are counted from the cycle in which ``core_rst_n`` rises. No output is judged until ``core_rst_n`` has been low for 12 cycles, so that gate-level runs from random or all-ones states pass. A watchdog ends a run at 60,000 cycles, and a request without a response for 4,000 cycles fails the run (20,000 cycles for the writes that ``flush_traffic`` sends during a flush, which may wait for the flush to end).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - interface
     - check
   * - mesh response
     - Every request gets exactly one response, never before its request and never for an ID with no request open. Kind and status are those the run expects. A read returns the data of the last write to its line accepted before it, or main memory's value if none. A read with status 2 returns main memory's value. Writes and statuses 1 and 3 return zero data. Header bit 15 is zero. No read is answered after more than 1,024 other responses sent since its line arrived (its second beat on a read lane or the fabric response port) or since the mesh stop last withheld a response credit, whichever is later. A lane line is paired with the oldest read of its channel and HBM address that has no line yet, and a fabric line with the oldest such read of its line.
   * - credits
     - The slice never sends a response or a fabric request without a credit. It never holds more than 8 fabric response credits, and its first one comes 16 to 24 cycles after ``core_rst_n`` rises. It holds exactly 8 when idle. It never grants more than 32 mesh request credits, and grants none while ``CTRL.ENABLE`` is clear. The bench grants mesh response and fabric request credits from cycle 16 or later, at most 63 outstanding.
   * - HBM lanes
     - No address lies outside the data and metadata regions. Op 3, a word mask on another op, and set bits 47:34 are errors, as is a write command in the cycle that carries the previous write's second beat. The lane may not change within 250 ps of a ``wr_fclkN`` rising edge. No command may appear while ``scan_mode`` is 1 or after the core reset has been low for 8 cycles. A metadata line may not be read before it has been written, and frames named only by refused requests are never touched.
   * - fabric
     - Bits 63:56 are zero, and every address carries the configured slice number. The epoch stays constant between resets, and after one to three reset releases it differs from the epoch of the requests before them. The bench takes the epoch from request bit 9 and bits 55:50 and returns it whole, in response bit 8 and bits 15:10, so a response carries exactly its request's epoch. No tag is reused while open. A line is never read while a write to it waits for its acknowledge, and never has two writes open. Every write carries a version of its line that was accepted on the mesh, no older than the last one written back. Every read has a mesh read of its line open.
   * - AXI4-Lite
     - Responses and read data as the run expects, no response without a transaction, and ready signals low while ``ctl_rst_n`` holds the slave in reset.
   * - flush
     - ``FLUSH_DONE`` comes after the last fabric write has been acknowledged. Main memory then holds the last write of every line, every metadata word in the initialized range has no dirty bits and a clean syndrome, and the words of frames no request touched are still invalid. The flush takes no longer than the upper bound of "Flush" in "Interface of the slice", taken with the models' latencies and the metadata reads, metadata writes and fabric writes that the models count. The bound gives each metadata read the slower read-clock phase, each metadata write a whole writeback, each error that the error counters gain during the flush 40 cycles, and the register accesses 60.
   * - reference
     - At time zero the bench compares its SECDED check bits and its main-memory line values with ``tests/cases/secded_vectors.hex`` and ``tests/cases/line_vectors.hex``, which the reference model writes.

Every run except ``workload`` ends with a disabled slice, a flush and the flush check above, which catches a dirty bit lost anywhere in the run and covers DR-29.

Runs
----

Each run is named by ``+test=NAME`` and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the first error. The sign-off command takes twelve runs at most, so a run may name a list of tests and cases, which run in turn in one simulation. Each test begins with the slice's bring-up, so a test after the first item of a list, and a case after a test, starts behind a core reset. The runs are ``workload``, ``hazards``, ``replace``, ``steering``, ``credits``, ``errors``, ``registers,slice_register``, ``reset_core,fabric_epoch`` and ``mixed``, and three lists of counterexample cases, of which the first starts with ``flush_traffic`` and the last with ``flush_errors``. A counterexample case is a directed sequence for a trace of the Murphi models. The last two lists each end with a case of their own that does not come from the models. The bench cannot steer the pipeline, so a case repeats its trace over several request spacings and fabric latencies. The last column gives the findings of "Design review" that the run covers.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - test
     - contents
     - findings
   * - ``workload``
     - Initialization, 64 lines warmed by misses, then 1,600 read hits that alternate pseudo-channels. Line and lookup rates are counted over a fixed window of 1,000 cycles, and no hit may reach the fabric. ``LOOKUPS`` and ``HITS`` must grow by the stream's length. Single requests on an idle slice give the hit latency, counted from the cycle in which the request is on the mesh pins to the cycle in which its command is on the lane pins. Four reads give ``read_hit_latency_cycles``, and four lines written twice each (clean, then dirty) give ``write_hit_latency_cycles``. The worse of the two is ``hit_latency_cycles``.
     - DR-16, DR-22
   * - ``hazards``
     - Same-line chains of reads and writes on a hit, a line miss and a tag-cache miss. Sixteen requests to one frame fetch its metadata once. Three frames of one set miss together. Fifteen write hits to one entry, interleaved with lookups to the set, leave every dirty bit in the written-back word. Two frames of one metadata line are evicted together and both words stand. Before the flush, dirty frames fill set 255, the last set of the flush's tag walk, and frame 2047 in the last metadata line of the range.
     - DR-01, DR-02, DR-03
   * - ``replace``
     - A dirty sector is replaced and its lines are read back from main memory. A write replaces a frame while an older read waits on a slow fabric. Thirty-two writes of a new sector flood a fully dirty frame. Sectors alternate in one frame.
     - DR-04, DR-05
   * - ``steering``
     - ``STEER_CFG`` with ratio 255 and 256-cycle intervals. Some clean hits must go to the fabric while dirty hits return their data. With steering off, no hit reaches the fabric. ``STEER_CREDIT`` is compared with the formula at ratios 64 and 195, and at ratio 255 under a stream of 600 hits, which must take the credit to its limit of 1023.
     - DR-14
   * - ``credits``
     - Mesh response credits withheld until the slice has used every one, then the waiting lines drained under 1,400 hits with at most 34 reads open on each channel, a single response credit, channel 0's lines filling every slot of their read-buffer bank behind withheld response credits, fabric request credits withheld until all are used, and 100-cycle HBM latency under a hit stream.
     - DR-28
   * - ``errors``
     - Dirty bit 15 in all four ways of a set, single and double errors in HBM metadata words (eight reads at once, then four writes), single and double errors injected into tag entries with ``ECC_INJECT``, a lookup of another frame of a set with a damaged way, a double error that makes an entry read as the frame of the next lookup, stray returns on idle tags, and old-epoch returns on open reads and writes. The final flush meets a tag entry with a single error and an HBM word with a double error, and must count and log both.
     - DR-07, DR-09, DR-17, DR-27, DR-34
   * - ``registers``
     - Reset values, unmapped addresses, fields and byte strobes, ``ENABLE`` before ``INIT_DONE``, refused ``INIT_START`` and ``FLUSH_START`` (alone and together), slice mismatch and reserved opcodes, ``ctl_rst_n`` alone in mid-traffic with an access in the first cycle after release, and a flush refused while a read is open.
     - DR-08, DR-18
   * - ``reset_core``
     - One frame in each set of a half, read again right behind slice-mismatch requests through an empty set of the other half, then two frames in every set, then ``core_rst_n`` alone in mid-traffic with ``rd_fclk0`` stopped during the reset and restarted at another phase. Accesses during the reset get SLVERR, and an access in the first cycle after release is served. Credits are granted at exactly cycle 16, the slice is initialized again, and the old fabric returns must be counted in ``STRAY_COUNT``. A second reset, of both domains, follows 30 cycles of scan shift in mid-traffic, since the shift also overwrites the AXI4-Lite slave's chain.
     - DR-06, DR-09, DR-19, DR-20, DR-22, DR-28
   * - ``mixed``
     - Initialization of 40 metadata lines from line 2, checked word by word, with its rate and the moment of ``INIT_DONE``. Then 900 hits with one write in three, measured over 600 cycles, and traffic with sector conflicts. A second initialization must make a filled line miss.
     - DR-07, DR-10, DR-15
   * - ``flush_traffic``
     - The mesh stop keeps all its request credits while ``CTRL.ENABLE`` is cleared. Each held credit then carries one write, sent every 250 cycles from two cycles after ``FLUSH_START``, to line 1 of a frame whose line 0 is dirty in the tag cache. After a second flush on the idle slice main memory must hold every one of these writes, and reads with steering at ratio 255 must return them.
     - DR-29, DR-33
   * - ``flush_errors``
     - Flushes over 32 metadata lines of a disabled, idle slice. A single error in a set bit among bits 12 to 55 of the stored words of eight evicted dirty frames must add 8 to ``CORRECTED_COUNT``. Double errors in the invalid words of four unused frames (bits 11 and 57, 22 and 58, 23 and 60, 1 and 59) must add 4 to ``UNCORRECTED_COUNT``, set ``ERROR_FRAME`` and ``META_ERROR`` and leave each word invalid in HBM. A double error in the valid and dirty bits of a frame's only dirty line (bits 27 and 43) is counted and logged the same way, and the line then reads main memory. A last flush counts nothing.
     - DR-07, DR-36
   * - ``slice_register``
     - ``SLICE`` written before initialization is taken. With a dirty line cached, during an initialization, and on a disabled, flushed slice, a write of another slice number completes with SLVERR and leaves ``SLICE`` as it was, so the line's address with the next slice bits still gets status 1. The number then changes through a core reset and a new initialization.
     - DR-37
   * - ``fabric_epoch``
     - Twelve fabric reads with 2,000 to 3,000 cycles of latency are open at a core reset, and a second reset of 16 cycles follows 5 cycles after the first release, or about 1,700 cycles later with a bring-up and traffic between. After the next bring-up 16 new reads are opened, and the old returns then arrive on their tags. They must be dropped and counted in ``STRAY_COUNT``, and every read gets its own line.
     - DR-09, DR-35
   * - ``cex_replace_younger_fill``, ``cex_replace_younger_hit``, ``cex_writeback_after_check``, ``cex_replace_waits_older``, ``cex_replace_reused_entry``
     - Replacements against younger fills and hits, a writeback-table entry created after a same-line check, two sectors missing in one frame together, and a replacement in a frame-table entry last used by another frame while a fill of its own frame waits. The last case comes from a trace of the lookup unit test (see "Unit tests"), not from the models.
     - DR-01, DR-04, DR-25, DR-31
   * - ``cex_victim_replaced``, ``cex_bypass_written``, ``cex_sector_pingpong``, ``write_hit_latency``, ``damaged_entry_sector``
     - A tag-cache victim changed by a mismatching read or a write hit 0 to 7 cycles after the miss that chose it, a write that must see a replacement in the loop, and requests to two sectors of one frame that must all complete. Sixteen valid lines on both channels are each written twice and read on an idle slice, and every one of these hits must put its command on the lane pins within 6 cycles of its request. A frame with lines 0 to 3 of sector 9 written back to HBM by an eviction goes to sector 10, or to sector 10 and back to 9, and its entry then takes a double error in frame-tag bits 0 and 1 from ``ECC_INJECT``, so that its own next lookup drops it. A read of sector 9 line 0 must return sector 9's data, and after the run's closing flush main memory must still hold sector 9's lines.
     - DR-16, DR-26, DR-30, DR-38, DR-39
   * - ``cex_ecc_stale_correction``, ``cex_stale_fabric_return``, ``cex_same_line_order``, ``damaged_tag_entry``
     - A stored word with a single-bit error corrected while a newer update waits, with the dirty lines checked in main memory after a replacement. Eight reads open at a core reset whose old returns arrive on tags open again in the new epoch. The HBM commands of one line in request order. A tag entry whose frame-tag bits 0 and 1 are flipped by ``ECC_INJECT``, met by a write or a read of another frame of its set. That frame has line 0 dirty, either in HBM after an eviction or in a good way of the set, where it is also the frame that the damaged entry reads as. The request must get status 0 and its frame's data, before and after the frame is fetched again, and the error is counted once and logged as read.
     - DR-07, DR-09, DR-17, DR-27, DR-34

Results
-------

All twelve runs pass on 9d78dfb, whose RTL carries the repairs of "Design review", "Repairs after layout". The sign-off run of the bench, coverage and mutants on it (``signoff run --only lock,design,bench,mutants,coverage``) passed, with 99.5% of lines and 98.9% of branches covered, and its runs took 54 s together beside two placement runs, against the command's advice of 40 s for gate-level and mutant runs. The same run on 87d0c69, before DR-39, passed with its runs at 47 s. On the RTL of 4474e15 each new test fails on the defect it was written for, with the first errors below, and ``errors`` fails on the status of a request that meets another frame's damaged entry.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - test
     - first error on 4474e15
   * - ``flush_traffic``
     - ``after the second flush main memory is stale for 15 of the 16 lines written during the first``
   * - ``flush_errors``
     - ``register 024 reads 00000000, expected 00000008``, and in the next case ``UNCORRECTED_COUNT`` 0 instead of 4 with the four damaged words left in HBM
   * - ``slice_register``
     - ``AXI write of 00000006 to 00c answered 0, expected 2``, after which the read of the other slice's address returns the cached line with status 0
   * - ``fabric_epoch``
     - ``fabric request with epoch 1 after 2 core resets, the epoch of the requests before them``, and the old returns are then delivered as data of the new reads
   * - ``damaged_tag_entry``
     - status 2 for the write and the read of each case, and in the write cases the frame's old data on the read that follows
   * - ``write_hit_latency``
     - every write hit took 7 cycles against the limit of 6
   * - ``damaged_entry_sector``
     - on b69dc58: ``response 28 for line 0120008d70 returns wrong data in word 0``, the read of sector 9 line 0 answered with sector 10's data. With the first case left out, the second case's read fails the same way, and the flush writes lines 0 to 2 of sector 9 with data of no version of theirs (``fabric write of line 012000b570 carries data of no version at or after 0``)

The figures below come from ``tb/run.sh all`` on the bench that prints ``flush_cycles``, with the RTL of 9d78dfb.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value
     - goal
   * - ``line_rate_pct``
     - ``workload``
     - 100.0
     - at least 100
   * - ``lookup_rate_pct``
     - ``workload``
     - 100.0
     - at least 100
   * - ``read_hit_latency_cycles``
     - ``workload``
     - 5
     - 
   * - ``write_hit_latency_cycles``
     - ``workload``
     - 6 (7 on 4474e15)
     - 
   * - ``hit_latency_cycles``
     - ``workload``
     - 6 (7 on 4474e15)
     - at most 6
   * - ``mixed_lookup_rate_pct``
     - ``mixed``
     - 73.2
     - 
   * - ``response_wait_max``
     - ``steering``
     - 666
     - at most 1,024
   * - ``response_wait_max``
     - ``credits``
     - 287
     - at most 1,024
   * - ``cycles``
     - ``workload``
     - 2,655
     - 
   * - ``flush_cycles``
     - every run but ``workload``
     - 6,048 to 18,120
     - at most the bound of "Flush"

A write occupies the mesh request pins for two cycles, so one write in three allows at most 75 lookups per 100 cycles. In the measured window of ``mixed`` the mix of 439 lookups with 160 writes allowed 73.3, and the slice reached 73.2, within one request of that bound.

Each flush prints the lines of its range and the words and lines that the scoreboard holds dirty, and then ``flush_cycles``. "Flush" in "Interface of the slice" lists the figures of seven flushes. We checked that the bound fails a flush by running ``replace`` once with the tag walk charged four cycles per entry instead of five (``flush took 6144 cycles, bound 5468``).

Every run prints ``response_wait_max``, the longest wait that the response check counted. The other runs count at most 62 (``mixed``). In ``steering`` a line can have lane and fabric reads open at once, and a wrong pairing can only lengthen a count, so its 666 is an upper bound. We also drained the held-back buffer of ``credits`` with a response credit only every other cycle, with an edit of the bench that is not kept. Lines stored while credits were held then waited for up to 786 other responses, until the stream of hits ended. That is why the limit of "Mesh response" applies only while credits flow.

Coverage
--------

The sign-off coverage check counts the lines and branches of the RTL that the twelve runs reach together, and its bar is 90% of each. We ran it with the mutants on c4eb421, on 40d72f8, whose RTL is that of the third timing pass, and on 87d0c69, whose RTL carries the repairs after layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 3f382ae
     - c4eb421
     - 40d72f8
     - 87d0c69
   * - lines
     - 97.965% (1,877 of 1,916)
     - 99.109% (1,891 of 1,908)
     - 99.176% (2,045 of 2,062)
     - 99.295% (2,395 of 2,412)
   * - branches
     - 96.803% (757 of 782)
     - 98.843% (769 of 778)
     - 98.692% (830 of 841)
     - 98.751% (949 of 961)

The runs ``hazards``, ``steering``, ``errors`` and ``registers`` were extended for it, as the table of runs describes. The new stimulus reaches writes to the fabric from the write buffer, the flush's handling of damaged tag entries and metadata words, the waits at the end of the flush, both ``COMMAND`` bits at once and the steering credit limit.

Two exclusions in ``signoff/msc_slice.toml`` leave out code that no input reaches:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - module
     - code
     - reason
   * - ``tag_pipe``
     - the missing else after ``e2_kind_q == K_FLUSH``
     - The pass kind has two bits, and the arms before it take the other three kinds.
   * - ``rbuf``
     - late upper-half grants to ports 0 and 1
     - A channel port asks for an upper half only in the cycle after its lower-half grant, and that grant reserves the bank's upper SRAM for the same port and slot. Only the fabric port, which waits for a request credit between its halves, can come back late.

The fill table of ``rbuf`` has 32 entries while ``REQ_DEPTH`` is 16, so entries 16 to 31 are never used. The check counts a line of a generate loop once for all its copies, so those entries show no miss and need no exclusion.

These branches can be reached but are not:

- The saturation of the 16-bit error and stray counters, which takes 65,535 events.
- A flush with ``INIT_COUNT`` at zero. Its walk over the 1,024 tag entries adds about 5,000 cycles, which the run-time budget cannot take.
- The flush waiting in its quiet state for a request sent on an earlier credit, and waiting for the miss port before a metadata line or word read.
- An install that finds its frame already present, a replacement pass that finds its frame gone or its line in the writeback table, and a replacement pass that completes a request with a metadata error. Each needs a race inside the lookup pipeline that the bench cannot steer from the ports.

Mutants
-------

The sign-off check draws its mutants from the text of each expression, so the fourth timing pass, which moved many expressions, brought a new draw. On 7d1111e it caught 27 of 30 over all modules (bar 26) and 19 of 20 in control logic (bar 14), with four survivors. We answered the one that a port can see with a new phase of ``credits`` and left the other three listed. The same draw on c0d2143 catches it. The fifth timing pass moved the draw again. On 45c0c1d and on a14944b mutant 25 sits at ``rbuf.sv:684``, mutant 97 is mutant 98 (``rbuf.sv:602``), and mutant 92 is new. The sixth timing pass keeps the draw. On 8f6d705 it catches 28 of 30 and 18 of 20 with the same four survivors, mutant 25 at ``rbuf.sv:713``, 92 at ``hbm_channel.sv:358`` and 98 at ``rbuf.sv:625``.

.. list-table::
   :header-rows: 1

   * - draw
     - 7d1111e
     - c0d2143
     - 45c0c1d
     - 87d0c69
     - 9d78dfb
   * - all modules (bar 26 of 30)
     - 27 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - control logic (bar 14 of 20)
     - 19 of 20
     - 19 of 20
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - survivors
     - 6, 9, 25, 97
     - 6, 25, 97
     - 6, 25, 92, 98
     - 6, 25, 91, 97
     - 6, 25, 91, 97

One mutant of the draw over all modules was proved to change no output and replaced, on both commits.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - mutant
     - what it changes
     - answer
   * - 9 (all), ``msc_first_set.sv:24`` in ``u_rbuf.gen_offer[0].u_channel_pick``, ``node_found[62]`` stuck at 1
     - The lowest-free pick of bank 0, which offers slots to channel 0, takes slot 62 whenever the first free slot lies in the pair 62 and 63. Once slots 0 to 62 are taken and 63 is free, it offers slot 62 again and two lines share it.
     - Caught in ``credits`` by the phase in which channel 0 fills every slot of its bank, with a read that never gets its response.
   * - 6 (all), ``msc_pkg.sv:106`` in ``u_tag_pipe.corrected``, the flip condition of data bit 30 (position 37) stuck at 0
     - A single error in data bit 30 of a tag entry (the valid bit of line 6) is counted, but the entry is written back through the tag write queue with the bit still wrong and with new check bits.
     - Not caught. No input makes such an error, see below.
   * - 25 (all), ``rbuf.sv:655`` in ``u_rbuf.gen_source[0].lookup_store``, ``store_pending_q[1]`` stuck at 1
     - A channel 0 line that lands in slot 1 is treated as one with a fill or writeback to serve. It asks for its bank at once and leaves its line register only through a bank write.
     - Not caught. Nothing changes at the ports but the timing of one response, see below.
   * - 97 (control), ``rbuf.sv:573``, ``!first_beat`` stuck at 1
     - A line entry keeps its lower-half flag when the first beat of a new line arrives in the cycle in which the entry's old line leaves, if that beat is an upper half. This is mutant 96 of the earlier draw.
     - Not caught. No input reaches it, see below.
   * - 92 (control), ``hbm_channel.sv:352`` in ``u_hbm_cmd.gen_channel[1].u_channel``, bit 1 of ``second_source_q`` stuck at 1 after a write's beat 0
     - In the beat 1 cycle of a channel 1 write, the valid flag of the channel's next miss entry is cleared a cycle early, as if a metadata write had ended.
     - Not caught. No test yet, see below.

Mutant 9 needs a bank whose slots 0 to 62 are all taken while slot 63 is free. No run had filled a bank before. The first phase of ``credits`` holds about 87 lines spread over both banks, and the drain that follows keeps 34 reads open on each channel. The new phase withholds the response credits and sends the slice's held credits plus 72 reads of channel 0 lines, which are hits. The lines beyond the held credits take every slot of bank 0 and wait. Lookups then stall on slots until the credits return, as the plan allows ("Read buffer"), and every read must still get its own line. A first form of the phase also kept a fabric line waiting in the top slot of each bank, but the fabric took slot 63 and channel 0 ended in slot 62, so the mutant passed. The phase adds 462 cycles to ``credits`` (11,117 to 11,579).

We saw the phase fail on mutant 9 before the sign-off run, with a local copy of the RTL in which only the channel pick of bank 0 used a copy of ``msc_first_set`` that carried the change. Neither copy was committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - design
     - result of ``tb/run.sh all credits``
   * - RTL as committed, first form of the phase
     - ``PASS 12003 cycles, response_wait_max 287``
   * - mutant 9, first form of the phase
     - ``PASS 12003 cycles``, so the phase did not reach the mutant
   * - RTL as committed, phase as kept
     - ``PASS 11579 cycles, response_wait_max 287``
   * - mutant 9, phase as kept
     - ``FAIL no response to request 1705 (line 00200032be) after 4000 cycles``

Mutant 6 cannot be reached from the ports. The tag SRAMs are written only by the tag write queue, which forms the check bits of every word that it writes. The one way to damage a stored entry from outside is ``ECC_INJECT``, which flips data bit 0, or bits 0 and 1, of the next write ("Interface of the slice", "Registers"). A metadata word with a single error is corrected by ``miss_ctl``, which has its own copy of the correction, before it is installed. A single error in bit 30 of a tag entry would take an upset inside the SRAM, which the bench may not reach. The correction of bit 0 in the same logic is checked by ``errors`` and ``cex_ecc_stale_correction``.

Mutant 25 has no effect that "Interface of the slice" constrains. The store flag is set for every fill and writeback line, so the bank write and the longer stay in the line register are a case that the read buffer already serves. The line still owes its response, and the response bypass picks it from its response flag alone, as it would without the mutant. If the bank write comes first, the line leaves its register and its response is read from the bank a few cycles later, with the same data. The slot's own flags are unchanged, so the slot is freed by the same response. Only the moment of that response, and so its place among the others, can change. Response order is free, and a delay of a few cycles stays far inside the wait limit of "Mesh response". The mutant costs a bank write and nothing that a port can see.

Mutant 97 cannot be killed through the ports either. The flag it changes matters only when a line's upper half is the first beat into a line entry that is still leaving. The read lanes return the lower half first, and a fabric read returns beat 0 first, as "Interface of the slice" states. ``fab_port`` also closes a read's tag at beat 1, so a beat 0 that came after it would be dropped as stray and its line would never complete. The lower half of a metadata line is parked without touching the flags. We tried the fabric's beat order with an edit of the bench that is not kept: with beat 1 sent first, every run that reads the fabric stopped, ``replace`` with ``no response to request 8 (line 002000c878) after 4000 cycles``, on the RTL without mutants. No legal input therefore reaches the changed term. The read-buffer unit test sends upper halves first and could catch it, but it is not one of the sign-off benches.

Mutant 92, numbered 91 in the draw on 87d0c69, appeared when the lane data select of ``hbm_cmd`` stopped reading ``second_source_q``. The flag now only ends a miss entry after beat 1 of a metadata write. A miss entry cleared early changes nothing if it is issued before ``miss_ctl`` pushes another command into it, so the mutant shows only when a channel 1 write is staged with a miss command waiting behind it and two more miss commands for that channel follow before it is issued. We tried a phase of ``hazards`` with eight rounds of three metadata fetches on channel 1 between write hits to channel 1, with a local copy of ``hbm_channel.sv`` that carried the change. The mutant cleared a waiting entry seven times and the run still passed, so the phase was not kept.

Earlier draws
~~~~~~~~~~~~~

On the RTL of the third timing pass the survivors were mutant 96 above and mutant 8, in the response pick of bank 1 (``msc_next_set.sv:27`` in ``u_rbuf.gen_response_offer[1].u_pick``, ``node_found[144]`` stuck at 0). That pick searches from a rotating start. In the copy of the search that begins at the start, slots 32 and 33 were not seen while slots 34 and 35 held no waiting line, so the pick wrapped to the lowest waiting slot instead, and lines in slots 32 and 33 waited until the traffic stopped. The response wait check catches it in ``credits``, where a window of 34 open reads per channel keeps each bank's lines in its lowest 34 slots. We saw the check fail on both forms of that mutant with local copies of ``rbuf.sv`` and ``msc_next_set.sv`` that were never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - design
     - result of ``credits``
   * - RTL as committed
     - ``PASS 11117 cycles, response_wait_max 287``
   * - slots 32 and 33 hidden at every level of the pick, drain under 1,200 hits without the window
     - ``FAIL response 157 for line 00200032bd comes after 1285 other responses with credits flowing, limit 1024``
   * - the sign-off mutant (slots 32 and 33 hidden only while 34 and 35 are empty), the same traffic
     - ``PASS`` in the sign-off build with ``+signoff_mutant=8``, so the check on ea67020 still listed survivor 8
   * - the sign-off mutant, 1,400 hits with the window of 34
     - ``FAIL response 345 for line 00200030b3 comes after 1245 other responses with credits flowing, limit 1024``

On 40d72f8 the sign-off check gave mutant 8 as caught by ``test=credits``, and 30 of 30 over all modules with 19 of 20 in control logic.

Reference model
---------------

``model/msc_ref.py`` takes requests one at a time in the order in which their headers are accepted and gives each response, the register effects, the metadata words that initialization and flush leave, and the fabric writes. Order between lines is free in the slice, and no response depends on it, so this order gives a legal outcome. The model has no tag cache, so it cannot say which request meets an injected tag error. ``make bench-model`` runs its self-test, which covers SECDED, the address and header layouts, the registers, initialization, replacement and flush, metadata errors, steering's credit formula, and two properties taken from "Where requests meet": reordering requests of different lines, and random steering decisions, never change a response. ``python3 model/msc_ref.py vectors tests/cases`` writes the vectors that the bench reads. The model also gives the order of a fabric read's beats (``fabric_read_beats``) and the response wait limit of "Mesh response" (``ResponseWait``), and its self-test covers both.

Readings of the specification
-----------------------------

The bench takes these readings where "Interface of the slice" leaves room:

- A stray fabric read response, with its two beats, counts once in ``STRAY_COUNT``.
- After an uncorrectable tag entry, only bits 7:0 of ``ERROR_FRAME`` (the set) are checked, because the damaged bits may be the frame tag. After an uncorrectable HBM word the whole frame is checked.
- A line that was dirty in a frame whose word becomes uncorrectable reads main memory afterwards.
- A write with status 2 is written to main memory, and later reads of its line return its data.
- A flush that meets an uncorrectable metadata word counts and logs it and writes the invalid word of its frame in its place. ``flush_errors`` and the closing flush check of every run check the word.
- Unused register bits read as zero, and ``LOOKUPS`` and ``HITS`` count one for each request of a stream of hits.
- A write-lane command is sampled at the rising edge of ``wr_fclkN`` and nowhere else.

Notes on the bench code
-----------------------

Every model drives and samples the ports from clocked ``always`` blocks. Verilator commits a task's non-blocking writes before the clocked blocks of the same edge run, so a task that drove the ports directly would race the slice. Each test and each case runs in a process of its own, and the SECDED and line-value functions are kept out of line, because Verilator inlines helpers into their callers and a single process for all tests took twenty minutes to compile.

``make bench-build`` builds the bench under ``build/tb`` with Verilator on four pinned cores (``MSC_TB_CPUS``), and ``make bench`` runs every run of ``design.json`` and prints each verdict. The SRAMs use the models under ``tb/models`` and the three kit cells in the RTL use those of ``tests/unit/cells``.

Unit tests
----------

``tests/unit/`` holds Verilator tests of the lookup core (``run_lookup.sh``, with every model counterexample and 3,000 random requests, run at metadata latencies of 12 to 16 cycles), the read buffer (``run_rbuf.sh``), the HBM command unit (``run_hbm_cmd.sh``), the register block (``run_csr.sh``) and the lanes (``lanes.sh``, with a core reset while the lane clock is stopped). Each was seen to fail on a deliberately broken copy of its unit. They are not part of the sign-off bench.

The test shows a metadata line as a lower beat that carries the tag and an upper beat that carries the data, as ``hbm_cmd`` does. ``+meta_latency`` sets the latency of metadata returns in the random mix.

The random mix used to fail at some metadata latencies. A fabric read found main memory older than the last write to its line (``fabric read of 000006f032 returns 378, expected 653`` at 16 cycles), after the frame had changed sector several times with writebacks under way. We traced that line (sector 0, frame 888, line 2) with prints of the bench. The fault was in the RTL, and the bench's models of HBM and the fabric were right.

- At cycle 42,861 a replacement had just rewritten frame 888 for sector 2. At 42,868 a read of sector 2, line 2 line-missed and went to the fabric with a fill, and its queue entry waited for the fill.
- At 42,870 a write of sector 0, line 2 found the frame in sector 2, and its replacement took frame-table entry 0, which had last held frame 632.
- ``miss_ctl`` chose the replacement at 42,872 on the queue's answer for frame 632, so the pending fill did not hold it. The frame had no dirty lines, so the rewrite and the write's HBM command followed at 42,876.
- The fill landed 12 cycles later on the written line. The line stayed valid and dirty in sector 0 with sector 2's data (378), and its writeback took that data to main memory.

The cause was the registered ``held_frame``. ``held_q`` answers for the frame-table entry as it stood two cycles before, but the check required the same replacement index over two cycles only, and the index of a cycle with no replacement is 0. A replacement allocated in entry 0 was therefore chosen on the answer for the entry's previous frame whenever no request held that frame, and it could pass a fill or command still pending in its own frame (DR-04, DR-25). Which entry and which frame met depended on the timing of metadata returns, which is why the failure moved with the latency. ``miss_ctl`` now registers ``replace_found`` as well, and a replacement is chosen only after it has stood in its entry for three cycles, which adds one cycle to every replacement.

The unit test's case "replacement in a frame-table entry of another frame" and ``cex_replace_reused_entry`` of the testbench repeat the trace. A fetch of another frame leaves its number in entry 0, a read line-misses with a 100-cycle fill, and a write to another sector of the frame follows after 0 to 3 idle cycles. Before the fix the unit case failed at every spacing, and the bench case failed at its first spacing, where the run stops (``response 4 for line 004000a170 returns wrong data in word 0``). Both pass after it.

.. list-table:: Random mix of the lookup test by metadata latency
   :header-rows: 1

   * - RTL
     - 12
     - 13
     - 14
     - 15
     - 16
   * - fourth timing pass (7d1111e)
     - pass
     - fail
     - pass
     - fail
     - fail
   * - with the frame-table fix (979c5a4)
     - pass
     - pass
     - pass
     - pass
     - pass

The RTL before the fourth timing pass failed in the same way. With its own bench and the latency set by ``+meta_latency``, it failed at 15 cycles with ``fabric read of 00400af230 returns 0, expected 285`` and passed at 12 to 16 once the fix was applied to a copy. The row for 7d1111e was measured with its bench before the new case was added, because that case changes the random sequence that follows it.

Netlist simulations
-------------------

Two short simulations of our own run on the netlist that OpenROAD writes from a stitched, placed or routed database. They cover what the sign-off command does not: the scan chains and unknown states after reset. The cells are modelled from the kit's Liberty. ``tests/netlist/cells.py`` has Yosys turn every cell of the R, L and SL libraries into a Verilog module and adds the clock gates, whose latch Yosys leaves out. The SRAMs use the models under ``tb/models``. Neither simulation has delays.

The scan shift simulation (``make scan_sim``) holds ``scan_mode`` and ``scan_en`` at 1, runs ``core_clk`` and ``ctl_clk`` at 10 ns with aligned edges and keeps both resets released. ``rd_fclk0`` and ``rd_fclk1`` are held low, as when the HBM macro forwards no clock, so chains 0 to 5 shift only through the lane clock muxes (DR-21). A pseudo-random word goes into all 32 chains at once in every cycle, for 128 cycles more than the longest chain. The bench strobes ``scan_out`` before it drives the next ``scan_in``, so a chain of N flops returns each bit N cycles later. ``scan_check.py`` then finds every delay and polarity under which a chain's ``scan_out`` repeats its ``scan_in``. A chain passes only when the single match is its length and inversion in the stitch report (``reports/scan_chains.txt`` beside the database, or ``reports/scan_chains_restitched.txt`` for a database after the chains were ordered by clock net, or ``CHAIN_REPORT``), so a stuck, broken, short or long chain fails. ``pc0_wr_valid`` and ``pc1_wr_valid`` must also stay low in every cycle (DR-20). Verilator runs it.

The four-state simulation (``make xsim``) runs Icarus with every flop and SRAM word unknown at the start. All four input clocks run at their functional periods with ``scan_mode`` and ``scan_en`` at 0. Both resets are held low for 16 ``core_clk`` cycles and released together at a falling edge, and the other inputs stay idle. These outputs are sampled in both halves of each ``core_clk`` cycle, from cycle 0 (the first rising edge after release) to cycle 199, and must never be X or Z:

- ``mesh_req_credit``, ``mesh_rsp_valid``, ``fab_req_valid``, ``fab_req_data_valid`` and ``fab_rsp_credit``;
- ``pc0_wr_valid``, ``pc1_wr_valid``, ``wr_fclk0`` and ``wr_fclk1``;
- ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready`` and ``axi_rvalid``.

Header and data outputs are not judged, because their registers and the fabric epoch flops have no reset. The run also requires eight fabric response credits, the first between cycles 16 and 24, which shows that the netlist has left reset.

Both targets take ``NETLIST_DB`` (by default ``build/flow/6_final.odb``) and write under ``build/netlist``. ``BREAK_CHAIN=N`` makes the middle flop of chain N take the scan input of the flop two places before it, which shortens the chain by two and keeps its polarity. ``CUT_DRIVER=PORT`` disconnects the data input of the register behind an output. Each makes a damaged copy of the netlist in a folder of its own.

Verilog keeps nets and instances in one name space, and the scan-enable tree of ``flow/fanout.py`` names each buffer after its output net, so Icarus refuses the netlist as written. ``write_netlist.py`` therefore renames those 1,172 buffers in its copy. A hand-off netlist written from the database has the same clash.

These results are on the flow run of commit ``aba9a5e``, whose RTL, synthesis and scan scripts are those of this branch. We ran both simulations on its stitched database and on its database after the clock tree (``4_1_cts.odb``), which adds 726 clock buffers and 1,415 balancing loads. The tree needs no care in a simulation without delays, because every buffer is a continuous assignment that settles before any flop takes its new value. The chains hold up to 863 flops, over the 800 of the specification (pending as ``scan_chain_length``), and the simulation runs them as stitched.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - result
     - time
   * - ``scan_sim``
     - ``3_3_scan_stitch.odb``
     - PASS, 32 chains of 99 to 863 flops (26,280 in all), each with its reported length and polarity, write valids low in all 991 cycles
     - 6 min 18 s, of which the run takes 0.26 s
   * - ``scan_sim``
     - ``4_1_cts.odb``
     - PASS, as above
     - 6 min 19 s
   * - ``scan_sim BREAK_CHAIN=12``
     - ``3_3_scan_stitch.odb``
     - FAIL as expected: ``FAIL chain 12 core_clk: expected 863 flops inverted, scan_out repeats scan_in after 861 cycles inverted``, and the other 31 chains pass
     - 5 min 42 s
   * - ``xsim``
     - ``3_3_scan_stitch.odb``
     - PASS, every control output known in all 400 strobes and already from the first cycle of reset, eight credits from cycle 17, 385 of 1,492 header and data bits unknown at the end
     - 2 min 46 s
   * - ``xsim``
     - ``4_1_cts.odb``
     - PASS, as above
     - 1 min 51 s
   * - ``xsim CUT_DRIVER=mesh_req_credit``
     - ``3_3_scan_stitch.odb``
     - FAIL as expected: ``mesh_req_credit is x in cycle 0``, 400 unknown samples in 400 strobes
     - 2 min 14 s
   * - ``scan_sim``
     - ``4_2_cts_repaired.odb`` of the run on 1e97d0c, chains ordered by clock net, 8,845 hold buffers
     - PASS, 32 chains of 99 to 790 flops (24,434 in all), each with the length and polarity of ``scan_chains_restitched.txt``, write valids low in all 918 cycles
     - 3 min 45 s
   * - ``xsim``
     - the same database
     - PASS, every control output known from the first cycle of reset, eight credits from cycle 17, 383 of 1,492 header and data bits unknown at the end
     - 1 min 22 s

Verilator spends about four minutes converting the flat netlist and a minute and a half compiling it. Its C++ is built at -O0, because at the default -Os one file took 12 minutes and the whole build 16 min 25 s. Icarus also passes the shift on both databases, from unknown flops, but takes 8 min 47 s on the stitched netlist (1 min 47 s to build and 7 min to run) and 8 min 3 s on the clock-tree one, so the shift runs on Verilator.

What is not covered
-------------------

- Mutants: the first draw caught 23 of 30 over all modules against a bar of 26. After checks of the steering formula, metadata errors in eight queue entries, dirty bit 15 in four ways and two frames in every set were added, it caught 26 of 30 and 20 of 20 in control logic (``signoff run --only mutants`` on merge 2f79ca1), and both draws passed again on 1dd756b and, with the extended runs, on c4eb421. The draw on the RTL of the fourth timing pass left four survivors. The bank fill of ``credits`` now catches the channel slot pick (mutant 9). The SECDED correction of bit 30 in ``tag_pipe`` (mutant 6), the store flag of slot 1 read by channel 0 (mutant 25) and the lower-half flag at a first beat (mutant 97) stay listed, because no port can see them, as "Mutants" explains.
- Gate-level simulation (the sign-off command's own ``gatesim``) has run on tree databases only. On that of 5afbb24 ``reset_core`` failed on the final netlist, first because the bench's scan phase reset only the core and then because the shift rewrote the fabric epoch flop. With both fixes all 24 items pass on the tree's database of 00dd767. The scan shift simulation passes there too. On the routed netlist of 2d08cc1 ``reset_core`` failed again with seeds 1 and 3, all 23 other items passing: fabric requests after the shift carried the epoch from before the reset. The fabric port's registered reset was on a chain and took the shifted bits while the reset pin was high, and the epoch flop toggled once for each 0 among them, so the result depended on the chain order. ``scan.py`` now keeps that flop off the chains as well.
- The bench does not check the findings on power, floorplan and size (DR-11 to DR-13, DR-23, DR-24), which the flow reports cover. DR-21, the read-clock chains in shift, is covered by the scan shift simulation, which holds both read clocks low.
- The hit latency is measured only on an idle slice, and the counterexample cases reach their races only as far as the swept spacings allow.
- The Murphi models are small (see "Protocol and pipeline models"), and the protocol model does not carry the replacement pass that completes the request's own access. The protocol model runs epochs of two and three values, not the RTL's sixteen. The pipeline model holds the dropped way of an uncorrectable tag entry and the replacement's word write to HBM, but not the rule for status 2, the flush and its hold on lookups, the two loop passes of a replacement, the victim queue's room check, or the bypass of frames in flight ("Protocol and pipeline models", section "Not checked").
