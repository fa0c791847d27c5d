module sjf_test_port #(
  parameter int MACRO_W = 3,
  parameter int ADDRESS_W = 8
) (
  // ring side
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 start,
  output logic                 requested,
  output logic                 done,
  output logic                 failed,
  output logic [MACRO_W-1:0]   macro,
  output logic [ADDRESS_W-1:0] address,
  output logic                 refused,

  // core side
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 test_request,
  input  logic                 test_grant,
  input  logic                 test_finished,
  input  logic                 test_failed,
  input  logic [MACRO_W-1:0]   test_macro,
  input  logic [ADDRESS_W-1:0] test_address
);

  logic request_q;
  logic release_q;
  logic core_running;
  logic core_in_reset;
  logic acknowledge_seen;

  logic request_seen;
  logic granted_q;
  logic acknowledge_q;
  logic accept_result;
  logic result_failed_q;
  logic [MACRO_W-1:0] result_macro_q;
  logic [ADDRESS_W-1:0] result_address_q;

  // core side
  sjf_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_q),
    .q(request_seen)
  );

  // a result counts only for a grant given while this request was up, so a test that
  // outlives a withdrawn request never answers a later one
  assign accept_result = test_finished & granted_q & request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= 1'b0;
      acknowledge_q <= 1'b0;
      test_request <= 1'b0;
    end else begin
      granted_q <= request_seen & ~accept_result & (granted_q | test_grant);
      acknowledge_q <= request_seen & (acknowledge_q | accept_result);
      test_request <= request_seen & ~acknowledge_q & ~granted_q & ~test_grant;
    end
  end

  // a grant while the request is seen but no longer offered would let a second result
  // replace the one under acknowledge
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(test_grant && request_seen && !test_request));
    end
  end

  // results stay unreset, because the ring side may still be sampling them when a core
  // reset arrives
  always_ff @(posedge clk) begin
    if (accept_result) begin
      result_failed_q <= test_failed;
      result_macro_q <= test_macro;
      result_address_q <= test_address;
    end
  end

  // ring side
  sjf_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(rst_n),
    .q(core_running)
  );

  assign core_in_reset = ~core_running;

  sjf_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge_q),
    .q(acknowledge_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      release_q <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      failed <= 1'b0;
      macro <= '0;
      address <= '0;
    end else begin
      // a start during core reset is refused by the branch below one cycle later
      if (start && !request_q && !release_q) begin
        request_q <= 1'b1;
        refused <= 1'b0;
        done <= 1'b0;
        failed <= 1'b0;
        macro <= '0;
        address <= '0;
      end

      if (request_q && acknowledge_seen) begin
        request_q <= 1'b0;
        release_q <= 1'b1;
      end else if (request_q && core_in_reset) begin
        request_q <= 1'b0;
        release_q <= 1'b1;
        refused <= 1'b1;
      end

      // the result is taken once the acknowledge has fallen, so the status changes in one
      // step, and the core side cannot load a new result before the next request rises
      if (release_q && !acknowledge_seen) begin
        release_q <= 1'b0;
        done <= ~refused;
        if (!refused) begin
          failed <= result_failed_q;
          macro <= result_macro_q;
          address <= result_address_q;
        end
      end
    end
  end

  assign requested = request_q | release_q;

endmodule
