module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic [63:0] read_word;

  always_comb begin
    read_word = memory[raddr_in];
    if (rov_macro_fault::stuck_path != "" && int'(raddr_in) == rov_macro_fault::stuck_row) begin
      if (rov_macro_fault::path_matches($sformatf("%m")))
        read_word[rov_macro_fault::stuck_bit] = rov_macro_fault::stuck_value;
    end
  end

  // a read and a write of one row at one edge return the old row
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= read_word;
    if (ren_in && rov_macro_fault::counting)
      rov_macro_fault::count($sformatf("%m"), 1'b1, 1'b0);
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (wen_in && rov_macro_fault::counting)
      rov_macro_fault::count($sformatf("%m"), 1'b1, 1'b1);
  end

endmodule
