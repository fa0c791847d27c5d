`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_HALF = 0.4165;
  localparam real RING_HALF = 2.5;
  localparam real RING_OFFSET = 1.3;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int RING_RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;

  bit checking = 1'b0;
  int misses = 0;
  int pairs = 0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // $isunknown of a concatenation of nets is wrong in this simulator, so unknown bits are found by
  // reduction instead
  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic miss(string message);
    misses++;
    if (misses <= 20)
      $display("four_state: MISS at %0.3f ns: %s", $realtime, message);
  endtask

  // design under test
`ifdef LEVEL_TOP
  localparam int RING_BITS = 80;

  logic in_tvalid = 1'b0;
  logic [255:0] in_tdata = '0;
  logic [31:0] in_tkeep = '0;
  logic [1:0] in_tuser = '0;
  wire in_tready;
  wire out_tvalid;
  wire [255:0] out_tdata;
  wire [31:0] out_tkeep;
  wire [63:0] scan_out;

  sjf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .out_tvalid(out_tvalid),
    .out_tready(1'b1),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(1'b0),
    .scan_in(64'b0),
    .scan_out(scan_out)
  );

  wire [1:0] control = {in_tready, out_tvalid};
  localparam string CONTROL_NAMES = "{in_tready, out_tvalid}";

  always @(negedge clk) begin
    if (checking && out_tvalid) begin
      if (unknown({out_tdata, out_tkeep}))
        miss($sformatf("out_tdata or out_tkeep unknown with out_tvalid high (keep %b)", out_tkeep));
      for (int lane = 0; lane < 4; lane++) begin
        if (out_tkeep[8 * lane] === 1'b1) begin
          if (out_tdata[64 * lane +: 64] !== {32'h500 + pairs, 32'h900 + pairs})
            miss($sformatf("pair %0d is %h", pairs, out_tdata[64 * lane +: 64]));
          pairs++;
        end
      end
    end
  end

  task automatic send_beat(logic [1:0] kind, logic [31:0] first_key, logic [31:0] first_row);
    int waited;
    @(negedge clk);
    in_tvalid = 1'b1;
    in_tuser = kind;
    in_tkeep = '1;
    for (int lane = 0; lane < 4; lane++)
      in_tdata[64 * lane +: 64] = {first_row + lane, first_key + lane};
    waited = 0;
    while (in_tready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (in_tready !== 1'b1)
      miss($sformatf("in_tready is %b, so a beat of kind %0d is not taken", in_tready, kind));
    @(negedge clk);
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tuser = '0;
  endtask

  // one build beat, then a probe beat of the same keys, once the tables are cleared
  task automatic traffic;
    int waited;
    waited = 0;
    while (in_tready !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (in_tready !== 1'b1) begin
      miss("in_tready still low 2000 cycles after reset");
      return;
    end
    $display("four_state: in_tready rose %0d cycles after reset", waited);
    send_beat(2'd1, 32'h100, 32'h500);
    send_beat(2'd0, 32'h100, 32'h900);
    waited = 0;
    while (pairs < 4 && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    if (pairs != 4)
      miss($sformatf("%0d pairs left the engine, not 4", pairs));
    else
      $display("four_state: 4 pairs");
  endtask

  task automatic report_data;
    if (unknown({out_tdata, out_tkeep}))
      $display("four_state: out_tdata and out_tkeep hold X with out_tvalid low (allowed)");
    if (unknown(scan_out))
      $display("four_state: scan_out holds X in mission mode (allowed)");
  endtask
`else
  localparam int RING_BITS = 16;
  localparam int REQUEST_BITS = 117;
  localparam int RESPONSE_BITS = 43;

  logic [1:0] req_valid = '0;
  logic [233:0] req_data = '0;
  wire [1:0] req_ready;
  wire [1:0] rsp_valid;
  wire [85:0] rsp_data;
  wire test_req;
  wire test_done;
  wire [8:0] scan_out;

  sjf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(2'b11),
    .rsp_data(rsp_data),
    .test_req(test_req),
    .test_grant(1'b0),
    .test_done(test_done),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  wire [5:0] control = {req_ready, rsp_valid, test_req, test_done};
  localparam string CONTROL_NAMES = "{req_ready[1:0], rsp_valid[1:0], test_req, test_done}";

  // responses by tag: kind, hit, build row
  logic [34:0] responses [128];
  int response_count = 0;

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (checking && rsp_valid[port]) begin
        logic [RESPONSE_BITS-1:0] response;
        response = rsp_data[RESPONSE_BITS * port +: RESPONSE_BITS];
        if (unknown(response))
          miss($sformatf("rsp_data of port %0d is %h with rsp_valid high", port, response));
        else
          responses[response[8:2]] = {response[1:0], response[9], response[42:11]};
        response_count++;
      end
    end
  end

  task automatic send(int port, logic [1:0] kind, logic [6:0] tag, logic [31:0] key, logic [31:0] row,
                      logic [43:0] hash);
    int waited;
    waited = 0;
    @(negedge clk);
    while (req_ready[port] !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready[port] !== 1'b1) begin
      miss($sformatf("req_ready[%0d] is %b, so tag %0d is not sent", port, req_ready[port], tag));
      return;
    end
    req_valid[port] = 1'b1;
    req_data[REQUEST_BITS * port +: REQUEST_BITS] = {hash, row, key, tag, kind};
    @(negedge clk);
    req_valid[port] = 1'b0;
    req_data = '0;
  endtask

  task automatic wait_responses(int count, int limit);
    int waited;
    waited = 0;
    while (response_count < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (response_count != count)
      miss($sformatf("%0d responses after %0d cycles, not %0d", response_count, waited, count));
    else
      $display("four_state: %0d responses", response_count);
  endtask

  task automatic expect_response(logic [6:0] tag, logic [1:0] kind, logic hit, logic [31:0] row);
    if (responses[tag] !== {kind, hit, row})
      miss($sformatf("response of tag %0d is %h, not %h", tag, responses[tag], {kind, hit, row}));
  endtask

  // A clear, an insert, two probes that find it and one that the filter rejects. The memories
  // start unknown, so the probes read only words that the clear or the insert wrote. The two
  // hashes select different filter banks, so the second probe is always rejected.
  localparam logic [43:0] HASH = 44'h3A5_C96E_1F0B;
  localparam logic [43:0] OTHER_HASH = 44'h15A_3C87_E60E;

  task automatic traffic;
    send(0, 2'd2, 7'd1, '0, '0, '0);
    wait_responses(1, 400);
    send(0, 2'd1, 7'd2, 32'h1234, 32'h77, HASH);
    wait_responses(2, 100);
    send(0, 2'd0, 7'd3, 32'h1234, 32'h0, HASH);
    send(1, 2'd0, 7'd4, 32'h1234, 32'h0, HASH);
    send(1, 2'd0, 7'd5, 32'h4321, 32'h0, OTHER_HASH);
    wait_responses(5, 100);
    expect_response(7'd1, 2'd2, 1'b0, 32'h0);
    expect_response(7'd2, 2'd1, 1'b0, 32'h0);
    expect_response(7'd3, 2'd0, 1'b1, 32'h77);
    expect_response(7'd4, 2'd0, 1'b1, 32'h77);
    expect_response(7'd5, 2'd0, 1'b0, 32'h0);
  endtask

  task automatic report_data;
    if (unknown(rsp_data))
      $display("four_state: rsp_data holds X with rsp_valid low (allowed)");
    if (unknown(scan_out))
      $display("four_state: scan_out holds X in mission mode (allowed)");
  endtask
`endif

  // control outputs
  always @(control or ring_out or checking) begin
    if (checking && unknown({control, ring_out}))
      miss($sformatf("%s = %b, ring_out = %b", CONTROL_NAMES, control, ring_out));
  end

  // resets at their minimum lengths, released between edges
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // a status capture and a full ring access
  task automatic ring_access;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift = 1'b1;
    repeat (RING_BITS) begin
      @(posedge ring_clk);
      if (unknown(ring_out))
        miss("ring_out unknown during the ring access");
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  initial begin
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    checking = 1'b1;
    if (unknown({control, ring_out}))
      miss($sformatf("at reset release %s = %b, ring_out = %b", CONTROL_NAMES, control, ring_out));
    traffic();
    ring_access();
    repeat (200) @(negedge clk);
    report_data();
    $display("four_state: %0d misses", misses);
    if (misses == 0)
      $display("four_state: PASS");
    else
      $display("four_state: FAIL");
    $finish;
  end

endmodule
