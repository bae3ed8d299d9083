// Unit test of the read buffer at full beat rate from both channels and the fabric.
module rbuf_tb;
  import msc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY_MIN = 12;
  localparam int LATENCY_MAX = 60;
  localparam int REQ_DEPTH   = 16;

  // DUT PORTS
  logic                       clk;
  logic                       rst_n;
  logic [2:0]                 slot_request;
  logic [2:0]                 slot_grant;
  logic [2:0][SLOT_BITS-1:0]  slot_index;
  logic [2:0]                 slot_respond;
  logic [2:0][ID_BITS-1:0]    slot_id;
  logic [2:0][1:0]            slot_status;
  logic                       slot_fill;
  logic                       slot_fill_channel;
  logic [HADDR_BITS-1:0]      slot_fill_address;
  logic [ENTRY_BITS-1:0]      slot_fill_entry;
  logic [1:0]                 slot_writeback;
  logic [1:0][WB_BITS-1:0]    slot_writeback_index;
  logic [1:0]                 channel_beat_valid;
  logic [1:0][SLOT_BITS-1:0]  channel_beat_slot;
  logic [1:0]                 channel_beat_upper;
  logic [1:0][BEAT_BITS-1:0]  channel_beat_data;
  logic                       fabric_beat_valid;
  logic [SLOT_BITS-1:0]       fabric_beat_slot;
  logic                       fabric_beat_upper;
  logic [BEAT_BITS-1:0]       fabric_beat_data;
  logic [1:0]                 channel_meta_lower;
  logic [1:0][BEAT_BITS-1:0]  meta_lower_data;
  logic                       response_valid;
  logic                       response_ready;
  logic [ID_BITS-1:0]         response_id;
  logic [1:0]                 response_status;
  logic [LINE_BITS-1:0]       response_data;
  logic                       fill_valid;
  logic                       fill_ready;
  logic [SLOT_BITS-1:0]       fill_slot;
  logic                       fill_channel;
  logic [HADDR_BITS-1:0]      fill_address;
  logic [ENTRY_BITS-1:0]      fill_entry;
  logic                       writeback_valid;
  logic                       writeback_ready;
  logic [SLOT_BITS-1:0]       writeback_slot;
  logic [WB_BITS-1:0]         writeback_index;
  logic [2:0]                 half_read_valid;
  logic [2:0][SLOT_BITS-1:0]  half_read_slot;
  logic [2:0]                 half_read_upper;
  logic [2:0]                 half_read_grant;
  logic [2:0][BEAT_BITS-1:0]  half_read_data;

  rbuf #(
    .REQ_DEPTH (REQ_DEPTH)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .slot_request         (slot_request),
    .slot_grant           (slot_grant),
    .slot_index           (slot_index),
    .slot_respond         (slot_respond),
    .slot_id              (slot_id),
    .slot_status          (slot_status),
    .slot_fill            (slot_fill),
    .slot_fill_channel    (slot_fill_channel),
    .slot_fill_address    (slot_fill_address),
    .slot_fill_entry      (slot_fill_entry),
    .slot_writeback       (slot_writeback),
    .slot_writeback_index (slot_writeback_index),
    .channel_beat_valid   (channel_beat_valid),
    .channel_beat_slot    (channel_beat_slot),
    .channel_beat_upper   (channel_beat_upper),
    .channel_beat_data    (channel_beat_data),
    .fabric_beat_valid    (fabric_beat_valid),
    .fabric_beat_slot     (fabric_beat_slot),
    .fabric_beat_upper    (fabric_beat_upper),
    .fabric_beat_data     (fabric_beat_data),
    .channel_meta_lower   (channel_meta_lower),
    .meta_lower_data      (meta_lower_data),
    .response_valid       (response_valid),
    .response_ready       (response_ready),
    .response_id          (response_id),
    .response_status      (response_status),
    .response_data        (response_data),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_slot            (fill_slot),
    .fill_channel         (fill_channel),
    .fill_address         (fill_address),
    .fill_entry           (fill_entry),
    .writeback_valid      (writeback_valid),
    .writeback_ready      (writeback_ready),
    .writeback_slot       (writeback_slot),
    .writeback_index      (writeback_index),
    .half_read_valid      (half_read_valid),
    .half_read_slot       (half_read_slot),
    .half_read_upper      (half_read_upper),
    .half_read_grant      (half_read_grant),
    .half_read_data       (half_read_data)
  );

  // EXPECTED SLOT CONTENTS
  typedef struct {
    bit                    respond;
    bit                    fill;
    bit                    writeback;
    logic [ID_BITS-1:0]    id;
    logic [1:0]            status;
    logic [LINE_BITS-1:0]  data;
    bit                    fill_channel;
    logic [HADDR_BITS-1:0] fill_address;
    logic [ENTRY_BITS-1:0] fill_entry;
    logic [WB_BITS-1:0]    writeback_index;
  } slot_t;

  typedef struct {
    int     slot;
    longint due;
  } return_t;

  typedef struct {
    int slot;
    int step;    // 0 lower read, 1 lower data and upper read, 2 upper data, 3 upper read again
  } half_t;

  slot_t   expect_slot [SLOTS];
  bit      slot_busy [SLOTS];
  int      id_slot [4096];
  bit      id_busy [4096];
  bit      fill_entry_busy [REQ_DEPTH];
  bit      writeback_index_busy [WB_ENTRIES];
  return_t channel_returns [2][$];
  return_t fabric_returns [$];
  // Slots waiting for their half-line reads, with the port in bits 9:8. All
  // ports share one queue because pop_front on an element of an array of
  // queues returns 0 in Verilator 5.046.
  int      half_jobs [$];
  half_t   half_active [3];
  bit      half_running [3];

  // STATE OF THE BEAT SOURCES
  bit      channel_second [2];
  int      channel_slot [2];
  bit      meta_second [2];     // upper beat of a metadata line, which bypasses the buffer
  logic [BEAT_BITS-1:0] meta_lower_expected [2];
  bit      fabric_second;
  bit      fabric_upper_first;   // the read buffer takes a line's halves in either order
  int      fabric_slot;

  // SETTINGS OF THE PHASE
  int      channel_read_pct;
  int      fabric_read_pct;
  int      writeback_pct;
  int      fill_pct;
  int      ready_pct;
  int      gap_pct;
  int      late_pct;       // port 2 comes back later for the upper half
  int      meta_pct;
  bit      issue_enable;

  // COUNTS
  longint  cycle;
  int      errors;
  int      lines_in [3];
  int      responses;
  int      fills_done;
  int      writebacks_done;
  int      next_id;
  int      window_start;
  int      window_responses;
  int      late_reads;
  int      meta_lines;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  function automatic logic [LINE_BITS-1:0] random_line();
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      line[32*word +: 32] = $urandom;
    end
    return line;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic fail(string message);
    $display("rbuf_tb: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic bit slot_finished(int slot);
    return !expect_slot[slot].respond && !expect_slot[slot].fill && !expect_slot[slot].writeback;
  endfunction

  task automatic release_if_finished(int slot);
    if (slot_finished(slot)) begin
      slot_busy[slot] = 1'b0;
    end
  endtask

  // RESERVATIONS
  // Drive this cycle's requests. A channel reserves for a response or, at
  // times, for a writeback read. The fabric reserves for a response with or
  // without a fill.
  task automatic drive_reservations();
    slot_request = '0;
    slot_fill    = 1'b0;
    slot_writeback = '0;
    for (int source = 0; source < 3; source++) begin
      slot_respond[source] = 1'b1;
      slot_id[source]      = ID_BITS'((next_id + source) % 4096);
      slot_status[source]  = {1'($urandom), 1'b0};
    end
    if (!issue_enable) begin
      return;
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (slot_grant[channel] && chance(channel_read_pct) && !id_busy[slot_id[channel]]) begin
        slot_request[channel] = 1'b1;
        if (chance(writeback_pct)) begin
          for (int index = 0; index < WB_ENTRIES; index++) begin
            if (!writeback_index_busy[index] && !slot_writeback[channel]
                && !(channel == 1 && slot_writeback[0] && slot_writeback_index[0] == WB_BITS'(index))) begin
              slot_writeback[channel]       = 1'b1;
              slot_respond[channel]         = 1'b0;
              slot_writeback_index[channel] = WB_BITS'(index);
            end
          end
        end
      end
    end
    if (slot_grant[2] && chance(fabric_read_pct) && !id_busy[slot_id[2]]) begin
      slot_request[2] = 1'b1;
      if (chance(fill_pct)) begin
        for (int entry = 0; entry < REQ_DEPTH; entry++) begin
          if (!fill_entry_busy[entry] && !slot_fill) begin
            slot_fill         = 1'b1;
            slot_fill_entry   = ENTRY_BITS'(entry);
            slot_fill_channel = 1'($urandom);
            slot_fill_address = HADDR_BITS'($urandom);
          end
        end
      end
    end
  endtask

  task automatic take_reservations();
    for (int source = 0; source < 3; source++) begin
      if (slot_request[source] && slot_grant[source]) begin
        int slot;
        slot = int'(slot_index[source]);
        if (slot_busy[slot]) begin
          fail($sformatf("slot %0d offered to source %0d while busy", slot, source));
        end
        if (source < 2 && slot_index[source][6] != 1'(source)) begin
          fail($sformatf("channel %0d got slot %0d of the other bank", source, slot));
        end
        slot_busy[slot]                   = 1'b1;
        expect_slot[slot].respond         = slot_respond[source];
        expect_slot[slot].fill            = (source == 2) && slot_fill;
        expect_slot[slot].writeback       = (source < 2) && slot_writeback[source];
        expect_slot[slot].id              = slot_id[source];
        expect_slot[slot].status          = slot_status[source];
        expect_slot[slot].data            = random_line();
        expect_slot[slot].fill_channel    = slot_fill_channel;
        expect_slot[slot].fill_address    = slot_fill_address;
        expect_slot[slot].fill_entry      = slot_fill_entry;
        if (source < 2) begin
          expect_slot[slot].writeback_index = slot_writeback_index[source];
        end
        if (expect_slot[slot].respond) begin
          id_busy[slot_id[source]] = 1'b1;
          id_slot[slot_id[source]] = slot;
        end
        if (expect_slot[slot].fill) begin
          fill_entry_busy[slot_fill_entry] = 1'b1;
        end
        if (expect_slot[slot].writeback) begin
          writeback_index_busy[slot_writeback_index[source]] = 1'b1;
        end
        if (source < 2) begin
          return_t item;
          longint  due;
          due = cycle + LATENCY_MIN + longint'($urandom % (LATENCY_MAX - LATENCY_MIN));
          if (channel_returns[source].size() > 0 && channel_returns[source][$].due > due) begin
            due = channel_returns[source][$].due;
          end
          item.slot = slot;
          item.due  = due;
          channel_returns[source].push_back(item);
        end else begin
          return_t item;
          item.slot = slot;
          item.due  = cycle + LATENCY_MIN + longint'($urandom % (LATENCY_MAX - LATENCY_MIN));
          fabric_returns.push_back(item);
        end
      end
    end
    next_id = (next_id + 3) % 4096;
  endtask

  // BEATS
  // Channels return in order and the fabric in any order, each line as two
  // beats in consecutive cycles, lower half first. Once due, beats leave
  // back to back, one per cycle and source.
  task automatic drive_beats();
    for (int channel = 0; channel < 2; channel++) begin
      channel_beat_valid[channel] = 1'b0;
      channel_beat_slot[channel]  = 'x;
      channel_beat_upper[channel] = 1'bx;
      channel_beat_data[channel]  = 'x;
      channel_meta_lower[channel] = 1'b0;
      if (meta_second[channel]) begin
        if (meta_lower_data[channel] !== meta_lower_expected[channel]) begin
          fail($sformatf("channel %0d metadata lower half differs", channel));
        end
        meta_second[channel] = 1'b0;
        meta_lines++;
      end else if (!channel_second[channel] && chance(meta_pct)) begin
        for (int word = 0; word < BEAT_BITS / 32; word++) begin
          meta_lower_expected[channel][32*word +: 32] = $urandom;
        end
        channel_meta_lower[channel] = 1'b1;
        channel_beat_data[channel]  = meta_lower_expected[channel];
        meta_second[channel]        = 1'b1;
      end else if (channel_second[channel]) begin
        channel_beat_valid[channel] = 1'b1;
        channel_beat_slot[channel]  = SLOT_BITS'(channel_slot[channel]);
        channel_beat_upper[channel] = 1'b1;
        channel_beat_data[channel]  = expect_slot[channel_slot[channel]].data[LINE_BITS-1:BEAT_BITS];
        channel_second[channel]     = chance(gap_pct);
        if (channel_second[channel]) begin
          channel_beat_valid[channel] = 1'b0;
        end
      end else if (channel_returns[channel].size() > 0 && channel_returns[channel][0].due <= cycle
                   && !chance(gap_pct)) begin
        channel_slot[channel]       = channel_returns[channel][0].slot;
        channel_returns[channel].delete(0);
        channel_beat_valid[channel] = 1'b1;
        channel_beat_slot[channel]  = SLOT_BITS'(channel_slot[channel]);
        channel_beat_upper[channel] = 1'b0;
        channel_beat_data[channel]  = expect_slot[channel_slot[channel]].data[BEAT_BITS-1:0];
        channel_second[channel]     = 1'b1;
        lines_in[channel]++;
      end
    end

    fabric_beat_valid = 1'b0;
    fabric_beat_slot  = 'x;
    fabric_beat_upper = 1'bx;
    fabric_beat_data  = 'x;
    if (fabric_second) begin
      fabric_beat_valid = 1'b1;
      fabric_beat_slot  = SLOT_BITS'(fabric_slot);
      fabric_beat_upper = !fabric_upper_first;
      fabric_beat_data  = fabric_upper_first ? expect_slot[fabric_slot].data[BEAT_BITS-1:0]
                                             : expect_slot[fabric_slot].data[LINE_BITS-1:BEAT_BITS];
      fabric_second     = 1'b0;
    end else begin
      for (int position = 0; position < fabric_returns.size(); position++) begin
        if (!fabric_beat_valid && fabric_returns[position].due <= cycle) begin
          fabric_slot = fabric_returns[position].slot;
          fabric_returns.delete(position);
          fabric_upper_first = chance(30);
          fabric_beat_valid  = 1'b1;
          fabric_beat_slot   = SLOT_BITS'(fabric_slot);
          fabric_beat_upper  = fabric_upper_first;
          fabric_beat_data   = fabric_upper_first ? expect_slot[fabric_slot].data[LINE_BITS-1:BEAT_BITS]
                                                  : expect_slot[fabric_slot].data[BEAT_BITS-1:0];
          fabric_second      = 1'b1;

          lines_in[2]++;
        end
      end
    end
  endtask

  // RESPONSES
  task automatic check_response();
    if (response_valid && response_ready) begin
      int slot;
      if (!id_busy[response_id]) begin
        fail($sformatf("response with unknown id %0d", response_id));
        return;
      end
      slot = id_slot[response_id];
      if (!expect_slot[slot].respond) begin
        fail($sformatf("second response for slot %0d", slot));
      end
      if (response_data !== expect_slot[slot].data) begin
        fail($sformatf("response data of slot %0d differs", slot));
      end
      if (response_status !== expect_slot[slot].status) begin
        fail($sformatf("response status of slot %0d differs", slot));
      end
      id_busy[response_id]      = 1'b0;
      expect_slot[slot].respond = 1'b0;
      responses++;
      window_responses++;
      release_if_finished(slot);
    end
  endtask

  // FILL AND WRITEBACK REQUESTS
  task automatic take_requests();
    if (fill_valid && fill_ready) begin
      int slot;
      slot = int'(fill_slot);
      if (!expect_slot[slot].fill) begin
        fail($sformatf("fill request for slot %0d without a fill", slot));
      end else if (fill_channel !== expect_slot[slot].fill_channel
                   || fill_address !== expect_slot[slot].fill_address
                   || fill_entry !== expect_slot[slot].fill_entry) begin
        fail($sformatf("fill request of slot %0d carries the wrong information", slot));
      end
      half_jobs.push_back((int'(fill_channel) << 8) | slot);
    end
    if (writeback_valid && writeback_ready) begin
      int slot;
      slot = int'(writeback_slot);
      if (!expect_slot[slot].writeback) begin
        fail($sformatf("writeback request for slot %0d without a writeback", slot));
      end else if (writeback_index !== expect_slot[slot].writeback_index) begin
        fail($sformatf("writeback request of slot %0d carries the wrong information", slot));
      end
      half_jobs.push_back((2 << 8) | slot);
    end
  endtask

  // HALF-LINE READS
  // Ports 0 and 1 read fills like hbm_cmd, port 2 reads writebacks like
  // fab_port. Beat 1 is read in the cycle after beat 0 was granted.
  task automatic drive_half_reads();
    for (int port = 0; port < 3; port++) begin
      half_read_valid[port] = 1'b0;
      half_read_upper[port] = 1'b0;
      half_read_slot[port]  = '0;
      for (int position = 0; position < half_jobs.size(); position++) begin
        if (!half_running[port] && (half_jobs[position] >> 8) == port) begin
          half_active[port].slot = half_jobs[position] & 255;
          half_active[port].step = 0;
          half_running[port]     = 1'b1;
          half_jobs.delete(position);
        end
      end
      if (half_running[port]) begin
        if (half_active[port].step == 0) begin
          half_read_valid[port] = 1'b1;
          half_read_slot[port]  = SLOT_BITS'(half_active[port].slot);
        end else if (half_active[port].step == 1 || half_active[port].step == 3) begin
          half_read_valid[port] = 1'b1;
          half_read_upper[port] = 1'b1;
          half_read_slot[port]  = SLOT_BITS'(half_active[port].slot);
          if (port < 2) begin
            half_active[port].step = 2;
          end
        end
      end
    end
  endtask

  task automatic check_half_data();
    for (int port = 0; port < 3; port++) begin
      // The channel ports see their grant in the cycle after the request,
      // with the data.
      if (port < 2 && half_running[port] && half_active[port].step == 0 && half_read_grant[port]) begin
        int slot;
        slot = half_active[port].slot;
        if (half_read_data[port] !== expect_slot[slot].data[BEAT_BITS-1:0]) begin
          fail($sformatf("port %0d lower half of slot %0d differs", port, slot));
        end
        half_active[port].step = 1;
      end else if (port < 2 && half_running[port] && half_active[port].step == 2 && !half_read_grant[port]) begin
        fail($sformatf("port %0d upper half of slot %0d was refused", port, half_active[port].slot));
        half_running[port] = 1'b0;
      end else if (half_running[port] && half_active[port].step == 1) begin
        int slot;
        slot = half_active[port].slot;
        if (half_read_data[port] !== expect_slot[slot].data[BEAT_BITS-1:0]) begin
          fail($sformatf("port %0d lower half of slot %0d differs", port, slot));
        end
        if (port == 2 && chance(late_pct)) begin
          half_active[port].step = 3;
        end
      end else if (half_running[port] && half_active[port].step == 2) begin
        int slot;
        slot = half_active[port].slot;
        if (half_read_data[port] !== expect_slot[slot].data[LINE_BITS-1:BEAT_BITS]) begin
          fail($sformatf("port %0d upper half of slot %0d differs", port, slot));
        end
        if (port < 2) begin
          expect_slot[slot].fill = 1'b0;
          fill_entry_busy[expect_slot[slot].fill_entry] = 1'b0;
          fills_done++;
        end else begin
          expect_slot[slot].writeback = 1'b0;
          writeback_index_busy[expect_slot[slot].writeback_index] = 1'b0;
          writebacks_done++;
        end
        release_if_finished(slot);
        half_running[port] = 1'b0;
      end
    end
  endtask

  task automatic observe_half_grants();
    for (int port = 0; port < 3; port++) begin
      if (port < 2) begin
        continue;
      end
      if (half_running[port] && half_active[port].step == 0) begin

        if (half_read_grant[port]) begin
          half_active[port].step = 1;
        end
      end else if (half_running[port] && half_active[port].step == 1) begin
        if (!half_read_grant[port]) begin
          fail($sformatf("port %0d upper half of slot %0d was refused", port, half_active[port].slot));
        end
        half_active[port].step = 2;
      end else if (half_running[port] && half_active[port].step == 3) begin
        if (half_read_grant[port]) begin
          half_active[port].step = 2;
          late_reads++;
        end
      end
    end
  endtask

  // ONE CYCLE
  // Inputs change after the falling edge. Grants and handshakes are read
  // once the inputs have settled, and take effect at the next rising edge.
  task automatic step();
    @(negedge clk);
    cycle++;
    check_half_data();
    drive_half_reads();
    drive_reservations();
    drive_beats();
    response_ready  = chance(ready_pct);
    fill_ready      = chance(ready_pct);
    writeback_ready = chance(ready_pct);
    #0.1;
    take_reservations();
    check_response();
    take_requests();
    observe_half_grants();
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      count += int'(slot_busy[slot]);
    end
    return count;
  endfunction

  task automatic run_phase(string name, int cycles);
    int start_responses;
    int start_lines;
    start_responses = responses;
    start_lines     = lines_in[0] + lines_in[1] + lines_in[2];
    for (int count = 0; count < cycles; count++) begin
      step();
    end
    $display("rbuf_tb: %-10s %6d cycles, %6d lines in, %6d responses, %0d slots busy",
             name, cycles, lines_in[0] + lines_in[1] + lines_in[2] - start_lines,
             responses - start_responses, outstanding());
  endtask

  initial begin
    rst_n                = 1'b0;
    cycle                = 0;
    errors               = 0;
    next_id              = 0;
    responses            = 0;
    fills_done           = 0;
    writebacks_done      = 0;
    issue_enable         = 1'b0;
    channel_read_pct     = 0;
    fabric_read_pct      = 0;
    writeback_pct        = 0;
    fill_pct             = 0;
    ready_pct            = 100;
    gap_pct              = 0;
    late_pct             = 0;
    late_reads           = 0;
    meta_pct             = 0;
    meta_lines           = 0;
    slot_request         = '0;
    channel_beat_valid   = '0;
    fabric_beat_valid    = 1'b0;
    half_read_valid      = '0;
    response_ready       = 1'b0;
    fill_ready           = 1'b0;
    writeback_ready      = 1'b0;
    for (int source = 0; source < 3; source++) begin
      lines_in[source] = 0;
      half_running[source] = 1'b0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      channel_second[channel] = 1'b0;
      meta_second[channel]    = 1'b0;
    end
    fabric_second = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Read hits on both channels with the response port always ready. The
    // response port must carry one line per cycle.
    issue_enable     = 1'b1;
    channel_read_pct = 100;
    run_phase("warm-up", 200);
    window_responses = 0;
    window_start     = int'(cycle);
    run_phase("hit-stream", 2000);
    $display("rbuf_tb: hit-stream response rate %0d per 100 cycles", window_responses * 100 / 2000);
    if (window_responses * 100 / 2000 < 97) begin
      fail("hit stream fell below one response per cycle");
    end

    // Every source at full beat rate, fills and writebacks read by half
    // lines, and a response port that is busy at times.
    channel_read_pct = 50;
    fabric_read_pct  = 100;
    writeback_pct    = 10;
    fill_pct         = 50;
    ready_pct        = 100;
    run_phase("all-full", 10000);
    ready_pct        = 70;
    gap_pct          = 10;
    late_pct         = 30;
    meta_pct         = 5;
    run_phase("mixed", 8000);
    channel_read_pct = 40;
    fabric_read_pct  = 60;
    writeback_pct    = 40;
    fill_pct         = 80;
    ready_pct        = 50;
    gap_pct          = 30;
    run_phase("congested", 5000);

    // Drain, then check that every line has served every one of its uses.
    issue_enable = 1'b0;
    ready_pct    = 100;
    for (int count = 0; count < 2000 && outstanding() > 0; count++) begin
      step();
    end
    if (outstanding() != 0) begin
      fail($sformatf("%0d slots still busy after the drain", outstanding()));
    end

    $display("rbuf_tb: lines in %0d %0d %0d, responses %0d, fills %0d, writebacks %0d (%0d upper halves read late), %0d metadata lines",
             lines_in[0], lines_in[1], lines_in[2], responses, fills_done, writebacks_done, late_reads, meta_lines);
    if (late_reads == 0) begin
      fail("no upper half was read late");
    end
    if (meta_lines == 0) begin
      fail("no metadata line passed");
    end

    if (errors == 0) begin
      $display("rbuf_tb: PASS");
    end else begin
      $display("rbuf_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("rbuf_tb: FAIL, watchdog");
    $finish;
  end

endmodule
