module sjf_mem_256x64 (
  input  logic         clk,
  input  logic         rst_n,

  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,

  // test port
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata;

  // test multiplexers
  assign macro_ce = bist_en ? bist_ce : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wdata;

  fakeram_256x64 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // read comparator
  assign bist_fail = bist_check & (rdata != {64{bist_expect}});

  // checked once reset has acted; the case equality keeps an unknown from tripping it in
  // four-state simulation
  always @(posedge clk) begin
    if (rst_n === 1'b1)
      assert (!(bist_en === 1'b1 && ce === 1'b1));
  end

endmodule
