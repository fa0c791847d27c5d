// behavioural stand-in for the slice, used only by the top's unit benches
module sjf_slice
  import sjf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   req_valid,
  output logic [1:0]   req_ready,
  input  logic [233:0] req_data,
  output logic [1:0]   rsp_valid,
  input  logic [1:0]   rsp_ready,
  output logic [85:0]  rsp_data,
  output logic         test_req,
  input  logic         test_grant,
  output logic         test_done,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  typedef struct {
    response_t response;
    longint due;
  } answer_t;

  request_t request_queue[2][$];
  answer_t answer_queue[2][$];
  logic [1:0] input_valid_q;
  request_t [1:0] input_data_q;
  logic [1:0] ready_q;
  logic [1:0] sampled_ready_q;
  logic [1:0] valid_q;
  response_t [1:0] data_q;
  bit [31:0] table_row[bit [31:0]];
  int rows;
  bit overflow;
  longint cycle;
  int walk_extra;
  int clear_cycles;
  int test_cycles;
  bit bad_tag;
  bit slow_reject;
  bit ignore_ready;
  int bad_tag_countdown;

  // test handshake
  logic test_request;
  logic test_req_q;
  logic test_finished;
  int test_countdown;
  logic start;
  logic requested;
  logic done;
  logic failed;
  logic [2:0] macro;
  logic [7:0] address;
  logic refused;

  initial begin
    walk_extra = 8;
    clear_cycles = 24;
    test_cycles = 150;
    void'($value$plusargs("model_walk=%d", walk_extra));
    void'($value$plusargs("model_clear=%d", clear_cycles));
    bad_tag = $test$plusargs("model_bad_tag");
    slow_reject = $test$plusargs("model_slow_reject");
    ignore_ready = $test$plusargs("model_ignore_ready");
    bad_tag_countdown = 40;
    rows = 0;
    overflow = 0;
    cycle = 0;
  end

  function automatic int busy_count();
    return request_queue[0].size() + request_queue[1].size() + answer_queue[0].size()
         + answer_queue[1].size() + int'(input_valid_q[0]) + int'(input_valid_q[1])
         + int'(valid_q[0]) + int'(valid_q[1]);
  endfunction

  always @(posedge clk) begin
    int held[2];
    if (!rst_n) begin
      request_queue[0].delete();
      request_queue[1].delete();
      answer_queue[0].delete();
      answer_queue[1].delete();
      input_valid_q <= '0;
      ready_q <= '0;
      sampled_ready_q <= '0;
      valid_q <= '0;
      rows = 0;
      overflow = 0;
      test_req_q <= 1'b0;
      test_done <= 1'b0;
      test_finished <= 1'b0;
      test_countdown = 0;
    end else begin
      cycle++;
      for (int port = 0; port < 2; port++)
        held[port] = request_queue[port].size() + int'(input_valid_q[port]);

      // response output registers
      for (int port = 0; port < 2; port++) begin
        valid_q[port] <= 1'b0;
        if ((sampled_ready_q[port] || ignore_ready) && answer_queue[port].size() != 0
            && answer_queue[port][0].due <= cycle) begin
          answer_t answer;
          answer = answer_queue[port].pop_front();
          valid_q[port] <= 1'b1;
          data_q[port] <= answer.response;
        end
      end
      sampled_ready_q <= rsp_ready;

      // requests into in-order response entries
      for (int port = 0; port < 2; port++) begin
        if (request_queue[port].size() != 0 && answer_queue[port].size() < QUEUE_DEPTH) begin
          request_t request;
          answer_t answer;
          request = request_queue[port].pop_front();
          answer.response = '0;
          answer.response.tag = request.tag;
          answer.response.kind = request.kind;
          answer.due = cycle + 2;
          if (request.kind == KIND_CLEAR) begin
            table_row.delete();
            rows = 0;
            overflow = 0;
            answer.due = cycle + clear_cycles;
          end else if (request.kind == KIND_INSERT) begin
            if (rows < ROWS) begin
              table_row[request.key] = request.row;
              rows++;
            end else begin
              overflow = 1;
              answer.response.dropped = 1'b1;
            end
            answer.due = cycle + 3;
          end else if (table_row.exists(request.key)) begin
            answer.response.hit = 1'b1;
            answer.response.build_row = table_row[request.key];
            answer.due = cycle + 4 + $urandom_range(walk_extra);
          end else if (slow_reject) begin
            answer.due = cycle + 4;
          end
          if (bad_tag && request.kind == KIND_PROBE) begin
            bad_tag_countdown--;
            if (bad_tag_countdown == 0)
              answer.response.tag = answer.response.tag + 1'b1;
          end
          // the engine never mixes kinds in one slice, so a due time can only grow
          if (answer_queue[port].size() != 0 && answer_queue[port][$].due > answer.due)
            answer.due = answer_queue[port][$].due;
          answer_queue[port].push_back(answer);
        end
      end

      // link receivers
      for (int port = 0; port < 2; port++) begin
        if (input_valid_q[port]) begin
          assert (request_queue[port].size() < QUEUE_DEPTH + LINK_SKID)
            else $error("%m: request into a full queue");
          assert (port == 0 || input_data_q[port].kind == KIND_PROBE)
            else $error("%m: port 1 carried kind %0d", input_data_q[port].kind);
          if (input_data_q[port].kind == KIND_CLEAR)
            assert (busy_count() == 1) else $error("%m: clear with requests in flight");
          request_queue[port].push_back(input_data_q[port]);
        end
        ready_q[port] <= held[port] <= QUEUE_DEPTH;
      end
      input_valid_q <= req_valid;
      input_data_q <= req_data;

      // memory test stand-in
      test_req_q <= test_request;
      test_done <= 1'b0;
      test_finished <= 1'b0;
      if (test_grant) begin
        assert (test_req_q) else $error("%m: grant without request");
        assert (busy_count() == 0) else $error("%m: grant with requests in flight");
        test_countdown = test_cycles;
      end else if (test_countdown != 0) begin
        assert (busy_count() == 0 && req_valid == '0) else $error("%m: traffic during the memory test");
        test_countdown--;
        if (test_countdown == 0) begin
          test_done <= 1'b1;
          test_finished <= 1'b1;
          table_row.delete();
        end
      end
    end
  end

  assign req_ready = ready_q;
  assign rsp_valid = valid_q;
  assign rsp_data = data_q;
  assign test_req = test_req_q;
  assign scan_out = '0;

  sjf_test_port u_test_port (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .start(start),
    .requested(requested),
    .done(done),
    .failed(failed),
    .macro(macro),
    .address(address),
    .refused(refused),
    .clk(clk),
    .rst_n(rst_n),
    .test_request(test_request),
    .test_grant(test_grant),
    .test_finished(test_finished),
    .test_failed(1'b0),
    .test_macro(3'd0),
    .test_address(8'd0)
  );

  sjf_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .status({refused, 1'b0, address, macro, failed, done, requested}),
    .start(start)
  );

endmodule
