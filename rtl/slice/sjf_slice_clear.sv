module sjf_slice_clear
  import sjf_pkg::*;
#(
  localparam int SLOT_W = $clog2(QUEUE_DEPTH),
  localparam int EPOCH_W = $clog2(QUEUE_DEPTH + LINK_SKID + 2)
) (
  input  logic               clk,
  input  logic               rst_n,

  // a clear enters the port 0 queue
  input  logic               arrival,

  input  logic               go,
  input  logic [SLOT_W-1:0]  go_slot,

  output logic               active,
  output logic [7:0]         address,
  output logic               finish,
  output logic [SLOT_W-1:0]  finish_slot,

  // clears received and finished, for the port 1 order
  output logic [EPOCH_W-1:0] epoch_received,
  output logic [EPOCH_W-1:0] epoch_finished
);

  logic               active_q;
  logic [7:0]         address_q;
  logic [SLOT_W-1:0]  slot_q;
  logic [EPOCH_W-1:0] received_q;
  logic [EPOCH_W-1:0] finished_q;

  assign finish = active_q && address_q == 8'hff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      address_q <= '0;
      received_q <= '0;
      finished_q <= '0;
    end else begin
      if (go)
        active_q <= 1'b1;
      else if (finish)
        active_q <= 1'b0;
      if (active_q)
        address_q <= address_q + 1'b1;
      if (arrival)
        received_q <= received_q + 1'b1;
      if (finish)
        finished_q <= finished_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (go)
      slot_q <= go_slot;
  end

  assign active = active_q;
  assign address = address_q;
  assign finish_slot = slot_q;
  assign epoch_received = received_q;
  assign epoch_finished = finished_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      clear_count: assert (received_q != finished_q || !active_q);
    end
  end

endmodule
