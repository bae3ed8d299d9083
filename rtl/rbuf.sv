// Read buffer: line registers, two banks of SRAM lines, and the drain.
module rbuf
  import msc_pkg::*;
#(
  parameter int REQ_DEPTH = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // SLOT RESERVATION, SOURCES 0 AND 1 ARE THE CHANNELS, 2 IS THE FABRIC
  input  logic [2:0]                      slot_request,
  output logic [2:0]                      slot_grant,
  output logic [2:0][SLOT_BITS-1:0]       slot_index,
  input  logic [2:0]                      slot_respond,
  input  logic [2:0][ID_BITS-1:0]         slot_id,
  input  logic [2:0][1:0]                 slot_status,
  input  logic                            slot_fill,
  input  logic                            slot_fill_channel,
  input  logic [HADDR_BITS-1:0]           slot_fill_address,
  input  logic [ENTRY_BITS-1:0]           slot_fill_entry,
  input  logic [1:0]                      slot_writeback,
  input  logic [1:0][WB_BITS-1:0]         slot_writeback_index,

  // RETURNED BEATS
  input  logic [1:0]                      channel_beat_valid,
  input  logic [1:0][SLOT_BITS-1:0]       channel_beat_slot,
  input  logic [1:0]                      channel_beat_upper,
  input  logic [1:0][BEAT_BITS-1:0]       channel_beat_data,
  input  logic                            fabric_beat_valid,
  input  logic [SLOT_BITS-1:0]            fabric_beat_slot,
  input  logic                            fabric_beat_upper,
  input  logic [BEAT_BITS-1:0]            fabric_beat_data,

  // METADATA LOWER HALVES, HELD FOR hbm_cmd
  input  logic [1:0]                      channel_meta_lower,
  output logic [1:0][BEAT_BITS-1:0]       meta_lower_data,

  // RESPONSE
  output logic                            response_valid,
  input  logic                            response_ready,
  output logic [ID_BITS-1:0]              response_id,
  output logic [1:0]                      response_status,
  output logic [LINE_BITS-1:0]            response_data,

  // FILL REQUEST
  output logic                            fill_valid,
  input  logic                            fill_ready,
  output logic [SLOT_BITS-1:0]            fill_slot,
  output logic                            fill_channel,
  output logic [HADDR_BITS-1:0]           fill_address,
  output logic [ENTRY_BITS-1:0]           fill_entry,

  // WRITEBACK REQUEST
  output logic                            writeback_valid,
  input  logic                            writeback_ready,
  output logic [SLOT_BITS-1:0]            writeback_slot,
  output logic [WB_BITS-1:0]              writeback_index,

  // HALF-LINE READS, PORTS 0 AND 1 FOR THE CHANNELS, 2 FOR THE FABRIC
  input  logic [2:0]                      half_read_valid,
  input  logic [2:0][SLOT_BITS-1:0]       half_read_slot,
  input  logic [2:0]                      half_read_upper,
  output logic [2:0]                      half_read_grant,
  output logic [2:0][BEAT_BITS-1:0]       half_read_data,

  // BANK STATE FOR THE FABRIC PORT'S OWN GRANT
  output logic [1:0]                      bank_quiet,
  output logic [1:0]                      bank_reserved,
  output logic [1:0]                      bank_reserved_fabric,
  output logic [1:0][5:0]                 bank_reserved_slot
);

  // LOCAL RESET
  // The core reset is registered in each unit, so that its tree starts
  // beside the flops it resets. The slot flags of each bank and the fill
  // and writeback tables take copies of their own, kept apart in synthesis,
  // because one register cannot reach some 550 reset flops in a cycle.
  logic       rst_n_q;
  logic [1:0] rst_slot_n_q;
  logic       rst_table_n_q;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_slot_reset
    (* keep *)
    always_ff @(posedge clk) begin
      rst_slot_n_q[bank] <= rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_table_n_q <= rst_n;
  end

  localparam int FABRIC      = 2;
  localparam int BANK_SLOTS  = SLOTS / 2;
  localparam int FILL_SEARCH = 1 << $clog2(REQ_DEPTH);   // power of two for msc_next_set
  localparam int FILL_BITS   = $clog2(FILL_SEARCH);
  localparam int GROUPS      = LINE_BITS / 64;          // copies of each wide data select

  // SLOT STATE
  logic [SLOTS-1:0]      respond_pending_q;
  logic [SLOTS-1:0]      store_pending_q;       // a fill or writeback still reads the line
  logic [SLOTS-1:0]      stored_q;              // line is in its bank
  logic [SLOTS-1:0]      busy;
  logic [ID_BITS-1:0]    slot_id_table   [SLOTS];
  logic                  slot_meta_table [SLOTS];   // status bit 1

  logic [2:0]            reserve;
  logic [SLOTS-1:0]      reserve_any;
  logic [SLOTS-1:0]      reserve_respond;
  logic [SLOTS-1:0]      reserve_store;
  logic [SLOTS-1:0]      respond_done;
  logic [SLOTS-1:0]      use_done;
  logic [SLOTS-1:0]      stored_now;

  // SLOT OFFERS
  logic [1:0]            channel_offer_valid_q;
  logic [1:0][5:0]       channel_offer_q;
  logic [1:0]            fabric_offer_valid_q;
  logic [1:0][5:0]       fabric_offer_q;
  logic                  fabric_bank_q;         // bank preferred for the next fabric slot
  logic                  fabric_bank;

  // LINE REGISTERS
  logic [2:0]                       beat_valid;
  logic [2:0][SLOT_BITS-1:0]        beat_slot;
  logic [2:0]                       beat_upper;
  logic [2:0][BEAT_BITS-1:0]        beat_data;
  logic [2:0][1:0]                  have_lower_q;
  logic [2:0][1:0]                  have_upper_q;
  logic [2:0][1:0][SLOT_BITS-1:0]   entry_slot_q;
  logic [2:0][1:0]                  entry_respond_q;  // response still owed
  logic [2:0][1:0]                  entry_store_q;    // a fill or writeback needs the bank copy
  logic [2:0][1:0][1:0]             entry_age_q;      // cycles complete, saturating
  logic [2:0][1:0][ID_BITS-1:0]     entry_id_q;
  logic [2:0][1:0]                  entry_meta_q;     // status bit 1
  logic [2:0]                       lookup_valid_q;   // slot information due for an entry
  logic [2:0]                       lookup_entry_q;
  logic [2:0][7:0]                  lookup_high_q;    // registered slot, bits 6:4 one-hot
  logic [2:0][15:0]                 lookup_low_q;     // registered slot, bits 3:0 one-hot
  logic [2:0][7:0]                  flag_high_q;      // copies for the respond and store flags
  logic [2:0][15:0]                 flag_low_q;
  logic [2:0]                       assemble_q;       // entry taking beats
  logic [2:0]                       head_q;           // oldest entry
  logic [2:0][GROUPS-1:0][1:0]      line_select_q;    // one-hot copies of head_q for the line data
  logic [BEAT_BITS-1:0]             line_lower [3][2];
  logic [BEAT_BITS-1:0]             line_upper [3][2];
  logic [2:0][1:0]                  complete;
  logic [2:0][1:0]                  leave;
  logic [2:0][1:0]                  have_lower_next;
  logic [2:0][1:0]                  have_upper_next;
  logic [2:0][1:0]                  respond_next;
  logic [2:0][1:0][1:0]             age_next;
  logic [2:0][1:0]                  store_next;
  logic [2:0][1:0]                  slot_bank_next;
  logic [2:0]                       want_next;
  logic [2:0]                       slot_bank_head_next;
  logic [2:0]                       head_next;
  logic [2:0]                       candidate_next;
  logic [2:0][1:0]                  head_age_next;

  logic [2:0]                       head_complete;
  logic [2:0][SLOT_BITS-1:0]        head_slot;
  logic [2:0][ID_BITS-1:0]          head_id;
  logic [2:0]                       head_meta;
  logic [2:0]                       head_respond;
  logic [2:0]                       head_store;
  logic [2:0][LINE_BITS-1:0]        head_line;

  // BANK SCHEDULE
  logic [2:0]            bypass_pick;
  logic [2:0]            bypass_pick_q;
  logic [2:0]            pick_next;
  logic [2:0]            bypass_now;
  logic [2:0]            write_grant;
  logic [1:0]            bank_write;
  logic [1:0][5:0]       bank_write_slot;
  logic [1:0]            write_turn_q;          // 1: fabric wins an age tie
  logic [1:0][GROUPS-1:0] write_data_fabric_q;  // the fabric line writes the bank, for the data select
  logic [1:0]            write_fabric_q;        // the fabric line writes the bank, for the address
  logic [1:0]            bank_write_q;          // bank_write
  logic [1:0]            bank_write_next;
  logic [1:0]            read_clear_q;          // neither a bank write nor a reservation holds the bank
  logic [1:0]            leave_write_q;         // copy of bank_write_q for the line registers
  logic [1:0]            leave_fabric_q;        // copy of write_fabric_q for the line registers
  logic [1:0]            quiet;                 // no complete line waits for the bank
  logic [1:0]            half_asked;            // a port asks for a half of the bank

  logic [1:0]            reserve_valid_q;       // upper SRAM held for a port this cycle
  logic [1:0]            reserve_fabric_q;      // held for the fabric port
  logic [1:0][1:0]       reserve_port_q;
  logic [1:0][5:0]       reserve_slot_q;
  logic [1:0][2:0]       lower_grant;           // [bank][port]
  logic [1:0]            lower_grant_any;
  logic [1:0][1:0]       lower_port;
  logic [1:0]            channel_turn_q;        // channel preferred for the next lower half

  logic [1:0][2:0]       upper_grant;           // [bank][port]
  logic [1:0]            upper_grant_any;
  logic [1:0][5:0]       upper_slot;
  logic [1:0]            upper_late;            // the fabric port asks for an upper half without a reservation
  logic [2:0][3:0]       half_select_q;         // one-hot {bank, upper} of last cycle's read

  logic [2:0]            half_grant;
  logic [1:0]            channel_grant_q;

  // RESPONSE DRAIN
  logic                  read_valid_q;          // a response line comes out of a bank
  logic [SLOT_BITS-1:0]  read_slot_q;
  logic [1:0][ID_BITS-1:0] read_id_q;         // by bank, read_slot_q picks
  logic [1:0]            read_meta_q;
  logic [1:0][ID_BITS-1:0] offer_id;
  logic [1:0]            offer_meta;
  logic [1:0]            response_offer_valid_q;
  logic [1:0][5:0]       response_offer_q;
  logic [1:0][7:0]       offer_high_q;          // response_offer_q, bits 5:3 one-hot
  logic [1:0][7:0]       offer_low_q;           // response_offer_q, bits 2:0 one-hot
  logic [1:0][5:0]       response_start_q;      // rotating search start
  logic [1:0]            read_possible;
  logic                  read_issue;
  logic                  read_bank;
  logic                  read_turn_q;
  logic                  favor_read_q;          // a bypass went ahead of a waiting bank line
  logic                  favor_read_next;
  logic                  issue_open_q;          // no bypass line holds a bank read back
  logic                  issue_open_next;
  logic [GROUPS-1:0][1:0] data_from_bank_q;    // response data select, one-hot
  logic [GROUPS-1:0][2:0] data_from_source_q;

  logic [SLOT_BITS-1:0]  response_slot;
  logic                  response_taken;

  // SRAM PINS
  logic [1:0][1:0]                  sram_enable;      // [bank][upper]
  logic [1:0][1:0][5:0]             sram_address;
  logic [1:0][1:0][BEAT_BITS-1:0]   sram_write_data;
  logic [1:0][1:0][BEAT_BITS-1:0]   sram_read_data;

  // FILL AND WRITEBACK TABLES
  // A fill is kept by its queue entry and a writeback by its table index
  // until hbm_cmd or fab_port takes the request.
  logic [REQ_DEPTH-1:0]   fill_waiting_q;
  logic [REQ_DEPTH-1:0]   fill_stored_q;
  logic [SLOT_BITS-1:0]   fill_slot_table   [REQ_DEPTH];
  logic [HADDR_BITS:0]    fill_target_table [REQ_DEPTH];  // {channel, address}

  logic [FILL_SEARCH-1:0] fill_ready_entries;
  logic                   fill_offer_valid_q;
  logic [FILL_BITS-1:0]   fill_offer_q;
  logic                   fill_channel_q;
  logic [FILL_BITS-1:0]   fill_start_q;
  logic                   fill_found;
  logic [FILL_BITS-1:0]   fill_pick;
  logic                   fill_taken;

  logic [WB_ENTRIES-1:0] writeback_waiting_q;
  logic [WB_ENTRIES-1:0] writeback_stored_q;
  logic [SLOT_BITS-1:0]  writeback_slot_table [WB_ENTRIES];
  logic [WB_ENTRIES-1:0] writeback_ready_entries;
  logic                  writeback_offer_valid_q;
  logic [WB_BITS-1:0]    writeback_offer_q;
  logic [WB_BITS-1:0]    writeback_start_q;
  logic                  writeback_found;
  logic [WB_BITS-1:0]    writeback_pick;
  logic                  writeback_taken;

  assign busy = respond_pending_q | store_pending_q;

  // RESERVATION REGISTER
  // A reservation is registered before it writes the slot, fill and
  // writeback tables, so that the issue logic of hbm_cmd and fab_port does
  // not run into the slot flags and their 128 clock gates. A claimed slot
  // stays out of the offers until its flags are set. No beat can reach a
  // slot within a cycle of its command, so the tables are in place in time.
  logic [2:0]                  claim_q;
  logic [2:0][SLOT_BITS-1:0]   claim_slot_q;
  logic [2:0]                  claim_respond_q;
  logic [2:0][ID_BITS-1:0]     claim_id_q;
  logic [2:0]                  claim_meta_q;
  logic                        claim_fill_q;
  logic                        claim_fill_channel_q;
  logic [HADDR_BITS-1:0]       claim_fill_address_q;
  logic [ENTRY_BITS-1:0]       claim_fill_entry_q;
  logic [1:0]                  claim_writeback_q;
  logic [1:0][WB_BITS-1:0]     claim_writeback_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      claim_q           <= '0;
      claim_fill_q      <= 1'b0;
      claim_writeback_q <= '0;
    end else begin
      claim_q           <= reserve;
      claim_fill_q      <= reserve[FABRIC] & slot_fill;
      claim_writeback_q <= reserve[1:0] & slot_writeback;
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 3; source++) begin
      claim_slot_q[source]    <= slot_index[source];
      claim_respond_q[source] <= slot_respond[source];
      claim_id_q[source]      <= slot_id[source];
      claim_meta_q[source]    <= slot_status[source][1];
    end
    claim_fill_channel_q    <= slot_fill_channel;
    claim_fill_address_q    <= slot_fill_address;
    claim_fill_entry_q      <= slot_fill_entry;
    claim_writeback_index_q <= slot_writeback_index;
  end

  // SLOT OFFERS
  // Each bank offers its lowest free slot to its channel and its highest to
  // the fabric. The slots offered now and the slots claimed in the cycle
  // before are left out of the next offers, so an offer never depends on
  // this cycle's requests.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_offer
    logic [BANK_SLOTS-1:0] free_slots;
    logic [BANK_SLOTS-1:0] free_reversed;
    logic [BANK_SLOTS-1:0] offered;
    logic                  channel_found;
    logic [5:0]            channel_pick;
    logic [5:0]            fabric_reversed_pick;
    logic [5:0]            fabric_pick;

    always_comb begin
      offered = '0;
      if (channel_offer_valid_q[bank]) begin
        offered[channel_offer_q[bank]] = 1'b1;
      end
      if (fabric_offer_valid_q[bank]) begin
        offered[fabric_offer_q[bank]] = 1'b1;
      end
      for (int source = 0; source < 3; source++) begin
        if (claim_q[source] & (claim_slot_q[source][6] == 1'(bank))) begin
          offered[claim_slot_q[source][5:0]] = 1'b1;
        end
      end
    end

    assign free_slots = ~busy[bank*BANK_SLOTS +: BANK_SLOTS] & ~offered;

    for (genvar position = 0; position < BANK_SLOTS; position++) begin : gen_reverse
      assign free_reversed[position] = free_slots[BANK_SLOTS-1-position];
    end

    msc_first_set #(.WIDTH(BANK_SLOTS)) u_channel_pick (
      .request (free_slots),
      .found   (channel_found),
      .index   (channel_pick)
    );

    msc_first_set #(.WIDTH(BANK_SLOTS)) u_fabric_pick (
      .request (free_reversed),
      .found   (),
      .index   (fabric_reversed_pick)
    );

    assign fabric_pick = 6'(BANK_SLOTS - 1) - fabric_reversed_pick;

    // A single free slot goes to the channel, which has no other bank. The
    // two picks differ exactly when two or more slots are free, which a tree
    // of its own finds without waiting for the picks.
    localparam int LEVELS = $clog2(BANK_SLOTS);

    logic [BANK_SLOTS-1:0] any_free [LEVELS+1];
    logic [BANK_SLOTS-1:0] two_free [LEVELS+1];

    always_comb begin
      any_free[0] = free_slots;
      two_free[0] = '0;
      for (int level = 1; level <= LEVELS; level++) begin
        any_free[level] = '0;
        two_free[level] = '0;
        for (int pair = 0; pair < (BANK_SLOTS >> level); pair++) begin
          any_free[level][pair] = any_free[level-1][2*pair] | any_free[level-1][2*pair+1];
          two_free[level][pair] = two_free[level-1][2*pair] | two_free[level-1][2*pair+1]
                                | (any_free[level-1][2*pair] & any_free[level-1][2*pair+1]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        channel_offer_valid_q[bank] <= 1'b0;
        fabric_offer_valid_q[bank]  <= 1'b0;
      end else begin
        channel_offer_valid_q[bank] <= channel_found;
        fabric_offer_valid_q[bank]  <= two_free[LEVELS][0];
      end
    end

    always_ff @(posedge clk) begin
      channel_offer_q[bank] <= channel_pick;
      fabric_offer_q[bank]  <= fabric_pick;
    end
  end

  assign fabric_bank = fabric_offer_valid_q[fabric_bank_q] ? fabric_bank_q : !fabric_bank_q;

  assign slot_grant[0] = channel_offer_valid_q[0];
  assign slot_grant[1] = channel_offer_valid_q[1];
  assign slot_grant[2] = |fabric_offer_valid_q;
  assign slot_index[0] = {1'b0, channel_offer_q[0]};
  assign slot_index[1] = {1'b1, channel_offer_q[1]};
  assign slot_index[2] = {fabric_bank, fabric_offer_q[fabric_bank]};

  assign reserve = slot_request & slot_grant;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fabric_bank_q <= 1'b0;
    end else if (reserve[FABRIC]) begin
      fabric_bank_q <= !fabric_bank;
    end
  end

  // SLOT INFORMATION
  always_comb begin
    reserve_any     = '0;
    reserve_respond = '0;
    reserve_store   = '0;
    for (int source = 0; source < 3; source++) begin
      if (claim_q[source]) begin
        reserve_any[claim_slot_q[source]]     = 1'b1;
        reserve_respond[claim_slot_q[source]] = claim_respond_q[source];
      end
    end
    if (claim_q[FABRIC]) begin
      reserve_store[claim_slot_q[FABRIC]] = claim_fill_q;
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (claim_q[channel]) begin
        reserve_store[claim_slot_q[channel]] = claim_writeback_q[channel];
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    localparam int BANK = slot / BANK_SLOTS;
    logic               from_fabric;
    logic               info_clk;
    logic [ID_BITS-1:0] id_q;
    logic               meta_q;

    assign from_fabric = claim_q[FABRIC] & (claim_slot_q[FABRIC] == SLOT_BITS'(slot));

    msc_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (reserve_any[slot]),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      if (from_fabric) begin
        id_q   <= claim_id_q[FABRIC];
        meta_q <= claim_meta_q[FABRIC];
      end else begin
        id_q   <= claim_id_q[BANK];
        meta_q <= claim_meta_q[BANK];
      end
    end

    assign slot_id_table[slot]   = id_q;
    assign slot_meta_table[slot] = meta_q;
  end

  for (genvar entry = 0; entry < REQ_DEPTH; entry++) begin : gen_fill_table
    logic                 write;

    logic                 table_clk;
    logic [SLOT_BITS-1:0] slot_q;
    logic [HADDR_BITS:0]  target_q;

    assign write = claim_fill_q & (claim_fill_entry_q == ENTRY_BITS'(entry));

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      slot_q   <= claim_slot_q[FABRIC];
      target_q <= {claim_fill_channel_q, claim_fill_address_q};
    end

    assign fill_slot_table[entry]   = slot_q;
    assign fill_target_table[entry] = target_q;

    always_ff @(posedge clk) begin
      if (!rst_table_n_q) begin
        fill_waiting_q[entry] <= 1'b0;
        fill_stored_q[entry]  <= 1'b0;
      end else if (write) begin
        fill_waiting_q[entry] <= 1'b1;
        fill_stored_q[entry]  <= 1'b0;
      end else begin
        if (fill_taken & (fill_offer_q == FILL_BITS'(entry))) begin
          fill_waiting_q[entry] <= 1'b0;
        end
        if (bank_write[slot_q[6]] & (bank_write_slot[slot_q[6]] == slot_q[5:0])) begin
          fill_stored_q[entry] <= 1'b1;
        end
      end
    end
  end

  for (genvar index = 0; index < WB_ENTRIES; index++) begin : gen_writeback_table
    logic [1:0]           write;
    logic                 table_clk;
    logic [SLOT_BITS-1:0] slot_q;

    assign write[0] = claim_writeback_q[0] & (claim_writeback_index_q[0] == WB_BITS'(index));
    assign write[1] = claim_writeback_q[1] & (claim_writeback_index_q[1] == WB_BITS'(index));

    msc_clock_gate u_gate (
      .clk         (clk),
      .enable      (|write),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      slot_q <= write[1] ? claim_slot_q[1] : claim_slot_q[0];
    end

    assign writeback_slot_table[index] = slot_q;

    always_ff @(posedge clk) begin
      if (!rst_table_n_q) begin
        writeback_waiting_q[index] <= 1'b0;
        writeback_stored_q[index]  <= 1'b0;
      end else if (|write) begin
        writeback_waiting_q[index] <= 1'b1;
        writeback_stored_q[index]  <= 1'b0;
      end else begin
        if (writeback_taken & (writeback_offer_q == WB_BITS'(index))) begin
          writeback_waiting_q[index] <= 1'b0;
        end
        if (bank_write[slot_q[6]] & (bank_write_slot[slot_q[6]] == slot_q[5:0])) begin
          writeback_stored_q[index] <= 1'b1;
        end
      end
    end
  end

  // LINE REGISTERS
  assign beat_valid = {fabric_beat_valid, channel_beat_valid};
  assign beat_slot  = {fabric_beat_slot, channel_beat_slot};
  assign beat_upper = {fabric_beat_upper, channel_beat_upper};
  assign beat_data  = {fabric_beat_data, channel_beat_data};

  for (genvar source = 0; source < 3; source++) begin : gen_source
    logic                 target;
    logic [SLOT_BITS-1:0] lookup_slot;
    logic                 first_beat;
    logic                 finishing;
    logic [1:0]           lower_enable;
    logic [1:0]           upper_enable;
    logic                 meta_lower;
    logic                 lookup_respond;
    logic                 lookup_store;
    logic [ID_BITS-1:0]   lookup_id;
    logic                 lookup_meta;

    // Beats of one line arrive without another line's beats between them,
    // so every beat goes to the assembling entry. That entry is empty or is
    // leaving in this cycle whenever a new line starts.
    assign target      = assemble_q[source];
    assign lookup_slot = (source == FABRIC) ? beat_slot[source] : {1'(source), beat_slot[source][5:0]};
    assign first_beat  = !(have_lower_q[source][target] | have_upper_q[source][target]) | leave[source][target];
    assign finishing   = beat_valid[source] & !first_beat
                       & (beat_upper[source] ? have_lower_q[source][target] : have_upper_q[source][target]);

    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
      logic                 lower_clk;
      logic                 upper_clk;
      logic [BEAT_BITS-1:0] lower_q;
      logic [BEAT_BITS-1:0] upper_q;

      assign complete[source][entry] = have_lower_q[source][entry] & have_upper_q[source][entry];
      assign lower_enable[entry]     = beat_valid[source] & (target == 1'(entry)) & !beat_upper[source];
      assign upper_enable[entry]     = beat_valid[source] & (target == 1'(entry)) & beat_upper[source];

      msc_clock_gate u_lower_gate (
        .clk         (clk),
        .enable      (lower_enable[entry] | (meta_lower & (target == 1'(entry)))),
        .test_enable (scan_en),
        .gated_clk   (lower_clk)
      );

      msc_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (upper_enable[entry]),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
      );

      always_ff @(posedge lower_clk) begin
        lower_q <= beat_data[source];
      end

      always_ff @(posedge upper_clk) begin
        upper_q <= beat_data[source];
      end

      assign line_lower[source][entry] = lower_q;
      assign line_upper[source][entry] = upper_q;

      // The flags that decide the response bypass are computed as next
      // values, so that the bypass pick of the next cycle can be registered.
      always_comb begin
        have_lower_next[source][entry] = have_lower_q[source][entry];
        have_upper_next[source][entry] = have_upper_q[source][entry];
        if (lower_enable[entry] | upper_enable[entry]) begin
          have_lower_next[source][entry] = (have_lower_q[source][entry] & !first_beat) | lower_enable[entry];
          have_upper_next[source][entry] = (have_upper_q[source][entry] & !first_beat) | upper_enable[entry];
        end else if (leave[source][entry]) begin
          have_lower_next[source][entry] = 1'b0;
          have_upper_next[source][entry] = 1'b0;
        end
      end

      // The slot information is read in the cycle after the first beat, from
      // a registered slot number, so the beat's slot drives no table read.
      // The line completes one cycle later at the earliest.
      always_comb begin
        respond_next[source][entry]   = entry_respond_q[source][entry];
        age_next[source][entry]       = entry_age_q[source][entry];
        store_next[source][entry]     = entry_store_q[source][entry];
        slot_bank_next[source][entry] = entry_slot_q[source][entry][6];
        if (lookup_valid_q[source] & (lookup_entry_q[source] == 1'(entry))) begin
          store_next[source][entry] = lookup_store;
        end
        if (beat_valid[source] & (target == 1'(entry)) & first_beat) begin
          age_next[source][entry]       = 2'd0;
          slot_bank_next[source][entry] = beat_slot[source][6];
        end else begin
          if (lookup_valid_q[source] & (lookup_entry_q[source] == 1'(entry))) begin
            respond_next[source][entry] = lookup_respond;
          end else if (bypass_now[source] & (head_q[source] == 1'(entry))) begin
            respond_next[source][entry] = 1'b0;
          end
          if (complete[source][entry] & (entry_age_q[source][entry] != 2'd3)) begin
            age_next[source][entry] = entry_age_q[source][entry] + 2'd1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n_q) begin
          have_lower_q[source][entry] <= 1'b0;
          have_upper_q[source][entry] <= 1'b0;
        end else begin
          have_lower_q[source][entry] <= have_lower_next[source][entry];
          have_upper_q[source][entry] <= have_upper_next[source][entry];
        end
      end

      always_ff @(posedge clk) begin
        entry_respond_q[source][entry] <= respond_next[source][entry];
        entry_age_q[source][entry]     <= age_next[source][entry];
        entry_store_q[source][entry]   <= store_next[source][entry];
        if (beat_valid[source] & (target == 1'(entry)) & first_beat) begin
          entry_slot_q[source][entry] <= beat_slot[source];
        end
        if (lookup_valid_q[source] & (lookup_entry_q[source] == 1'(entry))) begin
          entry_id_q[source][entry]    <= lookup_id;
          entry_meta_q[source][entry]  <= lookup_meta;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        lookup_valid_q[source] <= 1'b0;
      end else begin
        lookup_valid_q[source] <= beat_valid[source] & first_beat;
      end
    end

    // The slot is decoded into two one-hot groups before its register, so
    // the table read behind it is an AND-OR of flops. The respond and store
    // flags, which decide the bank write and the response bypass in the
    // same cycle, are read through copies of their own, kept apart in
    // synthesis, so their selects do not carry the ID table.
    (* keep *)
    always_ff @(posedge clk) begin
      lookup_entry_q[source] <= target;
      lookup_high_q[source]  <= 8'(1) << lookup_slot[6:4];
      lookup_low_q[source]   <= 16'(1) << lookup_slot[3:0];
      flag_high_q[source]    <= 8'(1) << lookup_slot[6:4];
      flag_low_q[source]     <= 16'(1) << lookup_slot[3:0];
    end

    always_comb begin
      lookup_respond = 1'b0;
      lookup_store   = 1'b0;
      lookup_id      = '0;
      lookup_meta    = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (flag_high_q[source][slot / 16] & flag_low_q[source][slot % 16]) begin
          lookup_respond = lookup_respond | respond_pending_q[slot];
          lookup_store   = lookup_store | store_pending_q[slot];
        end
        if (lookup_high_q[source][slot / 16] & lookup_low_q[source][slot % 16]) begin
          lookup_id      = lookup_id | slot_id_table[slot];
          lookup_meta    = lookup_meta | slot_meta_table[slot];
        end
      end
    end

    // The lower half of a metadata line is parked in the lower register of
    // the assembling entry, which is free at the start of any line. The
    // entry's flags stay clear, so the next line starts in the same entry.
    // The half is selected by copies of assemble_q, one for each 64 bits,
    // kept apart in synthesis.
    if (source < 2) begin : gen_meta
      logic [3:0] meta_select_q;

      assign meta_lower = channel_meta_lower[source];

      for (genvar group = 0; group < 4; group++) begin : gen_meta_select
        (* keep *)
        always_ff @(posedge clk) begin
          if (!rst_n_q) begin
            meta_select_q[group] <= 1'b0;
          end else if (finishing) begin
            meta_select_q[group] <= !meta_select_q[group];
          end
        end

        assign meta_lower_data[source][group*64 +: 64] = meta_select_q[group] ? line_lower[source][1][group*64 +: 64]
                                                                              : line_lower[source][0][group*64 +: 64];
      end
    end else begin : gen_no_meta
      assign meta_lower = 1'b0;
    end

    // assemble_q is kept in synthesis like its copies for the metadata half,
    // or it would be merged into one of them.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        assemble_q[source] <= 1'b0;
        head_q[source]     <= 1'b0;
      end else begin
        if (finishing) begin
          assemble_q[source] <= !assemble_q[source];
        end
        if (|leave[source]) begin
          head_q[source] <= !head_q[source];
        end
      end
    end

    // Each 64-bit group of the line data has its own copy of the select.
    // The copies are kept apart in synthesis, which would merge them.
    for (genvar group = 0; group < GROUPS; group++) begin : gen_line_select
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n_q) begin
          line_select_q[source][group] <= 2'b01;
        end else if (|leave[source]) begin
          line_select_q[source][group] <= {line_select_q[source][group][0], line_select_q[source][group][1]};
        end
      end
    end

    assign head_complete[source] = complete[source][head_q[source]];
    assign head_slot[source]     = entry_slot_q[source][head_q[source]];
    assign head_respond[source]  = entry_respond_q[source][head_q[source]];
    assign head_store[source]    = entry_store_q[source][head_q[source]];
    assign head_id[source]       = entry_id_q[source][head_q[source]];
    assign head_meta[source]     = entry_meta_q[source][head_q[source]];

    assign head_next[source]      = head_q[source] ^ (|leave[source]);
    assign candidate_next[source] = have_lower_next[source][head_next[source]] & have_upper_next[source][head_next[source]]
                                  & respond_next[source][head_next[source]];
    assign head_age_next[source]  = age_next[source][head_next[source]];

    // A line that only answers a request waits one cycle for the response
    // port before it asks for its bank. A line with a fill or writeback asks
    // at once. The wish does not look at this cycle's bypass, so that the
    // bank's write can be registered. A line that goes to the response in
    // the cycle it wins its bank is written as well, which costs that bank
    // access and nothing else.
    assign want_next[source]      = have_lower_next[source][head_next[source]] & have_upper_next[source][head_next[source]]
                                  & (store_next[source][head_next[source]]
                                     | (respond_next[source][head_next[source]] & (head_age_next[source] != 2'd0)));
    assign slot_bank_head_next[source] = slot_bank_next[source][head_next[source]];

    // The line data is selected by its own flops, so head_q drives control
    // logic alone and stays off the 512-bit select trees.
    for (genvar group = 0; group < GROUPS; group++) begin : gen_head_line
      logic [LINE_BITS-1:0] line_0;
      logic [LINE_BITS-1:0] line_1;

      assign line_0 = {line_upper[source][0], line_lower[source][0]};
      assign line_1 = {line_upper[source][1], line_lower[source][1]};
      assign head_line[source][group*64 +: 64] = ({64{line_select_q[source][group][0]}} & line_0[group*64 +: 64])
                                               | ({64{line_select_q[source][group][1]}} & line_1[group*64 +: 64]);
    end

    for (genvar entry = 0; entry < 2; entry++) begin : gen_leave
      assign leave[source][entry] = (head_q[source] == 1'(entry)) & head_complete[source]
                                  & (write_grant[source] | (!head_store[source] & (bypass_now[source] | !head_respond[source])));
    end
  end

  // RESPONSE BYPASS
  // The oldest complete line owing a response goes straight to the port when
  // no bank line holds it. The candidates and the pick are registered from
  // the next values of the line flags, because they select the 512-bit
  // response and gate the bank writes.
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      pick_next[source] = candidate_next[source];
      for (int other = 0; other < 3; other++) begin
        if (other != source && candidate_next[other]) begin
          if (head_age_next[other] > head_age_next[source]
              || (head_age_next[other] == head_age_next[source] && other < source)) begin
            pick_next[source] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bypass_pick_q <= '0;
    end else begin
      bypass_pick_q <= pick_next;
    end
  end

  assign bypass_pick = bypass_pick_q;
  assign bypass_now  = bypass_pick & {3{!read_valid_q & response_ready}};

  // BANK WRITES
  // A complete line has at most three cycles before its source needs the
  // entry again. The older line wins its bank, and a new half-line read is
  // held off while any complete line waits, so a reserved upper SRAM delays
  // a write by one cycle at most.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_write
    logic tie_q;               // both writers want the bank at equal age and it is not reserved
    logic fabric_complete;
    logic write_turn_next;
    logic fabric_wants_next;
    logic fabric_first_next;

    // The write decision is registered from the next values of the head
    // flags and of the reservation, so the bank's enables, address and the
    // response read start from flops.
    assign bank_write[bank]        = bank_write_q[bank];
    assign bank_write_slot[bank]   = write_fabric_q[bank] ? head_slot[FABRIC][5:0] : head_slot[bank][5:0];

    assign write_turn_next = write_turn_q[bank] ^ tie_q;
    assign bank_write_next[bank] = (want_next[bank] | fabric_wants_next) & !lower_grant_any[bank];

    // The 512-bit write data select is registered from the next values of
    // the same terms. A reserved upper SRAM is left out, because it stops
    // both writers of the bank.
    assign fabric_wants_next = want_next[FABRIC] & (slot_bank_head_next[FABRIC] == 1'(bank));
    assign fabric_first_next = (head_age_next[FABRIC] > head_age_next[bank])
                             | ((head_age_next[FABRIC] == head_age_next[bank]) & write_turn_next);

    // The write flops load the SRAM pins and the slot tables, and their
    // copies the line registers' leave, kept apart in synthesis.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        write_turn_q[bank]   <= 1'b0;
        tie_q                <= 1'b0;
        bank_write_q[bank]   <= 1'b0;
        write_fabric_q[bank] <= 1'b0;
      end else begin
        write_turn_q[bank]   <= write_turn_next;
        tie_q                <= want_next[bank] & fabric_wants_next & (head_age_next[FABRIC] == head_age_next[bank])
                              & !lower_grant_any[bank];
        bank_write_q[bank]   <= bank_write_next[bank];
        write_fabric_q[bank] <= fabric_wants_next & (!want_next[bank] | fabric_first_next) & !lower_grant_any[bank];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        leave_write_q[bank]  <= 1'b0;
        leave_fabric_q[bank] <= 1'b0;
      end else begin
        leave_write_q[bank]  <= bank_write_next[bank];
        leave_fabric_q[bank] <= fabric_wants_next & (!want_next[bank] | fabric_first_next) & !lower_grant_any[bank];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_write_select
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n_q) begin
          write_data_fabric_q[bank][group] <= 1'b0;
        end else begin
          write_data_fabric_q[bank][group] <= fabric_wants_next & (!want_next[bank] | fabric_first_next);
        end
      end
    end

    assign fabric_complete = (complete[FABRIC][0] & (entry_slot_q[FABRIC][0][6] == 1'(bank)))
                           | (complete[FABRIC][1] & (entry_slot_q[FABRIC][1][6] == 1'(bank)));
    assign quiet[bank]     = !(|complete[bank]) & !fabric_complete;
  end

  assign write_grant[0] = leave_write_q[0] & !leave_fabric_q[0];
  assign write_grant[1] = leave_write_q[1] & !leave_fabric_q[1];
  assign write_grant[2] = |leave_fabric_q;

  always_comb begin
    stored_now = '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_write[bank]) begin
        stored_now[{1'(bank), bank_write_slot[bank]}] = 1'b1;
      end
    end
  end

  // HALF-LINE READS
  // A port reads the lower half first. Its grant reserves the bank's upper
  // SRAM for the same port and slot in the next cycle, so a port that needs
  // the two beats on consecutive cycles always gets them. A port that comes
  // back later for the upper half is served like a lower half, without a
  // reservation.
  // A channel asks for an upper half exactly in the cycle after the grant of
  // its lower half, because it learns of that grant only then. The upper
  // flag of a channel port is therefore taken from the buffer's own record
  // of the grant, and the channel's flag, which is formed from that grant,
  // stays off the arbitration and the SRAM address.
  logic [2:0] port_upper;
  logic [1:0] channel_lower_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      channel_lower_q <= '0;
    end else begin
      channel_lower_q <= half_grant[1:0] & ~port_upper[1:0];
    end
  end

  assign port_upper = {half_read_upper[FABRIC], channel_lower_q};

  for (genvar bank = 0; bank < 2; bank++) begin : gen_half_read
    logic [2:0] lower_request;
    logic [2:0] upper_match;

    for (genvar port = 0; port < 3; port++) begin : gen_port
      assign lower_request[port] = half_read_valid[port] & !port_upper[port] & (half_read_slot[port][6] == 1'(bank));
      assign upper_match[port]   = half_read_valid[port] & port_upper[port] & (half_read_slot[port][6] == 1'(bank))
                                 & reserve_valid_q[bank] & (reserve_port_q[bank] == 2'(port))
                                 & (reserve_slot_q[bank] == half_read_slot[port][5:0]);
    end

    // The fabric port goes first, because it uses its grant in the cycle of
    // the request, which must not depend on the channel requests. Its lower
    // halves are granted at most once in three cycles, and the channels take
    // turns in the rest. A channel asks for its upper half in the cycle
    // after its lower half's grant, always on the reservation, so only the
    // fabric port can come back later.
    assign upper_late[bank] = half_read_valid[FABRIC] & port_upper[FABRIC] & (half_read_slot[FABRIC][6] == 1'(bank))
                            & !reserve_valid_q[bank] & quiet[bank];

    always_comb begin
      lower_grant[bank] = '0;
      if (quiet[bank]) begin
        if (lower_request[FABRIC]) begin
          lower_grant[bank][FABRIC] = 1'b1;
        end else if (lower_request[0] & lower_request[1]) begin
          lower_grant[bank][2'(channel_turn_q[bank])] = 1'b1;

        end else begin
          lower_grant[bank][1:0] = lower_request[1:0];
        end
      end
    end

    assign lower_grant_any[bank] = |lower_grant[bank];
    assign lower_port[bank]      = lower_grant[bank][2] ? 2'd2 : {1'b0, lower_grant[bank][1]};
    assign upper_grant[bank]     = upper_match | {upper_late[bank], 2'b00};
    assign upper_grant_any[bank] = |upper_grant[bank];
    assign upper_slot[bank]      = reserve_valid_q[bank] ? reserve_slot_q[bank] : half_read_slot[FABRIC][5:0];

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        reserve_valid_q[bank]  <= 1'b0;
        reserve_fabric_q[bank] <= 1'b0;
        channel_turn_q[bank]  <= 1'b0;
      end else begin
        reserve_valid_q[bank]  <= lower_grant_any[bank];
        reserve_fabric_q[bank] <= lower_grant[bank][FABRIC];
        if (|lower_grant[bank][1:0]) begin
          channel_turn_q[bank] <= lower_grant[bank][0];
        end
      end
    end

    always_ff @(posedge clk) begin
      reserve_port_q[bank] <= lower_port[bank];
      reserve_slot_q[bank] <= half_read_slot[lower_port[bank]][5:0];
    end
  end

  for (genvar port = 0; port < 3; port++) begin : gen_half_grant
    logic bank;
    assign bank = half_read_slot[port][6];
    assign half_grant[port] = port_upper[port] ? upper_grant[bank][port] : lower_grant[bank][port];
  end

  // The channel ports learn of a grant in the next cycle, together with
  // the data, so the grant does not run back into the issue logic of
  // hbm_cmd in the cycle of the request. fab_port gets its grant at once.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      channel_grant_q <= '0;
    end else begin
      channel_grant_q <= half_grant[1:0];
    end
  end

  assign half_read_grant = {half_grant[FABRIC], channel_grant_q};

  assign bank_quiet           = quiet;
  assign bank_reserved        = reserve_valid_q;
  assign bank_reserved_fabric = reserve_fabric_q;
  assign bank_reserved_slot   = reserve_slot_q;

  always_comb begin
    use_done = '0;
    for (int port = 0; port < 3; port++) begin
      if (half_grant[port] & port_upper[port]) begin
        use_done[half_read_slot[port]] = 1'b1;
      end
    end
  end

  // Each SRAM output has its own select flop for each port, so that a
  // select drives one SRAM's 256 bits. A port reads zero in the cycle after
  // a request that was not granted.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      half_select_q[port] <= half_grant[port] ? (4'(1) << {half_read_slot[port][6], port_upper[port]}) : 4'd0;
    end
  end

  for (genvar port = 0; port < 3; port++) begin : gen_half_data
    assign half_read_data[port] = ({BEAT_BITS{half_select_q[port][0]}} & sram_read_data[0][0])
                                | ({BEAT_BITS{half_select_q[port][1]}} & sram_read_data[0][1])
                                | ({BEAT_BITS{half_select_q[port][2]}} & sram_read_data[1][0])
                                | ({BEAT_BITS{half_select_q[port][3]}} & sram_read_data[1][1]);
  end

  // RESPONSE READS
  // A bank line goes to the port when no bypass line is waiting, and every
  // other response when bank lines have waited behind a bypass.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_response_offer
    logic [BANK_SLOTS-1:0] waiting;
    logic                  found;
    logic [5:0]            pick;

    always_comb begin
      waiting = stored_q[bank*BANK_SLOTS +: BANK_SLOTS] & respond_pending_q[bank*BANK_SLOTS +: BANK_SLOTS];
      for (int slot = 0; slot < BANK_SLOTS; slot++) begin
        if (response_offer_valid_q[bank] & offer_high_q[bank][slot / 8] & offer_low_q[bank][slot % 8]) begin
          waiting[slot] = 1'b0;
        end
      end
      if (read_valid_q & (read_slot_q[6] == 1'(bank))) begin
        waiting[read_slot_q[5:0]] = 1'b0;
      end
    end

    msc_next_set #(.WIDTH(BANK_SLOTS)) u_pick (
      .request (waiting),
      .start   (response_start_q[bank]),
      .found   (found),
      .index   (pick)
    );

    // A response read gives way to any half-line request of the bank, granted
    // or not, so the half-read arbitration does not run into the read issue.
    // The bank write and the reservation come from a flop of their own.
    assign read_possible[bank] = response_offer_valid_q[bank] & read_clear_q[bank] & !half_asked[bank];

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        response_offer_valid_q[bank] <= 1'b0;
        response_start_q[bank]       <= 6'd0;
        read_clear_q[bank]           <= 1'b1;
      end else begin
        response_offer_valid_q[bank] <= found;
        read_clear_q[bank]           <= !bank_write_next[bank] & !lower_grant_any[bank];
        if (read_issue & (read_bank == 1'(bank))) begin
          response_start_q[bank] <= response_offer_q[bank] + 6'd1;
        end
      end
    end

    // The offered slot is also kept as two one-hot groups, so that the
    // table read and the search mask behind it are AND-OR trees of flops.
    always_ff @(posedge clk) begin
      response_offer_q[bank] <= pick;
      offer_high_q[bank]     <= 8'(1) << pick[5:3];
      offer_low_q[bank]      <= 8'(1) << pick[2:0];
    end
  end

  // The read issue loads the 512-bit data selects, so it starts from flops.
  // A bank read waits while a bypass candidate is left over after this
  // cycle's bypass, unless bank lines have already waited behind one, and
  // that test is registered from the next values of its terms.
  assign favor_read_next = !read_issue & (favor_read_q | ((|bypass_now) & (|response_offer_valid_q)));
  assign issue_open_next = favor_read_next | (read_issue ? !(|candidate_next) : !(|(candidate_next & ~pick_next)));

  assign read_issue = response_ready & (|read_possible) & issue_open_q;
  assign read_bank  = (read_possible[0] & read_possible[1]) ? read_turn_q : read_possible[1];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid_q <= 1'b0;
      read_turn_q  <= 1'b0;
      favor_read_q <= 1'b0;
      issue_open_q <= 1'b1;
    end else begin
      read_valid_q <= read_issue;
      favor_read_q <= favor_read_next;
      issue_open_q <= issue_open_next;
      if (read_issue) begin
        read_turn_q <= !read_bank;
      end
    end
  end

  // The offered slots stay busy until their responses go, so their table
  // entries can be read a cycle ahead of the response port. Each bank reads
  // its own half of the table and read_bank only picks the result.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_offer_info
    logic [ID_BITS-1:0] id_read;
    logic               meta_read;

    always_comb begin
      id_read   = '0;
      meta_read = 1'b0;
      for (int slot = 0; slot < BANK_SLOTS; slot++) begin
        if (offer_high_q[bank][slot / 8] & offer_low_q[bank][slot % 8]) begin
          id_read   = id_read | slot_id_table[bank * BANK_SLOTS + slot];
          meta_read = meta_read | slot_meta_table[bank * BANK_SLOTS + slot];
        end
      end
    end

    assign offer_id[bank]   = id_read;
    assign offer_meta[bank] = meta_read;
  end

  // The ID and status of both banks' offers are registered, and the bank of
  // the read picks one at the port, so the half-line requests that hold off
  // a response read stay off the 13-bit select.
  always_ff @(posedge clk) begin
    read_slot_q <= {read_bank, response_offer_q[read_bank]};
    read_id_q   <= offer_id;
    read_meta_q <= offer_meta;
  end

  // RESPONSE PORT
  // A response with data has status 0 or 2, so the tables keep bit 1 only.
  always_comb begin
    response_slot   = read_slot_q;
    response_id     = read_id_q[read_slot_q[6]];
    response_status = {read_meta_q[read_slot_q[6]], 1'b0};
    if (!read_valid_q) begin
      for (int source = 0; source < 3; source++) begin
        if (bypass_pick[source]) begin
          response_slot   = head_slot[source];
          response_id     = head_id[source];
          response_status = {head_meta[source], 1'b0};
        end
      end
    end
  end

  // The 512-bit data select has one-hot flops of its own, loaded with the
  // bank read and bypass decisions, so the control flops keep a small load.
  // Each 64-bit group has its own copy. Without a response the data is zero.
  // Each group also takes its own copy of the local reset, because the
  // groups lie spread along the response port.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_response_select
    logic [LINE_BITS-1:0] bank_line_0;
    logic [LINE_BITS-1:0] bank_line_1;
    logic                 group_rst_n_q;

    (* keep *)
    always_ff @(posedge clk) begin
      group_rst_n_q <= rst_n_q;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!group_rst_n_q) begin
        data_from_bank_q[group]   <= '0;
        data_from_source_q[group] <= '0;
      end else begin
        data_from_bank_q[group]   <= {read_issue & read_bank, read_issue & !read_bank};
        data_from_source_q[group] <= pick_next & {3{!read_issue}};
      end
    end

    assign bank_line_0 = {sram_read_data[0][1], sram_read_data[0][0]};
    assign bank_line_1 = {sram_read_data[1][1], sram_read_data[1][0]};

    assign response_data[group*64 +: 64] = ({64{data_from_bank_q[group][0]}} & bank_line_0[group*64 +: 64])
                                         | ({64{data_from_bank_q[group][1]}} & bank_line_1[group*64 +: 64])
                                         | ({64{data_from_source_q[group][0]}} & head_line[0][group*64 +: 64])
                                         | ({64{data_from_source_q[group][1]}} & head_line[1][group*64 +: 64])
                                         | ({64{data_from_source_q[group][2]}} & head_line[FABRIC][group*64 +: 64]);
  end

  // response_valid leaves from a flop of its own, because it fans out over
  // the response register and the completion queue of mesh_egress.
  logic response_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= read_issue | (|candidate_next);
    end
  end

  assign response_valid  = response_valid_q;
  assign response_taken  = response_valid & response_ready;

  always_comb begin
    respond_done = '0;
    if (response_taken) begin
      respond_done[response_slot] = 1'b1;
    end
  end

  // SRAM BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    // The SRAMs of a bank are enabled whenever one of them may be read, so
    // the half-read arbitration and the response read stay off the enable
    // pins. A read that was not granted changes only the read data of the
    // next cycle, which no port takes then.
    assign half_asked[bank]     = |(half_read_valid & {half_read_slot[2][6] == 1'(bank), half_read_slot[1][6] == 1'(bank),
                                                       half_read_slot[0][6] == 1'(bank)});
    assign sram_enable[bank][0] = bank_write[bank] | half_asked[bank] | response_offer_valid_q[bank];
    assign sram_enable[bank][1] = bank_write[bank] | half_asked[bank] | reserve_valid_q[bank] | response_offer_valid_q[bank];

    // A response read is issued only when the bank has no half-line read,
    // so the half-read grants pick the address instead of the read issue. That
    // keeps the response arbitration off the address pins. A bank without
    // an enable sees the offered slot, which it ignores. In the cycle after
    // a lower-half grant the bank has no write and no response read, so the
    // upper SRAM takes the reserved slot without waiting for the upper grant.
    always_comb begin
      if (bank_write[bank]) begin
        sram_address[bank][0] = bank_write_slot[bank];
        sram_address[bank][1] = bank_write_slot[bank];
      end else begin
        sram_address[bank][0] = lower_grant_any[bank] ? half_read_slot[lower_port[bank]][5:0] : response_offer_q[bank];
        sram_address[bank][1] = (reserve_valid_q[bank] | upper_late[bank]) ? upper_slot[bank] : response_offer_q[bank];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_write_data
      logic [63:0] write_group;

      assign write_group = write_data_fabric_q[bank][group] ? head_line[FABRIC][group*64 +: 64] : head_line[bank][group*64 +: 64];

      if (group < GROUPS / 2) begin : gen_lower
        assign sram_write_data[bank][0][group*64 +: 64] = write_group;
      end else begin : gen_upper
        assign sram_write_data[bank][1][(group - GROUPS / 2)*64 +: 64] = write_group;
      end
    end

    msc_sram_64x256 u_lower (
      .clk          (clk),
      .chip_enable  (sram_enable[bank][0]),
      .write_enable (bank_write[bank]),
      .address      (sram_address[bank][0]),
      .write_data   (sram_write_data[bank][0]),
      .read_data    (sram_read_data[bank][0])
    );

    msc_sram_64x256 u_upper (
      .clk          (clk),
      .chip_enable  (sram_enable[bank][1]),
      .write_enable (bank_write[bank]),
      .address      (sram_address[bank][1]),
      .write_data   (sram_write_data[bank][1]),
      .read_data    (sram_read_data[bank][1])
    );
  end

  // FILL AND WRITEBACK OFFERS
  // The entry offered now is left out of the next search, because its
  // waiting flag clears only at the end of the cycle that takes it.
  assign fill_taken      = fill_valid & fill_ready;
  assign writeback_taken = writeback_valid & writeback_ready;

  always_comb begin
    fill_ready_entries      = FILL_SEARCH'(fill_waiting_q & fill_stored_q);
    writeback_ready_entries = writeback_waiting_q & writeback_stored_q;
    if (fill_offer_valid_q) begin
      fill_ready_entries[fill_offer_q] = 1'b0;
    end
    if (writeback_offer_valid_q) begin
      writeback_ready_entries[writeback_offer_q] = 1'b0;
    end
  end

  msc_next_set #(.WIDTH(FILL_SEARCH)) u_fill_pick (
    .request (fill_ready_entries),
    .start   (fill_start_q),
    .found   (fill_found),
    .index   (fill_pick)
  );

  msc_next_set #(.WIDTH(WB_ENTRIES)) u_writeback_pick (
    .request (writeback_ready_entries),
    .start   (writeback_start_q),
    .found   (writeback_found),
    .index   (writeback_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fill_offer_valid_q      <= 1'b0;
      fill_start_q            <= '0;
      writeback_offer_valid_q <= 1'b0;
      writeback_start_q       <= '0;
    end else begin
      if (!fill_offer_valid_q | fill_taken) begin
        fill_offer_valid_q <= fill_found;
        fill_start_q       <= fill_pick + 1'b1;
      end
      if (!writeback_offer_valid_q | writeback_taken) begin
        writeback_offer_valid_q <= writeback_found;
        writeback_start_q       <= writeback_pick + 1'b1;
      end
    end
  end

  // The channel of the offered fill comes from its own flop, because it
  // steers the fill into a channel queue of hbm_cmd and so decides the
  // issue there in the same cycle.
  always_ff @(posedge clk) begin
    if (!fill_offer_valid_q | fill_taken) begin
      fill_offer_q   <= fill_pick;
      fill_channel_q <= fill_target_table[fill_pick][HADDR_BITS];
    end
    if (!writeback_offer_valid_q | writeback_taken) begin
      writeback_offer_q <= writeback_pick;
    end
  end

  assign fill_valid      = fill_offer_valid_q;
  assign fill_entry      = ENTRY_BITS'(fill_offer_q);
  assign fill_slot       = fill_slot_table[fill_offer_q];
  assign fill_channel    = fill_channel_q;

  assign fill_address    = fill_target_table[fill_offer_q][HADDR_BITS-1:0];

  assign writeback_valid = writeback_offer_valid_q;
  assign writeback_index = writeback_offer_q;
  assign writeback_slot  = writeback_slot_table[writeback_offer_q];

  // SLOT FLAGS
  for (genvar bank = 0; bank < 2; bank++) begin : gen_slot_flags
    localparam int LOW = bank * BANK_SLOTS;

    always_ff @(posedge clk) begin
      if (!rst_slot_n_q[bank]) begin
        respond_pending_q[LOW +: BANK_SLOTS] <= '0;
        store_pending_q[LOW +: BANK_SLOTS]   <= '0;
        stored_q[LOW +: BANK_SLOTS]          <= '0;
      end else begin
        respond_pending_q[LOW +: BANK_SLOTS] <= (respond_pending_q[LOW +: BANK_SLOTS] & ~respond_done[LOW +: BANK_SLOTS])
                                              | reserve_respond[LOW +: BANK_SLOTS];
        store_pending_q[LOW +: BANK_SLOTS]   <= (store_pending_q[LOW +: BANK_SLOTS] & ~use_done[LOW +: BANK_SLOTS])
                                              | reserve_store[LOW +: BANK_SLOTS];
        stored_q[LOW +: BANK_SLOTS]          <= (stored_q[LOW +: BANK_SLOTS] & ~reserve_any[LOW +: BANK_SLOTS])
                                              | stored_now[LOW +: BANK_SLOTS];
      end
    end
  end

endmodule
