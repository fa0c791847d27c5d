module sjf_slice_lookup
  import sjf_pkg::*;
#(
  localparam int SLOT_W = $clog2(QUEUE_DEPTH)
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               issue,
  input  logic [SLOT_W-1:0]  issue_slot,
  input  hash_fields_t       issue_fields,

  input  logic [1:0][63:0]   filter_rdata,

  output logic               done,
  output logic [SLOT_W-1:0]  slot,
  output logic               pass
);

  logic              valid_q;
  logic [SLOT_W-1:0] slot_q;
  logic              bank_q;
  logic [3:0][5:0]   position_q;
  logic [63:0]       word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= issue;
  end

  always_ff @(posedge clk) begin
    slot_q <= issue_slot;
    bank_q <= issue_fields.filter_bank;
    position_q <= {issue_fields.position3, issue_fields.position2,
                   issue_fields.position1, issue_fields.position0};
  end

  // four-bit select in the read cycle
  assign word = filter_rdata[bank_q];
  assign pass = word[position_q[0]] && word[position_q[1]] && word[position_q[2]] && word[position_q[3]];
  assign done = valid_q;
  assign slot = slot_q;

endmodule
