`timescale 1ps / 1ps

module mem_tb;

  localparam int CYCLES = 6000;

  logic clk = 1'b0;
  logic write_clk = 1'b0;
  int errors = 0;
  bit bad_access;

  always #417 clk = ~clk;

  // the stand-alone register file writes on its own clock, a quarter period after clk
  always @(clk) write_clk <= #208 clk;

  // single-port wrappers
  logic ce;
  logic we;
  logic [7:0] addr;
  logic [127:0] wdata;
  logic bist_en;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic bist_expect;
  logic [63:0] filter_rdata;
  logic [127:0] chain_rdata;
  logic filter_fail;
  logic chain_fail;

  sjf_mem_256x64 u_filter_0 (
    .clk(clk),
    .rst_n(1'b1),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[63:0]),
    .rdata(filter_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(filter_fail)
  );

  sjf_mem_256x128 u_chain_3 (
    .clk(clk),
    .rst_n(1'b1),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(chain_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(chain_fail)
  );

  // two-port wrapper
  logic ren;
  logic [4:0] raddr;
  logic wen;
  logic [4:0] waddr;
  logic bist_ren;
  logic [4:0] bist_raddr;
  logic bist_wen;
  logic [4:0] bist_waddr;
  logic [45:0] rob_rdata;
  logic rob_fail;

  sjf_mem_32x46 u_rob_2 (
    .clk(clk),
    .rst_n(1'b1),
    .ren(ren),
    .raddr(raddr),
    .rdata(rob_rdata),
    .wen(wen),
    .waddr(waddr),
    .wdata(wdata[45:0]),
    .bist_en(bist_en),
    .bist_ren(bist_ren),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen),
    .bist_waddr(bist_waddr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(rob_fail)
  );

  // register file model alone, for the write mask and the two clocks
  logic [45:0] wmask;
  logic [45:0] regfile_rdata;

  fakeregfile_32x46 u_regfile (
    .rdata_out(regfile_rdata),
    .raddr_in(raddr),
    .ren_in(ren),
    .wdata_in(wdata[45:0]),
    .waddr_in(waddr),
    .wen_in(wen),
    .wmask_in(wmask),
    .rclk(clk),
    .wclk(write_clk)
  );

  // reference contents
  logic [127:0] single_store [256];
  logic [45:0] rob_store [32];
  logic [45:0] regfile_store [32];
  logic [63:0] filter_expect;
  logic [127:0] chain_expect;
  logic [45:0] rob_expect;
  logic [45:0] regfile_expect;
  int fault_reads;
  string filter_path;
  string chain_path;
  string rob_path;
  string regfile_path;

  function automatic logic [127:0] pattern();
    case ($urandom_range(3))
      0: return '0;
      1: return '1;
      default: return {$urandom(), $urandom(), $urandom(), $urandom()};
    endcase
  endfunction

  function automatic logic [127:0] with_fault(logic [127:0] word, string path, int address);
    if (sjf_fault_pkg::fault_here(path, address)) begin
      word[sjf_fault_pkg::fault_bit] = sjf_fault_pkg::fault_value;
      fault_reads++;
    end
    return word;
  endfunction

  task automatic check(string what, logic [127:0] seen, logic [127:0] expected, int cycle);
    if (seen !== expected) begin
      errors++;
      if (errors < 10)
        $display("FAIL cycle %0d: %s gave %h, expected %h", cycle, what, seen, expected);
    end
  endtask

  // stimulus for one cycle, applied after the falling edge
  task automatic drive(bit aim_at_fault);
    bist_en = ($urandom_range(9) == 0);
    ce = !bist_en && $urandom_range(1);
    we = $urandom_range(1);
    addr = 8'($urandom_range(255));
    wdata = pattern();
    bist_ce = $urandom_range(1);
    bist_we = $urandom_range(1);
    bist_addr = 8'($urandom_range(255));
    bist_data = $urandom_range(1);
    bist_check = $urandom_range(1);
    bist_expect = $urandom_range(1);
    ren = !bist_en && $urandom_range(1);
    raddr = 5'($urandom_range(31));
    wen = !bist_en && $urandom_range(1);
    waddr = 5'($urandom_range(31));
    bist_ren = $urandom_range(1);
    bist_raddr = 5'($urandom_range(31));
    bist_wen = $urandom_range(1);
    bist_waddr = 5'($urandom_range(31));
    wmask = {$urandom(), $urandom()};
    if (aim_at_fault) begin
      addr = 8'(sjf_fault_pkg::fault_address);
      bist_addr = addr;
      raddr = 5'(sjf_fault_pkg::fault_address);
      bist_raddr = raddr;
    end
    if (bad_access && $urandom_range(20) == 0) begin
      bist_en = 1'b1;
      ce = 1'b1;
    end
  endtask

  // read and write effect of the coming rising edge of clk
  task automatic update_reference();
    logic single_ce;
    logic single_we;
    logic [7:0] single_addr;
    logic [127:0] single_data;
    logic rob_ren;
    logic rob_wen;
    logic [4:0] rob_raddr;
    logic [4:0] rob_waddr;

    single_ce = bist_en ? bist_ce : ce;
    single_we = bist_en ? bist_we : we;
    single_addr = bist_en ? bist_addr : addr;
    single_data = bist_en ? {128{bist_data}} : wdata;
    if (single_ce) begin
      filter_expect = 64'(with_fault(single_store[single_addr], filter_path, int'(single_addr)));
      chain_expect = with_fault(single_store[single_addr], chain_path, int'(single_addr));
      if (single_we)
        single_store[single_addr] = single_data;
    end

    rob_ren = bist_en ? bist_ren : ren;
    rob_wen = bist_en ? bist_wen : wen;
    rob_raddr = bist_en ? bist_raddr : raddr;
    rob_waddr = bist_en ? bist_waddr : waddr;
    if (rob_ren)
      rob_expect = 46'(with_fault({82'b0, rob_store[rob_raddr]}, rob_path, int'(rob_raddr)));
    if (rob_wen)
      rob_store[rob_waddr] = bist_en ? {46{bist_data}} : wdata[45:0];

    if (ren)
      regfile_expect = 46'(with_fault({82'b0, regfile_store[raddr]}, regfile_path, int'(raddr)));
  endtask

  task automatic compare(int cycle);
    check("u_filter_0", {64'b0, filter_rdata}, {64'b0, filter_expect}, cycle);
    check("u_chain_3", chain_rdata, chain_expect, cycle);
    check("u_rob_2", {82'b0, rob_rdata}, {82'b0, rob_expect}, cycle);
    check("u_regfile", {82'b0, regfile_rdata}, {82'b0, regfile_expect}, cycle);
    check("u_filter_0 comparator", {127'b0, filter_fail}, {127'b0, bist_check && filter_expect != {64{bist_expect}}}, cycle);
    check("u_chain_3 comparator", {127'b0, chain_fail}, {127'b0, bist_check && chain_expect != {128{bist_expect}}}, cycle);
    check("u_rob_2 comparator", {127'b0, rob_fail}, {127'b0, bist_check && rob_expect != {46{bist_expect}}}, cycle);
  endtask

  task automatic run(int cycles, bit aim_at_fault);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      drive(aim_at_fault && $urandom_range(2) == 0);
      update_reference();
      @(posedge clk);
      #1;
      compare(cycle);
      @(posedge write_clk);
      if (wen)
        regfile_store[waddr] = (regfile_store[waddr] & ~wmask) | (wdata[45:0] & wmask);
    end
  endtask

  task automatic expect_fault_reads(string what);
    if (fault_reads == 0) begin
      errors++;
      $display("FAIL: the fault in %s was never read", what);
    end
    fault_reads = 0;
  endtask

  initial begin
    bad_access = $test$plusargs("bad_access");
    filter_path = {$sformatf("%m"), ".u_filter_0.u_macro"};
    chain_path = {$sformatf("%m"), ".u_chain_3.u_macro"};
    rob_path = {$sformatf("%m"), ".u_rob_2.u_macro"};
    regfile_path = {$sformatf("%m"), ".u_regfile"};

    // known contents through the functional ports
    ce = 1'b0;
    we = 1'b0;
    ren = 1'b0;
    wen = 1'b0;
    bist_en = 1'b0;
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(word);
      wdata = pattern();
      wen = (word < 32);
      waddr = 5'(word);
      wmask = '1;
      single_store[word] = wdata;
      if (word < 32) begin
        rob_store[word] = wdata[45:0];
        regfile_store[word] = wdata[45:0];
      end
    end
    @(negedge clk);
    ce = 1'b0;
    wen = 1'b0;

    // good macros
    run(CYCLES, 1'b0);
    if (fault_reads != 0) begin
      errors++;
      $display("FAIL: a fault was applied while none was set");
    end

    // one stuck bit in each macro kind in turn
    sjf_fault_pkg::fault_level = "";
    sjf_fault_pkg::fault_memory = "u_chain_3";
    sjf_fault_pkg::fault_address = 7;
    sjf_fault_pkg::fault_bit = 127;
    sjf_fault_pkg::fault_value = 1'b1;
    run(CYCLES / 4, 1'b1);
    expect_fault_reads("u_chain_3");

    sjf_fault_pkg::fault_memory = "u_rob_2";
    sjf_fault_pkg::fault_address = 5;
    sjf_fault_pkg::fault_bit = 0;
    sjf_fault_pkg::fault_value = 1'b0;
    run(CYCLES / 4, 1'b1);
    expect_fault_reads("u_rob_2");

    sjf_fault_pkg::fault_level = "u_filter_0";
    sjf_fault_pkg::fault_memory = "u_macro";
    sjf_fault_pkg::fault_address = 3;
    sjf_fault_pkg::fault_bit = 63;
    sjf_fault_pkg::fault_value = 1'b0;
    run(CYCLES / 4, 1'b1);
    expect_fault_reads("u_filter_0");

    sjf_fault_pkg::fault_level = "";
    sjf_fault_pkg::fault_memory = "u_regfile";
    sjf_fault_pkg::fault_address = 31;
    sjf_fault_pkg::fault_bit = 45;
    sjf_fault_pkg::fault_value = 1'b1;
    run(CYCLES / 4, 1'b1);
    expect_fault_reads("u_regfile");

    // a level that does not match leaves the macro good
    sjf_fault_pkg::fault_level = "u_slice_sw";
    sjf_fault_pkg::fault_memory = "u_chain_3";
    sjf_fault_pkg::fault_address = 7;
    run(CYCLES / 4, 1'b1);
    if (fault_reads != 0) begin
      errors++;
      $display("FAIL: a fault of another level was applied");
    end

    if (errors == 0)
      $display("PASS mem_tb");
    else
      $fatal(1, "FAIL mem_tb: %0d errors", errors);
    $finish;
  end

endmodule
