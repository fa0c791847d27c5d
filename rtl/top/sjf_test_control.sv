module sjf_test_control
  import sjf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // the top's own test
  input  logic              top_request,
  output logic              top_grant,
  input  logic              top_done,

  // slice tests
  input  logic [SLICES-1:0] slice_request,
  output logic [SLICES-1:0] slice_grant,
  input  logic [SLICES-1:0] slice_done,

  // pipeline
  input  logic              pipeline_empty,
  output logic              accept,
  output logic              clear_request,
  input  logic              clear_issued,

  output logic              idle
);

  localparam int REQUESTERS = SLICES + 1;

  typedef enum logic [2:0] {
    CLEAR,
    CLEAR_WAIT,
    OPEN,
    DRAIN,
    TEST
  } state_t;

  state_t state_q;
  logic [REQUESTERS-1:0] served_q;
  logic [REQUESTERS-1:0] running_q;
  logic [REQUESTERS-1:0] grant_q;
  logic idle_q;

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] done;
  logic [REQUESTERS-1:0] pending;
  logic start_tests;

  // requester 0 is the top, 1 to 4 the slices
  assign request = {slice_request, top_request};
  assign done = {slice_done, top_done};

  // a request is granted once; it must fall before it can be granted again
  assign pending = request & ~served_q;
  assign start_tests = (state_q == DRAIN) & (pending != '0) & pipeline_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      served_q <= '0;
      running_q <= '0;
      grant_q <= '0;
      idle_q <= 1'b0;
    end else begin
      served_q <= (served_q & request) | (start_tests ? pending : '0);
      running_q <= (running_q & ~done) | (start_tests ? pending : '0);
      grant_q <= start_tests ? pending : '0;
      idle_q <= pipeline_empty & ((state_q == OPEN) | (state_q == DRAIN));

      case (state_q)
        CLEAR: begin
          if (clear_issued)
            state_q <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (pipeline_empty)
            state_q <= OPEN;
        end
        OPEN: begin
          if (pending != '0)
            state_q <= DRAIN;
        end
        DRAIN: begin
          if (pending == '0)
            state_q <= OPEN;
          else if (pipeline_empty)
            state_q <= TEST;
        end
        TEST: begin
          if (running_q == '0)
            state_q <= CLEAR;
        end
        default: state_q <= CLEAR;
      endcase
    end
  end

  assign accept = (state_q == OPEN) & (pending == '0);
  assign clear_request = state_q == CLEAR;
  assign top_grant = grant_q[0];
  assign slice_grant = grant_q[REQUESTERS-1:1];
  assign idle = idle_q;

  always @(posedge clk) begin
    if (rst_n) begin
      a_no_traffic_in_test: assert (!(state_q == TEST && !pipeline_empty));
    end
  end

endmodule
