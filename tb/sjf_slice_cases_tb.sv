`timescale 1ns/1ps

module sjf_slice_cases_tb;

  import sjf_ref_pkg::random_source;
  import sjf_ref_pkg::reference;

  localparam int QUEUE_DEPTH = 4;
  localparam int RESPONSE_ENTRIES = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam logic [1:0] KIND_PROBE = 2'd0;
  localparam logic [1:0] KIND_INSERT = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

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

  typedef struct {
    logic [116:0] word;
    longint earliest;
  } request_t;

  typedef struct {
    logic [1:0] kind;
    logic [6:0] tag;
    logic hit;
    logic dropped;
    logic [31:0] build_row;
  } response_t;

  real period_ns;
  real clk_low_ns;
  longint cycle;
  int errors;
  logic [6:0] next_tag;

  // link senders and receivers, as the top builds them
  request_t send_queue [2][$];
  logic [1:0] sampled_ready;
  response_t expected [2][$];
  longint sent_cycle [2][$];
  longint answer_cycle [logic [6:0]];
  longint arrival_cycle [logic [6:0]];
  bit [1:0] hold_ready;
  longint ready_seen_cycle [2];
  bit [1:0] ready_was;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [116:0] request_word(logic [1:0] kind, logic [31:0] key, logic [31:0] row,
                                                output logic [6:0] tag);
    logic [45:0] bits;
    tag = next_tag;
    next_tag = next_tag + 7'd1;
    if (kind == KIND_CLEAR)
      return {44'd0, 32'd0, 32'd0, tag, kind};
    bits = reference::hash(key);
    return {bits[45:2], kind == KIND_INSERT ? row : 32'd0, key, tag, kind};
  endfunction

  // queues a request and its expected answer from the table kept here
  logic [31:0] table_row [logic [31:0]];
  int rows_used;

  function automatic logic [6:0] queue_request(int port, logic [1:0] kind, logic [31:0] key, logic [31:0] row,
                                              longint earliest);
    request_t request;
    response_t answer;
    logic [6:0] tag;
    request.word = request_word(kind, key, row, tag);
    request.earliest = earliest;
    answer.kind = kind;
    answer.tag = tag;
    answer.hit = 1'b0;
    answer.dropped = 1'b0;
    answer.build_row = '0;
    if (kind == KIND_INSERT) begin
      if (rows_used == 1024) begin
        answer.dropped = 1'b1;
      end else begin
        table_row[key] = row;
        rows_used++;
      end
    end else if (kind == KIND_CLEAR) begin
      table_row.delete();
      rows_used = 0;
    end else if (table_row.exists(key)) begin
      answer.hit = 1'b1;
      answer.build_row = table_row[key];
    end
    send_queue[port].push_back(request);
    expected[port].push_back(answer);
    return tag;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      sampled_ready <= '0;
      req_valid <= '0;
    end else begin
      sampled_ready <= req_ready;
      for (int port = 0; port < 2; port++) begin
        if (sampled_ready[port] && send_queue[port].size() != 0 && send_queue[port][0].earliest <= cycle) begin
          req_valid[port] <= 1'b1;
          req_data[117 * port +: 117] <= send_queue[port][0].word;
          arrival_cycle[send_queue[port][0].word[8:2]] = cycle + 1;
          void'(send_queue[port].pop_front());
        end else begin
          req_valid[port] <= 1'b0;
          req_data[117 * port +: 117] <= {random_source::next(0), random_source::next(0), random_source::next(0),
                                          21'(random_source::next(0))};
        end
      end
    end
  end

  // the top captures every response and drives ready from a flop
  always @(posedge clk) begin
    response_t seen;
    response_t wanted;
    rsp_ready <= ~hold_ready;
    for (int port = 0; port < 2; port++) begin
      if (rst_n && req_ready[port] && !ready_was[port])
        ready_seen_cycle[port] = cycle;
      ready_was[port] = req_ready[port];
      if (rst_n && rsp_valid[port]) begin
        seen.kind = rsp_data[43 * port +: 2];
        seen.tag = rsp_data[43 * port + 2 +: 7];
        seen.hit = rsp_data[43 * port + 9];
        seen.dropped = rsp_data[43 * port + 10];
        seen.build_row = rsp_data[43 * port + 11 +: 32];
        answer_cycle[seen.tag] = cycle;
        if (expected[port].size() == 0) begin
          fail($sformatf("port %0d response of tag %0d with nothing outstanding", port, seen.tag));
        end else begin
          wanted = expected[port].pop_front();
          if (seen != wanted)
            fail($sformatf("port %0d response kind %0d tag %0d hit %0d dropped %0d row %h, expected kind %0d tag %0d hit %0d dropped %0d row %h",
                           port, seen.kind, seen.tag, seen.hit, seen.dropped, seen.build_row, wanted.kind, wanted.tag,
                           wanted.hit, wanted.dropped, wanted.build_row));
        end
      end
    end
  end

  task automatic settle(string what);
    int waited;
    waited = 0;
    while ((send_queue[0].size() + send_queue[1].size() + expected[0].size() + expected[1].size()) != 0 &&
           waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("%s: %0d responses missing after 5,000 cycles", what, expected[0].size() + expected[1].size()));
    repeat (8)
      @(posedge clk);
  endtask

  function automatic logic [31:0] fresh_key();
    logic [31:0] key;
    key = random_source::next(1);
    while (table_row.exists(key))
      key = random_source::next(1);
    return key;
  endfunction

  // insert_clear_waits_for_port_1: an insert, a clear the cycle after and a port 1 probe the cycle
  // after that. A port 1 probe received in the clear's cycle counts before it, sees the old table
  // and is answered as if no clear were there, five cycles of a reject and five of a one-row walk
  // after it arrives. The clear starts once that probe has been answered, writes for 256 cycles and
  // is answered two cycles after its last write. The later probe is released by that write and
  // answered two cycles after the clear. Its key lies in filter word 255, the last one written, so
  // it misses.
  localparam int HIT_ANSWER = 10;
  localparam int CLEAR_ANSWER = HIT_ANSWER + CLEAR_CYCLES + 2;
  localparam int RELEASE_ANSWER = 2;

  task automatic case_clear_and_port_1();
    logic [31:0] built;
    logic [31:0] key;
    logic [45:0] built_bits;
    logic [45:0] bits;
    logic [6:0] clear_tag;
    logic [6:0] before_tag;
    logic [6:0] after_tag;
    longint start;
    do begin
      built = fresh_key();
      built_bits = reference::hash(built);
    end while (built_bits[10:3] != 8'hFF);
    void'(queue_request(0, KIND_INSERT, built, random_source::next(1), 0));
    settle("insert ahead of the clear");
    do begin
      key = fresh_key();
      bits = reference::hash(key);
    end while (bits[2] == built_bits[2] || bits[45] == built_bits[45]);
    start = cycle + 4;
    void'(queue_request(0, KIND_INSERT, key, random_source::next(1), start));
    before_tag = queue_request(1, KIND_PROBE, built, '0, start + 1);
    clear_tag = queue_request(0, KIND_CLEAR, '0, '0, start + 1);
    after_tag = queue_request(1, KIND_PROBE, built, '0, start + 2);
    settle("trace insert_clear_waits_for_port_1");
    $display("case clear_and_port_1: clear arrived in cycle %0d and answered in %0d, port 1 probes answered in %0d and %0d",
             arrival_cycle[clear_tag], answer_cycle[clear_tag], answer_cycle[before_tag], answer_cycle[after_tag]);
    if (arrival_cycle[before_tag] != arrival_cycle[clear_tag] || arrival_cycle[after_tag] != arrival_cycle[clear_tag] + 1)
      fail($sformatf("port 1 probes arrived in cycles %0d and %0d around a clear in cycle %0d", arrival_cycle[before_tag],
                     arrival_cycle[after_tag], arrival_cycle[clear_tag]));
    if (answer_cycle[before_tag] != arrival_cycle[before_tag] + HIT_ANSWER)
      fail($sformatf("the port 1 probe received with the clear was answered %0d cycles after it arrived, not %0d",
                     answer_cycle[before_tag] - arrival_cycle[before_tag], HIT_ANSWER));
    if (answer_cycle[clear_tag] != arrival_cycle[clear_tag] + CLEAR_ANSWER)
      fail($sformatf("the clear was answered %0d cycles after it arrived, not %0d after its %0d writes",
                     answer_cycle[clear_tag] - arrival_cycle[clear_tag], CLEAR_ANSWER, CLEAR_CYCLES));
    if (answer_cycle[after_tag] != answer_cycle[clear_tag] + RELEASE_ANSWER)
      fail($sformatf("the port 1 probe received after the clear was answered %0d cycles after the clear, not %0d",
                     answer_cycle[after_tag] - answer_cycle[clear_tag], RELEASE_ANSWER));
  endtask

  // A response entry sent at an edge takes a new request one edge later. With the response link
  // held and the request queue one over QUEUE_DEPTH, the edges after rsp_ready rises are the
  // sampled ready, the send, the entry taken and the ready flop, so the bench sees req_ready high
  // at the fifth.
  task automatic case_entry_reuse();
    longint release_cycle;
    longint first_answer;
    logic [6:0] tags [$];
    void'(queue_request(0, KIND_CLEAR, '0, '0, 0));
    settle("clear ahead of the rejects");
    hold_ready[0] = 1'b1;
    repeat (4)
      @(posedge clk);
    for (int i = 0; i < RESPONSE_ENTRIES + QUEUE_DEPTH + 1; i++)
      tags.push_back(queue_request(0, KIND_PROBE, fresh_key(), '0, 0));
    repeat (60)
      @(posedge clk);
    if (req_ready[0])
      fail("req_ready of port 0 is high with the response link held and the request queue full");
    if (expected[0].size() != tags.size())
      fail("responses left while the response link was held");

    // rsp_ready rises at the next edge, whose number cycle now holds
    @(posedge clk);
    #(period_ns / 4.0);
    hold_ready[0] = 1'b0;
    release_cycle = cycle;
    settle("rejects behind a held response link");
    first_answer = answer_cycle[tags[0]];
    $display("case entry_reuse: rsp_ready high from cycle %0d, first response seen in cycle %0d, req_ready seen high in cycle %0d",
             release_cycle, first_answer, ready_seen_cycle[0]);
    if (first_answer != release_cycle + 3)
      fail($sformatf("first response captured %0d edges after rsp_ready rose, not 3", first_answer - release_cycle));
    if (ready_seen_cycle[0] != release_cycle + 5)
      fail($sformatf("req_ready seen high %0d edges after rsp_ready rose, not 5: a response entry was taken in the cycle it was sent",
                     ready_seen_cycle[0] - release_cycle));
    for (int i = 1; i < tags.size(); i++)
      if (answer_cycle[tags[i]] != first_answer + i)
        fail($sformatf("reject %0d answered in cycle %0d, not back to back from cycle %0d", i, answer_cycle[tags[i]],
                       first_answer));
  endtask

  // insert_overlap and insert_lost_bit: inserts of two keys sharing a filter word and a head word
  // in consecutive cycles, the first key twice
  task automatic case_shared_words();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] vectors [$];
    logic [31:0] combination;
    longint start;
    reference::null_space(sjf_ref_pkg::SIGNATURE_SHARED_WORDS, vectors);
    for (int round = 0; round < 4; round++) begin
      first = fresh_key();
      do begin
        combination = '0;
        foreach (vectors[i])
          if (random_source::chance(1, 50))
            combination = combination ^ vectors[i];
        second = first ^ combination;
      end while (second == first || reference::slice_of(second) != reference::slice_of(first));
      start = cycle + 4;
      void'(queue_request(0, KIND_INSERT, first, random_source::next(1), start));
      void'(queue_request(0, KIND_INSERT, second, random_source::next(1), start + 1));
      void'(queue_request(0, KIND_INSERT, first, random_source::next(1), start + 2));
      settle("inserts sharing filter and head words");

      // a probe and an insert in flight together are in free order, so the probes come after
      void'(queue_request(0, KIND_PROBE, first, '0, 0));
      void'(queue_request(1, KIND_PROBE, second, '0, 0));
      void'(queue_request(0, KIND_PROBE, second, '0, 0));
      void'(queue_request(1, KIND_PROBE, first, '0, 0));
      settle("traces insert_overlap and insert_lost_bit");
    end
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
    rows_used = 0;
    hold_ready = '0;
    ready_was = '0;
    ready_seen_cycle[0] = -1;
    ready_seen_cycle[1] = -1;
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

    // the slice takes its resets from synchronizers in the top, so both are released on edges
    repeat (24)
      @(posedge clk);
    rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;

    // a clear ahead of the cases, as the top sends after every core reset
    repeat (4)
      @(posedge clk);
    void'(queue_request(0, KIND_CLEAR, '0, '0, 0));
    settle("clear after reset");

    case_shared_words();
    case_clear_and_port_1();
    case_entry_reuse();

    $display("slice cases: %0d requests, %0d cycles", next_tag, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
