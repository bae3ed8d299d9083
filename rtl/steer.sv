// Access partitioning: interval line counts and the steering credit.
module steer (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic [7:0]  steer_ratio,
  input  logic [3:0]  steer_interval_log2,

  // LINE COUNTS
  input  logic [1:0]  hbm_lines,
  input  logic [1:0]  fabric_lines,

  // CREDIT
  input  logic        credit_use,
  output logic        credit_ge1,
  output logic        credit_ge2,

  // REGISTERS
  output logic [31:0] hbm_lines_last,
  output logic [31:0] fabric_lines_last,
  output logic [15:0] steer_credit
);

  // LOCAL RESET
  // The core reset is registered in each unit, so that its tree starts
  // beside the flops it resets.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  localparam int COUNT_BITS = 25;     // two lines a cycle over 2^23 cycles

  // INTERVAL
  // The interval length is decoded into a register, so a write of
  // STEER_CFG takes effect one cycle later and the decode stays off the
  // interval end, which enables every count.
  logic [22:0] cycle_q;
  logic [22:0] interval_last_q;
  logic        interval_end;

  always_ff @(posedge clk) begin
    interval_last_q <= 23'((24'd1 << (5'd8 + 5'(steer_interval_log2))) - 24'd1);
  end

  assign interval_end = cycle_q >= interval_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cycle_q <= '0;
    end else if (interval_end) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 23'd1;
    end
  end

  // COUNTS
  logic [COUNT_BITS-1:0] hbm_count_q;
  logic [COUNT_BITS-1:0] fabric_count_q;
  logic [COUNT_BITS-1:0] hbm_last_q;
  logic [COUNT_BITS-1:0] fabric_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      hbm_count_q    <= '0;
      fabric_count_q <= '0;
      hbm_last_q     <= '0;
      fabric_last_q  <= '0;
    end else if (interval_end) begin
      hbm_count_q    <= COUNT_BITS'(hbm_lines);
      fabric_count_q <= COUNT_BITS'(fabric_lines);
      hbm_last_q     <= hbm_count_q;
      fabric_last_q  <= fabric_count_q;
    end else begin
      hbm_count_q    <= hbm_count_q + COUNT_BITS'(hbm_lines);
      fabric_count_q <= fabric_count_q + COUNT_BITS'(fabric_lines);
    end
  end

  assign hbm_lines_last    = 32'(hbm_last_q);
  assign fabric_lines_last = 32'(fabric_last_q);

  // NEW CREDIT
  // RATIO x HBM is formed by shift and add over eight cycles after the
  // interval ends, so the new credit takes effect nine cycles late.
  logic                  multiply_q;
  logic [2:0]            step_q;
  logic [7:0]            ratio_q;
  logic [COUNT_BITS+7:0] product_q;
  logic [COUNT_BITS+7:0] addend;
  logic signed [COUNT_BITS+4:0] difference;
  logic [9:0]            credit_new;

  assign addend = ratio_q[0] ? ((COUNT_BITS+8)'(hbm_last_q) << step_q) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      multiply_q <= 1'b0;
      step_q     <= '0;
    end else if (interval_end) begin
      multiply_q <= 1'b1;
      step_q     <= '0;
    end else if (multiply_q) begin
      multiply_q <= step_q != 3'd7;
      step_q     <= step_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (interval_end) begin
      ratio_q   <= steer_ratio;
      product_q <= '0;
    end else if (multiply_q) begin
      ratio_q   <= ratio_q >> 1;
      product_q <= product_q + addend;
    end
  end

  assign difference = $signed({3'b0, product_q[COUNT_BITS+7:6]}) - $signed({5'b0, fabric_last_q});

  always_comb begin
    if (difference < 0) begin
      credit_new = '0;
    end else if (difference > 1023) begin
      credit_new = 10'd1023;
    end else begin
      credit_new = difference[9:0];
    end
  end

  // CREDIT
  logic       load_q;
  logic [9:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      load_q <= 1'b0;
    end else begin
      load_q <= multiply_q && step_q == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      credit_q <= '0;
    end else if (load_q) begin
      credit_q <= credit_new;
    end else if (credit_use && credit_q != '0) begin
      credit_q <= credit_q - 10'd1;
    end
  end

  assign credit_ge1   = credit_q != '0;
  assign credit_ge2   = credit_q[9:1] != '0;
  assign steer_credit = 16'(credit_q);

endmodule
