// Unit test of hbm_cmd against models of the buffers, the lanes and the HBM macro.
module hbm_cmd_tb;
  import msc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 24;

  localparam int KIND_READ      = 0;
  localparam int KIND_WRITE     = 1;
  localparam int KIND_META_READ = 2;
  localparam int KIND_META      = 3;
  localparam int KIND_WRITEBACK = 4;
  localparam int KIND_INIT      = 5;
  localparam int KIND_FILL      = 6;

  // DUT PORTS
  logic                        clk;
  logic                        rst_n;
  logic                        dispatch_hbm;
  logic [1:0]                  dispatch_kind;
  logic [ENTRY_BITS-1:0]       dispatch_entry;
  logic [ID_BITS-1:0]          dispatch_id;
  logic [LA_BITS-1:0]          dispatch_line;
  logic [1:0]                  dispatch_status;
  logic [1:0]                  dispatch_read;
  logic [1:0]                  dispatch_write;
  logic                        space;
  logic                        miss_valid;
  logic                        miss_ready;
  logic [1:0]                  miss_kind;
  logic                        miss_channel;
  logic [HADDR_BITS-1:0]       miss_address;
  logic [63:0]                 miss_word;
  logic [7:0]                  miss_mask;
  logic [WB_BITS-1:0]          miss_tag;
  logic [LA_BITS-1:0]          miss_line;
  logic [1:0]                  meta_valid;
  logic [1:0][WB_BITS-1:0]     meta_tag;
  logic [1:0][LINE_BITS-1:0]   meta_line;
  logic                        fill_valid;
  logic                        fill_ready;
  logic [SLOT_BITS-1:0]        fill_slot;
  logic                        fill_channel;
  logic [HADDR_BITS-1:0]       fill_address;
  logic [ENTRY_BITS-1:0]       fill_entry;
  logic [1:0]                  slot_request;
  logic [1:0]                  slot_grant;
  logic [1:0][SLOT_BITS-1:0]   slot_index;
  logic [1:0]                  slot_respond;
  logic [1:0][ID_BITS-1:0]     slot_id;
  logic [1:0][1:0]             slot_status;
  logic [1:0]                  slot_writeback;
  logic [1:0][WB_BITS-1:0]     slot_writeback_index;
  logic [1:0]                  half_read_valid;
  logic [1:0][SLOT_BITS-1:0]   half_read_slot;
  logic [1:0]                  half_read_upper;
  logic [1:0]                  half_read_grant;
  logic [1:0][BEAT_BITS-1:0]   half_read_data;
  logic                        wbuf_read_valid;
  logic [ENTRY_BITS-1:0]       wbuf_read_line;
  logic                        wbuf_read_upper;
  logic                        wbuf_read_grant;
  logic                        wbuf_write_valid;
  logic                        wbuf_write_beat;
  logic [BEAT_BITS-1:0]        wbuf_read_data;
  logic [1:0]                  lane_valid;
  logic [1:0][47:0]            lane_cmd;
  logic [1:0][BEAT_BITS-1:0]   lane_data;
  logic [1:0]                  beat_valid;
  logic [1:0][BEAT_BITS-1:0]   beat_data;
  logic [1:0]                  channel_beat_valid;
  logic [1:0][SLOT_BITS-1:0]   channel_beat_slot;
  logic [1:0]                  channel_beat_upper;
  logic [1:0]                  channel_meta_lower;
  logic [1:0][BEAT_BITS-1:0]   meta_lower_data;
  logic [1:0][BEAT_BITS-1:0]   channel_beat_data;
  logic [1:0]                  free_valid;
  logic [1:0][ENTRY_BITS-1:0]  free_entry;
  logic [1:0]                  done_valid;
  logic [1:0][ID_BITS-1:0]     done_id;
  logic [1:0][1:0]             done_status;
  logic [1:0]                  hbm_lines;

  // tag_pipe registers the dispatch by channel and kind
  assign dispatch_read  = {2{dispatch_hbm && dispatch_kind != 2'd1}} & {dispatch_line[0], !dispatch_line[0]};
  assign dispatch_write = {2{dispatch_hbm && dispatch_kind == 2'd1}} & {dispatch_line[0], !dispatch_line[0]};

  hbm_cmd dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .dispatch_read        (dispatch_read),
    .dispatch_write       (dispatch_write),
    .dispatch_entry       (dispatch_entry),
    .dispatch_id          (dispatch_id),
    .dispatch_line        (dispatch_line),
    .dispatch_status      (dispatch_status),
    .space                (space),
    .miss_valid           (miss_valid),
    .miss_ready           (miss_ready),
    .miss_kind            (miss_kind),
    .miss_channel         (miss_channel),
    .miss_address         (miss_address),
    .miss_word            (miss_word),
    .miss_mask            (miss_mask),
    .miss_tag             (miss_tag),
    .miss_line            (miss_line),
    .meta_valid           (meta_valid),
    .meta_tag             (meta_tag),
    .meta_line            (meta_line),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_slot            (fill_slot),
    .fill_channel         (fill_channel),
    .fill_address         (fill_address),
    .fill_entry           (fill_entry),
    .slot_request         (slot_request),
    .slot_grant           (slot_grant),
    .slot_index           (slot_index),
    .slot_respond         (slot_respond),
    .slot_id              (slot_id),
    .slot_status          (slot_status),
    .slot_writeback       (slot_writeback),
    .slot_writeback_index (slot_writeback_index),
    .half_read_valid      (half_read_valid),
    .half_read_slot       (half_read_slot),
    .half_read_upper      (half_read_upper),
    .half_read_grant      (half_read_grant),
    .half_read_data       (half_read_data),
    .wbuf_read_valid      (wbuf_read_valid),
    .wbuf_read_line       (wbuf_read_line),
    .wbuf_read_upper      (wbuf_read_upper),
    .wbuf_write_valid     (wbuf_write_valid),
    .wbuf_write_beat      (wbuf_write_beat),
    .wbuf_read_data       (wbuf_read_data),
    .lane_valid           (lane_valid),
    .lane_cmd             (lane_cmd),
    .lane_data            (lane_data),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .channel_beat_valid   (channel_beat_valid),
    .channel_beat_slot    (channel_beat_slot),
    .channel_beat_upper   (channel_beat_upper),
    .channel_meta_lower   (channel_meta_lower),
    .meta_lower_data      (meta_lower_data),
    .channel_beat_data    (channel_beat_data),
    .free_valid           (free_valid),
    .free_entry           (free_entry),
    .done_valid           (done_valid),
    .done_id              (done_id),
    .done_status          (done_status),
    .hbm_lines            (hbm_lines)
  );

  // EXPECTED COMMANDS
  typedef struct {
    int                    kind;
    logic [HADDR_BITS-1:0] address;
    int                    entry;
    logic [ID_BITS-1:0]    id;
    logic [1:0]            status;
    int                    slot;
    int                    tag;
    logic [63:0]           word;
    logic [7:0]            mask;
    logic [LA_BITS-1:0]    line;
    int                    channel;
    longint                arrival;
    bit                    idle;       // a write that found its channel and the write buffer free
  } command_t;

  typedef struct {
    int                    kind;
    int                    slot;
    int                    tag;
    logic [HADDR_BITS-1:0] address;
    longint                due;
  } read_t;

  // Queues are kept per channel in separate variables, because pop_front on
  // an element of an array of queues returns 0 in Verilator 5.046.
  command_t expected0 [$];
  command_t expected1 [$];
  read_t    returns0 [$];
  read_t    returns1 [$];
  command_t pipeline [$];       // lookups between issue and dispatch

  // STATE
  longint cycle;
  int     errors;
  bit     entry_busy [MAX_DEPTH];
  bit     tag_busy [WB_ENTRIES];
  bit     slot_busy [SLOTS];
  int     pending_wbuf_line;
  int     pending_wbuf_upper;
  bit     pending_wbuf;
  int     pending_half_slot [2];
  int     pending_half_upper [2];
  bit     pending_half [2];
  bit     reserved_upper [2];
  int     reserved_slot [2];
  bit     mesh_second;
  bit     write_in_last [2];
  logic [BEAT_BITS-1:0] beat1_expected [2];
  bit     beat1_due [2];
  bit     return_second [2];
  read_t  return_active [2];
  bit     free_due [2];
  int     free_due_entry [2];
  int     commands;
  int     fast_reads;
  int     idle_reads;
  int     fast_writes;
  int     idle_writes;
  int     lines_counted;
  int     lines_issued;
  int     issue_pct;

  // STIMULUS SETTINGS
  int     write_pct;
  int     miss_pct;
  int     fill_pct;
  int     grant_pct;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic fail(string message);
    $display("hbm_cmd_tb: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [BEAT_BITS-1:0] pattern(int source, int index, int upper);
    logic [BEAT_BITS-1:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32*word +: 32] = 32'(source * 1000003 + index * 7919 + upper * 104729 + word * 15485863);
    end
    return beat;
  endfunction

  function automatic logic [LINE_BITS-1:0] expected_line(command_t command, int channel);
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < 8; word++) begin
      if (command.kind == KIND_INIT) begin
        line[64*word +: 64] = invalid_word({command.address[15:0], 1'(channel), 3'(word)});
      end else if (command.mask[word]) begin
        line[64*word +: 64] = command.word;
      end else begin
        line[64*word +: 64] = 64'd0;
      end
    end
    return line;
  endfunction

  task automatic push_expected(int channel, command_t command);
    if (channel == 0) begin
      expected0.push_back(command);
    end else begin
      expected1.push_back(command);
    end
  endtask

  function automatic int expected_size(int channel);
    return (channel == 0) ? expected0.size() : expected1.size();
  endfunction

  // DISPATCH
  // A lookup is issued only while space is set and reaches hbm_cmd three
  // cycles later, as from tag_pipe.
  command_t dispatch_command;

  task automatic drive_dispatch();
    command_t command;
    dispatch_hbm = 1'b0;
    if (pipeline.size() > 0 && pipeline[0].arrival == cycle) begin
      command = pipeline[0];
      pipeline.delete(0);
      dispatch_hbm    = 1'b1;
      dispatch_kind   = (command.kind == KIND_WRITE) ? 2'd1 : 2'd0;
      dispatch_entry  = ENTRY_BITS'(command.entry);
      dispatch_id     = command.id;
      dispatch_status = command.status;
      dispatch_line   = command.line;
      command.address  = data_haddr(command.line);
      command.channel  = int'(command.line[0]);
      dispatch_command = command;
    end
    if (space && chance(issue_pct)) begin
      int entry;
      entry = -1;
      for (int index = 0; index < MAX_DEPTH; index++) begin
        if (!entry_busy[index] && entry < 0) begin
          entry = index;
        end
      end
      if (entry >= 0) begin
        command.kind    = chance(write_pct) ? KIND_WRITE : KIND_READ;
        command.entry   = entry;
        command.id      = ID_BITS'($urandom);
        command.status  = 2'($urandom);
        command.line    = {$urandom, $urandom};
        command.arrival = cycle + 3;
        entry_busy[entry] = 1'b1;
        pipeline.push_back(command);
      end
    end
  endtask

  // MISS CONTROL AND FILLS
  command_t miss_command;
  bit       miss_pending;
  command_t fill_command;
  bit       fill_pending;

  task automatic drive_miss_and_fill();
    if (!miss_pending && chance(miss_pct)) begin
      int kind;
      int tag;
      kind = int'($urandom % 4);
      tag  = -1;
      for (int index = 0; index < WB_ENTRIES; index++) begin
        if (!tag_busy[index] && tag < 0) begin
          tag = index;
        end
      end
      if (tag >= 0) begin
        miss_pending         = 1'b1;
        miss_command.kind    = (kind == 0) ? KIND_META_READ : (kind == 1) ? KIND_META : (kind == 2) ? KIND_WRITEBACK : KIND_INIT;
        miss_command.address = {1'b1, 7'd0, 16'($urandom)};
        miss_command.word    = {$urandom, $urandom};
        miss_command.mask    = 8'(1 << ($urandom % 8));
        miss_command.tag     = tag;
        miss_command.line    = {$urandom, $urandom};
        miss_command.channel = int'($urandom % 2);
        tag_busy[tag]        = 1'b1;
        miss_kind            = 2'(kind);
      end
    end
    miss_valid   = miss_pending;
    miss_channel = 1'(miss_command.channel);
    miss_address = miss_command.address;
    miss_word    = miss_command.word;
    miss_mask    = miss_command.mask;
    miss_tag     = WB_BITS'(miss_command.tag);
    miss_line    = miss_command.line;

    if (!fill_pending && chance(fill_pct)) begin
      int entry;
      entry = -1;
      for (int index = MAX_DEPTH - 1; index >= 0; index--) begin
        if (!entry_busy[index] && entry < 0) begin
          entry = index;
        end
      end
      if (entry >= 0) begin
        fill_pending         = 1'b1;
        fill_command.kind    = KIND_FILL;
        fill_command.entry   = entry;
        fill_command.slot    = int'($urandom % SLOTS);
        fill_command.address = HADDR_BITS'($urandom);
        fill_command.channel = int'($urandom % 2);
        entry_busy[entry]    = 1'b1;
      end
    end
    fill_valid   = fill_pending;
    fill_channel = 1'(fill_command.channel);
    fill_slot    = SLOT_BITS'(fill_command.slot);
    fill_address = fill_command.address;
    fill_entry   = ENTRY_BITS'(fill_command.entry);
  endtask

  // Commands that arrive in one cycle are queued miss, fill, dispatch. A
  // dispatch to a channel with nothing waiting goes ahead of the others when
  // it starts at once: a read on the lane, a write with its beat 0 read of
  // the write buffer granted.
  task automatic take_arrivals();
    bit read_first;
    bit write_first;
    read_first  = dispatch_hbm && dispatch_command.kind == KIND_READ
                  && expected_size(dispatch_command.channel) == 0 && lane_valid[dispatch_command.channel];
    write_first = dispatch_hbm && dispatch_command.kind == KIND_WRITE
                  && expected_size(dispatch_command.channel) == 0 && pending_wbuf && pending_wbuf_upper == 0
                  && pending_wbuf_line == dispatch_command.entry;
    // The write buffer is free for a beat 0 read when no mesh beat 0 is
    // written, no beat 1 is due and the other channel has nothing waiting.
    dispatch_command.idle = dispatch_hbm && dispatch_command.kind == KIND_WRITE
                            && expected_size(0) == 0 && expected_size(1) == 0
                            && !(wbuf_write_valid && !wbuf_write_beat) && !beat1_due[0] && !beat1_due[1];
    if (dispatch_command.idle) begin
      idle_writes++;
    end
    if (read_first || write_first) begin
      if (read_first) begin
        idle_reads++;
      end
      push_expected(dispatch_command.channel, dispatch_command);
    end
    if (miss_valid && miss_ready) begin
      push_expected(miss_command.channel, miss_command);
      miss_pending = 1'b0;
    end
    if (fill_valid && fill_ready) begin
      push_expected(fill_command.channel, fill_command);
      fill_pending = 1'b0;
    end
    if (dispatch_hbm && !read_first && !write_first) begin
      if (expected_size(dispatch_command.channel) == 0 && dispatch_command.kind == KIND_READ) begin

        idle_reads++;
      end
      push_expected(dispatch_command.channel, dispatch_command);
    end
  endtask

  // BUFFER MODELS
  // The write buffer refuses a read of the SRAM that a mesh beat writes in
  // this cycle, beat 1 always in the cycle after beat 0. The read buffer
  // grants a lower half at random and the upper half in the next cycle.
  task automatic drive_buffers();
    logic [1:0] written;
    written     = '0;
    if (mesh_second) begin
      written[1]  = 1'b1;
      mesh_second = 1'b0;
    end else if (chance(30)) begin
      written[0]  = 1'b1;
      mesh_second = 1'b1;
    end
    wbuf_write_valid = |written;
    wbuf_write_beat  = written[1];
    wbuf_read_data   = pending_wbuf ? pattern(1, pending_wbuf_line, pending_wbuf_upper) : 'x;
    // A half-line read is answered in the next cycle, grant and data together.
    for (int channel = 0; channel < 2; channel++) begin
      half_read_data[channel]  = pending_half[channel] ? pattern(2, pending_half_slot[channel], pending_half_upper[channel]) : '0;
      half_read_grant[channel] = pending_half[channel];
    end
    #0.05;
    wbuf_read_grant = wbuf_read_valid & !written[wbuf_read_upper];
  endtask

  task automatic take_buffers();
    pending_wbuf       = wbuf_read_valid & wbuf_read_grant;
    pending_wbuf_line  = int'(wbuf_read_line);
    pending_wbuf_upper = int'(wbuf_read_upper);
    for (int channel = 0; channel < 2; channel++) begin
      if (half_read_upper[channel]) begin
        pending_half[channel] = half_read_valid[channel] & reserved_upper[channel]
                              & (int'(half_read_slot[channel]) == reserved_slot[channel]);
      end else begin
        pending_half[channel] = half_read_valid[channel] & chance(grant_pct);
      end

      pending_half_slot[channel]  = int'(half_read_slot[channel]);
      pending_half_upper[channel] = int'(half_read_upper[channel]);
      reserved_upper[channel]     = pending_half[channel] & !half_read_upper[channel];
      reserved_slot[channel]      = int'(half_read_slot[channel]);
    end
  endtask

  // SLOTS
  task automatic drive_slots();
    for (int channel = 0; channel < 2; channel++) begin
      int slot;
      slot = -1;
      for (int index = 0; index < 64; index++) begin
        if (!slot_busy[64 * channel + index] && slot < 0) begin
          slot = 64 * channel + index;
        end
      end
      slot_grant[channel] = (slot >= 0) && chance(grant_pct);
      slot_index[channel] = SLOT_BITS'(slot);
    end
  endtask

  // READ-BUFFER MODEL
  // The read buffer holds the lower half of a metadata line for hbm_cmd.
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (channel_meta_lower[channel]) begin
        meta_lower_data[channel] <= beat_data[channel];
      end
    end
  end

  // HBM MODEL
  task automatic drive_returns();
    for (int channel = 0; channel < 2; channel++) begin
      beat_valid[channel] = 1'b0;
      beat_data[channel]  = 'x;
      if (return_second[channel]) begin
        beat_valid[channel]    = 1'b1;
        beat_data[channel]     = pattern(3, int'(return_active[channel].address), 1);
        return_second[channel] = 1'b0;
      end else if (channel == 0 ? (returns0.size() > 0 && returns0[0].due <= cycle)
                                : (returns1.size() > 0 && returns1[0].due <= cycle)) begin
        if (channel == 0) begin
          return_active[0] = returns0[0];
          returns0.delete(0);
        end else begin
          return_active[1] = returns1[0];
          returns1.delete(0);
        end
        beat_valid[channel]    = 1'b1;
        beat_data[channel]     = pattern(3, int'(return_active[channel].address), 0);
        return_second[channel] = 1'b1;
      end
    end
  endtask

  task automatic check_returns();
    for (int channel = 0; channel < 2; channel++) begin
      if (beat_valid[channel]) begin
        read_t item;
        bit    upper;
        item  = return_active[channel];
        upper = !return_second[channel];
        if (item.kind == KIND_META_READ) begin
          if (channel_beat_valid[channel]) begin
            fail("metadata beat went to the read buffer");
          end
          if (channel_meta_lower[channel] != !upper) begin
            fail("metadata lower half not marked for the read buffer");
          end
          if (meta_valid[channel] != upper) begin
            fail("metadata line delivered on the wrong beat");
          end
          if (upper && (meta_tag[channel] !== WB_BITS'(item.tag)
                        || meta_line[channel] !== {pattern(3, int'(item.address), 1), pattern(3, int'(item.address), 0)})) begin
            fail("metadata line or tag differs");
          end
          if (upper) begin
            tag_busy[item.tag] = 1'b0;
          end
        end else begin
          if (!channel_beat_valid[channel] || meta_valid[channel] || channel_meta_lower[channel]) begin
            fail("data beat not passed to the read buffer");
          end
          if (int'(channel_beat_slot[channel]) != item.slot || channel_beat_upper[channel] != upper
              || channel_beat_data[channel] !== beat_data[channel]) begin
            fail($sformatf("beat for slot %0d arrived as slot %0d", item.slot, channel_beat_slot[channel]));
          end
          if (upper) begin
            slot_busy[item.slot] = 1'b0;
            if (item.kind == KIND_WRITEBACK) begin
              tag_busy[item.tag] = 1'b0;
            end
          end
        end
      end
    end
  endtask

  // LANES
  task automatic check_lanes();
    for (int channel = 0; channel < 2; channel++) begin
      bit       freed;
      bit       done;
      freed = 1'b0;
      done  = 1'b0;
      // The entry free follows its command by one cycle.
      if (free_valid[channel] != free_due[channel]
          || (free_due[channel] && int'(free_entry[channel]) != free_due_entry[channel])) begin
        fail($sformatf("channel %0d free event differs", channel));
      end
      free_due[channel] = 1'b0;
      if (beat1_due[channel]) begin
        if (lane_data[channel] !== beat1_expected[channel]) begin
          fail($sformatf("channel %0d beat 1 differs", channel));
        end
        beat1_due[channel] = 1'b0;
      end
      if (lane_valid[channel]) begin
        command_t command;
        logic [1:0] op;
        read_t item;
        commands++;
        lines_issued++;
        if (expected_size(channel) == 0) begin
          fail($sformatf("channel %0d command with none expected", channel));
          continue;
        end
        if (channel == 0) begin
          command = expected0[0];
          expected0.delete(0);
        end else begin
          command = expected1[0];
          expected1.delete(0);
        end
        op = lane_cmd[channel][1:0];
        if (lane_cmd[channel][25:2] !== command.address || lane_cmd[channel][47:34] !== 14'd0) begin
          fail($sformatf("channel %0d command address differs (kind %0d)", channel, command.kind));
        end
        if (op != HOP_READ && write_in_last[channel]) begin
          fail($sformatf("channel %0d write in the beat 1 cycle", channel));
        end
        case (command.kind)
          KIND_READ, KIND_WRITEBACK, KIND_META_READ: begin
            if (op != HOP_READ || lane_cmd[channel][33:26] != 8'd0) begin
              fail($sformatf("channel %0d expected a read (kind %0d)", channel, command.kind));
            end
            item.kind    = command.kind;
            item.tag     = command.tag;
            item.address = command.address;
            item.due     = cycle + LATENCY;
            item.slot    = -1;
            if (command.kind != KIND_META_READ) begin
              if (!(slot_request[channel] && slot_grant[channel])) begin
                fail($sformatf("channel %0d read issued without a slot", channel));
              end
              item.slot = int'(slot_index[channel]);
              slot_busy[item.slot] = 1'b1;
              if (slot_respond[channel] != (command.kind == KIND_READ)
                  || slot_writeback[channel] != (command.kind == KIND_WRITEBACK)) begin
                fail($sformatf("channel %0d slot information has the wrong use", channel));
              end
              if (command.kind == KIND_READ && (slot_id[channel] !== command.id || slot_status[channel] !== command.status)) begin
                fail($sformatf("channel %0d slot information has the wrong id", channel));
              end
              if (command.kind == KIND_WRITEBACK && slot_writeback_index[channel] !== WB_BITS'(command.tag)) begin
                fail($sformatf("channel %0d writeback index differs", channel));
              end
            end
            if (channel == 0) begin
              returns0.push_back(item);
            end else begin
              returns1.push_back(item);
            end
            if (command.kind == KIND_READ) begin
              freed = 1'b1;
            end
          end
          KIND_WRITE: begin
            if (op != HOP_WRITE || lane_data[channel] !== pattern(1, command.entry, 0)) begin
              fail($sformatf("channel %0d write beat 0 differs", channel));
            end
            if (command.idle && command.arrival + 1 == cycle) begin
              fast_writes++;
            end
            beat1_expected[channel] = pattern(1, command.entry, 1);
            freed = 1'b1;
            done  = 1'b1;
          end
          KIND_FILL: begin
            if (op != HOP_WRITE || lane_data[channel] !== pattern(2, command.slot, 0)) begin
              fail($sformatf("channel %0d fill beat 0 differs", channel));
            end
            beat1_expected[channel] = pattern(2, command.slot, 1);
            freed = 1'b1;
          end
          default: begin
            logic [LINE_BITS-1:0] line;
            line = expected_line(command, channel);
            if (op != ((command.kind == KIND_META) ? HOP_MWRITE : HOP_WRITE)
                || lane_cmd[channel][33:26] !== ((command.kind == KIND_META) ? command.mask : 8'd0)
                || lane_data[channel] !== line[BEAT_BITS-1:0]) begin
              fail($sformatf("channel %0d metadata write differs (kind %0d)", channel, command.kind));
            end
            beat1_expected[channel] = line[LINE_BITS-1:BEAT_BITS];
            tag_busy[command.tag] = 1'b0;
          end
        endcase
        beat1_due[channel]     = (op != HOP_READ);
        write_in_last[channel] = (op != HOP_READ);
        free_due[channel]       = freed;
        free_due_entry[channel] = command.entry;
        if (done != done_valid[channel] || (done && (done_id[channel] !== command.id || done_status[channel] !== command.status))) begin
          fail($sformatf("channel %0d done event differs", channel));
        end
        if (freed) begin
          entry_busy[command.entry] = 1'b0;
        end
        if (command.kind == KIND_READ && command.arrival == cycle) begin
          fast_reads++;
        end
      end else begin
        write_in_last[channel] = 1'b0;
        if (done_valid[channel]) begin

          fail($sformatf("channel %0d event without a command", channel));
        end
      end
    end
    lines_counted += int'(hbm_lines);
  endtask

  // ONE CYCLE
  task automatic step();
    @(negedge clk);
    cycle++;
    drive_returns();
    drive_slots();
    drive_dispatch();
    drive_miss_and_fill();
    drive_buffers();
    #0.1;
    take_buffers();
    take_arrivals();
    check_lanes();
    check_returns();
  endtask

  function automatic int busy_entries();
    int count;
    count = 0;
    for (int index = 0; index < MAX_DEPTH; index++) begin
      count += int'(entry_busy[index]);
    end
    return count;
  endfunction

  task automatic run_phase(string name, int cycles);
    int start;
    start = commands;
    for (int count = 0; count < cycles; count++) begin
      step();
    end
    $display("hbm_cmd_tb: %-10s %6d cycles, %6d commands", name, cycles, commands - start);
  endtask

  initial begin
    rst_n          = 1'b0;
    cycle          = 0;
    errors         = 0;
    commands       = 0;
    fast_reads     = 0;
    idle_reads     = 0;
    fast_writes    = 0;
    idle_writes    = 0;
    lines_counted  = 0;
    lines_issued   = 0;
    dispatch_hbm   = 1'b0;
    miss_valid     = 1'b0;
    fill_valid     = 1'b0;
    beat_valid     = '0;
    miss_pending   = 1'b0;
    fill_pending   = 1'b0;
    pending_wbuf   = 1'b0;
    mesh_second    = 1'b0;
    issue_pct      = 0;
    for (int channel = 0; channel < 2; channel++) begin
      pending_half[channel]   = 1'b0;
      reserved_upper[channel] = 1'b0;
      write_in_last[channel]  = 1'b0;
      beat1_due[channel]      = 1'b0;
      return_second[channel]  = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Sparse read hits: every read to an idle channel must reach the lane in
    // its dispatch cycle.
    issue_pct = 5;
    write_pct = 0;
    miss_pct  = 0;
    fill_pct  = 0;
    grant_pct = 100;
    run_phase("sparse", 2000);
    $display("hbm_cmd_tb: %0d of %0d reads to an idle channel issued in their dispatch cycle", fast_reads, idle_reads);
    if (fast_reads != idle_reads || idle_reads == 0) begin
      fail("a read to an idle channel took an extra cycle");
    end

    // Sparse writes: every write to an idle channel, with the write buffer
    // free, must reach the lane in the cycle after its dispatch.
    write_pct = 50;
    run_phase("writes", 2000);
    $display("hbm_cmd_tb: %0d of %0d writes to an idle channel issued in the cycle after dispatch", fast_writes, idle_writes);
    if (fast_writes != idle_writes || idle_writes == 0) begin
      fail("a write to an idle channel took an extra cycle");
    end

    // Full dispatch rate with every command kind and refusals.
    issue_pct = 100;
    write_pct = 30;
    miss_pct  = 20;
    fill_pct  = 20;
    grant_pct = 80;
    run_phase("mixed", 8000);
    grant_pct = 40;
    write_pct = 60;
    run_phase("refusals", 4000);

    issue_pct = 0;
    miss_pct  = 0;
    fill_pct  = 0;
    grant_pct = 100;
    run_phase("drain", 500);
    if (expected0.size() != 0 || expected1.size() != 0 || busy_entries() != 0 || returns0.size() != 0 || returns1.size() != 0) begin
      fail($sformatf("work left after the drain: %0d %0d commands, %0d entries", expected0.size(), expected1.size(), busy_entries()));
    end
    if (lines_counted != lines_issued) begin
      fail("hbm_lines does not count every command");
    end

    if (errors == 0) begin
      $display("hbm_cmd_tb: PASS");
    end else begin
      $display("hbm_cmd_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("hbm_cmd_tb: FAIL, watchdog");
    $finish;
  end

endmodule
