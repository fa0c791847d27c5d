module sjf_ring_node (
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       ring_in,
  output logic                       ring_out,
  input  logic                       ring_shift,
  input  logic                       ring_update,
  input  logic [sjf_pkg::RING_W-1:0] status,
  output logic                       start
);

  logic [sjf_pkg::RING_W-1:0] shift_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift_q <= '0;
      start <= 1'b0;
    end else begin
      start <= ring_update & shift_q[0];
      if (ring_update)
        shift_q <= status;
      else if (ring_shift)
        shift_q <= {ring_in, shift_q[sjf_pkg::RING_W-1:1]};
    end
  end

  assign ring_out = shift_q[0];

endmodule
