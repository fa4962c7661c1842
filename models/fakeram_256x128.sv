// ============================================================================
// fakeram_256x128.sv: single-port bank model, 256 by 128
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [127:0] wd_in,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [127:0] memory [0:255];

  // A read in a write cycle returns the word held before the write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
