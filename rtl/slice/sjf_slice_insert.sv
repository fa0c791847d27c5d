module sjf_slice_insert
  import sjf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // insert at the head of port 0, held there until its write cycle
  input  logic              go,
  input  logic [31:0]       key,
  input  logic [31:0]       row,
  input  hash_fields_t      fields,
  input  logic              clear_finish,

  // read cycle
  output logic              busy,
  output logic              read,

  // write cycle
  output logic              write,
  output logic [63:0]       filter_wdata,
  output logic [63:0]       head_wdata,
  output logic [1:0]        chain_bank,
  output logic [7:0]        chain_word,
  output logic [127:0]      chain_wdata,
  input  logic [1:0][63:0]  filter_rdata,
  input  logic [1:0][63:0]  head_rdata,

  // response and status
  output logic              finish,
  output logic              dropped,
  output logic              overflow
);

  logic                busy_q;
  logic                full_q;
  logic [ROW_W:0]      count_q;
  logic                overflow_q;

  logic                full;
  logic [63:0]         filter_mask;
  logic [63:0]         old_head;
  logic [15:0]         old_lane;
  logic [15:0]         new_lane;

  // the counter reaches ROWS exactly when the slice is full
  assign full = count_q[ROW_W];

  assign busy = busy_q;
  assign read = go && !full;
  assign write = busy_q && !full_q;
  assign finish = busy_q;
  assign dropped = busy_q && full_q;
  assign overflow = overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      full_q <= 1'b0;
      count_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      busy_q <= go;
      if (go)
        full_q <= full;
      if (clear_finish) begin
        count_q <= '0;
        overflow_q <= 1'b0;
      end else if (write) begin
        count_q <= count_q + 1'b1;
      end else if (busy_q) begin
        overflow_q <= 1'b1;
      end
    end
  end

  // filter word
  always_comb begin
    filter_mask = '0;
    filter_mask[fields.position0] = 1'b1;
    filter_mask[fields.position1] = 1'b1;
    filter_mask[fields.position2] = 1'b1;
    filter_mask[fields.position3] = 1'b1;
  end

  assign filter_wdata = filter_rdata[fields.filter_bank] | filter_mask;

  // head word, new row in the key's lane
  // lanes are picked by comparison, because Yosys's reading of a variable part-select in this
  // place dropped the new lane's valid bit
  assign old_head = head_rdata[fields.bucket[10]];
  assign new_lane = {1'b1, 5'd0, count_q[ROW_W-1:0]};

  always_comb begin
    old_lane = '0;
    head_wdata = old_head;
    for (int lane = 0; lane < 4; lane++) begin
      if (fields.bucket[1:0] == lane) begin
        old_lane = old_head[16*lane +: 16];
        head_wdata[16*lane +: 16] = new_lane;
      end
    end
  end

  // chain row, with the old head as successor
  assign chain_bank = count_q[1:0];
  assign chain_word = count_q[9:2];
  assign chain_wdata = {53'd0, old_lane[15], old_lane[ROW_W-1:0], row, key};

  // checks
  logic       rmw_open_q;
  logic [8:0] rmw_filter_q;
  logic [8:0] rmw_head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_open_q <= 1'b0;
    end else begin
      if (read) begin
        rmw_open_q <= 1'b1;
        rmw_filter_q <= {fields.filter_bank, fields.filter_word};
        rmw_head_q <= fields.bucket[10:2];
      end else if (write) begin
        rmw_open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      rmw_overlap: assert (!(read && rmw_open_q
                             && (rmw_filter_q == {fields.filter_bank, fields.filter_word}
                                 || rmw_head_q == fields.bucket[10:2])));
      rmw_write_word: assert (!write || (rmw_open_q && rmw_filter_q == {fields.filter_bank, fields.filter_word}
                                         && rmw_head_q == fields.bucket[10:2]));
      insert_during_clear: assert (!(busy_q && clear_finish));
    end
  end

endmodule
