module sjf_top
  import sjf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ingress stream
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [1:0]   in_tuser,

  // output stream
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         ring_shift,
  input  logic         ring_update,

  // scan
  input  logic         scan_en,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  localparam int LINKS = SLICES * PORTS;

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic ring_sync_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_ring_rst_n;

  // ingress and window
  logic accept;
  logic beat_valid;
  logic [255:0] beat_data;
  logic [LANES-1:0][LANES-1:0] beat_select;
  logic [2:0] beat_count;
  logic [LANES-1:0][1:0] beat_slice;
  logic [1:0] beat_kind;
  logic beat_take;
  logic ingress_empty;
  logic [LANES-1:0] position_valid;
  logic [LANES-1:0][1:0] position_kind;
  logic [LANES-1:0][1:0] position_slice;
  logic [5:0] position_same;
  logic [SLICES-1:0][LANES-1:0] position_first;
  logic [SLICES-1:0][LANES-1:0] position_second;
  logic [LANES-1:0] position_probe;
  logic [LANES-1:0] position_insert;
  logic [LANES-1:0] position_like_first;
  logic [LANES-1:0][31:0] position_key;
  logic [LANES-1:0][31:0] position_row;
  logic [LANES-1:0][LINK_HASH_W-1:0] position_hash;
  logic [LANES-1:0] dispatched;
  logic window_empty;

  // dispatch and reorder buffer
  logic clear_request;
  logic clear_issued;
  logic [SLICES-1:0][PORTS-1:0] req_ready;
  logic [SLICES-1:0][PORTS-1:0] req_valid;
  request_t [SLICES-1:0][PORTS-1:0] req_data;
  logic [TAG_W:0] tag_next;
  logic rob_empty;
  logic dispatch_idle;
  logic [3:0] rob_wen;
  logic [3:0][4:0] rob_waddr;
  logic [3:0][45:0] rob_wdata;
  logic [3:0][1:0] rob_wslice;
  logic [3:0] rob_wport;
  logic [3:0] rob_ren;
  logic [3:0][4:0] rob_raddr;
  logic [3:0][45:0] rob_rdata;
  logic [LANES-1:0][LINKS-1:0] route;
  logic [5:0] route_same;
  logic [LANES-1:0][2*LINKS-1:0] response_select;
  logic [LANES:0] retired;
  logic [TAG_W-1:0] retire_pointer;
  logic [LANES:0] retired_late;
  logic [LINKS-1:0][1:0] take_late;

  // responses
  logic [SLICES-1:0][PORTS-1:0] rsp_valid;
  logic [SLICES-1:0][PORTS-1:0] rsp_ready;
  response_t [SLICES-1:0][PORTS-1:0] rsp_data;
  logic [LINKS-1:0] head_valid;
  logic [LINKS-1:0] second_valid;
  response_t [LINKS-1:0] even_word;
  response_t [LINKS-1:0] odd_word;
  logic [LINKS-1:0] odd_first;
  logic [LINKS-1:0][1:0] take;
  logic [LINKS-1:0] result_valid;
  response_t [LINKS-1:0] result;
  logic [LINKS-1:0] receiver_empty;

  // merge and output
  logic [1:0] output_count;
  logic pair_valid;
  logic [255:0] pair_data;
  logic [3:0] pair_keep;
  logic tag_error;
  logic merge_idle;
  logic output_empty;

  // test
  logic pipeline_empty;
  logic idle;
  logic top_request;
  logic top_grant;
  logic [SLICES-1:0] slice_request;
  logic [SLICES-1:0] slice_grant;
  logic [SLICES-1:0] slice_done;
  logic bist_busy;
  logic bist_done;
  logic bist_failed;
  logic [1:0] bist_fail_macro;
  logic [4:0] bist_fail_addr;
  logic bist_en;
  logic bist_ren;
  logic [4:0] bist_raddr;
  logic bist_wen;
  logic [4:0] bist_waddr;
  logic bist_data;
  logic bist_check;
  logic bist_expect;
  logic [3:0] bist_fail;

  // ring
  logic ring_start;
  logic test_requested;
  logic test_done;
  logic test_failed;
  logic [1:0] test_macro;
  logic [4:0] test_address;
  logic test_refused;
  logic idle_ring;
  logic tag_error_ring;
  logic [RING_W-1:0] status;
  logic [SLICES:0] ring_link;

  // reset distribution
  sjf_reset_distribution u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .ring_sync_rst_n(ring_sync_rst_n),
    .slice_rst_n(slice_rst_n),
    .slice_ring_rst_n(slice_ring_rst_n)
  );

  // ingress
  sjf_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .accept(accept),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_select(beat_select),
    .beat_count(beat_count),
    .beat_slice(beat_slice),
    .beat_kind(beat_kind),
    .beat_take(beat_take),
    .empty(ingress_empty)
  );

  // hash lanes and the key window
  sjf_key_window u_key_window (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_select(beat_select),
    .beat_count(beat_count),
    .beat_slice(beat_slice),
    .beat_kind(beat_kind),
    .beat_take(beat_take),
    .position_valid(position_valid),
    .position_kind(position_kind),
    .position_slice(position_slice),
    .position_same(position_same),
    .position_first(position_first),
    .position_second(position_second),
    .position_probe(position_probe),
    .position_insert(position_insert),
    .position_like_first(position_like_first),
    .position_key(position_key),
    .position_row(position_row),
    .position_hash(position_hash),
    .dispatched(dispatched),
    .empty(window_empty)
  );

  // dispatch
  sjf_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .position_valid(position_valid),
    .position_kind(position_kind),
    .position_slice(position_slice),
    .position_same(position_same),
    .position_first(position_first),
    .position_second(position_second),
    .position_probe(position_probe),
    .position_insert(position_insert),
    .position_like_first(position_like_first),
    .position_key(position_key),
    .position_row(position_row),
    .position_hash(position_hash),
    .dispatched(dispatched),
    .clear_request(clear_request),
    .clear_issued(clear_issued),
    .req_ready(req_ready),
    .req_valid(req_valid),
    .req_data(req_data),
    .retired(retired_late),
    .retire_count(take_late),
    .rob_wen(rob_wen),
    .rob_waddr(rob_waddr),
    .rob_wdata(rob_wdata),
    .rob_wslice(rob_wslice),
    .rob_wport(rob_wport),
    .tag_next(tag_next),
    .rob_empty(rob_empty),
    .idle(dispatch_idle)
  );

  // reorder buffer
  sjf_mem_32x46 u_rob_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .ren(rob_ren[0]),
    .raddr(rob_raddr[0]),
    .rdata(rob_rdata[0]),
    .wen(rob_wen[0]),
    .waddr(rob_waddr[0]),
    .wdata(rob_wdata[0]),
    .bist_en(bist_en),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[0])
  );

  sjf_mem_32x46 u_rob_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .ren(rob_ren[1]),
    .raddr(rob_raddr[1]),
    .rdata(rob_rdata[1]),
    .wen(rob_wen[1]),
    .waddr(rob_waddr[1]),
    .wdata(rob_wdata[1]),
    .bist_en(bist_en),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[1])
  );

  sjf_mem_32x46 u_rob_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .ren(rob_ren[2]),
    .raddr(rob_raddr[2]),
    .rdata(rob_rdata[2]),
    .wen(rob_wen[2]),
    .waddr(rob_waddr[2]),
    .wdata(rob_wdata[2]),
    .bist_en(bist_en),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[2])
  );

  sjf_mem_32x46 u_rob_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .ren(rob_ren[3]),
    .raddr(rob_raddr[3]),
    .rdata(rob_rdata[3]),
    .wen(rob_wen[3]),
    .waddr(rob_waddr[3]),
    .wdata(rob_wdata[3]),
    .bist_en(bist_en),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[3])
  );

  sjf_rob_route u_rob_route (
    .clk(clk),
    .rst_n(core_rst_n),
    .wen(rob_wen),
    .waddr(rob_waddr),
    .wslice(rob_wslice),
    .wport(rob_wport),
    .pointer(retire_pointer),
    .retired(retired),
    .route(route),
    .route_same(route_same),
    .response_select(response_select)
  );

  // response receivers, numbered 2 * slice + port
  for (genvar link = 0; link < LINKS; link++) begin : g_receiver
    sjf_response_receiver u_receiver (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .rsp_valid(rsp_valid[link/2][link%2]),
      .rsp_data(rsp_data[link/2][link%2]),
      .rsp_ready(rsp_ready[link/2][link%2]),
      .head_valid(head_valid[link]),
      .second_valid(second_valid[link]),
      .even_word(even_word[link]),
      .odd_word(odd_word[link]),
      .odd_first(odd_first[link]),
      .take(take[link]),
      .result_valid(result_valid[link]),
      .result(result[link]),
      .empty(receiver_empty[link])
    );
  end

  // merge
  sjf_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .tag_next(tag_next),
    .route(route),
    .route_same(route_same),
    .response_select(response_select),
    .retired(retired),
    .pointer(retire_pointer),
    .retired_late(retired_late),
    .take_late(take_late),
    .head_valid(head_valid),
    .second_valid(second_valid),
    .even_word(even_word),
    .odd_word(odd_word),
    .odd_first(odd_first),
    .take(take),
    .rob_ren(rob_ren),
    .rob_raddr(rob_raddr),
    .rob_rdata(rob_rdata),
    .output_count(output_count),
    .beat_valid(pair_valid),
    .beat_data(pair_data),
    .beat_keep(pair_keep),
    .tag_error(tag_error),
    .idle(merge_idle)
  );

  // output stage
  sjf_output_stage u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(pair_valid),
    .beat_data(pair_data),
    .beat_keep(pair_keep),
    .count(output_count),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .empty(output_empty)
  );

  // test control
  assign pipeline_empty = ingress_empty & window_empty & dispatch_idle & rob_empty
                        & (receiver_empty == '1) & merge_idle & output_empty;

  sjf_test_control u_test_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .top_request(top_request),
    .top_grant(top_grant),
    .top_done(bist_done),
    .slice_request(slice_request),
    .slice_grant(slice_grant),
    .slice_done(slice_done),
    .pipeline_empty(pipeline_empty),
    .accept(accept),
    .clear_request(clear_request),
    .clear_issued(clear_issued),
    .idle(idle)
  );

  sjf_mbist #(
    .MEMS(4),
    .ADDR_W(5),
    .TWO_PORT(1'b1)
  ) u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(top_grant),
    .busy(bist_busy),
    .done(bist_done),
    .failed(bist_failed),
    .fail_macro(bist_fail_macro),
    .fail_addr(bist_fail_addr),
    .bist_en(bist_en),
    .bist_ce(),
    .bist_we(),
    .bist_addr(),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail)
  );

  sjf_test_port #(
    .MACRO_W(2),
    .ADDRESS_W(5)
  ) u_test_port (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .start(ring_start),
    .requested(test_requested),
    .done(test_done),
    .failed(test_failed),
    .macro(test_macro),
    .address(test_address),
    .refused(test_refused),
    .clk(clk),
    .rst_n(core_rst_n),
    .test_request(top_request),
    .test_grant(top_grant),
    .test_finished(bist_done),
    .test_failed(bist_failed),
    .test_macro(bist_fail_macro),
    .test_address(bist_fail_addr)
  );

  // ring node and status
  sjf_sync u_idle_sync (
    .clk(ring_clk),
    .rst_n(ring_sync_rst_n),
    .d(idle),
    .q(idle_ring)
  );

  sjf_sync u_tag_error_sync (
    .clk(ring_clk),
    .rst_n(ring_sync_rst_n),
    .d(tag_error),
    .q(tag_error_ring)
  );

  assign status = {3'd0, test_requested, tag_error_ring, test_refused, test_address, test_macro,
                   test_failed, test_done, idle_ring};

  sjf_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_link[0]),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .status(status),
    .start(ring_start)
  );

  // slices, in ring order
  sjf_slice u_slice_nw (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_data(req_data[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_ready(rsp_ready[0]),
    .rsp_data(rsp_data[0]),
    .test_req(slice_request[0]),
    .test_grant(slice_grant[0]),
    .test_done(slice_done[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[0]),
    .ring_in(ring_link[0]),
    .ring_out(ring_link[1]),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[8:0]),
    .scan_out(scan_out[8:0])
  );

  sjf_slice u_slice_ne (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_data(req_data[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_ready(rsp_ready[1]),
    .rsp_data(rsp_data[1]),
    .test_req(slice_request[1]),
    .test_grant(slice_grant[1]),
    .test_done(slice_done[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[1]),
    .ring_in(ring_link[1]),
    .ring_out(ring_link[2]),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[17:9]),
    .scan_out(scan_out[17:9])
  );

  sjf_slice u_slice_se (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_data(req_data[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_ready(rsp_ready[2]),
    .rsp_data(rsp_data[2]),
    .test_req(slice_request[2]),
    .test_grant(slice_grant[2]),
    .test_done(slice_done[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[2]),
    .ring_in(ring_link[2]),
    .ring_out(ring_link[3]),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[26:18]),
    .scan_out(scan_out[26:18])
  );

  sjf_slice u_slice_sw (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_data(req_data[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_ready(rsp_ready[3]),
    .rsp_data(rsp_data[3]),
    .test_req(slice_request[3]),
    .test_grant(slice_grant[3]),
    .test_done(slice_done[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n[3]),
    .ring_in(ring_link[3]),
    .ring_out(ring_link[4]),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[35:27]),
    .scan_out(scan_out[35:27])
  );

  assign ring_out = ring_link[SLICES];

  // the top's own chains are stitched by the flow after synthesis
  assign scan_out[63:36] = '0;

  // reject latency, traced for one lone probe per slice at a time; this logic feeds
  // the assertion alone and is dropped by synthesis
  logic [SLICES-1:0][TAG_W:0] trace_outstanding_q;
  logic [SLICES-1:0] trace_armed_q;
  logic [SLICES-1:0] trace_clean_q;
  logic [SLICES-1:0] trace_port_q;
  logic [SLICES-1:0][TAG_W-1:0] trace_tag_q;
  logic [SLICES-1:0][3:0] trace_age_q;
  logic [SLICES-1:0] trace_arrived;
  logic [SLICES-1:0] trace_start;
  logic [SLICES-1:0] trace_start_port;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [2:0] link;
      link = {2'(slice), trace_port_q[slice]};
      trace_arrived[slice] = trace_armed_q[slice] & result_valid[link]
                           & (result[link].tag == trace_tag_q[slice]);
      trace_start_port[slice] = req_valid[slice][1];
      trace_start[slice] = (req_valid[slice][0] ^ req_valid[slice][1])
                         & (req_valid[slice][1] | (req_data[slice][0].kind == KIND_PROBE))
                         & (trace_outstanding_q[slice] == '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!core_rst_n) begin
        trace_outstanding_q[slice] <= '0;
        trace_armed_q[slice] <= 1'b0;
      end else begin
        trace_outstanding_q[slice] <= trace_outstanding_q[slice]
                                    + (TAG_W+1)'(req_valid[slice][0]) + (TAG_W+1)'(req_valid[slice][1])
                                    - (TAG_W+1)'(take[2*slice]) - (TAG_W+1)'(take[2*slice+1]);
        if (trace_start[slice]) begin
          trace_armed_q[slice] <= 1'b1;
          trace_clean_q[slice] <= rsp_ready[slice][trace_start_port[slice]];
          trace_port_q[slice] <= trace_start_port[slice];
          trace_tag_q[slice] <= req_data[slice][trace_start_port[slice]].tag;
          trace_age_q[slice] <= 4'd1;
        end else if (trace_arrived[slice]) begin
          trace_armed_q[slice] <= 1'b0;
        end else if (trace_armed_q[slice]) begin
          if (trace_age_q[slice] != 4'hf)
            trace_age_q[slice] <= trace_age_q[slice] + 4'd1;
          if (((trace_age_q[slice] <= 4'd2) && (req_valid[slice] != '0)) || !rsp_ready[slice][trace_port_q[slice]])
            trace_clean_q[slice] <= 1'b0;
        end
      end
    end
  end

`ifdef SJF_SLICE_RTL
  // The filter outcome of a traced probe is read inside its slice, so this part is compiled only
  // where the slices are RTL, in the top's own benches. A slice netlist and the unit bench's
  // stand-in have no such signals. The trace above stays as synthesis has always read it, since
  // even a change to dead logic moves Yosys's cell numbering and so the top's netlist.
  logic [SLICES-1:0][PORTS-1:0] filter_done;
  logic [SLICES-1:0][PORTS-1:0] filter_pass;
  logic [SLICES-1:0][PORTS-1:0][TAG_W-1:0] filter_tag;
  logic [SLICES-1:0] trace_rejected_q;
  logic [SLICES-1:0] trace_decided_q;

  // filter outcome of each slice port and the tag of its request
  assign filter_done[0] = u_slice_nw.lookup_done;
  assign filter_pass[0] = u_slice_nw.lookup_pass;
  assign filter_tag[0] = {u_slice_nw.u_responder_1.tag_q[u_slice_nw.lookup_slot[1]],
                          u_slice_nw.u_responder_0.tag_q[u_slice_nw.lookup_slot[0]]};
  assign filter_done[1] = u_slice_ne.lookup_done;
  assign filter_pass[1] = u_slice_ne.lookup_pass;
  assign filter_tag[1] = {u_slice_ne.u_responder_1.tag_q[u_slice_ne.lookup_slot[1]],
                          u_slice_ne.u_responder_0.tag_q[u_slice_ne.lookup_slot[0]]};
  assign filter_done[2] = u_slice_se.lookup_done;
  assign filter_pass[2] = u_slice_se.lookup_pass;
  assign filter_tag[2] = {u_slice_se.u_responder_1.tag_q[u_slice_se.lookup_slot[1]],
                          u_slice_se.u_responder_0.tag_q[u_slice_se.lookup_slot[0]]};
  assign filter_done[3] = u_slice_sw.lookup_done;
  assign filter_pass[3] = u_slice_sw.lookup_pass;
  assign filter_tag[3] = {u_slice_sw.u_responder_1.tag_q[u_slice_sw.lookup_slot[1]],
                          u_slice_sw.u_responder_0.tag_q[u_slice_sw.lookup_slot[0]]};

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (trace_start[slice]) begin
        trace_rejected_q[slice] <= 1'b0;
        trace_decided_q[slice] <= 1'b0;
      end else if (trace_armed_q[slice] && filter_done[slice][trace_port_q[slice]]
                   && (filter_tag[slice][trace_port_q[slice]] == trace_tag_q[slice])) begin
        trace_rejected_q[slice] <= !filter_pass[slice][trace_port_q[slice]];
        trace_decided_q[slice] <= 1'b1;
      end
    end
  end
`endif

  // checks
  always @(posedge clk) begin
    if (core_rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (trace_arrived[slice] && trace_clean_q[slice] && !result[{2'(slice), trace_port_q[slice]}].hit) begin
`ifdef SJF_SLICE_RTL
          // only a probe that the filter rejected is bound, and a miss is printed unjudged
          a_filter_traced: assert (trace_decided_q[slice])
            else $error("no filter outcome traced for tag %0d", trace_tag_q[slice]);
          a_reject_latency: assert (!trace_rejected_q[slice] || (trace_age_q[slice] <= 4'd7))
            $display("PROBE_LATENCY %s %0d", trace_rejected_q[slice] ? "reject" : "passed", trace_age_q[slice]);
            else $error("reject of tag %0d took %0d cycles from dispatch", trace_tag_q[slice], trace_age_q[slice]);
`endif
        end
      end
    end
  end

  always @(posedge clk) begin
    if (core_rst_n) begin
      a_bist_on_empty: assert (!(bist_busy && !pipeline_empty))
        else $error("memory test running with traffic in the pipeline");
      a_rob_bist_alone: assert (!(bist_en && ((rob_ren != '0) || (rob_wen != '0))))
        else $error("functional reorder-buffer access during memory test");
    end
  end

endmodule
