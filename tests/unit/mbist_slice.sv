module mbist_slice (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       failed,
  output logic [2:0] fail_macro,
  output logic [7:0] fail_addr
);

  logic bist_en;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic bist_expect;
  logic [7:0] bist_fail;

  sjf_mbist #(
    .MEMS(8),
    .ADDR_W(8),
    .TWO_PORT(1'b0)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .busy(busy),
    .done(done),
    .failed(failed),
    .fail_macro(fail_macro),
    .fail_addr(fail_addr),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_ren(),
    .bist_raddr(),
    .bist_wen(),
    .bist_waddr(),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail)
  );

  sjf_mem_256x64 u_filter_0 (
    .clk(clk),
    .rst_n(1'b1),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata('0),
    .rdata(),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[0])
  );

  sjf_mem_256x64 u_filter_1 (
    .clk(clk),
    .rst_n(1'b1),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata('0),
    .rdata(),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[1])
  );

  sjf_mem_256x64 u_head_0 (
    .clk(clk),
    .rst_n(1'b1),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata('0),
    .rdata(),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[2])
  );

  sjf_mem_256x64 u_head_1 (
    .clk(clk),
    .rst_n(1'b1),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata('0),
    .rdata(),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[3])
  );

  sjf_mem_256x128 u_chain_0 (
    .clk(clk),
    .rst_n(1'b1),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata('0),
    .rdata(),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[4])
  );

  sjf_mem_256x128 u_chain_1 (
    .clk(clk),
    .rst_n(1'b1),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata('0),
    .rdata(),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[5])
  );

  sjf_mem_256x128 u_chain_2 (
    .clk(clk),
    .rst_n(1'b1),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata('0),
    .rdata(),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[6])
  );

  sjf_mem_256x128 u_chain_3 (
    .clk(clk),
    .rst_n(1'b1),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata('0),
    .rdata(),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[7])
  );

endmodule
