// One slice of the memory-side HBM cache controller.
module msc_slice #(
  parameter int REQ_DEPTH = 16
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         rd_fclk0,
  input  logic         rd_fclk1,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  output logic         wr_fclk0,
  output logic         wr_fclk1,

  // MESH REQUEST
  input  logic         mesh_req_valid,
  input  logic [63:0]  mesh_req_hdr,
  input  logic         mesh_req_data_valid,
  input  logic [255:0] mesh_req_data,
  output logic         mesh_req_credit,

  // MESH RESPONSE
  output logic         mesh_rsp_valid,
  output logic [15:0]  mesh_rsp_hdr,
  output logic [511:0] mesh_rsp_data,
  input  logic         mesh_rsp_credit,

  // PSEUDO-CHANNEL 0
  input  logic         pc0_rd_valid,
  input  logic [255:0] pc0_rd_data,
  output logic         pc0_wr_valid,
  output logic [47:0]  pc0_wr_cmd,
  output logic [255:0] pc0_wr_data,

  // PSEUDO-CHANNEL 1
  input  logic         pc1_rd_valid,
  input  logic [255:0] pc1_rd_data,
  output logic         pc1_wr_valid,
  output logic [47:0]  pc1_wr_cmd,
  output logic [255:0] pc1_wr_data,

  // FABRIC REQUEST
  output logic         fab_req_valid,
  output logic [63:0]  fab_req_hdr,
  output logic         fab_req_data_valid,
  output logic [255:0] fab_req_data,
  input  logic         fab_req_credit,

  // FABRIC RESPONSE
  input  logic         fab_rsp_valid,
  input  logic [15:0]  fab_rsp_hdr,
  input  logic [255:0] fab_rsp_data,
  output logic         fab_rsp_credit,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);


  import msc_pkg::*;

  // CORE RESET
  logic rst_n;

  msc_reset_sync u_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_n)
  );

  // CONFIGURATION AND STATUS
  logic                        enable;
  logic                        steer_enable;
  logic [4:0]                  slice_number;
  logic [16:0]                 init_base;
  logic [17:0]                 init_count;
  logic [7:0]                  steer_ratio;
  logic [3:0]                  steer_interval_log2;
  logic [1:0]                  ecc_inject_mode;
  logic                        ecc_inject_used;
  logic                        init_start;
  logic                        flush_start;
  logic                        init_busy;
  logic                        init_done;
  logic                        flush_busy;
  logic                        flush_done;
  logic                        idle;
  logic [1:0]                  corrected_event;
  logic [1:0]                  uncorrected_event;
  logic [1:0][FRAME_BITS-1:0]  error_frame;
  logic                        stray_event;
  logic                        lookup_event;
  logic                        hit_event;
  logic [31:0]                 hbm_lines_last;
  logic [31:0]                 fabric_lines_last;
  logic [15:0]                 steer_credit;

  // REQUEST ENTRY
  logic                        new_valid;
  logic                        new_pick_valid;
  logic [SET_BITS-1:0]         new_pick_set;
  logic [1:0]                  new_op;
  logic [ID_BITS-1:0]          new_id;
  logic [LA_BITS-1:0]          new_line;
  logic [1:0]                  new_status;
  logic [ENTRY_BITS-1:0]       alloc_entry;
  logic [ENTRY_BITS:0]         free_entries;
  logic                        wbuf_write_valid;
  logic                        wbuf_write_beat;
  logic [ENTRY_BITS-1:0]       wbuf_write_line;
  logic [BEAT_BITS-1:0]        wbuf_write_data;

  // QUEUE AND TAG PIPELINE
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

  // MISS CONTROL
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
  logic [FRAME_BITS-1:0]       held_frame;
  logic                        held;
  logic                        miss_idle;
  logic                        lookup_hold;
  logic                        queue_settled;
  logic                        miss_valid;
  logic                        miss_ready;
  logic [1:0]                  miss_kind;
  logic                        miss_channel;
  logic [HADDR_BITS-1:0]       miss_address;
  logic [63:0]                 miss_word;
  logic [7:0]                  miss_mask;
  logic [WB_BITS-1:0]          miss_tag;
  logic [LA_BITS-5:0]          writeback_base;
  logic [LA_BITS-1:0]          miss_line;
  logic [1:0]                  meta_valid;
  logic [1:0][WB_BITS-1:0]     meta_tag;
  logic [1:0][LINE_BITS-1:0]   meta_line;
  logic                        writeback_ack_valid;
  logic [WB_BITS-1:0]          writeback_ack_index;

  // STEERING
  logic                        credit_ge1;
  logic                        credit_ge2;
  logic                        credit_use;
  logic [1:0]                  hbm_lines;
  logic [1:0]                  fabric_lines;

  // DISPATCH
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
  logic                        hbm_space;
  logic                        fabric_space;
  logic                        egress_space;

  // READ BUFFER SLOTS AND PORTS
  logic [2:0]                  slot_request;
  logic [2:0]                  slot_grant;
  logic [2:0][SLOT_BITS-1:0]   slot_index;
  logic [2:0]                  slot_respond;
  logic [2:0][ID_BITS-1:0]     slot_id;
  logic [2:0][1:0]             slot_status;
  logic                        slot_fill;
  logic                        slot_fill_channel;
  logic [HADDR_BITS-1:0]       slot_fill_address;
  logic [ENTRY_BITS-1:0]       slot_fill_entry;
  logic [1:0]                  slot_writeback;
  logic [1:0][WB_BITS-1:0]     slot_writeback_index;
  logic [1:0]                  channel_beat_valid;
  logic [1:0][SLOT_BITS-1:0]   channel_beat_slot;
  logic [1:0]                  channel_beat_upper;
  logic [1:0][BEAT_BITS-1:0]   channel_beat_data;
  logic [1:0]                  channel_meta_lower;
  logic [1:0][BEAT_BITS-1:0]   meta_lower_data;
  logic                        fabric_beat_valid;
  logic [SLOT_BITS-1:0]        fabric_beat_slot;
  logic                        fabric_beat_upper;
  logic [BEAT_BITS-1:0]        fabric_beat_data;
  logic                        response_valid;
  logic                        response_ready;
  logic [ID_BITS-1:0]          response_id;
  logic [1:0]                  response_status;
  logic [LINE_BITS-1:0]        response_data;
  logic                        fill_valid;
  logic                        fill_ready;
  logic [SLOT_BITS-1:0]        fill_slot;
  logic                        fill_channel;
  logic [HADDR_BITS-1:0]       fill_address;
  logic [ENTRY_BITS-1:0]       fill_entry;
  logic                        writeback_valid;
  logic                        writeback_ready;
  logic [SLOT_BITS-1:0]        writeback_slot;
  logic [LA_BITS-1:0]          writeback_line;
  logic [WB_BITS-1:0]          writeback_index;
  logic [2:0]                  half_read_valid;
  logic [2:0][SLOT_BITS-1:0]   half_read_slot;
  logic [2:0]                  half_read_upper;
  logic [2:0]                  half_read_grant;
  logic [2:0][BEAT_BITS-1:0]   half_read_data;
  logic [1:0]                  bank_quiet;
  logic [1:0]                  bank_reserved;
  logic [1:0]                  bank_reserved_fabric;
  logic [1:0][5:0]             bank_reserved_slot;

  // WRITE BUFFER PORTS
  logic [1:0]                  wbuf_read_valid;
  logic [1:0][ENTRY_BITS-1:0]  wbuf_read_line;
  logic [1:0]                  wbuf_read_upper;
  logic [1:0][BEAT_BITS-1:0]   wbuf_read_data;

  // LANES AND COMPLETIONS
  logic [1:0]                  lane_valid;
  logic [1:0][47:0]            lane_cmd;
  logic [1:0][BEAT_BITS-1:0]   lane_data;
  logic [1:0]                  beat_valid;
  logic [1:0][BEAT_BITS-1:0]   beat_data;
  logic [2:0]                  done_valid;
  logic [2:0][ID_BITS-1:0]     done_id;
  logic [2:0][1:0]             done_status;

  // REGISTERS
  csr u_csr (
    .core_clk            (core_clk),
    .ctl_clk             (ctl_clk),
    .rst_n               (rst_n),
    .ctl_rst_n           (ctl_rst_n),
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

  // MESH REQUEST PORT
  mesh_ingress u_mesh_ingress (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .mesh_req_valid      (mesh_req_valid),
    .mesh_req_hdr        (mesh_req_hdr),
    .mesh_req_data_valid (mesh_req_data_valid),
    .mesh_req_data       (mesh_req_data),
    .mesh_req_credit     (mesh_req_credit),
    .enable              (enable),
    .slice_number        (slice_number),
    .new_valid           (new_valid),
    .new_op              (new_op),
    .new_id              (new_id),
    .new_line            (new_line),
    .new_status          (new_status),
    .new_pick_valid      (new_pick_valid),
    .new_pick_set        (new_pick_set),
    .alloc_entry         (alloc_entry),
    .free_entries        (free_entries),
    .wbuf_write_valid    (wbuf_write_valid),
    .wbuf_write_beat     (wbuf_write_beat),
    .wbuf_write_line     (wbuf_write_line),
    .wbuf_write_data     (wbuf_write_data)
  );

  // REQUEST QUEUE
  req_queue #(
    .REQ_DEPTH (REQ_DEPTH)
  ) u_req_queue (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .slice_number        (slice_number),
    .new_valid           (new_valid),
    .new_pick_valid      (new_pick_valid),
    .new_pick_set        (new_pick_set),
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

  // TAG PIPELINE
  tag_pipe u_tag_pipe (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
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

  // STEERING
  steer u_steer (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .steer_ratio         (steer_ratio),
    .steer_interval_log2 (steer_interval_log2),
    .hbm_lines           (hbm_lines),
    .fabric_lines        (fabric_lines),
    .credit_use          (credit_use),
    .credit_ge1          (credit_ge1),
    .credit_ge2          (credit_ge2),
    .hbm_lines_last      (hbm_lines_last),
    .fabric_lines_last   (fabric_lines_last),
    .steer_credit        (steer_credit)
  );

  // MISS CONTROL
  miss_ctl u_miss_ctl (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .slice_number        (slice_number),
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
    .writeback_base      (writeback_base),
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

  // HBM COMMANDS
  hbm_cmd u_hbm_cmd (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .dispatch_read        (dispatch_hbm_read),
    .dispatch_write       (dispatch_hbm_write),
    .dispatch_entry       (dispatch_entry),
    .dispatch_id          (dispatch_id),
    .dispatch_line        (dispatch_line),
    .dispatch_status      (dispatch_status),
    .space                (hbm_space),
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
    .slot_request         (slot_request[1:0]),
    .slot_grant           (slot_grant[1:0]),
    .slot_index           (slot_index[1:0]),
    .slot_respond         (slot_respond[1:0]),
    .slot_id              (slot_id[1:0]),
    .slot_status          (slot_status[1:0]),
    .slot_writeback       (slot_writeback),
    .slot_writeback_index (slot_writeback_index),
    .half_read_valid      (half_read_valid[1:0]),
    .half_read_slot       (half_read_slot[1:0]),
    .half_read_upper      (half_read_upper[1:0]),
    .half_read_grant      (half_read_grant[1:0]),
    .half_read_data       (half_read_data[1:0]),
    .wbuf_read_valid      (wbuf_read_valid[0]),
    .wbuf_read_line       (wbuf_read_line[0]),
    .wbuf_read_upper      (wbuf_read_upper[0]),
    .wbuf_write_valid     (wbuf_write_valid),
    .wbuf_write_beat      (wbuf_write_beat),
    .wbuf_read_data       (wbuf_read_data[0]),
    .lane_valid           (lane_valid),
    .lane_cmd             (lane_cmd),
    .lane_data            (lane_data),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .channel_beat_valid   (channel_beat_valid),
    .channel_beat_slot    (channel_beat_slot),
    .channel_beat_upper   (channel_beat_upper),
    .channel_beat_data    (channel_beat_data),
    .channel_meta_lower   (channel_meta_lower),
    .meta_lower_data      (meta_lower_data),
    .free_valid           (free_valid[1:0]),
    .free_entry           (free_entry[1:0]),
    .done_valid           (done_valid[1:0]),
    .done_id              (done_id[1:0]),
    .done_status          (done_status[1:0]),
    .hbm_lines            (hbm_lines)
  );

  // READ LANES
  pc_rd u_pc_rd0 (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .core_rst_pin_n (core_rst_n),
    .rd_fclk        (rd_fclk0),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .rd_valid       (pc0_rd_valid),
    .rd_data        (pc0_rd_data),
    .beat_valid     (beat_valid[0]),
    .beat_data      (beat_data[0])
  );

  pc_rd u_pc_rd1 (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .core_rst_pin_n (core_rst_n),
    .rd_fclk        (rd_fclk1),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .rd_valid       (pc1_rd_valid),
    .rd_data        (pc1_rd_data),
    .beat_valid     (beat_valid[1]),
    .beat_data      (beat_data[1])
  );

  // WRITE LANES
  pc_wr u_pc_wr0 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .scan_mode  (scan_mode),
    .lane_valid (lane_valid[0]),
    .lane_cmd   (lane_cmd[0]),
    .lane_data  (lane_data[0]),
    .wr_valid   (pc0_wr_valid),
    .wr_cmd     (pc0_wr_cmd),
    .wr_data    (pc0_wr_data),
    .wr_fclk    (wr_fclk0)
  );

  pc_wr u_pc_wr1 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .scan_mode  (scan_mode),
    .lane_valid (lane_valid[1]),
    .lane_cmd   (lane_cmd[1]),
    .lane_data  (lane_data[1]),
    .wr_valid   (pc1_wr_valid),
    .wr_cmd     (pc1_wr_cmd),
    .wr_data    (pc1_wr_data),
    .wr_fclk    (wr_fclk1)
  );

  // READ BUFFER
  rbuf #(
    .REQ_DEPTH (REQ_DEPTH)
  ) u_rbuf (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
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
    .channel_meta_lower   (channel_meta_lower),
    .meta_lower_data      (meta_lower_data),
    .fabric_beat_valid    (fabric_beat_valid),
    .fabric_beat_slot     (fabric_beat_slot),
    .fabric_beat_upper    (fabric_beat_upper),
    .fabric_beat_data     (fabric_beat_data),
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
    .half_read_data       (half_read_data),
    .bank_quiet           (bank_quiet),
    .bank_reserved        (bank_reserved),
    .bank_reserved_fabric (bank_reserved_fabric),
    .bank_reserved_slot   (bank_reserved_slot)
  );

  // WRITE BUFFER
  wbuf u_wbuf (
    .clk              (core_clk),
    .wbuf_write_valid (wbuf_write_valid),
    .wbuf_write_beat  (wbuf_write_beat),
    .wbuf_write_line  (wbuf_write_line),
    .wbuf_write_data  (wbuf_write_data),
    .wbuf_read_valid  (wbuf_read_valid),
    .wbuf_read_line   (wbuf_read_line),
    .wbuf_read_upper  (wbuf_read_upper),
    .wbuf_read_data   (wbuf_read_data)
  );

  // MESH RESPONSE PORT
  mesh_egress #(
    .REQ_DEPTH (REQ_DEPTH)
  ) u_mesh_egress (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_hdr    (mesh_rsp_hdr),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_credit (mesh_rsp_credit),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_id     (response_id),
    .response_status (response_status),
    .response_data   (response_data),
    .done_valid      (done_valid),
    .done_id         (done_id),
    .done_status     (done_status),
    .dispatch_error  (dispatch_error),
    .dispatch_kind   (dispatch_kind),
    .dispatch_entry  (dispatch_entry),
    .dispatch_id     (dispatch_id),
    .dispatch_status (dispatch_status),
    .space           (egress_space),
    .free_valid      (free_valid[3]),
    .free_entry      (free_entry[3])
  );

  // FABRIC PORT
  // The line of an offered writeback is that of its writeback-table entry.
  assign writeback_line = {writeback_base, writeback_index};

  fab_port u_fab_port (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .fab_req_valid       (fab_req_valid),
    .fab_req_hdr         (fab_req_hdr),
    .fab_req_data_valid  (fab_req_data_valid),
    .fab_req_data        (fab_req_data),
    .fab_req_credit      (fab_req_credit),
    .fab_rsp_valid       (fab_rsp_valid),
    .fab_rsp_hdr         (fab_rsp_hdr),
    .fab_rsp_data        (fab_rsp_data),
    .fab_rsp_credit      (fab_rsp_credit),
    .dispatch_fabric     (dispatch_fabric),
    .dispatch_kind       (dispatch_kind),
    .dispatch_entry      (dispatch_entry),
    .dispatch_id         (dispatch_id),
    .dispatch_line       (dispatch_line),
    .dispatch_status     (dispatch_status),
    .dispatch_fill       (dispatch_fill),
    .space               (fabric_space),
    .slot_request        (slot_request[2]),
    .slot_grant          (slot_grant[2]),
    .slot_index          (slot_index[2]),
    .slot_respond        (slot_respond[2]),
    .slot_id             (slot_id[2]),
    .slot_status         (slot_status[2]),
    .slot_fill           (slot_fill),
    .slot_fill_channel   (slot_fill_channel),
    .slot_fill_address   (slot_fill_address),
    .slot_fill_entry     (slot_fill_entry),
    .fabric_beat_valid   (fabric_beat_valid),
    .fabric_beat_slot    (fabric_beat_slot),
    .fabric_beat_upper   (fabric_beat_upper),
    .fabric_beat_data    (fabric_beat_data),
    .writeback_valid     (writeback_valid),
    .writeback_ready     (writeback_ready),
    .writeback_slot      (writeback_slot),
    .writeback_line      (writeback_line),
    .writeback_index     (writeback_index),
    .half_read_valid     (half_read_valid[2]),
    .half_read_slot      (half_read_slot[2]),
    .half_read_upper     (half_read_upper[2]),
    .bank_quiet          (bank_quiet),
    .bank_reserved       (bank_reserved),
    .bank_reserved_fabric (bank_reserved_fabric),
    .bank_reserved_slot  (bank_reserved_slot),
    .half_read_data      (half_read_data[2]),
    .wbuf_read_valid     (wbuf_read_valid[1]),
    .wbuf_read_line      (wbuf_read_line[1]),
    .wbuf_read_upper     (wbuf_read_upper[1]),
    .wbuf_write_valid    (wbuf_write_valid),
    .wbuf_write_beat     (wbuf_write_beat),
    .hbm_wbuf_valid      (wbuf_read_valid[0]),
    .hbm_wbuf_upper      (wbuf_read_upper[0]),
    .wbuf_read_data      (wbuf_read_data[1]),
    .free_valid          (free_valid[2]),
    .free_entry          (free_entry[2]),
    .done_valid          (done_valid[2]),
    .done_id             (done_id[2]),
    .done_status         (done_status[2]),
    .writeback_ack_valid (writeback_ack_valid),
    .writeback_ack_index (writeback_ack_index),
    .stray_event         (stray_event),
    .fabric_lines        (fabric_lines)
  );

  // SCAN
  // The chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
