// AXI4-Lite register slave on ctl_clk with its registers on core_clk.
module csr
  import msc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ctl_clk,
  input  logic                  rst_n,              // core reset, synchronized to core_clk
  input  logic                  ctl_rst_n,          // pin

  // AXI4-LITE
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           axi_awaddr,         // [1:0] ignored
  input  logic [2:0]            axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           axi_wdata,          // no writable field above bit 17
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           axi_araddr,         // [1:0] ignored
  input  logic [2:0]            axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  // CONFIGURATION
  output logic                  enable,
  output logic                  steer_enable,
  output logic [4:0]            slice_number,
  output logic [16:0]           init_base,
  output logic [17:0]           init_count,
  output logic [7:0]            steer_ratio,
  output logic [3:0]            steer_interval_log2,
  output logic [1:0]            ecc_inject_mode,
  output logic                  init_start,
  output logic                  flush_start,

  // STATUS AND EVENTS (index 0 from tag_pipe, 1 from miss_ctl)
  input  logic                  init_busy,
  input  logic                  init_done,
  input  logic                  flush_busy,
  input  logic                  flush_done,
  input  logic                  idle,
  input  logic [1:0]            corrected_event,
  input  logic [1:0]            uncorrected_event,
  input  logic [1:0][FRAME_BITS-1:0] error_frame,
  input  logic                  stray_event,
  input  logic                  lookup_event,
  input  logic                  hit_event,
  input  logic                  ecc_inject_used,
  input  logic [31:0]           hbm_lines_last,
  input  logic [31:0]           fabric_lines_last,
  input  logic [15:0]           steer_credit
);

  localparam logic [9:0]  REG_ID                = 10'h00;
  localparam logic [9:0]  REG_CTRL              = 10'h01;
  localparam logic [9:0]  REG_STATUS            = 10'h02;
  localparam logic [9:0]  REG_SLICE             = 10'h03;
  localparam logic [9:0]  REG_INIT_BASE         = 10'h04;
  localparam logic [9:0]  REG_INIT_COUNT        = 10'h05;
  localparam logic [9:0]  REG_COMMAND           = 10'h06;
  localparam logic [9:0]  REG_STEER_CFG         = 10'h07;
  localparam logic [9:0]  REG_ECC_INJECT        = 10'h08;
  localparam logic [9:0]  REG_CORRECTED_COUNT   = 10'h09;
  localparam logic [9:0]  REG_UNCORRECTED_COUNT = 10'h0A;
  localparam logic [9:0]  REG_ERROR_FRAME       = 10'h0B;
  localparam logic [9:0]  REG_STRAY_COUNT       = 10'h0C;
  localparam logic [9:0]  REG_HBM_LINES         = 10'h0D;
  localparam logic [9:0]  REG_FABRIC_LINES      = 10'h0E;
  localparam logic [9:0]  REG_STEER_CREDIT      = 10'h0F;
  localparam logic [9:0]  REG_LOOKUPS           = 10'h10;
  localparam logic [9:0]  REG_HITS              = 10'h11;
  localparam logic [31:0] ID_VALUE              = 32'h4D534301;

  // LOCAL RESET
  // The core reset is registered in each unit, so that its tree starts
  // beside the flops it resets.
  logic rst_n_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // CTL_CLK RESETS
  // core_active is the core reset state seen on ctl_clk. The core reset is
  // asserted asynchronously at the pin, so it goes through a synchronizer.
  logic ctl_reset_n;
  logic core_active;

  msc_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_in_n  (ctl_rst_n),
    .rst_out_n (ctl_reset_n)
  );

  msc_sync #(.WIDTH(1)) u_core_state (
    .clk      (ctl_clk),
    .data_in  (rst_n),
    .data_out (core_active)
  );

  // ADDRESS AND DATA CAPTURE
  logic        aw_full_q;
  logic        w_full_q;
  logic        ar_full_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic [9:0]  aw_word_q;
  logic [9:0]  ar_word_q;
  logic [17:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_take;
  logic        r_take;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  assign aw_take = axi_awvalid && awready_q;
  assign w_take  = axi_wvalid && wready_q;
  assign ar_take = axi_arvalid && arready_q;
  assign b_take  = bvalid_q && axi_bready;
  assign r_take  = rvalid_q && axi_rready;

  assign aw_full_next = (aw_full_q || aw_take) && !b_take;
  assign w_full_next  = (w_full_q || w_take) && !b_take;
  assign ar_full_next = (ar_full_q || ar_take) && !r_take;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      ar_full_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q  <= w_full_next;
      ar_full_q <= ar_full_next;
      awready_q <= !aw_full_next;
      wready_q  <= !w_full_next;
      arready_q <= !ar_full_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_take) begin
      aw_word_q <= axi_awaddr[11:2];
    end
    if (w_take) begin
      write_data_q   <= axi_wdata[17:0];
      write_strobe_q <= axi_wstrb;
    end
    if (ar_take) begin
      ar_word_q <= axi_araddr[11:2];
    end
  end

  // HANDOVER TO CORE_CLK
  // The request is a level that stays set until the core acknowledges it or
  // the core is seen in reset. The acknowledge is a level that the core
  // holds, with its result, until the request drops. A ctl_clk cycle is two
  // core_clk cycles and both clocks come from one source, so every path of
  // the handshake is timed as synchronous.
  logic        request_q;
  logic        request_write_q;
  logic [9:0]  request_word_q;
  logic        ack_q;
  logic        ack_error_q;
  logic [31:0] ack_data_q;
  logic        issue_ok;
  logic        start_write;
  logic        start_read;
  logic        finish;
  logic        finish_write;
  logic        finish_error;
  logic        bresp_error_q;
  logic        rresp_error_q;
  logic [31:0] rdata_q;

  // An access that finds the core in reset waits up to four ctl_clk cycles
  // before it is refused. The core's reset state reaches this side about
  // three cycles after the pin is released, so an access in the first cycle
  // after a core reset is still served.
  logic       pending;
  logic [2:0] reset_wait_q;
  logic       core_ready;

  assign issue_ok     = !request_q && !ack_q && !bvalid_q && !rvalid_q;
  assign pending      = issue_ok && ((aw_full_q && w_full_q) || ar_full_q);
  assign core_ready   = core_active || reset_wait_q == 3'd4;
  assign start_write  = issue_ok && aw_full_q && w_full_q && core_ready;
  assign start_read   = issue_ok && ar_full_q && !(aw_full_q && w_full_q) && core_ready;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n || !pending || core_active) begin
      reset_wait_q <= 3'd0;
    end else if (reset_wait_q != 3'd4) begin
      reset_wait_q <= reset_wait_q + 3'd1;
    end
  end

  // An access finishes at once with SLVERR while the core is in reset, and a
  // waiting access finishes with SLVERR when the core reset is seen before
  // the acknowledge.
  assign finish       = ((start_write || start_read) && !core_active) || (request_q && (ack_q || !core_active));
  assign finish_write = request_q ? request_write_q : start_write;
  assign finish_error = !(request_q && ack_q) || ack_error_q;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      request_q <= 1'b0;
    end else if (finish) begin
      request_q <= 1'b0;
    end else if (start_write || start_read) begin
      request_q <= 1'b1;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (start_write || start_read) begin
      request_write_q <= start_write;
      request_word_q  <= start_write ? aw_word_q : ar_word_q;
    end
  end

  // RESPONSES
  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      bvalid_q      <= 1'b0;
      rvalid_q      <= 1'b0;
      bresp_error_q <= 1'b0;
      rresp_error_q <= 1'b0;
    end else begin
      if (finish && finish_write) begin
        bvalid_q      <= 1'b1;
        bresp_error_q <= finish_error;
      end else if (b_take) begin
        bvalid_q <= 1'b0;
      end
      if (finish && !finish_write) begin
        rvalid_q      <= 1'b1;
        rresp_error_q <= finish_error;
      end else if (r_take) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (finish && !finish_write) begin
      rdata_q <= finish_error ? 32'h0 : ack_data_q;
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = {bresp_error_q, 1'b0};
  assign axi_rvalid  = rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = {rresp_error_q, 1'b0};

  // CORE_CLK REQUEST SAMPLING
  // The request and its fields are sampled into core_clk flops before they
  // are decoded, so that the crossing paths carry no logic.
  logic        request_seen_q;
  logic        active_seen_q;
  logic        write_seen_q;
  logic [9:0]  word_seen_q;
  logic [17:0] data_seen_q;
  logic [3:0]  strobe_seen_q;

  // request_seen_q has no reset, so that a request still set when the core
  // leaves reset is not taken for a new one.
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      active_seen_q <= 1'b0;
    end else begin
      active_seen_q <= core_active;
    end
  end

  always_ff @(posedge core_clk) begin
    request_seen_q <= request_q;
    write_seen_q   <= request_write_q;
    word_seen_q    <= request_word_q;
    data_seen_q    <= write_data_q;
    strobe_seen_q  <= write_strobe_q;
  end

  // REQUEST SERVICE
  // A request that was already set when the core left reset is answered with
  // SLVERR and no effect, because it belongs to an access that began before
  // or during the reset. armed_q is set once the request has been seen low.
  logic        armed_q;
  logic        serve;
  logic        access;
  logic        rule_error;
  logic        write_ok;
  logic        write_config;    // write_ok of any register but COMMAND
  logic [17:0] strobe_mask;
  logic [31:0] read_value;
  logic [17:0] config_value;

  assign serve  = request_seen_q && !ack_q && active_seen_q;
  assign access = serve && armed_q;

  assign strobe_mask = {{2{strobe_seen_q[2]}}, {8{strobe_seen_q[1]}}, {8{strobe_seen_q[0]}}};

  // ACCESS RULES
  logic unmapped;
  logic enable_refused;
  logic slice_refused;
  logic command_refused;
  logic bit0_set;
  logic bit1_set;

  assign unmapped       = (word_seen_q > REG_HITS);
  assign bit0_set       = strobe_seen_q[0] && data_seen_q[0];
  assign bit1_set       = strobe_seen_q[0] && data_seen_q[1];
  assign enable_refused = (word_seen_q == REG_CTRL) && bit0_set && !init_done;

  // Frames, tag entries and queue entries hold no slice bits, so SLICE may
  // change only before the first initialization after a core reset, while
  // nothing is cached.
  assign slice_refused = (word_seen_q == REG_SLICE) && (init_done || init_busy);

  always_comb begin
    command_refused = 1'b0;
    if (word_seen_q == REG_COMMAND) begin
      if (bit0_set && bit1_set) begin
        command_refused = 1'b1;
      end else if (bit0_set && (enable || init_busy || flush_busy)) begin
        command_refused = 1'b1;
      end else if (bit1_set && (enable || !idle)) begin
        command_refused = 1'b1;
      end
    end
  end

  // Only COMMAND can be refused on the idle test, which comes late from
  // the queue and miss control, so the other registers take a write enable
  // without that term.
  assign rule_error   = unmapped || (write_seen_q && (enable_refused || slice_refused || command_refused));
  assign write_ok     = access && write_seen_q && !rule_error;
  assign write_config = access && write_seen_q && !unmapped && !enable_refused && !slice_refused;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      armed_q     <= 1'b0;
      ack_q       <= 1'b0;
      ack_error_q <= 1'b0;
    end else begin
      if (!request_seen_q) begin
        armed_q <= 1'b1;
      end
      ack_q <= request_seen_q && (ack_q || serve);
      if (serve) begin
        ack_error_q <= !armed_q || rule_error;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (serve) begin
      ack_data_q <= (armed_q && !write_seen_q) ? read_value : 32'h0;
    end
  end

  // CONFIGURATION REGISTERS
  // A write merges its strobed bytes into the addressed register's value.
  logic [17:0] merged;

  assign merged = (config_value & ~strobe_mask) | (data_seen_q & strobe_mask);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      enable              <= 1'b0;
      steer_enable        <= 1'b0;
      slice_number        <= '0;
      init_base           <= '0;
      init_count          <= '0;
      steer_ratio         <= 8'd16;
      steer_interval_log2 <= 4'd2;
      ecc_inject_mode     <= '0;
      init_start          <= 1'b0;
      flush_start         <= 1'b0;
    end else begin
      if (write_config && word_seen_q == REG_CTRL) begin
        enable       <= merged[0];
        steer_enable <= merged[1];
      end
      if (write_config && word_seen_q == REG_SLICE) begin
        slice_number <= merged[4:0];
      end
      if (write_config && word_seen_q == REG_INIT_BASE) begin
        init_base <= merged[16:0];
      end
      if (write_config && word_seen_q == REG_INIT_COUNT) begin
        init_count <= merged[17:0];
      end
      if (write_config && word_seen_q == REG_STEER_CFG) begin
        steer_ratio         <= merged[7:0];
        steer_interval_log2 <= merged[11:8];
      end
      if (write_config && word_seen_q == REG_ECC_INJECT) begin
        ecc_inject_mode <= merged[1:0];
      end else if (ecc_inject_used) begin
        ecc_inject_mode <= '0;
      end
      init_start  <= write_ok && (word_seen_q == REG_COMMAND) && bit0_set;
      flush_start <= write_ok && (word_seen_q == REG_COMMAND) && bit1_set;
    end
  end

  // ERROR STATUS
  // An event in the cycle of a clearing write is kept, so no error is lost.
  logic                  meta_error_q;
  logic [FRAME_BITS-1:0] error_frame_q;
  logic                  error_frame_valid_q;
  logic                  clear_meta_error;

  assign clear_meta_error = write_config && (word_seen_q == REG_STATUS) && strobe_seen_q[0] && data_seen_q[3];

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      meta_error_q        <= 1'b0;
      error_frame_q       <= '0;
      error_frame_valid_q <= 1'b0;
    end else begin
      if (uncorrected_event != '0) begin
        meta_error_q <= 1'b1;
      end else if (clear_meta_error) begin
        meta_error_q <= 1'b0;
      end
      if (uncorrected_event[1]) begin
        error_frame_q       <= error_frame[1];
        error_frame_valid_q <= 1'b1;
      end else if (uncorrected_event[0]) begin
        error_frame_q       <= error_frame[0];
        error_frame_valid_q <= 1'b1;
      end
    end
  end

  // COUNTERS
  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [15:0] corrected_count_q;
  logic [15:0] uncorrected_count_q;
  logic [15:0] stray_count_q;
  logic [31:0] lookups_q;
  logic [31:0] hits_q;
  logic        any_strobe;

  assign any_strobe = (strobe_seen_q != '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      corrected_count_q   <= '0;
      uncorrected_count_q <= '0;
      stray_count_q       <= '0;
      lookups_q           <= '0;
      hits_q              <= '0;
    end else begin
      if (write_config && any_strobe && word_seen_q == REG_CORRECTED_COUNT) begin
        corrected_count_q <= 16'(corrected_event[0]) + 16'(corrected_event[1]);
      end else begin
        corrected_count_q <= saturate_add(corrected_count_q, 2'(corrected_event[0]) + 2'(corrected_event[1]));
      end
      if (write_config && any_strobe && word_seen_q == REG_UNCORRECTED_COUNT) begin
        uncorrected_count_q <= 16'(uncorrected_event[0]) + 16'(uncorrected_event[1]);
      end else begin
        uncorrected_count_q <= saturate_add(uncorrected_count_q, 2'(uncorrected_event[0]) + 2'(uncorrected_event[1]));
      end
      if (write_config && any_strobe && word_seen_q == REG_STRAY_COUNT) begin
        stray_count_q <= 16'(stray_event);
      end else begin
        stray_count_q <= saturate_add(stray_count_q, 2'(stray_event));
      end
      lookups_q <= lookups_q + 32'(lookup_event);
      hits_q    <= hits_q + 32'(hit_event);
    end
  end

  // READ MULTIPLEXER
  // The configuration words are read apart for the byte merge, so that the
  // status bits stay off the register inputs.
  always_comb begin
    case (word_seen_q)
      REG_CTRL:       config_value = {16'b0, steer_enable, enable};
      REG_SLICE:      config_value = {13'b0, slice_number};
      REG_INIT_BASE:  config_value = {1'b0, init_base};
      REG_INIT_COUNT: config_value = init_count;
      REG_STEER_CFG:  config_value = {6'b0, steer_interval_log2, steer_ratio};
      REG_ECC_INJECT: config_value = {16'b0, ecc_inject_mode};
      default:        config_value = '0;
    endcase
  end

  always_comb begin
    case (word_seen_q)
      REG_ID:                read_value = ID_VALUE;
      REG_CTRL:              read_value = {30'b0, steer_enable, enable};
      REG_STATUS:            read_value = {25'b0, idle, flush_done, flush_busy, meta_error_q, enable, init_done, init_busy};
      REG_SLICE:             read_value = {27'b0, slice_number};
      REG_INIT_BASE:         read_value = {15'b0, init_base};
      REG_INIT_COUNT:        read_value = {14'b0, init_count};
      REG_STEER_CFG:         read_value = {20'b0, steer_interval_log2, steer_ratio};
      REG_ECC_INJECT:        read_value = {30'b0, ecc_inject_mode};
      REG_CORRECTED_COUNT:   read_value = {16'b0, corrected_count_q};
      REG_UNCORRECTED_COUNT: read_value = {16'b0, uncorrected_count_q};
      REG_ERROR_FRAME:       read_value = {error_frame_valid_q, 11'b0, error_frame_q};
      REG_STRAY_COUNT:       read_value = {16'b0, stray_count_q};
      REG_HBM_LINES:         read_value = hbm_lines_last;
      REG_FABRIC_LINES:      read_value = fabric_lines_last;
      REG_STEER_CREDIT:      read_value = {16'b0, steer_credit};
      REG_LOOKUPS:           read_value = lookups_q;
      REG_HITS:              read_value = hits_q;
      default:               read_value = 32'h0;
    endcase
  end

endmodule
