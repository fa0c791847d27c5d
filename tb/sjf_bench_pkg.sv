package sjf_bench_pkg;

  import sjf_ref_pkg::*;

  localparam int STREAM_TEST = 0;
  localparam int STREAM_INGRESS = 1;
  localparam int STREAM_OUTPUT = 2;
  localparam int STREAM_PHASE = 3;

  localparam int NODE_TOP = 4;

  // pause is the number of idle cycles before the beat is offered
  typedef struct {
    logic [1:0] kind;
    logic [255:0] data;
    logic [31:0] keep;
    int pause;
  } beat_t;

  typedef struct {
    logic [31:0] probe_row;
    logic [31:0] build_row;
    longint accepted;
  } pair_t;

  class report;

    static int errors;
    static longint cycle;

    static function void init();
      errors = 0;
      cycle = 0;
    endfunction

    static function void error(string message);
      errors++;
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    endfunction

  endclass

  // beats waiting for the ingress driver, and the keys behind them
  class stimulus;

    static beat_t send_queue [$];
    static logic [31:0] built_keys [$];
    static logic [31:0] next_probe_row;
    static logic [31:0] next_build_row;
    static int next_pause;

    static function void init();
      next_pause = 0;
      send_queue.delete();
      built_keys.delete();
      next_probe_row = {8'(random_source::next(STREAM_TEST)), 24'd0};
      next_build_row = {8'(random_source::next(STREAM_TEST)), 24'd0};
    endfunction

    // A bit-select assignment in a class method whose index holds a function call is dropped by
    // the Verilator release in use (5.046), so every such index is computed into a variable first.
    static function logic [7:0] invalid_keep_byte();
      logic [7:0] keep;
      int low_bit;
      if (random_source::chance(STREAM_TEST, 50))
        return 8'h00;
      keep = 8'(random_source::next(STREAM_TEST));
      low_bit = random_source::below(STREAM_TEST, 8);
      keep[low_bit] = 1'b0;
      return keep;
    endfunction

    // An unused lane carries a built key when there is one, so that a lane read by mistake shows up.
    static function logic [63:0] filler_lane();
      logic [31:0] key;
      key = random_source::next(STREAM_TEST);
      if (built_keys.size() != 0 && random_source::chance(STREAM_TEST, 50))
        key = built_keys[random_source::below(STREAM_TEST, built_keys.size())];
      return {random_source::next(STREAM_TEST), key};
    endfunction

    static function void queue_keys(logic [1:0] kind, ref logic [31:0] keys [$], ref logic [31:0] rows [$],
                                    input int hole_percent);
      beat_t beat;
      int index;
      index = 0;
      while (index < keys.size()) begin
        beat.kind = kind;
        beat.keep = '0;
        beat.pause = next_pause;
        next_pause = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (index < keys.size() && !random_source::chance(STREAM_TEST, hole_percent)) begin
            beat.data[64 * lane +: 64] = {rows[index], keys[index]};
            beat.keep[8 * lane +: 8] = 8'hFF;
            index++;
          end else begin
            beat.data[64 * lane +: 64] = filler_lane();
            beat.keep[8 * lane +: 8] = invalid_keep_byte();
          end
        end
        send_queue.push_back(beat);
      end
    endfunction

    static function void queue_build(logic [31:0] keys [$], int hole_percent);
      logic [31:0] rows [$];
      foreach (keys[i]) begin
        rows.push_back(next_build_row);
        next_build_row = next_build_row + 32'd1;
        built_keys.push_back(keys[i]);
      end
      queue_keys(KIND_BUILD, keys, rows, hole_percent);
    endfunction

    static function void queue_probe(logic [31:0] keys [$], int hole_percent);
      logic [31:0] rows [$];
      foreach (keys[i]) begin
        rows.push_back(next_probe_row);
        next_probe_row = next_probe_row + 32'd1;
      end
      queue_keys(KIND_PROBE, keys, rows, hole_percent);
    endfunction

    // A clear beat carries whatever its lanes hold, with a single valid lane.
    static function void queue_clear();
      beat_t beat;
      int valid_lane;
      beat.kind = KIND_CLEAR;
      beat.keep = '0;
      beat.pause = next_pause;
      next_pause = 0;
      for (int lane = 0; lane < 4; lane++)
        beat.data[64 * lane +: 64] = filler_lane();
      valid_lane = random_source::below(STREAM_TEST, 4);
      beat.keep[8 * valid_lane +: 8] = 8'hFF;
      send_queue.push_back(beat);
      built_keys.delete();
    endfunction

    static function void queue_reserved();
      beat_t beat;
      beat.kind = KIND_RESERVED;
      beat.pause = next_pause;
      next_pause = 0;
      for (int lane = 0; lane < 4; lane++) begin
        beat.data[64 * lane +: 64] = filler_lane();
        beat.keep[8 * lane +: 8] = random_source::chance(STREAM_TEST, 50) ? 8'hFF : invalid_keep_byte();
      end
      send_queue.push_back(beat);
    endfunction

    static function logic [31:0] unbuilt_key();
      logic [31:0] key;
      key = random_source::next(STREAM_TEST);
      while (reference::built(key))
        key = random_source::next(STREAM_TEST);
      return key;
    endfunction

    // probe keys of which match_percent are built keys
    static function void queue_probe_mix(int count, int match_percent, int hole_percent);
      logic [31:0] keys [$];
      for (int i = 0; i < count; i++) begin
        if (built_keys.size() != 0 && random_source::chance(STREAM_TEST, match_percent))
          keys.push_back(built_keys[random_source::below(STREAM_TEST, built_keys.size())]);
        else
          keys.push_back(unbuilt_key());
      end
      queue_probe(keys, hole_percent);
    endfunction

    static function void consecutive_keys(logic [31:0] first, int count, ref logic [31:0] keys [$]);
      keys.delete();
      for (int i = 0; i < count; i++)
        keys.push_back(first + 32'(i));
    endfunction

    static function void random_keys(int count, ref logic [31:0] keys [$]);
      bit used [logic [31:0]];
      logic [31:0] key;
      keys.delete();
      while (keys.size() < count) begin
        key = random_source::next(STREAM_TEST);
        if (!used.exists(key)) begin
          used[key] = 1'b1;
          keys.push_back(key);
        end
      end
    endfunction

    static function void shuffle_keys(ref logic [31:0] keys [$]);
      logic [31:0] swap;
      int other;
      for (int i = keys.size() - 1; i > 0; i--) begin
        other = random_source::below(STREAM_TEST, i + 1);
        swap = keys[i];
        keys[i] = keys[other];
        keys[other] = swap;
      end
    endfunction

    static function logic [31:0] null_combination(ref logic [31:0] vectors [$]);
      logic [31:0] combination;
      combination = '0;
      while (combination == 32'd0)
        foreach (vectors[i])
          if (random_source::chance(STREAM_TEST, 50))
            combination = combination ^ vectors[i];
      return combination;
    endfunction

    // count keys of one slice and bucket, the first of them given
    static function void bucket_keys(logic [31:0] first, int count, ref logic [31:0] keys [$]);
      matching_keys(SIGNATURE_BUCKET, first, count, keys);
    endfunction

    // count keys with the signature of the first, which is given
    static function void matching_keys(int kind, logic [31:0] first, int count, ref logic [31:0] keys [$]);
      logic [31:0] vectors [$];
      logic [31:0] key;
      bit used [logic [31:0]];
      reference::null_space(kind, vectors);
      keys.delete();
      keys.push_back(first);
      used[first] = 1'b1;
      while (keys.size() < count) begin
        key = first ^ null_combination(vectors);
        if (!used.exists(key)) begin
          used[key] = 1'b1;
          keys.push_back(key);
        end
      end
    endfunction

    // count unbuilt keys of one slice
    static function void slice_keys(int slice, int count, ref logic [31:0] keys [$]);
      logic [31:0] key;
      bit used [logic [31:0]];
      keys.delete();
      while (keys.size() < count) begin
        key = random_source::next(STREAM_TEST);
        if (reference::slice_of(key) == slice && !reference::built(key) && !used.exists(key)) begin
          used[key] = 1'b1;
          keys.push_back(key);
        end
      end
    endfunction

    // two keys sharing a filter word and a head word, with different bit positions and head lanes
    static function void shared_word_pair(output logic [31:0] first, output logic [31:0] second);
      logic [31:0] vectors [$];
      logic [45:0] first_hash;
      logic [45:0] second_hash;
      reference::null_space(SIGNATURE_SHARED_WORDS, vectors);
      first = random_source::next(STREAM_TEST);
      first_hash = reference::hash(first);
      do begin
        second = first ^ null_combination(vectors);
        second_hash = reference::hash(second);
      end while (second_hash[36:35] == first_hash[36:35] || second_hash[34:11] == first_hash[34:11]);
    endfunction

  endclass

  // expected pairs, filled as beats are accepted and emptied as pairs leave
  class scoreboard;

    static pair_t expected [$];
    static longint beats_accepted;
    static longint probe_beats_accepted;
    static longint pairs_checked;
    static longint output_beats;
    static bit measure_probes;
    static longint measured_rows;
    static longint first_probe_cycle;
    static longint last_probe_cycle;
    static longint latency_min;
    static longint latency_max;
    static longint latency_sum;
    static longint latency_count;
    static longint latency_histogram [8];
    static longint pair_cycle [logic [31:0]];

    static function void init();
      expected.delete();
      beats_accepted = 0;
      probe_beats_accepted = 0;
      pairs_checked = 0;
      output_beats = 0;
      measure_probes = 1'b0;
      measured_rows = 0;
      first_probe_cycle = -1;
      last_probe_cycle = -1;
      latency_min = 0;
      latency_max = 0;
      latency_sum = 0;
      latency_count = 0;
      foreach (latency_histogram[i])
        latency_histogram[i] = 0;
      pair_cycle.delete();
    endfunction

    static function bit lane_valid(logic [31:0] keep, int lane);
      return keep[8 * lane +: 8] == 8'hFF;
    endfunction

    static function void accept_beat(beat_t beat, longint cycle);
      logic [31:0] key;
      logic [31:0] row;
      logic [31:0] found;
      pair_t pair;
      beats_accepted++;
      if (beat.kind == KIND_CLEAR) begin
        reference::clear();
        return;
      end
      if (beat.kind == KIND_PROBE) begin
        probe_beats_accepted++;
        if (measure_probes) begin
          if (first_probe_cycle < 0)
            first_probe_cycle = cycle;
          last_probe_cycle = cycle;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_valid(beat.keep, lane))
          continue;
        key = beat.data[64 * lane +: 32];
        row = beat.data[64 * lane + 32 +: 32];
        if (beat.kind == KIND_BUILD) begin
          void'(reference::insert(key, row));
        end else if (beat.kind == KIND_PROBE) begin
          if (measure_probes)
            measured_rows++;
          if (reference::lookup(key, found)) begin
            pair.probe_row = row;
            pair.build_row = found;
            pair.accepted = cycle;
            expected.push_back(pair);
          end
        end
      end
    endfunction

    static function void record_latency(longint latency);
      int bin;
      if (latency_count == 0 || latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      latency_sum += latency;
      latency_count++;
      bin = latency < 8 ? 0 : latency < 12 ? 1 : latency < 16 ? 2 : latency < 24 ? 3 :
            latency < 32 ? 4 : latency < 64 ? 5 : latency < 128 ? 6 : 7;
      latency_histogram[bin]++;
    endfunction

    static function void check_output_beat(logic [255:0] data, logic [31:0] keep, longint cycle);
      int lanes;
      logic [63:0] word;
      pair_t pair;
      output_beats++;
      case (keep)
        32'h0000_00FF: lanes = 1;
        32'h0000_FFFF: lanes = 2;
        32'h00FF_FFFF: lanes = 3;
        32'hFFFF_FFFF: lanes = 4;
        default: lanes = 0;
      endcase
      if (lanes == 0) begin
        report::error($sformatf("out_tkeep %h is not 1 to 4 lanes packed from lane 0", keep));
        return;
      end
      for (int lane = 0; lane < 4; lane++) begin
        word = data[64 * lane +: 64];
        if (lane >= lanes) begin
          if (word != 64'd0)
            report::error($sformatf("lane %0d above the last pair is %h, not zero", lane, word));
        end else if (expected.size() == 0) begin
          report::error($sformatf("unexpected pair (probe row %h, build row %h)", word[31:0], word[63:32]));
        end else begin
          pair = expected.pop_front();
          pairs_checked++;
          if (word[31:0] != pair.probe_row || word[63:32] != pair.build_row)
            report::error($sformatf("pair (probe row %h, build row %h) where (%h, %h) was expected",
                                    word[31:0], word[63:32], pair.probe_row, pair.build_row));
          record_latency(cycle - pair.accepted);
          pair_cycle[pair.probe_row] = cycle;
        end
      end
    endfunction

    static function void print_latency();
      $display("pair latency in cycles from probe beat accepted to pair taken: min %0d mean %0.1f max %0d over %0d pairs",
               latency_min, real'(latency_sum) / real'(latency_count > 0 ? latency_count : 1), latency_max,
               latency_count);
      $display("pair latency histogram: <8 %0d, 8-11 %0d, 12-15 %0d, 16-23 %0d, 24-31 %0d, 32-63 %0d, 64-127 %0d, >=128 %0d",
               latency_histogram[0], latency_histogram[1], latency_histogram[2], latency_histogram[3],
               latency_histogram[4], latency_histogram[5], latency_histogram[6], latency_histogram[7]);
    endfunction

  endclass

  // The ring shifts out the sw node first, then se, ne, nw and the top. Nodes are numbered by
  // slice number (0 nw, 1 ne, 2 se, 3 sw) and 4 for the top.
  class ring_status;

    static function int position(int node);
      return node == NODE_TOP ? 4 : 3 - node;
    endfunction

    static function logic [15:0] bits(logic [79:0] status, int node);
      return status[16 * position(node) +: 16];
    endfunction

    static function logic [79:0] test_command(int node_mask);
      logic [79:0] command;
      int at;
      command = '0;
      for (int node = 0; node <= NODE_TOP; node++) begin
        at = 16 * position(node);
        if (node_mask[node])
          command[at] = 1'b1;
      end
      return command;
    endfunction

    static function bit requested(logic [79:0] status, int node);
      return node == NODE_TOP ? bits(status, node)[12] : bits(status, node)[0];
    endfunction

    static function bit done(logic [79:0] status, int node);
      return bits(status, node)[1];
    endfunction

    static function bit failed(logic [79:0] status, int node);
      return bits(status, node)[2];
    endfunction

    static function bit refused(logic [79:0] status, int node);
      return node == NODE_TOP ? bits(status, node)[10] : bits(status, node)[15];
    endfunction

    static function int macro(logic [79:0] status, int node);
      return node == NODE_TOP ? int'(bits(status, node)[4:3]) : int'(bits(status, node)[5:3]);
    endfunction

    static function int address(logic [79:0] status, int node);
      return node == NODE_TOP ? int'(bits(status, node)[9:5]) : int'(bits(status, node)[13:6]);
    endfunction

    static function bit idle(logic [79:0] status);
      return bits(status, NODE_TOP)[0];
    endfunction

    static function bit finished(logic [79:0] status, int node_mask);
      for (int node = 0; node <= NODE_TOP; node++)
        if (node_mask[node] && (requested(status, node) || !(done(status, node) || refused(status, node))))
          return 1'b0;
      return 1'b1;
    endfunction

    static function string name(int node);
      case (node)
        0: return "u_slice_nw";
        1: return "u_slice_ne";
        2: return "u_slice_se";
        3: return "u_slice_sw";
        default: return "top";
      endcase
    endfunction

    static function string memory_name(int macro);
      case (macro)
        0: return "u_filter_0";
        1: return "u_filter_1";
        2: return "u_head_0";
        3: return "u_head_1";
        default: return $sformatf("u_chain_%0d", macro - 4);
      endcase
    endfunction

    static function void check(logic [79:0] status);
      if (bits(status, NODE_TOP)[11])
        report::error("the top status shows a tag error");
      if (bits(status, NODE_TOP)[15:13] != 3'd0)
        report::error($sformatf("top status bits 15 to 13 are %b, not zero", bits(status, NODE_TOP)[15:13]));
    endfunction

    static function void check_overflow(logic [79:0] status, string what);
      for (int s = 0; s < SLICES; s++)
        if (bits(status, s)[14] != reference::overflow[s])
          report::error($sformatf("%s: overflow flag of %s is %0d where the reference model has %0d", what,
                                  name(s), bits(status, s)[14], reference::overflow[s]));
    endfunction

    static function void check_pass(logic [79:0] status, int node, string what);
      if (!done(status, node) || failed(status, node) || refused(status, node))
        report::error($sformatf("%s: %s status %h where a passed test was expected", what, name(node),
                                bits(status, node)));
    endfunction

    static function void check_pass_all(logic [79:0] status, int node_mask, string what);
      for (int node = 0; node <= NODE_TOP; node++)
        if (node_mask[node])
          check_pass(status, node, what);
    endfunction

    static function void check_fault(logic [79:0] status, int node, int macro_number, int address_number,
                                     string what);
      if (!done(status, node) || !failed(status, node) || refused(status, node) ||
          macro(status, node) != macro_number || address(status, node) != address_number)
        report::error($sformatf("%s: %s status %h, expected a failed test naming macro %0d at address %0d (got %0d at %0d)",
                                what, name(node), bits(status, node), macro_number, address_number,
                                macro(status, node), address(status, node)));
    endfunction

    static function void check_refused(logic [79:0] status, int node, string what);
      if (!refused(status, node) || done(status, node) || requested(status, node))
        report::error($sformatf("%s: %s status %h where a refused request was expected", what, name(node),
                                bits(status, node)));
    endfunction

    // after a ring reset no node keeps a request or a result
    static function void check_no_test_state(logic [79:0] status, string what);
      for (int node = 0; node <= NODE_TOP; node++)
        if (done(status, node) || refused(status, node) || requested(status, node) || failed(status, node))
          report::error($sformatf("%s: %s status %h keeps test state", what, name(node), bits(status, node)));
    endfunction

  endclass

endpackage
