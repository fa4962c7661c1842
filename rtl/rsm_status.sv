// ============================================================================
// rsm_status.sv: slot flag return path to the macro
// ============================================================================

module rsm_status (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [63:0] slot_free,
  output logic [63:0] fc_slot_free
);

  // status_q stands beside the slices and flags_q beside the macro pins.
  logic [63:0] status_q;
  logic [63:0] flags_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_q <= '0;
      flags_q  <= '0;
    end else begin
      status_q <= slot_free;
      flags_q  <= status_q;
    end
  end

  assign fc_slot_free = flags_q;

endmodule
