// ============================================================================
// rsm_sram_bank.sv: packet buffer bank macro wrapper
// ============================================================================

module rsm_sram_bank (
  input  logic         clk,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Read data is valid after the edge that samples the access, so the
  // caller captures it at the next edge.
  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
