Protocol and pipeline models
============================

The ordering and replay rules of the slice are checked in two Murphi models
before the RTL of ``req_queue``, ``tag_pipe`` and ``miss_ctl`` is written.
``model/msc_protocol.m`` holds the messages between the mesh stop, the slice,
the two HBM pseudo-channels and the fabric. ``model/msc_pipeline.m`` holds the
lookup pipeline cycle by cycle, with the tag SRAM, the loop bypass, the tag
write queue, the request queue and the tables of ``miss_ctl``. Both are run by
``make model`` with rumur, each as one single-threaded verifier compiled with
``gcc -O2 -mcx16``.

Both models are at the smallest size at which requests collide: three
requests from the mesh stop, two queue entries (so the third request waits for
a credit), two frames that share one tag-cache way, and two sectors of one
frame. Every request is a whole-line read or write, and its age is its arrival
order. Data values are the number of the write that produced them, so a read
can be compared with the last older write to its line. In the pipeline model
every line also starts in main memory with a value of its own, so data of
another line is always recognized. Idle queue entries, table entries,
pipeline registers and channel slots are undefined, so that their stale
contents do not multiply the states.

Results
-------

Figures are from the ``make model`` run on this revision (one thread on one
pinned core, ``MODEL_CPU=14``). A routing job shared that core during the
run, and ``protocol`` took 133 s in an earlier run of the same model.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time (s)
   * - ``protocol``
     - no error
     - 4,719,468
     - 15,995,564
     - 217
   * - ``pipeline``
     - no error
     - 913,793
     - 2,535,051
     - 90
   * - ``protocol_epoch_bound``
     - no error
     - 145,827
     - 432,146
     - 4

Each run with a rule switched off must report the expected error, and
``make model`` fails otherwise. The traces are in ``build/model/NAME.log``.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - error reported
     - states
     - bench case
   * - ``protocol_no_replace``
     - ``FIX_REPLACE=0``
     - fill into a frame that holds another sector
     - 227,618
     - ``cex_replace_younger_fill``
   * - ``pipeline_no_replace``
     - ``FIX_REPLACE=0``
     - written line not in writeback
     - 45,646
     - ``cex_replace_younger_hit``
   * - ``protocol_no_victim``
     - ``FIX_VICTIM=0``
     - one writeback per line
     - 360,084
     - ``cex_victim_replaced``
   * - ``pipeline_no_victim``
     - ``FIX_VICTIM=0``
     - data at rest
     - 450,154
     - ``cex_victim_replaced``
   * - ``pipeline_no_ecc``
     - ``FIX_ECC=0``
     - fill into a frame that holds another sector
     - 9,806
     - ``cex_ecc_stale_correction``
   * - ``pipeline_no_bypass``
     - ``BYPASS_WRITTEN=0``, ``ERRORS=0``
     - fill into a frame that holds another sector
     - 22,003
     - ``cex_bypass_written``
   * - ``pipeline_no_continue``
     - ``FIX_CONTINUE=0``, ``LOSSES=0``
     - liveness "work drains" violated
     - 629,039
     - ``cex_sector_pingpong``
   * - ``pipeline_no_wb_check``
     - ``FIX_WB_CHECK=0``
     - written line not in writeback
     - 39,613
     - ``cex_writeback_after_check``
   * - ``pipeline_no_rewrite_word``
     - ``FIX_REWRITE_WORD=0``
     - fill into a frame that holds another sector
     - 289,038
     - ``damaged_entry_sector``
   * - ``protocol_no_epoch``
     - ``FIX_EPOCH=0``
     - fabric data delivered to another request
     - 431,968
     - ``cex_stale_fabric_return``
   * - ``protocol_no_line_wait``
     - ``LINE_WAIT=0``
     - line commands out of request order
     - 1,715
     - ``cex_same_line_order``
   * - ``protocol_wait_older``
     - ``WAIT_OLDER=1``
     - deadlock
     - 37,676
     - ``cex_replace_waits_older``
   * - ``protocol_epoch_wrap``
     - ``EPOCHS=2``, ``RESETS=2``, ``FABRIC_BOUND=0``
     - fabric data delivered to another request
     - 784,140
     - ``fabric_epoch``
   * - ``protocol_epoch_late``
     - ``EPOCHS=3``, ``RESETS=3``, ``REQUESTS=2``, ``FABRIC_BOUND=0``
     - fabric data delivered to another request
     - 74,670
     - none

``make model`` itself was seen to fail on a time-out (``MODEL_SECONDS=5``), on
a run whose expected message is absent, and on a setting that names no
constant.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - data
     - Every read (HBM read, fill data, steered read) is compared with the last
       older write to its line, recorded when the request arrives. When all
       work has drained, each line's data lies where the metadata says (HBM
       when valid, else main memory) and equals its last write, and a clean
       valid line equals main memory. Once a frame's tag entry has been
       dropped, its lines may read and hold older values of their own, but
       never data of another line.
   * - ownership
     - No frame is fetched or installed twice, a line is never in the
       writeback table twice, no request that has hit or line-missed holds an
       entry for a line in the writeback table, and a fill lands only in a
       frame whose tag holds the fill's sector with the line valid. After a
       dropped entry the word fetched again may show that line invalid.
   * - order
     - The commands and fabric reads of one line leave in request order.
       Channels are in-order queues and one line maps to one channel.
   * - deadlock
     - From every reachable state some continuation drains all work
       (rumur liveness). The protocol model also reports a state with no
       enabled rule (``--deadlock-detection stuck``).
   * - messages
     - A metadata return with no fetch and writeback data for an idle entry
       are errors. Fabric data or an acknowledge for an idle tag is an error
       while the epoch and the fabric bound are both in force, and is dropped
       otherwise. A return whose epoch differs from the current one is
       dropped, and one taken for a busy tag must belong to that tag's
       request.

Protocol model
--------------

A lookup is one atomic step that reads the tag-cache way, decides, updates the
way and issues its command. The model contains:

* the request queue with same-line waits on older entries and on the
  writeback table,
* the tag-cache way with a flag for a word that differs from HBM,
* ``miss_ctl`` frame records (fetch, fetched word, pending replacement) with
  sleeping and replay,
* the writeback table (two lines) with HBM read, fabric write and
  acknowledge,
* two in-order pseudo-channels that execute data reads and writes, metadata
  reads and masked metadata writes, with one metadata line for both frames,
* steering, which sends a clean read hit or a read miss to main memory (the
  miss then has no fill),
* a fabric with two read tags, which serves requests to one line in order and
  returns responses in any order,
* up to ``RESETS`` core resets at any time, with an epoch of ``EPOCHS``
  values that advances at each reset and wraps,
* the fabric bound, under which every response arrives before ``EPOCHS``
  resets have passed since its request (``FABRIC_BOUND``).

It leaves out ECC, the initialization engine (the runs start from initialized
metadata, or from a frame holding a dirty line), the slice-number check,
response credits, buffer slots and more than two lines per sector.

Fabric epoch
------------

A fabric return is taken only if its epoch equals the current one. A return
whose request was sent k resets earlier carries the current epoch exactly
when k is a multiple of ``EPOCHS``, so the epoch alone keeps old returns out
for ``EPOCHS - 1`` resets. The fabric bound covers the rest. The runs use
these sizes:

.. list-table::
   :header-rows: 1

   * - run
     - ``EPOCHS``
     - ``RESETS``
     - ``REQUESTS``
     - ``FABRIC_BOUND``
   * - ``protocol`` and the other protocol runs
     - 2
     - 1
     - 3
     - 1
   * - ``protocol_epoch_wrap``
     - 2
     - 2
     - 3
     - 0
   * - ``protocol_epoch_bound``
     - 3
     - 3
     - 2
     - 1
   * - ``protocol_epoch_late``
     - 3
     - 3
     - 2
     - 0

With one reset and two values the bound is never reached, so the base run
checks the epoch as a one-bit design would see it. ``protocol_epoch_wrap`` is
that design after two resets, and ``protocol_epoch_late`` shows that a wider
epoch without the bound fails in the same way once it wraps. The runs with
three values are cut to two requests, one before the resets and one after,
which is enough for an old response to meet a new request. With three
requests ``protocol_epoch_bound`` had explored 10.2 million states after
187 s and was still checking liveness when it was stopped.

The slice has 16 epoch values (``EPOCH_BITS`` is 4), and "Interface of the
slice", section "Fabric response", bounds the fabric at 15 releases of
``core_rst_n``. That is the same argument with ``EPOCHS`` at 16 and
``RESETS`` at 16 or more, which the model does not run.

Pipeline model
--------------

Each rule firing is one ``core_clk`` cycle, and the environment chooses a
mesh request, an HBM step, a fabric step and an SRAM error for that cycle.
Stages are ``stage1`` (tag SRAM address), ``stage2`` (tag register, loop
cycle), ``stage3`` (lookup result) and ``stage4`` (lane launch register). A
word leaves the tag write queue at the edge that puts it on the SRAM port, and
the array changes at the next edge. A read samples the array in its
``stage1`` cycle and is looped one cycle later. The loop bypass takes the
write queue, then the word on the port in the loop cycle, then the word
written in the cycle before. Lookup issue stalls while free write-queue
entries are fewer than the lookups in flight plus one. Installs and
replacements are loop passes that ``miss_ctl`` issues ahead of requests, and
requests issue oldest ready first.

The model has one set with one way, one line per sector (so one channel), a
writeback table of one line and at most one tag SRAM error per run. It leaves
out steering (every read miss fills, every hit reads HBM), the core reset and
more than one way. The write-queue stall is modelled but never needed, because
with one way every update merges into one entry. HBM executes a command and
returns its data in one step, and the fabric serves a request and delivers its
response in one step. Requests issue from the queue state of the same cycle,
so the model also leaves out the cycle by which the RTL's issue pick lags an
entry turning ready, and the register that delays each queue free by a cycle.
Both only hold a request longer.

The replacement pass sends its rewritten word (the new sector with no line
valid) to HBM as the frame's metadata, behind the HBM read of the old sector's
dirty line. The channel executes in order, so the word is written before any
later metadata read of the frame, which is what the victim queue of
``miss_ctl`` provides in the RTL. ``FIX_REWRITE_WORD`` switches the write off.

The SRAM error is either a single-bit error or a double error whose stored tag
names a frame outside the model. The loop finds both on the raw word and
ignores both when the bypass holds a newer copy. A double error drops the way
without writing its word to HBM, so the updates that HBM has not seen are
lost. A lookup then replays, an install or replacement pass is tried again,
and the frame's next lookup misses in the tag cache and fetches its word from
HBM. The double error is made only in a cycle in which a pass reads the word,
because before that read it changes nothing.

With one error of each kind allowed in a run, ``pipeline`` explored about
2.0 million states in 223 s, too close to the time limit, so a run has one
error of either kind (``ERRORS`` counts both, ``LOSSES`` the double errors).
``pipeline_no_continue`` runs without the double error, which the starvation
does not need and which took that run to about 1.6 million states and 177 s.

Decisions
---------

The models had to fix these points, which the plan did not settle:

* The fabric serves requests to one line in the order the slice sent them.
  Without this, a steered read could be overtaken by a later writeback of its
  line. This is an assumption on the fabric and goes into the integration
  notes.
* A steered clean hit and a read miss that steering sends to main memory free
  their queue entry when the fabric read is issued. The fabric tag keeps the
  request ID until the data returns.
* A sector mismatch makes ``miss_ctl`` hold the frame at once, and every later
  lookup to it sleeps. Requests that have not looked up yet are not waited
  for, whatever their age.
* The replacement is one loop pass that rewrites the entry and then carries on
  as the mismatching request's own access (a line miss). The request does not
  replay.
* An install waits while no way is eligible as victim, and it takes no issue
  slot while it waits.
* The pipeline model writes back every valid victim. The protocol model writes
  back only a changed word, which needs a changed flag per way in the RTL.
* A core reset drops the HBM commands in flight and the metadata is
  initialized again. Messages already on the fabric are delivered later with
  the old epoch.
* The fabric bound is modelled by holding back a reset while any message on
  the fabric would then have seen ``EPOCHS`` resets since its request. This
  is the same as the fabric delivering that message before the reset.

Counterexamples
---------------

Each list is the shortest trace of its run, and each becomes a bench case of
the same name. F and G are frames that share the one tag-cache way, and A and
B are sectors.

``cex_replace_younger_fill`` (case a)

#. Frame F is installed invalid. W0 writes sector A line 0, which replaces the
   sector for A and sets line 0 valid and dirty.
#. R1 reads sector B line 0 and R2 reads sector A line 1.
#. R2 line-misses, sets line 1 valid and sends its fabric read.
#. R1 finds a mismatch. No older request holds an entry, so the replacement
   rewrites F for B and queues A line 0 for writeback.
#. R2's data returns and its fill writes A's line 1 into F, which now holds B.

``cex_replace_younger_hit`` (case a, pipeline)

#. F holds B with line 0 dirty. W0 writes A line 0, replaces the sector (B
   line 0 goes to the writeback table) and writes.
#. R1 reads B line 0 and waits for the writeback. R2 reads A line 0 and hits.
#. The acknowledge frees the writeback entry. R1 looks up and mismatches while
   R2 still holds its entry with the HBM read not yet issued.
#. The replacement queues A line 0 for writeback while R2 holds an entry for
   it.

``cex_victim_replaced`` (case b)

#. F holds B with line 0 dirty in the only way. R0 to frame G misses in the
   tag cache and its fetch starts. F's word is written back now (the protocol
   model skips it, since the word is unchanged).
#. R1 reads A in F, mismatches, and the replacement rewrites F for A and queues
   B line 0 for writeback.
#. G's word is installed over the way with no second write-back, so HBM still
   holds F's old word (B, line 0 valid and dirty).
#. In the protocol model F is fetched again and B line 0 goes into the
   writeback table a second time while the first is still waiting for its
   acknowledge. In the pipeline model the run drains with F's metadata
   pointing at B's line, whose data in HBM is no longer B's last write.

``cex_ecc_stale_correction`` (case c)

#. F holds B with line 0 dirty. R0 reads A in F, and its replacement pass
   rewrites F for A with line 0 valid (read miss).
#. R1 to F reads the SRAM in the loop cycle of that pass, before the new word
   is written, and a bit of the stored word flips.
#. In R1's loop cycle the new word is on the SRAM port. SECDED flags the raw
   word, and its correction (B, line 0 dirty) goes into the write queue.
#. The correction overwrites the new word, and R0's fill lands in a frame
   tagged B.

``cex_bypass_written``

#. F holds B. R0 reads A, and its replacement pass rewrites F for A. R0's fill
   completes.
#. R1 reads B and mismatches, and its replacement pass is in ``stage2``. W2 to
   A line 0 is in ``stage1`` and reads the old word.
#. In W2's loop cycle the word for B is on the SRAM port and out of the write
   queue. Without that bypass W2 hits the old word, sets line 0 dirty and
   writes the word for A back.
#. R1's fill lands in a frame tagged A.

``cex_sector_pingpong``

#. X reads sector A and Y reads sector B of frame F. Y mismatches and its
   replacement pass is issued.
#. X issues right behind the pass, reads the old word, and after the pass
   rewrites F for B it mismatches and starts a replacement back to A.
#. Y replays behind that pass and mismatches again. Oldest-ready issue repeats
   this for ever, and no request completes.

``cex_writeback_after_check``

#. F holds B with line 0 dirty. R0 reads A, and its replacement pass rewrites
   F for A and puts B line 0 in the writeback table.
#. R1 reads B line 0. It passed its same-line check at issue, one cycle before
   the pass created the writeback entry.
#. R1 mismatches, and once R0's fill has issued, R1's replacement pass rewrites
   F for B and sends a fabric read of B line 0, which is still in the
   writeback table and has not reached main memory.

``damaged_entry_sector``

#. F holds B with line 0 dirty, and F's word in HBM says the same. R0 reads
   A, and its replacement pass puts B line 0 in the writeback table, rewrites
   F for A with line 0 valid and sends R0's fabric read. F's word in HBM still
   names B.
#. The writeback completes. R1 reads B, and its lookup finds a double error in
   F's entry, which is dropped. R1 replays.
#. R1 misses in the tag cache, fetches F's old word and hits B line 0.
#. R0's fill writes A's line into F, which is now tagged B, ahead of R1's HBM
   read.

``cex_stale_fabric_return``

#. R0 line-misses and sends fabric read tag 0. The fabric serves it.
#. A core reset clears the slice. R1 line-misses to the same line and gets tag
   0 again.
#. The old response with tag 0 arrives and is taken as R1's data.

``protocol_epoch_wrap`` and ``protocol_epoch_late``

#. R0 line-misses and sends fabric read tag 0 in epoch 0. The fabric serves
   it and holds the response.
#. Two core resets (three in ``protocol_epoch_late``) bring the epoch back
   to 0.
#. R1 line-misses to the same line and gets tag 0 in epoch 0.
#. The old response matches on tag and epoch and is taken as R1's data.

These two have no bench case of their own name. The bench run
``fabric_epoch`` holds fabric reads across two resets and checks that the
slice's four-bit epoch drops them. A fabric that breaks the bound cannot be
told from a correct one at the slice's ports, so the late return is not
tested.

``cex_same_line_order``

#. R0 and R1 read the same line, which hits. With the same-line wait off, R1
   looks up first and issues its HBM read ahead of the older R0.

``cex_replace_waits_older``

#. R0 reads A in F and R1 reads B in F. R0 misses in the tag cache, and after
   the install R1 looks up first, mismatches, and the frame is held.
#. R0 looks up and sleeps on the held frame. The replacement waits for R0,
   which is older, and R0 waits for the replacement.

Rules for the specification
---------------------------

* A replacement starts only when no request that has hit or line-missed in the
  frame, older or younger, still holds a queue entry. From the mismatch on,
  lookups to the frame sleep. Older requests that have not looked up are not
  waited for.
* The replacement pass rewrites the entry and completes the mismatching
  request's access in the same loop pass.
* The loop checks the writeback table for the request's line as well as the
  same-line check at issue, and a match cancels the lookup, which replays.
* The tag-cache victim is chosen and read at install, and one loop pass queues
  its write-back and overwrites the way. Ways whose frame has a fill or
  replacement pending are skipped, and the install waits when none is left.
* An ECC error in a way that has a newer copy in the write queue or in the
  written-word registers is ignored, because that write repairs the SRAM word.
* The replacement writes the frame's rewritten word, with no line valid, to
  HBM ahead of any later metadata read of the frame. A dropped entry then
  leaves a word of the frame's present sector in HBM.
* Every fabric return is matched on tag and epoch, and a return for an idle
  tag is dropped and counted.
* The fabric must return each response within one reset fewer than the
  number of epoch values, which is 15 releases of ``core_rst_n`` for the
  slice's four-bit epoch.
* The fabric must keep the order of requests to one line.

Not checked
-----------

The liveness property asks only that some continuation drains the work. In
the protocol model the scheduler is free, so a starvation that needs a fixed
arbiter is found only by the pipeline model. The protocol model still lets the
mismatching request replay after the replacement rather than carrying on in
the replacement pass, and it has no loop-time writeback check, because its
lookup and same-line check are one atomic step. Uncorrectable metadata words
read from HBM, steering in the pipeline and more than one way are not
modelled.

The pipeline model differs from the RTL of ``tag_pipe`` and ``miss_ctl`` in
these points, which no model checks:

* An uncorrectable tag entry. The model drops the way only for a damaged tag
  that names a frame outside the model. The RTL gives the metadata-error
  status when the damaged tag as read names the request's frame and no other
  way holds that frame, and the way then becomes the frame's invalid entry.
  That case is not modelled, and with one way neither is the test of the
  other ways. A run has at most one SRAM error, so a double error never meets
  a single-bit error or a second double error.
* The flush. The RTL holds lookups while a flush runs and walks the tag cache
  with flush passes of the loop. The model has no flush.
* The replacement. The RTL takes two loop passes, one that loads the
  writeback table and one that rewrites the entry and completes the access
  once the writeback reads have left. The model does both in one pass.
* The victim queue. The RTL queues victim and rewritten words in two entries
  of their own, which leave ahead of any metadata read, and chooses an install
  or replacement only while the queue has room. The model puts both words in
  the in-order channel, so a metadata read of another frame that was already
  waiting goes first, and it has no room check.
* Frames in flight. The RTL registers the answer of ``miss_ctl`` at E1, takes
  fetches and replacements of the two passes ahead from the bypass, and
  replays a request that finds a completion ahead instead of letting it
  sleep. The model reads the frame records in the loop cycle.
