module sjf_slice
  import sjf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // request links
  input  logic [1:0]   req_valid,
  output logic [1:0]   req_ready,
  input  logic [233:0] req_data,

  // response links
  output logic [1:0]   rsp_valid,
  input  logic [1:0]   rsp_ready,
  output logic [85:0]  rsp_data,

  // memory test handshake with the top
  output logic         test_req,
  input  logic         test_grant,
  output logic         test_done,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         ring_shift,
  input  logic         ring_update,

  // scan
  input  logic         scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int SLOT_W = $clog2(QUEUE_DEPTH);
  localparam int EPOCH_W = $clog2(QUEUE_DEPTH + LINK_SKID + 2);
  localparam int MEMS = 8;

  // port 1 carries probes only, so its queue drops the row and keeps the clear count
  typedef struct packed {
    logic [LINK_HASH_W-1:0] hash;
    logic [31:0]            key;
    logic [TAG_W-1:0]       tag;
    logic [1:0]             kind;
  } probe_t;

  typedef struct packed {
    logic [EPOCH_W-1:0]     epoch;
    probe_t                 probe;
  } probe_entry_t;

  request_t              link0_request;
  request_t              link1_request;
  request_t              arrival0;
  probe_t                arrival1;
  logic [1:0]            arrival_valid;
  logic [1:0]            queue_empty;
  logic [1:0]            head_valid;
  logic [1:0]            pop;
  request_t              head0;
  probe_entry_t          head1;
  hash_fields_t          fields0;
  hash_fields_t          fields1;

  logic                  head0_insert;
  logic                  head0_clear;
  logic                  head0_probe;
  logic                  port0_hold;
  logic                  head1_released;
  logic [1:0]            lookup_req;
  logic [1:0]            lookup_grant;
  logic [1:0]            lookup_bank;
  logic                  insert_go;
  logic                  clear_go;

  logic [1:0]            resp_free;
  logic [1:0]            resp_empty;
  logic [SLOT_W-1:0]     alloc_slot [2];
  logic [1:0]            alloc;
  logic [1:0]            lookup_done;
  logic [SLOT_W-1:0]     lookup_slot [2];
  logic [1:0]            lookup_pass;
  logic [1:0]            walk_pending;
  logic [SLOT_W-1:0]     walk_pending_slot [2];
  logic [10:0]           walk_pending_bucket [2];
  logic [1:0]            walk_start;
  logic [SLOT_W-1:0]     walk_slot [2];
  logic [31:0]           walk_pending_key [2];
  logic [1:0]            walk_row_valid;
  logic [1:0]            walk_finish;
  logic [1:0]            walk_hit;
  logic [31:0]           walk_build_row [2];
  logic [1:0]            walk_head_req;
  logic [1:0]            walk_head_bank;
  logic [7:0]            walk_head_word [2];
  logic [1:0]            walk_chain_req;
  logic [1:0][1:0]       walk_chain_bank;
  logic [7:0]            walk_chain_word [2];
  logic [1:0]            head_grant;
  logic [1:0]            chain_grant;

  logic                  insert_busy;
  logic                  insert_read;
  logic                  insert_write;
  logic [63:0]           insert_filter_wdata;
  logic [63:0]           insert_head_wdata;
  logic [1:0]            insert_chain_bank;
  logic [7:0]            insert_chain_word;
  logic [127:0]          insert_chain_wdata;
  logic                  insert_finish;
  logic                  insert_dropped;
  logic                  overflow;

  logic                  clear_active;
  logic [7:0]            clear_address;
  logic                  clear_finish;
  logic [SLOT_W-1:0]     clear_slot;
  logic [EPOCH_W-1:0]    epoch_received;
  logic [EPOCH_W-1:0]    epoch_finished;

  logic [1:0]            filter_ce;
  logic [1:0]            filter_we;
  logic [7:0]            filter_addr [2];
  logic [63:0]           filter_wdata;
  logic [1:0][63:0]      filter_rdata;
  logic [1:0]            head_ce;
  logic [1:0]            head_we;
  logic [7:0]            head_addr [2];
  logic [63:0]           head_wdata;
  logic [1:0][63:0]      head_rdata;
  logic [3:0]            chain_ce;
  logic [3:0]            chain_we;
  logic [7:0]            chain_addr [4];
  logic [3:0][127:0]     chain_rdata;
  logic [1:0][1:0]       lookup_to;
  logic [1:0]            insert_filter_to;
  logic [1:0][1:0]       walk_head_to;
  logic [1:0]            insert_head_to;
  logic [1:0][3:0]       walk_chain_to;
  logic [3:0]            insert_chain_to;

  logic                  bist_start_q;
  logic                  test_done_q;
  logic                  bist_busy;
  logic                  bist_done;
  logic                  bist_failed;
  logic [2:0]            bist_fail_macro;
  logic [7:0]            bist_fail_addr;
  logic                  bist_en;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_ren;
  logic [7:0]            bist_raddr;
  logic                  bist_wen;
  logic [7:0]            bist_waddr;
  logic                  bist_data;
  logic                  bist_check;
  logic                  bist_expect;
  logic [MEMS-1:0]       bist_fail;

  logic                  ring_start;
  logic                  test_requested;
  logic                  test_result_done;
  logic                  test_result_failed;
  logic [2:0]            test_result_macro;
  logic [7:0]            test_result_address;
  logic                  test_refused;
  logic                  overflow_ring;
  logic [RING_W-1:0]     status;

  logic [1:0]            latency_head_q;
  logic [1:0]            latency_issue_q;
  logic [1:0]            latency_due_q;
  logic [1:0][TAG_W-1:0] latency_head_tag_q;
  logic [1:0][TAG_W-1:0] latency_issue_tag_q;
  logic [1:0][TAG_W-1:0] latency_due_tag_q;
  logic [1:0]            head_probe;
  logic [1:0]            lookup_delay;
  logic [1:0]            bank_conflict;

  // link receivers
  assign link0_request = req_data[REQ_W-1:0];
  assign link1_request = req_data[2*REQ_W-1:REQ_W];

  sjf_slice_receiver #(
    .IN_W(REQ_W),
    .ENTRY_W(REQ_W)
  ) u_receiver_0 (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid[0]),
    .req_data(link0_request),
    .req_ready(req_ready[0]),
    .arrival_valid(arrival_valid[0]),
    .arrival_data(arrival0),
    .push_data(arrival0),
    .queue_empty(queue_empty[0]),
    .head_valid(head_valid[0]),
    .head_data(head0),
    .pop(pop[0])
  );

  sjf_slice_receiver #(
    .IN_W($bits(probe_t)),
    .ENTRY_W($bits(probe_entry_t))
  ) u_receiver_1 (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid[1]),
    .req_data({link1_request.hash, link1_request.key, link1_request.tag, link1_request.kind}),
    .req_ready(req_ready[1]),
    .arrival_valid(arrival_valid[1]),
    .arrival_data(arrival1),
    .push_data({epoch_received, arrival1}),
    .queue_empty(queue_empty[1]),
    .head_valid(head_valid[1]),
    .head_data(head1),
    .pop(pop[1])
  );

  assign fields0 = head0.hash;
  assign fields1 = head1.probe.hash;

  // port 0 head, kind 3 runs as a probe
  assign head0_insert = head_valid[0] && head0.kind == KIND_INSERT;
  assign head0_clear = head_valid[0] && head0.kind == KIND_CLEAR;
  assign head0_probe = head_valid[0] && !head0_insert && !head0_clear;
  assign port0_hold = clear_active || insert_busy;

  // a port 1 request waits for every clear that port 0 received before it
  assign head1_released = head1.epoch == epoch_finished;

  // issue
  assign lookup_req[0] = head0_probe && resp_free[0] && !port0_hold;
  assign lookup_req[1] = head_valid[1] && resp_free[1] && head1_released;
  assign lookup_bank = {fields1.filter_bank, fields0.filter_bank};
  assign insert_go = head0_insert && resp_free[0] && !port0_hold;
  assign clear_go = head0_clear && !port0_hold && resp_empty[0] && resp_empty[1]
                    && !(head_valid[1] && head1_released);

  assign alloc[0] = lookup_grant[0] || insert_finish || clear_go;
  assign alloc[1] = lookup_grant[1];
  assign pop = alloc;

  // filter lookups
  sjf_slice_lookup u_lookup_0 (
    .clk(clk),
    .rst_n(rst_n),
    .issue(lookup_grant[0]),
    .issue_slot(alloc_slot[0]),
    .issue_fields(fields0),
    .filter_rdata(filter_rdata),
    .done(lookup_done[0]),
    .slot(lookup_slot[0]),
    .pass(lookup_pass[0])
  );

  sjf_slice_lookup u_lookup_1 (
    .clk(clk),
    .rst_n(rst_n),
    .issue(lookup_grant[1]),
    .issue_slot(alloc_slot[1]),
    .issue_fields(fields1),
    .filter_rdata(filter_rdata),
    .done(lookup_done[1]),
    .slot(lookup_slot[1]),
    .pass(lookup_pass[1])
  );

  // response queues and link senders
  sjf_slice_responder u_responder_0 (
    .clk(clk),
    .rst_n(rst_n),
    .alloc(alloc[0]),
    .alloc_complete(insert_finish),
    .alloc_dropped(insert_dropped),
    .alloc_kind(head0.kind),
    .alloc_tag(head0.tag),
    .alloc_key(head0.key),
    .alloc_bucket(fields0.bucket),
    .alloc_free(resp_free[0]),
    .alloc_slot(alloc_slot[0]),
    .empty(resp_empty[0]),
    .lookup_done(lookup_done[0]),
    .lookup_slot(lookup_slot[0]),
    .lookup_pass(lookup_pass[0]),
    .walk_pending(walk_pending[0]),
    .walk_pending_slot(walk_pending_slot[0]),
    .walk_pending_bucket(walk_pending_bucket[0]),
    .walk_pending_key(walk_pending_key[0]),
    .walk_start(walk_start[0]),
    .walk_slot(walk_slot[0]),
    .walk_row_valid(walk_row_valid[0]),
    .walk_build_row(walk_build_row[0]),
    .walk_finish(walk_finish[0]),
    .walk_hit(walk_hit[0]),
    .finish(clear_finish),
    .finish_slot(clear_slot),
    .rsp_ready(rsp_ready[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_data(rsp_data[RSP_W-1:0]),
    .latency_due(latency_due_q[0]),
    .latency_tag(latency_due_tag_q[0])
  );

  sjf_slice_responder u_responder_1 (
    .clk(clk),
    .rst_n(rst_n),
    .alloc(alloc[1]),
    .alloc_complete(1'b0),
    .alloc_dropped(1'b0),
    .alloc_kind(head1.probe.kind),
    .alloc_tag(head1.probe.tag),
    .alloc_key(head1.probe.key),
    .alloc_bucket(fields1.bucket),
    .alloc_free(resp_free[1]),
    .alloc_slot(alloc_slot[1]),
    .empty(resp_empty[1]),
    .lookup_done(lookup_done[1]),
    .lookup_slot(lookup_slot[1]),
    .lookup_pass(lookup_pass[1]),
    .walk_pending(walk_pending[1]),
    .walk_pending_slot(walk_pending_slot[1]),
    .walk_pending_bucket(walk_pending_bucket[1]),
    .walk_pending_key(walk_pending_key[1]),
    .walk_start(walk_start[1]),
    .walk_slot(walk_slot[1]),
    .walk_row_valid(walk_row_valid[1]),
    .walk_build_row(walk_build_row[1]),
    .walk_finish(walk_finish[1]),
    .walk_hit(walk_hit[1]),
    .finish(1'b0),
    .finish_slot('0),
    .rsp_ready(rsp_ready[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_data(rsp_data[2*RSP_W-1:RSP_W]),
    .latency_due(latency_due_q[1]),
    .latency_tag(latency_due_tag_q[1])
  );

  // walk units
  for (genvar port = 0; port < 2; port++) begin : g_walk
    sjf_slice_walker u_walker (
      .clk(clk),
      .rst_n(rst_n),
      .pending(walk_pending[port]),
      .pending_slot(walk_pending_slot[port]),
      .pending_bucket(walk_pending_bucket[port]),
      .pending_key(walk_pending_key[port]),
      .start(walk_start[port]),
      .slot(walk_slot[port]),
      .head_req(walk_head_req[port]),
      .head_bank(walk_head_bank[port]),
      .head_word(walk_head_word[port]),
      .chain_req(walk_chain_req[port]),
      .chain_bank(walk_chain_bank[port]),
      .chain_word(walk_chain_word[port]),
      .grant(head_grant[port] || chain_grant[port]),
      .head_rdata(head_rdata),
      .chain_rdata(chain_rdata),
      .row_valid(walk_row_valid[port]),
      .build_row(walk_build_row[port]),
      .finish(walk_finish[port]),
      .hit(walk_hit[port])
    );
  end

  // insert unit
  sjf_slice_insert u_insert (
    .clk(clk),
    .rst_n(rst_n),
    .go(insert_go),
    .key(head0.key),
    .row(head0.row),
    .fields(fields0),
    .clear_finish(clear_finish),
    .busy(insert_busy),
    .read(insert_read),
    .write(insert_write),
    .filter_wdata(insert_filter_wdata),
    .head_wdata(insert_head_wdata),
    .chain_bank(insert_chain_bank),
    .chain_word(insert_chain_word),
    .chain_wdata(insert_chain_wdata),
    .filter_rdata(filter_rdata),
    .head_rdata(head_rdata),
    .finish(insert_finish),
    .dropped(insert_dropped),
    .overflow(overflow)
  );

  // clear sequencer
  sjf_slice_clear u_clear (
    .clk(clk),
    .rst_n(rst_n),
    .arrival(arrival_valid[0] && arrival0.kind == KIND_CLEAR),
    .go(clear_go),
    .go_slot(alloc_slot[0]),
    .active(clear_active),
    .address(clear_address),
    .finish(clear_finish),
    .finish_slot(clear_slot),
    .epoch_received(epoch_received),
    .epoch_finished(epoch_finished)
  );

  // bank arbitration
  sjf_slice_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .clear_active(clear_active),
    .insert_filter(insert_read || insert_write),
    .insert_filter_bank(fields0.filter_bank),
    .insert_head(insert_read || insert_write),
    .insert_head_bank(fields0.bucket[10]),
    .insert_chain(insert_write),
    .insert_chain_bank(insert_chain_bank),
    .lookup_req(lookup_req),
    .lookup_bank(lookup_bank),
    .head_req(walk_head_req),
    .head_bank(walk_head_bank),
    .chain_req(walk_chain_req),
    .chain_bank(walk_chain_bank),
    .lookup_grant(lookup_grant),
    .head_grant(head_grant),
    .chain_grant(chain_grant)
  );

  // filter memory ports
  for (genvar bank = 0; bank < 2; bank++) begin : g_filter_port
    assign lookup_to[0][bank] = lookup_grant[0] && lookup_bank[0] == 1'(bank);
    assign lookup_to[1][bank] = lookup_grant[1] && lookup_bank[1] == 1'(bank);
    assign insert_filter_to[bank] = (insert_read || insert_write) && fields0.filter_bank == 1'(bank);
    assign filter_ce[bank] = clear_active || insert_filter_to[bank] || lookup_to[0][bank] || lookup_to[1][bank];
    assign filter_we[bank] = clear_active || (insert_write && fields0.filter_bank == 1'(bank));
    assign filter_addr[bank] = clear_active ? clear_address
                             : lookup_to[1][bank] ? fields1.filter_word
                             : fields0.filter_word;
  end

  assign filter_wdata = clear_active ? 64'd0 : insert_filter_wdata;

  // head memory ports
  for (genvar bank = 0; bank < 2; bank++) begin : g_head_port
    assign walk_head_to[0][bank] = head_grant[0] && walk_head_bank[0] == 1'(bank);
    assign walk_head_to[1][bank] = head_grant[1] && walk_head_bank[1] == 1'(bank);
    assign insert_head_to[bank] = (insert_read || insert_write) && fields0.bucket[10] == 1'(bank);
    assign head_ce[bank] = clear_active || insert_head_to[bank] || walk_head_to[0][bank] || walk_head_to[1][bank];
    assign head_we[bank] = clear_active || (insert_write && fields0.bucket[10] == 1'(bank));
    assign head_addr[bank] = clear_active ? clear_address
                           : insert_head_to[bank] ? fields0.bucket[9:2]
                           : walk_head_to[1][bank] ? walk_head_word[1]
                           : walk_head_word[0];
  end

  assign head_wdata = clear_active ? 64'd0 : insert_head_wdata;

  // chain memory ports
  for (genvar bank = 0; bank < 4; bank++) begin : g_chain_port
    assign walk_chain_to[0][bank] = chain_grant[0] && walk_chain_bank[0] == 2'(bank);
    assign walk_chain_to[1][bank] = chain_grant[1] && walk_chain_bank[1] == 2'(bank);
    assign insert_chain_to[bank] = insert_write && insert_chain_bank == 2'(bank);
    assign chain_ce[bank] = insert_chain_to[bank] || walk_chain_to[0][bank] || walk_chain_to[1][bank];
    assign chain_we[bank] = insert_chain_to[bank];
    assign chain_addr[bank] = insert_chain_to[bank] ? insert_chain_word
                            : walk_chain_to[1][bank] ? walk_chain_word[1]
                            : walk_chain_word[0];
  end

  // memories, numbered as in the test status
  sjf_mem_256x64 u_filter_0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(filter_ce[0]),
    .we(filter_we[0]),
    .addr(filter_addr[0]),
    .wdata(filter_wdata),
    .rdata(filter_rdata[0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[0])
  );

  sjf_mem_256x64 u_filter_1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(filter_ce[1]),
    .we(filter_we[1]),
    .addr(filter_addr[1]),
    .wdata(filter_wdata),
    .rdata(filter_rdata[1]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[1])
  );

  sjf_mem_256x64 u_head_0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(head_ce[0]),
    .we(head_we[0]),
    .addr(head_addr[0]),
    .wdata(head_wdata),
    .rdata(head_rdata[0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[2])
  );

  sjf_mem_256x64 u_head_1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(head_ce[1]),
    .we(head_we[1]),
    .addr(head_addr[1]),
    .wdata(head_wdata),
    .rdata(head_rdata[1]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[3])
  );

  sjf_mem_256x128 u_chain_0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(chain_ce[0]),
    .we(chain_we[0]),
    .addr(chain_addr[0]),
    .wdata(insert_chain_wdata),
    .rdata(chain_rdata[0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[4])
  );

  sjf_mem_256x128 u_chain_1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(chain_ce[1]),
    .we(chain_we[1]),
    .addr(chain_addr[1]),
    .wdata(insert_chain_wdata),
    .rdata(chain_rdata[1]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[5])
  );

  sjf_mem_256x128 u_chain_2 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(chain_ce[2]),
    .we(chain_we[2]),
    .addr(chain_addr[2]),
    .wdata(insert_chain_wdata),
    .rdata(chain_rdata[2]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[6])
  );

  sjf_mem_256x128 u_chain_3 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(chain_ce[3]),
    .we(chain_we[3]),
    .addr(chain_addr[3]),
    .wdata(insert_chain_wdata),
    .rdata(chain_rdata[3]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[7])
  );

  // memory test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      test_done_q <= 1'b0;
    end else begin
      bist_start_q <= test_grant && !bist_busy && !bist_start_q;
      test_done_q <= bist_done;
    end
  end

  sjf_mbist #(
    .MEMS(MEMS),
    .ADDR_W(8),
    .TWO_PORT(1'b0)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(bist_start_q),
    .busy(bist_busy),
    .done(bist_done),
    .failed(bist_failed),
    .fail_macro(bist_fail_macro),
    .fail_addr(bist_fail_addr),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail)
  );

  assign test_done = test_done_q;

  sjf_test_port #(
    .MACRO_W(3),
    .ADDRESS_W(8)
  ) u_test_port (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .start(ring_start),
    .requested(test_requested),
    .done(test_result_done),
    .failed(test_result_failed),
    .macro(test_result_macro),
    .address(test_result_address),
    .refused(test_refused),
    .clk(clk),
    .rst_n(rst_n),
    .test_request(test_req),
    .test_grant(test_grant),
    .test_finished(test_done_q),
    .test_failed(bist_failed),
    .test_macro(bist_fail_macro),
    .test_address(bist_fail_addr)
  );

  // status
  sjf_sync u_overflow_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(overflow),
    .q(overflow_ring)
  );

  assign status = {test_refused, overflow_ring, test_result_address, test_result_macro,
                   test_result_failed, test_result_done, test_requested};

  sjf_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .status(status),
    .start(ring_start)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reject latency tracking, for a probe that finds its port idle
  // a lookup is excused only when its bank went to another access, or a clear or insert held it
  assign head_probe = {head_valid[1], head0_probe};
  assign bank_conflict[0] = lookup_req[0] && !lookup_grant[0] && filter_ce[lookup_bank[0]];
  assign bank_conflict[1] = lookup_req[1] && !lookup_grant[1] && filter_ce[lookup_bank[1]];
  assign lookup_delay[0] = port0_hold || bank_conflict[0];
  assign lookup_delay[1] = !head1_released || bank_conflict[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_head_q <= '0;
      latency_issue_q <= '0;
      latency_due_q <= '0;
    end else begin
      latency_head_q <= arrival_valid & queue_empty & resp_empty;
      latency_issue_q <= latency_head_q & head_probe & ~lookup_delay;
      latency_due_q <= latency_issue_q;
    end
  end

  always_ff @(posedge clk) begin
    latency_head_tag_q[0] <= arrival0.tag;
    latency_head_tag_q[1] <= arrival1.tag;
    latency_issue_tag_q <= latency_head_tag_q;
    latency_due_tag_q <= latency_issue_tag_q;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      tracked_head_0: assert (!latency_head_q[0] || head0.tag == latency_head_tag_q[0]);
      tracked_head_1: assert (!latency_head_q[1] || head1.probe.tag == latency_head_tag_q[1]);
      test_quiet: assert (!(bist_busy && (filter_ce != '0 || head_ce != '0 || chain_ce != '0)));
      filter_shared: assert ((lookup_to[0] & lookup_to[1] | lookup_to[0] & insert_filter_to
                              | lookup_to[1] & insert_filter_to) == '0);
      head_shared: assert ((walk_head_to[0] & walk_head_to[1] | walk_head_to[0] & insert_head_to
                            | walk_head_to[1] & insert_head_to) == '0);
      chain_shared: assert ((walk_chain_to[0] & walk_chain_to[1] | walk_chain_to[0] & insert_chain_to
                             | walk_chain_to[1] & insert_chain_to) == '0);
    end
  end

endmodule
