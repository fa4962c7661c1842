// ============================================================================
// rsm_fifo_lane.sv: 64 by 64 two-port register file lane
// ============================================================================

module rsm_fifo_lane (
  input  logic        core_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // The mask is active high and every write covers the whole entry.
  fakeregfile_64x64 u_regfile (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (core_clk),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (core_clk)
  );

endmodule
