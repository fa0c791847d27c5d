module sjf_slice_receiver
  import sjf_pkg::*;
#(
  parameter int IN_W = REQ_W,
  parameter int ENTRY_W = REQ_W
) (
  input  logic               clk,
  input  logic               rst_n,

  // link
  input  logic               req_valid,
  input  logic [IN_W-1:0]    req_data,
  output logic               req_ready,

  // input register, and the word pushed from it
  output logic               arrival_valid,
  output logic [IN_W-1:0]    arrival_data,
  input  logic [ENTRY_W-1:0] push_data,

  // queue head
  output logic               queue_empty,
  output logic               head_valid,
  output logic [ENTRY_W-1:0] head_data,
  input  logic               pop
);

  // the head sits in its own register, so the issue logic starts from flops
  localparam int ENTRIES = QUEUE_DEPTH + LINK_SKID;
  localparam int BODY = ENTRIES - 1;
  localparam int PTR_W = $clog2(BODY);
  localparam int COUNT_W = $clog2(BODY + 1);

  logic               arrival_valid_q;
  logic [IN_W-1:0]    arrival_data_q;
  logic               ready_q;
  logic               head_valid_q;
  logic [ENTRY_W-1:0] head_q;
  logic [COUNT_W-1:0] body_count_q;
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [ENTRY_W-1:0] body_q [BODY];

  logic               push;
  logic               take;
  logic               body_empty;
  logic               push_body;
  logic               pull_body;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(BODY - 1))
      return '0;
    return ptr + 1'b1;
  endfunction

  assign push = arrival_valid_q;
  assign take = pop || !head_valid_q;
  assign body_empty = body_count_q == '0;
  assign pull_body = take && !body_empty;
  assign push_body = push && !(take && body_empty);

  // input register and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      arrival_valid_q <= req_valid;
      ready_q <= 32'(head_valid_q) + 32'(body_count_q) + 32'(arrival_valid_q) <= QUEUE_DEPTH;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data_q <= req_data;
  end

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      body_count_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      if (take)
        head_valid_q <= !body_empty || push;
      if (push_body)
        write_ptr_q <= advance(write_ptr_q);
      if (pull_body)
        read_ptr_q <= advance(read_ptr_q);
      if (push_body && !pull_body)
        body_count_q <= body_count_q + 1'b1;
      else if (pull_body && !push_body)
        body_count_q <= body_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      head_q <= body_empty ? push_data : body_q[read_ptr_q];
    if (push_body)
      body_q[write_ptr_q] <= push_data;
  end

  assign req_ready = ready_q;
  assign arrival_valid = arrival_valid_q;
  assign arrival_data = arrival_data_q;
  assign queue_empty = !head_valid_q;
  assign head_valid = head_valid_q;
  assign head_data = head_q;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_overrun: assert (!(push && !take && 32'(body_count_q) == BODY));
      pop_empty: assert (!(pop && !head_valid_q));
      body_behind_head: assert (head_valid_q || body_empty);
    end
  end

endmodule
