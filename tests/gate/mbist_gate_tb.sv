`timescale 1ns / 1ps

module mbist_gate_tb;

  import sjf_fault_pkg::*;

  localparam real CLK_HALF = 0.4165;
  localparam real RING_HALF = 2.5;
  localparam real RING_OFFSET = 1.3;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_BITS = 80;
  localparam int NODES = 5;
  localparam int NODE_TOP = 4;
  localparam int MAX_POLLS = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;

  logic in_tvalid = 1'b0;
  logic [255:0] in_tdata = '0;
  logic [31:0] in_tkeep = '0;
  logic [1:0] in_tuser = '0;
  wire in_tready;
  wire out_tvalid;
  wire [255:0] out_tdata;
  wire [31:0] out_tkeep;
  wire [63:0] scan_out;

  int misses = 0;
  int pairs = 0;
  bit counting = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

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

  task automatic miss(string message);
    misses++;
    if (misses <= 20)
      $display("mbist_gate: MISS at %0.3f ns: %s", $realtime, message);
  endtask

  // nodes are numbered as the slices (0 nw, 1 ne, 2 se, 3 sw), with 4 for the top, and the ring
  // shifts out u_slice_sw first and the top last
  function automatic int position(int node);
    return node == NODE_TOP ? 4 : 3 - node;
  endfunction

  function automatic string node_name(int node);
    case (node)
      0: return "u_slice_nw";
      1: return "u_slice_ne";
      2: return "u_slice_se";
      3: return "u_slice_sw";
      default: return "top";
    endcase
  endfunction

  function automatic int node_number(string name);
    for (int node = 0; node < NODES; node++)
      if (node_name(node) == name)
        return node;
    return -1;
  endfunction

  function automatic logic [15:0] node_status(logic [79:0] status, int node);
    return status[16 * position(node) +: 16];
  endfunction

  function automatic bit requested(logic [15:0] bits, int node);
    return node == NODE_TOP ? bits[12] : bits[0];
  endfunction

  function automatic bit refused(logic [15:0] bits, int node);
    return node == NODE_TOP ? bits[10] : bits[15];
  endfunction

  function automatic int failing_macro(logic [15:0] bits, int node);
    return node == NODE_TOP ? int'(bits[4:3]) : int'(bits[5:3]);
  endfunction

  function automatic int failing_address(logic [15:0] bits, int node);
    return node == NODE_TOP ? int'(bits[9:5]) : int'(bits[13:6]);
  endfunction

  // ring access as a host makes it: 80 shifts, then an update strobe. The status returned is the
  // one captured at the previous update.
  task automatic ring_access(logic [79:0] command, output logic [79:0] status);
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      status[i] = ring_out;
      ring_in = command[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    if ((^status) === 1'bx)
      miss($sformatf("ring_out unknown in a status read (%b)", status));
  endtask

  // fault under test
  string level_name = "";
  string memory_name = "";
  int address = 0;
  int bit_index = 0;
  int stuck_value = 0;
  string expect_node_name = "";
  int expect_node = -1;
  int expect_macro = -1;
  int expect_address = -1;

  initial begin
    void'($value$plusargs("fault_level=%s", level_name));
    void'($value$plusargs("fault_memory=%s", memory_name));
    void'($value$plusargs("fault_address=%d", address));
    void'($value$plusargs("fault_bit=%d", bit_index));
    void'($value$plusargs("fault_value=%d", stuck_value));
    void'($value$plusargs("expect_node=%s", expect_node_name));
    void'($value$plusargs("expect_macro=%d", expect_macro));
    void'($value$plusargs("expect_address=%d", expect_address));
    if (memory_name.len() != 0) begin
      fault_level = level_name;
      fault_memory = memory_name;
      fault_address = address;
      fault_bit = bit_index;
      fault_value = stuck_value[0];
      $display("mbist_gate: fault in '%s' %s at address %0d, bit %0d stuck at %0d", level_name, memory_name,
               address, bit_index, stuck_value);
    end
    if (expect_node_name.len() != 0) begin
      expect_node = node_number(expect_node_name);
      if (expect_node < 0 || expect_macro < 0 || expect_address < 0)
        miss($sformatf("expected readout '%s' macro %0d address %0d is incomplete", expect_node_name,
                       expect_macro, expect_address));
      else
        $display("mbist_gate: expecting %s to name macro %0d at address %0d", expect_node_name, expect_macro,
                 expect_address);
    end else if (memory_name.len() != 0) begin
      miss("a fault is planted but no readout is expected");
    end
  end

  // result of one node, which must name exactly the expected macro and address or pass
  task automatic check_node(logic [79:0] status, int node);
    logic [15:0] bits;
    bits = node_status(status, node);
    $display("mbist_gate: %-10s status %h: done %0d failed %0d refused %0d macro %0d address %0d", node_name(node),
             bits, bits[1], bits[2], refused(bits, node), failing_macro(bits, node), failing_address(bits, node));
    if (!bits[1] || refused(bits, node) || requested(bits, node))
      miss($sformatf("%s did not finish its test (status %h)", node_name(node), bits));
    else if (node == expect_node) begin
      if (!bits[2] || failing_macro(bits, node) != expect_macro || failing_address(bits, node) != expect_address)
        miss($sformatf("%s names macro %0d at address %0d (failed %0d), not macro %0d at address %0d",
                       node_name(node), failing_macro(bits, node), failing_address(bits, node), bits[2],
                       expect_macro, expect_address));
    end else if (bits[2]) begin
      miss($sformatf("%s reports a fault in macro %0d at address %0d", node_name(node), failing_macro(bits, node),
                     failing_address(bits, node)));
    end
  endtask

  // pairs after the test
  always @(negedge clk) begin
    if (counting && out_tvalid === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (out_tkeep[8 * lane] === 1'b1) begin
          if (out_tdata[64 * lane +: 64] !== {32'h500 + pairs, 32'h900 + pairs})
            miss($sformatf("pair %0d is %h", pairs, out_tdata[64 * lane +: 64]));
          pairs++;
        end
      end
    end
  end

  // in_tready must fall while the test runs
  bit watching = 1'b0;
  bit ready_fell = 1'b0;

  always @(negedge clk) begin
    if (watching && in_tready === 1'b0)
      ready_fell = 1'b1;
  end

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    while (in_tready !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (in_tready !== 1'b1)
      miss($sformatf("in_tready is %b %0d cycles %s", in_tready, limit, what));
  endtask

  task automatic send_beat(logic [1:0] kind, logic [31:0] first_key, logic [31:0] first_row);
    @(negedge clk);
    wait_ready(100, "before a beat");
    in_tvalid = 1'b1;
    in_tuser = kind;
    in_tkeep = '1;
    for (int lane = 0; lane < 4; lane++)
      in_tdata[64 * lane +: 64] = {first_row + lane, first_key + lane};
    @(negedge clk);
    in_tvalid = 1'b0;
    in_tkeep = '0;
  endtask

  // resets at their minimum lengths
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

  // host sequence
  initial begin
    logic [79:0] status;
    logic [79:0] command;
    bit finished;
    int polls;
    realtime started;

    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    wait_ready(2000, "after reset");

    // status before the request
    ring_access('0, status);
    ring_access('0, status);
    for (int node = 0; node < NODES; node++) begin
      logic [15:0] bits;
      bits = node_status(status, node);
      if (bits[1] || bits[2] || refused(bits, node))
        miss($sformatf("%s shows test state before any request (%h)", node_name(node), bits));
    end

    // request a test of every node
    command = '0;
    for (int node = 0; node < NODES; node++)
      command[16 * position(node)] = 1'b1;
    ring_access(command, status);
    started = $realtime;
    $display("mbist_gate: test of all five nodes requested at %0.1f ns", started);

    // poll, skipping the capture taken with the request
    watching = 1'b1;
    ring_access('0, status);
    finished = 1'b0;
    for (polls = 0; polls < MAX_POLLS && !finished; polls++) begin
      ring_access('0, status);
      finished = 1'b1;
      for (int node = 0; node < NODES; node++) begin
        logic [15:0] bits;
        bits = node_status(status, node);
        if (requested(bits, node) || !(bits[1] || refused(bits, node)))
          finished = 1'b0;
      end
    end
    watching = 1'b0;
    if (!finished) begin
      miss($sformatf("the tests did not end within %0d status reads", MAX_POLLS));
      for (int node = 0; node < NODES; node++)
        $display("mbist_gate: %-10s status %h", node_name(node), node_status(status, node));
    end else begin
      $display("mbist_gate: results read after %0d polls, %0.1f ns after the request", polls,
               $realtime - started);
      for (int node = 0; node < NODES; node++)
        check_node(status, node);
    end
    if (!ready_fell)
      miss("in_tready stayed high through the test");

    // the engine works again after the test and its clear
    fault_memory = "";
    wait_ready(4000, "after the test");
    counting = 1'b1;
    send_beat(2'd1, 32'h100, 32'h500);
    send_beat(2'd0, 32'h100, 32'h900);
    repeat (200) @(negedge clk);
    if (pairs != 4)
      miss($sformatf("%0d pairs after the test, not 4", pairs));

    $display("mbist_gate: %0d misses", misses);
    if (misses == 0)
      $display("mbist_gate: PASS");
    else
      $display("mbist_gate: FAIL");
    $finish;
  end

endmodule
