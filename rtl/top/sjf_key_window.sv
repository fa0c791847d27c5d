module sjf_key_window
  import sjf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // oldest ingress beat
  input  logic                              beat_valid,
  input  logic [255:0]                      beat_data,
  input  logic [LANES-1:0][LANES-1:0]       beat_select,
  input  logic [2:0]                        beat_count,
  input  logic [LANES-1:0][1:0]             beat_slice,     // compacted
  input  logic [1:0]                        beat_kind,
  output logic                              beat_take,

  // the next four keys in stream order
  output logic [LANES-1:0]                  position_valid,
  output logic [LANES-1:0][1:0]             position_kind,
  output logic [LANES-1:0][1:0]             position_slice,
  output logic [5:0]                        position_same,
  output logic [SLICES-1:0][LANES-1:0]      position_first,
  output logic [SLICES-1:0][LANES-1:0]      position_second,
  output logic [LANES-1:0]                  position_probe,
  output logic [LANES-1:0]                  position_insert,
  output logic [LANES-1:0]                  position_like_first,
  output logic [LANES-1:0][31:0]            position_key,
  output logic [LANES-1:0][31:0]            position_row,
  output logic [LANES-1:0][LINK_HASH_W-1:0] position_hash,
  input  logic [LANES-1:0]                  dispatched,

  output logic                              empty
);

  localparam int SLOTS = 3;
  localparam int SOURCES = SLOTS * LANES;
  localparam int STREAM = 2 * LANES;

  typedef struct packed {
    logic [LANES-1:0] valid;
    logic [LANES-1:0][1:0] kind;
    logic [LANES-1:0] probe;
    logic [LANES-1:0] insert;
    logic [LANES-1:0] like_first;
    logic [LANES-1:0][1:0] slice;
    logic [5:0] same;
    logic [SLICES-1:0][LANES-1:0] first;
    logic [SLICES-1:0][LANES-1:0] second;
    logic [LANES-1:0][SOURCES-1:0] source;
  } view_t;

  // beat slots, each holding the compacted keys of one beat
  logic [SLOTS-1:0][LANES-1:0][31:0] slot_key_q;
  logic [SLOTS-1:0][LANES-1:0][31:0] slot_row_q;
  logic [SLOTS-1:0][LANES-1:0][1:0] slot_slice_q;
  logic [SLOTS-1:0][1:0] slot_kind_q;
  logic [1:0] head_q;
  logic [1:0] used_q;
  logic [1:0] offset_q;
  logic [SLOTS-1:0][3:0] ends_q;
  view_t view_q;
  logic [LANES-1:0][SOURCES-1:0] view_source;

  logic [LANES-1:0][31:0] item_key;
  logic [LANES-1:0][31:0] item_row;
  logic [LANES-1:0][1:0] item_slice;
  logic [2:0] item_count;
  logic write_slot;
  logic [1:0] tail;

  logic [STREAM-1:0] stream_valid;
  logic [STREAM-1:0][1:0] stream_kind;
  logic [STREAM-1:0][1:0] stream_slice;
  logic [STREAM-1:0][SOURCES-1:0] stream_source;
  logic [SLOTS-1:0][3:0] stream_end;
  logic [LANES:0][1:0] head_after;
  logic [LANES:0][1:0] used_after;
  logic [LANES:0][1:0] offset_after;
  logic [LANES:0][SLOTS-1:0][3:0] ends_after;
  view_t [LANES:0] view_after;
  logic [LANES:0] taken;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // compaction through the selects prepared at ingress
  always_comb begin
    item_key = '0;
    item_row = '0;
    for (int item = 0; item < LANES; item++) begin
      logic [LANES-1:0] select;
      select = beat_select[item];
      for (int lane = item; lane < LANES; lane++) begin
        if (select[lane]) begin
          item_key[item] = item_key[item] | beat_data[64*lane +: 32];
          item_row[item] = item_row[item] | beat_data[64*lane + 32 +: 32];
        end
      end
    end
  end

  // key count and slices come compacted from ingress
  assign item_count = beat_count;
  assign item_slice = beat_slice;

  // slot fill
  assign beat_take = beat_valid & (used_q != 2'(SLOTS));
  assign write_slot = beat_take & (item_count != 3'd0);

  always_comb begin
    logic [2:0] sum;
    sum = {1'b0, head_q} + {1'b0, used_q};
    tail = (sum >= 3'(SLOTS)) ? 2'(sum - 3'(SLOTS)) : sum[1:0];
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;
    logic [LANES-1:0][31:0] key_q;
    logic [LANES-1:0][31:0] row_q;
    logic [LANES-1:0][1:0] slice_q;
    logic [1:0] kind_q;

    sjf_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_slot & (tail == 2'(slot))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      key_q <= item_key;
      row_q <= item_row;
      slice_q <= item_slice;
      kind_q <= beat_kind;
    end

    assign slot_key_q[slot] = key_q;
    assign slot_row_q[slot] = row_q;
    assign slot_slice_q[slot] = slice_q;
    assign slot_kind_q[slot] = kind_q;
  end

  // The next keys in stream order over every slot, the one written now included, with
  // their one-hot sources. The views after each possible dispatch are shifts of it. The
  // stream position where each slot ends is kept in registers, so no count is summed here.
  always_comb begin
    logic [1:0] filled;
    logic [SLOTS-1:0][1:0] slot;
    filled = used_q + {1'b0, write_slot};
    slot[0] = head_q;
    slot[1] = next_slot(head_q);
    slot[2] = next_slot(next_slot(head_q));
    for (int index = 0; index < SLOTS; index++) begin
      if (2'(index) < used_q)
        stream_end[index] = ends_q[index];
      else if (index == 0)
        stream_end[index] = {1'b0, item_count};
      else
        stream_end[index] = stream_end[index-1] + {1'b0, item_count};
    end
    // keys of the slots already held, then those of the beat written now
    for (int index = 0; index < STREAM; index++) begin
      logic [1:0] source_slot;
      logic [1:0] lane;
      logic [1:0] new_lane;
      logic [3:0] held_end;
      logic [LANES-1:0][1:0] held_slices;
      logic [SOURCES-1:0] source;
      held_end = (used_q == 2'd0) ? 4'd0 : ends_q[used_q - 2'd1];
      source_slot = slot[SLOTS-1];
      lane = 2'(4'(index) - ends_q[SLOTS-2]);
      for (int part = SLOTS - 2; part >= 0; part--) begin
        if (4'(index) < ends_q[part]) begin
          source_slot = slot[part];
          lane = (part == 0) ? 2'(4'(offset_q) + 4'(index)) : 2'(4'(index) - ends_q[part-1]);
        end
      end
      new_lane = 2'(4'(index) - held_end);
      stream_valid[index] = (filled != 2'd0) & (4'(index) < stream_end[filled - 2'd1]);
      held_slices = slot_slice_q[source_slot];
      source = '0;
      if (4'(index) < held_end) begin
        stream_kind[index] = slot_kind_q[source_slot];
        stream_slice[index] = held_slices[lane];
        source[LANES*int'(source_slot) + int'(lane)] = 1'b1;
      end else begin
        stream_kind[index] = beat_kind;
        stream_slice[index] = item_slice[new_lane];
        source[LANES*int'(tail) + int'(new_lane)] = 1'b1;
      end
      stream_source[index] = source;
    end
  end

  // slots freed, slot ends and the window after each possible number of dispatched keys
  always_comb begin
    for (int step = 0; step <= LANES; step++) begin
      logic [1:0] freed;
      logic [SLOTS-1:0][3:0] ends;
      logic [SLICES*LANES-1:0] first;
      logic [SLICES*LANES-1:0] second;
      logic [LANES-1:0] valid;
      logic [LANES-1:0][1:0] kind;
      logic [LANES-1:0][1:0] slice;
      logic [LANES-1:0][SOURCES-1:0] source;
      logic [LANES-1:0] probe;
      logic [LANES-1:0] insert;
      logic [LANES-1:0] like_first;
      view_t view;
      freed = '0;
      offset_after[step] = offset_q + 2'(step);
      for (int index = 0; index < SLOTS; index++) begin
        if (2'(index) < used_q && 4'(step) >= stream_end[index]) begin
          freed = 2'(index + 1);
          offset_after[step] = 2'(4'(step) - stream_end[index]);
        end
      end
      used_after[step] = used_q + {1'b0, write_slot} - freed;
      head_after[step] = head_q;
      for (int count = 0; count < SLOTS; count++) begin
        if (count < int'(freed))
          head_after[step] = next_slot(head_after[step]);
      end
      for (int index = 0; index < SLOTS; index++) begin
        logic [1:0] kept;
        kept = 2'(index) + freed;
        ends[index] = (kept < 2'(SLOTS)) ? stream_end[kept] - 4'(step) : 4'd0;
      end
      ends_after[step] = ends;
      for (int position = 0; position < LANES; position++) begin
        valid[position] = stream_valid[step + position];
        kind[position] = stream_kind[step + position];
        slice[position] = stream_slice[step + position];
        source[position] = stream_source[step + position];
        probe[position] = stream_kind[step + position] == KIND_PROBE;
        insert[position] = stream_kind[step + position] == KIND_INSERT;
        like_first[position] = (stream_kind[step + position] == stream_kind[step])
                             & (stream_kind[step + position] != KIND_CLEAR);
      end
      view.valid = valid;
      view.kind = kind;
      view.slice = slice;
      view.source = source;
      view.probe = probe;
      view.insert = insert;
      view.like_first = like_first;
      view.same[0] = stream_slice[step] == stream_slice[step + 1];
      view.same[1] = stream_slice[step] == stream_slice[step + 2];
      view.same[2] = stream_slice[step + 1] == stream_slice[step + 2];
      view.same[3] = stream_slice[step] == stream_slice[step + 3];
      view.same[4] = stream_slice[step + 1] == stream_slice[step + 3];
      view.same[5] = stream_slice[step + 2] == stream_slice[step + 3];

      // first and second key of each slice in the window, for the dispatch data selects
      first = '0;
      second = '0;
      for (int position = 0; position < LANES; position++) begin
        logic [1:0] earlier;
        earlier = '0;
        for (int older = 0; older < position; older++)
          earlier = earlier + {1'b0, stream_slice[step + older] == stream_slice[step + position]};
        first[LANES*int'(stream_slice[step + position]) + position] = earlier == 2'd0;
        second[LANES*int'(stream_slice[step + position]) + position] = earlier == 2'd1;
      end
      view.first = first;
      view.second = second;
      view_after[step] = view;
    end
  end

  // dispatch takes a prefix of the window
  always_comb begin
    taken[0] = ~dispatched[0];
    for (int step = 1; step < LANES; step++)
      taken[step] = dispatched[step-1] & ~dispatched[step];
    taken[LANES] = dispatched[LANES-1];
  end

  always_ff @(posedge clk) begin
    logic [1:0] head;
    logic [1:0] used;
    logic [1:0] offset;
    logic [SLOTS-1:0][3:0] ends;
    view_t view;
    head = '0;
    used = '0;
    offset = '0;
    ends = '0;
    view = '0;
    for (int step = 0; step <= LANES; step++) begin
      if (taken[step]) begin
        head = head | head_after[step];
        used = used | used_after[step];
        offset = offset | offset_after[step];
        ends = ends | ends_after[step];
        view = view | view_after[step];
      end
    end
    if (!rst_n) begin
      head_q <= '0;
      used_q <= '0;
      offset_q <= '0;
      ends_q <= '0;
      view_q <= '0;
    end else begin
      head_q <= head;
      used_q <= used;
      offset_q <= offset;
      ends_q <= ends;
      view_q <= view;
    end
  end

  // key data through the registered one-hot sources
  assign view_source = view_q.source;

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      logic [SOURCES-1:0] source;
      logic [31:0] key;
      logic [31:0] row;
      source = view_source[position];
      key = '0;
      row = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [LANES-1:0][31:0] keys;
        logic [LANES-1:0][31:0] rows;
        keys = slot_key_q[slot];
        rows = slot_row_q[slot];
        for (int lane = 0; lane < LANES; lane++) begin
          if (source[LANES*slot + lane]) begin
            key = key | keys[lane];
            row = row | rows[lane];
          end
        end
      end
      position_key[position] = key;
      position_row[position] = row;
    end
  end

  // The hash of each window position is formed from its selected key, in the cycle in which
  // dispatch reads it, so the slots hold no hashes.
  for (genvar position = 0; position < LANES; position++) begin : g_hash
    sjf_hash_lane u_hash_lane (
      .key(position_key[position]),
      .hash(position_hash[position])
    );
  end

  assign position_valid = view_q.valid;
  assign position_kind = view_q.kind;
  assign position_slice = view_q.slice;
  assign position_same = view_q.same;
  assign position_first = view_q.first;
  assign position_probe = view_q.probe;
  assign position_insert = view_q.insert;
  assign position_like_first = view_q.like_first;
  assign position_second = view_q.second;
  assign empty = used_q == 2'd0;

endmodule
