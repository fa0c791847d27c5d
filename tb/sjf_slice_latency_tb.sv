`timescale 1ns/1ps

module sjf_slice_latency_tb;

  import sjf_ref_pkg::random_source;
  import sjf_ref_pkg::reference;

  localparam logic [1:0] KIND_PROBE = 2'd0;
  localparam logic [1:0] KIND_INSERT = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam int REJECT_CYCLES = 6;
  localparam int BUILT_KEYS = 48;
  localparam int TEST_CYCLES_MAX = 4000;

  logic clk;
  logic rst_n;
  logic [1:0] req_valid;
  logic [1:0] req_ready;
  logic [233:0] req_data;
  logic [1:0] rsp_valid;
  logic [1:0] rsp_ready;
  logic [85:0] rsp_data;
  logic test_req;
  logic test_grant;
  logic test_done;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in;
  logic ring_out;
  logic ring_shift;
  logic ring_update;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  sjf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .test_req(test_req),
    .test_grant(test_grant),
    .test_done(test_done),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    logic [1:0] kind;
    logic [6:0] tag;
    logic hit;
    logic [31:0] build_row;
  } response_t;

  real period_ns;
  real clk_low_ns;
  longint cycle;
  int errors;
  logic [6:0] next_tag;
  int rejects_timed;

  logic [116:0] send_queue [2][$];
  response_t expected [2][$];
  logic [1:0] sampled_ready;
  longint sent_cycle [logic [6:0]];
  longint answer_cycle [logic [6:0]];
  logic [31:0] built [$];
  logic [31:0] built_row [logic [31:0]];

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [6:0] queue_request(int port, logic [1:0] kind, logic [31:0] key, logic [31:0] row);
    logic [45:0] bits;
    response_t answer;
    logic [6:0] tag;
    tag = next_tag;
    next_tag = next_tag + 7'd1;
    bits = reference::hash(key);
    answer.kind = kind;
    answer.tag = tag;
    answer.hit = 1'b0;
    answer.build_row = '0;
    if (kind == KIND_CLEAR) begin
      send_queue[port].push_back({44'd0, 32'd0, 32'd0, tag, kind});
      built.delete();
      built_row.delete();
    end else begin
      send_queue[port].push_back({bits[45:2], kind == KIND_INSERT ? row : 32'd0, key, tag, kind});
      if (kind == KIND_INSERT) begin
        built.push_back(key);
        built_row[key] = row;
      end else if (built_row.exists(key)) begin
        answer.hit = 1'b1;
        answer.build_row = built_row[key];
      end
    end
    expected[port].push_back(answer);
    return tag;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // request links, registered as in the top's dispatch
  always @(posedge clk) begin
    if (!rst_n) begin
      sampled_ready <= '0;
      req_valid <= '0;
    end else begin
      sampled_ready <= req_ready;
      for (int port = 0; port < 2; port++) begin
        if (sampled_ready[port] && send_queue[port].size() != 0) begin
          req_valid[port] <= 1'b1;
          req_data[117 * port +: 117] <= send_queue[port][0];
          sent_cycle[send_queue[port][0][8:2]] = cycle;
          void'(send_queue[port].pop_front());
        end else begin
          req_valid[port] <= 1'b0;
        end
      end
    end
  end

  // response links into the result registers, always ready
  always @(posedge clk) begin
    response_t seen;
    response_t wanted;
    rsp_ready <= 2'b11;
    for (int port = 0; port < 2; port++) begin
      if (rst_n && rsp_valid[port]) begin
        seen.kind = rsp_data[43 * port +: 2];
        seen.tag = rsp_data[43 * port + 2 +: 7];
        seen.hit = rsp_data[43 * port + 9];
        seen.build_row = rsp_data[43 * port + 11 +: 32];
        answer_cycle[seen.tag] = cycle;
        if (expected[port].size() == 0) begin
          fail($sformatf("port %0d response of tag %0d with nothing outstanding", port, seen.tag));
        end else begin
          wanted = expected[port].pop_front();
          if (seen != wanted)
            fail($sformatf("port %0d response kind %0d tag %0d hit %0d row %h, expected kind %0d tag %0d hit %0d row %h",
                           port, seen.kind, seen.tag, seen.hit, seen.build_row, wanted.kind, wanted.tag,
                           wanted.hit, wanted.build_row));
        end
      end
    end
  end

  task automatic settle(string what);
    int waited;
    waited = 0;
    while ((send_queue[0].size() + send_queue[1].size() + expected[0].size() + expected[1].size()) != 0 &&
           waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("%s: %0d responses missing after 2,000 cycles", what, expected[0].size() + expected[1].size()));
    repeat (8)
      @(posedge clk);
  endtask

  function automatic logic [31:0] fresh_key();
    logic [31:0] key;
    key = random_source::next(1);
    while (built_row.exists(key))
      key = random_source::next(1);
    return key;
  endfunction

  // The slice takes every key sent to it, so filter words are matched on bank and word alone.
  function automatic bit filter_passes(logic [31:0] key);
    logic [45:0] bits;
    logic [45:0] other;
    logic [63:0] word;
    bits = reference::hash(key);
    word = '0;
    foreach (built[i]) begin
      other = reference::hash(built[i]);
      if (other[10:2] == bits[10:2])
        word = word | reference::filter_bits_of(built[i]);
    end
    return (reference::filter_bits_of(key) & ~word) == 64'd0;
  endfunction

  task automatic build_table();
    void'(queue_request(0, KIND_CLEAR, '0, '0));
    settle("clear");
    for (int i = 0; i < BUILT_KEYS; i++)
      void'(queue_request(0, KIND_INSERT, fresh_key(), random_source::next(1)));
    settle("build");
  endtask

  // A lone reject on an idle port meets no bank conflict and nothing older, so it takes exactly
  // the slice pipeline: input register, queue, filter address, read with select and AND into the
  // response entry, response register, then the top's result register.
  task automatic lone_rejects(string when);
    logic [31:0] key;
    logic [45:0] bits;
    logic [6:0] tag;
    longint cycles;
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 2; bank++) begin
        do begin
          key = fresh_key();
          bits = reference::hash(key);
        end while (bits[2] != 1'(bank) || filter_passes(key));
        tag = queue_request(port, KIND_PROBE, key, '0);
        settle("lone reject");
        if (!sent_cycle.exists(tag) || !answer_cycle.exists(tag)) begin
          fail($sformatf("%s: reject of tag %0d on port %0d was not answered", when, tag, port));
          continue;
        end
        cycles = answer_cycle[tag] - sent_cycle[tag];
        $display("reject %s: port %0d filter bank %0d, %0d cycles from request register to result register", when,
                 port, bank, cycles);
        if (cycles != REJECT_CYCLES)
          fail($sformatf("%s: a lone reject on port %0d, filter bank %0d took %0d cycles, not %0d", when, port, bank,
                         cycles, REJECT_CYCLES));
        rejects_timed++;
      end
    end

    // built keys still pass the filter and walk to their rows
    for (int i = 0; i < 4; i++)
      void'(queue_request(i % 2, KIND_PROBE, built[random_source::below(1, built.size())], '0));
    settle("probes of built keys");
  endtask

  // register ring of the slice alone: 16 shifts, then an update strobe
  task automatic ring_access(logic [15:0] command, output logic [15:0] status);
    for (int i = 0; i < 16; i++) begin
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
  endtask

  // a memory test requested over the ring and granted as the top's test control does, with the
  // top's clear after it sent by the next build
  task automatic memory_test();
    logic [15:0] status;
    longint granted;
    int waited;
    ring_access(16'h0001, status);
    waited = 0;
    while (!test_req && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!test_req) begin
      fail("test_req did not rise after the ring request");
      return;
    end
    @(posedge clk);
    test_grant <= 1'b1;
    granted = cycle;
    @(posedge clk);
    test_grant <= 1'b0;
    waited = 0;
    while (!test_done && waited < TEST_CYCLES_MAX) begin
      @(posedge clk);
      waited++;
    end
    if (!test_done)
      fail($sformatf("test_done did not come within %0d cycles of the grant", TEST_CYCLES_MAX));
    else
      $display("memory test: %0d cycles from grant to done", cycle - granted);

    for (int poll = 0; poll < 10; poll++) begin
      ring_access(16'h0000, status);
      if (status[1])
        break;
    end
    $display("memory test: slice status %h", status);
    if (!status[1] || status[2] || status[15] || status[0])
      fail($sformatf("slice status %h after the test, where a passed test was expected", status));
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    clk_low_ns = period_ns - real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    random_source::seed(1);
    reference::init();
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = '0;
    req_data = '0;
    rsp_ready = '0;
    test_grant = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    next_tag = '0;
    rejects_timed = 0;
    sampled_ready = '0;

    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(period_ns - clk_low_ns) clk = 1'b0;
      end
      forever begin
        #2.5 ring_clk = ~ring_clk;
      end
      begin
        #100000.0;
        fail("watchdog: the run did not end within 100 us");
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    join_none

    repeat (24)
      @(posedge clk);
    rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4)
      @(posedge clk);

    build_table();
    lone_rejects("before the memory test");
    memory_test();
    build_table();
    lone_rejects("after the memory test");

    $display("slice latency: %0d lone rejects timed, %0d cycles", rejects_timed, cycle);
    if (rejects_timed != 8)
      fail($sformatf("%0d lone rejects timed, not 8", rejects_timed));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
