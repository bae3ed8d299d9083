// Read-lane capture register and FIFO storage on the lane clock.
module pc_rd_lane (
  input  logic         lane_clk,
  input  logic         core_rst_pin_n,
  input  logic         scan_en,

  // LANE PINS
  input  logic         rd_valid,
  input  logic [255:0] rd_data,

  // CORE SIDE
  output logic [3:0]   write_gray,
  input  logic [7:0]   read_select,     // one-hot
  output logic [255:0] read_data
);

  logic         lane_rst_n;
  logic         capture_valid_q;
  logic [255:0] capture_data_q;
  logic [3:0]   write_binary_q;
  logic [3:0]   write_binary_next;
  logic [3:0]   write_gray_q;
  logic [7:0]   entry_enable;
  logic [7:0]   entry_clk;
  logic [255:0] entry_data [8];

  // LANE RESET
  msc_reset_sync u_reset_sync (
    .clk       (lane_clk),
    .rst_in_n  (core_rst_pin_n),
    .rst_out_n (lane_rst_n)
  );

  // CAPTURE
  // The write pointer and the capture valid reset asynchronously, because the
  // lane clock can stop while the core is in reset.
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    capture_data_q <= rd_data;
  end

  // WRITE POINTER
  assign write_binary_next = write_binary_q + 4'd1;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else if (capture_valid_q) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  assign write_gray = write_gray_q;

  // STORAGE
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    assign entry_enable[entry] = capture_valid_q && (write_binary_q[2:0] == 3'(entry));

    msc_clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [255:0] storage_q;

    always_ff @(posedge entry_clk[entry]) begin
      storage_q <= capture_data_q;
    end

    assign entry_data[entry] = storage_q;
  end

  // READ MUX
  // The mux is combinational and selected from the core side. It sits here so
  // that 256 wires, not 2048, leave the lane region.
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < 8; entry++) begin
      read_data = read_data | (read_select[entry] ? entry_data[entry] : 256'd0);
    end
  end

endmodule
