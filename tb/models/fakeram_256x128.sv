module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  string path;

  initial path = $sformatf("%m");

  function automatic logic [127:0] stored_word(logic [7:0] address);
    logic [127:0] word;
    word = memory[address];
    if (sjf_fault_pkg::fault_here(path, int'(address)) && sjf_fault_pkg::fault_bit >= 0 && sjf_fault_pkg::fault_bit <= 127)
      word[sjf_fault_pkg::fault_bit] = sjf_fault_pkg::fault_value;
    return word;
  endfunction

  // read before write, and the output holds while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored_word(addr_in);
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
