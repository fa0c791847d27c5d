module sjf_slice_responder
  import sjf_pkg::*;
#(
  localparam int SLOT_W = $clog2(QUEUE_DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,

  // allocation by the request that leaves the queue
  input  logic              alloc,
  input  logic              alloc_complete,
  input  logic              alloc_dropped,
  input  logic [1:0]        alloc_kind,
  input  logic [TAG_W-1:0]  alloc_tag,
  input  logic [31:0]       alloc_key,
  input  logic [10:0]       alloc_bucket,
  output logic              alloc_free,
  output logic [SLOT_W-1:0] alloc_slot,
  output logic              empty,

  // filter result
  input  logic              lookup_done,
  input  logic [SLOT_W-1:0] lookup_slot,
  input  logic              lookup_pass,

  // walk unit
  output logic              walk_pending,
  output logic [SLOT_W-1:0] walk_pending_slot,
  output logic [10:0]       walk_pending_bucket,
  output logic [31:0]       walk_pending_key,
  input  logic              walk_start,
  input  logic [SLOT_W-1:0] walk_slot,
  input  logic              walk_row_valid,
  input  logic [31:0]       walk_build_row,
  input  logic              walk_finish,
  input  logic              walk_hit,

  // clear completion
  input  logic              finish,
  input  logic [SLOT_W-1:0] finish_slot,

  // link sender
  input  logic              rsp_ready,
  output logic              rsp_valid,
  output response_t         rsp_data,

  // reject latency check
  input  logic              latency_due,
  input  logic [TAG_W-1:0]  latency_tag
);

  logic [QUEUE_DEPTH-1:0] busy_q;
  logic [QUEUE_DEPTH-1:0] done_q;
  logic [QUEUE_DEPTH-1:0] need_walk_q;
  logic [SLOT_W-1:0]      alloc_ptr_q;
  logic [SLOT_W-1:0]      send_ptr_q;
  logic                   ready_q;
  logic                   rsp_valid_q;
  response_t              rsp_data_q;

  logic [1:0]             kind_q [QUEUE_DEPTH];
  logic [TAG_W-1:0]       tag_q [QUEUE_DEPTH];
  logic                   hit_q [QUEUE_DEPTH];
  logic                   dropped_q [QUEUE_DEPTH];
  logic [31:0]            data_q [QUEUE_DEPTH];
  logic [10:0]            bucket_q [QUEUE_DEPTH];

  logic                   send;
  logic [SLOT_W-1:0]      pending_slot;

  function automatic logic [SLOT_W-1:0] slot_plus(input logic [SLOT_W-1:0] slot, input int offset);
    int sum;
    sum = int'(slot) + offset;
    if (sum >= QUEUE_DEPTH)
      sum = sum - QUEUE_DEPTH;
    return SLOT_W'(sum);
  endfunction

  // oldest entry waiting for its walk
  always_comb begin
    walk_pending = 1'b0;
    pending_slot = send_ptr_q;
    for (int offset = QUEUE_DEPTH - 1; offset >= 0; offset--) begin
      if (need_walk_q[slot_plus(send_ptr_q, offset)]) begin
        walk_pending = 1'b1;
        pending_slot = slot_plus(send_ptr_q, offset);
      end
    end
  end

  assign walk_pending_slot = pending_slot;
  assign walk_pending_bucket = bucket_q[pending_slot];
  assign walk_pending_key = data_q[pending_slot];

  assign send = ready_q && busy_q[send_ptr_q] && done_q[send_ptr_q];
  assign alloc_free = !busy_q[alloc_ptr_q];
  assign alloc_slot = alloc_ptr_q;
  assign empty = busy_q == '0;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      done_q <= '0;
      need_walk_q <= '0;
      alloc_ptr_q <= '0;
      send_ptr_q <= '0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (alloc && alloc_ptr_q == SLOT_W'(slot)) begin
          busy_q[slot] <= 1'b1;
          done_q[slot] <= alloc_complete;
        end
        if (lookup_done && lookup_slot == SLOT_W'(slot)) begin
          done_q[slot] <= !lookup_pass;
          need_walk_q[slot] <= lookup_pass;
        end
        if (walk_start && pending_slot == SLOT_W'(slot))
          need_walk_q[slot] <= 1'b0;
        if (walk_finish && walk_slot == SLOT_W'(slot))
          done_q[slot] <= 1'b1;
        if (finish && finish_slot == SLOT_W'(slot))
          done_q[slot] <= 1'b1;
        if (send && send_ptr_q == SLOT_W'(slot))
          busy_q[slot] <= 1'b0;
      end
      if (alloc)
        alloc_ptr_q <= slot_plus(alloc_ptr_q, 1);
      if (send)
        send_ptr_q <= slot_plus(send_ptr_q, 1);
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (alloc && alloc_ptr_q == SLOT_W'(slot)) begin
        kind_q[slot] <= alloc_kind;
        tag_q[slot] <= alloc_tag;
        hit_q[slot] <= 1'b0;
        dropped_q[slot] <= alloc_dropped;
        data_q[slot] <= alloc_key;
        bucket_q[slot] <= alloc_bucket;
      end
      // the walk unit holds the key, so the entry takes each row read and keeps the last one
      if (walk_row_valid && walk_slot == SLOT_W'(slot))
        data_q[slot] <= walk_build_row;
      if (walk_finish && walk_slot == SLOT_W'(slot))
        hit_q[slot] <= walk_hit;
    end
  end

  // link sender
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      ready_q <= rsp_ready;
      rsp_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q.kind <= kind_q[send_ptr_q];
    rsp_data_q.tag <= tag_q[send_ptr_q];
    rsp_data_q.hit <= hit_q[send_ptr_q];
    rsp_data_q.dropped <= dropped_q[send_ptr_q];
    rsp_data_q.build_row <= hit_q[send_ptr_q] ? data_q[send_ptr_q] : 32'd0;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      alloc_full: assert (!(alloc && busy_q[alloc_ptr_q]));
      lookup_slot_state: assert (!(lookup_done && (!busy_q[lookup_slot] || done_q[lookup_slot])));
      walk_slot_state: assert (!(walk_finish && (!busy_q[walk_slot] || done_q[walk_slot] || need_walk_q[walk_slot])));
      finish_slot_state: assert (!(finish && (!busy_q[finish_slot] || done_q[finish_slot])));
      // a reject that met no conflict and found its port idle is loaded at the fifth edge
      reject_latency: assert (!latency_due
                              || (busy_q[send_ptr_q] && tag_q[send_ptr_q] == latency_tag
                                  && (need_walk_q[send_ptr_q] || (done_q[send_ptr_q] && (send || !ready_q)))));
    end
  end

endmodule
