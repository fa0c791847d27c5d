`timescale 1ps / 1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  int errors = 0;

  // 1.2 GHz
  always begin
    #416 clk = 1'b1;
    #417 clk = 1'b0;
  end

  // top controller and reorder-buffer banks
  logic top_busy;
  logic top_done;
  logic top_failed;
  logic [1:0] top_macro;
  logic [4:0] top_address;
  logic top_en;
  logic top_ce;
  logic top_we;
  logic [4:0] top_addr;
  logic top_ren;
  logic [4:0] top_raddr;
  logic top_wen;
  logic [4:0] top_waddr;
  logic top_data;
  logic top_check;
  logic top_expect;
  logic [3:0] top_fail;

  sjf_mbist #(
    .MEMS(4),
    .ADDR_W(5),
    .TWO_PORT(1'b1)
  ) u_top_bist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .busy(top_busy),
    .done(top_done),
    .failed(top_failed),
    .fail_macro(top_macro),
    .fail_addr(top_address),
    .bist_en(top_en),
    .bist_ce(top_ce),
    .bist_we(top_we),
    .bist_addr(top_addr),
    .bist_ren(top_ren),
    .bist_raddr(top_raddr),
    .bist_wen(top_wen),
    .bist_waddr(top_waddr),
    .bist_data(top_data),
    .bist_check(top_check),
    .bist_expect(top_expect),
    .bist_fail(top_fail)
  );

  sjf_mem_32x46 u_rob_0 (
    .clk(clk),
    .rst_n(1'b1),
    .ren(1'b0),
    .raddr(5'd0),
    .rdata(),
    .wen(1'b0),
    .waddr(5'd0),
    .wdata('0),
    .bist_en(top_en),
    .bist_ren(top_ren),
    .bist_raddr(top_raddr),
    .bist_wen(top_wen),
    .bist_waddr(top_waddr),
    .bist_data(top_data),
    .bist_check(top_check),
    .bist_expect(top_expect),
    .bist_fail(top_fail[0])
  );

  sjf_mem_32x46 u_rob_1 (
    .clk(clk),
    .rst_n(1'b1),
    .ren(1'b0),
    .raddr(5'd0),
    .rdata(),
    .wen(1'b0),
    .waddr(5'd0),
    .wdata('0),
    .bist_en(top_en),
    .bist_ren(top_ren),
    .bist_raddr(top_raddr),
    .bist_wen(top_wen),
    .bist_waddr(top_waddr),
    .bist_data(top_data),
    .bist_check(top_check),
    .bist_expect(top_expect),
    .bist_fail(top_fail[1])
  );

  sjf_mem_32x46 u_rob_2 (
    .clk(clk),
    .rst_n(1'b1),
    .ren(1'b0),
    .raddr(5'd0),
    .rdata(),
    .wen(1'b0),
    .waddr(5'd0),
    .wdata('0),
    .bist_en(top_en),
    .bist_ren(top_ren),
    .bist_raddr(top_raddr),
    .bist_wen(top_wen),
    .bist_waddr(top_waddr),
    .bist_data(top_data),
    .bist_check(top_check),
    .bist_expect(top_expect),
    .bist_fail(top_fail[2])
  );

  sjf_mem_32x46 u_rob_3 (
    .clk(clk),
    .rst_n(1'b1),
    .ren(1'b0),
    .raddr(5'd0),
    .rdata(),
    .wen(1'b0),
    .waddr(5'd0),
    .wdata('0),
    .bist_en(top_en),
    .bist_ren(top_ren),
    .bist_raddr(top_raddr),
    .bist_wen(top_wen),
    .bist_waddr(top_waddr),
    .bist_data(top_data),
    .bist_check(top_check),
    .bist_expect(top_expect),
    .bist_fail(top_fail[3])
  );

  // one slice's controller and memories
  logic slice_busy;
  logic slice_done;
  logic slice_failed;
  logic [2:0] slice_macro;
  logic [7:0] slice_address;

  mbist_slice u_slice_ne (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(slice_busy),
    .done(slice_done),
    .failed(slice_failed),
    .fail_macro(slice_macro),
    .fail_addr(slice_address)
  );

  task automatic error(string text);
    errors++;
    if (errors < 20)
      $display("FAIL at %0t ps: %s", $time, text);
  endtask

  // march c- schedule, read phase then write phase at every address
  function automatic bit down_element(int element);
    return element == 3 || element == 4;
  endfunction

  task automatic follow_schedule(string name, int depth, bit two_port);
    int element;
    int step;
    bit phase;
    int address;
    bit en;
    bit ce;
    bit we;
    bit ren;
    bit wen;
    int raddr;
    int waddr;
    bit data;
    bit check;
    bit expect_one;

    for (int cycle = 0; cycle <= 12 * depth; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      if (name == "top") begin
        en = top_en;
        ce = top_ce;
        we = top_we;
        ren = top_ren;
        wen = top_wen;
        raddr = int'(top_raddr);
        waddr = int'(top_waddr);
        address = int'(top_addr);
        data = top_data;
        check = top_check;
        expect_one = top_expect;
      end else begin
        en = u_slice_ne.bist_en;
        ce = u_slice_ne.bist_ce;
        we = u_slice_ne.bist_we;
        ren = 1'b0;
        wen = 1'b0;
        address = int'(u_slice_ne.bist_addr);
        raddr = address;
        waddr = address;
        data = u_slice_ne.bist_data;
        check = u_slice_ne.bist_check;
        expect_one = u_slice_ne.bist_expect;
      end

      if (!en)
        error($sformatf("%s: test enable low in test cycle %0d", name, cycle));
      if (cycle == 12 * depth) begin
        if (ce || we || ren || wen || check)
          error($sformatf("%s: access in the last cycle", name));
      end else begin
        element = cycle / (2 * depth);
        step = (cycle % (2 * depth)) / 2;
        phase = cycle[0];
        step = down_element(element) ? depth - 1 - step : step;
        if (two_port) begin
          if (ce || we)
            error($sformatf("%s: single-port strobe on a two-port controller", name));
          if (ren !== (!phase && element != 0))
            error($sformatf("%s: read enable %0b in cycle %0d", name, ren, cycle));
          if (wen !== (phase && element != 5))
            error($sformatf("%s: write enable %0b in cycle %0d", name, wen, cycle));
          if (ren && raddr != step)
            error($sformatf("%s: read address %0d, expected %0d", name, raddr, step));
          if (wen && waddr != step)
            error($sformatf("%s: write address %0d, expected %0d", name, waddr, step));
        end else begin
          if (ren || wen)
            error($sformatf("%s: two-port strobe on a single-port controller", name));
          if (ce !== (phase ? element != 5 : element != 0))
            error($sformatf("%s: chip enable %0b in cycle %0d", name, ce, cycle));
          if (we !== (phase && element != 5))
            error($sformatf("%s: write enable %0b in cycle %0d", name, we, cycle));
          if (ce && address != step)
            error($sformatf("%s: address %0d, expected %0d in cycle %0d", name, address, step, cycle));
        end
        if ((we || wen) && data !== (element == 1 || element == 3))
          error($sformatf("%s: write data %0b in element %0d", name, data, element));
        if (check !== (phase && element != 0))
          error($sformatf("%s: compare strobe %0b in cycle %0d", name, check, cycle));
        if (check && expect_one !== (element == 2 || element == 4))
          error($sformatf("%s: expected value %0b in element %0d", name, expect_one, element));
      end
    end
  endtask

  // one start pulse to both controllers, then the done pulses and the results
  task automatic run_test(bit top_should_fail, int top_macro_expected, int top_address_expected,
                          bit slice_should_fail, int slice_macro_expected, int slice_address_expected);
    int top_cycles;
    int slice_cycles;
    int top_done_count;
    int slice_done_count;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    top_cycles = 0;
    slice_cycles = 0;
    top_done_count = 0;
    slice_done_count = 0;

    fork
      follow_schedule("top", 32, 1'b1);
      follow_schedule("slice", 256, 1'b0);
      begin
        for (int cycle = 0; cycle < 3200; cycle++) begin
          top_cycles += int'(top_busy);
          slice_cycles += int'(slice_busy);
          top_done_count += int'(top_done);
          slice_done_count += int'(slice_done);
          if (top_done && (top_failed !== top_should_fail
                           || (top_should_fail && (int'(top_macro) != top_macro_expected
                                                   || int'(top_address) != top_address_expected))
                           || (!top_should_fail && (top_macro != 0 || top_address != 0))))
            error($sformatf("top result failed %0b macro %0d address %0d, expected %0b %0d %0d",
                            top_failed, top_macro, top_address,
                            top_should_fail, top_macro_expected, top_address_expected));
          if (slice_done && (slice_failed !== slice_should_fail
                             || (slice_should_fail && (int'(slice_macro) != slice_macro_expected
                                                       || int'(slice_address) != slice_address_expected))
                             || (!slice_should_fail && (slice_macro != 0 || slice_address != 0))))
            error($sformatf("slice result failed %0b macro %0d address %0d, expected %0b %0d %0d",
                            slice_failed, slice_macro, slice_address,
                            slice_should_fail, slice_macro_expected, slice_address_expected));
          if (top_done && top_busy)
            error("top busy together with done");
          if (slice_done && slice_busy)
            error("slice busy together with done");
          @(negedge clk);
        end
      end
    join

    // 12 cycles per address and one more to collect the last compare
    if (top_cycles != 12 * 32 + 1)
      error($sformatf("top busy for %0d cycles", top_cycles));
    if (slice_cycles != 12 * 256 + 1)
      error($sformatf("slice busy for %0d cycles", slice_cycles));
    if (top_done_count != 1)
      error($sformatf("top done high for %0d cycles", top_done_count));
    if (slice_done_count != 1)
      error($sformatf("slice done high for %0d cycles", slice_done_count));

    // results are held afterwards
    if (top_failed !== top_should_fail || slice_failed !== slice_should_fail || top_en || u_slice_ne.bist_en)
      error("results not held after the test");
  endtask

  task automatic set_fault(string level, string memory, int address, int bit_number, bit value);
    sjf_fault_pkg::fault_level = level;
    sjf_fault_pkg::fault_memory = memory;
    sjf_fault_pkg::fault_address = address;
    sjf_fault_pkg::fault_bit = bit_number;
    sjf_fault_pkg::fault_value = value;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    $display("good memories");
    run_test(0, 0, 0, 0, 0, 0);

    $display("stuck-at faults in the reorder buffer");
    set_fault("", "u_rob_3", 17, 45, 1'b1);
    run_test(1, 3, 17, 0, 0, 0);
    set_fault("", "u_rob_0", 31, 0, 1'b0);
    run_test(1, 0, 31, 0, 0, 0);

    $display("stuck-at faults in a slice");
    set_fault("u_slice_ne", "u_filter_1", 200, 63, 1'b0);
    run_test(0, 0, 0, 1, 1, 200);
    set_fault("u_slice_ne", "u_head_0", 0, 5, 1'b1);
    run_test(0, 0, 0, 1, 2, 0);
    set_fault("u_slice_ne", "u_chain_2", 255, 127, 1'b1);
    run_test(0, 0, 0, 1, 6, 255);
    set_fault("u_slice_ne", "u_chain_1", 77, 100, 1'b0);
    run_test(0, 0, 0, 1, 5, 77);

    $display("the same fault in every chain bank, lowest macro reported");
    set_fault("u_slice_ne", "u_chain_", 9, 64, 1'b1);
    run_test(0, 0, 0, 1, 4, 9);

    $display("a fault in another slice is not seen here");
    set_fault("u_slice_sw", "u_chain_2", 12, 3, 1'b1);
    run_test(0, 0, 0, 0, 0, 0);

    $display("core reset in mid-test, then a clean run");
    set_fault("", "", 0, 0, 1'b0);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1000) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (top_busy || slice_busy || top_en || u_slice_ne.bist_en || top_failed || slice_failed)
      error("controllers still active in reset");
    repeat (18) @(negedge clk);
    rst_n = 1'b1;
    repeat (3000) begin
      @(negedge clk);
      if (top_busy || slice_busy || top_done || slice_done)
        error("a controller resumed after reset");
    end
    run_test(0, 0, 0, 0, 0, 0);

    if (errors == 0)
      $display("PASS mbist_tb");
    else
      $fatal(1, "FAIL mbist_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "FAIL mbist_tb: watchdog");
  end

endmodule
