module sjf_slice_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  // clear and insert, served first
  input  logic            clear_active,
  input  logic            insert_filter,
  input  logic            insert_filter_bank,
  input  logic            insert_head,
  input  logic            insert_head_bank,
  input  logic            insert_chain,
  input  logic [1:0]      insert_chain_bank,

  // probes of the two ports
  input  logic [1:0]      lookup_req,
  input  logic [1:0]      lookup_bank,
  input  logic [1:0]      head_req,
  input  logic [1:0]      head_bank,
  input  logic [1:0]      chain_req,
  input  logic [1:0][1:0] chain_bank,

  output logic [1:0]      lookup_grant,
  output logic [1:0]      head_grant,
  output logic [1:0]      chain_grant
);

  logic [1:0] filter_open;
  logic [1:0] head_open;
  logic [1:0] chain_open;
  logic       filter_clash;
  logic       head_clash;
  logic       chain_clash;
  logic       filter_turn_q;
  logic       head_turn_q;
  logic       chain_turn_q;

  // banks left after clear and insert
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      filter_open[port] = lookup_req[port] && !clear_active
                          && !(insert_filter && insert_filter_bank == lookup_bank[port]);
      head_open[port] = head_req[port] && !clear_active
                        && !(insert_head && insert_head_bank == head_bank[port]);
      chain_open[port] = chain_req[port]
                         && !(insert_chain && insert_chain_bank == chain_bank[port]);
    end
  end

  // the ports take turns on a shared bank
  assign filter_clash = filter_open[0] && filter_open[1] && lookup_bank[0] == lookup_bank[1];
  assign head_clash = head_open[0] && head_open[1] && head_bank[0] == head_bank[1];
  assign chain_clash = chain_open[0] && chain_open[1] && chain_bank[0] == chain_bank[1];

  assign lookup_grant[0] = filter_open[0] && !(filter_clash && filter_turn_q);
  assign lookup_grant[1] = filter_open[1] && !(filter_clash && !filter_turn_q);
  assign head_grant[0] = head_open[0] && !(head_clash && head_turn_q);
  assign head_grant[1] = head_open[1] && !(head_clash && !head_turn_q);
  assign chain_grant[0] = chain_open[0] && !(chain_clash && chain_turn_q);
  assign chain_grant[1] = chain_open[1] && !(chain_clash && !chain_turn_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_turn_q <= 1'b0;
      head_turn_q <= 1'b0;
      chain_turn_q <= 1'b0;
    end else begin
      if (filter_clash)
        filter_turn_q <= !filter_turn_q;
      if (head_clash)
        head_turn_q <= !head_turn_q;
      if (chain_clash)
        chain_turn_q <= !chain_turn_q;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      insert_during_clear: assert (!(clear_active && (insert_filter || insert_head || insert_chain)));
      head_and_chain: assert (!(head_req[0] && chain_req[0]) && !(head_req[1] && chain_req[1]));
    end
  end

endmodule
