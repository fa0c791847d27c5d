`timescale 1ps / 1ps

module ring_tb;

  localparam int NODES = 5;

  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic [15:0] status [NODES];
  logic [NODES:0] chain;
  logic [NODES-1:0] start;
  logic [15:0] held [NODES];
  int errors = 0;

  // 200 MHz
  always #2500 ring_clk = ~ring_clk;

  assign chain[0] = ring_in;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    sjf_ring_node u_node (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .ring_in(chain[node]),
      .ring_out(chain[node+1]),
      .ring_shift(ring_shift),
      .ring_update(ring_update),
      .status(status[node]),
      .start(start[node])
    );
    assign held[node] = u_node.shift_q;
  end

  // reference ring
  logic [15:0] shadow [NODES];
  logic [NODES-1:0] start_expected;

  task automatic error(string text);
    errors++;
    if (errors < 20)
      $display("FAIL at %0t ps: %s", $time, text);
  endtask

  always @(posedge ring_clk) begin
    logic carry;
    if (!ring_rst_n) begin
      for (int node = 0; node < NODES; node++)
        shadow[node] <= '0;
      start_expected <= '0;
    end else begin
      carry = ring_in;
      for (int node = 0; node < NODES; node++) begin
        start_expected[node] <= ring_update & shadow[node][0];
        if (ring_update)
          shadow[node] <= status[node];
        else if (ring_shift)
          shadow[node] <= {carry, shadow[node][15:1]};
        carry = shadow[node][0];
      end
    end
  end

  always @(negedge ring_clk) begin
    if (chain[NODES] !== shadow[NODES-1][0])
      error($sformatf("ring_out %0b, expected %0b", chain[NODES], shadow[NODES-1][0]));
    if (start !== start_expected)
      error($sformatf("start %b, expected %b", start, start_expected));
  end

  task automatic idle();
    ring_shift = 1'b0;
    ring_update = 1'b0;
    @(negedge ring_clk);
  endtask

  // one host access: shift the commands in while the status moves out, then update
  task automatic access(input logic [15:0] command [NODES], output logic [15:0] captured [NODES]);
    logic [16*NODES-1:0] stream;
    logic [16*NODES-1:0] seen;
    for (int node = 0; node < NODES; node++)
      stream[16*(NODES-1-node) +: 16] = command[node];
    for (int shift = 0; shift < 16 * NODES; shift++) begin
      ring_shift = 1'b1;
      ring_in = stream[shift];
      seen[shift] = chain[NODES];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    for (int node = 0; node < NODES; node++) begin
      if (held[node] !== command[node])
        error($sformatf("node %0d holds %h after 80 shifts, expected %h", node, held[node], command[node]));
    end
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    for (int node = 0; node < NODES; node++) begin
      if (start[node] !== command[node][0])
        error($sformatf("node %0d start %0b after command %h", node, start[node], command[node]));
      captured[node] = seen[16*(NODES-1-node) +: 16];
    end
  endtask

  logic [15:0] command [NODES];
  logic [15:0] captured [NODES];
  logic [15:0] loaded [NODES];

  initial begin
    for (int node = 0; node < NODES; node++)
      status[node] = 16'($urandom());
    repeat (4) @(negedge ring_clk);

    // strobes during reset are ignored
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    @(negedge ring_clk);
    for (int node = 0; node < NODES; node++) begin
      if (held[node] !== '0 || start[node] !== 1'b0)
        error("a strobe acted during ring reset");
    end

    // update in the first cycle after reset
    ring_rst_n = 1'b1;
    ring_shift = 1'b0;
    @(negedge ring_clk);
    ring_update = 1'b0;
    for (int node = 0; node < NODES; node++) begin
      loaded[node] = status[node];
      status[node] = 16'($urandom());
    end

    // host accesses: each reads the status loaded by the one before
    for (int round = 0; round < 20; round++) begin
      for (int node = 0; node < NODES; node++)
        command[node] = 16'($urandom());
      access(command, captured);
      for (int node = 0; node < NODES; node++) begin
        if (captured[node] !== loaded[node])
          error($sformatf("round %0d node %0d read %h, expected %h", round, node, captured[node], loaded[node]));
        loaded[node] = status[node];
        status[node] = 16'($urandom());
      end
      repeat ($urandom_range(3)) idle();
    end

    // update and shift together, then random strobes with resets
    for (int cycle = 0; cycle < 5000; cycle++) begin
      ring_shift = $urandom_range(1);
      ring_update = ($urandom_range(7) == 0);
      ring_in = $urandom_range(1);
      ring_rst_n = ($urandom_range(99) != 0);
      if (cycle % 8 == 0) begin
        for (int node = 0; node < NODES; node++)
          status[node] = 16'($urandom());
      end
      @(negedge ring_clk);
    end

    if (errors == 0)
      $display("PASS ring_tb");
    else
      $fatal(1, "FAIL ring_tb: %0d errors", errors);
    $finish;
  end

endmodule
