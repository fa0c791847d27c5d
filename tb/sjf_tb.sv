`timescale 1ns/1ps

module sjf_tb;

  import sjf_ref_pkg::*;
  import sjf_bench_pkg::*;
  import sjf_fault_pkg::*;

  localparam int ALL_NODES = 5'b11111;
  localparam int CLEAR_CYCLES = 256;
  localparam int CORE_RESET_MIN = 20;
  localparam int RING_RESET_MIN = 4;
  localparam int MAX_ERRORS = 20;

  // the clear that follows a core reset takes about 270 cycles, given a quarter of margin
  localparam int READY_AFTER_RESET_LIMIT = 340;

  logic clk;
  logic rst_n;
  logic in_tvalid;
  logic in_tready;
  logic [255:0] in_tdata;
  logic [31:0] in_tkeep;
  logic [1:0] in_tuser;
  logic out_tvalid;
  logic out_tready;
  logic [255:0] out_tdata;
  logic [31:0] out_tkeep;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in;
  logic ring_out;
  logic ring_shift;
  logic ring_update;
  logic scan_en;
  logic [63:0] scan_in;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real ring_period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real ring_start_ns;
  realtime clock_start_ns;
  int watchdog_us;
  bit trace;

  longint cycle;
  bit checks_on;
  bit finishing;

  // ingress
  beat_t offered;
  bit offering;
  int gap_percent;
  int edges_since_release;
  bit ready_seen_since_release;
  bit expect_ready_after_reset;
  int ready_low_run;
  int longest_ready_low;
  bit test_clear_armed;
  bit test_clear_seen;

  // edge times of the last accepted beat and of in_tready around a timed request
  realtime taken_time;
  bit watch_ready;
  realtime watch_since;
  realtime ready_fall_time;
  realtime ready_rise_time;

  // output
  int ready_percent;
  int stall_permille;
  int stall_max;
  int stall_left;
  int reset_edges;
  bit hold_valid;
  logic [255:0] hold_data;
  logic [31:0] hold_keep;

  // design outputs and rst_n as sampled just before each clk edge
  bit rst_n_seen;
  bit in_tready_seen;
  bit out_tvalid_seen;
  logic [255:0] out_tdata_seen;
  logic [31:0] out_tkeep_seen;

  // inputs to be driven after the edge
  bit in_tvalid_next;
  beat_t in_beat_next;
  bit out_tready_next;

  // ring agent
  logic [79:0] ring_job_command;
  logic [79:0] ring_job_result;
  bit ring_job_pending;

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("run %s seed %0d: %0d beats accepted, %0d pairs checked in %0d output beats, %0d cycles", test_name,
             seed, scoreboard::beats_accepted, scoreboard::pairs_checked, scoreboard::output_beats, cycle);
    if (report::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", report::errors);
    $finish;
  endtask

  // An engine that stops accepting beats, losing pairs or finishing tests fails every later step
  // too, so the run ends at once rather than on the watchdog, which a slow design may not reach
  // within a runner's time limit.
  task automatic stuck(string message);
    report::error(message);
    finish_run();
  endtask

  // clocks
  task automatic run_clock();
    clock_start_ns = $realtime;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_start_ns);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  endtask

  // ingress driver
  task automatic ingress_edge();
    bit taken;
    taken = in_tvalid && in_tready_seen;

    if (checks_on && !rst_n_seen && in_tready_seen)
      report::error("in_tready is high while rst_n is low");

    if (rst_n_seen) begin
      edges_since_release++;
      if (in_tready_seen)
        ready_seen_since_release = 1'b1;
      if (checks_on && in_tready_seen && edges_since_release <= CLEAR_CYCLES)
        report::error($sformatf("in_tready rose %0d cycles after the core reset, before the table clear of %0d cycles could end",
                                edges_since_release, CLEAR_CYCLES));
      if (checks_on && expect_ready_after_reset && !ready_seen_since_release &&
          edges_since_release == READY_AFTER_RESET_LIMIT)
        report::error($sformatf("in_tready is still low %0d cycles after the core reset", READY_AFTER_RESET_LIMIT));
      ready_low_run = in_tready_seen ? 0 : ready_low_run + 1;
      if (ready_low_run > longest_ready_low)
        longest_ready_low = ready_low_run;
      if (test_clear_armed && ready_low_run >= CLEAR_CYCLES) begin
        reference::clear();
        test_clear_armed = 1'b0;
        test_clear_seen = 1'b1;
      end
    end else begin
      edges_since_release = 0;
      ready_seen_since_release = 1'b0;
      ready_low_run = 0;
    end

    if (taken) begin
      if (rst_n_seen && checks_on)
        scoreboard::accept_beat(offered, cycle);
      offering = 1'b0;
      taken_time = $realtime;
    end

    if (watch_ready && $realtime > watch_since) begin
      if (!in_tready_seen && ready_fall_time < 0.0)
        ready_fall_time = $realtime;
      if (in_tready_seen && ready_fall_time >= 0.0 && ready_rise_time < 0.0)
        ready_rise_time = $realtime;
    end

    if (!offering && stimulus::send_queue.size() != 0 && !random_source::chance(STREAM_INGRESS, gap_percent)) begin
      if (stimulus::send_queue[0].pause > 0) begin
        stimulus::send_queue[0].pause--;
      end else begin
        offered = stimulus::send_queue.pop_front();
        offering = 1'b1;
      end
    end

    in_tvalid_next = offering;
    in_beat_next = offered;
  endtask

  // output monitor
  function automatic bit next_out_ready();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (random_source::below(STREAM_OUTPUT, 1000) < stall_permille) begin
      stall_left = random_source::range(STREAM_OUTPUT, 1, stall_max);
      return 1'b0;
    end
    return random_source::chance(STREAM_OUTPUT, ready_percent);
  endfunction

  task automatic output_edge();
    if (!rst_n_seen) begin
      reset_edges++;
      hold_valid = 1'b0;
      // the top's flops take the synchronized reset at one of the first two edges
      if (checks_on && reset_edges > 2 && out_tvalid_seen)
        report::error("out_tvalid is high during the core reset");
    end else begin
      reset_edges = 0;
      if (checks_on) begin
        if (hold_valid && !out_tvalid_seen)
          report::error("out_tvalid fell before its beat was taken");
        else if (hold_valid && (out_tdata_seen != hold_data || out_tkeep_seen != hold_keep))
          report::error("out_tdata or out_tkeep changed before the beat was taken");
        if (out_tvalid_seen && out_tready)
          scoreboard::check_output_beat(out_tdata_seen, out_tkeep_seen, cycle);
      end
      hold_valid = out_tvalid_seen && !out_tready;
      hold_data = out_tdata_seen;
      hold_keep = out_tkeep_seen;
    end
    out_tready_next = next_out_ready();
  endtask

  // Inputs change a fifth of a period after the edge and outputs are sampled 20 ps before the
  // next one, so that no flop of the design, gated clocks included, races the bench.
  always @(posedge clk) begin
    cycle++;
    report::cycle = cycle;
    ingress_edge();
    output_edge();
    if (report::errors >= MAX_ERRORS && !finishing)
      finish_run();

    #(0.2 * period_ns);
    in_tvalid = in_tvalid_next;
    in_tuser = in_beat_next.kind;
    in_tkeep = in_beat_next.keep;
    in_tdata = in_beat_next.data;
    out_tready = out_tready_next;

    #(0.8 * period_ns - 0.02);
    rst_n_seen = rst_n;
    in_tready_seen = in_tready;
    out_tvalid_seen = out_tvalid;
    out_tdata_seen = out_tdata;
    out_tkeep_seen = out_tkeep;
  end

  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    scoreboard::expected.delete();
    reference::clear();
    stimulus::built_keys.delete();
    test_clear_armed = 1'b0;
  endtask

  function automatic real random_phase();
    return 0.1 + 0.8 * real'(random_source::below(STREAM_PHASE, 1000)) / 1000.0;
  endfunction

  task automatic core_reset(int cycles);
    real phase;
    phase = random_phase();
    @(posedge clk);
    #(phase * period_ns);
    assert_core_reset();
    #(real'(cycles) * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    real phase;
    phase = random_phase();
    @(posedge ring_clk);
    #(phase * ring_period_ns);
    ring_rst_n = 1'b0;
    #(real'(cycles) * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!(rst_n && in_tready) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      stuck($sformatf("in_tready stayed low for %0d cycles %s", limit, what));
  endtask

  // Both resets start together from whatever state the run began in.
  task automatic start_run(int core_cycles, int ring_cycles);
    fork
      begin
        #(real'(core_cycles) * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(real'(ring_cycles) * ring_period_ns);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (4)
          @(posedge clk);
        checks_on = 1'b1;
      end
    join
    wait_ready(READY_AFTER_RESET_LIMIT + 100, "after the first reset");
  endtask

  function automatic void set_traffic(int gap, int ready, int stalls, int stall_length);
    gap_percent = gap;
    ready_percent = ready;
    stall_permille = stalls;
    stall_max = stall_length;
  endfunction

  // Waits until every queued beat is accepted and every expected pair has left, then a little
  // longer so that a late extra pair is seen.
  task automatic drain(string what);
    int waited;
    int limit;
    limit = 20000 + 16 * stimulus::send_queue.size();
    waited = 0;
    while ((stimulus::send_queue.size() != 0 || offering || scoreboard::expected.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      stuck($sformatf("%s: %0d beats not accepted and %0d pairs missing after %0d cycles", what,
                      stimulus::send_queue.size() + int'(offering), scoreboard::expected.size(), limit));
    repeat (64)
      @(posedge clk);
  endtask

  task automatic wait_probe_beats(longint count);
    longint target;
    longint accepted;
    int still;
    target = scoreboard::probe_beats_accepted + count;
    accepted = scoreboard::beats_accepted;
    still = 0;
    while (scoreboard::probe_beats_accepted < target && (stimulus::send_queue.size() != 0 || offering)) begin
      @(posedge clk);
      still = scoreboard::beats_accepted == accepted ? still + 1 : 0;
      accepted = scoreboard::beats_accepted;
      if (still == 20000)
        stuck($sformatf("no beat accepted for %0d cycles while waiting for %0d probe beats", still, count));
    end
  endtask

  // register ring
  task automatic run_ring_agent();
    forever begin
      wait (ring_job_pending);
      for (int i = 0; i < 80; i++) begin
        @(negedge ring_clk);
        ring_job_result[i] = ring_out;
        ring_in = ring_job_command[i];
        ring_shift = 1'b1;
      end
      @(negedge ring_clk);
      ring_shift = 1'b0;
      ring_in = 1'b0;
      ring_job_pending = 1'b0;
    end
  endtask

  // Shifting ends on a falling edge of ring_clk with both strobes low, so an update pulse can follow.
  task automatic ring_shift_in(logic [79:0] command, output logic [79:0] shifted_out);
    ring_job_command = command;
    ring_job_pending = 1'b1;
    wait (!ring_job_pending);
    shifted_out = ring_job_result;
  endtask

  task automatic ring_update_pulse();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Returns the status taken at the previous update and takes a new one at its own update.
  task automatic ring_access(logic [79:0] command, output logic [79:0] status);
    ring_shift_in(command, status);
    ring_update_pulse();
  endtask

  task automatic read_status(output logic [79:0] status);
    logic [79:0] earlier;
    ring_access('0, earlier);
    ring_access('0, status);
    ring_status::check(status);
  endtask

  // The host waits for a capture that shows idle and reads the flags from the capture after it.
  task automatic read_flags_when_idle(string what);
    logic [79:0] status;
    bit found;
    found = 1'b0;
    ring_access('0, status);
    for (int poll = 0; poll < 24 && !found; poll++) begin
      ring_access('0, status);
      ring_status::check(status);
      found = ring_status::idle(status);
    end
    if (!found) begin
      report::error($sformatf("%s: the top status never showed idle", what));
      return;
    end
    if (scoreboard::expected.size() != 0 || stimulus::send_queue.size() != 0 || offering)
      report::error($sformatf("%s: idle was shown with %0d beats unsent and %0d pairs still expected", what,
                              stimulus::send_queue.size() + int'(offering), scoreboard::expected.size()));
    ring_access('0, status);
    ring_status::check(status);
    ring_status::check_overflow(status, what);
  endtask

  // Waits for the tests of node_mask to end, skipping the capture taken with the request.
  task automatic wait_tests(int node_mask, int polls, output logic [79:0] status);
    bit finished;
    finished = 1'b0;
    ring_access('0, status);
    for (int poll = 0; poll < polls && !finished; poll++) begin
      ring_access('0, status);
      ring_status::check(status);
      finished = ring_status::finished(status, node_mask);
    end
    if (!finished)
      stuck($sformatf("memory tests of nodes %b did not end within %0d status reads", node_mask[4:0], polls));
  endtask

  // Called just before an update that requests a test. A stall of the output stream before the
  // update must not count towards the clear, so only low cycles after it are counted.
  function automatic void arm_test_clear();
    test_clear_armed = 1'b1;
    test_clear_seen = 1'b0;
    ready_low_run = 0;
  endfunction

  // Requests a test of node_mask, waits for it and for the table clear after it. The reference
  // table is cleared once in_tready has been low for a whole clear after the update.
  task automatic run_memory_test(int node_mask, output logic [79:0] status);
    logic [79:0] earlier;
    ring_shift_in(ring_status::test_command(node_mask), earlier);
    arm_test_clear();
    ring_update_pulse();
    wait_tests(node_mask, 30, status);
    wait_ready(4000, "after a memory test");
    if (!test_clear_seen)
      report::error("in_tready was not held low through the memory test and the table clear after it");
    test_clear_armed = 1'b0;
  endtask

  function automatic void plant_fault(string level, string memory, int address, int bit_index, bit value);
    $display("fault planted: level '%s' memory %s address %0d bit %0d stuck at %0d", level, memory, address,
             bit_index, value);
    fault_level = level;
    fault_memory = memory;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
  endfunction

  function automatic void remove_fault();
    fault_memory = "";
    fault_level = "";
  endfunction

  // self-checks of the hash and the searches
  function automatic void check_reference();
    logic [31:0] keys [$];
    logic [31:0] first;
    logic [31:0] second;
    int count [SLICES];
    if (reference::masks[0] != 32'h0000_0638 || reference::masks[1] != 32'h0000_04A8)
      report::error("the hash masks do not start with 0x638 and 0x4A8");
    stimulus::consecutive_keys(random_source::next(STREAM_TEST), 4096, keys);
    for (int s = 0; s < SLICES; s++)
      count[s] = 0;
    foreach (keys[i])
      count[reference::slice_of(keys[i])]++;
    for (int s = 0; s < SLICES; s++)
      if (count[s] != ROWS_PER_SLICE)
        report::error($sformatf("4,096 consecutive keys put %0d in slice %0d", count[s], s));
    stimulus::bucket_keys(random_source::next(STREAM_TEST), 8, keys);
    foreach (keys[i])
      if (reference::bucket_of(keys[i]) != reference::bucket_of(keys[0]))
        report::error("a key of the bucket search is in another bucket");
    stimulus::shared_word_pair(first, second);
    if (reference::shared_words_of(first) != reference::shared_words_of(second) || first == second)
      report::error("the shared-word search gave keys with different words");
  endfunction

  task automatic test_workload();
    logic [31:0] keys [$];
    int probe_beats;
    real rate;
    if (!$value$plusargs("probe_beats=%d", probe_beats))
      probe_beats = 3000;
    set_traffic(0, 100, 0, 1);
    start_run(CORE_RESET_MIN + 4, RING_RESET_MIN + 2);

    stimulus::queue_clear();
    stimulus::consecutive_keys(random_source::next(STREAM_TEST) & 32'h7FFF_FFFF, 4096, keys);
    stimulus::queue_build(keys, 0);
    drain("build");
    if (reference::overflowed())
      report::error("4,096 consecutive keys overflowed a slice of the reference model");

    scoreboard::measure_probes = 1'b1;
    stimulus::queue_probe_mix(4 * probe_beats, 10, 0);
    drain("probe stream");
    scoreboard::measure_probes = 1'b0;

    rate = real'(scoreboard::measured_rows) / real'(scoreboard::last_probe_cycle - scoreboard::first_probe_cycle + 1);
    $display("probe rows %0d accepted from cycle %0d to %0d", scoreboard::measured_rows, scoreboard::first_probe_cycle, scoreboard::last_probe_cycle);
    $display("FIGURE probe_rows_per_cycle %0.2f", rate);
    scoreboard::print_latency();
    if (scoreboard::latency_count == 0)
      report::error("the workload gave no pairs");
  endtask

  // build and probe sequences
  task automatic test_sequences();
    logic [31:0] old_keys [$];
    logic [31:0] new_keys [$];
    logic [31:0] keys [$];
    longint pairs_before;
    int waited;
    set_traffic(10, 80, 2, 40);
    start_run(CORE_RESET_MIN + 10, RING_RESET_MIN + 3);

    // keys 1 to 4,096
    stimulus::queue_clear();
    stimulus::consecutive_keys(32'd1, 4096, old_keys);
    stimulus::queue_build(old_keys, 5);
    drain("build of keys 1 to 4,096");
    read_flags_when_idle("build of keys 1 to 4,096");
    if (reference::overflowed())
      report::error("keys 1 to 4,096 overflowed a slice of the reference model");
    keys = old_keys;
    stimulus::shuffle_keys(keys);
    pairs_before = scoreboard::pairs_checked;
    stimulus::queue_probe(keys, 5);
    drain("probe of keys 1 to 4,096");
    if (scoreboard::pairs_checked - pairs_before != 4096)
      report::error($sformatf("probes of keys 1 to 4,096 gave %0d pairs", scoreboard::pairs_checked - pairs_before));

    // clear, a disjoint full build, probes of old and new keys
    stimulus::queue_clear();
    stimulus::consecutive_keys(32'h8000_0000 + (random_source::next(STREAM_TEST) & 32'h0FFF_FFFF), 4096, new_keys);
    stimulus::queue_build(new_keys, 5);
    drain("disjoint build");
    read_flags_when_idle("disjoint build after a clear");
    keys.delete();
    for (int i = 0; i < 2048; i++) begin
      keys.push_back(old_keys[random_source::below(STREAM_TEST, old_keys.size())]);
      keys.push_back(new_keys[random_source::below(STREAM_TEST, new_keys.size())]);
    end
    pairs_before = scoreboard::pairs_checked;
    stimulus::queue_probe(keys, 5);
    drain("probe of old and new keys");
    if (scoreboard::pairs_checked - pairs_before != 2048)
      report::error($sformatf("probes of 2,048 old and 2,048 new keys gave %0d pairs", scoreboard::pairs_checked - pairs_before));

    // a random build that overflows
    stimulus::queue_clear();
    stimulus::random_keys(4096, keys);
    stimulus::queue_build(keys, 5);
    drain("random build");
    while (!reference::overflowed()) begin
      stimulus::random_keys(64, keys);
      stimulus::queue_build(keys, 0);
      drain("random build");
    end
    read_flags_when_idle("random build that overflows");
    keys = stimulus::built_keys;
    stimulus::shuffle_keys(keys);
    stimulus::queue_probe(keys, 5);
    drain("probe after the overflow");

    // a pair is offered while out_tready stays low
    set_traffic(0, 0, 0, 1);
    keys.delete();
    keys.push_back(stimulus::built_keys[0]);
    stimulus::queue_probe(keys, 0);
    waited = 0;
    while (!out_tvalid && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!out_tvalid)
      report::error("out_tvalid stayed low for 1,000 cycles with a pair due and out_tready low");
    set_traffic(0, 100, 0, 1);
    drain("pair offered without out_tready");
  endtask

  // duplicate keys and shared words
  task automatic test_duplicates();
    logic [31:0] keys [$];
    logic [31:0] probe_keys [$];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] key;
    logic [31:0] found;
    set_traffic(5, 60, 5, 60);
    start_run(CORE_RESET_MIN + 6, RING_RESET_MIN + 1);
    stimulus::queue_clear();

    // two keys of one beat sharing a filter word and a head word
    keys.delete();
    for (int pair = 0; pair < 24; pair++) begin
      stimulus::shared_word_pair(first, second);
      keys.push_back(first);
      keys.push_back(second);
      if (pair % 2 == 1)
        for (int lane = 0; lane < 2; lane++)
          keys.push_back(random_source::next(STREAM_TEST));
    end
    stimulus::queue_build(keys, 0);
    probe_keys = keys;
    stimulus::queue_probe(probe_keys, 0);
    drain("keys sharing filter and head words");

    // duplicate keys split across beats, output held back
    set_traffic(5, 15, 20, 200);
    stimulus::queue_clear();
    keys.delete();
    for (int group = 0; group < 16; group++) begin
      key = random_source::next(STREAM_TEST);
      keys.push_back(random_source::next(STREAM_TEST));
      keys.push_back(random_source::next(STREAM_TEST));
      keys.push_back(random_source::next(STREAM_TEST));
      keys.push_back(key);
      keys.push_back(key);
      keys.push_back(random_source::next(STREAM_TEST));
      keys.push_back(key);
    end
    stimulus::queue_build(keys, 10);
    probe_keys = keys;
    stimulus::shuffle_keys(probe_keys);
    stimulus::queue_probe(probe_keys, 10);
    drain("duplicates across beats");

    // random builds with a tenth duplicates, then probes of every key
    set_traffic(10, 70, 3, 50);
    stimulus::queue_clear();
    keys.delete();
    for (int i = 0; i < 2400; i++) begin
      if (i > 0 && random_source::chance(STREAM_TEST, 10))
        keys.push_back(keys[random_source::below(STREAM_TEST, keys.size())]);
      else
        keys.push_back(random_source::next(STREAM_TEST));
    end
    stimulus::queue_build(keys, 5);
    drain("build with duplicates");
    probe_keys = keys;
    stimulus::shuffle_keys(probe_keys);
    stimulus::queue_probe(probe_keys, 5);
    drain("probe of every key");
    read_flags_when_idle("build with duplicates");

    // insert and probe of one key in adjacent beats, both ways round
    for (int round = 0; round < 40; round++) begin
      keys.delete();
      for (int lane = 0; lane < 4; lane++)
        keys.push_back(random_source::next(STREAM_TEST));
      stimulus::queue_build(keys, 0);
      stimulus::queue_probe(keys, 0);
      keys.delete();
      for (int lane = 0; lane < 4; lane++)
        keys.push_back(random_source::next(STREAM_TEST));
      stimulus::queue_probe(keys, 0);
      stimulus::queue_build(keys, 0);
      stimulus::queue_probe(keys, 0);
    end
    drain("insert and probe in adjacent beats");
  endtask

  // back-pressure with long chains
  task automatic test_backpressure();
    logic [31:0] chain [$];
    logic [31:0] other [$];
    logic [31:0] keys [$];
    logic [31:0] probes [$];
    set_traffic(5, 40, 10, 300);
    start_run(CORE_RESET_MIN + 2, RING_RESET_MIN + 4);
    stimulus::queue_clear();

    stimulus::bucket_keys(random_source::next(STREAM_TEST), 48, chain);
    stimulus::bucket_keys(random_source::next(STREAM_TEST), 32, other);
    stimulus::random_keys(1200, keys);
    foreach (chain[i])
      if (i < 40)
        keys.push_back(chain[i]);
    foreach (other[i])
      if (i < 24)
        keys.push_back(other[i]);
    stimulus::shuffle_keys(keys);
    stimulus::queue_build(keys, 5);

    // the oldest chain rows walk the whole chain, the unbuilt ones may walk it and miss
    for (int round = 0; round < 6; round++) begin
      probes.delete();
      for (int i = 0; i < 200; i++) begin
        case (random_source::below(STREAM_TEST, 6))
          0: probes.push_back(chain[random_source::below(STREAM_TEST, chain.size())]);
          1: probes.push_back(other[random_source::below(STREAM_TEST, other.size())]);
          2: probes.push_back(keys[random_source::below(STREAM_TEST, keys.size())]);
          default: probes.push_back(random_source::next(STREAM_TEST));
        endcase
      end
      stimulus::queue_probe(probes, 5);
      if (round == 3)
        set_traffic(0, 20, 30, 400);
    end
    drain("probes of long chains under back-pressure");
    set_traffic(0, 100, 0, 1);
    read_flags_when_idle("long chains");
  endtask

  // resets
  task automatic test_resets();
    logic [79:0] status;
    logic [79:0] shifted;
    logic [31:0] keys [$];
    logic [31:0] overflow_keys [$];
    bit flags [SLICES];
    set_traffic(5, 70, 3, 40);

    // both resets at their minimum length together from the start state of the run
    start_run(CORE_RESET_MIN, RING_RESET_MIN);
    ring_access('0, shifted);
    if (shifted != '0)
      report::error($sformatf("the first ring access after the ring reset shifted out %h, not zeros", shifted));
    read_status(status);
    if ((status & ~(80'd1 << 64)) != '0)
      report::error($sformatf("status after both resets is %h, expected clear apart from idle", status));
    run_memory_test(ALL_NODES, status);
    ring_status::check_pass_all(status, ALL_NODES, "memory test after both resets");

    // core reset alone at its minimum length in mid-traffic, a beat offered from its first cycle
    stimulus::queue_clear();
    stimulus::consecutive_keys(random_source::next(STREAM_TEST), 4096, keys);
    stimulus::queue_build(keys, 0);
    drain("build ahead of the core reset");
    stimulus::queue_probe_mix(2400, 30, 5);
    wait_probe_beats(150);
    core_reset(CORE_RESET_MIN);
    wait_ready(READY_AFTER_RESET_LIMIT + 50, "after a core reset in mid-traffic");
    drain("probes after the core reset");
    read_status(status);
    ring_status::check_pass_all(status, ALL_NODES, "memory test result kept over a core reset");
    ring_status::check_overflow(status, "after the core reset");
    stimulus::queue_probe(keys, 0);
    stimulus::consecutive_keys(random_source::next(STREAM_TEST), 1024, keys);
    stimulus::queue_build(keys, 0);
    stimulus::queue_probe_mix(800, 30, 5);
    drain("build and probe after the core reset");

    // ring reset alone at its minimum length during a ring access, with traffic running
    stimulus::queue_probe_mix(1600, 30, 5);
    for (int i = 0; i < 20; i++) begin
      @(negedge ring_clk);
      ring_in = 1'b1;
      ring_shift = 1'b1;
    end
    ring_reset(RING_RESET_MIN);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_access('0, shifted);
    if (shifted != '0)
      report::error($sformatf("the first ring access after a ring reset shifted out %h, not zeros", shifted));
    read_status(status);
    ring_status::check_no_test_state(status, "after a ring reset");
    drain("traffic across the ring reset");
    read_flags_when_idle("after the ring reset");

    // a core reset in the middle of a ring access keeps the shifted status
    stimulus::queue_clear();
    overflow_keys.delete();
    for (logic [31:0] key = 32'h4000_0000; overflow_keys.size() < 1030; key++)
      if (reference::slice_of(key) == 2)
        overflow_keys.push_back(key);
    stimulus::queue_build(overflow_keys, 0);
    drain("overflowing build of one slice");
    read_flags_when_idle("overflowing build of one slice");
    for (int s = 0; s < SLICES; s++)
      flags[s] = reference::overflow[s];
    ring_access('0, shifted);
    fork
      ring_access('0, status);
      begin
        repeat (30)
          @(negedge ring_clk);
        core_reset(CORE_RESET_MIN + 5);
      end
    join
    for (int s = 0; s < SLICES; s++)
      if (ring_status::bits(status, s)[14] != flags[s])
        report::error($sformatf("overflow flag of %s shifted out across a core reset is %0d, captured as %0d",
                               ring_status::name(s), ring_status::bits(status, s)[14], flags[s]));
    wait_ready(READY_AFTER_RESET_LIMIT + 50, "after a core reset during a ring access");
    read_status(status);
    ring_status::check_overflow(status, "after a core reset");

    // both resets at their minimum length together in mid-traffic, with a ring access running
    stimulus::consecutive_keys(random_source::next(STREAM_TEST), 2048, keys);
    stimulus::queue_build(keys, 0);
    stimulus::queue_probe_mix(1200, 30, 5);
    wait_probe_beats(100);
    fork
      ring_access('0, shifted);
      begin
        repeat (40)
          @(negedge ring_clk);
        fork
          core_reset(CORE_RESET_MIN);
          ring_reset(RING_RESET_MIN);
        join
      end
    join
    wait_ready(READY_AFTER_RESET_LIMIT + 50, "after both resets in mid-traffic");
    drain("traffic after both resets");
    read_status(status);
    ring_status::check_no_test_state(status, "after both resets");
    ring_status::check_overflow(status, "after both resets");
    stimulus::consecutive_keys(random_source::next(STREAM_TEST), 2048, keys);
    stimulus::queue_build(keys, 0);
    stimulus::queue_probe_mix(600, 40, 5);
    drain("engine after both resets");
    run_memory_test(ALL_NODES, status);
    ring_status::check_pass_all(status, ALL_NODES, "memory test after both resets in mid-traffic");
  endtask

  // A core reset placed at each clk offset from the update edge of a test request. The outcome is
  // fixed where the update falls well inside the reset (refused), where the reset ends long before
  // the update (passed) and where it comes while the test surely runs (refused, cut short). In
  // between, either is allowed but never both, and the engine must work afterwards.
  function automatic int crossing_outcome(int offset);
    if (offset <= -60)
      return 1;
    if (offset >= -CORE_RESET_MIN + 2 && offset <= -2)
      return 2;
    if (offset >= 60)
      return 2;
    return 0;
  endfunction

  task automatic test_crossing();
    logic [79:0] status;
    logic [79:0] shifted;
    logic [31:0] keys [$];
    int offsets [$];
    int first_offset;
    int last_offset;
    int node_mask;
    int sweep_mask;
    int refused_count;
    int passed_count;
    realtime update_time;
    realtime reset_time;
    bit result_refused;
    if (!$value$plusargs("offset_first=%d", first_offset))
      first_offset = -26;
    if (!$value$plusargs("offset_last=%d", last_offset))
      last_offset = 12;
    if (!$value$plusargs("sweep_nodes=%d", sweep_mask))
      sweep_mask = 0;
    set_traffic(0, 100, 0, 1);
    start_run(CORE_RESET_MIN + 3, RING_RESET_MIN + 1);
    refused_count = 0;
    passed_count = 0;
    offsets.push_back(-64);
    for (int offset = first_offset; offset <= last_offset; offset++)
      offsets.push_back(offset);
    offsets.push_back(100);

    // The update edge comes 15.5 ring cycles after the shift. The reset falls 0.3 cycles after the
    // clk edge that is offset edges after the update edge, the first edge after it being 1.
    // each offset requests the top and one slice in turn, unless +sweep_nodes gives the nodes
    foreach (offsets[index]) begin
      node_mask = sweep_mask != 0 ? sweep_mask : 5'b10000 | (1 << (index % 4));
      expect_ready_after_reset = 1'b0;
      ring_shift_in(ring_status::test_command(node_mask), shifted);
      fork
        begin
          repeat (15)
            @(negedge ring_clk);
          ring_update = 1'b1;
          arm_test_clear();
          @(posedge ring_clk);
          update_time = $realtime;
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
        begin
          #(15.5 * ring_period_ns + real'(offsets[index] - 1) * period_ns + 0.001);
          @(posedge clk);
          #(0.3 * period_ns);
          reset_time = $realtime;
          assert_core_reset();
          #(real'(CORE_RESET_MIN) * period_ns);
          rst_n = 1'b1;
        end
      join
      wait_tests(node_mask, 16, status);
      wait_ready(4000, "after a core reset across a test request");
      expect_ready_after_reset = 1'b1;
      test_clear_armed = 1'b0;
      for (int node = 0; node <= NODE_TOP; node++) begin
        if (!node_mask[node])
          continue;
        result_refused = ring_status::refused(status, node);
        if (result_refused == ring_status::done(status, node) || ring_status::requested(status, node) ||
            (ring_status::done(status, node) && ring_status::failed(status, node)))
          report::error($sformatf("reset %0.2f cycles after the update: %s status %h is neither refused nor passed",
                                 (reset_time - update_time) / period_ns, ring_status::name(node), ring_status::bits(status, node)));
        else if (crossing_outcome(offsets[index]) == 1 && result_refused)
          report::error($sformatf("reset ending long before the update (%0.2f cycles): %s refused the request",
                                 (reset_time - update_time) / period_ns, ring_status::name(node)));
        else if (crossing_outcome(offsets[index]) == 2 && !result_refused)
          report::error($sformatf("reset %0.2f cycles after the update: %s status %h, a refused request was expected",
                                 (reset_time - update_time) / period_ns, ring_status::name(node), ring_status::bits(status, node)));
        if (node == NODE_TOP) begin
          if (result_refused)
            refused_count++;
          else
            passed_count++;
        end
      end
      $display("core reset %7.2f cycles after the update edge: nodes %b, top %s", (reset_time - update_time) / period_ns,
               node_mask[4:0], ring_status::refused(status, NODE_TOP) ? "refused" : "passed");

      stimulus::queue_clear();
      stimulus::random_keys(8, keys);
      stimulus::queue_build(keys, 0);
      stimulus::queue_probe(keys, 0);
      drain("engine after a reset across a test request");
    end
    $display("offsets swept %0d to %0d with anchors at -64 and 100: %0d refused, %0d passed", first_offset,
             last_offset, refused_count, passed_count);
  endtask

  // memory tests on good and faulty memories
  task automatic test_memtest();
    logic [79:0] status;
    logic [79:0] shifted;
    logic [31:0] keys [$];
    int bank;
    int address;
    int slice_index;
    int macro;
    int width;
    bit value;
    set_traffic(5, 90, 0, 1);
    start_run(CORE_RESET_MIN + 8, RING_RESET_MIN + 2);

    stimulus::queue_clear();
    stimulus::random_keys(600, keys);
    stimulus::queue_build(keys, 0);
    stimulus::queue_probe(keys, 0);
    drain("build ahead of the memory tests");

    // every level on good memories, then the table is empty
    run_memory_test(ALL_NODES, status);
    ring_status::check_pass_all(status, ALL_NODES, "all 36 good memories");
    stimulus::queue_probe(keys, 0);
    drain("probes after a memory test");

    // a stuck bit in a reorder-buffer bank, then in the bank of the other number, so that
    // every bit of the bank field and of the address field is seen both ways
    bank = random_source::below(STREAM_TEST, 4);
    address = random_source::below(STREAM_TEST, 32);
    value = random_source::below(STREAM_TEST, 2);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        bank = 3 - bank;
        address = 31 - address;
        value = !value;
      end
      plant_fault("", $sformatf("u_rob_%0d", bank), address, random_source::below(STREAM_TEST, 46), value);
      run_memory_test(ALL_NODES, status);
      remove_fault();
      ring_status::check_fault(status, NODE_TOP, bank, address, "top memory fault");
      for (int node = 0; node < NODE_TOP; node++)
        ring_status::check_pass(status, node, "slices beside a top memory fault");
    end

    // a stuck bit in a slice memory, of each stuck value
    for (int round = 0; round < 2; round++) begin
      slice_index = random_source::below(STREAM_TEST, 4);
      macro = round == 0 ? random_source::below(STREAM_TEST, 4) : 4 + random_source::below(STREAM_TEST, 4);
      width = macro < 4 ? 64 : 128;
      address = random_source::below(STREAM_TEST, 256);
      plant_fault(ring_status::name(slice_index), ring_status::memory_name(macro), address, random_source::below(STREAM_TEST, width),
                  round == 0 ? !value : value);
      run_memory_test(ALL_NODES, status);
      remove_fault();
      for (int node = 0; node <= NODE_TOP; node++)
        if (node == slice_index)
          ring_status::check_fault(status, node, macro, address, "slice memory fault");
        else
          ring_status::check_pass(status, node, "levels beside a slice memory fault");
    end

    // the two reorder-buffer banks not yet faulted, then each slice memory in all four slices
    // at once, so that every comparator and every node's result fields name a fault
    for (int round = 1; round <= 2; round++) begin
      address = 1 + random_source::below(STREAM_TEST, 31);
      plant_fault("", $sformatf("u_rob_%0d", bank ^ round), address, random_source::below(STREAM_TEST, 46), round[0]);
      run_memory_test(5'b10000, status);
      remove_fault();
      ring_status::check_fault(status, NODE_TOP, bank ^ round, address, "top memory fault");
    end
    for (int memory = 0; memory < 8; memory++) begin
      width = memory < 4 ? 64 : 128;
      address = 1 + random_source::below(STREAM_TEST, 255);
      plant_fault("", ring_status::memory_name(memory), address, random_source::below(STREAM_TEST, width), memory[0]);
      run_memory_test(ALL_NODES, status);
      remove_fault();
      for (int node = 0; node < NODE_TOP; node++)
        ring_status::check_fault(status, node, memory, address, "the same memory fault in every slice");
      ring_status::check_pass(status, NODE_TOP, "top beside faults in every slice");
    end

    // a second request while a slice test runs is ignored
    slice_index = random_source::below(STREAM_TEST, 4);
    ring_shift_in(ring_status::test_command(1 << slice_index), shifted);
    arm_test_clear();
    ring_update_pulse();
    ring_access(ring_status::test_command(1 << slice_index), shifted);
    wait_tests(1 << slice_index, 30, status);
    wait_ready(4000, "after a slice test");
    ring_status::check_pass(status, slice_index, "slice test requested twice");
    test_clear_armed = 1'b0;
    longest_ready_low = 0;
    repeat (3)
      ring_access('0, status);
    ring_status::check_pass(status, slice_index, "slice test requested twice");
    if (longest_ready_low > 16)
      report::error($sformatf("in_tready was low for %0d cycles after the test, as if the second request had started another",
                             longest_ready_low));

    stimulus::queue_clear();
    stimulus::random_keys(1500, keys);
    stimulus::queue_build(keys, 5);
    stimulus::queue_probe_mix(1500, 30, 5);
    drain("engine after the memory tests");
  endtask

  // memory tests under traffic, during a core reset and just after it
  task automatic test_memtest_traffic();
    logic [79:0] status;
    logic [79:0] shifted;
    logic [31:0] keys [$];
    logic [31:0] old_keys [$];
    int node_mask;
    set_traffic(5, 75, 2, 40);
    start_run(CORE_RESET_MIN + 12, RING_RESET_MIN);

    // under traffic, then probes see an empty table until the next build
    stimulus::queue_clear();
    stimulus::consecutive_keys(random_source::next(STREAM_TEST), 4096, old_keys);
    stimulus::queue_build(old_keys, 0);
    stimulus::queue_probe_mix(2400, 25, 5);
    wait_probe_beats(300);
    run_memory_test(ALL_NODES, status);
    ring_status::check_pass_all(status, ALL_NODES, "memory test under traffic");
    drain("probes around a memory test");
    keys = old_keys;
    stimulus::shuffle_keys(keys);
    while (keys.size() > 512)
      void'(keys.pop_back());
    stimulus::queue_probe(keys, 0);
    drain("probes of the old keys after the test");
    stimulus::random_keys(2000, keys);
    stimulus::queue_build(keys, 5);
    stimulus::queue_probe_mix(600, 30, 5);
    wait_probe_beats(50);
    node_mask = 5'b10000 | (1 << random_source::below(STREAM_TEST, 4));
    run_memory_test(node_mask, status);
    ring_status::check_pass_all(status, node_mask, "second memory test under traffic");
    drain("probes around the second memory test");

    // requested during a core reset
    node_mask = 5'b10000 | (1 << random_source::below(STREAM_TEST, 4)) | (1 << random_source::below(STREAM_TEST, 4));
    stimulus::queue_probe_mix(600, 30, 5);
    ring_shift_in(ring_status::test_command(node_mask), shifted);
    @(posedge clk);
    #(0.4 * period_ns);
    assert_core_reset();
    repeat (2)
      @(negedge ring_clk);
    ring_update_pulse();
    repeat (12)
      @(negedge ring_clk);
    rst_n = 1'b1;
    wait_tests(node_mask, 12, status);
    for (int node = 0; node <= NODE_TOP; node++)
      if (node_mask[node])
        ring_status::check_refused(status, node, "request during a core reset");
    wait_ready(4000, "after a refused request");
    drain("probes after a refused request");

    // requested just after a core reset, during the table clear that follows it
    node_mask = ALL_NODES;
    stimulus::random_keys(400, keys);
    stimulus::queue_build(keys, 0);
    drain("build ahead of a core reset");
    ring_shift_in(ring_status::test_command(node_mask), shifted);
    expect_ready_after_reset = 1'b0;
    stimulus::queue_probe(keys, 0);
    @(posedge clk);
    #(0.6 * period_ns);
    assert_core_reset();
    #(real'(CORE_RESET_MIN + 4) * period_ns);
    rst_n = 1'b1;

    // The ring side sees the core reset through synchronizers, so the update waits six ring cycles
    // to be clearly after the reset while the table clear still runs.
    repeat (6)
      @(negedge ring_clk);
    arm_test_clear();
    ring_update_pulse();
    wait_tests(node_mask, 30, status);
    wait_ready(4000, "after a test requested just after a core reset");
    ring_status::check_pass_all(status, ALL_NODES, "request just after a core reset");
    expect_ready_after_reset = 1'b1;
    test_clear_armed = 1'b0;
    drain("probes after the test that followed the reset");
    stimulus::random_keys(1000, keys);
    stimulus::queue_build(keys, 0);
    stimulus::queue_probe_mix(1000, 30, 5);
    drain("engine after the memory tests");
    read_flags_when_idle("end of the run");
  endtask

  // random mixes
  task automatic test_random();
    logic [79:0] status;
    logic [31:0] keys [$];
    logic [31:0] chain [$];
    int operations;
    int choice;
    int count;
    if (!$value$plusargs("operations=%d", operations))
      operations = 90;
    set_traffic(10, 70, 3, 60);
    start_run(CORE_RESET_MIN + random_source::below(STREAM_TEST, 20), RING_RESET_MIN + random_source::below(STREAM_TEST, 4));
    stimulus::bucket_keys(random_source::next(STREAM_TEST), 40, chain);
    stimulus::queue_clear();

    for (int operation = 0; operation < operations; operation++) begin
      choice = random_source::below(STREAM_TEST, 100);
      if (trace)
        $display("cycle %0d: operation %0d, choice %0d, %0d beats queued, %0d pairs expected", cycle, operation,
                 choice, stimulus::send_queue.size(), scoreboard::expected.size());
      if (choice < 25) begin
        count = random_source::range(STREAM_TEST, 1, 600);
        case (random_source::below(STREAM_TEST, 4))
          0: stimulus::consecutive_keys(random_source::next(STREAM_TEST), count, keys);
          1: stimulus::random_keys(count, keys);
          2: begin
            stimulus::random_keys(count, keys);
            foreach (keys[i])
              if (stimulus::built_keys.size() != 0 && random_source::chance(STREAM_TEST, 20))
                keys[i] = stimulus::built_keys[random_source::below(STREAM_TEST, stimulus::built_keys.size())];
          end
          default: begin
            keys = chain;
            stimulus::shuffle_keys(keys);
          end
        endcase
        stimulus::queue_build(keys, random_source::below(STREAM_TEST, 15));
      end else if (choice < 60) begin
        stimulus::queue_probe_mix(random_source::range(STREAM_TEST, 1, 800), random_source::range(STREAM_TEST, 0, 60),
                        random_source::below(STREAM_TEST, 15));
      end else if (choice < 66) begin
        stimulus::queue_clear();
      end else if (choice < 70) begin
        stimulus::queue_reserved();
      end else if (choice < 80) begin
        set_traffic(random_source::below(STREAM_TEST, 40), random_source::range(STREAM_TEST, 20, 100),
                    random_source::below(STREAM_TEST, 20), random_source::range(STREAM_TEST, 1, 300));
      end else if (choice < 86) begin
        drain("random mix");
        read_flags_when_idle("random mix");
      end else if (choice < 91) begin
        wait_probe_beats(random_source::below(STREAM_TEST, 100));
        core_reset(CORE_RESET_MIN + random_source::below(STREAM_TEST, 40));
        wait_ready(READY_AFTER_RESET_LIMIT + 50, "after a core reset in a random mix");
      end else if (choice < 95) begin
        wait_probe_beats(random_source::below(STREAM_TEST, 100));
        count = 5'b10000 | random_source::below(STREAM_TEST, 16);
        run_memory_test(count, status);
        ring_status::check_pass_all(status, count, "memory test in a random mix");
      end else begin
        drain("random mix");
        ring_reset(RING_RESET_MIN + random_source::below(STREAM_TEST, 4));
        read_status(status);
        ring_status::check_no_test_state(status, "after a ring reset");
        ring_status::check_overflow(status, "after a ring reset in a random mix");
      end
    end
    drain("end of the random mix");
    read_flags_when_idle("end of the random mix");
  endtask

  // directed cases

  // time of the n-th rising edge of clk after t
  function automatic realtime edge_after(realtime t, int n);
    longint k;
    realtime first;
    first = clock_start_ns + clk_low_ns;
    k = 0;
    if (t > first)
      k = longint'($rtoi((t - first) / period_ns));
    while (first + real'(k) * period_ns <= t + 0.0001)
      k++;
    while (k > 0 && first + real'(k - 1) * period_ns > t + 0.0001)
      k--;
    return first + real'(k + longint'(n) - 1) * period_ns;
  endfunction

  function automatic real edge_distance(realtime t);
    real ahead;
    real behind;
    ahead = edge_after(t, 1) - t;
    behind = period_ns - ahead;
    return ahead < behind ? ahead : behind;
  endfunction

  function automatic beat_t take_last_beat();
    return stimulus::send_queue.pop_back();
  endfunction

  // edges between the events of a timed test request, from the clean RTL's schedule
  localparam int REQUEST_TO_READY_LOW = 5;
  localparam int IDLE_TEST_LOW = 3346;
  localparam int HIT_PAIR_LATENCY = 17;
  localparam int PAIRS_TO_READY_HIGH = 3347;
  localparam int CLEAR_TO_READY_HIGH = 3613;

  // edge number of the clk edge at time t, as the cycle count is at that edge
  function automatic longint edge_number(realtime t);
    return longint'($rtoi((t - clock_start_ns - clk_low_ns) / period_ns + 0.5)) + 1;
  endfunction

  // Events of a timed request, as clk edge numbers. Edge request + n is the n-th edge after the
  // ring edge at which the request flop rises.
  typedef struct {
    longint request;
    longint fall;
    longint rise;
    longint taken;
  } request_edges_t;

  // Shifts in a test request of node_mask and places its update so that the request flop in the
  // ring domain rises at a ring edge well clear of every clk edge. A beat, when given, is offered
  // so that it is taken offset edges before the last edge at which in_tready is still high.
  task automatic timed_request(int node_mask, bit with_beat, beat_t beat, int offset, int ring_wait,
                               output request_edges_t edges, output logic [79:0] status);
    logic [79:0] shifted;
    realtime shift_end;
    realtime update_time;
    realtime request_edge;
    realtime take_edge;
    realtime push_time;
    int wait_cycles;
    ring_shift_in(ring_status::test_command(node_mask), shifted);
    shift_end = $realtime;

    // the request flop is loaded at the second ring rising edge after the update rises
    wait_cycles = ring_wait;
    while (edge_distance(shift_end + real'(wait_cycles) * ring_period_ns + 1.5 * ring_period_ns) < 0.005)
      wait_cycles++;
    update_time = shift_end + real'(wait_cycles) * ring_period_ns;
    request_edge = update_time + 1.5 * ring_period_ns;
    take_edge = edge_after(request_edge, REQUEST_TO_READY_LOW - 1 - offset);
    push_time = take_edge - 1.7 * period_ns;
    if (with_beat && push_time < $realtime + 0.001)
      report::error($sformatf("timed request: the beat cannot be placed %0d edges ahead of the request", offset));

    watch_since = update_time;
    ready_fall_time = -1.0;
    ready_rise_time = -1.0;
    watch_ready = 1'b1;
    fork
      begin
        // edges are waited for, not times, so that the update follows the falling edge
        repeat (wait_cycles)
          @(negedge ring_clk);
        ring_update = 1'b1;
        arm_test_clear();
        @(negedge ring_clk);
        ring_update = 1'b0;
      end
      begin
        if (with_beat && push_time >= $realtime + 0.001) begin
          #(push_time - $realtime);
          stimulus::send_queue.push_back(beat);
        end
      end
    join
    wait_tests(node_mask, 30, status);
    wait_ready(6000, "after a timed test request");
    if (!test_clear_seen)
      report::error("timed request: in_tready was not held low through the test and the table clear after it");
    test_clear_armed = 1'b0;
    watch_ready = 1'b0;

    edges.request = edge_number(edge_after(request_edge, 1)) - 1;
    edges.fall = ready_fall_time < 0.0 ? -1 : edge_number(ready_fall_time);
    edges.rise = ready_rise_time < 0.0 ? -1 : edge_number(ready_rise_time);
    edges.taken = with_beat ? edge_number(taken_time) : -1;
  endtask

  function automatic string relative(longint at, longint request);
    return at < request ? $sformatf("R-%0d", request - at) : $sformatf("R+%0d", at - request);
  endfunction

  function automatic void check_edge(string what, string event_name, longint seen, longint expected);
    if (seen != expected)
      report::error($sformatf("%s: %s at edge %0d, expected at edge %0d (%0d off)", what, event_name, seen, expected,
                              seen - expected));
  endfunction

  // S3: a beat taken just before a test request is still in the ingress stage, the hash lanes, the
  // window or dispatch when the request reaches test control, which must wait for its pairs.
  // The beat holds one probe of each slice, or two of slice 0 in different filter, head and chain
  // banks, and every probe hits the newest row of its bucket, so all its pairs leave in one output
  // beat. Expected edges, counted from the request's ring edge R:
  //   in_tready first seen low           R + REQUEST_TO_READY_LOW
  //   beat taken                         R + REQUEST_TO_READY_LOW - 1 - offset
  //   its pairs taken                    beat + HIT_PAIR_LATENCY
  //   in_tready high again               pairs + PAIRS_TO_READY_HIGH
  // and on an idle engine in_tready is high again IDLE_TEST_LOW edges after it fell.
  task automatic case_request_behind_beat();
    logic [79:0] status;
    logic [31:0] keys [$];
    logic [31:0] candidates [$];
    logic [45:0] first_bits;
    logic [45:0] bits;
    beat_t beat;
    beat_t none;
    request_edges_t edges;
    int node_mask;
    longint pairs_before;
    longint pair_edge;
    string what;
    none.kind = KIND_PROBE;
    none.data = '0;
    none.keep = '0;
    none.pause = 0;

    // a test of every node on an idle engine
    drain("ahead of the request on an idle engine");
    timed_request(ALL_NODES, 1'b0, none, 0, 0, edges, status);
    ring_status::check_pass_all(status, ALL_NODES, "request on an idle engine");
    check_edge("request on an idle engine", "in_tready low", edges.fall, edges.request + REQUEST_TO_READY_LOW);
    check_edge("request on an idle engine", "in_tready high", edges.rise, edges.fall + IDLE_TEST_LOW);
    $display("case request_behind_beat, idle engine: R at edge %0d, in_tready low at %s, high at %s",
             edges.request, relative(edges.fall, edges.request), relative(edges.rise, edges.request));

    // the beat is taken at the last edge with in_tready high, then one to five edges earlier; the
    // first round is the early-grant trace, two probes of slice 0 taken with the request
    for (int offset = 0; offset <= 5; offset++) begin
      keys.delete();
      if (offset == 0) begin
        stimulus::slice_keys(0, 32, candidates);
        keys.push_back(candidates[0]);
        first_bits = reference::hash(candidates[0]);
        foreach (candidates[i]) begin
          bits = reference::hash(candidates[i]);
          if (bits[2] != first_bits[2] && bits[45] != first_bits[45]) begin
            keys.push_back(candidates[i]);
            break;
          end
        end
      end else begin
        for (int slice = 0; slice < SLICES; slice++) begin
          stimulus::slice_keys(slice, 1, candidates);
          keys.push_back(candidates[0]);
        end
        stimulus::shuffle_keys(keys);
      end
      stimulus::queue_build(keys, 0);
      drain("build ahead of a request behind a beat");
      stimulus::queue_probe(keys, 0);
      beat = take_last_beat();
      node_mask = offset == 0 ? 5'b10001 : 5'b10000 | (1 << (offset % 4));
      pairs_before = scoreboard::pairs_checked;
      timed_request(node_mask, 1'b1, beat, offset, 0, edges, status);
      ring_status::check_pass_all(status, node_mask, $sformatf("test requested %0d edges after a probe beat", offset));
      drain("pairs of the beat ahead of the test");
      what = $sformatf("request behind a beat, offset %0d", offset);
      if (scoreboard::pairs_checked - pairs_before != keys.size())
        report::error($sformatf("%s: %0d pairs where the beat's %0d probes all match", what,
                                scoreboard::pairs_checked - pairs_before, keys.size()));
      pair_edge = -1;
      for (int i = 0; i < keys.size(); i++) begin
        logic [31:0] row;
        row = beat.data[64 * i + 32 +: 32];
        if (scoreboard::pair_cycle.exists(row)) begin
          if (pair_edge < 0)
            pair_edge = scoreboard::pair_cycle[row];
          check_edge(what, $sformatf("pair of lane %0d", i), scoreboard::pair_cycle[row], edges.taken + HIT_PAIR_LATENCY);
        end
      end
      check_edge(what, "in_tready low", edges.fall, edges.request + REQUEST_TO_READY_LOW);
      check_edge(what, "beat taken", edges.taken, edges.request + REQUEST_TO_READY_LOW - 1 - offset);
      check_edge(what, "in_tready high", edges.rise, edges.taken + HIT_PAIR_LATENCY + PAIRS_TO_READY_HIGH);
      $display("case request_behind_beat offset %0d: R at edge %0d, beat taken at %s, in_tready low at %s, pairs at %s, in_tready high at %s",
               offset, edges.request, relative(edges.taken, edges.request), relative(edges.fall, edges.request),
               relative(pair_edge, edges.request), relative(edges.rise, edges.request));
      stimulus::queue_probe(keys, 0);
      drain("probes after the test, on an empty table");
    end
  endtask

  // A clear is answered after its last write, so a test requested while a clear runs is granted
  // only once the clear's four answers have retired. The clear beat is taken 24 edges before the
  // last edge with in_tready high, and in_tready must be high again exactly
  // CLEAR_TO_READY_HIGH edges after that.
  task automatic case_request_behind_clear();
    logic [79:0] status;
    logic [31:0] keys [$];
    beat_t beat;
    request_edges_t edges;
    stimulus::random_keys(16, keys);
    stimulus::queue_build(keys, 0);
    drain("build ahead of a request behind a clear");
    stimulus::queue_clear();
    beat = take_last_beat();
    timed_request(ALL_NODES, 1'b1, beat, 24, 8, edges, status);
    ring_status::check_pass_all(status, ALL_NODES, "test requested while a clear runs");
    $display("case request_behind_clear: R at edge %0d, clear taken at %s, in_tready low at %s, high at %s",
             edges.request, relative(edges.taken, edges.request), relative(edges.fall, edges.request),
             relative(edges.rise, edges.request));
    check_edge("request behind a clear", "clear taken", edges.taken, edges.request + REQUEST_TO_READY_LOW - 25);
    check_edge("request behind a clear", "in_tready low", edges.fall, edges.request + REQUEST_TO_READY_LOW);
    check_edge("request behind a clear", "in_tready high", edges.rise, edges.taken + CLEAR_TO_READY_HIGH);
    stimulus::queue_probe(keys, 0);
    drain("probes after the clear and the test");
  endtask

  // A request withdrawn by a ring reset while test control drains leaves the table as it was.
  // The idle bit must stay low while a pair waits in the output register.
  task automatic case_withdrawn_request();
    logic [79:0] status;
    logic [79:0] shifted;
    logic [31:0] keys [$];
    logic [31:0] one [$];
    stimulus::random_keys(16, keys);
    stimulus::queue_build(keys, 0);
    drain("build ahead of a withdrawn request");

    set_traffic(0, 0, 0, 1);
    one.push_back(keys[0]);
    stimulus::queue_probe(one, 0);
    repeat (200)
      @(posedge clk);
    if (!out_tvalid)
      report::error("withdrawn request: no pair waits in the output register");
    read_status(status);
    if (ring_status::idle(status))
      report::error("the top status shows idle while a pair waits in the output register");

    stimulus::queue_probe(keys, 0);
    repeat (100)
      @(posedge clk);
    ring_access(ring_status::test_command(5'b10000), shifted);
    ring_access('0, shifted);
    ring_access('0, status);
    if (!ring_status::requested(status, NODE_TOP))
      report::error($sformatf("withdrawn request: top status %h does not show the request", ring_status::bits(status, NODE_TOP)));
    if (in_tready)
      report::error("withdrawn request: in_tready is high while a test request drains the engine");
    ring_reset(RING_RESET_MIN);
    repeat (8)
      @(negedge ring_clk);
    set_traffic(0, 100, 0, 1);
    drain("traffic after the withdrawn request");
    read_status(status);
    ring_status::check_no_test_state(status, "after a withdrawn request");
    if (!ring_status::idle(status))
      report::error("the top status does not show idle on a drained engine");
    stimulus::queue_probe(keys, 0);
    drain("probes of the table kept over a withdrawn request");
  endtask

  // counterexample traces of the link model, at the design's sizes
  task automatic case_link_traces();
    logic [31:0] keys [$];
    logic [31:0] group [$];
    logic [31:0] more [$];
    logic [31:0] one [$];
    longint pairs_before;

    // links_request_room: clear beats in cycles 1, 3, 4, 5, 6 and 7
    stimulus::queue_clear();
    stimulus::next_pause = 1;
    stimulus::queue_clear();
    repeat (4)
      stimulus::queue_clear();
    stimulus::random_keys(12, keys);
    stimulus::queue_build(keys, 0);
    stimulus::queue_probe(keys, 0);
    drain("trace links_request_room");

    // links_response_room: probes of two, two and one keys of slice 0 while the output stalls
    stimulus::queue_clear();
    stimulus::slice_keys(0, 40, keys);
    stimulus::queue_build(keys, 0);
    drain("build for links_response_room");
    set_traffic(0, 0, 0, 1);
    for (int index = 0; index < 40; index += 5) begin
      for (int first = 0; first < 5; first += 2) begin
        group.delete();
        for (int i = first; i < first + 2 && i < 5; i++)
          group.push_back(keys[index + i]);
        stimulus::queue_probe(group, 0);
      end
    end
    repeat (300)
      @(posedge clk);
    set_traffic(0, 100, 0, 1);
    drain("trace links_response_room");

    // links_capture_on_ready: a full output stage of three one-pair beats, every probe retired,
    // then inserts of slice 0 in cycles 1 and 3
    stimulus::slice_keys(0, 12, keys);
    stimulus::queue_build(keys, 0);
    drain("build for links_capture_on_ready");
    set_traffic(0, 0, 0, 1);
    for (int round = 0; round < 3; round++) begin
      group.delete();
      group.push_back(keys[round]);
      stimulus::next_pause = 30;
      stimulus::queue_probe(group, 0);
    end
    repeat (150)
      @(posedge clk);
    stimulus::slice_keys(0, 4, more);
    group.delete();
    group.push_back(more[0]);
    group.push_back(more[1]);
    stimulus::queue_build(group, 0);
    group.delete();
    group.push_back(more[2]);
    group.push_back(more[3]);
    stimulus::next_pause = 1;
    stimulus::queue_build(group, 0);
    repeat (120)
      @(posedge clk);
    set_traffic(0, 100, 0, 1);
    stimulus::queue_probe(more, 0);
    drain("trace links_capture_on_ready");

    // the same with enough inserts behind the full output stage to fill the top's response
    // entries, the slice's response queue and its request queue, so that an insert must wait
    // for a free response entry
    stimulus::slice_keys(0, 12, keys);
    stimulus::queue_build(keys, 0);
    drain("build for the full response queues");
    set_traffic(0, 0, 0, 1);
    for (int round = 0; round < 3; round++) begin
      group.delete();
      group.push_back(keys[round]);
      stimulus::next_pause = 30;
      stimulus::queue_probe(group, 0);
    end
    repeat (150)
      @(posedge clk);
    stimulus::slice_keys(0, 32, more);
    stimulus::queue_build(more, 0);
    repeat (300)
      @(posedge clk);
    set_traffic(0, 100, 0, 1);
    stimulus::queue_probe(more, 0);
    drain("inserts behind full response queues");

    // links_hold_until_ready: one probe of slice 0 gives exactly one pair
    one.delete();
    one.push_back(keys[0]);
    pairs_before = scoreboard::pairs_checked;
    stimulus::queue_probe(one, 0);
    drain("trace links_hold_until_ready");
    if (scoreboard::pairs_checked - pairs_before != 1)
      report::error($sformatf("one probe gave %0d pairs", scoreboard::pairs_checked - pairs_before));

    // links_no_kind_drain: a build of slices 0 and 1, then at once a probe of two keys of slice 0
    stimulus::slice_keys(0, 2, group);
    stimulus::slice_keys(1, 1, more);
    stimulus::queue_build(group, 0);
    drain("build for links_no_kind_drain");
    one.delete();
    one.push_back(group[0]);
    one.push_back(more[0]);
    stimulus::queue_build(one, 0);
    stimulus::queue_probe(group, 0);
    drain("trace links_no_kind_drain");

    // links_insert_on_any_port: one beat of inserts to slice 0, a key twice
    stimulus::slice_keys(0, 2, group);
    one.delete();
    one.push_back(group[0]);
    one.push_back(group[1]);
    one.push_back(group[0]);
    stimulus::queue_build(one, 0);
    stimulus::queue_probe(group, 0);
    drain("trace links_insert_on_any_port");

    // links_merge_reads_head: several responses of each port of slice 0 retire together
    stimulus::slice_keys(0, 16, keys);
    stimulus::queue_build(keys, 0);
    drain("build for links_merge_reads_head");
    set_traffic(0, 0, 0, 1);
    stimulus::queue_probe(keys, 0);
    repeat (80)
      @(posedge clk);
    set_traffic(0, 100, 0, 1);
    drain("trace links_merge_reads_head");
  endtask

  // counterexample traces of the insert model, at the design's sizes
  task automatic case_insert_traces();
    logic [31:0] keys [$];
    logic [31:0] one [$];
    logic [31:0] word_keys [$];
    logic [31:0] bucket_keys [$];
    logic [31:0] fillers [$];
    logic [31:0] full [$];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] base;
    logic [31:0] shadow;
    logic [63:0] bits;
    bit found;
    int slice;

    // insert_overlap and insert_lost_bit: keys sharing filter and head words, one beat and then
    // one beat a cycle
    stimulus::queue_clear();
    for (int round = 0; round < 8; round++) begin
      stimulus::shared_word_pair(first, second);
      keys.delete();
      keys.push_back(first);
      keys.push_back(second);
      keys.push_back(first);
      if (round % 2 == 0) begin
        stimulus::queue_build(keys, 0);
      end else begin
        foreach (keys[i]) begin
          one.delete();
          one.push_back(keys[i]);
          stimulus::queue_build(one, 0);
        end
      end
      keys.pop_back();
      stimulus::queue_probe(keys, 0);
    end
    drain("traces insert_overlap and insert_lost_bit");

    // insert_no_compare and insert_bad_link: a key that passes the filter on the bits of keys of
    // its word and shares a bucket with one of them, over chain rows left by an earlier build
    base = random_source::next(STREAM_TEST);
    slice = reference::slice_of(base);
    stimulus::matching_keys(SIGNATURE_WORD_BUCKET, base, 48, bucket_keys);
    found = 1'b0;
    for (int size = 40; size <= 160 && !found; size += 40) begin
      stimulus::matching_keys(SIGNATURE_FILTER_WORD, base, size, word_keys);
      word_keys.delete(0);
      for (int i = word_keys.size() - 1; i >= 0; i--)
        if (reference::bucket_of(word_keys[i]) == reference::bucket_of(base))
          word_keys.delete(i);
      bits = reference::filter_bits_of(base);
      foreach (word_keys[i])
        bits = bits | reference::filter_bits_of(word_keys[i]);
      for (int i = 1; i < bucket_keys.size() && !found; i++) begin
        if ((reference::filter_bits_of(bucket_keys[i]) & ~bits) == 64'd0) begin
          shadow = bucket_keys[i];
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      report::error("no key of the bucket passes the filter of the built word");
    end else begin
      stimulus::queue_clear();
      stimulus::slice_keys(slice, word_keys.size() + 1, fillers);
      for (int i = fillers.size() - 1; i >= 0; i--)
        if (fillers[i] == shadow || fillers[i] == base)
          fillers.delete(i);
      while (fillers.size() < word_keys.size() + 1)
        fillers.push_back(fillers[0]);
      fillers.push_back(shadow);
      stimulus::queue_build(fillers, 0);
      drain("chain rows ahead of insert_bad_link");
      stimulus::queue_clear();
      keys = word_keys;
      keys.push_back(base);
      stimulus::queue_build(keys, 0);
      keys.delete();
      keys.push_back(shadow);
      keys.push_back(base);
      keys.push_back(shadow);
      stimulus::queue_probe(keys, 0);
      drain("traces insert_no_compare and insert_bad_link");
      $display("case insert traces: key %h passes the filter on %0d keys of its word and shares the bucket of %h",
               shadow, word_keys.size(), base);
    end

    // insert_early_drop and insert_drop_writes: slice 0 filled to its last row, then dropped
    // inserts of a built key and of a new key
    stimulus::queue_clear();
    stimulus::slice_keys(0, ROWS_PER_SLICE, full);
    stimulus::queue_build(full, 0);
    drain("slice 0 filled to its last row");
    read_flags_when_idle("slice 0 filled to its last row");
    one.delete();
    one.push_back(full[ROWS_PER_SLICE - 1]);
    one.push_back(full[0]);
    stimulus::queue_probe(one, 0);
    drain("probe of the last row of slice 0");
    stimulus::slice_keys(0, 1, keys);
    one.delete();
    one.push_back(full[5]);
    one.push_back(keys[0]);
    stimulus::queue_build(one, 0);
    drain("dropped inserts");
    read_flags_when_idle("dropped inserts");
    one.push_back(full[ROWS_PER_SLICE - 1]);
    stimulus::queue_probe(one, 0);
    drain("trace insert_drop_writes");

    // insert_clear_keeps_flag: a clear after the overflow clears the flag
    stimulus::queue_clear();
    stimulus::random_keys(4, keys);
    stimulus::queue_build(keys, 0);
    drain("build after a clear of an overflowed slice");
    read_flags_when_idle("trace insert_clear_keeps_flag");
    stimulus::queue_probe(keys, 0);

    // insert_clear_early: an insert and a clear in the next cycle, then probes
    stimulus::random_keys(4, keys);
    stimulus::queue_build(keys, 0);
    stimulus::queue_clear();
    stimulus::queue_probe(keys, 0);
    stimulus::queue_build(keys, 0);
    stimulus::queue_probe(keys, 0);
    drain("trace insert_clear_early");
  endtask

  // Walks of one port follow each other without a gap. A hit on the only row of its bucket holds
  // the walk unit for five cycles (head read, compare, chain read, compare) and a filter false
  // positive on an empty bucket for three, so with the other port of the slice given only rejects,
  // the pairs of hits walked before and after a false positive leave exactly 5 and 8 cycles apart.
  // Every false positive's bucket is lane 3 of head bank 1.
  localparam int HIT_WALK_CYCLES = 5;
  localparam int EMPTY_WALK_CYCLES = 3;

  function automatic logic [31:0] fresh_slice_key(int slice, ref bit used [logic [31:0]]);
    logic [31:0] key;
    do
      key = random_source::next(STREAM_TEST);
    while (reference::slice_of(key) != slice || used.exists(key));
    used[key] = 1'b1;
    return key;
  endfunction

  task automatic case_walk_spacing();
    logic [31:0] built [$];
    logic [31:0] hits [SLICES][3];
    logic [31:0] rejects [SLICES][4];
    logic [31:0] false_positive [SLICES];
    logic [31:0] covering [$];
    logic [31:0] candidates [$];
    logic [31:0] beat_keys [$];
    logic [31:0] walked;
    logic [31:0] rows [3];
    logic [45:0] bits;
    bit used [logic [31:0]];
    bit used_bucket [logic [12:0]];
    longint first_gap;
    longint second_gap;

    // a false positive, two keys that cover its filter bits in other buckets, and three hits
    for (int slice = 0; slice < SLICES; slice++) begin
      do begin
        false_positive[slice] = fresh_slice_key(slice, used);
        bits = reference::hash(false_positive[slice]);
      end while (!bits[45] || bits[36:35] != 2'd3);
      used_bucket[reference::bucket_of(false_positive[slice])] = 1'b1;
      for (int high = 0; high < 2; high++) begin
        stimulus::matching_keys(high ? SIGNATURE_HIGH_POSITIONS : SIGNATURE_LOW_POSITIONS, false_positive[slice], 16,
                                candidates);
        for (int i = 1; i < candidates.size(); i++) begin
          if (!used.exists(candidates[i]) && !used_bucket.exists(reference::bucket_of(candidates[i]))) begin
            used[candidates[i]] = 1'b1;
            used_bucket[reference::bucket_of(candidates[i])] = 1'b1;
            built.push_back(candidates[i]);
            break;
          end
        end
      end
      for (int k = 0; k < 3; k++) begin
        do
          hits[slice][k] = fresh_slice_key(slice, used);
        while (used_bucket.exists(reference::bucket_of(hits[slice][k])));
        used_bucket[reference::bucket_of(hits[slice][k])] = 1'b1;
        built.push_back(hits[slice][k]);
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!reference::passes(false_positive[slice], built))
        report::error($sformatf("walk spacing: no two keys cover the filter bits of %h", false_positive[slice]));
      for (int k = 0; k < 4; k++)
        do
          rejects[slice][k] = fresh_slice_key(slice, used);
        while (reference::passes(rejects[slice][k], built));
    end
    stimulus::queue_clear();
    stimulus::queue_build(built, 0);
    drain("build for the walk spacing");

    // beats of two keys of one slice, the walked key on the port under test; a probe takes port 0
    // on a tie, so the first key of each beat goes to port 0
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < 2; port++) begin
        for (int k = 0; k < 4; k++) begin
          walked = k == 2 ? false_positive[slice] : hits[slice][k < 2 ? k : 2];
          if (k != 2)
            rows[k < 2 ? k : 2] = stimulus::next_probe_row + 32'(port);
          beat_keys.delete();
          beat_keys.push_back(port == 0 ? walked : rejects[slice][k]);
          beat_keys.push_back(port == 0 ? rejects[slice][k] : walked);
          stimulus::queue_probe(beat_keys, 0);
        end
        drain("walk spacing");
        if (!scoreboard::pair_cycle.exists(rows[0]) || !scoreboard::pair_cycle.exists(rows[1]) ||
            !scoreboard::pair_cycle.exists(rows[2])) begin
          report::error($sformatf("walk spacing, %s port %0d: a pair of the three hits is missing", ring_status::name(slice), port));
          continue;
        end
        first_gap = scoreboard::pair_cycle[rows[1]] - scoreboard::pair_cycle[rows[0]];
        second_gap = scoreboard::pair_cycle[rows[2]] - scoreboard::pair_cycle[rows[1]];
        $display("case walk_spacing: %s port %0d, pairs at cycles %0d, %0d and %0d", ring_status::name(slice), port,
                 scoreboard::pair_cycle[rows[0]], scoreboard::pair_cycle[rows[1]], scoreboard::pair_cycle[rows[2]]);
        if (first_gap != HIT_WALK_CYCLES || second_gap != HIT_WALK_CYCLES + EMPTY_WALK_CYCLES)
          report::error($sformatf("walk spacing, %s port %0d: pairs %0d and %0d cycles apart, not %0d and %0d",
                                  ring_status::name(slice), port, first_gap, second_gap, HIT_WALK_CYCLES,
                                  HIT_WALK_CYCLES + EMPTY_WALK_CYCLES));
      end
    end
  endtask

  // A probe that passes the filter and misses is no reject, so the top's reject-latency
  // assertion must not fire on it. Three built keys of slice 2 set every filter bit of
  // 0x00C0FFEE without touching its bucket, which then gains one and two rows of other keys. A
  // reject of the same slice follows. Each probe goes alone to an idle engine.
  task automatic case_passing_misses();
    logic [31:0] built [$];
    logic [31:0] sharing [$];
    logic [31:0] probe [$];
    logic [31:0] one [$];
    int slice;

    built = {32'h03D2_937E, 32'hFA08_1146, 32'hDD74_0EC6};
    probe = {32'h00C0_FFEE};
    slice = reference::slice_of(probe[0]);
    foreach (built[i])
      if (reference::slice_of(built[i]) != slice || reference::bucket_of(built[i]) == reference::bucket_of(probe[0]))
        report::error($sformatf("passing misses: built key %h is in another slice or in the probe's bucket", built[i]));
    if (!reference::passes(probe[0], built))
      report::error("passing misses: the built keys leave a filter bit of the probe clear");
    stimulus::bucket_keys(probe[0], 3, sharing);

    stimulus::queue_clear();
    stimulus::queue_build(built, 0);
    drain("build for the passing misses");
    for (int rows = 0; rows < 3; rows++) begin
      if (rows > 0) begin
        one = {sharing[rows]};
        stimulus::queue_build(one, 0);
        drain("bucket row for the passing misses");
      end
      stimulus::next_pause = 100;
      stimulus::queue_probe(probe, 0);
      drain($sformatf("passing miss behind %0d rows", rows));
    end

    stimulus::slice_keys(slice, 1, one);
    while (reference::passes(one[0], stimulus::built_keys))
      stimulus::slice_keys(slice, 1, one);
    stimulus::next_pause = 100;
    stimulus::queue_probe(one, 0);
    drain("reject after the passing misses");
  endtask

  task automatic test_cases();
    logic [79:0] status;
    set_traffic(0, 100, 0, 1);
    start_run(CORE_RESET_MIN + 5, RING_RESET_MIN + 1);
    case_walk_spacing();
    stimulus::queue_clear();
    case_link_traces();
    read_status(status);
    case_insert_traces();
    case_request_behind_beat();
    case_request_behind_clear();
    case_withdrawn_request();
    case_passing_misses();
    read_flags_when_idle("end of the directed cases");
  endtask

  // main
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    // both resets fall before the first clock edge, so the reset synchronizers act at once
    // whatever the registers started at
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.01;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tuser = '0;
    out_tready = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    rst_n_seen = 1'b0;
    in_tready_seen = 1'b0;
    out_tvalid_seen = 1'b0;
    out_tdata_seen = '0;
    out_tkeep_seen = '0;
    in_tvalid_next = 1'b0;
    in_beat_next.kind = KIND_PROBE;
    in_beat_next.data = '0;
    in_beat_next.keep = '0;
    in_beat_next.pause = 0;
    out_tready_next = 1'b0;
    checks_on = 1'b0;
    finishing = 1'b0;
    offering = 1'b0;
    offered.kind = KIND_PROBE;
    offered.data = '0;
    offered.keep = '0;
    offered.pause = 0;
    taken_time = 0.0;
    watch_ready = 1'b0;
    watch_since = 0.0;
    ready_fall_time = -1.0;
    ready_rise_time = -1.0;
    edges_since_release = 0;
    ready_seen_since_release = 1'b0;
    expect_ready_after_reset = 1'b1;
    ready_low_run = 0;
    longest_ready_low = 0;
    test_clear_armed = 1'b0;
    test_clear_seen = 1'b0;
    stall_left = 0;
    reset_edges = 0;
    hold_valid = 1'b0;
    hold_data = '0;
    hold_keep = '0;
    ring_job_command = '0;
    ring_job_result = '0;
    ring_job_pending = 1'b0;
    remove_fault();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 400;
    trace = $test$plusargs("trace");
    ring_period_ns = 5.0;
    report::init();
    random_source::seed(seed);
    reference::init();
    stimulus::init();
    scoreboard::init();
    set_traffic(0, 100, 0, 1);

    // clk_high_ns rounds to the picosecond so that the two halves add up to the period
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    ring_start_ns = real'(random_source::below(STREAM_PHASE, 5000)) / 1000.0;
    $display("run %s seed %0d: clk period %0.3f ns, ring_clk period %0.3f ns", test_name, seed, period_ns,
             ring_period_ns);

    fork
      run_clock();
      run_ring_clock();
      run_ring_agent();
      begin
        #(real'(watchdog_us) * 1000.0);
        report::error($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
        finish_run();
      end
    join_none

    check_reference();
    case (test_name)
      "workload": test_workload();
      "sequences": test_sequences();
      "duplicates": test_duplicates();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "crossing": test_crossing();
      "memtest": test_memtest();
      "memtest_traffic": test_memtest_traffic();
      "random": test_random();
      "cases": test_cases();
      default: report::error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
