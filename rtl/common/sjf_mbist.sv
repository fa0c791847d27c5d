module sjf_mbist #(
  parameter int MEMS = 8,
  parameter int ADDR_W = 8,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // control and result
  input  logic                     start,
  output logic                     busy,
  output logic                     done,
  output logic                     failed,
  output logic [$clog2(MEMS)-1:0]  fail_macro,
  output logic [ADDR_W-1:0]        fail_addr,

  // broadcast to the memory wrappers
  output logic                     bist_en,
  output logic                     bist_ce,
  output logic                     bist_we,
  output logic [ADDR_W-1:0]        bist_addr,
  output logic                     bist_ren,
  output logic [ADDR_W-1:0]        bist_raddr,
  output logic                     bist_wen,
  output logic [ADDR_W-1:0]        bist_waddr,
  output logic                     bist_data,
  output logic                     bist_check,
  output logic                     bist_expect,
  input  logic [MEMS-1:0]          bist_fail
);

  // march elements, each visiting every address with a read phase and a write phase
  localparam logic [2:0] FILL_ZERO = 3'd0;
  localparam logic [2:0] UP_ZERO_ONE = 3'd1;
  localparam logic [2:0] UP_ONE_ZERO = 3'd2;
  localparam logic [2:0] DOWN_ZERO_ONE = 3'd3;
  localparam logic [2:0] DOWN_ONE_ZERO = 3'd4;
  localparam logic [2:0] VERIFY_ZERO = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;

  localparam int MACRO_W = $clog2(MEMS);
  localparam logic [ADDR_W-1:0] LAST_UP = {ADDR_W{1'b1}};

  logic gated_clk;
  logic [2:0] element_q;
  logic phase_q;
  logic [ADDR_W-1:0] address_q;
  logic [ADDR_W-1:0] check_address_q;
  logic [MEMS-1:0] fail_q;

  logic stepping;
  logic reading;
  logic writing;
  logic down;
  logic last_address;
  logic turn_around;
  logic [ADDR_W-1:0] next_address;
  logic [MACRO_W-1:0] lowest_fail;

  // clock gate
  sjf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | busy | done | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // element decode
  assign stepping = busy & (element_q != DRAIN);
  assign reading = stepping & ~phase_q & (element_q != FILL_ZERO);
  assign writing = stepping & phase_q & (element_q != VERIFY_ZERO);
  assign down = (element_q == DOWN_ZERO_ONE) | (element_q == DOWN_ONE_ZERO);
  assign last_address = down ? (address_q == '0) : (address_q == LAST_UP);
  assign next_address = down ? address_q - 1'b1 : address_q + 1'b1;

  // the next element runs the other way from the same end
  assign turn_around = (element_q == UP_ONE_ZERO) | (element_q == DOWN_ONE_ZERO);

  // test port
  assign bist_en = busy;
  assign bist_ce = ~TWO_PORT & (reading | writing);
  assign bist_we = ~TWO_PORT & writing;
  assign bist_addr = address_q;
  assign bist_ren = TWO_PORT & reading;
  assign bist_wen = TWO_PORT & writing;
  assign bist_raddr = address_q;
  assign bist_waddr = address_q;
  assign bist_data = (element_q == UP_ZERO_ONE) | (element_q == DOWN_ZERO_ONE);
  assign bist_expect = (element_q == UP_ONE_ZERO) | (element_q == DOWN_ONE_ZERO);

  // the read word arrives in the write phase, at the same address
  assign bist_check = stepping & phase_q & (element_q != FILL_ZERO);

  // sequencer
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      element_q <= FILL_ZERO;
      phase_q <= 1'b0;
      address_q <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      element_q <= FILL_ZERO;
      phase_q <= 1'b0;
      address_q <= '0;
    end else begin
      done <= busy & (element_q == DRAIN);
      if (element_q == DRAIN)
        busy <= 1'b0;
      if (stepping) begin
        phase_q <= ~phase_q;
        if (phase_q) begin
          if (last_address)
            element_q <= element_q + 1'b1;
          if (!(last_address && turn_around))
            address_q <= next_address;
        end
      end
    end
  end

  // first fault
  always_comb begin
    lowest_fail = '0;
    for (int index = MEMS - 1; index >= 0; index--) begin
      if (fail_q[index])
        lowest_fail = MACRO_W'(index);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fail_q <= '0;
      failed <= 1'b0;
    end else begin
      fail_q <= bist_fail;
      if (start)
        failed <= 1'b0;
      else if (|fail_q)
        failed <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bist_check)
      check_address_q <= address_q;
    if (start) begin
      fail_macro <= '0;
      fail_addr <= '0;
    end else if (|fail_q && !failed) begin
      fail_macro <= lowest_fail;
      fail_addr <= check_address_q;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy));
    end
  end

endmodule
