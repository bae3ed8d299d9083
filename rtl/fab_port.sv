// Fabric link port: request issue, response sorting, credits and tag epoch.
module fab_port
  import msc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FABRIC REQUEST PINS
  output logic                  fab_req_valid,
  output logic [63:0]           fab_req_hdr,
  output logic                  fab_req_data_valid,
  output logic [BEAT_BITS-1:0]  fab_req_data,
  input  logic                  fab_req_credit,

  // FABRIC RESPONSE PINS
  input  logic                  fab_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           fab_rsp_hdr,        // [15:13] is zero and ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BEAT_BITS-1:0]  fab_rsp_data,
  output logic                  fab_rsp_credit,

  // DISPATCH FROM THE LOOKUP
  input  logic                  dispatch_fabric,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            dispatch_kind,      // 0 read for response, 1 write from the write buffer
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ENTRY_BITS-1:0] dispatch_entry,
  input  logic [ID_BITS-1:0]    dispatch_id,
  input  logic [LA_BITS-1:0]    dispatch_line,
  input  logic [1:0]            dispatch_status,
  input  logic                  dispatch_fill,
  output logic                  space,

  // READ-BUFFER SLOT
  output logic                  slot_request,
  input  logic                  slot_grant,
  input  logic [SLOT_BITS-1:0]  slot_index,
  output logic                  slot_respond,
  output logic [ID_BITS-1:0]    slot_id,
  output logic [1:0]            slot_status,
  output logic                  slot_fill,
  output logic                  slot_fill_channel,
  output logic [HADDR_BITS-1:0] slot_fill_address,
  output logic [ENTRY_BITS-1:0] slot_fill_entry,

  // READ DATA TO THE READ BUFFER
  output logic                  fabric_beat_valid,
  output logic [SLOT_BITS-1:0]  fabric_beat_slot,
  output logic                  fabric_beat_upper,
  output logic [BEAT_BITS-1:0]  fabric_beat_data,

  // WRITEBACKS FROM THE READ BUFFER
  input  logic                  writeback_valid,
  output logic                  writeback_ready,
  input  logic [SLOT_BITS-1:0]  writeback_slot,
  input  logic [LA_BITS-1:0]    writeback_line,
  input  logic [WB_BITS-1:0]    writeback_index,
  output logic                  half_read_valid,
  output logic [SLOT_BITS-1:0]  half_read_slot,
  output logic                  half_read_upper,
  input  logic [BEAT_BITS-1:0]  half_read_data,
  input  logic [1:0]            bank_quiet,         // read-buffer bank state for the half-read grant
  input  logic [1:0]            bank_reserved,
  input  logic [1:0]            bank_reserved_fabric,
  input  logic [1:0][5:0]       bank_reserved_slot,

  // WRITE-BUFFER READ PORT
  output logic                  wbuf_read_valid,
  output logic [ENTRY_BITS-1:0] wbuf_read_line,
  output logic                  wbuf_read_upper,
  input  logic                  wbuf_write_valid,   // from mesh_ingress
  input  logic                  wbuf_write_beat,
  input  logic                  hbm_wbuf_valid,     // hbm_cmd's request, which wins
  input  logic                  hbm_wbuf_upper,
  input  logic [BEAT_BITS-1:0]  wbuf_read_data,

  // COMPLETIONS
  output logic                  free_valid,
  output logic [ENTRY_BITS-1:0] free_entry,
  output logic                  done_valid,
  output logic [ID_BITS-1:0]    done_id,
  output logic [1:0]            done_status,
  output logic                  writeback_ack_valid,
  output logic [WB_BITS-1:0]    writeback_ack_index,

  // COUNTS
  output logic                  stray_event,
  output logic [1:0]            fabric_lines
);

  localparam int QUEUE_DEPTH   = 6;
  localparam int QUEUE_POINTER = 3;
  localparam int ERROR_TAGS    = 32;               // tags 32 to 63

  typedef struct packed {
    logic                  write;
    logic                  fill;
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0]            status;
    logic [ID_BITS-1:0]    id;
    logic [LA_BITS-1:0]    line;
  } dispatch_t;

  // TAG EPOCH
  // The epoch counter has no reset, so that it keeps its value through a core
  // reset. It advances in the first cycle after the reset is released and
  // wraps after 2^EPOCH_BITS releases.
  // reset_q is also the unit's registered copy of the core reset, which
  // keeps the reset tree beside the unit.
  logic                  reset_q;
  logic [EPOCH_BITS-1:0] epoch_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
    epoch_q <= epoch_q + EPOCH_BITS'(rst_n && !reset_q);
  end

  // DISPATCH QUEUE
  // A shift queue, so that the head is read straight from entry 0. Each
  // entry has its own clock gate and loads on a shift or on a push into it.
  dispatch_t                 queue [QUEUE_DEPTH];
  logic [QUEUE_POINTER-1:0]  queue_count_q;
  logic [QUEUE_POINTER-1:0]  queue_count_next;
  logic [QUEUE_POINTER-1:0]  push_index;
  dispatch_t                 incoming;
  dispatch_t                 head;
  logic                      head_valid;
  logic                      queue_pop;

  assign incoming.write  = dispatch_kind[0];
  assign incoming.fill   = dispatch_fill;
  assign incoming.entry  = dispatch_entry;
  assign incoming.status = dispatch_status;
  assign incoming.id     = dispatch_id;
  assign incoming.line   = dispatch_line;

  assign push_index = queue_count_q - QUEUE_POINTER'(queue_pop);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    logic      entry_clk;
    logic      push_here;
    dispatch_t record_q;

    assign push_here = dispatch_fabric && (push_index == QUEUE_POINTER'(i));

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_here || (queue_pop && queue_count_q > QUEUE_POINTER'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == QUEUE_DEPTH - 1) begin : gen_last
      always_ff @(posedge entry_clk) begin
        record_q <= incoming;
      end
    end else begin : gen_inner
      always_ff @(posedge entry_clk) begin
        record_q <= push_here ? incoming : queue[i + 1];
      end
    end

    assign queue[i] = record_q;
  end

  assign head       = queue[0];
  assign head_valid = (queue_count_q != '0);

  assign queue_count_next = queue_count_q + QUEUE_POINTER'(dispatch_fabric) - QUEUE_POINTER'(queue_pop);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      queue_count_q <= '0;
      space         <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      space         <= (queue_count_next <= QUEUE_POINTER'(QUEUE_DEPTH - 4));
    end
  end

  // REQUEST CREDITS
  // credit_ok is a flop loaded from the next count, so that the read and
  // write requests to the buffers start from flops. Both of its values are
  // formed ahead of the commit, which comes late from the buffer grants.
  logic       request_credit_in_q;
  logic [5:0] request_credits_q;
  logic [5:0] request_credits_sum;
  logic [5:0] request_credits_next;
  logic       request_commit;
  logic       credit_ok;
  logic       credit_ok_next;
  logic       read_commit;
  logic       write_commit;

  assign request_credits_sum  = request_credits_q + 6'(request_credit_in_q);
  assign request_commit       = read_commit || write_commit;
  assign request_credits_next = request_credits_sum - 6'(request_commit);
  assign credit_ok_next       = request_commit ? (request_credits_sum[5:1] != '0) : (request_credits_sum != '0);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      request_credit_in_q <= 1'b0;
      request_credits_q   <= '0;
      credit_ok           <= 1'b0;
    end else begin
      request_credit_in_q <= fab_req_credit;
      request_credits_q   <= request_credits_next;
      credit_ok           <= credit_ok_next;
    end
  end

  // HELD WRITEBACK
  logic                  writeback_held_q;
  logic [SLOT_BITS-1:0]  writeback_slot_q;
  logic [LA_BITS-1:0]    writeback_line_q;
  logic [WB_BITS-1:0]    writeback_index_q;
  logic                  write_source_q;       // 1 for a metadata-error write from the queue head
  logic                  data_source_q;        // copy of write_source_q for the header select
  logic [7:0]            data_select_q;        // copies of write_source_q for the data select, one per 32 bits
  logic                  writeback_held_next;

  assign writeback_ready     = !writeback_held_q;
  assign writeback_held_next = (writeback_valid && writeback_ready) || (writeback_held_q && !(write_commit && !write_source_q));

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      writeback_held_q <= 1'b0;
    end else begin
      writeback_held_q <= writeback_held_next;
    end
  end

  logic writeback_clk;

  msc_clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (writeback_valid && writeback_ready),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_slot_q  <= writeback_slot;
    writeback_line_q  <= writeback_line;
    writeback_index_q <= writeback_index;
  end

  // WRITE ENGINE
  // Beat 0 is read first and parked in the data register. The header goes
  // out in the cycle after beat 1 is granted, together with beat 0, and
  // beat 1 follows from the read port in the next cycle.
  logic [ERROR_TAGS-1:0] error_mask_q;
  logic                  write_busy_q;
  logic                  header_block_q;
  logic                  pick_head;
  logic                  pick_writeback;
  logic                  beat0_granted;
  logic                  write_try;

  // The head is taken for a write one cycle after it is seen ready, so that
  // the read requests leave from flops. A write waits while an earlier write
  // of its entry has not been acknowledged, because both would use one tag.
  // A write from the head leaves the queue in the cycle after its commit,
  // so the read port grants reach only a few flops and not the queue shift.
  logic head_write_ready_q;
  logic head_write_ready_next;
  logic write_pop_q;

  assign head_write_ready_next = head_valid && head.write && !error_mask_q[head.entry] && !queue_pop
                              && !(write_commit && write_source_q);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      head_write_ready_q <= 1'b0;
      write_pop_q        <= 1'b0;
    end else begin
      head_write_ready_q <= head_write_ready_next;
      write_pop_q        <= write_commit && write_source_q;
    end
  end

  // The read requests and write_try are flops of their own, loaded with the
  // values that the next states give, so that the requests leave for the
  // buffers from flops and write_try drives the header select alone.
  logic write_busy_next;
  logic write_source_next;
  logic write_try_next;
  logic pick_head_next;
  logic write_try_q;
  logic wbuf_read_valid_q;
  logic half_read_valid_q;

  assign pick_head      = head_write_ready_q;
  assign pick_writeback = !pick_head && writeback_held_q;
  assign write_try      = write_try_q;

  assign write_busy_next   = beat0_granted || (write_busy_q && !write_commit);
  assign write_source_next = beat0_granted ? pick_head : write_source_q;
  assign write_try_next    = write_busy_next && credit_ok_next && !write_commit;
  assign pick_head_next    = head_write_ready_next;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_try_q       <= 1'b0;
      wbuf_read_valid_q <= 1'b0;
      half_read_valid_q <= 1'b0;
    end else begin
      write_try_q       <= write_try_next;
      wbuf_read_valid_q <= write_busy_next ? (write_try_next && write_source_next) : pick_head_next;
      half_read_valid_q <= write_busy_next ? (write_try_next && !write_source_next) : (!pick_head_next && writeback_held_next);
    end
  end

  assign wbuf_read_valid = wbuf_read_valid_q;
  assign half_read_valid = half_read_valid_q;

  assign wbuf_read_line  = head.entry;
  assign wbuf_read_upper = write_busy_q;
  assign half_read_slot  = writeback_slot_q;
  assign half_read_upper = write_busy_q;

  // The read buffer grants a lower half whenever no complete line waits for
  // the bank, and an upper half on the reservation that this port's lower
  // half made in the cycle before, or like a lower half when the bank holds
  // no reservation. The grant is formed here by the same rule from the
  // buffer's bank state, so the request does not make a round trip.
  logic half_read_grant;
  logic half_bank;
  logic upper_grant;

  assign half_bank       = half_read_slot[6];
  assign upper_grant     = (bank_reserved_fabric[half_bank] & (bank_reserved_slot[half_bank] == half_read_slot[5:0]))
                         | (!bank_reserved[half_bank] & bank_quiet[half_bank]);
  assign half_read_grant = half_read_valid & (half_read_upper ? upper_grant : bank_quiet[half_bank]);

  // The write buffer grants this port an SRAM that mesh_ingress does not
  // write and hbm_cmd does not read in the cycle. The grant is formed here
  // by the same rule, so it does not make a trip through the buffer.
  logic wbuf_read_grant;
  logic hbm_wbuf_grant;

  assign hbm_wbuf_grant  = hbm_wbuf_valid & !(wbuf_write_valid & (wbuf_write_beat == hbm_wbuf_upper));
  assign wbuf_read_grant = wbuf_read_valid & !(wbuf_write_valid & (wbuf_write_beat == wbuf_read_upper))
                         & !(hbm_wbuf_grant & (hbm_wbuf_upper == wbuf_read_upper));

  assign beat0_granted = !write_busy_q && ((pick_head && wbuf_read_grant) || (pick_writeback && half_read_grant));
  assign write_commit  = write_try && (write_source_q ? wbuf_read_grant : half_read_grant);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_busy_q <= 1'b0;
    end else if (beat0_granted) begin
      write_busy_q <= 1'b1;
    end else if (write_commit) begin
      write_busy_q <= 1'b0;
    end
  end

  // The original is kept too, or synthesis would merge it into a copy.
  (* keep *)
  always_ff @(posedge clk) begin
    if (beat0_granted) begin
      write_source_q <= pick_head;
    end
  end

  // The header select and each 32 bits of the data select take a copy of
  // their own, so that the commit and credit logic sees a flop with a small
  // load. The copies are kept apart in synthesis, which would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (beat0_granted) begin
      data_source_q <= pick_head;
    end
  end

  for (genvar group = 0; group < 8; group++) begin : gen_data_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (beat0_granted) begin
        data_select_q[group] <= pick_head;
      end
    end
  end

  // READ ISSUE
  logic read_try;

  assign read_try     = head_valid && !head.write && credit_ok && !header_block_q && !write_try;
  assign slot_request = read_try;
  assign read_commit  = read_try && slot_grant;
  assign queue_pop    = read_commit || write_pop_q;

  assign slot_respond      = 1'b1;
  assign slot_id           = head.id;
  assign slot_status       = head.status;
  assign slot_fill         = head.fill;
  assign slot_fill_channel = head.line[0];
  assign slot_fill_address = data_haddr(head.line);
  assign slot_fill_entry   = head.entry;

  // REQUEST REGISTERS
  logic                  beat0_return_q;
  logic                  beat1_return_q;
  logic                  request_valid_q;
  logic                  request_data_valid_q;
  logic [63:0]           request_header_q;
  logic [BEAT_BITS-1:0]  request_data_q;
  logic [6:0]            write_tag;
  logic [LA_BITS-1:0]    write_line;

  assign write_tag  = data_source_q ? {2'b01, head.entry} : {3'b000, writeback_index_q};
  assign write_line = data_source_q ? head.line : writeback_line_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      beat0_return_q       <= 1'b0;
      beat1_return_q       <= 1'b0;
      header_block_q       <= 1'b0;
      request_valid_q      <= 1'b0;
      request_data_valid_q <= 1'b0;
    end else begin
      beat0_return_q       <= beat0_granted;
      beat1_return_q       <= write_commit;
      header_block_q       <= write_commit;
      request_valid_q      <= read_commit || write_commit;
      request_data_valid_q <= write_commit || beat1_return_q;
    end
  end

  logic header_clk;
  logic data_clk;

  msc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (read_commit || write_commit),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  msc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat0_return_q || beat1_return_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge header_clk) begin
    if (write_try) begin

      request_header_q <= {11'b0, epoch_q[3:1], write_line, epoch_q[0], write_tag, FOP_WRITE};
    end else begin
      request_header_q <= {11'b0, epoch_q[3:1], head.line, epoch_q[0], slot_index, FOP_READ};
    end
  end

  always_ff @(posedge data_clk) begin
    for (int group = 0; group < 8; group++) begin
      request_data_q[group*32 +: 32] <= data_select_q[group] ? wbuf_read_data[group*32 +: 32] : half_read_data[group*32 +: 32];
    end
  end

  assign fab_req_valid      = request_valid_q;
  assign fab_req_hdr        = request_header_q;
  assign fab_req_data_valid = request_data_valid_q;
  assign fab_req_data       = request_data_q;

  // COMPLETIONS
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      free_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      free_valid <= (read_commit && !head.fill) || (write_commit && write_source_q);
      done_valid <= write_commit && write_source_q;
    end
  end

  always_ff @(posedge clk) begin
    free_entry  <= head.entry;
    done_id     <= head.id;
    done_status <= head.status;
  end

  // RESPONSE REGISTER
  logic                  response_valid_q;
  logic [12:0]           response_header_q;
  logic [BEAT_BITS-1:0]  response_data_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= fab_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_header_q <= fab_rsp_hdr[12:0];
    response_data_q   <= fab_rsp_data;
  end

  // RESPONSE DECODE
  // A read beat 1 or an acknowledge ends a response. A response with an
  // epoch other than the current one, or with a tag that has nothing
  // outstanding, is dropped at its end.
  logic [SLOTS-1:0]      read_mask_q;
  logic [WB_ENTRIES-1:0] writeback_mask_q;
  logic                  response_ack;
  logic [6:0]            response_tag;
  logic [EPOCH_BITS-1:0] response_epoch;
  logic                  response_beat;
  logic                  response_last;
  logic                  tag_live;
  logic                  taken;

  assign response_ack   = response_header_q[0];
  assign response_tag   = response_header_q[7:1];
  assign response_epoch = {response_header_q[12:10], response_header_q[8]};
  assign response_beat  = response_header_q[9];
  assign response_last  = response_ack || response_beat;

  always_comb begin
    if (!response_ack) begin
      tag_live = read_mask_q[response_tag];
    end else if (response_tag[6:4] == 3'b000) begin
      tag_live = writeback_mask_q[response_tag[3:0]];
    end else if (response_tag[6:5] == 2'b01) begin
      tag_live = error_mask_q[response_tag[4:0]];
    end else begin
      tag_live = 1'b0;
    end
  end

  assign taken = response_valid_q && (response_epoch == epoch_q) && tag_live;

  // RESPONSE OUTPUT REGISTERS
  // The mask lookup leaves little of the cycle, so the beat and the
  // acknowledge leave from a second register.
  logic                  beat_valid_q;
  logic [SLOT_BITS-1:0]  beat_slot_q;
  logic                  beat_upper_q;
  logic [BEAT_BITS-1:0]  beat_data_q;
  logic                  ack_valid_q;
  logic [WB_BITS-1:0]    ack_index_q;
  logic                  beat_clk;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      beat_valid_q <= 1'b0;
      ack_valid_q  <= 1'b0;
    end else begin
      beat_valid_q <= taken && !response_ack;
      ack_valid_q  <= taken && response_ack && (response_tag[6:4] == 3'b000);
    end
  end

  always_ff @(posedge clk) begin
    beat_slot_q  <= response_tag;
    beat_upper_q <= response_beat;
    ack_index_q  <= response_tag[3:0];
  end

  msc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (response_valid_q && !response_ack),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= response_data_q;
  end

  assign fabric_beat_valid   = beat_valid_q;
  assign fabric_beat_slot    = beat_slot_q;
  assign fabric_beat_upper   = beat_upper_q;
  assign fabric_beat_data    = beat_data_q;
  assign writeback_ack_valid = ack_valid_q;
  assign writeback_ack_index = ack_index_q;

  // OUTSTANDING MASKS
  // A read's tag is marked open one cycle after its commit, from a register,
  // so the slot grant does not reach the 128 mask flops. Its response cannot
  // come before the request has left the pins.
  logic                 read_open_q;
  logic [SLOT_BITS-1:0] read_open_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      read_open_q <= 1'b0;
    end else begin
      read_open_q <= read_commit;
    end
  end

  always_ff @(posedge clk) begin
    read_open_slot_q <= slot_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      read_mask_q      <= '0;
      writeback_mask_q <= '0;
      error_mask_q     <= '0;
    end else begin
      if (taken && !response_ack && response_beat) begin
        read_mask_q[response_tag] <= 1'b0;
      end
      if (read_open_q) begin
        read_mask_q[read_open_slot_q] <= 1'b1;
      end
      if (taken && response_ack && response_tag[6:4] == 3'b000) begin
        writeback_mask_q[response_tag[3:0]] <= 1'b0;
      end
      if (write_commit && !write_source_q) begin
        writeback_mask_q[writeback_index_q] <= 1'b1;
      end
      if (taken && response_ack && response_tag[6:5] == 2'b01) begin
        error_mask_q[response_tag[4:0]] <= 1'b0;
      end
      if (write_commit && write_source_q) begin
        error_mask_q[head.entry] <= 1'b1;
      end
    end
  end

  // RESPONSE CREDITS
  // The eight initial credits become owed when the startup count reaches
  // 14, so the first is on the pin 16 cycles after the unit leaves reset. Every
  // response that ends, taken or dropped, owes one more.
  logic [3:0] startup_count_q;
  logic [3:0] owed_q;
  logic       response_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      startup_count_q   <= '0;
      owed_q            <= '0;
      response_credit_q <= 1'b0;
    end else begin
      if (startup_count_q != 4'd15) begin
        startup_count_q <= startup_count_q + 1'b1;
      end
      owed_q            <= owed_q + ((startup_count_q == 4'd14) ? 4'd8 : 4'd0) + 4'(response_valid_q && response_last) - 4'(owed_q != '0);
      response_credit_q <= (owed_q != '0);
    end
  end

  assign fab_rsp_credit = response_credit_q;

  // COUNTS
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      stray_event  <= 1'b0;
      fabric_lines <= '0;
    end else begin
      stray_event  <= response_valid_q && response_last && !taken;
      fabric_lines <= 2'(taken && !response_ack && response_beat) + 2'(write_commit);
    end
  end

endmodule
