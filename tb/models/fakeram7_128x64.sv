module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:127];
  logic [63:0] read_word;

  always_comb begin
    read_word = memory[addr_in];
    if (rov_macro_fault::stuck_path != "" && int'(addr_in) == rov_macro_fault::stuck_row) begin
      if (rov_macro_fault::path_matches($sformatf("%m")))
        read_word[rov_macro_fault::stuck_bit] = rov_macro_fault::stuck_value;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= read_word;
    if (ce_in && rov_macro_fault::counting)
      rov_macro_fault::count($sformatf("%m"), 1'b0, we_in);
  end

endmodule
