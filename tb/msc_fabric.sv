`timescale 1ns/1ps

// Fabric link end and main memory: out-of-order returns, credits, acknowledges and injected strays.
module msc_fabric
  import msc_pkg::*;
  import msc_tb_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  longint         cycle,

  input  logic           fab_req_valid,
  input  logic [63:0]    fab_req_hdr,
  input  logic           fab_req_data_valid,
  input  logic [255:0]   fab_req_data,
  output logic           fab_req_credit,

  output logic           fab_rsp_valid,
  output logic [15:0]    fab_rsp_hdr,
  output logic [255:0]   fab_rsp_data,
  input  logic           fab_rsp_credit
);

  // EPOCH FIELD
  // The epoch is echoed as a whole: bit 0 and bits 55:50 of the request header
  // return in bit 8 and bits 15:10 of the response header.
  localparam int EPOCH_BITS = 7;

  typedef logic [EPOCH_BITS-1:0] epoch_t;

  function automatic epoch_t request_epoch(input logic [63:0] header);
    return {header[55:50], header[9]};
  endfunction

  function automatic logic [15:0] response_header(input logic kind, input logic [6:0] tag, input epoch_t value,
                                                  input logic beat);
    return {value[6:1], beat, value[0], tag, kind};
  endfunction

  typedef struct {
    logic          op;             // 0 read, 1 write
    logic [6:0]    tag;
    epoch_t        epoch;
    line_address_t address;
    longint        ready;
    bit            counted;        // open in the scoreboard
  } pending_t;

  // CONTROLS SET BY THE TEST
  bit armed;
  bit hold_request_credits;
  bit hold_acks;
  bit hold_reads;
  bit deliver_stale;
  bit hold_stale;                  // keep old returns back, and out of the idle test
  int stale_after;                 // new requests to wait for before old returns come
  int request_credit_limit;
  int first_grant;
  int read_latency_min;
  int read_latency_max;
  int ack_latency_min;
  int ack_latency_max;

  // STATE
  pending_t      pending [$];
  pending_t      stale [$];
  pending_t      injected [$];
  bit            read_tags [128];
  bit            write_tags [128];
  int            writes_open [line_address_t];
  int            request_credits;
  int            response_credits;
  int            cycles_since_release;
  int            reset_cycles;
  int            first_credit_cycle;
  bit            epoch_known;
  epoch_t        epoch;
  bit            earlier_known;
  epoch_t        earlier_epoch;    // epoch of the last requests before a reset
  int            releases_since;   // reset releases since those requests
  bit            write_in_progress;
  pending_t      write_entry;
  logic [255:0]  write_beat;
  bit            second_beat;
  logic [15:0]   second_header;
  logic [255:0]  second_data;
  line_address_t second_address;
  bit            second_genuine;
  int            requests_since_reset;

  // STATISTICS
  longint reads_received;
  longint writes_received;
  longint responses_sent;
  longint strays_sent;
  longint stale_sent;
  longint stale_on_open_tag;      // old returns whose tag was open again in the new epoch
  int     stray_expected;

  initial begin
    armed                = 1'b0;
    hold_request_credits = 1'b0;
    hold_acks            = 1'b0;
    hold_reads           = 1'b0;
    deliver_stale        = 1'b0;
    hold_stale           = 1'b0;
    stale_after          = 1;
    request_credit_limit = 63;
    first_grant          = 20;
    read_latency_min     = 20;
    read_latency_max     = 60;
    ack_latency_min      = 10;
    ack_latency_max      = 40;
    for (int tag = 0; tag < 128; tag++) begin
      read_tags[tag]  = 1'b0;
      write_tags[tag] = 1'b0;
    end
    request_credits      = 0;
    response_credits     = 0;
    cycles_since_release = 0;
    reset_cycles         = 0;
    first_credit_cycle   = -1;
    epoch_known          = 1'b0;
    epoch                = '0;
    earlier_known        = 1'b0;
    earlier_epoch        = '0;
    releases_since       = 0;
    write_in_progress    = 1'b0;
    write_beat           = '0;
    second_beat          = 1'b0;
    second_header        = '0;
    second_data          = '0;
    second_address       = '0;
    second_genuine       = 1'b0;
    requests_since_reset = 0;
    reads_received       = 0;
    writes_received      = 0;
    responses_sent       = 0;
    strays_sent          = 0;
    stale_sent           = 0;
    stale_on_open_tag    = 0;
    stray_expected       = 0;
    fab_req_credit       = 1'b0;
    fab_rsp_valid        = 1'b0;
    fab_rsp_hdr          = '0;
    fab_rsp_data         = '0;
  end

  // TEST INTERFACE
  function automatic bit idle();
    return pending.size() == 0 && (stale.size() == 0 || hold_stale) && injected.size() == 0 && !second_beat
           && !write_in_progress;
  endfunction

  function automatic string describe();
    string text;
    text = $sformatf("holds %0d response credits and %0d requests:", response_credits, pending.size());
    foreach (pending[k]) begin
      text = {text, $sformatf(" %s %h tag %0d ready %0d;", pending[k].op ? "write" : "read",
                              pending[k].address, pending[k].tag, pending[k].ready)};
    end
    return text;
  endfunction

  function automatic int open_writes();
    int count;
    count = 0;
    foreach (pending[k]) if (pending[k].op) count++;
    return count;
  endfunction

  function automatic int open_reads();
    int count;
    count = 0;
    foreach (pending[k]) if (!pending[k].op) count++;
    return count;
  endfunction

  function automatic void inject(input logic kind, input logic [6:0] tag, input epoch_t stray_epoch);
    pending_t entry;
    entry.op      = kind;
    entry.tag     = tag;
    entry.epoch   = stray_epoch;
    entry.address = '0;
    entry.ready   = 0;
    entry.counted = 1'b0;
    injected.push_back(entry);
    stray_expected++;
  endfunction

  // A response carrying the tag of an open request but the other epoch.
  function automatic bit inject_stale_on_open(input logic kind);
    foreach (pending[k]) begin
      if (pending[k].op == kind) begin
        inject(kind, pending[k].tag, ~pending[k].epoch);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int free_tag(input logic kind);
    for (int tag = 127; tag >= 0; tag--) begin
      if (kind ? !write_tags[tag] : !read_tags[tag]) return tag;
    end
    return 0;
  endfunction

  // REQUESTS
  task automatic take_request();
    pending_t entry;
    if (request_credits == 0) fail("fabric request sent without a fabric request credit");
    else request_credits--;
    entry.op      = fab_req_hdr[0];
    entry.tag     = fab_req_hdr[8:2];
    entry.epoch   = request_epoch(fab_req_hdr);
    entry.address = fab_req_hdr[49:10];
    entry.counted = 1'b0;
    if (fab_req_hdr[63:56] != 0 || fab_req_hdr[1] != 1'b0) begin
      fail($sformatf("fabric request header %h has reserved bits or op set", fab_req_hdr));
    end
    if (entry.address[8:4] != slice_number[4:0]) begin
      fail($sformatf("fabric request for line %h carries slice %0d, configured %0d",
                     entry.address, entry.address[8:4], slice_number));
    end
    // An epoch that comes back within three resets would let old returns through.
    if (!epoch_known) begin
      if (earlier_known && releases_since <= 3 && entry.epoch == earlier_epoch) begin
        fail($sformatf("fabric request with epoch %0d after %0d core resets, the epoch of the requests before them",
                       entry.epoch, releases_since));
      end
      epoch_known    = 1'b1;
      epoch          = entry.epoch;
      releases_since = 0;
    end else if (entry.epoch != epoch) begin
      fail($sformatf("fabric request with epoch %0d, current epoch %0d", entry.epoch, epoch));
    end
    requests_since_reset++;
    if (entry.op == 1'b0) begin
      reads_received++;
      if (fab_req_data_valid) fail("fabric read request with a data beat");
      if (read_tags[entry.tag]) fail($sformatf("fabric read tag %0d reused while open", entry.tag));
      read_tags[entry.tag] = 1'b1;
      if (writes_open.exists(entry.address)) begin
        fail($sformatf("fabric read of line %h while its write is not acknowledged", entry.address));
      end
      open_fabric_read(entry.address);
      entry.counted = 1'b1;
      entry.ready   = cycle + read_latency_min + random_below(read_latency_max - read_latency_min + 1);
      pending.push_back(entry);
    end else begin
      writes_received++;
      if (!fab_req_data_valid) fail("fabric write request without its first beat");
      if (write_tags[entry.tag]) fail($sformatf("fabric write tag %0d reused while open", entry.tag));
      write_tags[entry.tag] = 1'b1;
      write_entry           = entry;
      write_beat            = fab_req_data;
      write_in_progress     = 1'b1;
    end
  endtask

  task automatic finish_write();
    line_t data;
    data = {fab_req_data, write_beat};
    write_in_progress = 1'b0;
    if (!fab_req_data_valid || fab_req_valid) fail("fabric write second beat missing or joined by a header");
    if (writes_open.exists(write_entry.address)) begin
      fail($sformatf("second fabric write of line %h before the first is acknowledged", write_entry.address));
    end
    writes_open[write_entry.address] = 1;
    main_memory[write_entry.address] = data;
    check_writeback(write_entry.address, data);
    write_entry.ready = cycle + ack_latency_min + random_below(ack_latency_max - ack_latency_min + 1);
    pending.push_back(write_entry);
  endtask

  // RESPONSES
  task automatic send(input pending_t entry, input bit genuine);
    logic [15:0] header;
    line_t       data;
    response_credits--;
    header = response_header(entry.op, entry.tag, entry.epoch, 1'b0);
    fab_rsp_valid <= 1'b1;
    fab_rsp_hdr   <= header;
    responses_sent++;
    if (entry.op == 1'b0) begin
      data = genuine ? main_line(entry.address) : random_line();
      fab_rsp_data <= data[255:0];
      second_beat    = 1'b1;
      second_header  = header | 16'h0200;
      second_data    = data[511:256];
      second_address = entry.address;
      second_genuine = genuine;
    end else begin
      fab_rsp_data <= {8{random32()}};
    end
    if (genuine) begin
      if (entry.op) begin
        write_tags[entry.tag] = 1'b0;
        writes_open.delete(entry.address);
      end else begin
        read_tags[entry.tag] = 1'b0;
        if (entry.counted) close_fabric_read(entry.address);
      end
    end
  endtask

  task automatic respond();
    int choices [$];
    int pick;
    if (injected.size() > 0) begin
      send(injected.pop_front(), 1'b0);
      strays_sent++;
      return;
    end
    if (stale.size() > 0 && deliver_stale && !hold_stale && (requests_since_reset >= stale_after || cycles_since_release > 400)) begin
      if (stale[0].op ? write_tags[stale[0].tag] : read_tags[stale[0].tag]) stale_on_open_tag++;
      send(stale.pop_front(), 1'b0);
      stale_sent++;
      return;
    end
    foreach (pending[k]) begin
      if (pending[k].ready <= cycle && !(pending[k].op && hold_acks) && !(!pending[k].op && hold_reads)) begin
        choices.push_back(k);
      end
    end
    if (choices.size() == 0) return;
    pick = choices[random_below(choices.size())];
    send(pending[pick], 1'b1);
    pending.delete(pick);
  endtask

  always @(posedge core_clk) begin
    fab_req_credit <= 1'b0;
    fab_rsp_valid  <= 1'b0;
    fab_rsp_hdr    <= 16'(random32());
    fab_rsp_data   <= {8{random32()}};

    if (!core_rst_n) begin
      // The link end shares the core reset. Requests already taken stay in the fabric
      // and may come back later with their old epoch.
      request_credits      = 0;
      response_credits     = 0;
      cycles_since_release = 0;
      first_credit_cycle   = -1;
      requests_since_reset = 0;
      write_in_progress    = 1'b0;
      second_beat          = 1'b0;
      reset_cycles++;
      foreach (pending[k]) stale.push_back(pending[k]);
      pending.delete();
      writes_open.delete();
      for (int tag = 0; tag < 128; tag++) begin
        read_tags[tag]  = 1'b0;
        write_tags[tag] = 1'b0;
      end
      if (armed && reset_cycles > 8 && (fab_req_valid || fab_rsp_credit)) begin
        fail("fabric request or response credit while the core is in reset");
      end
    end else begin
      if (reset_cycles > 0) begin
        if (epoch_known) begin
          earlier_known  = 1'b1;
          earlier_epoch  = epoch;
          releases_since = 0;
        end
        epoch_known = 1'b0;
        releases_since++;
      end
      reset_cycles = 0;
      cycles_since_release++;

      if (armed && fab_rsp_credit) begin
        response_credits++;
        if (first_credit_cycle < 0) begin
          first_credit_cycle = cycles_since_release - 1;
          if (first_credit_cycle < 16 || first_credit_cycle > 24) begin
            fail($sformatf("first fabric response credit in cycle %0d after reset", first_credit_cycle));
          end
        end
        if (response_credits > 8) fail($sformatf("slice granted %0d fabric response credits", response_credits));
      end

      if (armed) begin
        if (write_in_progress) finish_write();
        else if (fab_req_valid) take_request();
        else if (fab_req_data_valid) fail("fabric data beat without a write header");
      end

      if (armed && cycles_since_release >= first_grant && !hold_request_credits
          && request_credits < request_credit_limit) begin
        fab_req_credit <= 1'b1;
        request_credits++;
      end

      if (second_beat) begin
        fab_rsp_valid <= 1'b1;
        fab_rsp_hdr   <= second_header;
        fab_rsp_data  <= second_data;
        second_beat    = 1'b0;
        if (second_genuine) note_fabric_arrival(second_address);
      end else if (armed && response_credits > 0) begin
        respond();
      end
    end
  end

endmodule
