// Read lane of one pseudo-channel, from the lane pins into core_clk.
module pc_rd (
  input  logic         core_clk,
  input  logic         core_rst_n,      // core domain reset, synchronized
  input  logic         core_rst_pin_n,  // reset pin, for the lane's own synchronizer
  input  logic         rd_fclk,
  input  logic         scan_mode,
  input  logic         scan_en,

  // LANE PINS
  input  logic         rd_valid,
  input  logic [255:0] rd_data,

  // CORE SIDE
  output logic         beat_valid,
  output logic [255:0] beat_data
);

  logic         lane_clk;
  logic [3:0]   write_gray;
  logic [3:0]   write_gray_sync;
  logic [255:0] read_data;
  logic [3:0]   read_binary_q;
  logic [3:0]   read_binary_next;
  logic [3:0]   read_gray_q;
  logic [7:0]   read_select_q;   // one-hot copy of read_binary_q[2:0]
  logic         not_empty;
  logic         beat_valid_q;
  logic         beat_clk;
  logic [255:0] beat_data_q;

  // LANE CLOCK
  msc_clock_mux u_clock_mux (
    .functional_clk (rd_fclk),
    .scan_clk       (core_clk),
    .scan_mode      (scan_mode),
    .clk_out        (lane_clk)
  );

  // LANE DOMAIN
  pc_rd_lane u_lane (
    .lane_clk       (lane_clk),
    .core_rst_pin_n (core_rst_pin_n),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .write_gray     (write_gray),
    .read_select    (read_select_q),
    .read_data      (read_data)
  );

  // POINTER CROSSING
  msc_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  // READ POINTER
  // The FIFO word is selected by a one-hot copy of the pointer, because
  // each select bit reaches 256 mux inputs across the lane region.
  assign not_empty        = write_gray_sync != read_gray_q;
  assign read_binary_next = read_binary_q + 4'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
      read_select_q <= 8'd1;
      beat_valid_q  <= 1'b0;
    end else begin
      beat_valid_q <= not_empty;
      if (not_empty) begin
        read_binary_q <= read_binary_next;
        read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
        read_select_q <= {read_select_q[6:0], read_select_q[7]};
      end
    end
  end

  // OUTPUT REGISTER
  // The load is gated by the synchronized pointer, so the register never
  // samples an entry while the lane writes it.
  msc_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (not_empty),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= read_data;
  end

  assign beat_valid = beat_valid_q;
  assign beat_data  = beat_data_q;

endmodule
