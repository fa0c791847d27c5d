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

  localparam int ENTRIES = 3;

  logic valid_q;
  logic [1:0] count_q;
  logic [ENTRIES-1:0] write_q;
  logic [ENTRIES-1:0] read_q;
  logic [ENTRIES-1:0][255:0] entry_data;
  logic [ENTRIES-1:0][3:0] entry_keep;

  logic taken;
  logic [1:0] count_next;

  // The stage is a queue of three beats, and the oldest one drives the stream through a
  // one-hot read select. A beat is written in place and never moves, so out_tready reaches
  // only the read pointer and the count.
  assign taken = valid_q & out_tready;
  assign count_next = count_q + {1'b0, beat_valid} - {1'b0, taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      count_q <= '0;
      write_q <= ENTRIES'(1);
      read_q <= ENTRIES'(1);
    end else begin
      valid_q <= count_next != 2'd0;
      count_q <= count_next;
      if (beat_valid)
        write_q <= {write_q[ENTRIES-2:0], write_q[ENTRIES-1]};
      if (taken)
        read_q <= {read_q[ENTRIES-2:0], read_q[ENTRIES-1]};
    end
  end

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    logic [255:0] stored_data_q;
    logic [3:0] stored_keep_q;

    sjf_clock_gate u_clock_gate (
      .clk(clk),
      .enable(beat_valid & write_q[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data_q <= beat_data;
      stored_keep_q <= beat_keep;
    end

    assign entry_data[entry] = stored_data_q;
    assign entry_keep[entry] = stored_keep_q;
  end

  // oldest beat
  always_comb begin
    logic [3:0] keep;
    out_tdata = '0;
    keep = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_q[entry]) begin
        out_tdata = out_tdata | entry_data[entry];
        keep = keep | entry_keep[entry];
      end
    end
    for (int lane = 0; lane < 4; lane++)
      out_tkeep[8*lane +: 8] = {8{keep[lane]}};
  end

  assign out_tvalid = valid_q;
  assign count = count_q;
  assign empty = ~valid_q;

  always @(posedge clk) begin
    if (rst_n) begin
      a_room: assert (!(beat_valid && count_q == 2'(ENTRIES) && !taken));
      a_valid_copy: assert (valid_q == (count_q != 2'd0));
    end
  end

endmodule
