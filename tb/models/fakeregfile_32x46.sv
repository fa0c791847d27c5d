module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];
  string path;

  initial path = $sformatf("%m");

  function automatic logic [45:0] stored_word(logic [4:0] address);
    logic [45:0] word;
    word = memory[address];
    if (sjf_fault_pkg::fault_here(path, int'(address)) && sjf_fault_pkg::fault_bit >= 0 && sjf_fault_pkg::fault_bit <= 45)
      word[sjf_fault_pkg::fault_bit] = sjf_fault_pkg::fault_value;
    return word;
  endfunction

  // write port, masked
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // read port, and the output holds while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= stored_word(raddr_in);
  end

endmodule
