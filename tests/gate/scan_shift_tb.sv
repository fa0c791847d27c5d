`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int MAX_CYCLES = 4096;

  int length [CHAINS];
  bit inverted [CHAINS];
  `include "chain_lengths.svh"
  int longest;
  int cycles;
  int seed;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [MAX_CYCLES];

  always #(HALF_PERIOD) shift_clock = ~shift_clock;

  // design under test
`ifdef LEVEL_TOP
  wire in_tready;
  wire out_tvalid;
  wire [255:0] out_tdata;
  wire [31:0] out_tkeep;
  wire ring_out;

  sjf_top dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .in_tvalid(1'b0),
    .in_tready(in_tready),
    .in_tdata(256'b0),
    .in_tkeep(32'b0),
    .in_tuser(2'b0),
    .out_tvalid(out_tvalid),
    .out_tready(1'b1),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .ring_clk(shift_clock),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire [1:0] req_ready;
  wire [1:0] rsp_valid;
  wire [85:0] rsp_data;
  wire test_req;
  wire test_done;
  wire ring_out;

  sjf_slice dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .req_valid(2'b0),
    .req_ready(req_ready),
    .req_data(234'b0),
    .rsp_valid(rsp_valid),
    .rsp_ready(2'b11),
    .rsp_data(rsp_data),
    .test_req(test_req),
    .test_grant(1'b0),
    .test_done(test_done),
    .ring_clk(shift_clock),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Three phases of at least the longest chain each: 0011, random bits, then 0011 again, so
  // every random bit travels a whole chain and is seen at its output.
  initial begin
    int phase_length;
    int compared;
    int mismatches;
    int reported;
    logic [CHAINS-1:0] expected;

    load_chains();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest)
        longest = length[c];
    end
    phase_length = longest + 8;
    cycles = 3 * phase_length;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan_shift: a chain of %0d flops needs more than %0d cycles", longest, MAX_CYCLES);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= phase_length && t < 2 * phase_length)
          stream[t][c] = $urandom(seed) & 1;
        else
          stream[t][c] = (t / 2) % 2;
      end
    end

    // Each input bit is set up at a falling edge and taken at the next rising edge. The output
    // seen at the falling edge after rising edge t is the input taken at rising edge
    // t - length + 1, inverted once for every inverting stage.
    compared = 0;
    mismatches = 0;
    reported = 0;
    scan_in = stream[0];
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (t + 1 >= length[c]) begin
          expected[c] = stream[t + 1 - length[c]][c] ^ inverted[c];
          compared++;
          if (scan_out[c] !== expected[c]) begin
            mismatches++;
            if (reported < 20) begin
              $display("scan_shift: MISS chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected[c]);
              reported++;
            end
          end
        end
      end
      if (t + 1 < cycles)
        scan_in = stream[t + 1];
    end

    $display("scan_shift: %0d chains, longest %0d flops, %0d cycles, %0d bits compared, %0d mismatches",
             CHAINS, longest, cycles, compared, mismatches);
    if (mismatches == 0 && compared > 0)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL");
    $finish;
  end

endmodule
