`timescale 1ns/1ps

// Self-checking top-level testbench of the slice.
module msc_slice_tb;

  import msc_pkg::*;
  import msc_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_CTRL              = 12'h004;
  localparam logic [11:0] REG_STATUS            = 12'h008;
  localparam logic [11:0] REG_SLICE             = 12'h00C;
  localparam logic [11:0] REG_INIT_BASE         = 12'h010;
  localparam logic [11:0] REG_INIT_COUNT        = 12'h014;
  localparam logic [11:0] REG_COMMAND           = 12'h018;
  localparam logic [11:0] REG_STEER_CFG         = 12'h01C;
  localparam logic [11:0] REG_ECC_INJECT        = 12'h020;
  localparam logic [11:0] REG_CORRECTED_COUNT   = 12'h024;
  localparam logic [11:0] REG_UNCORRECTED_COUNT = 12'h028;
  localparam logic [11:0] REG_ERROR_FRAME       = 12'h02C;
  localparam logic [11:0] REG_STRAY_COUNT       = 12'h030;
  localparam logic [11:0] REG_HBM_LINES         = 12'h034;
  localparam logic [11:0] REG_FABRIC_LINES      = 12'h038;
  localparam logic [11:0] REG_STEER_CREDIT      = 12'h03C;
  localparam logic [11:0] REG_LOOKUPS           = 12'h040;
  localparam logic [11:0] REG_HITS              = 12'h044;

  localparam logic [31:0] ID_VALUE        = 32'h4D534301;
  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_STEER      = 32'h2;
  localparam int          INIT_BUSY       = 0;
  localparam int          INIT_DONE       = 1;
  localparam int          ENABLED         = 2;
  localparam int          META_ERROR      = 3;
  localparam int          FLUSH_BUSY      = 4;
  localparam int          FLUSH_DONE      = 5;
  localparam int          IDLE            = 6;
  localparam logic [31:0] INIT_START      = 32'h1;
  localparam logic [31:0] FLUSH_START     = 32'h2;
  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;

  // CLOCKS AND RESETS
  realtime period;
  realtime read_shift [2];
  bit      read_clock_run [2];
  longint  cycle;
  longint  watchdog_cycles;
  string   test;

  logic core_clk;
  logic ctl_clk;
  logic rd_fclk0;
  logic rd_fclk1;
  logic core_rst_n;
  logic ctl_rst_n;
  logic wr_fclk0;
  logic wr_fclk1;

  // SLICE PORTS
  logic         mesh_req_valid;
  logic [63:0]  mesh_req_hdr;
  logic         mesh_req_data_valid;
  logic [255:0] mesh_req_data;
  logic         mesh_req_credit;
  logic         mesh_rsp_valid;
  logic [15:0]  mesh_rsp_hdr;
  logic [511:0] mesh_rsp_data;
  logic         mesh_rsp_credit;
  logic         pc0_rd_valid;
  logic [255:0] pc0_rd_data;
  logic         pc0_wr_valid;
  logic [47:0]  pc0_wr_cmd;
  logic [255:0] pc0_wr_data;
  logic         pc1_rd_valid;
  logic [255:0] pc1_rd_data;
  logic         pc1_wr_valid;
  logic [47:0]  pc1_wr_cmd;
  logic [255:0] pc1_wr_data;
  logic         fab_req_valid;
  logic [63:0]  fab_req_hdr;
  logic         fab_req_data_valid;
  logic [255:0] fab_req_data;
  logic         fab_req_credit;
  logic         fab_rsp_valid;
  logic [15:0]  fab_rsp_hdr;
  logic [255:0] fab_rsp_data;
  logic         fab_rsp_credit;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  msc_slice dut (
    .core_clk            (core_clk),
    .ctl_clk             (ctl_clk),
    .rd_fclk0            (rd_fclk0),
    .rd_fclk1            (rd_fclk1),
    .core_rst_n          (core_rst_n),
    .ctl_rst_n           (ctl_rst_n),
    .wr_fclk0            (wr_fclk0),
    .wr_fclk1            (wr_fclk1),
    .mesh_req_valid      (mesh_req_valid),
    .mesh_req_hdr        (mesh_req_hdr),
    .mesh_req_data_valid (mesh_req_data_valid),
    .mesh_req_data       (mesh_req_data),
    .mesh_req_credit     (mesh_req_credit),
    .mesh_rsp_valid      (mesh_rsp_valid),
    .mesh_rsp_hdr        (mesh_rsp_hdr),
    .mesh_rsp_data       (mesh_rsp_data),
    .mesh_rsp_credit     (mesh_rsp_credit),
    .pc0_rd_valid        (pc0_rd_valid),
    .pc0_rd_data         (pc0_rd_data),
    .pc0_wr_valid        (pc0_wr_valid),
    .pc0_wr_cmd          (pc0_wr_cmd),
    .pc0_wr_data         (pc0_wr_data),
    .pc1_rd_valid        (pc1_rd_valid),
    .pc1_rd_data         (pc1_rd_data),
    .pc1_wr_valid        (pc1_wr_valid),
    .pc1_wr_cmd          (pc1_wr_cmd),
    .pc1_wr_data         (pc1_wr_data),
    .fab_req_valid       (fab_req_valid),
    .fab_req_hdr         (fab_req_hdr),
    .fab_req_data_valid  (fab_req_data_valid),
    .fab_req_data        (fab_req_data),
    .fab_req_credit      (fab_req_credit),
    .fab_rsp_valid       (fab_rsp_valid),
    .fab_rsp_hdr         (fab_rsp_hdr),
    .fab_rsp_data        (fab_rsp_data),
    .fab_rsp_credit      (fab_rsp_credit),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_awprot          (axi_awprot),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arprot          (axi_arprot),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // BENCH MODELS
  msc_mesh_stop u_mesh (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .cycle               (cycle),
    .mesh_req_valid      (mesh_req_valid),
    .mesh_req_hdr        (mesh_req_hdr),
    .mesh_req_data_valid (mesh_req_data_valid),
    .mesh_req_data       (mesh_req_data),
    .mesh_req_credit     (mesh_req_credit),
    .mesh_rsp_valid      (mesh_rsp_valid),
    .mesh_rsp_hdr        (mesh_rsp_hdr),
    .mesh_rsp_data       (mesh_rsp_data),
    .mesh_rsp_credit     (mesh_rsp_credit)
  );

  msc_hbm_channel #(.CHANNEL(0)) u_hbm0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .cycle      (cycle),
    .wr_fclk    (wr_fclk0),
    .wr_valid   (pc0_wr_valid),
    .wr_cmd     (pc0_wr_cmd),
    .wr_data    (pc0_wr_data),
    .rd_fclk    (rd_fclk0),
    .rd_valid   (pc0_rd_valid),
    .rd_data    (pc0_rd_data)
  );

  msc_hbm_channel #(.CHANNEL(1)) u_hbm1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .cycle      (cycle),
    .wr_fclk    (wr_fclk1),
    .wr_valid   (pc1_wr_valid),
    .wr_cmd     (pc1_wr_cmd),
    .wr_data    (pc1_wr_data),
    .rd_fclk    (rd_fclk1),
    .rd_valid   (pc1_rd_valid),
    .rd_data    (pc1_rd_data)
  );

  msc_fabric u_fabric (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cycle              (cycle),
    .fab_req_valid      (fab_req_valid),
    .fab_req_hdr        (fab_req_hdr),
    .fab_req_data_valid (fab_req_data_valid),
    .fab_req_data       (fab_req_data),
    .fab_req_credit     (fab_req_credit),
    .fab_rsp_valid      (fab_rsp_valid),
    .fab_rsp_hdr        (fab_rsp_hdr),
    .fab_rsp_data       (fab_rsp_data),
    .fab_rsp_credit     (fab_rsp_credit)
  );

  msc_axi_master u_axi (
    .ctl_clk     (ctl_clk),
    .ctl_rst_n   (ctl_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // CLOCK GENERATION
  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic run_core_clock();
    realtime half;
    half = period_from_plusargs() / 2.0;
    forever begin
      #(half) core_clk = ~core_clk;
    end
  endtask

  // ctl_clk rises with every other core_clk rising edge.
  task automatic run_ctl_clock();
    realtime full;
    full = period_from_plusargs();
    #(full / 2.0) ctl_clk = 1'b1;
    forever begin
      #(full) ctl_clk = ~ctl_clk;
    end
  endtask

  function automatic realtime phase_from_plusargs(input int channel);
    real value;
    if (channel == 0 && $value$plusargs("rd_phase0=%f", value)) return value;
    if (channel == 1 && $value$plusargs("rd_phase1=%f", value)) return value;
    return (channel == 0) ? 0.3 : 0.7;
  endfunction

  // The phase is a fraction of the period, chosen per run on the command line.
  task automatic run_read_clock(input int channel);
    realtime full;
    full = period_from_plusargs();
    #(full / 2.0 + phase_from_plusargs(channel) * full);
    forever begin
      if (read_shift[channel] > 0) begin
        #(read_shift[channel]);
        read_shift[channel] = 0;
      end
      if (read_clock_run[channel]) begin
        if (channel == 0) rd_fclk0 = 1'b1;
        else rd_fclk1 = 1'b1;
      end
      #(full / 2.0);
      if (channel == 0) rd_fclk0 = 1'b0;
      else rd_fclk1 = 1'b0;
      #(full / 2.0);
    end
  endtask

  // BASIC STEPS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] expect_response = OKAY, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit         ok;
    u_axi.write(address, data, strobes, response, ok);
    if (!ok) fail($sformatf("AXI write to %h was dropped", address));
    else if (response != expect_response) begin
      fail($sformatf("AXI write of %h to %h answered %0d, expected %0d", data, address, response, expect_response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expect_response = OKAY);
    logic [1:0] response;
    bit         ok;
    u_axi.read(address, data, response, ok);
    if (!ok) fail($sformatf("AXI read of %h was dropped", address));
    else if (response != expect_response) begin
      fail($sformatf("AXI read of %h answered %0d, expected %0d", address, response, expect_response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

  task automatic set_ctrl(input logic [31:0] value, input logic [1:0] expect_response = OKAY);
    u_mesh.enable_state = 2;
    reg_write(REG_CTRL, value, expect_response);
    core_cycles(4);
    u_mesh.enable_state = (value[0] && expect_response == OKAY) ? 1 : 0;
  endtask

  task automatic arm(input bit on);
    u_mesh.armed   = on;
    u_fabric.armed = on;
    u_hbm0.armed   = on;
    u_hbm1.armed   = on;
    u_axi.armed    = on;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    core_cycles(12);
    arm(1'b1);
    u_hbm0.check_scan = 1'b1;
    u_hbm1.check_scan = 1'b1;
    core_cycles(8);
    @(negedge core_clk) ctl_rst_n = 1'b1;
    core_cycles(2);
    @(negedge core_clk) core_rst_n = 1'b1;
    core_cycles(4);
  endtask

  int unsigned init_base;
  int unsigned init_count;
  bit          touched_frames [int unsigned];
  logic [63:0] damaged_words [int unsigned];   // uncorrectable words left for the flush to meet

  task automatic wait_status(input int bit_index, input bit value, input int timeout, input string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == value) break;
      if (cycle - start > timeout || stop_requested) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", what, status, cycle - start));
        break;
      end
    end
  endtask

  function automatic int meta_writes_total();
    return int'(u_hbm0.meta_writes + u_hbm1.meta_writes);
  endfunction

  task automatic initialize_metadata();
    reg_write(REG_COMMAND, INIT_START);
    wait_status(INIT_DONE, 1'b1, 4 * init_count + 400, "metadata initialization");
    wait_status(INIT_BUSY, 1'b0, 100, "metadata initialization busy");

    // Damaged words in the range are now invalid words.
    foreach (damaged_words[frame]) begin
      if (frame / 8 >= init_base && frame / 8 < init_base + init_count) damaged_words.delete(frame);
    end
  endtask

  task automatic bring_up(input int unsigned slice, input int unsigned base, input int unsigned count,
                          input bit enable = 1'b1);
    longint start;
    slice_number = slice;
    init_base    = base;
    init_count   = count;
    reg_write(REG_SLICE, slice);
    reg_write(REG_INIT_BASE, base);
    reg_write(REG_INIT_COUNT, count);
    initialize_metadata();
    if (enable) begin
      set_ctrl(CTRL_ENABLE);
      start = cycle;
      while (u_mesh.held_credits() == 0 && cycle - start < 100) core_cycles(1);
      if (u_mesh.held_credits() == 0) fail("no mesh request credit 100 cycles after CTRL.ENABLE");
    end
  endtask

  // TRAFFIC HELPERS
  function automatic void rd(input line_address_t address, input int spacing = 0);
    touched_frames[frame_of(address)] = 1'b1;
    u_mesh.push(OP_READ, address, '0, ST_OK, spacing);
  endfunction

  function automatic void wr(input line_address_t address, input line_t data, input int spacing = 0);
    touched_frames[frame_of(address)] = 1'b1;
    u_mesh.push(OP_WRITE, address, data, ST_OK, spacing);
  endfunction

  function automatic line_address_t at(input int unsigned sector, input int unsigned frame,
                                       input int unsigned line);
    return make_address(sector, frame, line);
  endfunction

  task automatic wait_sent(input longint count, input int timeout = 5000);
    longint start;
    start = cycle;
    while (u_mesh.requests_sent < count && cycle - start < timeout && !stop_requested) core_cycles(1);
    if (u_mesh.requests_sent < count) fail($sformatf("only %0d of %0d requests sent", u_mesh.requests_sent, count));
  endtask

  task automatic wait_quiet(input int timeout = 8000);
    longint start;
    start = cycle;
    while (!(u_mesh.drained() && u_fabric.idle() && u_hbm0.idle() && u_hbm1.idle())
           && cycle - start < timeout && !stop_requested) begin
      core_cycles(1);
    end
    if (!(u_mesh.drained() && u_fabric.idle() && u_hbm0.idle() && u_hbm1.idle())) begin
      fail($sformatf("traffic not drained after %0d cycles: %0d requests open, %0d queued, fabric %s, HBM returns pending %0d and %0d",
                     timeout, u_mesh.open_count(), u_mesh.send_queue.size(), u_fabric.describe(),
                     u_hbm0.returns.size(), u_hbm1.returns.size()));
    end
  endtask

  task automatic wait_idle(input int timeout = 8000);
    wait_quiet(timeout);
    wait_status(IDLE, 1'b1, 2000, "STATUS.IDLE");
  endtask

  function automatic logic [63:0] meta_of(input int unsigned frame);
    return frame[3] ? u_hbm1.peek_meta(frame) : u_hbm0.peek_meta(frame);
  endfunction

  function automatic int meta_reads_of(input int unsigned frame);
    return frame[3] ? u_hbm1.meta_reads_of_frame(frame) : u_hbm0.meta_reads_of_frame(frame);
  endfunction

  function automatic int meta_writes_of(input int unsigned frame);
    return frame[3] ? u_hbm1.meta_writes_of_frame(frame) : u_hbm0.meta_writes_of_frame(frame);
  endfunction

  function automatic void flip_meta(input int unsigned frame, input logic [63:0] flips);
    if (frame[3]) u_hbm1.flip_meta(frame, flips);
    else u_hbm0.flip_meta(frame, flips);
  endfunction

  task automatic wait_meta_writeback(input int unsigned frame, input int previous, input int timeout = 3000);
    longint start;
    start = cycle;
    while (meta_writes_of(frame) <= previous && cycle - start < timeout && !stop_requested) core_cycles(1);
    if (meta_writes_of(frame) <= previous) fail($sformatf("metadata of frame %0d never written back", frame));
  endtask

  task automatic expect_meta(input int unsigned frame, input int unsigned sector, input logic [15:0] valid_at_least,
                             input logic [15:0] dirty);
    logic [63:0] word;
    word = meta_of(frame);
    if (syndrome_of(word) != 0) fail($sformatf("metadata word of frame %0d has syndrome %h", frame, syndrome_of(word)));
    if (word[11:0] != frame[19:8] || word[22:12] != sector[10:0] || !word[23]) begin
      fail($sformatf("metadata word of frame %0d is %h, expected sector %0d", frame, word, sector));
    end
    if ((word[39:24] & valid_at_least) != valid_at_least) begin
      fail($sformatf("metadata word of frame %0d has valid bits %h, expected at least %h", frame, word[39:24], valid_at_least));
    end
    if (word[55:40] != dirty) fail($sformatf("metadata word of frame %0d has dirty bits %h, expected %h", frame, word[55:40], dirty));
  endtask

  // Touch other frames of the set until the frame's tag-cache entry has been written back.
  task automatic evict(input int unsigned frame, input int unsigned sector);
    int previous;
    previous = meta_writes_of(frame);
    for (int k = 1; k <= 6; k++) rd(at(sector, frame + 256 * k, 0));
    wait_meta_writeback(frame, previous);
    wait_idle();
  endtask

  // FLUSH DURATION
  // The bound gives every metadata read the slower read-clock phase and every metadata write
  // a whole writeback of its own, so it holds however the writebacks overlap the line walk.
  localparam int FLUSH_TAG_CYCLES      = 5 * 1024;
  localparam int FLUSH_REGISTER_CYCLES = 60;        // FLUSH_START write, STATUS polls, quiet and drain states
  localparam int FLUSH_BLOCKED_CYCLES  = 40;        // tag walk pass that meets a SECDED error, with its backoff

  longint flush_started;
  int     flush_reads_before;
  int     flush_writes_before;
  longint flush_lines_before;
  int     flush_errors_before;
  int     flush_dirty_words;
  int     flush_dirty_lines;

  function automatic int meta_reads_total();
    return int'(u_hbm0.meta_reads + u_hbm1.meta_reads);
  endfunction

  task automatic read_error_counts(output int count);
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    reg_read(REG_CORRECTED_COUNT, corrected);
    reg_read(REG_UNCORRECTED_COUNT, uncorrected);
    count = int'(corrected[15:0]) + int'(uncorrected[15:0]);
  endtask

  // Lines of the range whose newest data is not yet in main memory, and their frames.
  function automatic void count_dirty();
    bit          frames [int unsigned];
    int unsigned line_index;
    flush_dirty_lines = 0;
    foreach (latest[address]) begin
      line_index = frame_of(address) / 8;
      if (line_index >= init_base && line_index < init_base + init_count && main_line(address) != latest[address]) begin
        flush_dirty_lines++;
        frames[frame_of(address)] = 1'b1;
      end
    end
    flush_dirty_words = frames.num();
  endfunction

  task automatic start_flush();
    read_error_counts(flush_errors_before);
    count_dirty();
    flush_reads_before  = meta_reads_total();
    flush_writes_before = meta_writes_total();
    flush_lines_before  = u_fabric.writes_received;
    flush_started       = cycle;
    reg_write(REG_COMMAND, FLUSH_START);
  endtask

  task automatic wait_flush(input string what);
    int     cycles;
    int     errors;
    int     latency;
    longint range_lines;
    longint metadata_reads;
    longint metadata_writes;
    longint written_lines;
    longint bound;
    wait_status(FLUSH_DONE, 1'b1, 20000, what);
    cycles = int'(cycle - flush_started);
    report($sformatf("flush of %0d lines with %0d dirty words and %0d dirty lines", init_count, flush_dirty_words, flush_dirty_lines));
    report($sformatf("FIGURE flush_cycles %0d", cycles));

    read_error_counts(errors);
    errors          = (errors > flush_errors_before) ? errors - flush_errors_before : 0;
    latency         = (u_hbm0.latency > u_hbm1.latency) ? u_hbm0.latency : u_hbm1.latency;
    range_lines     = longint'(init_count);
    metadata_reads  = meta_reads_total() - flush_reads_before;
    metadata_writes = meta_writes_total() - flush_writes_before;
    written_lines   = u_fabric.writes_received - flush_lines_before;
    bound = FLUSH_REGISTER_CYCLES + FLUSH_TAG_CYCLES + FLUSH_BLOCKED_CYCLES * errors
          + range_lines * (latency + 12) + (metadata_reads - range_lines) * (latency + 15)
          + metadata_writes * (latency + u_fabric.ack_latency_max + 17) + 6 * written_lines;
    if (cycles > bound) begin
      fail($sformatf("%s took %0d cycles, bound %0d for %0d lines, %0d metadata reads, %0d metadata writes, %0d fabric writes",
                     what, cycles, bound, range_lines, metadata_reads, metadata_writes, written_lines));
    end
  endtask

  // FLUSH AND CHECK
  task automatic flush_and_check(input bit enable_after = 1'b0);
    logic [31:0]  status;
    logic [63:0]  word;
    int unsigned  frame;
    int           mismatches;
    set_ctrl(32'h0);
    wait_idle();
    start_flush();
    wait_flush("flush");
    wait_status(FLUSH_BUSY, 1'b0, 1000, "flush busy");
    if (u_fabric.open_writes() != 0) fail("FLUSH_DONE set before every fabric write was acknowledged");
    wait_idle();
    mismatches = 0;
    foreach (latest[address]) begin
      if (main_line(address) != latest[address]) begin
        if (mismatches < 3) fail($sformatf("after the flush main memory holds stale data for line %h", address));
        mismatches++;
      end
    end
    for (int unsigned m = init_base; m < init_base + init_count; m++) begin
      for (int w = 0; w < 8; w++) begin
        frame = m * 8 + w;
        word  = meta_of(frame);
        if (damaged_words.exists(frame)) begin
          if (word != invalid_word_of(frame)) begin
            if (mismatches < 3) fail($sformatf("after the flush the damaged word of frame %0d is %h", frame, word));
            mismatches++;
          end
        end else if (syndrome_of(word) != 0 || word[11:0] != frame[19:8] || word[55:40] != 0) begin
          if (mismatches < 3) fail($sformatf("after the flush metadata word of frame %0d is %h", frame, word));
          mismatches++;
        end else if (!touched_frames.exists(frame) && word != invalid_word_of(frame)) begin
          if (mismatches < 3) fail($sformatf("flush changed the word of untouched frame %0d to %h", frame, word));
          mismatches++;
        end
      end
    end
    if (enable_after) set_ctrl(CTRL_ENABLE);
  endtask

  // WORKLOAD
  task automatic test_workload();
    line_address_t lines [$];
    logic [31:0]   lookups_start;
    logic [31:0]   hits_start;
    longint        fabric_reads;
    longint        base_sent;
    int            window;
    int            stream;
    int            latency;
    int            read_worst;
    int            write_worst;

    bring_up(5, 0, 16);
    for (int frame = 8; frame < 12; frame++) begin
      for (int line = 0; line < 16; line++) lines.push_back(at(1, frame, line));
    end
    foreach (lines[k]) rd(lines[k]);
    wait_idle();

    reg_read(REG_LOOKUPS, lookups_start);
    reg_read(REG_HITS, hits_start);
    fabric_reads  = u_fabric.reads_received;
    stream        = 1600;
    window        = 1000;
    base_sent     = u_mesh.requests_sent;
    for (int k = 0; k < stream; k++) rd(lines[k % lines.size()]);
    wait_sent(base_sent + 300);
    u_mesh.measured_requests  = 0;
    u_mesh.measured_responses = 0;
    u_mesh.measure_from       = cycle + 4;
    u_mesh.measure_to         = u_mesh.measure_from + window;
    report($sformatf("FIGURE steady_start_ns %0d", longint'((real'(u_mesh.measure_from) - 0.5) * period)));
    report($sformatf("FIGURE steady_end_ns %0d", longint'((real'(u_mesh.measure_to) - 0.5) * period)));
    while (cycle <= u_mesh.measure_to + 1) core_cycles(1);
    wait_idle();
    report($sformatf("FIGURE line_rate_pct %0.1f", 100.0 * u_mesh.measured_responses / window));
    report($sformatf("FIGURE lookup_rate_pct %0.1f", 100.0 * u_mesh.measured_requests / window));
    if (u_fabric.reads_received != fabric_reads) begin
      fail($sformatf("%0d fabric reads during a stream of clean hits with steering off",
                     u_fabric.reads_received - fabric_reads));
    end
    reg_expect(REG_LOOKUPS, lookups_start + stream);
    reg_expect(REG_HITS, hits_start + stream);

    // One request at a time, from the mesh pins to the lane pins.
    read_worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      measure_hit(OP_READ, lines[5 * trial + 1], latency);
      if (latency > read_worst) read_worst = latency;
    end

    // The first write to a line sets its dirty bit and the second finds it set.
    write_worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      measure_hit(OP_WRITE, lines[5 * trial + 2], latency);
      if (latency > write_worst) write_worst = latency;
      measure_hit(OP_WRITE, lines[5 * trial + 2], latency);
      if (latency > write_worst) write_worst = latency;
    end
    report($sformatf("FIGURE read_hit_latency_cycles %0d", read_worst));
    report($sformatf("FIGURE write_hit_latency_cycles %0d", write_worst));
    report($sformatf("FIGURE hit_latency_cycles %0d", (read_worst > write_worst) ? read_worst : write_worst));
  endtask

  task automatic phase(input string name);
    report($sformatf("PHASE %s at cycle %0d", name, cycle));
  endtask

  function automatic line_address_t other_slice(input line_address_t address);
    line_address_t result;
    result      = address;
    result[8:4] = slice_number[4:0] + 5'd1;
    return result;
  endfunction

  task automatic expect_written_back(input line_address_t address, input string what);
    if (!latest.exists(address)) fail($sformatf("%s: bench has no data for line %h", what, address));
    else if (main_line(address) != latest[address]) fail($sformatf("%s: main memory is stale for line %h", what, address));
  endtask

  // HIT LATENCY AND DAMAGED TAG ENTRIES
  localparam int HIT_LATENCY_LIMIT = 6;

  // The request goes alone onto an idle slice, and its latency runs from the cycle in which
  // its header is on the mesh pins to the cycle in which its command is on the lane pins.
  task automatic measure_hit(input logic [1:0] op, input line_address_t address, output int latency);
    logic [1:0]            command;
    logic [HADDR_BITS-1:0] location;
    command  = (op == OP_WRITE) ? HOP_WRITE : HOP_READ;
    location = data_haddr(address);
    u_hbm0.command_log.delete();
    u_hbm1.command_log.delete();
    u_hbm0.log_commands = 1'b1;
    u_hbm1.log_commands = 1'b1;
    core_cycles(20);
    if (op == OP_WRITE) wr(address, random_line());
    else rd(address);
    wait_quiet();

    latency = -1;
    if (address[0] == 1'b0) begin
      foreach (u_hbm0.command_log[k]) begin
        if (latency < 0 && u_hbm0.command_log[k].op == command && u_hbm0.command_log[k].address == location) begin
          latency = int'(u_hbm0.command_log[k].cycle - u_mesh.last_sent_cycle);
        end
      end
    end else begin
      foreach (u_hbm1.command_log[k]) begin
        if (latency < 0 && u_hbm1.command_log[k].op == command && u_hbm1.command_log[k].address == location) begin
          latency = int'(u_hbm1.command_log[k].cycle - u_mesh.last_sent_cycle);
        end
      end
    end
    u_hbm0.log_commands = 1'b0;
    u_hbm1.log_commands = 1'b0;
    if (latency < 0) fail($sformatf("no HBM %s command seen for the hit on line %h", (op == OP_WRITE) ? "write" : "read", address));
  endtask

  task automatic write_hit_latency();
    line_address_t lines [$];
    int            latency;
    phase("write_hit_latency");
    for (int frame = 224; frame < 228; frame++) begin
      for (int line = 0; line < 4; line++) lines.push_back(at(2, frame, line));
    end
    foreach (lines[k]) rd(lines[k]);
    wait_idle();

    // Every line is first written clean, then written dirty, then read.
    foreach (lines[k]) begin
      for (int pass = 0; pass < 3; pass++) begin
        measure_hit((pass < 2) ? OP_WRITE : OP_READ, lines[k], latency);
        if (latency > HIT_LATENCY_LIMIT) begin
          fail($sformatf("%s hit on line %h took %0d cycles from the mesh pins to the lane pins, limit %0d",
                         (pass < 2) ? "write" : "read", lines[k], latency, HIT_LATENCY_LIMIT));
        end
      end
    end
  endtask

  // Frame first's entry is damaged by a double error in frame-tag bits 0 and 1, which makes
  // it read as frame first + 768 of the same set. The later request goes to frame second,
  // which has line 0 dirty, either in HBM after an eviction (other_frame) or in a good way
  // of the set (frame second is first + 768). Either way it must see its own frame's data.
  task automatic damaged_entry_case(input int unsigned set, input bit other_frame, input logic [1:0] op);
    int unsigned first;
    int unsigned second;
    int unsigned as_read;
    int          previous;
    string       form;
    string       request;
    first   = set;
    as_read = set + 3 * 256;
    second  = other_frame ? set + 256 : as_read;
    form    = other_frame ? "another frame" : "its own cached frame";
    request = (op == OP_WRITE) ? "write" : "read";
    phase($sformatf("damaged tag entry in set %0d read as %s, %s", set, form, request));

    wr(at(1, second, 0), random_line());
    wait_idle();
    if (other_frame) begin
      previous = meta_writes_of(second);
      evict_set(set, 0);
      wait_meta_writeback(second, previous);
      wait_idle();
      expect_meta(second, 1, 16'h0001, 16'h0001);
    end

    // The writes to other sets take the damaged word out of the bypass and the tag write queue.
    wr(at(1, first, 0), random_line());
    wait_idle();
    reg_write(REG_ECC_INJECT, 2);
    wr(at(1, first, 1), random_line());
    wait_idle();
    reg_expect(REG_ECC_INJECT, 0);
    for (int k = 1; k <= 12; k++) wr(at(1, set + k, 0), random_line());
    wait_idle();
    forget_line(at(1, first, 0));
    forget_line(at(1, first, 1));
    reg_write(REG_UNCORRECTED_COUNT, 0);
    reg_write(REG_STATUS, 32'h1 << META_ERROR);

    if (op == OP_WRITE) wr(at(1, second, 0), random_line());
    else rd(at(1, second, 0));
    rd(at(1, second, 0));
    wait_idle();
    reg_expect(REG_UNCORRECTED_COUNT, 1);
    reg_expect(REG_ERROR_FRAME, 32'h8000_0000 | as_read);
    reg_expect(REG_STATUS, 32'h1 << META_ERROR, 32'h1 << META_ERROR);

    // The frame's entry is unchanged after a read or a write to a dirty line, so only the
    // next fetch shows that it has left the tag cache.
    evict_set(set, 1);
    wait_idle();
    previous = meta_reads_of(second);
    rd(at(1, second, 0));
    wait_idle();
    if (meta_reads_of(second) == previous) fail($sformatf("frame %0d was not fetched again after its set was evicted", second));
    reg_expect(REG_UNCORRECTED_COUNT, 1);
  endtask

  // Frames with tags 2 and 4 to 9 are never the damaged, the requested or the misread frame.
  function automatic void evict_set(input int unsigned set, input int unsigned line);
    rd(at(1, set + 512, line));
    for (int k = 4; k < 10; k++) rd(at(1, set + 256 * k, line));
  endfunction

  task automatic damaged_tag_entry();
    damaged_entry_case(10, 1'b1, OP_WRITE);
    damaged_entry_case(30, 1'b1, OP_READ);
    damaged_entry_case(50, 1'b0, OP_WRITE);
    damaged_entry_case(200, 1'b0, OP_READ);
  endtask

  // Frame F (tag 0 of the set) changes sector and then loses its entry to a double error in
  // frame-tag bits 0 and 1, which makes the entry read as frame F + 768. F's own next lookup
  // drops the entry and fetches F's HBM word. That word must name F's present sector, or
  // F's HBM lines, which hold the new sector's data, would be served and written back as
  // the old sector's. With returns set, F goes from sector 9 to 10 and back to 9 before the
  // damage. The lines written since the last sector change may read older values of their
  // own, so the bench forgets them; sector 9's lines 0 to 3 must keep A0 to A3, which the
  // run's closing flush checks in main memory.
  task automatic damaged_entry_case_sector(input int unsigned set, input bit returns);
    int unsigned frame;
    int unsigned held;
    int          previous;
    frame = set;
    held  = returns ? 9 : 10;
    phase($sformatf("damaged tag entry in set %0d after a sector change%s", set, returns ? " and back" : ""));

    for (int line = 0; line < 4; line++) wr(at(9, frame, line), random_line());
    wait_idle();
    previous = meta_writes_of(frame);
    evict_set(set, 0);
    wait_meta_writeback(frame, previous);
    wait_idle();
    expect_meta(frame, 9, 16'h000f, 16'h000f);

    for (int line = 0; line < 4; line++) wr(at(10, frame, line), random_line());
    wait_idle();
    for (int line = 0; line < 4; line++) expect_written_back(at(9, frame, line), "sector 9 after the replacement");
    if (returns) begin
      wr(at(9, frame, 5), random_line());
      wait_idle();
      for (int line = 0; line < 4; line++) expect_written_back(at(10, frame, line), "sector 10 after the replacement");
    end

    reg_write(REG_ECC_INJECT, 2);
    wr(at(held, frame, 4), random_line());
    wait_idle();
    reg_expect(REG_ECC_INJECT, 0);
    for (int k = 1; k <= 12; k++) wr(at(1, set + k, 0), random_line());
    wait_idle();
    if (returns) begin
      forget_line(at(9, frame, 4));
      forget_line(at(9, frame, 5));
    end else begin
      for (int line = 0; line < 5; line++) forget_line(at(10, frame, line));
    end
    reg_write(REG_UNCORRECTED_COUNT, 0);
    reg_write(REG_STATUS, 32'h1 << META_ERROR);

    rd(at(9, frame, 0));
    wait_idle();
    reg_expect(REG_UNCORRECTED_COUNT, 1);
    reg_expect(REG_ERROR_FRAME, 32'h8000_0000 | (frame + 3 * 256));

    rd(at(9, frame, 1));
    wait_idle();
  endtask

  task automatic damaged_entry_sector();
    damaged_entry_case_sector(70, 1'b0);
    damaged_entry_case_sector(90, 1'b1);
  endtask

  // HAZARDS
  task automatic test_hazards();
    line_address_t line;
    int            reads [3];
    int            writes [2];

    bring_up(3, 0, 256);

    phase("same line back to back");
    for (int k = 0; k < 4; k++) rd(at(2, 20, k));
    wait_idle();
    line = at(2, 20, 1);
    wr(line, random_line());
    rd(line);
    wr(line, random_line());
    rd(line);
    rd(line);
    wr(line, random_line());
    rd(line);
    line = at(2, 20, 9);
    rd(line);
    wr(line, random_line());
    rd(line);
    line = at(4, 700, 5);
    rd(line);
    wr(line, random_line());
    rd(line);
    wr(line, random_line());
    rd(line);
    wait_idle();

    phase("misses to one frame");
    reads[0] = meta_reads_of(900);
    for (int k = 0; k < 16; k++) begin
      if (k % 2 == 1) wr(at(6, 900, k), random_line());
      else rd(at(6, 900, k));
    end
    wait_idle();
    if (meta_reads_of(900) - reads[0] != 1) begin
      fail($sformatf("16 requests to one frame fetched its metadata %0d times", meta_reads_of(900) - reads[0]));
    end

    phase("same set back to back");
    reads[0] = meta_reads_of(40);
    reads[1] = meta_reads_of(296);
    reads[2] = meta_reads_of(552);
    rd(at(1, 40, 0));
    rd(at(1, 296, 0));
    rd(at(1, 552, 0));
    wr(at(1, 40, 1), random_line());
    wr(at(1, 296, 1), random_line());
    rd(at(1, 40, 1));
    rd(at(1, 296, 1));
    rd(at(1, 552, 0));
    wait_idle();
    if (meta_reads_of(40) - reads[0] != 1 || meta_reads_of(296) - reads[1] != 1 || meta_reads_of(552) - reads[2] != 1) begin
      fail("frames of one set fetched their metadata more than once");
    end

    phase("write hits to one entry");
    rd(at(1, 60, 0));
    wait_idle();
    for (int k = 1; k < 16; k++) begin
      wr(at(1, 60, k), random_line());
      rd(at(1, 316, k));
    end
    wait_idle();
    evict(60, 1);
    expect_meta(60, 1, 16'hFFFF, 16'hFFFE);

    phase("two frames of one metadata line");
    wr(at(1, 64, 2), random_line());
    wr(at(1, 65, 3), random_line());
    wait_idle();
    writes[0] = meta_writes_of(64);
    writes[1] = meta_writes_of(65);
    for (int k = 1; k <= 6; k++) begin
      rd(at(1, 64 + 256 * k, 0));
      rd(at(1, 65 + 256 * k, 0));
    end
    wait_meta_writeback(64, writes[0]);
    wait_meta_writeback(65, writes[1]);
    wait_idle();
    expect_meta(64, 1, 16'h0004, 16'h0004);
    expect_meta(65, 1, 16'h0008, 16'h0008);
    rd(at(1, 64, 2));
    rd(at(1, 65, 3));
    wait_idle();

    // Set 255 is the last the flush walks in the tag cache, and frame 2047 sits in
    // the last metadata line of the range.
    phase("dirty frames at the end of the flush");
    for (int k = 0; k < 4; k++) wr(at(1, 255 + 256 * k, 15), random_line());
    wr(at(1, 2047, 15), random_line());
    wait_idle();

    flush_and_check();
  endtask

  // SECTOR REPLACEMENT
  task automatic test_replace();
    bring_up(7, 0, 32);

    phase("dirty sector replaced");
    for (int k = 0; k < 8; k++) wr(at(1, 100, k), random_line());
    for (int k = 8; k < 12; k++) rd(at(1, 100, k));
    wait_idle();
    rd(at(2, 100, 0));
    wait_idle();
    for (int k = 0; k < 8; k++) expect_written_back(at(1, 100, k), "sector replacement");
    for (int k = 0; k < 12; k++) rd(at(1, 100, k));
    wait_idle();

    phase("write to a frame with a pending fill");
    u_fabric.read_latency_min = 150;
    u_fabric.read_latency_max = 160;
    rd(at(1, 120, 4));
    wr(at(2, 120, 4), random_line());
    rd(at(2, 120, 4));
    rd(at(1, 120, 4));
    wait_idle();
    u_fabric.read_latency_min = 20;
    u_fabric.read_latency_max = 60;

    phase("new sector floods a dirty frame");
    for (int k = 0; k < 16; k++) wr(at(1, 130, k), random_line());
    wait_idle();
    for (int k = 0; k < 32; k++) wr(at(2, 130, k % 16), random_line());
    for (int k = 0; k < 16; k++) rd(at(1, 130, k));
    wait_idle(20000);

    phase("sectors alternate in one frame");
    wr(at(1, 140, 3), random_line());
    wr(at(2, 140, 3), random_line());
    rd(at(1, 140, 3));
    wr(at(1, 140, 5), random_line());
    rd(at(2, 140, 3));
    rd(at(1, 140, 5));
    wr(at(3, 140, 3), random_line());
    rd(at(2, 140, 3));
    rd(at(3, 140, 3));
    wait_idle();

    flush_and_check();
  endtask

  // STEERING
  task automatic test_steering();
    line_address_t lines [$];
    logic [31:0]   value;
    longint        previous;

    bring_up(9, 0, 64);
    reg_expect(REG_STEER_CFG, 32'h210);
    reg_write(REG_STEER_CFG, 32'h0FF);
    reg_expect(REG_STEER_CFG, 32'h0FF);
    for (int frame = 16; frame < 20; frame++) begin
      for (int line = 0; line < 16; line++) lines.push_back(at(1, frame, line));
    end
    foreach (lines[k]) rd(lines[k]);
    for (int k = 0; k < 8; k++) wr(lines[8 * k + 3], random_line());
    wait_idle();

    phase("steered stream");
    set_ctrl(CTRL_ENABLE | CTRL_STEER);
    reg_expect(REG_CTRL, CTRL_ENABLE | CTRL_STEER);
    previous = u_fabric.reads_received;
    for (int k = 0; k < 1200; k++) rd(lines[k % lines.size()]);
    wait_idle();
    report($sformatf("steered reads %0d of 1200", u_fabric.reads_received - previous));
    if (u_fabric.reads_received == previous) fail("no clean hit went to the fabric with steering enabled");
    reg_read(REG_HBM_LINES, value);
    if (value == 0) fail("HBM_LINES is zero after a stream of hits");
    reg_read(REG_STEER_CREDIT, value);
    if (value > 1023) fail($sformatf("STEER_CREDIT %0d exceeds 1023", value));

    phase("steering disabled");
    set_ctrl(CTRL_ENABLE);
    foreach (lines[k]) rd(lines[k]);
    wait_idle();
    previous = u_fabric.reads_received;
    for (int k = 0; k < 128; k++) rd(lines[k % lines.size()]);
    wait_idle();
    if (u_fabric.reads_received != previous) fail("hits went to the fabric with steering disabled");

    check_credit_formula(8'h40, 24);
    check_credit_formula(8'hC3, 26);
    check_credit_formula(8'hFF, 0, 1'b1);

    flush_and_check();
  endtask

  function automatic longint expected_credit(input int ratio, input longint hbm, input longint fabric);
    longint difference;
    difference = (longint'(ratio) * hbm) / 64 - fabric;
    if (difference < 0) return 0;
    if (difference > 1023) return 1023;
    return difference;
  endfunction

  // Misses move lines on both HBM and the fabric, hits on HBM alone. A sample is
  // used only when both reads of each register agree, so it lies inside one interval.
  // A stream of hits alone moves more than 257 HBM lines in some 512-cycle interval,
  // which at ratio 255 takes the credit to its limit of 1023.
  task automatic check_credit_formula(input int ratio, input int unsigned first_frame, input bit hits_only = 1'b0);
    logic [31:0] credit [2];
    logic [31:0] hbm [2];
    logic [31:0] fabric [2];
    longint      deadline;
    int          samples;
    int          busy_samples;
    int          limit_samples;

    if (hits_only) phase($sformatf("steering credit with ratio %0d and hits alone", ratio));
    else phase($sformatf("steering credit with ratio %0d", ratio));
    reg_write(REG_STEER_CFG, 32'h100 | ratio);
    core_cycles(600);
    if (hits_only) begin
      for (int k = 0; k < 600; k++) rd(at(1, 16 + (k / 16) % 4, k % 16));
    end else begin
      for (int k = 0; k < 32; k++) begin
        rd(at(2, first_frame + k / 16, k % 16));
        rd(at(1, 16 + k / 16, k % 16));
        rd(at(1, 18 + k / 16, k % 16));
      end
    end
    samples       = 0;
    busy_samples  = 0;
    limit_samples = 0;
    deadline      = cycle + (hits_only ? 3 : 4) * 512;
    while (cycle < deadline && !stop_requested) begin
      reg_read(REG_STEER_CREDIT, credit[0]);
      reg_read(REG_HBM_LINES, hbm[0]);
      reg_read(REG_FABRIC_LINES, fabric[0]);
      reg_read(REG_HBM_LINES, hbm[1]);
      reg_read(REG_FABRIC_LINES, fabric[1]);
      reg_read(REG_STEER_CREDIT, credit[1]);
      if (credit[0] == credit[1] && hbm[0] == hbm[1] && fabric[0] == fabric[1]) begin
        samples++;
        if (hbm[0] != 0 && fabric[0] != 0) busy_samples++;
        if (expected_credit(ratio, hbm[0], fabric[0]) == 1023) limit_samples++;
        if (credit[0] != expected_credit(ratio, hbm[0], fabric[0])) begin
          fail($sformatf("STEER_CREDIT %0d with ratio %0d, HBM_LINES %0d and FABRIC_LINES %0d, expected %0d",
                         credit[0], ratio, hbm[0], fabric[0], expected_credit(ratio, hbm[0], fabric[0])));
        end
      end
    end
    wait_idle();
    report($sformatf("steering credit, ratio %0d: %0d samples, %0d with traffic, %0d at the limit",
                     ratio, samples, busy_samples, limit_samples));
    if (hits_only && limit_samples == 0) fail($sformatf("no interval took the credit to its limit at ratio %0d", ratio));
    if (!hits_only && busy_samples == 0) fail($sformatf("no interval with both HBM and fabric lines seen at ratio %0d", ratio));
  endtask

  // CREDITS
  task automatic test_credits();
    line_address_t lines [$];
    longint        previous;
    int            held;

    // Few fabric credits, so that waiting misses use them all up.
    u_fabric.request_credit_limit = 8;
    bring_up(11, 0, 64);
    for (int k = 0; k < 32; k++) lines.push_back(at(1, 24 + k / 16, k % 16));
    foreach (lines[k]) rd(lines[k]);
    wait_idle();

    phase("mesh response credits at zero");
    u_mesh.hold_response_credits = 1'b1;
    previous = u_mesh.responses_seen;
    held     = u_mesh.response_credits;
    for (int k = 0; k < 150; k++) rd(lines[k % 32]);
    core_cycles(400);
    if (u_mesh.responses_seen - previous != held || u_mesh.response_credits != 0) begin
      fail($sformatf("%0d responses on %0d response credits while they were withheld", u_mesh.responses_seen - previous, held));
    end

    // The waiting lines drain under a stream of hits with 34 reads open on each
    // channel, which keeps lines waiting for the response port throughout.
    phase("mesh response credits back under a stream of hits");
    u_mesh.channel_window        = 34;
    u_mesh.hold_response_credits = 1'b0;
    for (int k = 0; k < 1400; k++) rd(lines[k % 32]);
    wait_idle();
    u_mesh.channel_window = 0;

    phase("one mesh response credit");
    u_mesh.response_credit_limit = 1;
    for (int k = 0; k < 60; k++) rd(lines[k % 32]);
    wait_idle();
    u_mesh.response_credit_limit = 63;

    // Channel 0's lines fill every slot of their bank while response credits
    // are withheld. The last two slots are taken one after the other, the
    // lower one first.
    phase("channel 0 fills its bank of the read buffer");
    u_mesh.hold_response_credits = 1'b1;
    held = u_mesh.response_credits;
    for (int k = 0; k < held + 72; k++) rd(lines[2 * (k % 16)]);
    core_cycles(300);
    u_mesh.hold_response_credits = 1'b0;
    wait_idle();

    phase("fabric request credits at zero");
    for (int k = 0; k < 8; k++) wr(at(1, 26, k), random_line());
    wait_idle();
    u_fabric.hold_request_credits = 1'b1;
    previous = u_fabric.reads_received + u_fabric.writes_received;
    held     = u_fabric.request_credits;
    rd(at(2, 26, 0));
    for (int k = 0; k < 64; k++) rd(at(1, 30 + k / 16, k % 16));
    core_cycles(400);
    if (u_fabric.reads_received + u_fabric.writes_received - previous != held || u_fabric.request_credits != 0) begin
      fail($sformatf("%0d fabric requests on %0d credits while they were withheld",
                     u_fabric.reads_received + u_fabric.writes_received - previous, held));
    end
    u_fabric.hold_request_credits = 1'b0;
    wait_idle(20000);

    phase("long HBM latency");
    u_hbm0.latency = 100;
    u_hbm1.latency = 100;
    for (int k = 0; k < 500; k++) rd(lines[k % 32]);
    wait_idle();
    u_hbm0.latency = 16;
    u_hbm1.latency = 16;

    flush_and_check();
  endtask

  // ECC ERRORS AND STRAY RETURNS
  task automatic test_errors();
    int          fetches;
    bring_up(13, 0, 200);

    // The top dirty bit of an entry sits next to its check bits.
    phase("last line dirty in all four ways of a set");
    for (int k = 0; k < 4; k++) wr(at(1, 70 + 256 * k, 15), random_line());
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      rd(at(1, 70 + 256 * k, 15));
      rd(at(1, 70 + 256 * k, 14));
    end
    wait_idle();
    reg_expect(REG_CORRECTED_COUNT, 0);
    reg_expect(REG_UNCORRECTED_COUNT, 0);

    phase("single error in an HBM metadata word");
    flip_meta(40, 64'h1 << 17);
    rd(at(1, 40, 2));
    wait_idle();
    reg_expect(REG_CORRECTED_COUNT, 1);
    reg_expect(REG_UNCORRECTED_COUNT, 0);
    reg_expect(REG_STATUS, 32'h0, 32'h1 << META_ERROR);
    reg_write(REG_CORRECTED_COUNT, 0);
    reg_expect(REG_CORRECTED_COUNT, 0);

    phase("double error in an HBM metadata word");
    wr(at(2, 48, 3), random_line());
    wait_idle();
    evict(48, 1);
    expect_meta(48, 2, 16'h0008, 16'h0008);
    flip_meta(48, (64'h1 << 30) | (64'h1 << 45));
    forget_line(at(2, 48, 3));
    u_mesh.push(OP_READ, at(2, 48, 3), '0, ST_META);
    wait_idle();
    reg_expect(REG_UNCORRECTED_COUNT, 1);
    reg_expect(REG_ERROR_FRAME, 32'h8000_0000 | 48);
    reg_expect(REG_STATUS, 32'h1 << META_ERROR, 32'h1 << META_ERROR);
    reg_write(REG_STATUS, 32'h1 << META_ERROR);
    reg_expect(REG_STATUS, 32'h0, 32'h1 << META_ERROR);
    rd(at(2, 48, 3));
    wait_idle();
    reg_write(REG_UNCORRECTED_COUNT, 0);
    reg_expect(REG_UNCORRECTED_COUNT, 0);

    // Back-to-back requests hold one queue entry each while their words are fetched.
    phase("double errors in eight metadata words at once");
    for (int k = 0; k < 8; k++) begin
      flip_meta(100 + k, (64'h1 << (5 + k)) | (64'h1 << (33 + k)));
      touched_frames[100 + k] = 1'b1;
    end
    for (int k = 0; k < 8; k++) u_mesh.push(OP_READ, at(1, 100 + k, k), '0, ST_META);
    wait_idle();
    reg_expect(REG_UNCORRECTED_COUNT, 8);
    reg_expect(REG_STATUS, 32'h1 << META_ERROR, 32'h1 << META_ERROR);
    reg_write(REG_STATUS, 32'h1 << META_ERROR);
    reg_write(REG_UNCORRECTED_COUNT, 0);
    for (int k = 0; k < 8; k++) rd(at(1, 100 + k, k));
    wait_idle();
    reg_expect(REG_UNCORRECTED_COUNT, 0);

    // A write that meets a lost word goes to main memory, where later reads find it.
    phase("double errors in metadata words met by writes");
    for (int k = 0; k < 4; k++) begin
      flip_meta(108 + k, (64'h1 << (9 + k)) | (64'h1 << (41 + k)));
      touched_frames[108 + k] = 1'b1;
    end
    for (int k = 0; k < 4; k++) u_mesh.push(OP_WRITE, at(1, 108 + k, k), random_line(), ST_META);
    wait_idle();
    reg_expect(REG_UNCORRECTED_COUNT, 4);
    reg_expect(REG_STATUS, 32'h1 << META_ERROR, 32'h1 << META_ERROR);
    reg_write(REG_STATUS, 32'h1 << META_ERROR);
    reg_write(REG_UNCORRECTED_COUNT, 0);
    for (int k = 0; k < 4; k++) expect_written_back(at(1, 108 + k, k), "write with a metadata error");
    for (int k = 0; k < 4; k++) begin
      rd(at(1, 108 + k, k));
      rd(at(1, 108 + k, k + 4));
    end
    wait_idle();
    reg_expect(REG_UNCORRECTED_COUNT, 0);

    phase("single error injected into a tag entry");
    rd(at(3, 56, 0));
    rd(at(3, 312, 0));
    wait_idle();
    reg_write(REG_ECC_INJECT, 1);
    reg_expect(REG_ECC_INJECT, 1);
    wr(at(3, 56, 4), random_line());
    wait_idle();
    reg_expect(REG_ECC_INJECT, 0);
    // A lookup of the other frame reads the damaged way too, and must not miss because of it.
    fetches = meta_reads_of(312);
    rd(at(3, 312, 0));
    rd(at(3, 56, 4));
    wait_idle();
    if (meta_reads_of(312) != fetches) fail("an error in another way made a cached frame miss");
    reg_expect(REG_CORRECTED_COUNT, 1);
    reg_expect(REG_UNCORRECTED_COUNT, 0);

    phase("double error injected into a tag entry");
    rd(at(4, 64, 0));
    wait_idle();
    reg_write(REG_ECC_INJECT, 2);
    wr(at(4, 64, 5), random_line());
    wait_idle();
    reg_expect(REG_ECC_INJECT, 0);
    // The damaged entry reads as frame 832, so the read of frame 64 misses and fetches
    // the word in HBM, which never had line 5 valid.
    forget_line(at(4, 64, 5));
    rd(at(4, 64, 5));
    wait_idle();
    reg_expect(REG_UNCORRECTED_COUNT, 1);
    // Bits 0 and 1 of the stored word are frame-tag bits, so only the set part of the
    // logged frame can be trusted after a tag-entry double error.
    reg_expect(REG_ERROR_FRAME, 32'h8000_0000 | 64, 32'h8000_00FF);
    rd(at(4, 64, 5));
    rd(at(4, 64, 0));
    wait_idle();

    // With tag bits 0 and 1 flipped, the damaged entry of frame 66 reads as frame 834
    // of the same set, and the first lookup after it is one of frame 834.
    phase("double error in a tag entry that reads as the next lookup's frame");
    rd(at(4, 66, 0));
    wait_idle();
    reg_write(REG_UNCORRECTED_COUNT, 0);
    reg_write(REG_ECC_INJECT, 2);
    wr(at(4, 66, 6), random_line());
    wait_idle();
    reg_expect(REG_ECC_INJECT, 0);
    forget_line(at(4, 66, 6));
    touched_frames[834] = 1'b1;
    u_mesh.push(OP_READ, at(4, 834, 1), '0, ST_META);
    wait_idle();
    reg_expect(REG_UNCORRECTED_COUNT, 1);
    reg_expect(REG_ERROR_FRAME, 32'h8000_0000 | 66, 32'h8000_00FF);
    rd(at(4, 834, 1));
    rd(at(4, 66, 6));
    rd(at(4, 66, 0));
    wait_idle();

    phase("stray fabric returns");
    reg_expect(REG_STRAY_COUNT, 0);
    u_fabric.inject(1'b1, 7'(u_fabric.free_tag(1'b1)), u_fabric.epoch);
    u_fabric.inject(1'b0, 7'(u_fabric.free_tag(1'b0)), u_fabric.epoch);
    core_cycles(40);
    reg_expect(REG_STRAY_COUNT, 2);

    phase("stale epoch on an open read");
    u_fabric.read_latency_min = 200;
    u_fabric.read_latency_max = 200;
    rd(at(1, 200, 0));
    while (u_fabric.open_reads() == 0 && !stop_requested) core_cycles(1);
    if (!u_fabric.inject_stale_on_open(1'b0)) fail("bench found no open fabric read");
    wait_idle();
    reg_expect(REG_STRAY_COUNT, 3);
    u_fabric.read_latency_min = 20;
    u_fabric.read_latency_max = 60;

    phase("stale epoch on an open write");
    wr(at(1, 210, 1), random_line());
    wait_idle();
    u_fabric.hold_acks = 1'b1;
    rd(at(2, 210, 0));
    while (u_fabric.open_writes() == 0 && !stop_requested) core_cycles(1);
    if (!u_fabric.inject_stale_on_open(1'b1)) fail("bench found no open fabric write");
    wr(at(1, 210, 1), random_line());
    core_cycles(60);
    u_fabric.hold_acks = 1'b0;
    wait_idle();
    reg_expect(REG_STRAY_COUNT, 4);
    reg_write(REG_STRAY_COUNT, 0);
    reg_expect(REG_STRAY_COUNT, 0);

    // Nothing looks up set 220 again, so the flush is the first to read the damaged
    // entry. The word of frame 230 is flagged by its damaged dirty bits.
    phase("errors met by the flush");
    rd(at(1, 220, 0));
    wait_idle();
    reg_write(REG_ECC_INJECT, 1);
    wr(at(1, 220, 1), random_line());
    wait_idle();
    reg_expect(REG_ECC_INJECT, 0);
    flip_meta(230, (64'h1 << 26) | (64'h1 << 50));
    damaged_words[230] = meta_of(230);
    reg_write(REG_CORRECTED_COUNT, 0);
    reg_write(REG_UNCORRECTED_COUNT, 0);
    reg_write(REG_STATUS, 32'h1 << META_ERROR);
    flush_and_check();
    reg_expect(REG_CORRECTED_COUNT, 1);
    reg_expect(REG_UNCORRECTED_COUNT, 1);
    reg_expect(REG_ERROR_FRAME, 32'h8000_0000 | 230);
    reg_expect(REG_STATUS, 32'h1 << META_ERROR, 32'h1 << META_ERROR);
  endtask

  // REGISTERS AND THE CONTROL RESET
  task automatic test_registers();
    logic [31:0] value;
    logic [1:0]  response;
    bit          ok;
    longint      previous;

    phase("reset values");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_STATUS, 0, 32'h3F);
    reg_expect(REG_SLICE, 0);
    reg_expect(REG_INIT_BASE, 0);
    reg_expect(REG_INIT_COUNT, 0);
    reg_expect(REG_STEER_CFG, 32'h210);
    reg_expect(REG_ECC_INJECT, 0);
    reg_expect(REG_CORRECTED_COUNT, 0);
    reg_expect(REG_UNCORRECTED_COUNT, 0);
    reg_expect(REG_ERROR_FRAME, 0);
    reg_expect(REG_STRAY_COUNT, 0);
    reg_expect(REG_STEER_CREDIT, 0);
    reg_expect(REG_LOOKUPS, 0);
    reg_expect(REG_HITS, 0);

    phase("unmapped addresses");
    reg_read(12'h048, value, SLVERR);
    if (value != 0) fail("unmapped read returned data");
    reg_write(12'h048, 32'hFFFFFFFF, SLVERR);
    reg_read(12'hFFC, value, SLVERR);
    reg_write(12'h800, 32'h1, SLVERR);

    phase("fields and strobes");
    reg_write(REG_SLICE, 32'hFFFFFFFF);
    reg_expect(REG_SLICE, 32'h1F);
    reg_write(REG_SLICE, 32'h0, OKAY, 4'h2);
    reg_expect(REG_SLICE, 32'h1F);
    reg_write(REG_SLICE, 32'h0, OKAY, 4'h1);
    reg_expect(REG_SLICE, 32'h0);
    reg_write(REG_INIT_BASE, 32'hFFFFFFFF);
    reg_expect(REG_INIT_BASE, 32'h1FFFF);
    reg_write(REG_INIT_BASE, 32'h0, OKAY, 4'h4);
    reg_expect(REG_INIT_BASE, 32'h0FFFF);
    reg_write(REG_INIT_COUNT, 32'hFFFFFFFF);
    reg_expect(REG_INIT_COUNT, 32'h3FFFF);
    reg_write(REG_STEER_CFG, 32'hABC);
    reg_expect(REG_STEER_CFG, 32'hABC);
    reg_write(REG_STEER_CFG, 32'h0, OKAY, 4'h1);
    reg_expect(REG_STEER_CFG, 32'hA00);
    reg_write(REG_STEER_CFG, 32'h210);
    reg_write(REG_ECC_INJECT, 1);
    reg_expect(REG_ECC_INJECT, 1);
    reg_write(REG_ECC_INJECT, 0);
    reg_expect(REG_ECC_INJECT, 0);
    // The response to a write of a read-only register is not specified, only that it has no effect.
    u_axi.write(REG_ID, 32'h0, 4'hF, response, ok);
    if (!ok) fail("AXI write to ID was dropped");
    reg_expect(REG_ID, ID_VALUE);

    phase("enable before initialization");
    set_ctrl(CTRL_ENABLE, SLVERR);
    reg_expect(REG_CTRL, 0);
    set_ctrl(CTRL_STEER);
    reg_expect(REG_CTRL, CTRL_STEER);
    set_ctrl(0);

    phase("commands refused while busy or enabled");
    slice_number = 21;
    init_base    = 0;
    init_count   = 200;
    reg_write(REG_SLICE, 21);
    reg_write(REG_INIT_BASE, 0);
    reg_write(REG_INIT_COUNT, 200);
    reg_write(REG_COMMAND, INIT_START);
    reg_expect(REG_STATUS, 32'h1 << INIT_BUSY, 32'h1 << INIT_BUSY);
    reg_write(REG_COMMAND, INIT_START, SLVERR);
    reg_write(REG_COMMAND, FLUSH_START, SLVERR);
    wait_status(INIT_DONE, 1'b1, 2000, "metadata initialization");
    set_ctrl(CTRL_ENABLE);
    reg_expect(REG_STATUS, 32'h1 << ENABLED, 32'h1 << ENABLED);
    reg_write(REG_COMMAND, INIT_START, SLVERR);
    reg_write(REG_COMMAND, FLUSH_START, SLVERR);
    reg_write(REG_COMMAND, INIT_START | FLUSH_START, SLVERR);
    reg_expect(REG_STATUS, 32'h0, (32'h1 << INIT_BUSY) | (32'h1 << FLUSH_BUSY));

    phase("slice mismatch and reserved opcodes");
    u_hbm0.forbidden_frames[1000] = 1'b1;
    u_hbm1.forbidden_frames[1000] = 1'b1;
    u_mesh.push(OP_READ, other_slice(at(1, 1000, 2)), '0, ST_SLICE);
    u_mesh.push(OP_WRITE, other_slice(at(1, 1000, 3)), random_line(), ST_SLICE);
    u_mesh.push(2'd2, at(1, 1000, 4), '0, ST_UNSUPPORTED);
    u_mesh.push(2'd3, at(1, 1000, 5), '0, ST_UNSUPPORTED);
    rd(at(1, 10, 0));
    wr(at(1, 10, 1), random_line());
    rd(at(1, 10, 1));
    wait_idle();

    phase("control reset in mid-traffic");
    previous = u_mesh.requests_sent;
    for (int k = 0; k < 300; k++) begin
      if (k % 3 == 0) wr(at(1 + k % 2, 30 + k % 4, k % 8), random_line());
      else rd(at(1 + k % 2, 30 + k % 4, k % 8));
    end
    wait_sent(previous + 60);
    u_axi.start(1'b0, REG_SLICE, '0, 4'h0);
    @(posedge ctl_clk);
    @(negedge core_clk) ctl_rst_n = 1'b0;
    previous = u_mesh.responses_seen;
    repeat (10) @(posedge ctl_clk);
    if (u_mesh.responses_seen == previous) fail("no responses while ctl_rst_n was asserted");
    if (!u_axi.done || u_axi.completed) fail("AXI read in progress at ctl_rst_n was not dropped");
    @(negedge core_clk) ctl_rst_n = 1'b1;
    reg_expect(REG_SLICE, 21);
    reg_expect(REG_CTRL, CTRL_ENABLE);
    reg_expect(REG_INIT_COUNT, 200);
    reg_expect(REG_STEER_CFG, 32'h210);
    wait_idle();

    phase("flush refused while not idle");
    u_fabric.hold_reads = 1'b1;
    rd(at(1, 150, 0));
    while (u_fabric.open_reads() == 0 && !stop_requested) core_cycles(1);
    set_ctrl(0);
    reg_write(REG_COMMAND, FLUSH_START, SLVERR);
    u_fabric.hold_reads = 1'b0;
    wait_idle();

    flush_and_check();
  endtask

  // CORE RESET
  task automatic core_reset(input int hold, input bit stop_read_clock);
    logic [31:0] value;
    @(negedge core_clk) core_rst_n = 1'b0;
    if (stop_read_clock) read_clock_run[0] = 1'b0;
    forget_all();
    u_mesh.drop_all();
    u_mesh.enable_state = 0;
    core_cycles(6);
    reg_read(REG_ID, value, SLVERR);
    reg_write(REG_SLICE, 32'h9, SLVERR);
    core_cycles(hold);
    if (stop_read_clock) begin
      read_shift[0]     = 0.45 * period;
      read_clock_run[0] = 1'b1;
    end
    @(negedge core_clk) core_rst_n = 1'b1;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_SLICE, 0);
  endtask

  task automatic mixed_traffic(input int count, input int unsigned first_frame);
    for (int k = 0; k < count; k++) begin
      if (random_below(3) == 0) wr(at(1 + random_below(2), first_frame + random_below(6), random_below(8)), random_line());
      else rd(at(1 + random_below(2), first_frame + random_below(6), random_below(8)));
    end
  endtask

  task automatic test_reset_core();
    longint previous;
    longint stale_start;
    int     fetches;

    bring_up(17, 0, 64);

    // A set's flags change only with its own lookups. One frame goes into
    // each set of one half, and each of these sets is read again right behind
    // four requests with a slice mismatch, which pass through an empty set of
    // the other half in the cycles before. Flags written to the wrong set
    // then show as a fetch. An initialization empties the tag cache for the
    // other half.
    phase("flags of each set kept while another set passes");
    for (int half = 0; half < 2; half++) begin
      for (int s = 128 * half; s < 128 * half + 128; s++) rd(at(6, s, 0));
      wait_quiet(20000);
      fetches = 0;
      for (int m = 16 * half; m < 16 * half + 16; m++) fetches -= meta_reads_of(8 * m);
      for (int s = 128 * half; s < 128 * half + 128; s++) begin
        for (int k = 0; k < 4; k++) u_mesh.push(OP_READ, other_slice(at(6, (s + 128) % 256, k)), '0, ST_SLICE);
        rd(at(6, s, 1));
      end
      wait_quiet(20000);
      for (int m = 16 * half; m < 16 * half + 16; m++) fetches += meta_reads_of(8 * m);
      if (fetches != 0) fail($sformatf("%0d metadata fetches for frames whose sets were passed over", fetches));
      set_ctrl(0);
      initialize_metadata();
      set_ctrl(CTRL_ENABLE);
    end

    // A frame placed in any set stays there, so a second pass over the
    // frames fetches no metadata.
    phase("two frames in every set");
    for (int s = 0; s < 256; s++) rd(at(5, s, s % 16));
    for (int s = 0; s < 256; s++) rd(at(5, 256 + s, (s + 7) % 16));
    wait_idle(20000);
    fetches = 0;
    for (int m = 0; m < 64; m++) fetches -= meta_reads_of(8 * m);
    for (int s = 0; s < 256; s++) begin
      rd(at(5, s, (s + 3) % 16));
      rd(at(5, 256 + s, (s + 9) % 16));
    end
    wait_idle(20000);
    for (int m = 0; m < 64; m++) fetches += meta_reads_of(8 * m);
    if (fetches != 0) fail($sformatf("%0d metadata fetches for frames that every set already held", fetches));

    phase("core reset in mid-traffic");
    u_fabric.read_latency_min = 150;
    u_fabric.read_latency_max = 250;
    u_fabric.deliver_stale    = 1'b1;
    previous = u_mesh.requests_sent;
    mixed_traffic(150, 0);
    wait_sent(previous + 40);
    while (u_fabric.open_reads() == 0 && u_mesh.send_queue.size() > 0 && !stop_requested) core_cycles(1);
    stale_start = u_fabric.stale_sent;
    u_mesh.first_grant   = 16;
    u_fabric.first_grant = 16;
    core_reset(30, 1'b1);
    if (u_fabric.stale.size() == 0) fail("bench: no fabric request was open at the core reset");
    u_fabric.read_latency_min = 20;
    u_fabric.read_latency_max = 60;
    bring_up(17, 0, 64);
    mixed_traffic(150, 0);
    wait_idle(20000);
    reg_expect(REG_STRAY_COUNT, 32'(u_fabric.stale_sent - stale_start));

    phase("core reset during scan shift");
    previous = u_mesh.requests_sent;
    mixed_traffic(80, 24);
    wait_sent(previous + 40);
    u_mesh.pause = 1'b1;
    arm(1'b0);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (30) begin
      @(negedge core_clk);
      scan_in = random32();
    end
    // The shift also overwrites the AXI4-Lite slave's chain, so both
    // domains are reset before function resumes.
    @(negedge core_clk) begin
      core_rst_n = 1'b0;
      ctl_rst_n  = 1'b0;
    end
    forget_all();
    u_mesh.drop_all();
    u_mesh.enable_state = 0;
    core_cycles(5);
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    core_cycles(20);
    @(negedge core_clk) ctl_rst_n = 1'b1;
    core_cycles(5);
    arm(1'b1);
    u_mesh.pause = 1'b0;
    stale_start = u_fabric.stale_sent;
    @(negedge core_clk) core_rst_n = 1'b1;
    reg_expect(REG_SLICE, 0);
    bring_up(17, 0, 64);
    mixed_traffic(120, 24);
    wait_idle(20000);
    reg_expect(REG_STRAY_COUNT, 32'(u_fabric.stale_sent - stale_start));

    flush_and_check();
  endtask

  // MIXED TRAFFIC, INITIALIZATION AND FLUSH
  task automatic test_mixed();
    line_address_t hits [$];
    line_address_t lines [$];
    logic [31:0]   status;
    longint        previous;
    longint        first;
    longint        last;
    int            window;
    int            frames [4];

    phase("metadata initialization");
    slice_number = 19;
    init_base    = 2;
    init_count   = 40;
    reg_write(REG_SLICE, 19);
    reg_write(REG_INIT_BASE, 2);
    reg_write(REG_INIT_COUNT, 40);
    u_hbm0.clear_counts();
    u_hbm1.clear_counts();
    reg_write(REG_COMMAND, INIT_START);
    previous = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[INIT_DONE]) break;
      if (cycle - previous > 2000 || stop_requested) begin
        fail("metadata initialization never finished");
        break;
      end
    end
    if (meta_writes_total() != 40) fail($sformatf("INIT_DONE after %0d of 40 metadata writes", meta_writes_total()));
    for (int unsigned frame = 16; frame < 336; frame++) begin
      if (meta_of(frame) != invalid_word_of(frame)) fail($sformatf("frame %0d holds %h after initialization", frame, meta_of(frame)));
    end
    if (u_hbm1.meta_line_written(1) || u_hbm0.meta_line_written(42)) fail("initialization wrote outside its range");
    first = (u_hbm0.first_meta_write_cycle < u_hbm1.first_meta_write_cycle) ? u_hbm0.first_meta_write_cycle
                                                                               : u_hbm1.first_meta_write_cycle;
    last  = (u_hbm0.last_meta_write_cycle > u_hbm1.last_meta_write_cycle) ? u_hbm0.last_meta_write_cycle
                                                                            : u_hbm1.last_meta_write_cycle;
    report($sformatf("initialization: 40 lines in %0d cycles", last - first + 1));
    if (last - first + 1 > 42) fail($sformatf("initialization took %0d cycles for 40 lines", last - first + 1));
    set_ctrl(CTRL_ENABLE);

    frames = '{16, 17, 272, 273};
    foreach (frames[f]) begin
      for (int line = 0; line < 6; line++) begin
        hits.push_back(at(1, frames[f], line));
        lines.push_back(at(1, frames[f], line));
        lines.push_back(at(2, frames[f], line));
      end
    end
    foreach (hits[k]) rd(hits[k]);
    wait_idle();

    phase("mixed hits");
    previous = u_mesh.requests_sent;
    for (int k = 0; k < 900; k++) begin
      if (random_below(3) == 0) wr(hits[random_below(hits.size())], random_line());
      else rd(hits[random_below(hits.size())]);
    end
    window = 600;
    wait_sent(previous + 200);
    u_mesh.measured_requests = 0;
    u_mesh.measured_writes   = 0;
    u_mesh.measure_from      = cycle + 4;
    u_mesh.measure_to        = u_mesh.measure_from + window;
    while (cycle <= u_mesh.measure_to + 1) core_cycles(1);
    report($sformatf("FIGURE mixed_lookup_rate_pct %0.1f", 100.0 * u_mesh.measured_requests / window));
    report($sformatf("mixed: %0d lookups and %0d writes in %0d cycles, pins allow %0.1f lookups per 100 cycles",
             u_mesh.measured_requests, u_mesh.measured_writes, window,
             100.0 * u_mesh.measured_requests / (u_mesh.measured_requests + u_mesh.measured_writes)));
    wait_idle();

    phase("mixed with sector conflicts");
    for (int k = 0; k < 160; k++) begin
      line_address_t line;
      line = (random_below(8) == 0) ? lines[2 * random_below(hits.size()) + 1] : hits[random_below(hits.size())];
      if (random_below(5) < 2) wr(line, random_line());
      else rd(line);
    end
    wait_idle(20000);
    flush_and_check();

    phase("initialization empties the tag cache");
    initialize_metadata();
    set_ctrl(CTRL_ENABLE);
    previous = u_fabric.reads_received;
    rd(at(1, 16, 0));
    wait_idle();
    if (u_fabric.reads_received - previous != 1) fail("a line read after initialization did not miss");

    flush_and_check();
  endtask

  // WRITES DURING A FLUSH
  // The writes go out on credits granted before CTRL.ENABLE was cleared, one every 250
  // cycles, so that they meet the flush's tag walk and line walk alike.
  task automatic test_flush_traffic();
    line_address_t lines [$];
    longint        start;
    int            frames;
    int            held;
    int            stale_lines;

    bring_up(25, 0, 64);
    held  = -1;
    start = cycle;
    while (held != u_mesh.held_credits() && cycle - start < 400) begin
      held = u_mesh.held_credits();
      core_cycles(40);
    end
    frames = u_mesh.held_credits();
    report($sformatf("mesh request credits held: %0d", frames));

    phase("a dirty line in each frame");
    for (int k = 0; k < frames; k++) wr(at(1, 40 + 3 * k, 0), random_line());
    wait_idle();

    phase("writes on held credits while the flush runs");
    u_mesh.pause = 1'b1;
    start = cycle;
    while (u_mesh.held_credits() < frames && cycle - start < 400) core_cycles(1);
    if (u_mesh.held_credits() < frames) fail($sformatf("only %0d mesh request credits came back", u_mesh.held_credits()));
    set_ctrl(32'h0);
    wait_status(IDLE, 1'b1, 2000, "STATUS.IDLE before the flush");
    // A write may wait in the queue until the flush has ended, longer than the usual timeout.
    u_mesh.response_timeout = 20000;
    start_flush();
    for (int k = 0; k < frames; k++) begin
      lines.push_back(at(1, 40 + 3 * k, 1));
      wr(lines[k], random_line(), 250);
    end
    core_cycles(2);
    u_mesh.pause = 1'b0;
    wait_flush("first flush");
    wait_idle(10000);
    u_mesh.response_timeout = 4000;

    phase("second flush on the idle slice");
    start_flush();
    wait_flush("second flush");
    wait_status(FLUSH_BUSY, 1'b0, 1000, "second flush busy");
    wait_quiet();
    stale_lines = 0;
    foreach (lines[k]) if (main_line(lines[k]) != latest[lines[k]]) stale_lines++;
    if (stale_lines > 0) begin
      fail($sformatf("after the second flush main memory is stale for %0d of the %0d lines written during the first",
                     stale_lines, frames));
    end

    phase("read back with steering");
    reg_write(REG_STEER_CFG, 32'h2FF);
    set_ctrl(CTRL_ENABLE | CTRL_STEER);
    foreach (lines[k]) begin
      rd(lines[k]);
      rd(at(1, 40 + 3 * k, 0));
    end
    wait_idle();
    flush_and_check();
  endtask

  // ERRORS MET BY THE FLUSH
  task automatic expect_invalid_after_flush(input int unsigned frame);
    if (meta_of(frame) != invalid_word_of(frame)) begin
      fail($sformatf("after the flush the uncorrectable word of frame %0d is still %h in HBM", frame, meta_of(frame)));
    end
  endtask

  task automatic clear_error_registers();
    reg_write(REG_CORRECTED_COUNT, 0);
    reg_write(REG_UNCORRECTED_COUNT, 0);
    reg_write(REG_STATUS, 32'h1 << META_ERROR);
  endtask

  task automatic test_flush_errors();
    logic [63:0] word;
    logic [31:0] logged;
    int          set_bits [$];
    int          unused [4];
    int          pairs [4][2];
    line_address_t lost;

    // The frames that the evictions pass through lie beyond the flushed range, which
    // keeps each of the four flushes short.
    bring_up(27, 0, 200);
    init_count = 32;
    reg_write(REG_INIT_COUNT, 32);

    // Each stored word loses one of its set bits among 12 to 55.
    phase("single errors in stored words");
    for (int k = 0; k < 8; k++) wr(at(1 + 2 * (k % 2), 40 + k, k), random_line());
    wait_idle();
    for (int k = 0; k < 8; k++) evict(40 + k, 1);
    for (int k = 0; k < 8; k++) begin
      expect_meta(40 + k, 1 + 2 * (k % 2), 16'h1 << k, 16'h1 << k);
      word = meta_of(40 + k);
      set_bits.delete();
      for (int b = 12; b <= 55; b++) if (word[b]) set_bits.push_back(b);
      flip_meta(40 + k, 64'h1 << set_bits[(3 * k) % set_bits.size()]);
    end
    set_ctrl(32'h0);
    clear_error_registers();
    flush_and_check(1'b1);
    reg_expect(REG_CORRECTED_COUNT, 8);
    reg_expect(REG_UNCORRECTED_COUNT, 0);
    reg_expect(REG_STATUS, 32'h0, 32'h1 << META_ERROR);

    // Invalid words keep their valid and dirty bits at zero through these errors.
    phase("double errors in words of unused frames");
    unused = '{200, 209, 218, 227};
    pairs  = '{'{11, 57}, '{22, 58}, '{23, 60}, '{1, 59}};
    foreach (unused[k]) begin
      if (touched_frames.exists(unused[k])) fail($sformatf("bench: frame %0d was used", unused[k]));
      flip_meta(unused[k], (64'h1 << pairs[k][0]) | (64'h1 << pairs[k][1]));
      damaged_words[unused[k]] = meta_of(unused[k]);
    end
    set_ctrl(32'h0);
    clear_error_registers();
    flush_and_check(1'b1);
    reg_expect(REG_CORRECTED_COUNT, 0);
    reg_expect(REG_UNCORRECTED_COUNT, 4);
    reg_expect(REG_STATUS, 32'h1 << META_ERROR, 32'h1 << META_ERROR);
    reg_read(REG_ERROR_FRAME, logged);
    if (!logged[31] || !(logged[19:0] inside {200, 209, 218, 227})) begin
      fail($sformatf("after the flush ERROR_FRAME reads %h, expected one of the four damaged frames", logged));
    end
    foreach (unused[k]) expect_invalid_after_flush(unused[k]);

    // Bits 27 and 43 are the valid and dirty bits of line 3, the frame's only dirty line.
    phase("double error that clears the only dirty line");
    lost = at(1, 52, 3);
    wr(lost, random_line());
    wait_idle();
    evict(52, 1);
    expect_meta(52, 1, 16'h0008, 16'h0008);
    flip_meta(52, (64'h1 << 27) | (64'h1 << 43));
    damaged_words[52] = meta_of(52);
    forget_line(lost);
    set_ctrl(32'h0);
    clear_error_registers();
    flush_and_check(1'b1);
    reg_expect(REG_UNCORRECTED_COUNT, 1);
    reg_expect(REG_ERROR_FRAME, 32'h8000_0000 | 52);
    reg_expect(REG_STATUS, 32'h1 << META_ERROR, 32'h1 << META_ERROR);
    expect_invalid_after_flush(52);
    // The flush has replaced the word, and the reads below fill the frame again.
    damaged_words.delete(52);
    rd(lost);
    rd(at(1, 52, 4));
    wait_idle();

    phase("no word counted again");
    clear_error_registers();
    flush_and_check();
    reg_expect(REG_CORRECTED_COUNT, 0);
    reg_expect(REG_UNCORRECTED_COUNT, 0);
    reg_expect(REG_STATUS, 32'h0, 32'h1 << META_ERROR);
  endtask

  // SLICE NUMBER
  task automatic test_slice_register();
    line_address_t old_line;
    line_address_t new_line;
    logic [31:0]   status;

    phase("slice number written before initialization");
    reg_write(REG_SLICE, 4);
    reg_expect(REG_SLICE, 4);
    bring_up(5, 0, 32);
    reg_expect(REG_SLICE, 5);

    // The read has the written line's address with the next slice number.
    phase("slice number written over a dirty line");
    old_line = at(1, 30, 2);
    wr(old_line, random_line());
    wait_idle();
    reg_write(REG_SLICE, 6, SLVERR);
    reg_expect(REG_SLICE, 5);
    u_hbm0.forbidden_frames[31] = 1'b1;
    u_hbm1.forbidden_frames[31] = 1'b1;
    u_mesh.push(OP_READ, other_slice(old_line), '0, ST_SLICE);
    u_mesh.push(OP_READ, other_slice(at(1, 31, 0)), '0, ST_SLICE);
    rd(old_line);
    wait_idle();

    phase("slice number written on a disabled slice");
    set_ctrl(32'h0);
    wait_idle();
    reg_write(REG_SLICE, 6, SLVERR);
    flush_and_check();
    reg_write(REG_SLICE, 6, SLVERR);
    reg_expect(REG_SLICE, 5);
    expect_written_back(old_line, "flush before the slice number changes");

    // Software changes the number by a flush, a core reset and a new initialization.
    phase("slice number changed through a core reset");
    core_reset(16, 1'b0);
    reg_write(REG_SLICE, 6);
    reg_expect(REG_SLICE, 6);
    slice_number = 6;
    reg_write(REG_INIT_BASE, 0);
    reg_write(REG_INIT_COUNT, 4096);
    reg_write(REG_COMMAND, INIT_START);
    reg_read(REG_STATUS, status);
    if (!status[INIT_BUSY]) fail("bench: initialization already over");
    reg_write(REG_SLICE, 7, SLVERR);
    reg_expect(REG_SLICE, 6);
    wait_status(INIT_DONE, 1'b1, 8000, "metadata initialization");
    wait_status(INIT_BUSY, 1'b0, 100, "metadata initialization busy");
    reg_write(REG_SLICE, 7, SLVERR);
    reg_expect(REG_SLICE, 6);
    init_base  = 0;
    init_count = 32;
    reg_write(REG_INIT_COUNT, 32);
    set_ctrl(CTRL_ENABLE);
    new_line = at(1, 30, 2);
    rd(new_line);
    u_mesh.push(OP_READ, old_line, '0, ST_SLICE);
    wait_idle();
    flush_and_check();
  endtask

  // FABRIC EPOCH
  task automatic reset_pulse(input int hold);
    @(negedge core_clk) core_rst_n = 1'b0;
    forget_all();
    u_mesh.drop_all();
    u_mesh.enable_state = 0;
    core_cycles(hold);
    @(negedge core_clk) core_rst_n = 1'b1;
  endtask

  task automatic open_fabric_reads(input int count, input int unsigned first_frame);
    longint start;
    longint target;
    target = u_fabric.open_reads() + count;
    for (int k = 0; k < count; k++) rd(at(1, first_frame + k, k % 16));
    start = cycle;
    while (u_fabric.open_reads() < target && cycle - start < 1500 && !stop_requested) core_cycles(1);
    if (u_fabric.open_reads() < target) fail($sformatf("bench: %0d of %0d fabric reads open", u_fabric.open_reads(), target));
  endtask

  // The old returns come back only once the new reads are open, and take their tags.
  task automatic return_old_reads(input longint stale_start);
    longint start;
    u_fabric.stale_after = 0;
    u_fabric.hold_stale  = 1'b0;
    start = cycle;
    while (u_fabric.stale.size() > 0 && cycle - start < 1000 && !stop_requested) core_cycles(1);
    wait_idle(8000);
    report($sformatf("old fabric returns: %0d, on a tag open again: %0d", u_fabric.stale_sent - stale_start,
                     u_fabric.stale_on_open_tag));
    reg_expect(REG_STRAY_COUNT, 32'(u_fabric.stale_sent - stale_start));
    reg_write(REG_STRAY_COUNT, 0);
  endtask

  task automatic test_fabric_epoch();
    longint stale_start;
    longint released;

    bring_up(29, 0, 64);
    u_fabric.deliver_stale = 1'b1;
    u_fabric.hold_stale    = 1'b1;
    u_mesh.first_grant     = 16;
    u_fabric.first_grant   = 16;

    phase("old reads across two resets 5 cycles apart");
    fabric_latency(2000);
    u_fabric.read_latency_max = 3000;
    open_fabric_reads(12, 100);
    stale_start = u_fabric.stale_sent;
    reset_pulse(16);
    core_cycles(5);
    reset_pulse(16);
    if (u_fabric.stale.size() != 12) fail($sformatf("bench: %0d fabric reads open at the resets", u_fabric.stale.size()));
    bring_up(29, 0, 64);
    open_fabric_reads(16, 120);
    return_old_reads(stale_start);

    phase("old reads across two resets with traffic between");
    u_fabric.hold_stale = 1'b1;
    open_fabric_reads(12, 140);
    stale_start = u_fabric.stale_sent;
    reset_pulse(16);
    released = cycle;
    bring_up(29, 0, 64);
    fabric_latency(0);
    mixed_traffic(120, 160);
    wait_idle();
    while (cycle - released < 1700) core_cycles(1);
    reset_pulse(16);
    if (u_fabric.stale.size() != 12) fail($sformatf("bench: %0d fabric reads open at the resets", u_fabric.stale.size()));
    bring_up(29, 0, 64);
    fabric_latency(2000);
    u_fabric.read_latency_max = 3000;
    open_fabric_reads(16, 180);
    return_old_reads(stale_start);

    fabric_latency(0);
    flush_and_check();
  endtask

  // COUNTEREXAMPLES
  // Each case reproduces a trace of the protocol or pipeline model at the ports. The bench
  // cannot steer the pipeline, so a case repeats its trace over a few spacings and latencies.
  bit cases_ready;

  task automatic case_setup();
    if (!cases_ready) bring_up(23, 0, 320);
    cases_ready = 1'b1;
  endtask

  task automatic wait_fabric_writes(input longint count);
    longint start;
    start = cycle;
    while (u_fabric.writes_received < count && cycle - start < 3000 && !stop_requested) core_cycles(1);
    if (u_fabric.writes_received < count) fail("expected fabric write never came");
  endtask

  task automatic fabric_latency(input int cycles);
    u_fabric.read_latency_min = (cycles == 0) ? 20 : cycles;
    u_fabric.read_latency_max = (cycles == 0) ? 60 : cycles;
  endtask

  task automatic cex_replace_younger_fill();
    int unsigned frame;
    for (int variant = 0; variant < 4; variant++) begin
      frame = 72 + variant;
      phase($sformatf("cex_replace_younger_fill, fill after the mismatch, variant %0d", variant));
      wr(at(1, frame, 0), random_line());
      wait_idle();
      fabric_latency(40 + 60 * variant);
      rd(at(2, frame, 0));
      rd(at(1, frame, 1), variant % 2);
      wait_idle();
      fabric_latency(0);
      rd(at(2, frame, 1));
      rd(at(1, frame, 1));
      rd(at(1, frame, 0));
      wait_idle();
    end

    // A write waits for its line in the writeback table while a younger read of the
    // other sector line-misses in the frame.
    for (int variant = 0; variant < 2; variant++) begin
      frame = 76 + variant;
      phase($sformatf("cex_replace_younger_fill, write behind the writeback table, variant %0d", variant));
      wr(at(5, frame, 5), random_line());
      wait_idle();
      u_fabric.hold_acks = 1'b1;
      rd(at(6, frame, 0));
      wait_fabric_writes(u_fabric.writes_received + 1);
      fabric_latency((variant == 0) ? 300 : 40);
      wr(at(5, frame, 5), random_line());
      rd(at(6, frame, 5));
      core_cycles((variant == 0) ? 100 : 150);
      u_fabric.hold_acks = 1'b0;
      fabric_latency(0);
      wait_idle();
      rd(at(5, frame, 5));
      rd(at(6, frame, 5));
      wait_idle();
    end
  endtask

  task automatic cex_replace_younger_hit();
    int unsigned frame;
    for (int gap = 0; gap < 4; gap++) begin
      frame = 90 + gap;
      phase($sformatf("cex_replace_younger_hit, gap %0d", gap));
      wr(at(2, frame, 0), random_line());
      wait_idle();
      u_fabric.hold_acks = 1'b1;
      wr(at(1, frame, 0), random_line());
      rd(at(2, frame, 0));
      rd(at(1, frame, 0), gap);
      core_cycles(30 + 10 * gap);
      u_fabric.hold_acks = 1'b0;
      wait_idle();
      rd(at(1, frame, 0));
      rd(at(2, frame, 0));
      wait_idle();
    end
  endtask

  task automatic cex_writeback_after_check();
    int unsigned frame;
    for (int gap = 0; gap < 4; gap++) begin
      frame = 100 + gap;
      phase($sformatf("cex_writeback_after_check, gap %0d", gap));
      wr(at(2, frame, 0), random_line());
      wait_idle();
      u_fabric.hold_acks = 1'b1;
      rd(at(1, frame, 0));
      rd(at(2, frame, 0), gap);
      core_cycles(60);
      u_fabric.hold_acks = 1'b0;
      wait_idle();
    end
  endtask

  task automatic cex_replace_waits_older();
    int unsigned frame;
    for (int gap = 0; gap < 4; gap++) begin
      frame = 110 + gap;
      phase($sformatf("cex_replace_waits_older, gap %0d", gap));
      rd(at(1, frame, 0));
      rd(at(2, frame, 0), gap);
      wr(at(1, frame, 1), random_line());
      rd(at(2, frame, 1));
      rd(at(1, frame, 1));
      wait_idle();
    end
  endtask

  task automatic cex_replace_reused_entry();
    int unsigned frame;
    for (int gap = 0; gap < 4; gap++) begin
      frame = 80 + gap;
      phase($sformatf("cex_replace_reused_entry, gap %0d", gap));
      wr(at(1, frame, 5), random_line());
      wait_idle();

      // Another frame's fetch leaves its number in the first frame-table entry
      rd(at(1, frame + 512, 0));
      wait_idle();

      fabric_latency(100);
      rd(at(1, frame, 0));
      wr(at(2, frame, 0), random_line(), gap);
      wait_idle();
      fabric_latency(0);
      rd(at(2, frame, 0));
      rd(at(1, frame, 5));
      rd(at(1, frame, 0));
      wait_idle();
    end
  endtask

  task automatic cex_victim_replaced();
    int unsigned frame;
    u_hbm0.latency = 40;
    u_hbm1.latency = 40;
    for (int variant = 0; variant < 2; variant++) begin
      for (int gap = 0; gap < 8 - 4 * variant; gap++) begin
        frame = 120 + 8 * variant + gap;
        phase($sformatf("cex_victim_replaced, %s %0d cycles after the miss",
                        (variant == 0) ? "mismatching read" : "write hit", gap));
        wr(at(2, frame, 0), random_line());
        wait_idle();
        for (int k = 1; k < 4; k++) rd(at(2, frame + 256 * k, 0));
        wait_idle();
        rd(at(1, frame + 1024, 0));
        if (variant == 0) rd(at(1, frame, 0), gap);
        else wr(at(2, frame, 7), random_line(), gap);
        wait_idle();
        for (int k = 1; k < 4; k++) rd(at(2, frame + 256 * k, 1));
        wait_idle();
        rd(at(2, frame, 0));
        rd(at(2, frame, 7));
        rd(at(1, frame, 0));
        wait_idle();
      end
    end
    u_hbm0.latency = 16;
    u_hbm1.latency = 16;
  endtask

  task automatic cex_bypass_written();
    int unsigned frame;
    for (int gap = 0; gap < 4; gap++) begin
      frame = 140 + gap;
      phase($sformatf("cex_bypass_written, gap %0d", gap));
      rd(at(2, frame, 3));
      wait_idle();
      rd(at(1, frame, 0));
      wait_idle();
      rd(at(2, frame, 1));
      wr(at(1, frame, 0), random_line(), gap);
      wait_idle();
      rd(at(1, frame, 0));
      rd(at(2, frame, 1));
      wait_idle();
    end
  endtask

  task automatic cex_sector_pingpong();
    int unsigned frame;
    for (int k = 0; k < 4; k++) begin
      frame = 150 + k;
      phase($sformatf("cex_sector_pingpong, frame %0d", frame));
      if (k % 2 == 1) begin
        rd(at(1, frame, 0));
        wait_idle();
      end
      rd(at(1, frame, 0));
      rd(at(2, frame, 0));
      rd(at(1, frame, 1));
      rd(at(2, frame, 1));
      wr(at(1, frame, 2), random_line());
      wr(at(2, frame, 2), random_line());
      rd(at(1, frame, 2));
      wait_idle();
    end
  endtask

  task automatic cex_ecc_stale_correction();
    int unsigned frame;
    for (int gap = 0; gap < 4; gap++) begin
      frame = 160 + gap;
      phase($sformatf("cex_ecc_stale_correction, replacement pass, gap %0d", gap));
      rd(at(1, frame, 5));
      wait_idle();
      reg_write(REG_ECC_INJECT, 1);
      wr(at(2, frame, 0), random_line());
      wait_idle();
      reg_expect(REG_ECC_INJECT, 0);
      rd(at(1, frame, 0));
      rd(at(1, frame, 1), gap);
      wait_idle();
      rd(at(2, frame, 0));
      rd(at(1, frame, 0));
      wait_idle();
    end

    // A dirty bit waits in the tag write queue while a full-rate read stream to the set
    // makes the slice correct the older stored word.
    for (int variant = 0; variant < 2; variant++) begin
      frame = 168 + 4 * variant;
      phase($sformatf("cex_ecc_stale_correction, read stream, variant %0d", variant));
      rd(at(1, frame + 256, 0));
      rd(at(1, frame + 512, 0));
      for (int line = 8; line < 16; line++) rd(at(1, frame, line));
      wait_idle();
      if (variant == 0) begin
        reg_write(REG_ECC_INJECT, 1);
        wr(at(1, frame, 2), random_line());
        wr(at(1, frame, 3), random_line());
        for (int k = 0; k < 90; k++) rd((k % 3 == 0) ? at(1, frame, 8 + k % 8) : at(1, frame + 256 * (k % 3), 0));
      end else begin
        wr(at(1, frame, 2), random_line());
        for (int k = 0; k < 40; k++) rd((k % 3 == 0) ? at(1, frame, 8 + k % 8) : at(1, frame + 256 * (k % 3), 0));
        wr(at(1, frame, 3), random_line());
        for (int k = 0; k < 50; k++) rd((k % 3 == 0) ? at(1, frame, 8 + k % 8) : at(1, frame + 256 * (k % 3), 0));
        wait_sent(u_mesh.requests_sent + 10);
        reg_write(REG_ECC_INJECT, 1);
      end
      wait_idle();
      reg_expect(REG_ECC_INJECT, 0);
      rd(at(1, frame, 0));
      wait_idle();
      rd(at(2, frame, 0));
      wait_idle();
      expect_written_back(at(1, frame, 2), "dirty line after an ECC correction");
      expect_written_back(at(1, frame, 3), "dirty line after an ECC correction");
      rd(at(1, frame, 2));
      rd(at(1, frame, 3));
      wait_idle();
    end
  endtask

  task automatic cex_stale_fabric_return();
    longint stale_start;
    longint start;
    int     opened;
    phase("cex_stale_fabric_return");
    u_fabric.deliver_stale = 1'b1;
    u_fabric.stale_after   = 8;
    u_fabric.hold_reads    = 1'b1;
    for (int k = 0; k < 8; k++) rd(at(1, 180, k));
    start = cycle;
    while (u_fabric.open_reads() < 8 && cycle - start < 300 && !stop_requested) core_cycles(1);
    opened      = u_fabric.open_reads();
    stale_start = u_fabric.stale_sent;
    core_reset(20, 1'b0);
    u_fabric.hold_reads = 1'b0;
    fabric_latency(100);
    cases_ready = 1'b0;
    case_setup();
    for (int k = 0; k < 8; k++) rd(at(1, 180, k));
    wait_idle();
    fabric_latency(0);
    u_fabric.stale_after = 1;
    report($sformatf("old fabric returns: %0d, on a tag open again: %0d", u_fabric.stale_sent - stale_start,
                     u_fabric.stale_on_open_tag));
    if (opened == 0 || u_fabric.stale_sent - stale_start != opened) fail("bench: the old fabric returns were not all delivered");
    reg_expect(REG_STRAY_COUNT, 32'(u_fabric.stale_sent - stale_start));
  endtask

  task automatic cex_same_line_order();
    line_address_t         line;
    logic [HADDR_BITS-1:0] location;
    logic [1:0]            expected_ops [$];
    logic [63:0]           written [$];
    logic [1:0]            seen_ops [$];
    logic [63:0]           seen_words [$];
    line_t                 data;
    line     = at(1, 190, 4);
    location = data_haddr(line);
    phase("cex_same_line_order");
    rd(line);
    wait_idle();
    u_hbm0.command_log.delete();
    u_hbm0.log_commands = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (k % 3 == 2) begin
        data = random_line();
        wr(line, data);
        expected_ops.push_back(HOP_WRITE);
        written.push_back(data[63:0]);
      end else begin
        rd(line);
        expected_ops.push_back(HOP_READ);
      end
    end
    wait_idle();
    u_hbm0.log_commands = 1'b0;
    foreach (u_hbm0.command_log[k]) begin
      if (u_hbm0.command_log[k].address == location) begin
        seen_ops.push_back(u_hbm0.command_log[k].op);
        seen_words.push_back(u_hbm0.command_log[k].first_word);
      end
    end
    if (seen_ops != expected_ops) fail("HBM commands of one line left out of request order");
    foreach (seen_ops[k]) begin
      if (seen_ops[k] == HOP_WRITE && (written.size() == 0 || seen_words[k] != written.pop_front())) begin
        fail("HBM writes of one line carry their data out of request order");
      end
    end
  endtask

  function automatic int case_number(input string name);
    case (name)
      "cex_replace_younger_fill": return 101;
      "cex_replace_younger_hit": return 102;
      "cex_writeback_after_check": return 103;
      "cex_replace_waits_older": return 104;
      "cex_victim_replaced": return 105;
      "cex_bypass_written": return 106;
      "cex_sector_pingpong": return 107;
      "cex_ecc_stale_correction": return 108;
      "cex_stale_fabric_return": return 109;
      "cex_same_line_order": return 110;
      "cex_replace_reused_entry": return 111;
      "write_hit_latency": return 112;
      "damaged_tag_entry": return 113;
      "damaged_entry_sector": return 114;
      "registers": return 7;
      "reset_core": return 8;
      "flush_traffic": return 10;
      "flush_errors": return 11;
      "slice_register": return 12;
      "fabric_epoch": return 13;
      default: return 0;
    endcase
  endfunction

  task automatic finish_run();
    if (!stop_requested) begin
      wait_quiet();
      if (u_fabric.response_credits != 8) begin
        fail($sformatf("fabric holds %0d response credits when idle, expected 8", u_fabric.response_credits));
      end
    end
    conclude();
  endtask

  function automatic void conclude();
    if (concluded) return;
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE response_wait_max %0d", response_wait_max);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s", first_error);
    concluded = 1'b1;
    $finish;
  endfunction

  // REFERENCE VECTORS
  logic [63:0]  secded_vectors [0:95];
  logic [551:0] line_vectors [0:15];

  task automatic check_vectors();
    for (int k = 0; k < 96; k++) secded_vectors[k] = '1;
    for (int k = 0; k < 16; k++) line_vectors[k] = '1;
    $readmemh("tests/cases/secded_vectors.hex", secded_vectors);
    $readmemh("tests/cases/line_vectors.hex", line_vectors);
    for (int k = 0; k < 96; k++) begin
      if (secded_vectors[k] === '1) fail($sformatf("secded vector %0d missing", k));
      else if (check_bits_of(secded_vectors[k][55:0]) != secded_vectors[k][63:56]) begin
        fail($sformatf("SECDED check bits of vector %0d differ from the reference model", k));
      end
    end
    for (int k = 0; k < 16; k++) begin
      if (line_vectors[k] === '1) fail($sformatf("line vector %0d missing", k));
      else if (initial_line(line_vectors[k][551:512]) != line_vectors[k][511:0]) begin
        fail($sformatf("initial line value of vector %0d differs from the reference model", k));
      end
    end
  endtask

  // RUN CONTROL
  function automatic realtime period_from_plusargs();
    real value;
    if ($value$plusargs("period_ns=%f", value)) return value;
    return 1.0;
  endfunction

  initial begin
    int unsigned seed;
    period = period_from_plusargs();
    $timeformat(-9, 1, " ns", 0);
    seed   = 1;
    void'($value$plusargs("seed=%d", seed));
    test = "workload";
    void'($value$plusargs("test=%s", test));
    reset_scoreboard(seed);
    read_shift[0]     = 0;
    read_shift[1]     = 0;
    read_clock_run[0] = 1'b1;
    read_clock_run[1] = 1'b1;
    watchdog_cycles = 60000;
    cycle        = 0;
    core_clk     = 1'b0;
    ctl_clk      = 1'b0;
    rd_fclk0     = 1'b0;
    rd_fclk1     = 1'b0;
    core_rst_n   = 1'b0;
    ctl_rst_n    = 1'b0;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;
    init_base    = 0;
    init_count   = 0;
    cases_ready  = 1'b0;
    running      = 0;
    finished     = 1'b0;
    touched_frames.delete();
    check_vectors();
    power_up();
    run_test();
    finish_run();
  end

  initial run_core_clock();
  initial run_ctl_clock();
  initial run_read_clock(0);
  initial run_read_clock(1);

  initial begin
    #(1);
    forever begin
      @(posedge core_clk);
      if (stop_requested) conclude();
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, cycle));
        conclude();
      end
    end
  end

  // TEST PROCESSES
  // Every test and case runs in a process of its own. Verilator inlines the helpers into
  // each caller, and one process holding every test made a single function too large to compile.
  int running;
  bit finished;

  initial begin wait (running == 1); test_workload(); finished = 1'b1; end
  initial begin wait (running == 2); test_hazards(); finished = 1'b1; end
  initial begin wait (running == 3); test_replace(); finished = 1'b1; end
  initial begin wait (running == 4); test_steering(); finished = 1'b1; end
  initial begin wait (running == 5); test_credits(); finished = 1'b1; end
  initial begin wait (running == 6); test_errors(); finished = 1'b1; end
  initial begin wait (running == 7); test_registers(); finished = 1'b1; end
  initial begin wait (running == 8); test_reset_core(); finished = 1'b1; end
  initial begin wait (running == 9); test_mixed(); finished = 1'b1; end
  initial begin wait (running == 10); test_flush_traffic(); finished = 1'b1; end
  initial begin wait (running == 11); test_flush_errors(); finished = 1'b1; end
  initial begin wait (running == 12); test_slice_register(); finished = 1'b1; end
  initial begin wait (running == 13); test_fabric_epoch(); finished = 1'b1; end
  initial begin wait (running == 101); case_setup(); cex_replace_younger_fill(); finished = 1'b1; end
  initial begin wait (running == 102); case_setup(); cex_replace_younger_hit(); finished = 1'b1; end
  initial begin wait (running == 103); case_setup(); cex_writeback_after_check(); finished = 1'b1; end
  initial begin wait (running == 104); case_setup(); cex_replace_waits_older(); finished = 1'b1; end
  initial begin wait (running == 105); case_setup(); cex_victim_replaced(); finished = 1'b1; end
  initial begin wait (running == 106); case_setup(); cex_bypass_written(); finished = 1'b1; end
  initial begin wait (running == 107); case_setup(); cex_sector_pingpong(); finished = 1'b1; end
  initial begin wait (running == 108); case_setup(); cex_ecc_stale_correction(); finished = 1'b1; end
  initial begin wait (running == 109); case_setup(); cex_stale_fabric_return(); finished = 1'b1; end
  initial begin wait (running == 110); case_setup(); cex_same_line_order(); finished = 1'b1; end
  initial begin wait (running == 111); case_setup(); cex_replace_reused_entry(); finished = 1'b1; end
  initial begin wait (running == 112); case_setup(); write_hit_latency(); finished = 1'b1; end
  initial begin wait (running == 113); case_setup(); damaged_tag_entry(); finished = 1'b1; end
  initial begin wait (running == 114); case_setup(); damaged_entry_sector(); finished = 1'b1; end

  task automatic start(input int number);
    finished = 1'b0;
    running  = number;
    while (!finished) @(posedge core_clk);
    running = 0;
  endtask

  // A run names one test, or a comma-separated list of tests and counterexample
  // cases. Each test begins with the slice's bring-up, so a test after the
  // first item of a list, and a case after a test, starts behind a core reset.
  task automatic run_test();
    string name;
    int    first;
    int    items;
    bit    after_test;
    case (test)
      "workload": start(1);
      "hazards": start(2);
      "replace": start(3);
      "steering": start(4);
      "credits": start(5);
      "errors": start(6);
      "registers": start(7);
      "reset_core": start(8);
      "mixed": start(9);
      "flush_traffic": start(10);
      "flush_errors": start(11);
      "slice_register": start(12);
      "fabric_epoch": start(13);
      default: begin
        first      = 0;
        items      = 0;
        after_test = 1'b0;
        for (int k = 0; k <= test.len(); k++) begin
          if (k == test.len() || test[k] == ",") begin
            name = test.substr(first, k - 1);
            if (case_number(name) == 0) begin
              fail($sformatf("unknown test or case %s", name));
            end else if (!stop_requested) begin
              if (items > 0 && (case_number(name) < 100 || after_test)) begin
                core_reset(16, 1'b0);
                cases_ready = 1'b0;
              end
              start(case_number(name));
              after_test = case_number(name) < 100;
            end
            items++;
            first = k + 1;
          end
        end
        flush_and_check();
      end
    endcase
  endtask

endmodule
