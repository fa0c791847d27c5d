`timescale 1ps/1ps

module sjf_top_tb;
  import sjf_pkg::*;

  localparam int CLOCK_HALF = 416;
  localparam int RING_HALF = 2500;

  typedef struct {
    logic [1:0] kind;
    logic [3:0] lanes;
    logic [3:0][31:0] key;
    logic [3:0][31:0] row;
  } beat_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_tvalid = 1'b0;
  logic in_tready;
  logic [255:0] in_tdata = '0;
  logic [31:0] in_tkeep = '0;
  logic [1:0] in_tuser = '0;
  logic out_tvalid;
  logic out_tready = 1'b0;
  logic [255:0] out_tdata;
  logic [31:0] out_tkeep;
  logic ring_in = 1'b0;
  logic ring_out;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic [63:0] scan_out;

  sjf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(1'b0),
    .scan_in(64'd0),
    .scan_out(scan_out)
  );

  always #CLOCK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // stimulus and reference
  beat_t send_queue[$];
  logic [63:0] expected[$];
  bit [31:0] reference[bit [31:0]];
  int errors = 0;
  int pairs_seen = 0;
  longint cycle = 0;
  int valid_percent = 100;
  int ready_percent = 100;
  bit corrupt_expect;
  int accepted_probe_keys = 0;
  longint first_probe_cycle = -1;
  longint last_probe_cycle = 0;
  int in_tready_high_cycles = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void reference_beat(beat_t beat);
    if (beat.kind == BEAT_CLEAR) begin
      reference.delete();
    end else if (beat.kind == BEAT_BUILD) begin
      for (int lane = 0; lane < 4; lane++)
        if (beat.lanes[lane])
          reference[beat.key[lane]] = beat.row[lane];
    end else if (beat.kind == BEAT_PROBE) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (beat.lanes[lane] && reference.exists(beat.key[lane]))
          expected.push_back({reference[beat.key[lane]], beat.row[lane]});
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && in_tready)
      in_tready_high_cycles <= in_tready_high_cycles + 1;
  end

  // the engine clears every table after a reset and after a memory test, once all
  // earlier beats have left
  always @(posedge clk) begin
    if (dut.u_test_control.clear_request)
      reference.delete();
  end

  // ingress driver
  always @(posedge clk) begin
    if (!rst_n) begin
      in_tvalid <= 1'b0;
    end else begin
      if (in_tvalid && in_tready) begin
        beat_t beat;
        beat = send_queue.pop_front();
        reference_beat(beat);
        if (beat.kind == BEAT_PROBE) begin
          for (int lane = 0; lane < 4; lane++)
            accepted_probe_keys += int'(beat.lanes[lane]);
          if (first_probe_cycle < 0)
            first_probe_cycle = cycle;
          last_probe_cycle = cycle;
        end
      end
      if (send_queue.size() != 0 && ($urandom_range(99) < valid_percent || (in_tvalid && !in_tready))) begin
        beat_t beat;
        beat = send_queue[0];
        in_tvalid <= 1'b1;
        in_tuser <= beat.kind;
        for (int lane = 0; lane < 4; lane++) begin
          in_tdata[64*lane +: 64] <= {beat.row[lane], beat.key[lane]};
          in_tkeep[8*lane +: 8] <= beat.lanes[lane] ? 8'hff : {7'd0, $urandom_range(1) == 1};
        end
      end else begin
        in_tvalid <= 1'b0;
        in_tdata <= {8{$urandom}};
      end
    end
  end

  // output checker
  logic held_valid = 1'b0;
  logic [255:0] held_data;
  logic [31:0] held_keep;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!out_tvalid || out_tdata != held_data || out_tkeep != held_keep))
        fail("output beat changed before it was taken");
      held_valid <= out_tvalid && !out_tready;
      held_data <= out_tdata;
      held_keep <= out_tkeep;
      if (out_tvalid && out_tready) begin
        int count;
        count = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (out_tkeep[8*lane +: 8] == 8'hff) begin
            logic [63:0] want;
            if (count != lane)
              fail("output lanes not packed from lane 0");
            count++;
            pairs_seen++;
            if (expected.size() == 0) begin
              fail($sformatf("unexpected pair %h", out_tdata[64*lane +: 64]));
            end else begin
              want = expected.pop_front();
              if (corrupt_expect && pairs_seen == 5)
                want = ~want;
              if (want != out_tdata[64*lane +: 64])
                fail($sformatf("pair %0d is %h, expected %h", pairs_seen, out_tdata[64*lane +: 64], want));
            end
          end else if (out_tkeep[8*lane +: 8] != 8'h00 || out_tdata[64*lane +: 64] != '0) begin
            fail("unused output lane not zero");
          end
        end
        if (count == 0)
          fail("empty output beat");
      end
    end else begin
      held_valid <= 1'b0;
    end
    out_tready <= ($urandom_range(99) < ready_percent);
  end

  // beats
  function automatic beat_t make_beat(logic [1:0] kind, bit partial);
    beat_t beat;
    beat.kind = kind;
    beat.lanes = partial ? 4'($urandom_range(15)) : 4'hf;
    for (int lane = 0; lane < 4; lane++) begin
      beat.key[lane] = $urandom;
      beat.row[lane] = $urandom;
    end
    return beat;
  endfunction

  bit [31:0] built_keys[$];

  task automatic queue_build(int beats, bit partial, int key_span);
    for (int index = 0; index < beats; index++) begin
      beat_t beat;
      beat = make_beat(BEAT_BUILD, partial);
      for (int lane = 0; lane < 4; lane++) begin
        if (key_span != 0)
          beat.key[lane] = $urandom_range(key_span - 1);
        built_keys.push_back(beat.key[lane]);
      end
      send_queue.push_back(beat);
    end
  endtask

  task automatic queue_probe(int beats, bit partial, int hit_percent);
    for (int index = 0; index < beats; index++) begin
      beat_t beat;
      beat = make_beat(BEAT_PROBE, partial);
      for (int lane = 0; lane < 4; lane++)
        if (built_keys.size() != 0 && $urandom_range(99) < hit_percent)
          beat.key[lane] = built_keys[$urandom_range(built_keys.size() - 1)];
      send_queue.push_back(beat);
    end
  endtask

  task automatic queue_kind(logic [1:0] kind);
    send_queue.push_back(make_beat(kind, 1'b0));
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() != 0 || expected.size() != 0 || !dut.pipeline_empty) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained: %0d beats to send, %0d pairs expected", send_queue.size(), expected.size()));
  endtask

  // register ring
  task automatic ring_shift_bits(input logic [79:0] bits_in, output logic [79:0] bits_out);
    for (int index = 0; index < 80; index++) begin
      @(negedge ring_clk);
      ring_in = bits_in[index];
      ring_shift = 1'b1;
      bits_out[index] = ring_out;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  task automatic ring_strobe();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // command bit 0 of the top is bit 64, of slice nw bit 48, ne 32, se 16, sw 0
  task automatic ring_command(input logic [79:0] command);
    logic [79:0] unused;
    ring_shift_bits(command, unused);
    ring_strobe();
  endtask

  task automatic ring_status(output logic [79:0] status);
    logic [79:0] unused;
    ring_shift_bits('0, unused);
    ring_strobe();
    ring_shift_bits('0, status);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // the clears after reset must retire before the first beat is taken
  task automatic check_reset_closed();
    int closed;
    closed = 0;
    while (!in_tready) begin
      @(posedge clk);
      closed++;
      if (closed > 2000) begin
        fail("in_tready never rose after reset");
        break;
      end
    end
    if (closed < 20)
      fail($sformatf("in_tready rose %0d cycles after reset, before the clears retired", closed));
    $display("in_tready rose %0d cycles after reset", closed);
  endtask

  // tests
  task automatic run_stream();
    queue_kind(BEAT_CLEAR);
    queue_build(120, 1'b1, 600);
    queue_kind(2'd3);
    queue_probe(300, 1'b1, 40);
    queue_build(20, 1'b0, 600);
    queue_probe(100, 1'b0, 60);
    queue_kind(BEAT_CLEAR);
    queue_probe(40, 1'b0, 50);
    built_keys.delete();
    queue_build(60, 1'b0, 0);
    queue_probe(200, 1'b1, 30);
    wait_drained(40000);
  endtask

  task automatic run_throughput();
    real rate;
    valid_percent = 100;
    ready_percent = 100;
    queue_kind(BEAT_CLEAR);
    queue_build(256, 1'b0, 0);
    wait_drained(40000);
    accepted_probe_keys = 0;
    first_probe_cycle = -1;
    queue_probe(1500, 1'b0, 10);
    wait_drained(40000);
    rate = real'(accepted_probe_keys) / real'(last_probe_cycle - first_probe_cycle + 1);
    $display("probe keys per cycle %0.3f over %0d keys", rate, accepted_probe_keys);
    if (rate < 3.0)
      fail($sformatf("probe rate %0.3f below 3.0", rate));
  endtask

  task automatic run_test_requests();
    logic [79:0] status;
    queue_kind(BEAT_CLEAR);
    queue_build(100, 1'b0, 500);
    queue_probe(3000, 1'b1, 40);
    repeat (100) @(posedge clk);

    // top and slice ne request a test in mid-traffic; the ring access takes about 500
    // core cycles, well inside the probe stream
    ring_command(80'd1 << 64 | 80'd1 << 32);
    if (send_queue.size() < 1000)
      fail("test request did not arrive under traffic");
    begin
      int waited;
      waited = 0;
      while (!dut.bist_busy && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (!dut.bist_busy)
        fail("top memory test never started");
      else if (in_tready || !dut.pipeline_empty)
        fail("memory test started with the ingress open or traffic in flight");
    end
    wait_drained(60000);
    repeat (400) @(posedge clk);
    ring_status(status);
    $display("status after the test round %h", status);
    if (status[64+1] != 1'b1 || status[64+2] != 1'b0 || status[64+10] != 1'b0 || status[64+12] != 1'b0)
      fail($sformatf("top status %h after a clean test", status[79:64]));
    if (status[64+0] != 1'b1)
      fail("top not idle after the test round");
    if (status[64+11] != 1'b0)
      fail("tag error after the test round");
    if (status[33] != 1'b1)
      fail("slice ne shows no finished test");

    // traffic after the round sees an empty table
    queue_probe(50, 1'b0, 100);
    built_keys.delete();
    queue_build(40, 1'b0, 0);
    queue_probe(100, 1'b0, 50);
    wait_drained(40000);

    // a stuck bit in bank 2 at address 5
    sjf_fault_pkg::fault_level = "";
    sjf_fault_pkg::fault_memory = "u_rob_2";
    sjf_fault_pkg::fault_address = 5;
    sjf_fault_pkg::fault_bit = 17;
    sjf_fault_pkg::fault_value = 1'b1;
    ring_command(80'd1 << 64);
    repeat (2000) @(posedge clk);
    ring_status(status);
    $display("status after the faulty test %h", status);
    if (status[64+1] != 1'b1 || status[64+2] != 1'b1 || status[64+4:64+3] != 2'd2 || status[64+9:64+5] != 5'd5)
      fail($sformatf("top status %h does not name bank 2 address 5", status[79:64]));
    sjf_fault_pkg::fault_memory = "";
  endtask

  task automatic run_reset();
    queue_kind(BEAT_CLEAR);
    queue_build(100, 1'b0, 400);
    queue_probe(300, 1'b0, 50);
    repeat (200) @(posedge clk);

    // core reset in mid-traffic, ring kept
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    if (in_tready)
      fail("in_tready high during core reset");
    send_queue.delete();
    expected.delete();
    reference.delete();
    repeat (20) @(posedge clk);
    if (in_tready || out_tvalid)
      fail("stream ports active during core reset");
    @(negedge clk);
    rst_n = 1'b1;
    check_reset_closed();

    // rows built before the reset must be gone, then a fresh build works
    queue_probe(60, 1'b0, 100);
    built_keys.delete();
    queue_build(50, 1'b0, 0);
    queue_probe(150, 1'b0, 50);
    wait_drained(40000);

    // a ring request during core reset is refused
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    ring_command(80'd1 << 64);
    begin
      logic [79:0] status;
      ring_status(status);
      if (status[64+10] != 1'b1)
        fail($sformatf("request during core reset not refused, status %h", status[79:64]));
    end
    @(negedge clk);
    rst_n = 1'b1;
    check_reset_closed();
    queue_probe(20, 1'b0, 0);
    wait_drained(20000);
  endtask

  // optional trace of requests and responses
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int port = 0; port < 2; port++) begin
          if (dut.req_valid[slice][port])
            $display("%0d req s%0d p%0d tag %0d kind %0d key %h row %h", cycle, slice, port,
                     dut.req_data[slice][port].tag, dut.req_data[slice][port].kind,
                     dut.req_data[slice][port].key, dut.req_data[slice][port].row);
          if (dut.rsp_valid[slice][port])
            $display("%0d rsp s%0d p%0d tag %0d kind %0d hit %0d build %h", cycle, slice, port,
                     dut.rsp_data[slice][port].tag, dut.rsp_data[slice][port].kind,
                     dut.rsp_data[slice][port].hit, dut.rsp_data[slice][port].build_row);
        end
      end
      if (in_tvalid && in_tready)
        $display("%0d beat kind %0d keep %h data %h", cycle, in_tuser, in_tkeep, in_tdata);
      for (int slot = 0; slot < 4; slot++)
        if (dut.u_merge.go[slot])
          $display("%0d retire slot %0d pointer %0d route %b select %b tag %0d", cycle, slot,
                   dut.u_merge.pointer_q, dut.u_merge.route[slot], dut.u_merge.response_select[slot],
                   dut.u_merge.response[slot].tag);
    end
  end

  // a memory test forced to start under traffic must trip the design's own checks
  initial begin
    if ($test$plusargs("force_bist")) begin
      wait (accepted_probe_keys > 200);
      @(negedge clk);
      force dut.top_grant = 1'b1;
      @(negedge clk);
      release dut.top_grant;
    end
  end

  // watchdog
  initial begin
    #2000000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "stream";
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    corrupt_expect = $test$plusargs("corrupt_expect");
    reset_all();
    check_reset_closed();
    case (test)
      "stream": run_stream();
      "throughput": run_throughput();
      "test": run_test_requests();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d pairs never arrived", expected.size()));
    if (dut.u_merge.tag_error)
      fail("tag error set");
    $display("%0d pairs checked over %0d cycles", pairs_seen, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "failed");
    end
  end

endmodule
