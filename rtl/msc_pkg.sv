// Shared sizes, field layouts and inter-unit message types of the slice.
package msc_pkg;

  // SIZES
  localparam int LINE_BITS     = 512;
  localparam int BEAT_BITS     = 256;
  localparam int PA_HI         = 45;
  localparam int LA_BITS       = 40;      // line address, PA[45:6]
  localparam int ID_BITS       = 12;
  localparam int FRAME_BITS    = 20;      // PA[34:15]
  localparam int SECTOR_BITS   = 11;      // PA[45:35]
  localparam int SET_BITS      = 8;       // PA[22:15]
  localparam int FTAG_BITS     = 12;      // PA[34:23]
  localparam int WAYS          = 4;
  localparam int SLOTS         = 128;     // read-buffer lines
  localparam int SLOT_BITS     = 7;
  localparam int WB_ENTRIES    = 16;      // writeback table
  localparam int WB_BITS       = 4;
  localparam int HADDR_BITS    = 24;      // HBM line address within one pseudo-channel
  localparam int MAX_DEPTH     = 32;      // largest REQ_DEPTH
  localparam int ENTRY_BITS    = 5;

  // MESH REQUEST HEADER
  localparam int MREQ_OP_LO    = 0;       // [1:0]
  localparam int MREQ_ID_LO    = 2;       // [13:2]
  localparam int MREQ_LA_LO    = 14;      // [53:14] = PA[45:6]

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  // MESH RESPONSE HEADER
  // [11:0] id, [12] kind (0 read data, 1 write done), [14:13] status, [15] zero
  localparam logic [1:0] ST_OK          = 2'd0;
  localparam logic [1:0] ST_SLICE       = 2'd1;   // slice number mismatch, no access
  localparam logic [1:0] ST_META        = 2'd2;   // uncorrectable metadata, served by main memory
  localparam logic [1:0] ST_UNSUPPORTED = 2'd3;   // reserved opcode, no access

  // HBM COMMAND WORD
  // [1:0] op, [25:2] line address, [33:26] word mask, [47:34] zero
  localparam logic [1:0] HOP_READ   = 2'd0;
  localparam logic [1:0] HOP_WRITE  = 2'd1;
  localparam logic [1:0] HOP_MWRITE = 2'd2;       // masked write, beat data with word mask

  // FABRIC REQUEST HEADER
  // [1:0] op (0 read, 1 write), [8:2] tag index, [9] epoch bit 0, [49:10] PA[45:6],
  // [52:50] epoch bits 3:1, [63:53] zero
  // FABRIC RESPONSE HEADER
  // [0] kind (0 read data, 1 write ack), [7:1] tag index, [8] epoch bit 0, [9] beat,
  // [12:10] epoch bits 3:1, [15:13] zero
  localparam int EPOCH_BITS = 4;
  localparam logic [1:0] FOP_READ  = 2'd0;
  localparam logic [1:0] FOP_WRITE = 2'd1;

  // METADATA WORD
  // [11:0] frame tag, [22:12] sector tag, [23] sector valid,
  // [39:24] line valid, [55:40] line dirty, [63:56] check bits
  typedef struct packed {
    logic [7:0]             check;
    logic [15:0]            dirty;
    logic [15:0]            valid;
    logic                   sector_valid;
    logic [SECTOR_BITS-1:0] sector;
    logic [FTAG_BITS-1:0]   frame_tag;
  } meta_word_t;

  // SECDED over the low 56 bits. Data bit k sits at the k-th position of
  // 1..63 that is not a power of two. check[5:0] is the Hamming syndrome
  // part, check[6] the parity of data and check[5:0], check[7] is zero.
  function automatic logic [7:0] secded_check(input logic [55:0] data);
    logic [7:0] check;
    int         position;
    int         k;
    check    = '0;
    k        = 0;
    for (position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (k < 56) begin
          for (int b = 0; b < 6; b++) begin
            if (position[b]) check[b] = check[b] ^ data[k];
          end
        end
        k++;
      end
    end
    check[6] = ^{data, check[5:0]};
    check[7] = 1'b0;
    return check;
  endfunction

  // Syndrome of a stored word: zero for a clean word.
  function automatic logic [6:0] secded_syndrome(input logic [63:0] word);
    logic [7:0] expect_check;
    logic [6:0] syndrome;
    expect_check  = secded_check(word[55:0]);
    syndrome[5:0] = expect_check[5:0] ^ word[61:56];
    syndrome[6]   = ^{word[62:0]};
    return syndrome;
  endfunction

  // Corrected data for a single-bit error; data unchanged otherwise.
  function automatic logic [55:0] secded_correct(input logic [63:0] word, input logic [6:0] syndrome);
    logic [55:0] data;
    int          position;
    int          k;
    data = word[55:0];
    k    = 0;
    for (position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (k < 56 && syndrome[6] && syndrome[5:0] == position[5:0]) data[k] = ~data[k];
        k++;
      end
    end
    return data;
  endfunction

  // Invalid metadata word of a frame, as the initialization engine writes it.
  function automatic logic [63:0] invalid_word(input logic [FRAME_BITS-1:0] frame);
    logic [55:0] data;
    data        = '0;
    data[11:0]  = frame[19:8];
    return {secded_check(data), data};
  endfunction

  // HBM ADDRESSES
  // Data line: channel PA[6], address {0, frame, PA[9:7]}.
  // Metadata line m = frame[19:3]: channel m[0], address {1, 7'b0, m[16:1]}.
  function automatic logic [HADDR_BITS-1:0] data_haddr(input logic [LA_BITS-1:0] line_address);
    return {1'b0, line_address[28:9], line_address[3:1]};
  endfunction

  function automatic logic [HADDR_BITS-1:0] meta_haddr(input logic [FRAME_BITS-1:0] frame);
    return {1'b1, 7'b0, frame[19:4]};
  endfunction

endpackage
