// Unit testbench of the register slave: map, access rules and each reset alone.
module csr_tb;
  import msc_pkg::*;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int         LIMIT  = 200;          // ctl_clk cycles allowed for one handshake

  // CLOCKS AND RESETS
  // ctl_clk rises with every other core_clk rising edge.
  logic core_clk = 1'b0;
  logic ctl_clk  = 1'b0;
  logic core_rst_pin = 1'b0;
  logic ctl_rst_pin  = 1'b0;
  logic rst_n;

  always #500 core_clk = !core_clk;
  always #1000 ctl_clk = !ctl_clk;

  msc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin),
    .rst_out_n (rst_n)
  );

  // DEVICE UNDER TEST
  logic        awvalid = 1'b0;
  logic [11:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        bready  = 1'b0;
  logic        arvalid = 1'b0;
  logic [11:0] araddr  = '0;
  logic        rready  = 1'b0;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        enable;
  logic        steer_enable;
  logic [4:0]  slice_number;
  logic [16:0] init_base;
  logic [17:0] init_count;
  logic [7:0]  steer_ratio;
  logic [3:0]  steer_interval_log2;
  logic [1:0]  ecc_inject_mode;
  logic        init_start;
  logic        flush_start;

  logic        init_busy         = 1'b0;
  logic        init_done         = 1'b0;
  logic        flush_busy        = 1'b0;
  logic        flush_done        = 1'b0;
  logic        idle              = 1'b0;
  logic [1:0]  corrected_event   = '0;
  logic [1:0]  uncorrected_event = '0;
  logic [1:0][FRAME_BITS-1:0] error_frame = '0;
  logic        stray_event       = 1'b0;
  logic        lookup_event      = 1'b0;
  logic        hit_event         = 1'b0;
  logic        ecc_inject_used   = 1'b0;
  logic [31:0] hbm_lines_last    = 32'h0001_2345;
  logic [31:0] fabric_lines_last = 32'h0000_0678;
  logic [15:0] steer_credit      = 16'h03FF;

  csr u_csr (
    .core_clk            (core_clk),
    .ctl_clk             (ctl_clk),
    .rst_n               (rst_n),
    .ctl_rst_n           (ctl_rst_pin),
    .axi_awvalid         (awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (awaddr),
    .axi_awprot          (3'b000),
    .axi_wvalid          (wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (wdata),
    .axi_wstrb           (wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (araddr),
    .axi_arprot          (3'b000),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .enable              (enable),
    .steer_enable        (steer_enable),
    .slice_number        (slice_number),
    .init_base           (init_base),
    .init_count          (init_count),
    .steer_ratio         (steer_ratio),
    .steer_interval_log2 (steer_interval_log2),
    .ecc_inject_mode     (ecc_inject_mode),
    .init_start          (init_start),
    .flush_start         (flush_start),
    .init_busy           (init_busy),
    .init_done           (init_done),
    .flush_busy          (flush_busy),
    .flush_done          (flush_done),
    .idle                (idle),
    .corrected_event     (corrected_event),
    .uncorrected_event   (uncorrected_event),
    .error_frame         (error_frame),
    .stray_event         (stray_event),
    .lookup_event        (lookup_event),
    .hit_event           (hit_event),
    .ecc_inject_used     (ecc_inject_used),
    .hbm_lines_last      (hbm_lines_last),
    .fabric_lines_last   (fabric_lines_last),
    .steer_credit        (steer_credit)
  );

  // CHECKING
  int errors = 0;
  int checks = 0;
  int init_pulses = 0;
  int flush_pulses = 0;

  always @(negedge core_clk) begin
    if (init_start) begin
      init_pulses++;
    end
    if (flush_start) begin
      flush_pulses++;
    end
  end

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("ERROR %s: saw 0x%08h, expected 0x%08h at %0t", what, seen, wanted, $time);
    end
  endtask

  // AXI4-LITE MASTER
  // Inputs change on the falling edge of ctl_clk, so a handshake takes place
  // at the next rising edge when valid and ready are both seen high here.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    logic aw_done;
    logic w_done;
    logic aw_take;
    logic w_take;
    logic b_take;
    int   cycles;
    aw_done = 1'b0;
    w_done  = 1'b0;
    cycles  = 0;
    @(negedge ctl_clk);
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    while (!(aw_done && w_done) && cycles < LIMIT) begin
      aw_take = awvalid && axi_awready;
      w_take  = wvalid && axi_wready;
      @(negedge ctl_clk);
      cycles++;
      if (aw_take) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_take) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
    end
    bready   = 1'b1;
    response = 2'bxx;
    b_take   = 1'b0;
    while (!b_take && cycles < LIMIT) begin
      b_take   = axi_bvalid;
      response = axi_bresp;
      @(negedge ctl_clk);
      cycles++;
    end
    bready  = 1'b0;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    if (!b_take) begin
      errors++;
      $display("ERROR write 0x%03h: no response within %0d cycles", address, LIMIT);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic ar_take;
    logic r_take;
    int   cycles;
    cycles  = 0;
    ar_take = 1'b0;
    @(negedge ctl_clk);
    arvalid = 1'b1;
    araddr  = address;
    while (!ar_take && cycles < LIMIT) begin
      ar_take = axi_arready;
      @(negedge ctl_clk);
      cycles++;
    end
    arvalid  = 1'b0;
    rready   = 1'b1;
    r_take   = 1'b0;
    data     = 'x;
    response = 2'bxx;
    while (!r_take && cycles < LIMIT) begin
      r_take   = axi_rvalid;
      data     = axi_rdata;
      response = axi_rresp;
      @(negedge ctl_clk);
      cycles++;
    end
    rready = 1'b0;
    if (!r_take) begin
      errors++;
      $display("ERROR read 0x%03h: no response within %0d cycles", address, LIMIT);
    end
  endtask

  task automatic write_check(input string what, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] wanted);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    expect_equal({what, " bresp"}, 32'(response), 32'(wanted));
  endtask

  task automatic read_check(input string what, input logic [11:0] address, input logic [31:0] wanted, input logic [1:0] wanted_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    expect_equal({what, " rresp"}, 32'(response), 32'(wanted_response));
    expect_equal({what, " rdata"}, data, wanted);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // TEST SEQUENCE
  logic [1:0]  response;
  int          served;
  int          refused;
  logic [31:0] read_value;

  initial begin
    core_cycles(4);
    core_rst_pin = 1'b1;
    ctl_rst_pin  = 1'b1;
    core_cycles(16);

    // Reset values and the register map
    read_check("ID", 12'h000, 32'h4D534301, OKAY);
    read_check("CTRL reset", 12'h004, 32'h0, OKAY);
    read_check("STATUS reset", 12'h008, 32'h0, OKAY);
    read_check("STEER_CFG reset", 12'h01C, 32'h210, OKAY);
    read_check("ERROR_FRAME reset", 12'h02C, 32'h0, OKAY);
    read_check("HBM_LINES", 12'h034, 32'h0001_2345, OKAY);
    read_check("FABRIC_LINES", 12'h038, 32'h0000_0678, OKAY);
    read_check("STEER_CREDIT", 12'h03C, 32'h0000_03FF, OKAY);
    read_check("COMMAND reads zero", 12'h018, 32'h0, OKAY);
    read_check("unmapped read", 12'h048, 32'h0, SLVERR);
    read_check("unmapped read high", 12'hFFC, 32'h0, SLVERR);
    write_check("unmapped write", 12'h048, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check("ID write ignored", 12'h000, 32'h0, 4'hF, OKAY);
    read_check("ID after write", 12'h000, 32'h4D534301, OKAY);

    // Read-write registers and byte strobes
    write_check("SLICE", 12'h00C, 32'hFFFF_FFF5, 4'hF, OKAY);
    read_check("SLICE", 12'h00C, 32'h15, OKAY);
    expect_equal("slice_number", 32'(slice_number), 32'h15);
    write_check("INIT_BASE", 12'h010, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check("INIT_BASE", 12'h010, 32'h1FFFF, OKAY);
    write_check("INIT_BASE byte 1", 12'h010, 32'h0000_0000, 4'b0010, OKAY);
    read_check("INIT_BASE byte 1", 12'h010, 32'h100FF, OKAY);
    write_check("INIT_COUNT", 12'h014, 32'h0003_1234, 4'b0111, OKAY);
    read_check("INIT_COUNT", 12'h014, 32'h31234, OKAY);
    expect_equal("init_count", 32'(init_count), 32'h31234);
    expect_equal("init_base", 32'(init_base), 32'h100FF);
    write_check("STEER_CFG ratio only", 12'h01C, 32'h0000_0F40, 4'b0001, OKAY);
    read_check("STEER_CFG ratio only", 12'h01C, 32'h240, OKAY);
    expect_equal("steer_ratio", 32'(steer_ratio), 32'h40);
    expect_equal("steer_interval_log2", 32'(steer_interval_log2), 32'h2);
    write_check("STEER_CFG no strobe", 12'h01C, 32'hFFFF_FFFF, 4'b0000, OKAY);
    read_check("STEER_CFG no strobe", 12'h01C, 32'h240, OKAY);

    // Enable needs a finished initialization
    write_check("ENABLE before INIT_DONE", 12'h004, 32'h3, 4'hF, SLVERR);
    read_check("CTRL after refused enable", 12'h004, 32'h0, OKAY);
    write_check("STEER_ENABLE alone", 12'h004, 32'h2, 4'hF, OKAY);
    read_check("CTRL steer", 12'h004, 32'h2, OKAY);
    expect_equal("steer_enable", 32'(steer_enable), 32'h1);

    // Commands and their refusals
    init_busy = 1'b1;
    write_check("INIT_START while busy", 12'h018, 32'h1, 4'hF, SLVERR);
    write_check("SLICE while INIT_BUSY", 12'h00C, 32'h3, 4'hF, SLVERR);
    init_busy = 1'b0;
    write_check("INIT_START", 12'h018, 32'h1, 4'hF, OKAY);
    core_cycles(4);
    expect_equal("init pulses", 32'(init_pulses), 32'd1);
    write_check("both starts", 12'h018, 32'h3, 4'hF, SLVERR);
    write_check("FLUSH_START not idle", 12'h018, 32'h2, 4'hF, SLVERR);
    idle = 1'b1;
    write_check("COMMAND without strobe", 12'h018, 32'h2, 4'b1110, OKAY);
    write_check("FLUSH_START idle", 12'h018, 32'h2, 4'hF, OKAY);
    core_cycles(4);
    expect_equal("flush pulses", 32'(flush_pulses), 32'd1);
    expect_equal("init pulses unchanged", 32'(init_pulses), 32'd1);
    init_done  = 1'b1;
    flush_done = 1'b1;
    write_check("ENABLE", 12'h004, 32'h1, 4'hF, OKAY);
    expect_equal("enable", 32'(enable), 32'h1);
    read_check("STATUS enabled", 12'h008, 32'h66, OKAY);
    write_check("INIT_START while enabled", 12'h018, 32'h1, 4'hF, SLVERR);
    write_check("FLUSH_START while enabled", 12'h018, 32'h2, 4'hF, SLVERR);
    core_cycles(4);
    expect_equal("no refused pulses", 32'(init_pulses + flush_pulses), 32'd2);

    // Error counters, status and write clears
    @(negedge core_clk);
    corrected_event = 2'b11;
    core_cycles(3);
    corrected_event = 2'b01;
    core_cycles(2);
    corrected_event = 2'b00;
    read_check("CORRECTED_COUNT", 12'h024, 32'd8, OKAY);
    write_check("CORRECTED_COUNT clear", 12'h024, 32'h0, 4'b1000, OKAY);
    read_check("CORRECTED_COUNT cleared", 12'h024, 32'd0, OKAY);
    @(negedge core_clk);
    uncorrected_event = 2'b01;
    error_frame[0]    = 20'hABCDE;
    @(negedge core_clk);
    uncorrected_event = 2'b10;
    error_frame[1]    = 20'h12345;
    @(negedge core_clk);
    uncorrected_event = 2'b00;
    read_check("UNCORRECTED_COUNT", 12'h028, 32'd2, OKAY);
    read_check("ERROR_FRAME", 12'h02C, 32'h8001_2345, OKAY);
    read_check("META_ERROR set", 12'h008, 32'h6E, OKAY);
    write_check("STATUS write 0", 12'h008, 32'h0, 4'hF, OKAY);
    read_check("META_ERROR kept", 12'h008, 32'h6E, OKAY);
    write_check("STATUS W1C", 12'h008, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_check("META_ERROR cleared", 12'h008, 32'h66, OKAY);
    read_check("ERROR_FRAME stays", 12'h02C, 32'h8001_2345, OKAY);
    @(negedge core_clk);
    stray_event = 1'b1;
    core_cycles(70000);
    stray_event = 1'b0;
    read_check("STRAY_COUNT saturates", 12'h030, 32'hFFFF, OKAY);
    write_check("STRAY_COUNT clear", 12'h030, 32'h0, 4'b0001, OKAY);
    read_check("STRAY_COUNT cleared", 12'h030, 32'h0, OKAY);
    @(negedge core_clk);
    lookup_event = 1'b1;
    hit_event    = 1'b1;
    core_cycles(5);
    hit_event    = 1'b0;
    core_cycles(2);
    lookup_event = 1'b0;
    read_check("LOOKUPS", 12'h040, 32'd7, OKAY);
    read_check("HITS", 12'h044, 32'd5, OKAY);

    // ECC injection clears after use
    write_check("ECC_INJECT", 12'h020, 32'h2, 4'hF, OKAY);
    expect_equal("ecc_inject_mode", 32'(ecc_inject_mode), 32'h2);
    @(negedge core_clk);
    ecc_inject_used = 1'b1;
    @(negedge core_clk);
    ecc_inject_used = 1'b0;
    read_check("ECC_INJECT used", 12'h020, 32'h0, OKAY);

    // Address and data on separate cycles, and a read beside a write
    @(negedge ctl_clk);
    wvalid = 1'b1;
    wdata  = 32'h0000_0007;
    wstrb  = 4'hF;
    @(negedge ctl_clk);
    @(negedge ctl_clk);
    wvalid  = 1'b0;
    awvalid = 1'b1;
    awaddr  = 12'h010;
    arvalid = 1'b1;
    araddr  = 12'h010;
    @(negedge ctl_clk);
    awvalid = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b1;
    rready  = 1'b1;
    served  = 0;
    repeat (20) begin
      if (axi_bvalid) begin
        expect_equal("split write bresp", 32'(axi_bresp), 32'(OKAY));
        served++;
      end
      if (axi_rvalid) begin
        expect_equal("read beside write", axi_rdata, 32'h7);
        served++;
      end
      @(negedge ctl_clk);
    end
    bready = 1'b0;
    rready = 1'b0;
    expect_equal("both served", 32'(served), 32'd2);

    // CTL RESET ALONE
    // A write in progress is dropped, the readys stay low, and the
    // configuration and its outputs do not change.
    @(negedge ctl_clk);
    awvalid = 1'b1;
    awaddr  = 12'h00C;
    wvalid  = 1'b1;
    wdata   = 32'h0000_0009;
    wstrb   = 4'hF;
    @(negedge ctl_clk);
    awvalid     = 1'b0;
    wvalid      = 1'b0;
    ctl_rst_pin = 1'b0;
    served      = 0;
    repeat (10) begin
      @(negedge ctl_clk);
      if (axi_awready || axi_wready || axi_arready) begin
        served++;
      end
    end
    expect_equal("readys low in ctl reset", 32'(served), 32'd0);
    expect_equal("enable kept in ctl reset", 32'(enable), 32'h1);
    expect_equal("steer_ratio kept in ctl reset", 32'(steer_ratio), 32'h40);
    bready      = 1'b1;
    ctl_rst_pin = 1'b1;
    served      = 0;
    repeat (10) begin
      @(negedge ctl_clk);
      if (axi_bvalid) begin
        served++;
      end
    end
    bready = 1'b0;
    expect_equal("dropped write has no response", 32'(served), 32'd0);
    read_check("first access after ctl reset", 12'h01C, 32'h240, OKAY);
    read_check("CTRL after ctl reset", 12'h004, 32'h1, OKAY);

    // CORE RESET ALONE
    // Accesses during the reset complete with SLVERR and have no effect.
    write_check("SLICE while INIT_DONE", 12'h00C, 32'h0000_000A, 4'hF, SLVERR);
    read_check("SLICE kept", 12'h00C, 32'h15, OKAY);
    @(negedge core_clk);
    core_rst_pin = 1'b0;
    init_done    = 1'b0;
    flush_done   = 1'b0;
    core_cycles(3);
    expect_equal("enable cleared by core reset", 32'(enable), 32'h0);
    write_check("write in core reset", 12'h00C, 32'h0000_001F, 4'hF, SLVERR);
    read_check("read in core reset", 12'h000, 32'h0, SLVERR);
    core_cycles(20);

    // Release at a core edge that is not a ctl edge. A handshake one ctl
    // cycle after the release waits for the core and is served, and so is
    // one three ctl cycles (6 ns) after it.
    @(posedge ctl_clk);
    @(posedge core_clk);
    #100;
    core_rst_pin = 1'b1;
    read_check("read just after core reset", 12'h000, 32'h4D53_4301, OKAY);
    core_rst_pin = 1'b0;
    core_cycles(10);
    @(posedge ctl_clk);
    @(posedge core_clk);
    #100;
    core_rst_pin = 1'b1;
    #5400;
    read_check("first access after core reset", 12'h00C, 32'h0, OKAY);
    read_check("STEER_CFG after core reset", 12'h01C, 32'h210, OKAY);
    read_check("CTRL after core reset", 12'h004, 32'h0, OKAY);
    read_check("STATUS after core reset", 12'h008, 32'h40, OKAY);

    // A core reset at every offset of a write, long and short: the write
    // always completes, and a refused write leaves the reset value behind.
    // A served write may land after the reset and leave its own value.
    refused = 0;
    for (int width = 1; width <= 4; width = width * 2) begin
      for (int offset = 0; offset < 16; offset++) begin
        fork
          begin
            axi_write(12'h00C, 32'h0000_0013, 4'hF, response);
            if (response == SLVERR) begin
              refused++;
            end
          end
          begin
            core_cycles(offset);
            core_rst_pin = 1'b0;
            core_cycles(width);
            core_rst_pin = 1'b1;
          end
        join
        core_cycles(12);
        if (response == SLVERR) begin
          read_check($sformatf("SLICE after reset of %0d at offset %0d", width, offset), 12'h00C, 32'h0, OKAY);
        end else begin
          axi_read(12'h00C, read_value, response);
          checks++;
          if (read_value != 32'h0 && read_value != 32'h13) begin
            errors++;
            $display("ERROR SLICE after reset of %0d at offset %0d: saw 0x%08x", width, offset, read_value);
          end
        end
        write_check("SLICE cleared", 12'h00C, 32'h0, 4'hF, OKAY);
      end
    end
    $display("core reset in flight: %0d of 48 writes refused", refused);
    checks++;
    if (refused == 0 || refused == 48) begin
      errors++;
      $display("ERROR reset offsets: %0d of 48 writes refused, expected some of each", refused);
    end
    write_check("write after the offsets", 12'h00C, 32'h0000_0011, 4'hF, OKAY);
    read_check("SLICE after the offsets", 12'h00C, 32'h11, OKAY);

    if (errors == 0) begin
      $display("csr_tb: PASS (%0d checks)", checks);
    end else begin
      $display("csr_tb: FAIL (%0d of %0d checks failed)", errors, checks);
    end
    $finish;
  end

endmodule
