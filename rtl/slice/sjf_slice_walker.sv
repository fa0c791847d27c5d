module sjf_slice_walker
  import sjf_pkg::*;
#(
  localparam int SLOT_W = $clog2(QUEUE_DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,

  // next probe to walk, from the response queue
  input  logic                pending,
  input  logic [SLOT_W-1:0]   pending_slot,
  input  logic [10:0]         pending_bucket,
  input  logic [31:0]         pending_key,
  output logic                start,
  output logic [SLOT_W-1:0]   slot,

  // memory requests
  output logic                head_req,
  output logic                head_bank,
  output logic [7:0]          head_word,
  output logic                chain_req,
  output logic [1:0]          chain_bank,
  output logic [7:0]          chain_word,
  input  logic                grant,
  input  logic [1:0][63:0]    head_rdata,
  input  logic [3:0][127:0]   chain_rdata,

  // result
  output logic                row_valid,
  output logic [31:0]         build_row,
  output logic                finish,
  output logic                hit
);

  logic              reading_q;
  logic              stepping_q;
  logic              head_step_q;
  logic [SLOT_W-1:0] slot_q;
  logic [31:0]       key_q;
  logic [7:0]        head_select_q;
  logic [3:0]        chain_select_q;
  logic [31:0]       found_key_q;
  logic [31:0]       found_row_q;
  logic              next_valid_q;
  logic [ROW_W-1:0]  next_row_q;

  logic [7:0]        head_select;
  logic [3:0]        chain_select;
  logic [7:0]        head_valid_part;
  logic [ROW_W-1:0]  head_row_part [8];
  logic [63:0]       chain_word_part [4];
  logic [3:0]        chain_valid_part;
  logic [ROW_W-1:0]  chain_row_part [4];
  logic [63:0]       chain_word_read;
  logic              next_valid_read;
  logic [ROW_W-1:0]  next_row_read;
  logic              match;
  logic              advance;

  // requests
  assign head_req = !reading_q && !stepping_q && pending;
  assign head_bank = pending_bucket[10];
  assign head_word = pending_bucket[9:2];
  assign start = head_req && grant;

  // the next row is requested before the compare settles, so a hit may leave one unused read
  assign chain_req = stepping_q && next_valid_q;
  assign chain_bank = next_row_q[1:0];
  assign chain_word = next_row_q[9:2];

  // compare on registered read data
  assign match = !head_step_q && found_key_q == key_q;
  assign advance = chain_req && grant && !match;
  assign finish = stepping_q && (match || !next_valid_q);
  assign hit = match;
  assign row_valid = stepping_q;
  assign build_row = found_row_q;
  assign slot = slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      stepping_q <= 1'b0;
      head_step_q <= 1'b0;
    end else begin
      reading_q <= start || advance;
      stepping_q <= reading_q || (stepping_q && !finish && !advance);
      if (start)
        head_step_q <= 1'b1;
      else if (advance)
        head_step_q <= 1'b0;
    end
  end

  // read data selects, one-hot so that each select flop drives one slice of the word
  for (genvar bank = 0; bank < 2; bank++) begin : g_head_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign head_select[4*bank+lane] = start && pending_bucket[10] == 1'(bank) && pending_bucket[1:0] == 2'(lane);
      assign head_valid_part[4*bank+lane] = head_select_q[4*bank+lane] && head_rdata[bank][16*lane+15];
      assign head_row_part[4*bank+lane] = {ROW_W{head_select_q[4*bank+lane]}} & head_rdata[bank][16*lane +: ROW_W];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_chain_bank
    assign chain_select[bank] = advance && next_row_q[1:0] == 2'(bank);
    assign chain_word_part[bank] = {64{chain_select_q[bank]}} & chain_rdata[bank][63:0];
    assign chain_valid_part[bank] = chain_select_q[bank] && chain_rdata[bank][74];
    assign chain_row_part[bank] = {ROW_W{chain_select_q[bank]}} & chain_rdata[bank][73:64];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= pending_slot;
      key_q <= pending_key;
    end
    if (start || advance) begin
      head_select_q <= head_select;
      chain_select_q <= chain_select;
    end
  end

  // read data register
  always_comb begin
    chain_word_read = '0;
    next_valid_read = 1'b0;
    next_row_read = '0;
    for (int index = 0; index < 8; index++) begin
      next_valid_read = next_valid_read | head_valid_part[index];
      next_row_read = next_row_read | head_row_part[index];
    end
    for (int index = 0; index < 4; index++) begin
      chain_word_read = chain_word_read | chain_word_part[index];
      next_valid_read = next_valid_read | chain_valid_part[index];
      next_row_read = next_row_read | chain_row_part[index];
    end
  end

  always_ff @(posedge clk) begin
    if (reading_q) begin
      found_key_q <= chain_word_read[31:0];
      found_row_q <= chain_word_read[63:32];
      next_valid_q <= next_valid_read;
      next_row_q <= next_row_read;
    end
  end

endmodule
