`timescale 1ps / 1ps

module test_port_tb;

  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  int errors = 0;
  int iterations = 0;
  int repeated_starts = 0;
  int done_outcomes = 0;
  int refused_outcomes = 0;

  // 200 MHz ring and 1.2 GHz core, from a random phase
  int seed = 1;
  int phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    phase = $urandom_range(4999);
    $display("seed %0d, ring clock starts at %0d ps", seed, phase);
    #(phase);
    forever #2500 ring_clk = ~ring_clk;
  end

  // +core_period_ps gives the core clock another period, such as one slower than the ring
  int core_period = 833;

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period));
    $display("core clock period %0d ps", core_period);
    forever begin
      #(core_period / 2) clk = 1'b1;
      #(core_period - core_period / 2) clk = 1'b0;
    end
  end

  logic requested;
  logic done;
  logic failed;
  logic [2:0] macro;
  logic [7:0] address;
  logic refused;
  logic test_request;
  logic test_grant = 1'b0;
  logic test_finished = 1'b0;
  logic test_failed;
  logic [2:0] test_macro;
  logic [7:0] test_address;

  sjf_test_port #(
    .MACRO_W(3),
    .ADDRESS_W(8)
  ) dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .start(start),
    .requested(requested),
    .done(done),
    .failed(failed),
    .macro(macro),
    .address(address),
    .refused(refused),
    .clk(clk),
    .rst_n(rst_n),
    .test_request(test_request),
    .test_grant(test_grant),
    .test_finished(test_finished),
    .test_failed(test_failed),
    .test_macro(test_macro),
    .test_address(test_address)
  );

  task automatic error(string text);
    errors++;
    if (errors < 20)
      $display("FAIL at %0t ps (iteration %0d): %s", $time, iterations, text);
  endtask

  // every test gets its own result word
  function automatic logic [11:0] result_of(int test);
    return 12'((test * 1237 + 5) % 4096);
  endfunction

  // with +spurious_grant the model also grants while a result is under acknowledge
  bit spurious_grant;
  logic acknowledge_seen_by_core;

  initial spurious_grant = $test$plusargs("spurious_grant");
  assign acknowledge_seen_by_core = dut.acknowledge_q;

  // core test control and controller: grant a waiting request after a delay, run, finish
  int grant_delay = 2;
  int test_length = 10;
  int tests_granted = 0;
  int tests_finished = 0;
  bit running = 1'b0;
  int countdown;
  int running_test;

  always @(posedge clk) begin
    test_grant <= 1'b0;
    test_finished <= 1'b0;
    if (!rst_n) begin
      running <= 1'b0;
      countdown <= grant_delay;
    end else if (running) begin
      countdown <= countdown - 1;
      if (countdown == 0) begin
        running <= 1'b0;
        countdown <= grant_delay;
        test_finished <= 1'b1;
        {test_failed, test_macro, test_address} <= result_of(running_test);
        tests_finished <= tests_finished + 1;
      end
    end else if (spurious_grant && acknowledge_seen_by_core) begin
      test_grant <= 1'b1;
    end else if (test_request && !test_grant) begin
      if (countdown > 0) begin
        countdown <= countdown - 1;
      end else begin
        test_grant <= 1'b1;
        running <= 1'b1;
        countdown <= test_length;
        running_test <= tests_granted;
        tests_granted <= tests_granted + 1;
      end
    end
  end

  // invariants
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && test_request)
      error("test_request high in core reset");
    reset_seen <= !rst_n;
    if (dut.acknowledge_q && $past(dut.acknowledge_q)
        && {dut.result_failed_q, dut.result_macro_q, dut.result_address_q}
           != $past({dut.result_failed_q, dut.result_macro_q, dut.result_address_q}))
      error("result changed while acknowledged");
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && done && requested)
      error("done and requested together");
    if (ring_rst_n && done && refused)
      error("done and refused together");
    if (!done && {failed, macro, address} != '0)
      error("result fields set without done");
  end

  // ring side helpers
  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic pulse_start();
    @(negedge ring_clk);
    start = 1'b1;
    @(negedge ring_clk);
    start = 1'b0;
  endtask

  task automatic settle();
    int cycles;
    cycles = 0;
    while (requested && cycles < 3000) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (requested)
      error("request never completed");
    ring_cycles(4);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic expect_done(int first_test, string what);
    if (!done || refused || requested)
      error($sformatf("%s: done %0b refused %0b requested %0b, expected a finished test", what, done, refused, requested));
    else if (tests_granted <= first_test)
      error($sformatf("%s: done without a test granted for it", what));
    else if ({failed, macro, address} != result_of(tests_granted - 1))
      error($sformatf("%s: result %h, expected %h of test %0d", what, {failed, macro, address},
                      result_of(tests_granted - 1), tests_granted - 1));
  endtask

  task automatic expect_refused(string what);
    if (done || !refused || requested || {failed, macro, address} != '0)
      error($sformatf("%s: done %0b refused %0b requested %0b, expected refused", what, done, refused, requested));
  endtask

  task automatic expect_cleared(string what);
    if (done || refused || requested || {failed, macro, address} != '0)
      error($sformatf("%s: status not clear after ring reset", what));
  endtask

  // a plain request that must finish with the result of a test granted after it
  task automatic normal_request(string what);
    int first_test;
    first_test = tests_granted;
    pulse_start();
    if (!requested)
      error($sformatf("%s: request not raised", what));
    settle();
    expect_done(first_test, what);
    iterations++;
  endtask

  initial begin
    int first_test;
    int finished_before;

    ring_cycles(2);
    void'($urandom(seed + 1));
    ring_rst_n = 1'b1;
    repeat (25) @(negedge clk);
    rst_n = 1'b1;
    ring_cycles(4);

    $display("requests with random grant delays and test lengths");
    for (int round = 0; round < 300; round++) begin
      grant_delay = $urandom_range(20);
      test_length = $urandom_range(1, 60);
      first_test = tests_granted;
      pulse_start();
      if (round % 3 == 0) begin
        ring_cycles($urandom_range(8));
        if (requested) begin
          start = 1'b1;
          @(negedge ring_clk);
          start = 1'b0;
          repeated_starts++;
        end
      end
      settle();
      expect_done(first_test, "normal request");
      if (tests_granted != first_test + 1)
        error($sformatf("%0d tests granted for one request", tests_granted - first_test));
      ring_cycles($urandom_range(5));
      iterations++;
    end

    if (repeated_starts < 50)
      error($sformatf("only %0d starts while requested", repeated_starts));

    $display("back-to-back requests, each started in the first ring cycle after done");
    for (int round = 0; round < 40; round++) begin
      grant_delay = $urandom_range(3);
      test_length = $urandom_range(1, 10);
      first_test = tests_granted;
      pulse_start();
      while (requested)
        @(negedge ring_clk);
      expect_done(first_test, "request before a back-to-back start");
      first_test = tests_granted;
      start = 1'b1;
      @(negedge ring_clk);
      start = 1'b0;
      settle();
      expect_done(first_test, "back-to-back request");
      iterations++;
    end

    $display("start during core reset, at every ring cycle of the reset");
    grant_delay = 2;
    test_length = 10;
    for (int offset = 0; offset < 8; offset++) begin
      repeat (3) begin
        fork
          core_reset(20 + 6 * offset);
          begin
            ring_cycles(offset);
            pulse_start();
          end
        join
        settle();
        expect_refused($sformatf("start %0d ring cycles into core reset", offset));
        finished_before = tests_finished;
        ring_cycles(40);
        expect_refused("refusal kept");
        normal_request("request after a refusal");
      end
    end

    $display("core reset in every core cycle of a handshake");
    for (int length = 1; length <= 40; length += 13) begin
      test_length = length;
      for (int offset = 0; offset < 120 + length; offset++) begin
        first_test = tests_granted;
        finished_before = tests_finished;
        pulse_start();
        repeat (offset) @(negedge clk);
        core_reset(20);
        settle();
        if (done)
          expect_done(first_test, $sformatf("core reset %0d cycles after start", offset));
        else
          expect_refused($sformatf("core reset %0d cycles after start", offset));
        done_outcomes += int'(done);
        refused_outcomes += int'(refused);
        if (done && tests_finished == finished_before)
          error("done although no test finished");
        repeat (300) @(negedge clk);
        normal_request("request after a core reset");
      end
    end

    $display("  %0d finished, %0d refused", done_outcomes, refused_outcomes);
    if (done_outcomes == 0 || refused_outcomes == 0)
      error("core reset sweep did not reach both outcomes");

    $display("ring reset in every ring cycle of a handshake");
    for (int length = 1; length <= 120; length += 40) begin
      test_length = length;
      for (int offset = 0; offset < 40; offset++) begin
        pulse_start();
        ring_cycles(offset);
        ring_reset(4);
        expect_cleared($sformatf("ring reset %0d cycles after start", offset));
        ring_cycles(2);
        if (test_request)
          error("request not withdrawn by ring reset");
        ring_cycles(60);
        expect_cleared("after ring reset");
        normal_request("request after a ring reset");
      end
    end

    $display("new request in the first ring cycle after a ring reset, old test still running");
    test_length = 200;
    grant_delay = 0;
    for (int offset = 0; offset < 12; offset++) begin
      pulse_start();
      ring_cycles(offset);
      ring_reset(4);
      first_test = tests_granted;
      start = 1'b1;
      @(negedge ring_clk);
      start = 1'b0;
      settle();
      expect_done(first_test, "request after ring reset while the old test runs");
      iterations++;
    end

    $display("both resets together in every ring cycle of a handshake");
    test_length = 30;
    grant_delay = 3;
    for (int offset = 0; offset < 30; offset++) begin
      pulse_start();
      ring_cycles(offset);
      fork
        ring_reset(4);
        core_reset(20);
      join
      expect_cleared($sformatf("both resets %0d cycles after start", offset));
      ring_cycles(60);
      expect_cleared("after both resets");
      normal_request("request after both resets");
    end

    $display("start in the first ring cycle after a core reset");
    done_outcomes = 0;
    refused_outcomes = 0;
    for (int round = 0; round < 20; round++) begin
      core_reset(20 + round);
      first_test = tests_granted;
      @(negedge ring_clk);
      start = 1'b1;
      @(negedge ring_clk);
      start = 1'b0;
      settle();
      if (done)
        expect_done(first_test, "start just after core reset");
      else
        expect_refused("start just after core reset");
      done_outcomes += int'(done);
      refused_outcomes += int'(refused);

      // three ring cycles after the release the reset is no longer seen
      core_reset(20 + round);
      ring_cycles(3);
      normal_request("start three ring cycles after core reset");
    end

    $display("  %0d finished, %0d refused", done_outcomes, refused_outcomes);

    if (errors == 0)
      $display("PASS test_port_tb: %0d requests in %0d ns", iterations, $time / 1000);
    else
      $fatal(1, "FAIL test_port_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL test_port_tb: watchdog");
  end

endmodule
