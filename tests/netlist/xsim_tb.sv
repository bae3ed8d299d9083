`timescale 1ns/1ps

// Four-state run of the slice netlist through reset with idle inputs.
module xsim_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES   = 200;
  localparam int CONTROLS     = 14;

  logic core_clk   = 1'b0;
  logic ctl_clk    = 1'b0;
  logic rd_fclk0   = 1'b0;
  logic rd_fclk1   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n  = 1'b0;

  logic wr_fclk0;
  logic wr_fclk1;
  logic mesh_req_credit;
  logic mesh_rsp_valid;
  logic pc0_wr_valid;
  logic pc1_wr_valid;
  logic fab_req_valid;
  logic fab_req_data_valid;
  logic fab_rsp_credit;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;

  logic [15:0]  mesh_rsp_hdr;
  logic [511:0] mesh_rsp_data;
  logic [47:0]  pc0_wr_cmd;
  logic [255:0] pc0_wr_data;
  logic [47:0]  pc1_wr_cmd;
  logic [255:0] pc1_wr_data;
  logic [63:0]  fab_req_hdr;
  logic [255:0] fab_req_data;
  logic [1:0]   axi_bresp;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // CLOCKS
  // ctl_clk rises with every other core_clk rising edge, and the read clocks
  // run at the core period with the bench's default phases.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever begin
      ctl_clk = 1'b1;
      #1;
      ctl_clk = 1'b0;
      #1;
    end
  end

  initial begin
    #0.3;
    forever #0.5 rd_fclk0 = ~rd_fclk0;
  end

  initial begin
    #0.7;
    forever #0.5 rd_fclk1 = ~rd_fclk1;
  end

  msc_slice dut (
    .core_clk            (core_clk),
    .ctl_clk             (ctl_clk),
    .rd_fclk0            (rd_fclk0),
    .rd_fclk1            (rd_fclk1),
    .core_rst_n          (core_rst_n),
    .ctl_rst_n           (ctl_rst_n),
    .wr_fclk0            (wr_fclk0),
    .wr_fclk1            (wr_fclk1),
    .mesh_req_valid      (1'b0),
    .mesh_req_hdr        ('0),
    .mesh_req_data_valid (1'b0),
    .mesh_req_data       ('0),
    .mesh_req_credit     (mesh_req_credit),
    .mesh_rsp_valid      (mesh_rsp_valid),
    .mesh_rsp_hdr        (mesh_rsp_hdr),
    .mesh_rsp_data       (mesh_rsp_data),
    .mesh_rsp_credit     (1'b0),
    .pc0_rd_valid        (1'b0),
    .pc0_rd_data         ('0),
    .pc0_wr_valid        (pc0_wr_valid),
    .pc0_wr_cmd          (pc0_wr_cmd),
    .pc0_wr_data         (pc0_wr_data),
    .pc1_rd_valid        (1'b0),
    .pc1_rd_data         ('0),
    .pc1_wr_valid        (pc1_wr_valid),
    .pc1_wr_cmd          (pc1_wr_cmd),
    .pc1_wr_data         (pc1_wr_data),
    .fab_req_valid       (fab_req_valid),
    .fab_req_hdr         (fab_req_hdr),
    .fab_req_data_valid  (fab_req_data_valid),
    .fab_req_data        (fab_req_data),
    .fab_req_credit      (1'b0),
    .fab_rsp_valid       (1'b0),
    .fab_rsp_hdr         ('0),
    .fab_rsp_data        ('0),
    .fab_rsp_credit      (fab_rsp_credit),
    .axi_awvalid         (1'b0),
    .axi_awready         (axi_awready),
    .axi_awaddr          ('0),
    .axi_awprot          ('0),
    .axi_wvalid          (1'b0),
    .axi_wready          (axi_wready),
    .axi_wdata           ('0),
    .axi_wstrb           ('0),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (1'b0),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (1'b0),
    .axi_arready         (axi_arready),
    .axi_araddr          ('0),
    .axi_arprot          ('0),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (1'b0),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            ()
  );

  // CONTROL OUTPUTS
  // The header and data outputs are not judged, because the fabric epoch
  // flops have no reset and may leave header bits unknown.
  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS] = '{
    "mesh_req_credit", "mesh_rsp_valid", "pc0_wr_valid", "pc1_wr_valid",
    "fab_req_valid", "fab_req_data_valid", "fab_rsp_credit", "axi_awready",
    "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid", "wr_fclk0", "wr_fclk1"
  };

  logic [1491:0] payload;

  assign payload = {mesh_rsp_hdr, mesh_rsp_data, pc0_wr_cmd, pc0_wr_data, pc1_wr_cmd, pc1_wr_data,
                    fab_req_hdr, fab_req_data, axi_bresp, axi_rdata, axi_rresp};

  assign controls = {wr_fclk1, wr_fclk0, axi_rvalid, axi_arready, axi_bvalid, axi_wready,
                     axi_awready, fab_rsp_credit, fab_req_data_valid, fab_req_valid,
                     pc1_wr_valid, pc0_wr_valid, mesh_rsp_valid, mesh_req_credit};

  int cycle        = -RESET_CYCLES - 1;
  int known_from   = -RESET_CYCLES;
  int unknowns     = 0;
  int strobes      = 0;
  int credits      = 0;
  int first_grant  = -1;
  int unknown_bits = 0;

  // Outputs are strobed in both halves of every core_clk cycle, so that the
  // forwarded write clocks are seen high as well as low.
  task automatic strobe(input string phase);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        known_from = cycle + 1;
        if (cycle >= 0) begin
          unknowns++;
          if (unknowns <= 10) begin
            $display("xsim: %s is %b in cycle %0d (%s phase)", names[index], controls[index], cycle, phase);
          end
        end
      end
    end
    if (cycle >= 0) begin
      strobes++;
    end
  endtask

  // RESET AND RUN
  // Both resets are asserted at time zero and released together at a
  // falling edge. Cycle 0 starts at the first rising edge after release.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.4;

    for (int index = 0; index < $bits(payload); index++) begin
      unknown_bits += $isunknown(payload[index]);
    end
    $display("xsim: %0d of %0d header and data bits unknown at the end, not judged", unknown_bits, $bits(payload));
    if (unknowns > 0) begin
      $display("xsim: FAIL %0d unknown samples of control outputs in %0d strobes after release", unknowns, strobes);
    end else if (credits != 8 || first_grant < 16 || first_grant > 24) begin
      $display("xsim: FAIL %0d fabric response credits, the first in cycle %0d, not 8 from cycle 16 to 24",
               credits, first_grant);
    end else begin
      $display("xsim: %0d control outputs known from cycle %0d, %0d fabric response credits from cycle %0d",
               CONTROLS, known_from, credits, first_grant);
      $display("xsim: PASS %0d strobes in cycles 0 to %0d after release", strobes, RUN_CYCLES - 1);
    end
    $finish;
  end

  always @(posedge core_clk) begin
    cycle++;
    #0.25;
    strobe("high");
  end

  always @(negedge core_clk) begin
    #0.25;
    strobe("low");
    if (cycle >= 0 && fab_rsp_credit === 1'b1) begin
      credits++;
      if (first_grant < 0) begin
        first_grant = cycle;
      end
    end
  end

endmodule
