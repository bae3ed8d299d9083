// Unit test of the lookup core: req_queue, tag_pipe, miss_ctl and steer against models of their neighbours.
module lookup_tb;
  import msc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int REQ_DEPTH = 24;
  localparam int SLICE     = 3;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // CORE PORTS
  logic                        steer_enable;
  logic [1:0]                  ecc_inject_mode;
  logic [7:0]                  steer_ratio;
  logic                        ecc_inject_used;
  logic [16:0]                 init_base;
  logic [17:0]                 init_count;
  logic                        init_start;
  logic                        flush_start;
  logic                        hbm_space;
  logic                        fabric_space;
  logic                        egress_space;

  logic                        new_valid;
  logic [1:0]                  new_op;
  logic [ID_BITS-1:0]          new_id;
  logic [LA_BITS-1:0]          new_line;
  logic [1:0]                  new_status;
  logic [ENTRY_BITS-1:0]       alloc_entry;
  logic [ENTRY_BITS:0]         free_entries;

  logic                        issue_grant;
  logic                        op_entry_valid;
  logic                        pick_valid;
  logic [SET_BITS-1:0]         pick_set;
  logic                        lookup_valid;
  logic [ENTRY_BITS-1:0]       lookup_entry;
  logic                        lookup_write;
  logic [ENTRY_BITS-1:0]       id_read_entry;
  logic [ID_BITS-1:0]          id_read;
  logic [LA_BITS-1:0]          lookup_line;
  logic [15:0]                 lookup_line_select;
  logic [1:0]                  lookup_status;
  logic                        lookup_meta_error;
  logic                        lookup_hazard;
  logic                        result_valid;
  logic [ENTRY_BITS-1:0]       result_entry;
  logic [2:0]                  result_state;
  logic [1:0]                  result_way;
  logic                        result_meta_error;
  logic                        wake;
  logic [SET_BITS-1:0]         pin_set;
  logic [WAYS-1:0]             fill_pin_ways;

  logic [3:0]                  free_valid;
  logic [3:0][ENTRY_BITS-1:0]  free_entry;
  logic                        writeback_ack_valid;
  logic [WB_BITS-1:0]          writeback_ack_index;
  logic [FRAME_BITS-1:0]       held_frame;
  logic                        held;
  logic                        miss_idle;
  logic                        idle;

  logic                        op_valid;
  logic [1:0]                  op_kind;
  logic                        op_rewrite;
  logic [FRAME_BITS-1:0]       op_frame;
  logic [ENTRY_BITS-1:0]       op_request;
  logic [55:0]                 op_word;
  logic                        op_changed;
  logic                        op_meta_error;
  logic                        op_taken;
  logic [FRAME_BITS-1:0]       probe_frame;
  logic [LA_BITS-1:0]          probe_line;
  logic                        frame_in_flight;
  logic                        frame_room_ge1;
  logic                        frame_room_ge2;
  logic [WAYS-1:0]             replace_pin_ways;
  logic                        writeback_match;
  logic                        writeback_empty;
  logic                        tag_clear;
  logic [2:0]                  pass_event;
  logic [FRAME_BITS-1:0]       pass_frame;
  logic [ENTRY_BITS-1:0]       pass_entry;
  logic [1:0]                  pass_way;
  logic [15:0]                 pass_dirty;
  logic [SECTOR_BITS-1:0]      pass_sector;
  logic [4:0]                  pass_slice;
  logic                        victim_valid;
  logic [FRAME_BITS-1:0]       victim_frame;
  logic [55:0]                 victim_word;

  logic                        credit_ge1;
  logic                        credit_ge2;
  logic                        credit_use;
  logic [1:0]                  hbm_lines;
  logic [1:0]                  fabric_lines;
  logic [31:0]                 hbm_lines_last;
  logic [31:0]                 fabric_lines_last;
  logic [15:0]                 steer_credit;

  logic                        dispatch_hbm;
  logic [1:0]                  dispatch_hbm_read;
  logic [1:0]                  dispatch_hbm_write;
  logic                        dispatch_fabric;
  logic                        dispatch_error;
  logic [1:0]                  dispatch_kind;
  logic [ENTRY_BITS-1:0]       dispatch_entry;
  logic [ID_BITS-1:0]          dispatch_id;
  logic [LA_BITS-1:0]          dispatch_line;
  logic [1:0]                  dispatch_status;
  logic                        dispatch_fill;

  logic                        lookup_event;
  logic                        hit_event;
  logic [1:0]                  corrected_event;
  logic [1:0]                  uncorrected_event;
  logic [1:0][FRAME_BITS-1:0]  error_frame;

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

  logic                        init_busy;
  logic                        init_done;
  logic                        flush_busy;
  logic                        lookup_hold;
  logic                        queue_settled;
  logic                        flush_done;

  // UNITS
  req_queue #(
    .REQ_DEPTH (REQ_DEPTH)
  ) u_req_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .slice_number        (5'(SLICE)),
    .new_valid           (new_valid),
    .new_pick_valid      (new_valid),
    .new_pick_set        (new_line[16:9]),
    .new_op              (new_op),
    .new_id              (new_id),
    .new_line            (new_line),
    .new_status          (new_status),
    .alloc_entry         (alloc_entry),
    .free_entries        (free_entries),
    .issue_grant         (issue_grant),
    .lookup_hold         (lookup_hold),
    .op_entry_valid      (op_entry_valid),
    .op_entry            (op_request),
    .pick_valid          (pick_valid),
    .pick_set            (pick_set),
    .lookup_valid        (lookup_valid),
    .lookup_entry        (lookup_entry),
    .lookup_write        (lookup_write),
    .id_read_entry       (id_read_entry),
    .id_read             (id_read),
    .lookup_line         (lookup_line),
    .lookup_line_select  (lookup_line_select),
    .lookup_status       (lookup_status),
    .lookup_meta_error   (lookup_meta_error),
    .lookup_hazard       (lookup_hazard),
    .result_valid        (result_valid),
    .result_entry        (result_entry),
    .result_state        (result_state),
    .result_way          (result_way),
    .result_meta_error   (result_meta_error),
    .wake                (wake),
    .free_valid          (free_valid),
    .free_entry          (free_entry),
    .writeback_ack_valid (writeback_ack_valid),
    .writeback_empty     (writeback_empty),
    .pin_set             (pin_set),
    .pin_ways            (fill_pin_ways),
    .held_frame          (held_frame),
    .held                (held),
    .miss_idle           (miss_idle),
    .idle                (idle),
    .settled             (queue_settled)
  );

  tag_pipe u_tag_pipe (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .steer_enable      (steer_enable),
    .ecc_inject_mode   (ecc_inject_mode),
    .ecc_inject_used   (ecc_inject_used),
    .hbm_space         (hbm_space),
    .fabric_space      (fabric_space),
    .egress_space      (egress_space),
    .issue_grant       (issue_grant),
    .pick_valid        (pick_valid),
    .pick_set          (pick_set),
    .lookup_valid      (lookup_valid),
    .lookup_entry      (lookup_entry),
    .lookup_write      (lookup_write),
    .id_read_entry     (id_read_entry),
    .id_read           (id_read),
    .lookup_line       (lookup_line),
    .lookup_line_select (lookup_line_select),
    .lookup_status     (lookup_status),
    .lookup_meta_error (lookup_meta_error),
    .lookup_hazard     (lookup_hazard),
    .result_valid      (result_valid),
    .result_entry      (result_entry),
    .result_state      (result_state),
    .result_way        (result_way),
    .result_meta_error (result_meta_error),
    .wake              (wake),
    .pin_set           (pin_set),
    .fill_pin_ways     (fill_pin_ways),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_rewrite        (op_rewrite),
    .op_frame          (op_frame),
    .op_request        (op_request),
    .op_word           (op_word),
    .op_changed        (op_changed),
    .op_meta_error     (op_meta_error),
    .op_taken          (op_taken),
    .probe_frame       (probe_frame),
    .probe_line        (probe_line),
    .frame_in_flight   (frame_in_flight),
    .frame_room_ge1    (frame_room_ge1),
    .frame_room_ge2    (frame_room_ge2),
    .replace_pin_ways  (replace_pin_ways),
    .writeback_match   (writeback_match),
    .writeback_empty   (writeback_empty),
    .tag_clear         (tag_clear),
    .pass_event        (pass_event),
    .pass_frame        (pass_frame),
    .pass_entry        (pass_entry),
    .pass_way          (pass_way),
    .pass_dirty        (pass_dirty),
    .pass_sector       (pass_sector),
    .pass_slice        (pass_slice),
    .victim_valid      (victim_valid),
    .victim_frame      (victim_frame),
    .victim_word       (victim_word),
    .credit_ge1        (credit_ge1),
    .credit_ge2        (credit_ge2),
    .credit_use        (credit_use),
    .dispatch_hbm_read  (dispatch_hbm_read),
    .dispatch_hbm_write (dispatch_hbm_write),
    .dispatch_fabric   (dispatch_fabric),
    .dispatch_error    (dispatch_error),
    .dispatch_kind     (dispatch_kind),
    .dispatch_entry    (dispatch_entry),
    .dispatch_id       (dispatch_id),
    .dispatch_line     (dispatch_line),
    .dispatch_status   (dispatch_status),
    .dispatch_fill     (dispatch_fill),
    .lookup_event      (lookup_event),
    .hit_event         (hit_event),
    .corrected_event   (corrected_event[0]),
    .uncorrected_event (uncorrected_event[0]),
    .error_frame       (error_frame[0])
  );

  miss_ctl u_miss_ctl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slice_number        (5'(SLICE)),
    .init_base           (init_base),
    .init_count          (init_count),
    .init_start          (init_start),
    .flush_start         (flush_start),
    .op_valid            (op_valid),
    .op_entry_valid      (op_entry_valid),
    .op_kind             (op_kind),
    .op_rewrite          (op_rewrite),
    .op_frame            (op_frame),
    .op_request          (op_request),
    .op_word             (op_word),
    .op_changed          (op_changed),
    .op_meta_error       (op_meta_error),
    .op_taken            (op_taken),
    .probe_frame         (probe_frame),
    .probe_line          (probe_line),
    .frame_in_flight     (frame_in_flight),
    .frame_room_ge1      (frame_room_ge1),
    .frame_room_ge2      (frame_room_ge2),
    .pin_set             (pin_set),
    .replace_pin_ways    (replace_pin_ways),
    .writeback_match     (writeback_match),
    .writeback_empty     (writeback_empty),
    .tag_clear           (tag_clear),
    .pass_event          (pass_event),
    .pass_frame          (pass_frame),
    .pass_entry          (pass_entry),
    .pass_way            (pass_way),
    .pass_dirty          (pass_dirty),
    .pass_sector         (pass_sector),
    .pass_slice          (pass_slice),
    .victim_valid        (victim_valid),
    .victim_frame        (victim_frame),
    .victim_word         (victim_word),
    .held_frame          (held_frame),
    .held                (held),
    .miss_idle           (miss_idle),
    .lookup_hold         (lookup_hold),
    .queue_settled       (queue_settled),
    .miss_valid          (miss_valid),
    .miss_ready          (miss_ready),
    .miss_kind           (miss_kind),
    .miss_channel        (miss_channel),
    .miss_address        (miss_address),
    .miss_word           (miss_word),
    .miss_mask           (miss_mask),
    .miss_tag            (miss_tag),
    .miss_line           (miss_line),
    .meta_valid          (meta_valid),
    .meta_tag            (meta_tag),
    .meta_line           (meta_line),
    .writeback_ack_valid (writeback_ack_valid),
    .writeback_ack_index (writeback_ack_index),
    .init_busy           (init_busy),
    .init_done           (init_done),
    .flush_busy          (flush_busy),
    .flush_done          (flush_done),
    .corrected_event     (corrected_event[1]),
    .uncorrected_event   (uncorrected_event[1]),
    .error_frame         (error_frame[1])
  );

  steer u_steer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .steer_ratio         (steer_ratio),
    .steer_interval_log2 (4'd0),
    .hbm_lines           (hbm_lines),
    .fabric_lines        (fabric_lines),
    .credit_use          (credit_use),
    .credit_ge1          (credit_ge1),
    .credit_ge2          (credit_ge2),
    .hbm_lines_last      (hbm_lines_last),
    .fabric_lines_last   (fabric_lines_last),
    .steer_credit        (steer_credit)
  );

  // BOOKKEEPING
  int unsigned cycle;
  int          errors;
  int          sent;
  int          completed;
  int          version;
  int          seq_counter;

  int          request_seq [4096];
  logic [1:0]  request_op [4096];
  logic [LA_BITS-1:0] request_line [4096];
  logic [1:0]  request_status [4096];
  int          request_expect [4096];
  int          request_version [4096];
  bit          request_open [4096];
  int unsigned request_e0 [4096];
  int unsigned request_dispatch [4096];
  bit          request_meta [4096];

  int          last_write [longint];        // version of the last write accepted, by line
  int          last_seq [longint];          // sequence of the last dispatch, by line
  int          hbm_data [longint];          // by {frame, line in sector}
  int          main_data [longint];         // by line
  logic [63:0] meta_memory [longint];       // by {metadata line, word}

  int          fill_latency;
  int          hbm_free_delay;
  logic [LA_BITS-1:0] held_line [32];   // line of each entry between dispatch and free
  bit          held_busy [32];
  int          meta_latency;
  int          ack_latency_min;
  int          ack_latency_max;
  bit          random_space;
  bit          random_ready;
  bit          check_data;
  int unsigned hbm_dispatches;
  int unsigned fabric_dispatches;
  int unsigned fill_dispatches;
  int unsigned overflow_seen;
  int unsigned miss_commands [4];
  int unsigned corrected_seen;
  int unsigned uncorrected_seen;

  task automatic fail(input string message);
    $display("lookup_tb: ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic longint hbm_key(input logic [LA_BITS-1:0] line);
    return longint'({line[28:9], line[3:0]});
  endfunction

  function automatic logic [LA_BITS-1:0] make_line(input int sector, input int frame, input int index);
    return {11'(sector), 20'(frame), 5'(SLICE), 4'(index)};
  endfunction

  // NEIGHBOUR MODELS
  // Pending frees per port, fills, metadata returns per channel and
  // writeback acknowledges, each with the cycle at which it is due.
  typedef struct {
    int unsigned due;
    int          entry;
  } free_t;

  typedef struct {
    int unsigned          due;
    logic [LA_BITS-1:0]   line;
    int                   value;
    int                   entry;
  } fill_t;

  typedef struct {
    int unsigned          due;
    logic [WB_BITS-1:0]   tag;
    logic [LINE_BITS-1:0] data;
  } meta_t;

  typedef struct {
    int unsigned          due;
    logic [WB_BITS-1:0]   index;
    logic [LA_BITS-1:0]   line;
    int                   value;
  } ack_t;

  free_t free_queue [4][$];
  fill_t fill_queue [$];
  meta_t meta_queue [2][$];
  bit    meta_lower [2];           // lower beat shown, upper beat next
  ack_t  ack_queue [$];

  task automatic schedule_free(input int port, input int entry, input int delay);
    free_t item;
    int unsigned due;
    due = cycle + delay;
    if (free_queue[port].size() != 0 && free_queue[port][$].due >= due) begin
      due = free_queue[port][$].due + 1;
    end
    item.due   = due;
    item.entry = entry;
    free_queue[port].push_back(item);
  endtask

  function automatic logic [LINE_BITS-1:0] meta_read_line(input logic [16:0] m);
    logic [LINE_BITS-1:0] data;
    for (int w = 0; w < 8; w++) begin
      longint key;
      key = longint'({m, 3'(w)});
      if (meta_memory.exists(key)) begin
        data[64 * w +: 64] = meta_memory[key];
      end else begin
        data[64 * w +: 64] = 64'hdead_beef_0bad_f00d;
      end
    end
    return data;
  endfunction

  function automatic logic [16:0] meta_line_of(input logic [HADDR_BITS-1:0] address, input logic channel);
    return {address[15:0], channel};
  endfunction

  // Inputs change on the falling edge.
  always @(negedge clk) begin
    if (!rst_n) begin
      free_valid          <= '0;
      meta_valid          <= '0;
      writeback_ack_valid <= 1'b0;
      miss_ready          <= 1'b0;
      hbm_space           <= 1'b0;
      fabric_space        <= 1'b0;
      egress_space        <= 1'b0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        free_valid[port] <= 1'b0;
        if (free_queue[port].size() != 0 && free_queue[port][0].due <= cycle) begin
          held_busy[free_queue[port][0].entry] = 1'b0;
          free_valid[port] <= 1'b1;
          free_entry[port] <= ENTRY_BITS'(free_queue[port][0].entry);
          void'(free_queue[port].pop_front());
        end
      end

      // A fill is written to HBM when the fabric data is in, then its entry
      // is freed by the channel that took the fill.
      for (int k = 0; k < fill_queue.size(); k++) begin
        if (fill_queue[k].due <= cycle) begin
          hbm_data[hbm_key(fill_queue[k].line)] = fill_queue[k].value;
          schedule_free(int'(fill_queue[k].line[0]), fill_queue[k].entry, 1);
          fill_queue.delete(k);
          break;
        end
      end

      // A metadata line returns as a lower and an upper beat, and the tag
      // is shown from the lower beat on, as hbm_cmd shows it.
      for (int c = 0; c < 2; c++) begin
        meta_valid[c] <= 1'b0;
        if (meta_lower[c]) begin
          meta_valid[c] <= 1'b1;
          meta_line[c]  <= meta_queue[c][0].data;
          void'(meta_queue[c].pop_front());
          meta_lower[c] = 1'b0;
        end else if (meta_queue[c].size() != 0 && meta_queue[c][0].due <= cycle) begin
          meta_tag[c]   <= meta_queue[c][0].tag;
          meta_lower[c] = 1'b1;
        end
      end

      writeback_ack_valid <= 1'b0;
      for (int k = 0; k < ack_queue.size(); k++) begin
        if (ack_queue[k].due <= cycle) begin
          main_data[longint'(ack_queue[k].line)] = ack_queue[k].value;
          writeback_ack_valid <= 1'b1;
          writeback_ack_index <= ack_queue[k].index;
          ack_queue.delete(k);
          break;
        end
      end

      miss_ready   <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
      hbm_space    <= random_space ? ($urandom_range(0, 7) != 0) : 1'b1;
      fabric_space <= random_space ? ($urandom_range(0, 7) != 0) : 1'b1;
      egress_space <= 1'b1;
    end
  end

  // The register clears at the edge at which the injected write is made.
  always @(posedge clk) begin
    if (ecc_inject_used) begin
      ecc_inject_mode <= '0;
    end
  end

  assign dispatch_hbm = |{dispatch_hbm_read, dispatch_hbm_write};
  assign hbm_lines    = 2'(dispatch_hbm);
  assign fabric_lines = 2'(dispatch_fabric);

  // MONITOR
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;

      // HBM commands from the miss port take effect in issue order
      if (miss_valid && miss_ready) begin
        miss_commands[miss_kind]++;
        case (miss_kind)
          2'd0: begin
            meta_t item;
            item.due  = cycle + meta_latency;
            item.tag  = miss_tag;
            item.data = meta_read_line(meta_line_of(miss_address, miss_channel));
            if (miss_address[23] != 1'b1) fail("metadata read outside the metadata region");
            meta_queue[miss_channel].push_back(item);
          end
          2'd1: begin
            int word_index;
            word_index = -1;
            for (int w = 0; w < 8; w++) begin
              if (miss_mask == 8'(1 << w)) word_index = w;
            end
            if (word_index < 0) fail("metadata write without a one-hot mask");
            else meta_memory[longint'({meta_line_of(miss_address, miss_channel), 3'(word_index)})] = miss_word;
          end
          2'd2: begin
            ack_t item;
            for (int entry = 0; entry < 32; entry++) begin
              if (held_busy[entry] && held_line[entry] == miss_line) fail($sformatf("line %h goes to writeback while entry %0d holds it", miss_line, entry));
            end
            if (miss_channel != miss_line[0] || miss_address != data_haddr(miss_line)) fail("writeback read at the wrong address");
            item.due   = cycle + $urandom_range(ack_latency_min, ack_latency_max);
            item.index = miss_tag;
            item.line  = miss_line;
            item.value = hbm_data.exists(hbm_key(miss_line)) ? hbm_data[hbm_key(miss_line)] : -1;
            if (item.value < 0) fail($sformatf("writeback of a line never written to HBM %h", miss_line));
            ack_queue.push_back(item);
          end
          default: begin
            logic [16:0] m;
            m = meta_line_of(miss_address, miss_channel);
            for (int w = 0; w < 8; w++) begin
              meta_memory[longint'({m, 3'(w)})] = invalid_word({m, 3'(w)});
            end
          end
        endcase
      end

      // Dispatches
      if (dispatch_hbm || dispatch_fabric || dispatch_error) begin
        int id;
        longint line;
        id   = int'(dispatch_id);
        line = longint'(dispatch_line);
        if (!request_open[id]) fail($sformatf("dispatch of request %0d that is not open", id));
        if (32'(dispatch_hbm) + 32'(dispatch_fabric) + 32'(dispatch_error) != 1) fail("more than one dispatch target");
        if (dispatch_line != request_line[id]) fail("dispatch line differs from the request");
        request_open[id]     = 1'b0;
        request_dispatch[id] = cycle;
        held_line[dispatch_entry] = dispatch_line;
        held_busy[dispatch_entry] = !dispatch_error;
        completed++;
        if (!dispatch_error) begin
          if (last_seq.exists(line) && last_seq[line] > request_seq[id]) fail($sformatf("line %h dispatched out of order", line));
          last_seq[line] = request_seq[id];
        end
        if (dispatch_hbm) begin
          hbm_dispatches++;
          if ({dispatch_hbm_read, dispatch_hbm_write} != ((dispatch_kind == 2'd1) ? 4'(1) << dispatch_line[0] : 4'(1) << (2 + dispatch_line[0])))
            fail("HBM dispatch on the wrong channel or kind");
          if (dispatch_kind == 2'd1) begin
            if (request_op[id] != OP_WRITE) fail("HBM write for a read");
            hbm_data[hbm_key(dispatch_line)] = request_version[id];
          end else begin
            if (request_op[id] != OP_READ) fail("HBM read for a write");
            if (check_data && (!hbm_data.exists(hbm_key(dispatch_line)) || hbm_data[hbm_key(dispatch_line)] != request_expect[id])) begin
              fail($sformatf("HBM read of %h returns %0d, expected %0d", dispatch_line,
                             hbm_data.exists(hbm_key(dispatch_line)) ? hbm_data[hbm_key(dispatch_line)] : -1, request_expect[id]));
            end
          end
          schedule_free(int'(dispatch_line[0]), int'(dispatch_entry), (hbm_free_delay > 0) ? hbm_free_delay : $urandom_range(1, 3));
        end
        if (dispatch_fabric) begin
          fabric_dispatches++;
          if (dispatch_status == ST_META) request_meta[id] = 1'b1;
          if (dispatch_kind == 2'd1) begin
            if (dispatch_status != ST_META) fail("fabric write without a metadata error");
            main_data[line] = request_version[id];
            schedule_free(2, int'(dispatch_entry), 1);
          end else begin
            int value;
            value = main_data.exists(line) ? main_data[line] : 0;
            if (check_data && dispatch_status == ST_OK && value != request_expect[id]) begin
              fail($sformatf("fabric read of %h returns %0d, expected %0d", dispatch_line, value, request_expect[id]));
            end
            if (dispatch_fill) begin
              fill_t item;
              fill_dispatches++;
              item.due   = cycle + fill_latency;
              item.line  = dispatch_line;
              item.value = value;
              item.entry = int'(dispatch_entry);
              fill_queue.push_back(item);
            end else begin
              schedule_free(2, int'(dispatch_entry), 1);
            end
          end
        end
        if (dispatch_error) begin
          if (dispatch_status != request_status[id]) fail("error dispatch with the wrong status");
          schedule_free(3, int'(dispatch_entry), 1);
        end
      end

      // A fifth slot would be needed: an update with no room in the write queue
      if (u_tag_pipe.e3_update_q && !u_tag_pipe.merge_found && u_tag_pipe.wq_valid_q == 4'hf) begin
        overflow_seen++;
        fail("tag write queue overflow");
      end
      if (corrected_event != '0) corrected_seen++;
      if (uncorrected_event != '0) uncorrected_seen++;
    end
  end

  // REQUEST DRIVER
  // One request per call, in the E0 register for one cycle. A request is
  // sent only while an entry is free for it, as the credit grant ensures.
  task automatic request(input logic [1:0] op, input logic [LA_BITS-1:0] line, input logic [1:0] status = ST_OK);
    int id;
    while (free_entries <= 6'(new_valid)) begin
      new_valid <= 1'b0;
      @(negedge clk);
    end
    id = seq_counter % 4096;
    if (request_open[id]) fail("request ID reused while open");
    seq_counter++;
    request_seq[id]    = seq_counter;
    request_op[id]     = op;
    request_line[id]   = line;
    request_status[id] = status;
    request_open[id]   = 1'b1;
    request_meta[id]   = 1'b0;
    request_e0[id]     = cycle;
    if (op == OP_WRITE && status == ST_OK) begin
      version++;
      request_version[id]           = version;
      last_write[longint'(line)]    = version;
    end else begin
      request_expect[id] = last_write.exists(longint'(line)) ? last_write[longint'(line)] : 0;
    end
    sent++;
    new_valid  <= 1'b1;
    new_op     <= op;
    new_id     <= ID_BITS'(id);
    new_line   <= line;
    new_status <= status;
    @(negedge clk);
    new_valid <= 1'b0;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit = 20000);
    int waited;
    waited = 0;
    gap(2);
    while (!(idle && completed == sent && fill_queue.size() == 0 && ack_queue.size() == 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("core did not go idle, %0d of %0d requests done", completed, sent));
    gap(8);
  endtask

  // The tag SRAM word and flags of a set, read behind the write queue
  function automatic logic [63:0] tag_word(input int set, input int way);
    case (way)
      0:       return u_tag_pipe.gen_way[0].u_sram.u_macro.memory[set];
      1:       return u_tag_pipe.gen_way[1].u_sram.u_macro.memory[set];
      2:       return u_tag_pipe.gen_way[2].u_sram.u_macro.memory[set];
      default: return u_tag_pipe.gen_way[3].u_sram.u_macro.memory[set];
    endcase
  endfunction

  function automatic int find_way(input int frame);
    for (int w = 0; w < 4; w++) begin
      logic [63:0] word;
      word = tag_word(frame % 256, w);
      if (u_tag_pipe.flags_q[frame % 256].valid[w] && word[11:0] == 12'(frame >> 8)) return w;
    end
    return -1;
  endfunction

  task automatic expect_dirty(input int frame, input logic [15:0] lines);
    int way;
    logic [63:0] word;
    way = find_way(frame);
    if (way < 0) begin
      fail($sformatf("frame %0d is not in the tag cache", frame));
      return;
    end
    word = tag_word(frame % 256, way);
    if ((word[55:40] & lines) != lines) fail($sformatf("frame %0d dirty bits %h, expected %h set", frame, word[55:40], lines));
    if (secded_syndrome(word) != '0) fail($sformatf("frame %0d word has a SECDED error after idle", frame));
  endtask

  // RESET, INITIALIZATION, FLUSH
  task automatic reset_core();
    for (int port = 0; port < 4; port++) free_queue[port].delete();
    fill_queue.delete();
    meta_queue[0].delete();
    meta_queue[1].delete();
    meta_lower[0] = 1'b0;
    meta_lower[1] = 1'b0;
    ack_queue.delete();
    foreach (request_open[id]) request_open[id] = 1'b0;
    completed       = sent;
    rst_n           <= 1'b0;
    new_valid       <= 1'b0;
    init_start      <= 1'b0;
    flush_start     <= 1'b0;
    steer_enable    <= 1'b0;
    steer_ratio     <= 8'd16;
    ecc_inject_mode <= '0;
    gap(4);
    rst_n <= 1'b1;
    gap(2);
  endtask

  task automatic initialize(input int lines);
    init_base  <= '0;
    init_count <= 18'(lines);
    @(negedge clk);
    init_start <= 1'b1;
    @(negedge clk);
    init_start <= 1'b0;
    while (!init_done) @(negedge clk);
    gap(4);
  endtask

  // Flush writes every dirty line to main memory, so main memory must then
  // hold the last write of every line.
  task automatic flush_and_check();
    int waited;
    wait_idle();
    flush_start <= 1'b1;
    @(negedge clk);
    flush_start <= 1'b0;
    waited = 0;
    while (!flush_done && waited < 400000) begin
      @(negedge clk);
      waited++;
    end
    if (!flush_done) fail("flush did not finish");
    gap(2);
    foreach (last_write[line]) begin
      int value;
      value = main_data.exists(line) ? main_data[line] : 0;
      if (value != last_write[line]) fail($sformatf("after flush, line %h holds %0d in main memory, expected %0d", line, value, last_write[line]));
    end
    for (int set = 0; set < 256; set++) begin
      if (u_tag_pipe.flags_q[set].valid != '0) fail($sformatf("tag cache set %0d not empty after flush", set));
    end
  endtask

  // TESTS
  task automatic test_hit_stream();
    int first;
    int stream_start;
    int lines [$];
    $display("lookup_tb: hit stream");
    // Warm four frames in four sets, every line valid
    for (int frame = 0; frame < 4; frame++) begin
      for (int index = 0; index < 16; index++) begin
        request(OP_READ, make_line(1, 16 + frame, index));
      end
    end
    wait_idle();
    first        = seq_counter;
    stream_start = cycle;
    for (int k = 0; k < 64; k++) begin
      request(OP_READ, make_line(1, 16 + k % 4, (k / 4) % 16));
    end
    wait_idle();
    // Every read is an HBM hit dispatched three edges after E0, one per cycle
    for (int k = 0; k < 64; k++) begin
      int id;
      id = (first + k) % 4096;
      if (request_dispatch[id] - request_e0[id] != 3) begin
        fail($sformatf("hit %0d took %0d edges from E0 to dispatch", k, request_dispatch[id] - request_e0[id]));
      end
      if (k > 0 && request_dispatch[id] != request_dispatch[(first + k - 1) % 4096] + 1) begin
        fail($sformatf("bubble before hit %0d", k));
      end
    end
  endtask

  task automatic test_same_set_writes();
    $display("lookup_tb: back-to-back writes to one set");
    // Frames 16 and 16 + 256 + 512 share set 16, so the writes hit one way
    // and then another way of the same set in consecutive cycles.
    request(OP_READ, make_line(1, 16 + 256, 0));
    request(OP_READ, make_line(1, 16 + 512, 0));
    wait_idle();
    for (int index = 0; index < 8; index++) begin
      request(OP_WRITE, make_line(1, 16, index));
    end
    for (int index = 0; index < 8; index++) begin
      request(OP_WRITE, make_line(1, 16 + 256, index));
      request(OP_WRITE, make_line(1, 16 + 512, index));
    end
    wait_idle();
    expect_dirty(16, 16'h00ff);
    expect_dirty(16 + 256, 16'h00ff);
    expect_dirty(16 + 512, 16'h00ff);
    for (int index = 0; index < 8; index++) begin
      request(OP_READ, make_line(1, 16, index));
      request(OP_READ, make_line(1, 16 + 256, index));
    end
    wait_idle();
  endtask

  task automatic test_write_queue_stall();
    int start;
    int lookups_before;
    $display("lookup_tb: write queue stall rule");
    for (int set = 32; set < 48; set++) begin
      request(OP_READ, make_line(1, set, 0));
    end
    wait_idle();
    start = cycle;
    for (int round = 0; round < 4; round++) begin
      for (int set = 32; set < 48; set++) begin
        request(OP_WRITE, make_line(1, set, 1 + round));
      end
    end
    wait_idle();
    for (int set = 32; set < 48; set++) begin
      expect_dirty(set, 16'h001e);
    end
    $display("lookup_tb:   64 writes to 16 sets, each a tag update, took %0d cycles", cycle - start);
  endtask

  // A younger write to another sector of the frame must not be replaced in
  // while a read of the old sector still waits for its fill.
  task automatic test_cex_replace_younger_fill();
    int read_id;
    int write_id;
    $display("lookup_tb: replacement against a pending fill");
    for (int variant = 0; variant < 2; variant++) begin
      int frame;
      frame = 72 + variant;
      request(OP_WRITE, make_line(5, frame, 5));
      wait_idle();
      fill_latency = (variant == 0) ? 300 : 40;
      read_id = seq_counter % 4096;
      request(OP_READ, make_line(5, frame, 0));
      gap(variant * 3);
      write_id = seq_counter % 4096;
      request(OP_WRITE, make_line(6, frame, 0));
      request(OP_READ, make_line(6, frame, 0));
      wait_idle();
      fill_latency = 20;
      if (request_dispatch[write_id] < request_dispatch[read_id] + (variant == 0 ? 300 : 40)) begin
        fail("the replacement went ahead of the older fill");
      end
      request(OP_READ, make_line(5, frame, 5));
      request(OP_READ, make_line(6, frame, 0));
      request(OP_READ, make_line(5, frame, 0));
      wait_idle();
    end
  endtask

  // A replacement that takes a frame-table entry last used by another frame
  // must still wait for a fill pending in its own frame.
  task automatic test_cex_replace_reused_entry();
    int read_id;
    int write_id;
    $display("lookup_tb: replacement in a frame-table entry of another frame");
    for (int spacing = 0; spacing < 4; spacing++) begin
      int frame;
      frame = 74 + spacing;
      request(OP_WRITE, make_line(5, frame, 5));
      wait_idle();

      // The fetch of another frame leaves that frame in the first table entry
      request(OP_READ, make_line(5, frame + 512, 0));
      wait_idle();

      fill_latency = 100;
      read_id = seq_counter % 4096;
      request(OP_READ, make_line(5, frame, 0));
      gap(spacing);
      write_id = seq_counter % 4096;
      request(OP_WRITE, make_line(6, frame, 0));
      wait_idle();
      fill_latency = 20;
      if (request_dispatch[write_id] < request_dispatch[read_id] + 100) begin
        fail("the replacement went ahead of the older fill");
      end

      request(OP_READ, make_line(6, frame, 0));
      request(OP_READ, make_line(5, frame, 5));
      request(OP_READ, make_line(5, frame, 0));
      wait_idle();
    end
  endtask

  // A write hit to a frame that becomes the victim of an install in flight
  // must not lose its dirty bit.
  task automatic test_cex_victim_replaced();
    $display("lookup_tb: write hit to the victim of a pending install");
    meta_latency = 40;
    for (int delay = 0; delay < 12; delay++) begin
      int set;
      set = 80 + delay;
      request(OP_WRITE, make_line(1, set, 1));
      wait_idle();
      for (int k = 1; k < 4; k++) request(OP_READ, make_line(1, set + 256 * k, 0));
      wait_idle();
      request(OP_READ, make_line(1, set + 1024, 0));
      gap(delay * 4);
      request(OP_WRITE, make_line(1, set, 7));
      wait_idle();
      request(OP_READ, make_line(1, set, 1));
      request(OP_READ, make_line(1, set, 7));
      wait_idle();
    end
    meta_latency = 16;
  endtask

  // An injected error in a word that has a newer update pending must not be
  // corrected over that update.
  task automatic test_cex_ecc_stale_correction();
    $display("lookup_tb: correction of a stale tag word");
    for (int variant = 0; variant < 6; variant++) begin
      int frame;
      frame = 96 + variant;
      request(OP_READ, make_line(1, frame + 256, 0));
      request(OP_READ, make_line(1, frame + 512, 0));
      for (int index = 8; index < 16; index++) request(OP_READ, make_line(1, frame, index));
      wait_idle();
      ecc_inject_mode <= 2'd1;
      request(OP_WRITE, make_line(1, frame, 2));
      gap(variant);
      request(OP_WRITE, make_line(1, frame, 3));
      for (int k = 0; k < 30; k++) begin
        if (k % 3 == 0) request(OP_READ, make_line(1, frame, 8 + k % 8));
        else request(OP_READ, make_line(1, frame + 256 * (k % 3), 0));
      end
      wait_idle();
      if (ecc_inject_mode != '0) fail("injection not used");
      expect_dirty(frame, 16'h000c);
      request(OP_READ, make_line(1, frame, 2));
      request(OP_READ, make_line(1, frame, 3));
      wait_idle();
    end
  endtask

  // A replacement must wait for a younger hit that still holds its entry,
  // or the hit's line would go to writeback under it.
  task automatic test_cex_replace_younger_hit();
    int frame;
    $display("lookup_tb: replacement against a younger hit");
    frame = 160;
    request(OP_WRITE, make_line(2, frame, 0));
    wait_idle();
    ack_latency_min = 150;
    ack_latency_max = 150;
    request(OP_WRITE, make_line(3, frame, 0));
    request(OP_READ, make_line(2, frame, 0));
    hbm_free_delay = 200;
    request(OP_READ, make_line(3, frame, 0));
    gap(2);
    hbm_free_delay = 0;
    wait_idle();
    ack_latency_min = 20;
    ack_latency_max = 60;
  endtask

  // Requests to two sectors of one frame, back to back, must all complete.
  task automatic test_cex_sector_pingpong();
    $display("lookup_tb: alternating sectors of one frame");
    for (int k = 0; k < 24; k++) begin
      request((k % 5 == 0) ? OP_WRITE : OP_READ, make_line(10 + k % 2, 170, k % 3));
    end
    wait_idle();
  endtask

  // A line still in the writeback table must not be read from main memory
  // by a lookup that comes after the replacements have finished.
  task automatic test_cex_writeback_after_check();
    int frame;
    $display("lookup_tb: lookup of a line in the writeback table");
    frame = 150;
    ack_latency_min = 300;
    ack_latency_max = 300;
    request(OP_WRITE, make_line(7, frame, 5));
    wait_idle();
    request(OP_READ, make_line(8, frame, 0));
    gap(60);
    request(OP_READ, make_line(7, frame, 1));
    gap(60);
    request(OP_READ, make_line(7, frame, 5));
    wait_idle();
    // The replacement back to the old sector is made for the line itself
    frame = 151;
    request(OP_WRITE, make_line(7, frame, 5));
    wait_idle();
    request(OP_READ, make_line(8, frame, 0));
    gap(60);
    request(OP_READ, make_line(7, frame, 5));
    wait_idle();
    ack_latency_min = 20;
    ack_latency_max = 60;
  endtask

  // The pseudo-LRU way is skipped while its frame waits for a fill.
  task automatic test_victim_pinned();
    int set;
    $display("lookup_tb: install skips a way with a fill pending");
    set = 140;
    for (int k = 0; k < 4; k++) request(OP_READ, make_line(1, set + 256 * k, 0));
    wait_idle();
    fill_latency = 200;
    request(OP_READ, make_line(1, set, 3));
    gap(4);
    for (int k = 1; k < 4; k++) request(OP_READ, make_line(1, set + 256 * k, 0));
    gap(4);
    request(OP_READ, make_line(1, set + 1024, 0));
    gap(100);
    if (find_way(set) < 0) fail("the way with a fill pending was evicted");
    if (find_way(set + 1024) < 0) fail("the install did not happen");
    wait_idle();
    fill_latency = 20;
  endtask

  // Ways a, b, c, d are used in that order and a again, so the tree
  // pseudo-LRU points at c, which the next install replaces.
  task automatic test_replacement_order();
    int set;
    $display("lookup_tb: pseudo-LRU victim");
    set = 180;
    for (int k = 0; k < 4; k++) begin
      request(OP_READ, make_line(1, set + 256 * k, 0));
      wait_idle();
    end
    request(OP_READ, make_line(1, set, 1));
    wait_idle();
    request(OP_READ, make_line(1, set + 1024, 0));
    wait_idle();
    if (find_way(set + 512) >= 0) fail("the pseudo-LRU way was not the victim");
    if (find_way(set) < 0 || find_way(set + 256) < 0 || find_way(set + 768) < 0) fail("a recently used way was evicted");
  endtask

  // With a large ratio, clean read hits go to the fabric without a fill.
  task automatic test_steering();
    int fabric_before;
    $display("lookup_tb: steering of clean hits");
    steer_ratio   <= 8'd255;
    steer_enable  <= 1'b1;
    fabric_before = fabric_dispatches - fill_dispatches;
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 64; k++) request(OP_READ, make_line(1, 16 + k % 4, (k / 4) % 16));
    end
    wait_idle();
    $display("lookup_tb:   %0d of 512 clean hits steered", fabric_dispatches - fill_dispatches - fabric_before);
    if (fabric_dispatches - fill_dispatches == fabric_before) fail("no clean hit was steered to the fabric");
    if (steer_credit > 16'd1023) fail("steering credit above its limit");
    steer_enable <= 1'b0;
    steer_ratio  <= 8'd16;
    gap(2);
  endtask

  task automatic test_errors();
    int id;
    int unsigned counted;
    $display("lookup_tb: decode errors and double-bit tag error");
    id = seq_counter % 4096;
    request(OP_READ, make_line(1, 200, 0), ST_SLICE);
    request(2'd2, make_line(1, 200, 1), ST_UNSUPPORTED);
    wait_idle();
    // The injected double error flips frame-tag bits 0 and 1, so frame 201's
    // entry reads as frame 969's. A lookup of 969, which no other way holds,
    // finds its metadata lost and is served by main memory with status 2.
    // Frame 201 then meets no entry of its own and fetches its older word.
    request(OP_READ, make_line(1, 201, 0));
    wait_idle();
    ecc_inject_mode <= 2'd2;
    counted = uncorrected_seen;
    request(OP_WRITE, make_line(1, 201, 4));
    wait_idle();
    last_write.delete(longint'(make_line(1, 201, 4)));
    id = seq_counter % 4096;
    request(OP_READ, make_line(1, 969, 4));
    wait_idle();
    if (!request_meta[id]) fail("lookup of the frame a damaged entry names was not given status 2");
    if (uncorrected_seen != counted + 1) fail("double error not counted once");
    id = seq_counter % 4096;
    request(OP_READ, make_line(1, 201, 4));
    wait_idle();
    if (request_meta[id]) fail("lookup of the frame that owned a damaged entry was given status 2");

    // Frame 202's damaged entry reads as frame 970, which another way holds.
    // A write to 970 goes on with that way.
    request(OP_READ, make_line(1, 970, 0));
    request(OP_READ, make_line(1, 202, 0));
    wait_idle();
    ecc_inject_mode <= 2'd2;
    request(OP_WRITE, make_line(1, 202, 4));
    wait_idle();
    last_write.delete(longint'(make_line(1, 202, 4)));
    id = seq_counter % 4096;
    request(OP_WRITE, make_line(1, 970, 0));
    request(OP_READ, make_line(1, 970, 0));
    wait_idle();
    if (request_meta[id]) fail("write to a frame held by a good way was given status 2");
    if (uncorrected_seen != counted + 2) fail("second double error not counted once");

    // Frame 203's damaged entry reads as frame 971. A write to frame 459 of
    // the same set meets it as another frame's entry and completes normally.
    request(OP_READ, make_line(1, 203, 0));
    wait_idle();
    ecc_inject_mode <= 2'd2;
    request(OP_WRITE, make_line(1, 203, 4));
    wait_idle();
    last_write.delete(longint'(make_line(1, 203, 4)));
    id = seq_counter % 4096;
    request(OP_WRITE, make_line(1, 459, 0));
    request(OP_READ, make_line(1, 459, 0));
    wait_idle();
    if (request_meta[id]) fail("write that met another frame's damaged entry was given status 2");
    if (uncorrected_seen != counted + 3) fail("third double error not counted once");
  endtask

  task automatic test_random(input int count, input int seed);
    int unsigned state;
    $display("lookup_tb: random mix of %0d requests", count);
    if ($value$plusargs("meta_latency=%d", meta_latency)) begin
      $display("lookup_tb:   metadata latency %0d", meta_latency);
    end
    state = seed;
    random_space = 1'b1;
    random_ready = 1'b1;
    ack_latency_min = 10;
    ack_latency_max = 120;
    for (int k = 0; k < count; k++) begin
      int sector;
      int frame;
      int index;
      logic [1:0] op;
      sector = $urandom_range(0, 2);
      frame  = 120 + 256 * $urandom_range(0, 5) + $urandom_range(0, 1);
      index  = $urandom_range(0, 3);
      op     = ($urandom_range(0, 2) == 0) ? OP_WRITE : OP_READ;
      steer_enable <= ($urandom_range(0, 3) == 0);
      request(op, make_line(sector, frame, index));
      if ($urandom_range(0, 3) == 0) gap($urandom_range(0, 6));
      if ($urandom_range(0, 200) == 0) ecc_inject_mode <= 2'd1;
    end
    steer_enable <= 1'b0;
    wait_idle(100000);
    random_space = 1'b0;
    random_ready = 1'b0;
  endtask

  // MAIN
  initial begin
    errors          = 0;
    sent            = 0;
    completed       = 0;
    version         = 0;
    seq_counter     = 0;
    fill_latency    = 20;
    hbm_free_delay  = 0;
    meta_latency    = 16;
    foreach (held_busy[entry]) held_busy[entry] = 1'b0;
    ack_latency_min = 20;
    ack_latency_max = 60;
    random_space    = 1'b0;
    random_ready    = 1'b0;
    check_data      = 1'b1;
    overflow_seen   = 0;
    miss_commands   = '{0, 0, 0, 0};
    corrected_seen  = 0;
    uncorrected_seen = 0;
    foreach (request_open[id]) request_open[id] = 1'b0;
    reset_core();
    initialize(256);

    test_hit_stream();
    test_same_set_writes();
    test_write_queue_stall();
    test_cex_replace_younger_fill();
    test_cex_replace_reused_entry();
    test_cex_replace_younger_hit();
    test_cex_victim_replaced();
    test_cex_ecc_stale_correction();
    test_cex_writeback_after_check();
    test_cex_sector_pingpong();
    test_victim_pinned();
    test_replacement_order();
    test_steering();
    flush_and_check();

    reset_core();
    initialize(256);
    last_write.delete();
    last_seq.delete();
    main_data.delete();
    hbm_data.delete();
    test_errors();
    test_random(3000, 1);
    flush_and_check();

    $display("lookup_tb: %0d requests, %0d HBM, %0d fabric (%0d fills), %0d corrected, %0d uncorrected",
             sent, hbm_dispatches, fabric_dispatches, fill_dispatches, corrected_seen, uncorrected_seen);
    $display("lookup_tb: miss port: %0d metadata reads, %0d metadata writes, %0d writeback reads, %0d initialization writes",
             miss_commands[0], miss_commands[1], miss_commands[2], miss_commands[3]);
    if (errors == 0) begin
      $display("lookup_tb: PASS");
    end else begin
      $display("lookup_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("lookup_tb: FAIL (time-out)");
    $finish;
  end

endmodule
