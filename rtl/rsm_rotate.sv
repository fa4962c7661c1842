// ============================================================================
// rsm_rotate.sv: payload byte rotation to the write offset
// ============================================================================

module rsm_rotate
  import rsm_pkg::*;
#(
  localparam int PAYLOAD_BITS = BEAT_BITS - 8 * HEADER_BYTES,
  localparam int WINDOW_BITS  = 8 * (WORD_BYTES - 1 + CELL_BYTES)
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic [3:0]              offset,
  input  logic [PAYLOAD_BITS-1:0] payload_head,
  input  logic [BEAT_BITS-1:0]    payload_body,
  input  logic [BEAT_BITS-1:0]    payload_tail,
  output logic [WINDOW_BITS-1:0]  window
);

  logic [8*CELL_BYTES-1:0] payload;
  logic [WINDOW_BITS-1:0]  shifted;
  logic                    window_clk;

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // Payload byte p lands at window byte p + offset. Window bytes below the
  // offset are filled from the context's held word in the merge stage.
  assign payload = {payload_tail, payload_body, payload_head};
  assign shifted = WINDOW_BITS'(payload) << {offset, 3'b000};

  // ==========================================================================
  // Window register
  // ==========================================================================

  rsm_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= shifted;
  end

endmodule
