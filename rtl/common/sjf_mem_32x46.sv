module sjf_mem_32x46 (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,

  // test port
  input  logic        bist_en,
  input  logic        bist_ren,
  input  logic [4:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [4:0]  bist_waddr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic macro_ren;
  logic [4:0] macro_raddr;
  logic macro_wen;
  logic [4:0] macro_waddr;
  logic [45:0] macro_wdata;

  // test multiplexers
  assign macro_ren = bist_en ? bist_ren : ren;
  assign macro_raddr = bist_en ? bist_raddr : raddr;
  assign macro_wen = bist_en ? bist_wen : wen;
  assign macro_waddr = bist_en ? bist_waddr : waddr;
  assign macro_wdata = bist_en ? {46{bist_data}} : wdata;

  fakeregfile_32x46 u_macro (
    .rdata_out(rdata),
    .raddr_in(macro_raddr),
    .ren_in(macro_ren),
    .wdata_in(macro_wdata),
    .waddr_in(macro_waddr),
    .wen_in(macro_wen),
    .wmask_in({46{1'b1}}),
    .rclk(clk),
    .wclk(clk)
  );

  // read comparator
  assign bist_fail = bist_check & (rdata != {46{bist_expect}});

  // checked once reset has acted; the case equality keeps an unknown from tripping it in
  // four-state simulation
  always @(posedge clk) begin
    if (rst_n === 1'b1)
      assert (!(bist_en === 1'b1 && (ren === 1'b1 || wen === 1'b1)));
  end

endmodule
