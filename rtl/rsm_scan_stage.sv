// ============================================================================
// rsm_scan_stage.sv: slice scan chain stages at the west pins
// ============================================================================

// A slice chain's ends cannot cross the top within the scan ports' half
// cycle, so each end gets a plain register beside the west pins. These
// registers are no scan flops and join no top chain.
module rsm_scan_stage #(
  parameter int CHAINS = 12
) (
  input  logic              core_clk,
  input  logic [CHAINS-1:0] pin_in,
  output logic [CHAINS-1:0] slice_in,
  input  logic [CHAINS-1:0] slice_out,
  output logic [CHAINS-1:0] pin_out
);

  logic [CHAINS-1:0] in_q;
  logic [CHAINS-1:0] out_q;

  always_ff @(posedge core_clk) begin
    in_q  <= pin_in;
    out_q <= slice_out;
  end

  assign slice_in = in_q;
  assign pin_out  = out_q;

endmodule
