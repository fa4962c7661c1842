// ============================================================================
// rsm_reset.sv: registered reset tree
// ============================================================================

module rsm_reset (
  input  logic       core_clk,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n,
  output logic       rx_rst_n,
  output logic       control_rst_n,
  output logic       egress_rst_n
);

  // Every block gets exactly three stages from the pin. The slices add the
  // third stage in their own input register, so they are fed from the second.
  logic pin_q;
  logic slice0_block_q;
  logic slice1_block_q;
  logic slice2_block_q;
  logic slice3_block_q;
  logic rx_block_q;
  logic control_block_q;
  logic egress_block_q;
  logic rx_band_q;
  logic control_band_q;
  logic egress_band_q;

  // Pin stage
  always_ff @(posedge core_clk) begin
    pin_q <= rst_n;
  end

  // Block stage
  // The copies are logically equal and are kept apart, because each stands
  // beside its own block and carries that block's share of the fanout.
  (* keep *)
  always_ff @(posedge core_clk) begin
    slice0_block_q  <= pin_q;
    slice1_block_q  <= pin_q;
    slice2_block_q  <= pin_q;
    slice3_block_q  <= pin_q;
    rx_block_q      <= pin_q;
    control_block_q <= pin_q;
    egress_block_q  <= pin_q;
  end

  // Band stage
  (* keep *)
  always_ff @(posedge core_clk) begin
    rx_band_q      <= rx_block_q;
    control_band_q <= control_block_q;
    egress_band_q  <= egress_block_q;
  end

  assign slice_rst_n   = {slice3_block_q, slice2_block_q, slice1_block_q, slice0_block_q};
  assign rx_rst_n      = rx_band_q;
  assign control_rst_n = control_band_q;
  assign egress_rst_n  = egress_band_q;

endmodule
