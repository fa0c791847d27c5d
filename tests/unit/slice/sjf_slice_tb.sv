`timescale 1ns/1ps

module sjf_slice_tb;
  import sjf_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.417 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  logic         rst_n;
  logic         ring_rst_n;
  logic [1:0]   req_valid;
  logic [1:0]   req_ready;
  request_t     req_word [2];
  logic [1:0]   rsp_valid;
  logic [1:0]   rsp_ready;
  logic [85:0]  rsp_data;
  logic         test_req;
  logic         test_grant;
  logic         test_done;
  logic         ring_in;
  logic         ring_out;
  logic         ring_shift;
  logic         ring_update;
  logic [11:0]  scan_out;

  sjf_slice u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data({req_word[1], req_word[0]}),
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
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // bench state
  int unsigned  errors = 0;
  longint       cycle = 0;
  int           send_rate = 100;
  int           ready_rate = 100;
  bit           bad_sender = 1'b0;
  bit           traffic_in_test = 1'b0;
  bit           crowded = 1'b0;
  logic [TAG_W-1:0] next_tag = '0;

  request_t     send_queue_0 [$];
  request_t     send_queue_1 [$];
  response_t    expect_0 [$];
  response_t    expect_1 [$];
  longint       sent_cycle_0 [$];
  longint       sent_cycle_1 [$];
  longint       last_latency [2];

  logic [31:0]  ref_row [logic [31:0]];
  int           ref_count = 0;
  bit           ref_overflow = 1'b0;

  int           grants = 0;
  int           dones = 0;
  int           hits_seen = 0;
  int           responses_seen = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // hash fields as the top computes them, or a crowded variant with long chains and shared words
  function automatic hash_fields_t fields_of(input logic [31:0] key);
    logic [45:0] bits;
    hash_fields_t fields;
    for (int j = 0; j < HASH_BITS; j++)
      bits[j] = ^(key & hash_mask(j));
    fields = bits[45:2];
    if (crowded) begin
      fields.filter_word = {6'd0, key[5:4]};
      fields.bucket = {key[4], 6'd0, key[3:0]};
    end
    return fields;
  endfunction

  function automatic request_t make_request(input logic [1:0] kind, input logic [31:0] key, input logic [31:0] row);
    request_t request;
    request.kind = kind;
    request.tag = next_tag;
    next_tag = next_tag + 1'b1;
    if (kind == KIND_CLEAR) begin
      request.key = '0;
      request.row = '0;
      request.hash = '0;
    end else begin
      request.key = key;
      request.row = kind == KIND_INSERT ? row : 32'd0;
      request.hash = fields_of(key);
    end
    return request;
  endfunction

  // reference table, updated in the cycle a request is sent
  function automatic response_t expected_for(input int port, input request_t request);
    response_t response;
    response.kind = request.kind;
    response.tag = request.tag;
    response.hit = 1'b0;
    response.dropped = 1'b0;
    response.build_row = '0;
    if (port == 0 && request.kind == KIND_INSERT) begin
      if (ref_count == ROWS) begin
        response.dropped = 1'b1;
        ref_overflow = 1'b1;
      end else begin
        ref_row[request.key] = request.row;
        ref_count++;
      end
    end else if (port == 0 && request.kind == KIND_CLEAR) begin
      ref_row.delete();
      ref_count = 0;
      ref_overflow = 1'b0;
    end else if (ref_row.exists(request.key)) begin
      response.hit = 1'b1;
      response.build_row = ref_row[request.key];
    end
    return response;
  endfunction

  // link senders: the output register is loaded only while the sampled ready is high
  logic [1:0] sampled_ready = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sampled_ready <= '0;
      req_valid <= '0;
    end else begin
      sampled_ready <= req_ready;

      // port 1 first, so a clear sent on port 0 in the same cycle counts after it
      if ((sampled_ready[1] || bad_sender) && send_queue_1.size() != 0 && $urandom_range(99) < send_rate) begin
        req_valid[1] <= 1'b1;
        req_word[1] <= send_queue_1[0];
        expect_1.push_back(expected_for(1, send_queue_1[0]));
        sent_cycle_1.push_back(cycle);
        void'(send_queue_1.pop_front());
      end else begin
        req_valid[1] <= 1'b0;
        req_word[1] <= 'x;
      end

      if ((sampled_ready[0] || bad_sender) && send_queue_0.size() != 0 && $urandom_range(99) < send_rate) begin
        req_valid[0] <= 1'b1;
        req_word[0] <= send_queue_0[0];
        expect_0.push_back(expected_for(0, send_queue_0[0]));
        sent_cycle_0.push_back(cycle);
        void'(send_queue_0.pop_front());
      end else begin
        req_valid[0] <= 1'b0;
        req_word[0] <= 'x;
      end
    end
  end

  // response receivers
  logic [1:0] ready_seen_1 = '0;
  logic [1:0] ready_seen_2 = '0;

  always @(posedge clk) begin
    ready_seen_1 <= rsp_ready;
    ready_seen_2 <= ready_seen_1;
    for (int bit_index = 0; bit_index < 2; bit_index++)
      rsp_ready[bit_index] <= $urandom_range(99) < ready_rate;
  end

  task automatic check_response(input int port, input response_t seen);
    response_t wanted;
    longint sent;
    responses_seen++;
    if (port == 0) begin
      if (expect_0.size() == 0) begin
        fail($sformatf("port 0 response with nothing outstanding: %h", seen));
        return;
      end
      wanted = expect_0.pop_front();
      sent = sent_cycle_0.pop_front();
    end else begin
      if (expect_1.size() == 0) begin
        fail($sformatf("port 1 response with nothing outstanding: %h", seen));
        return;
      end
      wanted = expect_1.pop_front();
      sent = sent_cycle_1.pop_front();
    end
    last_latency[port] = cycle - sent;
    if (seen.hit)
      hits_seen++;
    if (seen !== wanted)
      fail($sformatf("port %0d response tag %0d kind %0d hit %0d dropped %0d row %h, expected tag %0d kind %0d hit %0d dropped %0d row %h",
                     port, seen.tag, seen.kind, seen.hit, seen.dropped, seen.build_row,
                     wanted.tag, wanted.kind, wanted.hit, wanted.dropped, wanted.build_row));
  endtask

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (rst_n) begin
      for (int port = 0; port < 2; port++) begin
        if (rsp_valid[port]) begin
          if (!ready_seen_2[port])
            fail($sformatf("port %0d sent while its sampled ready was low", port));
          check_response(port, rsp_data[RSP_W*port +: RSP_W]);
        end
      end
    end else if (reset_seen) begin
      if (rsp_valid != '0 || req_ready != '0)
        fail("link handshake active during core reset");
    end
  end

  // the top's side of the test handshake
  int request_age = 0;

  always @(posedge clk) begin
    test_grant <= 1'b0;
    if (!rst_n) begin
      request_age <= 0;
    end else if (test_req) begin
      request_age <= request_age + 1;
      if (request_age == 3) begin
        test_grant <= 1'b1;
        grants++;
      end
    end else begin
      request_age <= 0;
    end
    if (rst_n && test_done)
      dones++;
  end

  // ring access: shifts a command in while the old contents shift out, then updates
  task automatic ring_access(input logic [15:0] command, output logic [15:0] contents);
    for (int bit_index = 0; bit_index < RING_W; bit_index++) begin
      @(negedge ring_clk);
      contents[bit_index] = ring_out;
      ring_in = command[bit_index];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [15:0] ignored;
    ring_access(16'h0000, ignored);
    ring_access(16'h0000, status);
  endtask

  // helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input string phase);
    int budget;
    budget = 200000;
    while ((send_queue_0.size() != 0 || send_queue_1.size() != 0 || expect_0.size() != 0 || expect_1.size() != 0)
           && budget > 0) begin
      @(posedge clk);
      budget--;
    end
    if (budget == 0)
      fail($sformatf("%s: responses missing, %0d and %0d outstanding", phase, expect_0.size(), expect_1.size()));
    $display("%0d: %s done, %0d errors", cycle, phase, errors);
    wait_cycles(4);
  endtask

  task automatic send(input int port, input request_t request);
    if (port == 0)
      send_queue_0.push_back(request);
    else
      send_queue_1.push_back(request);
  endtask

  task automatic clear_table(input string phase);
    send(0, make_request(KIND_CLEAR, '0, '0));
    drain(phase);
  endtask

  function automatic logic [31:0] random_key();
    return $urandom();
  endfunction

  // build rows, duplicates included
  logic [31:0] built_keys [$];

  task automatic build(input int rows, input int duplicate_percent);
    logic [31:0] key;
    for (int index = 0; index < rows; index++) begin
      if (built_keys.size() != 0 && $urandom_range(99) < duplicate_percent)
        key = built_keys[$urandom_range(built_keys.size() - 1)];
      else
        key = random_key();
      built_keys.push_back(key);
      send(0, make_request(KIND_INSERT, key, $urandom()));
    end
  endtask

  // probes on both ports, hit_percent of them on built keys
  task automatic probe(input int count, input int hit_percent);
    logic [31:0] key;
    logic [1:0] kind;
    int port;
    for (int index = 0; index < count; index++) begin
      if (built_keys.size() != 0 && $urandom_range(99) < hit_percent)
        key = built_keys[$urandom_range(built_keys.size() - 1)];
      else
        key = random_key();
      port = $urandom_range(1);
      if (port == 0)
        kind = $urandom_range(3) == 0 ? 2'd3 : KIND_PROBE;
      else
        kind = 2'($urandom_range(3));
      send(port, make_request(kind, key, '0));
    end
  endtask

  // reject latency: dispatch register to result register on an idle slice
  task automatic check_reject_latency(input int port);
    ready_rate = 100;
    wait_cycles(8);
    send(port, make_request(KIND_PROBE, random_key(), '0));
    drain("latency");
    if (last_latency[port] != 6)
      fail($sformatf("port %0d reject took %0d cycles, expected 6", port, last_latency[port]));
    else
      $display("port %0d reject: 6 cycles from the sender's output register to the result register", port);
  endtask

  task automatic memory_test(input bit expect_failed, input int expect_macro, input int expect_address);
    logic [15:0] ignored;
    logic [15:0] status;
    int dones_before;
    dones_before = dones;
    ring_access(16'h0001, ignored);
    if (traffic_in_test) begin
      wait (u_dut.bist_busy);
      send(1, make_request(KIND_PROBE, random_key(), '0));
    end
    for (int waited = 0; waited < 20000 && dones == dones_before; waited++)
      @(posedge clk);
    if (dones == dones_before)
      fail("memory test did not finish");
    repeat (4) @(posedge ring_clk);
    read_status(status);
    $display("memory test status %h", status);
    if (!status[1] || status[0] || status[15])
      fail($sformatf("memory test status %h not done", status));
    if (status[2] != expect_failed)
      fail($sformatf("memory test failed bit %0d, expected %0d", status[2], expect_failed));
    if (expect_failed && (status[5:3] != 3'(expect_macro) || status[13:6] != 8'(expect_address)))
      fail($sformatf("memory test named macro %0d address %h, expected %0d %h",
                     status[5:3], status[13:6], expect_macro, expect_address));
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(cycles);
    send_queue_0.delete();
    send_queue_1.delete();
    expect_0.delete();
    expect_1.delete();
    sent_cycle_0.delete();
    sent_cycle_1.delete();
    rst_n <= 1'b1;
    ref_count = 0;
    ref_overflow = 1'b0;
  endtask

  // cases the phases must reach, seen inside the slice
  int held_by_clear = 0;
  int filter_clashes = 0;
  int chain_clashes = 0;
  int later_chain_steps = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.head_valid[1] && !u_dut.head1_released)
        held_by_clear++;
      if (u_dut.u_arbiter.filter_clash)
        filter_clashes++;
      if (u_dut.u_arbiter.chain_clash)
        chain_clashes++;
      if (u_dut.g_walk[0].u_walker.advance && !u_dut.g_walk[0].u_walker.head_step_q)
        later_chain_steps++;
    end
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    logic [15:0] status;
    int unsigned seed;
    int grants_before;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    bad_sender = $test$plusargs("bad_sender");
    traffic_in_test = $test$plusargs("traffic_in_test");

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    test_grant = 1'b0;
    req_valid = '0;
    rsp_ready = '0;
    repeat (5) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(4);

    // clear after reset, then the reject latency
    clear_table("first clear");
    check_reject_latency(0);
    check_reject_latency(1);

    if (bad_sender) begin
      ready_rate = 0;
      for (int index = 0; index < 40; index++)
        send(0, make_request(KIND_PROBE, random_key(), '0));
      drain("bad sender");
    end

    // build and probe with the real hash
    build(600, 10);
    drain("build");
    ready_rate = 70;
    send_rate = 90;
    probe(3000, 30);
    drain("probe");
    $display("probe phase: %0d responses, %0d hits", responses_seen, hits_seen);

    // long chains and shared words
    ready_rate = 100;
    send_rate = 100;
    clear_table("crowded clear");
    built_keys.delete();
    crowded = 1'b1;
    build(300, 20);
    drain("crowded build");
    ready_rate = 60;
    probe(1500, 60);
    drain("crowded probe");
    clear_table("clear after crowded");
    crowded = 1'b0;
    built_keys.delete();

    // a clear in the middle of probes on both ports
    build(200, 10);
    drain("build before mid-stream clear");
    ready_rate = 80;
    probe(200, 50);
    send(0, make_request(KIND_CLEAR, '0, '0));
    probe(200, 50);
    drain("clear in mid-stream");
    built_keys.delete();

    // a port 1 probe sent with a clear counts as received before it, one sent a cycle later after it
    ready_rate = 100;
    for (int round = 0; round < 2; round++) begin
      build(20, 0);
      drain("build before clear race");
      @(posedge clk);
      if (round == 0)
        send(1, make_request(KIND_PROBE, built_keys[$urandom_range(built_keys.size() - 1)], '0));
      send(0, make_request(KIND_CLEAR, '0, '0));
      if (round == 1) begin
        @(posedge clk);
        send(1, make_request(KIND_PROBE, built_keys[$urandom_range(built_keys.size() - 1)], '0));
      end
      drain("clear race");
      built_keys.delete();
    end

    // two clears queued back to back, with port 1 probes before, between and after them
    build(20, 0);
    drain("build before two clears");
    @(posedge clk);
    send(1, make_request(KIND_PROBE, built_keys[0], '0));
    send(0, make_request(KIND_CLEAR, '0, '0));
    send(0, make_request(KIND_CLEAR, '0, '0));
    @(posedge clk);
    send(1, make_request(KIND_PROBE, built_keys[1], '0));
    for (int index = 0; index < 6; index++)
      send(1, make_request(KIND_PROBE, built_keys[$urandom_range(built_keys.size() - 1)], '0));
    drain("two clears");
    built_keys.delete();
    clear_table("clear after two clears");

    // overflow
    build(ROWS + 6, 0);
    drain("overflow build");
    probe(500, 100);
    drain("overflow probe");
    read_status(status);
    if (!status[14])
      fail($sformatf("overflow not seen in status %h", status));
    clear_table("overflow clear");
    read_status(status);
    if (status[14])
      fail($sformatf("overflow still set after clear, status %h", status));

    // memory test, good and with a stuck bit
    memory_test(1'b0, 0, 0);
    sjf_fault_pkg::fault_memory = "u_chain_2";
    sjf_fault_pkg::fault_address = 'h37;
    sjf_fault_pkg::fault_bit = 100;
    sjf_fault_pkg::fault_value = 1'b1;
    memory_test(1'b1, 6, 'h37);
    sjf_fault_pkg::fault_memory = "u_filter_1";
    sjf_fault_pkg::fault_address = 'hc4;
    sjf_fault_pkg::fault_bit = 3;
    sjf_fault_pkg::fault_value = 1'b0;
    memory_test(1'b1, 1, 'hc4);
    sjf_fault_pkg::fault_memory = "";
    clear_table("clear after test");

    // core reset in mid-traffic, then a clear and a full build
    build(100, 0);
    drain("build before reset");
    probe(300, 50);
    wait_cycles(40);
    core_reset(20);
    built_keys.delete();
    clear_table("clear after reset");
    build(ROWS, 0);
    drain("full build after reset");
    probe(300, 50);
    drain("probe after reset");
    read_status(status);
    if (status[14])
      fail($sformatf("full build flagged overflow, status %h", status));

    // core reset while a test runs
    grants_before = grants;
    ring_access(16'h0001, status);
    wait (grants != grants_before);
    wait_cycles(50);
    if (!u_dut.bist_busy)
      fail("memory test not running");
    core_reset(20);
    repeat (8) @(posedge ring_clk);
    read_status(status);
    if (!status[15] || status[0])
      fail($sformatf("test cut by a core reset not refused, status %h", status));

    $display("reached: %0d cycles of port 1 held behind a clear, %0d filter clashes, %0d chain clashes, %0d chain steps after the first",
             held_by_clear, filter_clashes, chain_clashes, later_chain_steps);
    if (held_by_clear == 0 || filter_clashes == 0 || chain_clashes == 0 || later_chain_steps == 0)
      fail("a directed case was not reached");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
