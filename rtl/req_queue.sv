// Request queue with age and same-line matrices and the lookup issue choice.
module req_queue
  import msc_pkg::*;
#(
  parameter int REQ_DEPTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [4:0]            slice_number,

  // NEW REQUEST (E0)
  input  logic                  new_valid,
  input  logic                  new_pick_valid,
  input  logic [SET_BITS-1:0]   new_pick_set,
  input  logic [1:0]            new_op,
  input  logic [ID_BITS-1:0]    new_id,
  input  logic [LA_BITS-1:0]    new_line,
  input  logic [1:0]            new_status,
  output logic [ENTRY_BITS-1:0] alloc_entry,
  output logic [ENTRY_BITS:0]   free_entries,

  // LOOKUP ISSUE
  input  logic                  issue_grant,
  input  logic                  lookup_hold,          // no lookup issues in the next cycle
  input  logic                  op_entry_valid,
  input  logic [ENTRY_BITS-1:0] op_entry,
  output logic                  pick_valid,
  output logic [SET_BITS-1:0]   pick_set,

  // ISSUED REQUEST (E1)
  output logic                  lookup_valid,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  output logic                  lookup_write,
  output logic [LA_BITS-1:0]    lookup_line,
  output logic [15:0]           lookup_line_select,   // lookup_line[3:0], one-hot
  output logic [1:0]            lookup_status,
  output logic                  lookup_meta_error,
  output logic                  lookup_hazard,
  input  logic [ENTRY_BITS-1:0] id_read_entry,
  output logic [ID_BITS-1:0]    id_read,

  // LOOKUP RESULT (E3)
  input  logic                  result_valid,
  input  logic [ENTRY_BITS-1:0] result_entry,
  input  logic [2:0]            result_state,
  input  logic [1:0]            result_way,
  input  logic                  result_meta_error,
  input  logic                  wake,

  // FREES
  input  logic [3:0]                 free_valid,
  input  logic [3:0][ENTRY_BITS-1:0] free_entry,
  input  logic                  writeback_ack_valid,
  input  logic                  writeback_empty,

  // FRAME QUERIES
  input  logic [SET_BITS-1:0]   pin_set,
  output logic [WAYS-1:0]       pin_ways,
  input  logic [FRAME_BITS-1:0] held_frame,
  output logic                  held,

  // STATUS
  input  logic                  miss_idle,
  output logic                  idle,
  output logic                  settled               // no entry between issue and its command
);

  // LOCAL RESET
  // The core reset is registered in each unit, so that its tree starts
  // beside the flops it resets.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Entry states, shared with tag_pipe. State 4 holds an entry for its
  // frame's replacement, which no wake releases.
  localparam logic [2:0] S_FREE      = 3'd0;
  localparam logic [2:0] S_WAITING   = 3'd1;
  localparam logic [2:0] S_IN_PIPE   = 3'd2;
  localparam logic [2:0] S_SLEEPING  = 3'd3;
  localparam logic [2:0] S_HELD      = 3'd4;
  localparam logic [2:0] S_WB_WAIT   = 3'd5;
  localparam logic [2:0] S_COMMAND   = 3'd6;
  localparam logic [2:0] S_FILL_WAIT = 3'd7;

  localparam int INDEX_BITS = $clog2(REQ_DEPTH);

  // ENTRIES
  logic [REQ_DEPTH-1:0][2:0]            state_q;
  logic [REQ_DEPTH-1:0]                 write_q;
  logic [REQ_DEPTH-1:0][ID_BITS-1:0]    id_q;
  logic [REQ_DEPTH-1:0][LA_BITS-1:0]    line_q;
  logic [REQ_DEPTH-1:0][1:0]            status_q;
  logic [REQ_DEPTH-1:0]                 meta_error_q;
  logic [REQ_DEPTH-1:0][1:0]            way_q;
  logic [REQ_DEPTH-1:0][REQ_DEPTH-1:0]  older;         // [i][j]: j is older than i
  logic [REQ_DEPTH-1:0]                 line_wait_q;   // an older entry holds the line
  logic [REQ_DEPTH-1:0][INDEX_BITS-1:0] line_before_q; // the youngest such entry
  logic [REQ_DEPTH-1:0]                 line_last_q;   // youngest ordered entry of its line

  logic [REQ_DEPTH-1:0] busy;
  logic [REQ_DEPTH-1:0] freed;
  logic [REQ_DEPTH-1:0] ordered;

  // Frees arrive from the far side of the floorplan, so they are registered
  // here and an entry leaves the cycle after its free.
  logic [3:0]                 free_valid_q;
  logic [3:0][INDEX_BITS-1:0] free_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      free_valid_q <= '0;
    end else begin
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      free_entry_q[k] <= free_entry[k][INDEX_BITS-1:0];
    end
  end

  always_comb begin
    freed = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (free_valid_q[k] && free_entry_q[k] == INDEX_BITS'(i)) begin
          freed[i] = 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : gen_busy
    assign busy[i]    = state_q[i] != S_FREE;
    assign ordered[i] = busy[i] && status_q[i] == ST_OK;
  end

  // ALLOCATION
  logic                       alloc_found;
  logic                       alloc_found_q;     // alloc_found, formed from the next entry states
  logic [REQ_DEPTH-1:0]       free_next;
  logic [ENTRY_BITS-1:0]      alloc_index;
  logic [REQ_DEPTH-1:0]       alloc_onehot;
  logic [REQ_DEPTH-1:0]       new_match;

  always_comb begin
    alloc_index = '0;
    for (int i = REQ_DEPTH - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        alloc_index = ENTRY_BITS'(i);
      end
    end
  end

  assign alloc_entry  = alloc_index;

  // Whether an entry is free is registered from the next states, so the
  // lookup issue of a new request does not wait for the search.
  assign alloc_found = alloc_found_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      alloc_found_q <= 1'b1;
    end else begin
      alloc_found_q <= free_next != '0;
    end
  end

  assign alloc_onehot = (new_valid && alloc_found) ? (REQ_DEPTH'(1) << alloc_index) : '0;

  always_comb begin
    free_entries = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      free_entries = free_entries + (ENTRY_BITS+1)'(!busy[i]);
    end
  end

  // Both lines of a match have a good status, so their slice bits are equal
  // and stay out of the compare.
  for (genvar i = 0; i < REQ_DEPTH; i++) begin : gen_match
    assign new_match[i] = ordered[i] && !freed[i] && new_status == ST_OK
                       && line_q[i][LA_BITS-1:9] == new_line[LA_BITS-1:9] && line_q[i][3:0] == new_line[3:0];
  end

  logic [REQ_DEPTH-1:0]  new_last;
  logic [INDEX_BITS-1:0] new_last_index;

  assign new_last = new_match & line_last_q;

  always_comb begin
    new_last_index = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      if (new_last[i]) begin
        new_last_index = new_last_index | INDEX_BITS'(i);
      end
    end
  end

  // ISSUE CHOICE
  // The oldest ready entry is chosen a cycle ahead into pick_q, together
  // with its set, so that the SRAM address sees only registers and a mux.
  // The choice for the next cycle leaves out the entry that the grant takes
  // now, and an entry that turns ready this cycle is seen in the next one.
  // The request in the E0 register goes when no entry is picked, and its
  // same-line check travels with it so that the loop can cancel it.
  logic [REQ_DEPTH-1:0] ready;
  logic [REQ_DEPTH-1:0] ready_rest;
  logic [REQ_DEPTH-1:0] oldest;
  logic [REQ_DEPTH-1:0] oldest_rest;
  logic [SET_BITS-1:0]  oldest_set;
  logic [SET_BITS-1:0]  oldest_rest_set;
  logic [REQ_DEPTH-1:0] pick_q;
  logic [SET_BITS-1:0]  pick_set_q;
  logic                 pick_found_q;
  logic                 new_open_q;      // alloc_found without the lookup hold
  logic                 new_ready;
  logic                 take_new;
  logic                 load_new;
  logic [REQ_DEPTH-1:0] issue_onehot;
  logic [REQ_DEPTH-1:0] read_onehot;

  assign ready_rest = ready & ~pick_q;

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : gen_ready
    assign ready[i]       = state_q[i] == S_WAITING && (!line_wait_q[i] || status_q[i] != ST_OK) && !lookup_hold;
    assign oldest[i]      = ready[i] && (ready & older[i]) == '0;
    assign oldest_rest[i] = ready_rest[i] && (ready_rest & older[i]) == '0;
  end

  always_comb begin
    oldest_set      = '0;
    oldest_rest_set = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      oldest_set      = oldest_set | (oldest[i] ? line_q[i][16:9] : '0);
      oldest_rest_set = oldest_rest_set | (oldest_rest[i] ? line_q[i][16:9] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pick_q       <= '0;
      pick_found_q <= 1'b0;
    end else if (issue_grant) begin
      pick_q       <= oldest_rest;
      pick_found_q <= ready_rest != '0;
    end else begin
      pick_q       <= oldest;
      pick_found_q <= ready != '0;
    end
  end

  // The lookup hold of a flush reaches only the flops that offer a lookup,
  // through ready and new_open_q, so pick_valid and the grant take no term
  // of their own. New requests are still allocated during the hold.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      new_open_q <= 1'b1;
    end else begin
      new_open_q <= free_next != '0 && !lookup_hold;
    end
  end

  always_ff @(posedge clk) begin
    pick_set_q <= issue_grant ? oldest_rest_set : oldest_set;
  end

  assign new_ready    = !pick_found_q && new_valid && new_open_q;
  assign pick_valid   = pick_found_q || (new_pick_valid && new_open_q);
  assign pick_set     = pick_found_q ? pick_set_q : new_pick_set;
  assign take_new     = issue_grant && new_ready;
  assign load_new     = new_ready && !op_entry_valid;
  assign issue_onehot = (issue_grant && pick_found_q) ? pick_q : '0;
  assign read_onehot  = op_entry_valid ? (REQ_DEPTH'(1) << op_entry) : pick_q;

  // ISSUED REQUEST REGISTER
  logic                  read_write;
  logic [LA_BITS-1:0]    read_line;
  logic [1:0]            read_status;
  logic                  read_meta_error;
  logic [ENTRY_BITS-1:0] read_entry;

  always_comb begin
    read_write      = 1'b0;
    read_line       = '0;
    read_status     = '0;
    read_meta_error = 1'b0;
    read_entry      = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      if (read_onehot[i]) begin
        read_write      = read_write | write_q[i];
        read_line       = read_line | line_q[i];
        read_status     = read_status | status_q[i];
        read_meta_error = read_meta_error | meta_error_q[i];
        read_entry      = read_entry | ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= (issue_grant && pick_found_q) || take_new;
    end
  end

  // The fields are loaded whether or not the grant comes, so that the grant
  // and this cycle's lookup_valid stay off their paths. They are used only
  // with lookup_valid or with a replacement pass, which selects its entry.
  always_ff @(posedge clk) begin
    if (load_new) begin
      lookup_entry       <= alloc_index;
      lookup_write       <= new_op[0];
      lookup_line        <= new_line;
      lookup_line_select <= 16'(1) << new_line[3:0];
      lookup_status      <= new_status;
      lookup_meta_error  <= 1'b0;
      lookup_hazard      <= new_match != '0;
    end else begin
      lookup_entry       <= read_entry;
      lookup_write       <= read_write;
      lookup_line        <= read_line;
      lookup_line_select <= 16'(1) << read_line[3:0];
      lookup_status      <= read_status;
      lookup_meta_error  <= read_meta_error;
      lookup_hazard      <= 1'b0;
    end
  end

  assign id_read = id_q[id_read_entry];

  // ENTRY STATE
  logic result_wakes;

  assign result_wakes = (result_state == S_SLEEPING && wake)
                     || (result_state == S_WB_WAIT && (writeback_ack_valid || writeback_empty));

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : gen_entry
    logic result_here;

    assign result_here = result_valid && result_entry == ENTRY_BITS'(i);

    // The entry is free after this cycle, by the same priority as its state
    assign free_next[i] = freed[i] || (!alloc_onehot[i] && !issue_onehot[i]
                                       && (result_here ? (!result_wakes && result_state == S_FREE) : !busy[i]));

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        state_q[i] <= S_FREE;
      end else if (freed[i]) begin
        state_q[i] <= S_FREE;
      end else if (alloc_onehot[i]) begin
        state_q[i] <= take_new ? S_IN_PIPE : S_WAITING;
      end else if (issue_onehot[i]) begin
        state_q[i] <= S_IN_PIPE;
      end else if (result_here) begin
        state_q[i] <= result_wakes ? S_WAITING : result_state;
      end else if (state_q[i] == S_SLEEPING && wake) begin
        state_q[i] <= S_WAITING;
      end else if (state_q[i] == S_WB_WAIT && (writeback_ack_valid || writeback_empty)) begin
        state_q[i] <= S_WAITING;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        meta_error_q[i] <= 1'b0;
      end else if (alloc_onehot[i]) begin
        meta_error_q[i] <= 1'b0;
      end else if (result_meta_error && result_entry == ENTRY_BITS'(i)) begin
        meta_error_q[i] <= 1'b1;
      end
    end

    // Request fields behind a clock gate per entry
    logic entry_clk;

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic               write_stored_q;
    logic [ID_BITS-1:0] id_stored_q;
    logic [LA_BITS-1:9] line_high_stored_q;
    logic [3:0]         line_low_stored_q;
    logic [1:0]         status_stored_q;

    always_ff @(posedge entry_clk) begin
      write_stored_q     <= new_op[0];
      id_stored_q        <= new_id;
      line_high_stored_q <= new_line[LA_BITS-1:9];
      line_low_stored_q  <= new_line[3:0];
      status_stored_q    <= new_status;
    end

    assign write_q[i]  = write_stored_q;
    assign id_q[i]     = id_stored_q;
    // The slice bits are not stored. A request with a good status carries
    // this slice's number there, and the line of any other is never used.
    assign line_q[i]   = {line_high_stored_q, slice_number, line_low_stored_q};
    assign status_q[i] = status_stored_q;

    always_ff @(posedge clk) begin
      if (result_here) begin
        way_q[i] <= result_way;
      end
    end

    // Same-line order. A request waits for the youngest older entry of its
    // line, which leaves only after every older one has, so one index
    // replaces a row of the same-line matrix.
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        line_wait_q[i] <= 1'b0;
        line_last_q[i] <= 1'b0;
      end else if (alloc_onehot[i]) begin
        line_wait_q[i] <= new_last != '0;
        line_last_q[i] <= 1'b1;
      end else begin
        if (freed[line_before_q[i]]) begin
          line_wait_q[i] <= 1'b0;
        end
        if (new_valid && alloc_found && new_match[i]) begin
          line_last_q[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_onehot[i]) begin
        line_before_q[i] <= new_last_index;
      end
    end
  end

  // AGE
  // One flop per pair, in the row of the higher index. It is set when the
  // higher entry is allocated and cleared when the lower one is.
  for (genvar i = 0; i < REQ_DEPTH; i++) begin : gen_age_row
    assign older[i][i] = 1'b0;

    for (genvar j = 0; j < i; j++) begin : gen_age_column
      logic younger_q;     // j is older than i

      always_ff @(posedge clk) begin
        if (alloc_onehot[i]) begin
          younger_q <= 1'b1;
        end else if (alloc_onehot[j]) begin
          younger_q <= 1'b0;
        end
      end

      assign older[i][j] = younger_q;
      assign older[j][i] = !younger_q;
    end
  end

  // FRAME QUERIES
  always_comb begin
    pin_ways = '0;
    held     = 1'b0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      if (state_q[i] == S_FILL_WAIT && line_q[i][16:9] == pin_set) begin
        pin_ways[way_q[i]] = 1'b1;
      end
      if ((state_q[i] == S_FILL_WAIT || state_q[i] == S_COMMAND) && line_q[i][28:9] == held_frame) begin
        held = 1'b1;
      end
    end
  end

  assign idle = busy == '0 && !new_valid && miss_idle;

  always_comb begin
    settled = 1'b1;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      if (state_q[i] == S_IN_PIPE || state_q[i] == S_HELD || state_q[i] == S_COMMAND || state_q[i] == S_FILL_WAIT) begin
        settled = 1'b0;
      end
    end
  end

endmodule
