module sjf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic first_q;
  logic second_q;

  (* keep *)
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  assign rst_n = second_q;

endmodule
