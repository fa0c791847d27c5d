module sjf_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         accept,

  // ingress stream
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [1:0]   in_tuser,

  // oldest beat held
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [3:0][3:0] beat_select,
  output logic [2:0]   beat_count,
  output logic [3:0][1:0] beat_slice,
  output logic [1:0]   beat_kind,
  input  logic         beat_take,

  output logic         empty
);

  logic [1:0] count_q;
  logic ready_q;
  logic [255:0] skid_data_q;
  logic [3:0][3:0] skid_select_q;
  logic [2:0] skid_count_q;
  logic [3:0][1:0] skid_slice_q;
  logic [1:0] skid_kind_q;

  logic taken_in;
  logic [3:0] in_lanes;
  logic [3:0][3:0] in_select;
  logic [2:0] in_count;
  logic [3:0][1:0] in_slice;
  logic [3:0][1:0] in_item_slice;
  logic [1:0] count_next;
  logic load_head;
  logic load_skid;
  logic head_clk;
  logic skid_clk;

  // the slice of each lane needs only key[11:0], so it is formed here for the window
  // control; the hash lanes form the other bits a stage later
  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    localparam logic [31:0] MASK0 = sjf_pkg::hash_mask(0);
    localparam logic [31:0] MASK1 = sjf_pkg::hash_mask(1);
    assign in_slice[lane] = in_tdata[64*lane +: 2] ^ {^(in_tdata[64*lane +: 32] & MASK1), ^(in_tdata[64*lane +: 32] & MASK0)};
  end

  // compaction selects, key count and the compacted slices are formed here, one stage
  // ahead of their use; item i of a beat is its i-th valid lane
  always_comb begin
    logic [3:0][2:0] preceding;
    logic [2:0] count;
    count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      in_lanes[lane] = &in_tkeep[8*lane +: 8];
      preceding[lane] = count;
      count = count + {2'd0, in_lanes[lane]};
    end
    for (int item = 0; item < 4; item++) begin
      logic [3:0] select;
      logic [1:0] slice;
      slice = '0;
      for (int lane = 0; lane < 4; lane++) begin
        select[lane] = (lane >= item) & in_lanes[lane] & (preceding[lane] == 3'(item));
        if (select[lane])
          slice = slice | in_slice[lane];
      end
      in_select[item] = select;
      in_item_slice[item] = slice;
    end
    // a clear beat is one item, and a reserved beat or one without valid lanes none
    case (in_tuser)
      sjf_pkg::BEAT_CLEAR: in_count = 3'd1;
      2'd3: in_count = 3'd0;
      default: in_count = count;
    endcase
  end

  assign taken_in = in_tvalid & in_tready;
  assign count_next = count_q + {1'b0, taken_in} - {1'b0, beat_take};

  // the head refills from the skid entry first, so beats stay in order; both loads
  // leave out in_tvalid, so that an input port never reaches a clock gate, and an
  // entry that is not counted may take any value
  assign load_head = (count_q == 2'd0) | beat_take;
  assign load_skid = ready_q & (count_q == 2'd1) & ~beat_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= accept & (count_next < 2'd2);
    end
  end

  sjf_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  sjf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(load_skid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count_q == 2'd2) begin
      beat_data <= skid_data_q;
      beat_select <= skid_select_q;
      beat_count <= skid_count_q;
      beat_slice <= skid_slice_q;
      beat_kind <= skid_kind_q;
    end else begin
      beat_data <= in_tdata;
      beat_select <= in_select;
      beat_count <= in_count;
      beat_slice <= in_item_slice;
      beat_kind <= in_tuser;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_tdata;
    skid_select_q <= in_select;
    skid_count_q <= in_count;
    skid_slice_q <= in_item_slice;
    skid_kind_q <= in_tuser;
  end

  // ready comes from a flop; the reset term only closes the port in the part cycle
  // between the asynchronous assertion of the reset and the next edge
  assign in_tready = ready_q & port_rst_n;
  assign beat_valid = count_q != 2'd0;
  assign empty = count_q == 2'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      a_ingress_room: assert (!(taken_in && count_q == 2'd2 && !beat_take));
    end
  end

endmodule
