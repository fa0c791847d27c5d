package sjf_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 4;
  localparam int LINK_SKID = 4;
  localparam int SLICES = 4;
  localparam int PORTS = 2;
  localparam int LANES = 4;
  localparam int TAG_W = 7;
  localparam int ROB_ENTRIES = 128;
  localparam int ROWS = 1024;
  localparam int ROW_W = 10;
  localparam int SLICE_CHAINS = 9;
  localparam int TOP_CHAINS = 64;
  localparam int RING_W = 16;

  // request kinds
  localparam logic [1:0] KIND_PROBE = 2'd0;
  localparam logic [1:0] KIND_INSERT = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  // beat kinds on in_tuser
  localparam logic [1:0] BEAT_PROBE = 2'd0;
  localparam logic [1:0] BEAT_BUILD = 2'd1;
  localparam logic [1:0] BEAT_CLEAR = 2'd2;

  // hash bits h[45:0]
  localparam int HASH_BITS = 46;
  localparam int LINK_HASH_W = 44;

  typedef struct packed {
    logic [LINK_HASH_W-1:0] hash;
    logic [31:0] row;
    logic [31:0] key;
    logic [TAG_W-1:0] tag;
    logic [1:0] kind;
  } request_t;

  typedef struct packed {
    logic [31:0] build_row;
    logic dropped;
    logic hit;
    logic [TAG_W-1:0] tag;
    logic [1:0] kind;
  } response_t;

  localparam int REQ_W = $bits(request_t);
  localparam int RSP_W = $bits(response_t);

  // fields of h[45:2] as carried in a request
  typedef struct packed {
    logic [10:0] bucket;
    logic [5:0] position3;
    logic [5:0] position2;
    logic [5:0] position1;
    logic [5:0] position0;
    logic [7:0] filter_word;
    logic filter_bank;
  } hash_fields_t;

  // hash masks from the xorshift generator of the specification
  function automatic logic [31:0] hash_mask(input int index);
    logic [31:0] state;
    state = 32'h2545_F491;
    for (int step = 0; step <= index; step++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
    end
    if (index < 2)
      state = state & 32'h0000_0FFC;
    return state;
  endfunction

endpackage
