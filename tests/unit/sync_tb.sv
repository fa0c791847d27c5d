`timescale 1ps / 1ps

module sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic arst_n = 1'b0;
  logic d = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic low_q;
  logic high_q;
  logic reset_out_n;
  logic gated_clk;
  int errors = 0;
  int gated_edges = 0;
  int expected_edges = 0;

  always #417 clk = ~clk;

  sjf_sync u_low (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(low_q)
  );

  sjf_sync #(
    .RESET_VALUE(1'b1)
  ) u_high (
    .clk(clk),
    .rst_n(rst_n),
    .d(d),
    .q(high_q)
  );

  sjf_reset_sync u_reset (
    .clk(clk),
    .arst_n(arst_n),
    .rst_n(reset_out_n)
  );

  sjf_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  task automatic error(string text);
    errors++;
    $display("FAIL at %0t ps: %s", $time, text);
  endtask

  // two flops: a change of d shows at q after the second rising edge
  task automatic check_delay(bit value);
    @(negedge clk);
    d = value;
    @(negedge clk);
    if (low_q === value || high_q === value)
      error("synchronizer passed d after one edge");
    @(negedge clk);
    if (low_q !== value || high_q !== value)
      error("synchronizer did not pass d after two edges");
  endtask

  initial begin
    // synchronous reset to each reset value
    d = 1'b1;
    repeat (3) @(negedge clk);
    if (low_q !== 1'b0 || high_q !== 1'b1)
      error("synchronizer reset values");
    rst_n = 1'b1;
    check_delay(1'b0);
    check_delay(1'b1);
    check_delay(1'b0);
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    d = 1'b0;
    #100;
    if (high_q !== 1'b0)
      error("synchronizer reset acted before a clock edge");
    @(posedge clk);
    #1;
    if (high_q !== 1'b1)
      error("synchronizer reset did not act at the edge");
    rst_n = 1'b1;

    // reset synchronizer: asserted at once, released after two edges
    @(negedge clk);
    if (reset_out_n !== 1'b0)
      error("reset synchronizer released before arst_n");
    #100;
    arst_n = 1'b1;
    @(negedge clk);
    if (reset_out_n !== 1'b0)
      error("reset synchronizer released after one edge");
    @(negedge clk);
    if (reset_out_n !== 1'b1)
      error("reset synchronizer not released after two edges");
    @(posedge clk);
    #200;
    arst_n = 1'b0;
    #1;
    if (reset_out_n !== 1'b0)
      error("reset synchronizer did not assert without a clock");
    #100;
    arst_n = 1'b1;

    // clock gate: one gated edge for every cycle with enable or test_enable high
    gated_edges = 0;
    expected_edges = 0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      enable = $urandom_range(1);
      test_enable = ($urandom_range(7) == 0);
      expected_edges += int'(enable | test_enable);
      @(posedge clk);
      #1;
      if (gated_clk !== (enable | test_enable))
        error("gated clock does not follow its enable");
      // a change while the clock is high must not reach the gated clock
      enable = ~enable;
      #1;
      if (gated_clk !== (~enable | test_enable))
        error("enable change passed the latch while the clock was high");
      enable = ~enable;
    end
    @(negedge clk);
    if (gated_clk !== 1'b0)
      error("gated clock high while clk is low");
    if (gated_edges != expected_edges)
      error($sformatf("%0d gated edges, expected %0d", gated_edges, expected_edges));

    if (errors == 0)
      $display("PASS sync_tb");
    else
      $fatal(1, "FAIL sync_tb: %0d errors", errors);
    $finish;
  end

endmodule
