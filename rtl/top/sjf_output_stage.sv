module sjf_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat from the merge
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [3:0]   beat_keep,
  output logic [1:0]   count,

  // output stream
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,

  output logic         empty
);

  logic valid_q;
  logic [255:0] data_q;
  logic [3:0] keep_q;
  logic [1:0][255:0] buffer_data_q;
  logic [1:0][3:0] buffer_keep_q;
  logic buffer_read_q;
  logic buffer_write_q;
  logic [1:0] buffer_count_q;
  logic [1:0] occupancy_q;

  logic advance;
  logic from_buffer;
  logic to_buffer;

  // out_tready reaches only the enables below
  assign advance = ~valid_q | out_tready;
  assign from_buffer = advance & (buffer_count_q != 2'd0);
  assign to_buffer = beat_valid & ~(advance & (buffer_count_q == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      buffer_read_q <= 1'b0;
      buffer_write_q <= 1'b0;
      buffer_count_q <= '0;
      occupancy_q <= '0;
      keep_q <= '0;
    end else begin
      if (advance) begin
        valid_q <= (buffer_count_q != 2'd0) | beat_valid;
        keep_q <= (buffer_count_q != 2'd0) ? buffer_keep_q[buffer_read_q] : beat_keep;
      end
      if (from_buffer)
        buffer_read_q <= ~buffer_read_q;
      if (to_buffer)
        buffer_write_q <= ~buffer_write_q;
      buffer_count_q <= buffer_count_q + {1'b0, to_buffer} - {1'b0, from_buffer};
      occupancy_q <= occupancy_q + {1'b0, beat_valid} - {1'b0, valid_q & out_tready};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (buffer_count_q != 2'd0) begin
        data_q <= buffer_data_q[buffer_read_q];
      end else begin
        data_q <= beat_data;
      end
    end
  end

  // a beat is written into the buffer entry at the write pointer even when it goes
  // straight to the output register, so that out_tready stays away from the clock gates
  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic entry_clk;

    sjf_clock_gate u_clock_gate (
      .clk(clk),
      .enable(beat_valid & (buffer_write_q == entry[0])),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [255:0] stored_data_q;
    logic [3:0] stored_keep_q;

    always_ff @(posedge entry_clk) begin
      stored_data_q <= beat_data;
      stored_keep_q <= beat_keep;
    end

    assign buffer_data_q[entry] = stored_data_q;
    assign buffer_keep_q[entry] = stored_keep_q;
  end

  assign out_tvalid = valid_q;
  assign out_tdata = data_q;
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      out_tkeep[8*lane +: 8] = {8{keep_q[lane]}};
  end

  // a copy of the occupancy for the merge, away from the wide multiplexer selects
  assign count = occupancy_q;
  assign empty = ~valid_q & (buffer_count_q == 2'd0);

  always @(posedge clk) begin
    if (rst_n) begin
      a_buffer_room: assert (!(to_buffer && buffer_count_q == 2'd2 && !from_buffer));
      a_occupancy_copy: assert (occupancy_q == {1'b0, valid_q} + buffer_count_q);
    end
  end

endmodule
