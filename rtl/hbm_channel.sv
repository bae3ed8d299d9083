// Command queues, lane issue and read returns of one pseudo-channel.
module hbm_channel
  import msc_pkg::*;
#(
  parameter logic CHANNEL    = 1'b0,
  parameter int   READ_DEPTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // DISPATCH
  input  logic                  dispatch_read,
  input  logic                  dispatch_write,
  input  logic [HADDR_BITS-1:0] dispatch_address,
  input  logic [ENTRY_BITS-1:0] dispatch_entry,
  input  logic [ID_BITS-1:0]    dispatch_id,
  input  logic [1:0]            dispatch_status,
  output logic                  space_next,

  // MISS CONTROL
  input  logic                  miss_push,
  input  logic [1:0]            miss_kind,
  input  logic [HADDR_BITS-1:0] miss_address,
  input  logic [63:0]           miss_word,
  input  logic [7:0]            miss_mask,
  input  logic [WB_BITS-1:0]    miss_tag,
  input  logic [LA_BITS-1:0]    miss_line,
  output logic                  miss_room_next,

  // FILLS
  input  logic                  fill_push,
  input  logic [SLOT_BITS-1:0]  fill_slot,
  input  logic [HADDR_BITS-1:0] fill_address,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  output logic                  fill_room_next,

  // READ-BUFFER SLOT
  output logic                  slot_request,
  input  logic                  slot_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOT_BITS-1:0]  slot_index,     // its bank bit is the channel
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  slot_respond,
  output logic [ID_BITS-1:0]    slot_id,
  output logic [1:0]            slot_status,
  output logic                  slot_writeback,
  output logic [WB_BITS-1:0]    slot_writeback_index,

  // HALF-LINE READS
  output logic                  half_read_valid,
  output logic [SLOT_BITS-1:0]  half_read_slot,
  output logic                  half_read_upper,
  input  logic                  half_read_grant,
  input  logic [BEAT_BITS-1:0]  half_read_data,

  // WRITE BUFFER
  output logic                  wbuf_request,   // beat 0, may be refused
  output logic                  wbuf_second,    // beat 1, always granted
  output logic [ENTRY_BITS-1:0] wbuf_line,
  input  logic                  wbuf_go,
  input  logic [BEAT_BITS-1:0]  wbuf_data,

  // LANE
  output logic                  lane_valid,
  output logic [47:0]           lane_cmd,
  output logic [BEAT_BITS-1:0]  lane_data,

  // READ RETURN
  input  logic                  beat_valid,
  input  logic [BEAT_BITS-1:0]  beat_data,
  output logic                  channel_beat_valid,
  output logic [SLOT_BITS-1:0]  channel_beat_slot,
  output logic                  channel_beat_upper,
  output logic                  channel_meta_lower,
  input  logic [BEAT_BITS-1:0]  meta_lower_data,
  output logic                  meta_valid,
  output logic [WB_BITS-1:0]    meta_tag,
  output logic [LINE_BITS-1:0]  meta_line,

  // EVENTS
  output logic                  free_valid,
  output logic [ENTRY_BITS-1:0] free_entry,
  output logic                  done_valid,
  output logic [ID_BITS-1:0]    done_id,
  output logic [1:0]            done_status
);

  localparam int DISPATCH_DEPTH = 8;
  localparam int DISPATCH_SPACE = 4;
  localparam int FILL_DEPTH     = 2;
  localparam int ORDER_DEPTH    = 16;
  localparam int READ_BITS      = $clog2(READ_DEPTH);
  localparam int GROUPS         = 8;
  localparam int GROUP_BITS     = BEAT_BITS / GROUPS;

  localparam logic [1:0] FROM_DISPATCH = 2'd0;
  localparam logic [1:0] FROM_MISS     = 2'd1;
  localparam logic [1:0] FROM_FILL     = 2'd2;

  localparam logic [1:0] MISS_META_READ  = 2'd0;
  localparam logic [1:0] MISS_META_WRITE = 2'd1;
  localparam logic [1:0] MISS_WRITEBACK  = 2'd2;
  localparam logic [1:0] MISS_INIT       = 2'd3;

  localparam logic [1:0] SECOND_WBUF = 2'd0;
  localparam logic [1:0] SECOND_HALF = 2'd1;
  localparam logic [1:0] SECOND_MISS = 2'd2;

  typedef struct packed {
    logic                  write;
    logic [HADDR_BITS-1:0] address;
    logic [ENTRY_BITS-1:0] entry;
    logic [ID_BITS-1:0]    id;
    logic [1:0]            status;
  } dispatch_t;

  typedef struct packed {
    logic [1:0]            kind;
    logic [HADDR_BITS-1:0] address;
    logic [63:0]           payload;   // masked-write word, or writeback line
    logic [7:0]            mask;
    logic [WB_BITS-1:0]    tag;
  } miss_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0]  slot;
    logic [HADDR_BITS-1:0] address;
    logic [ENTRY_BITS-1:0] entry;
  } fill_t;

  // QUEUE STATE
  dispatch_t                      dispatch_fifo [DISPATCH_DEPTH];
  logic [2:0]                     dispatch_head_q;
  logic [2:0]                     dispatch_head_next;
  dispatch_t                      queued_head_q;           // dispatch_fifo at the head
  dispatch_t                      queued_head_next;
  logic                           head_write_next;         // write flag of the next dispatch head
  logic [3:0]                     dispatch_count_q;
  logic [3:0]                     dispatch_count_next;
  logic                           dispatch_push;
  logic                           dispatch_pop;

  miss_t                          miss_entry [2];
  logic [1:0]                     miss_valid_q;
  logic [1:0]                     miss_valid_next;
  logic                           miss_write_q;
  logic                           miss_write_next;
  logic                           miss_issue_q;
  logic                           miss_issue_next;
  logic [1:0]                     miss_kind_next;          // kind of the next miss head

  fill_t                          fill_fifo [FILL_DEPTH];
  logic                           fill_head_q;
  logic [SLOT_BITS-1:0]           fill_head_slot_q;        // slot of the head fill, for the half-line reads
  logic [1:0]                     fill_count_q;
  logic [1:0]                     fill_count_next;
  logic                           fill_pop;

  logic [1:0]                     order_q [ORDER_DEPTH];
  logic [3:0]                     order_head_q;
  logic [4:0]                     order_count_q;
  logic [3:0]                     order_tail;
  logic [1:0]                     order_pushes;
  logic [1:0]                     order_code [3];
  logic [1:0]                     order_head_code_q;       // order_q at the head
  logic [1:0]                     order_head_code_next;
  logic                           order_empty_q;           // order_count_q is zero
  logic [4:0]                     order_count_next;
  logic                           order_pop;

  // ISSUE
  logic                           bypass;
  logic                           write_candidate;         // a write may ask for its beat 0
  logic                           write_taken;             // a bypassed write's beat 0 read is granted
  dispatch_t                      dispatch_head;
  miss_t                          miss_head;
  fill_t                          fill_head;
  logic [HADDR_BITS-1:0]          queued_address;          // address of the queued head
  logic [HADDR_BITS-1:0]          lane_address;
  logic                           is_response_read;
  logic                           is_write_q;              // head is a write dispatch, formed a cycle ahead
  logic                           is_write_next;
  logic                           head_direct_q;           // is_meta_write or is_init, a cycle ahead
  logic                           head_direct_next;
  logic                           dispatch_read_q;         // head is a read dispatch, a cycle ahead
  logic                           head_meta_read_q;        // is_meta_read, a cycle ahead
  logic                           head_writeback_q;        // is_writeback, a cycle ahead
  logic                           head_fill_q;             // is_fill, a cycle ahead
  logic                           half_ask_q;              // half_read_valid, a cycle ahead
  logic                           is_miss;
  logic                           is_meta_read;
  logic                           is_meta_write;
  logic                           is_writeback;
  logic                           is_fill;
  logic                           is_read;
  logic                           needs_slot;
  logic                           lane_free;
  logic                           read_room;
  logic                           issue_read;
  logic                           issue_direct;
  logic                           prefetch;
  logic                           fill_asked_q;            // a fill lower half was asked for
  logic                           fill_granted;            // its grant and data arrive now
  logic                           write_stage;
  logic                           pop;

  // Write stage: the data of beat 0 arrives and the command leaves. A write
  // from the write buffer is staged in registers. A fill stays at the head
  // of its queue until its lower half arrives.
  logic                           write_stage_q;
  logic [HADDR_BITS-1:0]          stage_address_q;
  logic [ENTRY_BITS-1:0]          stage_entry_q;
  logic [ID_BITS-1:0]             stage_id_q;
  logic [1:0]                     stage_status_q;

  // Second-beat stage: beat 1 of the write issued in the last cycle.
  logic                           second_stage_q;
  logic [1:0]                     second_source_q;
  logic                           second_entry_q;

  // LANE DATA
  logic [GROUPS-1:0]              pattern_select_q;        // miss entry of the pattern, one copy per group
  logic                           pattern_select_next;
  logic [GROUPS-1:0]              from_wbuf_q;
  logic [GROUPS-1:0]              from_pattern_q;
  logic                           from_wbuf_next;
  logic                           from_pattern_next;
  logic [1:0]                     command_op;

  // READ RETURNS
  logic [6:0]                     read_queue [READ_DEPTH];  // {meta, slot or tag}
  logic [READ_BITS-1:0]           read_head_q;
  logic [READ_BITS:0]             read_count_q;
  logic                           read_pending_q;          // read_count_q is not zero
  logic                           read_room_q;             // read_count_q is below READ_DEPTH
  logic [READ_BITS-1:0]           read_tail;
  logic                           read_beat_q;             // next beat is the upper half
  logic [6:0]                     read_head_value;         // read_queue at the head
  logic [6:0]                     read_write_value;
  logic                           read_advance;

  logic                           returning;
  logic                           meta_lower_enable;
  logic                           meta_head_q;             // head read is a metadata read

  // CANDIDATE
  // A dispatch goes straight to issue when nothing older waits. A read hit
  // reaches the lane launch register in the cycle after the lookup result.
  // A write asks for its beat 0 in that cycle, with the line from the
  // lookup result register, and its command follows in the next cycle.
  assign bypass          = order_empty_q & dispatch_read;

  always_comb begin
    if (order_empty_q) begin
      dispatch_head.write   = dispatch_write;
      dispatch_head.address = dispatch_address;
      dispatch_head.entry   = dispatch_entry;
      dispatch_head.id      = dispatch_id;
      dispatch_head.status  = dispatch_status;
    end else begin
      dispatch_head = queued_head_q;
    end
  end

  assign miss_head = miss_entry[miss_issue_q];
  assign fill_head = fill_fifo[fill_head_q];

  // The bypass chooses the lane address last, so that the dispatch from
  // the lookup result meets only the final select.
  always_comb begin
    case (order_head_code_q)
      FROM_MISS: queued_address = miss_head.address;
      FROM_FILL: queued_address = fill_head.address;
      default:   queued_address = queued_head_q.address;
    endcase
  end

  assign is_response_read = bypass | dispatch_read_q;

  assign is_miss          = (order_count_q != 5'd0) & (order_head_code_q == FROM_MISS);

  assign is_meta_read     = head_meta_read_q;
  assign is_meta_write    = is_miss & (miss_head.kind == MISS_META_WRITE);
  assign is_writeback     = head_writeback_q;
  assign is_fill          = head_fill_q;
  assign is_read          = is_response_read | is_meta_read | is_writeback;
  assign needs_slot       = is_response_read | is_writeback;

  // ISSUE
  // A write command takes the lane for its cycle and beat 1 for the next.
  // A read may go in the beat 1 cycle, a write may not. The read buffer
  // answers a half-line read in the next cycle, with the data, so a fill
  // asks for its lower half and issues when the grant comes back.
  // The issue is formed for the queued head and for the read bypass apart,
  // and the bypass, which arrives last from the lookup, picks between them.
  logic issue_queued;       // issue_read without the bypass
  logic issue_bypass;       // issue_read of a bypassed read
  logic pop_queued;         // pop without the bypass

  assign fill_granted = fill_asked_q & half_read_grant;
  assign write_stage  = write_stage_q | fill_granted;
  assign lane_free    = !write_stage;
  assign read_room    = read_room_q;
  assign slot_request = needs_slot & lane_free & read_room;
  assign issue_queued = (dispatch_read_q | is_meta_read | is_writeback) & lane_free & read_room
                      & (!(dispatch_read_q | is_writeback) | slot_grant);
  assign issue_bypass = lane_free & read_room & slot_grant;
  assign issue_read   = bypass ? issue_bypass : issue_queued;
  assign issue_direct = head_direct_q & lane_free & !second_stage_q;
  assign write_candidate = order_empty_q ? dispatch_write : is_write_q;
  assign wbuf_request = write_candidate & lane_free;
  assign prefetch     = wbuf_request & wbuf_go;
  assign write_taken  = order_empty_q & prefetch;
  assign pop_queued   = issue_queued | issue_direct | (is_write_q & lane_free & wbuf_go) | fill_granted;
  assign pop          = bypass ? (issue_bypass | issue_direct | prefetch | fill_granted) : pop_queued;

  assign slot_respond         = is_response_read;
  assign slot_id              = dispatch_head.id;
  assign slot_status          = dispatch_head.status;
  assign slot_writeback       = is_writeback;
  assign slot_writeback_index = miss_head.tag;

  // A fill that heads the queue asks in every cycle without a write stage:
  // for the lower half, and for the upper half in the cycle of the lower
  // half's grant, which never meets a write stage. The valid is therefore
  // (is_fill & lane_free) | fill_granted formed a cycle ahead in a flop of
  // its own, and the grant reaches only the upper flag.
  assign half_read_valid = half_ask_q;
  assign half_read_upper = fill_granted;
  assign half_read_slot  = fill_head_slot_q;

  assign wbuf_second = write_stage_q;
  assign wbuf_line   = write_stage_q ? stage_entry_q : dispatch_head.entry;

  // WRITE STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_asked_q   <= 1'b0;
      write_stage_q  <= 1'b0;
      second_stage_q <= 1'b0;
    end else begin
      fill_asked_q   <= is_fill & lane_free;
      write_stage_q  <= prefetch;
      second_stage_q <= write_stage | issue_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch) begin
      stage_address_q <= order_empty_q ? dispatch_address : queued_address;
      stage_entry_q   <= dispatch_head.entry;
      stage_id_q      <= dispatch_head.id;
      stage_status_q  <= dispatch_head.status;
    end
  end

  always_ff @(posedge clk) begin
    if (write_stage_q) begin
      second_source_q <= SECOND_WBUF;
    end else if (fill_granted) begin
      second_source_q <= SECOND_HALF;
    end else begin
      second_source_q <= SECOND_MISS;
    end
    second_entry_q <= miss_issue_q;
  end

  // LANE
  assign lane_valid = write_stage | issue_read | issue_direct;

  always_comb begin
    if (write_stage) begin
      command_op = HOP_WRITE;
    end else if (is_read) begin
      command_op = HOP_READ;
    end else if (is_meta_write) begin
      command_op = HOP_MWRITE;
    end else begin
      command_op = HOP_WRITE;
    end
  end

  always_comb begin
    if (bypass & !write_stage_q) begin
      lane_address = dispatch_address;
    end else if (write_stage_q) begin
      lane_address = stage_address_q;
    end else begin
      lane_address = queued_address;
    end
  end

  assign lane_cmd = {14'd0,
                     (!write_stage & is_meta_write) ? miss_head.mask : 8'd0,
                     lane_address,
                     command_op};

  // Metadata writes carry their word at its place in the line. Initialization
  // writes the invalid word of each of the line's eight frames. The entry
  // that gives the pattern is the one issued in the cycle before for beat 1
  // and the miss head otherwise, so its select is registered a cycle ahead.
  assign pattern_select_next = (write_stage | issue_direct) ? miss_issue_q : miss_issue_next;

  // The read buffer drives zero half-line data unless it granted this
  // channel a read in the cycle before, so the half needs no select and its
  // grant stays off the 256-bit mux. A granted fill half is never met by a
  // write stage or a metadata write, because the fill heads the order queue
  // in the cycle it was asked for, so the half is zero whenever the pattern
  // is selected and the two are ORed.
  // Both selects are registered from the issue decision of the cycle before,
  // with one copy for each group of lane bits, kept apart in synthesis.
  assign from_wbuf_next    = prefetch | write_stage_q;
  assign from_pattern_next = issue_direct | (head_direct_next & !prefetch & !write_stage);

  for (genvar group = 0; group < GROUPS; group++) begin : gen_lane_select
    localparam int WORD = group * GROUP_BITS / 64;
    localparam int LOW  = group * GROUP_BITS % 64;

    miss_t                 source;
    logic [2:0]            position;
    logic [63:0]           invalid;
    logic [GROUP_BITS-1:0] pattern;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        from_wbuf_q[group]      <= 1'b0;
        from_pattern_q[group]   <= 1'b0;
        pattern_select_q[group] <= 1'b0;
      end else begin
        from_wbuf_q[group]      <= from_wbuf_next;
        from_pattern_q[group]   <= from_pattern_next;
        pattern_select_q[group] <= pattern_select_next;
      end
    end

    assign source   = miss_entry[pattern_select_q[group]];
    assign position = {second_stage_q, 2'(WORD)};
    assign invalid  = invalid_word({source.address[15:0], CHANNEL, position});

    always_comb begin
      if (source.kind == MISS_INIT) begin
        pattern = invalid[LOW +: GROUP_BITS];
      end else if (source.mask[position]) begin
        pattern = source.payload[LOW +: GROUP_BITS];
      end else begin
        pattern = '0;
      end
    end

    assign lane_data[group*GROUP_BITS +: GROUP_BITS] = from_wbuf_q[group] ? wbuf_data[group*GROUP_BITS +: GROUP_BITS]
                                                     : half_read_data[group*GROUP_BITS +: GROUP_BITS]
                                                       | ({GROUP_BITS{from_pattern_q[group]}} & pattern);
  end

  // EVENTS
  // The entry free leaves from a register, so the issue decision stays
  // inside the unit. A later free only holds the entry a cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= write_stage | (issue_read & is_response_read);
    end
  end

  always_ff @(posedge clk) begin
    if (write_stage_q) begin
      free_entry <= stage_entry_q;
    end else if (fill_granted) begin
      free_entry <= fill_head.entry;
    end else begin
      free_entry <= dispatch_head.entry;
    end
  end

  assign done_valid  = write_stage_q;
  assign done_id     = stage_id_q;
  assign done_status = stage_status_q;

  // DISPATCH QUEUE
  assign dispatch_push       = (dispatch_write & !write_taken) | (dispatch_read & !(order_empty_q & pop));
  assign dispatch_pop        = !bypass & pop_queued & (order_count_q != 5'd0) & (order_head_code_q == FROM_DISPATCH);
  assign dispatch_count_next = dispatch_count_q + 4'(dispatch_push) - 4'(dispatch_pop);
  assign space_next          = dispatch_count_next <= 4'(DISPATCH_DEPTH - DISPATCH_SPACE);

  for (genvar index = 0; index < DISPATCH_DEPTH; index++) begin : gen_dispatch
    logic      write;
    logic      entry_clk;
    dispatch_t entry_q;

    assign write = dispatch_push & (3'(dispatch_head_q + dispatch_count_q[2:0]) == 3'(index));

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q.write   <= dispatch_write;
      entry_q.address <= dispatch_address;
      entry_q.entry   <= dispatch_entry;
      entry_q.id      <= dispatch_id;
      entry_q.status  <= dispatch_status;
    end

    assign dispatch_fifo[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_head_q  <= '0;
      dispatch_count_q <= '0;
    end else begin
      dispatch_head_q  <= dispatch_head_next;
      dispatch_count_q <= dispatch_count_next;
    end
  end

  // The head entry is kept in a register of its own, so that the write-buffer
  // line, the slot ID, the staged fields and the lane address do not start
  // with an 8-way read. The entry behind the head is read from flops, and
  // the pop chooses between it and the present head last. A push into the
  // place that becomes the head is taken from the arrival.
  dispatch_t dispatch_arrival;
  dispatch_t head_stay;
  dispatch_t head_advance;

  assign dispatch_arrival = '{write: dispatch_write, address: dispatch_address, entry: dispatch_entry,
                              id: dispatch_id, status: dispatch_status};
  assign head_stay        = (dispatch_push & (dispatch_count_q[2:0] == 3'd0)) ? dispatch_arrival : queued_head_q;
  assign head_advance     = (dispatch_push & (dispatch_count_q[2:0] == 3'd1)) ? dispatch_arrival
                                                                               : dispatch_fifo[3'(dispatch_head_q + 3'd1)];
  assign queued_head_next = dispatch_pop ? head_advance : head_stay;

  always_ff @(posedge clk) begin
    queued_head_q <= queued_head_next;
  end

  // MISS ENTRIES
  // A metadata or initialization write keeps its entry until beat 1 has left.
  always_comb begin
    miss_valid_next = miss_valid_q;
    if (issue_read & is_miss) begin
      miss_valid_next[miss_issue_q] = 1'b0;
    end
    if (second_stage_q & (second_source_q == SECOND_MISS)) begin
      miss_valid_next[second_entry_q] = 1'b0;
    end
    if (miss_push) begin
      miss_valid_next[miss_write_q] = 1'b1;
    end
  end

  assign miss_write_next = miss_write_q ^ miss_push;
  assign miss_room_next  = !miss_valid_next[miss_write_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid_q <= '0;
      miss_write_q <= 1'b0;
      miss_issue_q <= 1'b0;
    end else begin
      miss_valid_q <= miss_valid_next;
      miss_write_q <= miss_write_next;
      miss_issue_q <= miss_issue_next;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : gen_miss
    logic  entry_clk;
    miss_t entry_q;

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (miss_push & (miss_write_q == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q.kind    <= miss_kind;
      entry_q.address <= miss_address;
      entry_q.payload <= (miss_kind == MISS_WRITEBACK) ? 64'(miss_line) : miss_word;
      entry_q.mask    <= miss_mask;
      entry_q.tag     <= miss_tag;
    end

    assign miss_entry[index] = entry_q;
  end

  // FILL QUEUE
  assign fill_pop        = fill_granted;

  assign fill_count_next = fill_count_q + 2'(fill_push) - 2'(fill_pop);
  assign fill_room_next  = fill_count_next < 2'(FILL_DEPTH);

  for (genvar index = 0; index < FILL_DEPTH; index++) begin : gen_fill
    logic  entry_clk;
    fill_t entry_q;

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_push & (1'(fill_head_q + fill_count_q[0]) == 1'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q.slot    <= fill_slot;
      entry_q.address <= fill_address;
      entry_q.entry   <= fill_entry;
    end

    assign fill_fifo[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_head_q  <= 1'b0;
      fill_count_q <= '0;
    end else begin
      fill_head_q  <= fill_head_q ^ fill_pop;
      fill_count_q <= fill_count_next;
    end
  end

  // The head's slot is kept in a register of its own, so that the half-line
  // request does not start with the head select. A push into the place that
  // becomes the head is taken from the arrival.
  logic fill_head_next;

  assign fill_head_next = fill_head_q ^ fill_pop;

  always_ff @(posedge clk) begin
    if (fill_push & (1'(fill_head_q + fill_count_q[0]) == fill_head_next)) begin
      fill_head_slot_q <= fill_slot;
    end else begin
      fill_head_slot_q <= fill_fifo[fill_head_next].slot;
    end
  end

  // ORDER QUEUE
  // Commands leave in the order they arrived. Arrivals in one cycle are
  // ordered miss, fill, dispatch, except that a dispatch which goes straight
  // to issue leaves ahead of them, so the bypass does not wait for the miss
  // and fill ports. It needs no order against them. The only writes among
  // misses go to the metadata region, a fill of the dispatch's line is
  // issued before the dispatch can be looked up, and a writeback read of
  // its frame reaches the queue before the frame's entry is rewritten.

  assign order_pop        = !bypass & pop_queued;
  assign order_count_next = order_count_q + 5'(order_pushes) - 5'(order_pop);
  assign order_pushes  = 2'(miss_push) + 2'(fill_push) + 2'(dispatch_push);
  assign order_tail    = order_head_q + order_count_q[3:0];
  assign order_code[0] = miss_push ? FROM_MISS : (fill_push ? FROM_FILL : FROM_DISPATCH);
  assign order_code[1] = (miss_push & fill_push) ? FROM_FILL : FROM_DISPATCH;
  assign order_code[2] = FROM_DISPATCH;

  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 3; offset++) begin
      if (order_pushes > 2'(offset)) begin
        order_q[4'(order_tail + 4'(offset))] <= order_code[offset];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head_q  <= '0;
      order_count_q <= '0;
    end else begin
      order_head_q  <= order_head_q + 4'(order_pop);
      order_count_q <= order_count_next;
    end
  end

  // The head's code is kept in its own register, so that the issue decision
  // does not start with a 16-way read. A push into an empty place at the
  // head is taken from the arrivals.
  always_comb begin
    if (order_pop) begin
      order_head_code_next = (order_count_q > 5'd1) ? order_q[4'(order_head_q + 4'd1)] : order_code[0];
    end else if (order_count_q == 5'd0) begin
      order_head_code_next = order_code[0];
    end else begin
      order_head_code_next = order_head_code_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head_code_q <= FROM_DISPATCH;
    end else begin
      order_head_code_q <= order_head_code_next;
    end
  end

  // HEAD KIND A CYCLE AHEAD
  // The kind of the next head is registered, so that the issue decision,
  // the write-buffer read and the lane data selects start from flops. A
  // push into the place that becomes the head is taken from the arrival.
  // The order queue is empty after this cycle only when nothing arrives and
  // nothing but its last command leaves, which needs no adder.
  logic head_any_next;

  assign head_any_next = (order_count_q > 5'd1) | ((order_count_q == 5'd1) & !order_pop)
                       | miss_push | fill_push | dispatch_push;
  assign dispatch_head_next = dispatch_head_q + 3'(dispatch_pop);
  assign head_write_next    = queued_head_next.write;
  assign miss_issue_next    = miss_issue_q ^ (pop & is_miss);
  assign miss_kind_next     = (miss_push & (miss_write_q == miss_issue_next)) ? miss_kind : miss_entry[miss_issue_next].kind;

  assign is_write_next    = head_any_next & (order_head_code_next == FROM_DISPATCH) & head_write_next;
  assign head_direct_next = head_any_next & (order_head_code_next == FROM_MISS)
                          & ((miss_kind_next == MISS_META_WRITE) | (miss_kind_next == MISS_INIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_empty_q    <= 1'b1;
      is_write_q       <= 1'b0;
      head_direct_q    <= 1'b0;
      dispatch_read_q  <= 1'b0;
      head_meta_read_q <= 1'b0;
      head_writeback_q <= 1'b0;
      head_fill_q      <= 1'b0;
      half_ask_q       <= 1'b0;
    end else begin
      order_empty_q    <= !head_any_next;
      is_write_q       <= is_write_next;
      head_direct_q    <= head_direct_next;
      dispatch_read_q  <= head_any_next & (order_head_code_next == FROM_DISPATCH) & !head_write_next;
      head_meta_read_q <= head_any_next & (order_head_code_next == FROM_MISS) & (miss_kind_next == MISS_META_READ);
      head_writeback_q <= head_any_next & (order_head_code_next == FROM_MISS) & (miss_kind_next == MISS_WRITEBACK);
      head_fill_q      <= head_any_next & (order_head_code_next == FROM_FILL);
      half_ask_q       <= head_any_next & (order_head_code_next == FROM_FILL) & !prefetch;
    end
  end

  // READ-SLOT QUEUE
  // Each read returns two beats in command order, lower half first.
  assign read_tail        = read_head_q + read_count_q[READ_BITS-1:0];
  assign returning        = beat_valid & read_pending_q;
  assign read_advance     = returning & read_beat_q;
  assign read_write_value = is_meta_read ? {1'b1, 2'b00, miss_head.tag} : {1'b0, slot_index[5:0]};

  for (genvar index = 0; index < READ_DEPTH; index++) begin : gen_read_queue
    logic       entry_clk;
    logic [6:0] entry_q;

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_read & (read_tail == READ_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= read_write_value;
    end

    assign read_queue[index] = entry_q;
  end

  // The beats to the read buffer and the read issue start from flops that
  // tell whether a read is outstanding and whether one more fits, not from
  // compares of the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head_q    <= '0;
      read_count_q   <= '0;
      read_pending_q <= 1'b0;
      read_room_q    <= 1'b1;
      read_beat_q    <= 1'b0;
    end else begin
      read_head_q    <= read_head_q + READ_BITS'(read_advance);
      read_count_q   <= read_count_q + (READ_BITS+1)'(issue_read) - (READ_BITS+1)'(read_advance);
      read_pending_q <= (read_count_q > (READ_BITS+1)'(1)) | ((read_count_q == (READ_BITS+1)'(1)) & !read_advance) | issue_read;
      read_room_q    <= (read_count_q < (READ_BITS+1)'(READ_DEPTH - 1))
                      | ((read_count_q == (READ_BITS+1)'(READ_DEPTH - 1)) & (read_advance | !issue_read))
                      | ((read_count_q == (READ_BITS+1)'(READ_DEPTH)) & read_advance);
      read_beat_q    <= read_beat_q ^ returning;
    end
  end

  // The head entry is kept in its own register, so that the beats to the
  // read buffer and miss_ctl do not start with a 64-way read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head_value <= '0;
    end else if (read_advance) begin
      read_head_value <= (read_count_q > (READ_BITS+1)'(1)) ? read_queue[READ_BITS'(read_head_q + 1'b1)] : read_write_value;
    end else if (read_count_q == '0) begin
      read_head_value <= read_write_value;
    end
  end

  assign channel_beat_valid = returning & !read_head_value[6];
  assign channel_beat_slot  = {CHANNEL, read_head_value[5:0]};
  assign channel_beat_upper = read_beat_q;

  // The lower half of a metadata line waits in the read buffer's line
  // register of this channel, which holds no line between the two beats.
  assign meta_lower_enable  = returning & read_head_value[6] & !read_beat_q;
  assign channel_meta_lower = meta_lower_enable;

  // The head entry is decoded at the lower beat and held for the upper one.
  // The head stays in place between the two beats, so meta_tag is read from
  // it and holds from the lower beat on, which lets miss_ctl register its
  // word select at the lower beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_head_q <= 1'b0;
    end else if (returning & !read_beat_q) begin
      meta_head_q <= read_head_value[6];
    end
  end

  assign meta_valid = beat_valid & read_beat_q & meta_head_q;
  assign meta_tag   = read_head_value[WB_BITS-1:0];
  assign meta_line  = {beat_data, meta_lower_data};

endmodule
