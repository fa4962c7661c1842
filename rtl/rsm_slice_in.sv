// ============================================================================
// rsm_slice_in.sv: stream input register, parity and framing
// ============================================================================

module rsm_slice_in
  import rsm_pkg::*;
#(
  localparam int PAYLOAD_BITS = BEAT_BITS - 8 * HEADER_BYTES,
  localparam int LANE_BITS    = BEAT_BITS / PAR_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic                    in_sop,
  input  logic [BEAT_BITS-1:0]    in_data,
  input  logic [PAR_BITS-1:0]     in_par,
  input  logic [MAX_CONTEXTS-1:0] cfg_enable,

  output logic [BEAT_BITS-1:0]    beat,
  output logic                    beat_good,
  output logic                    beat_head,
  output logic                    beat_body,
  output logic                    beat_tail,
  output logic [BEAT_BITS-1:0]    beat_delay1,
  output logic [PAYLOAD_BITS-1:0] payload_delay2,
  output logic [MAX_CONTEXTS-1:0] enable
);

  logic                valid_q;
  logic                sop_q;
  logic [PAR_BITS-1:0] par_q;
  logic                after_head;
  logic                after_body;
  logic [PAR_BITS-1:0] lane_error;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sop_q   <= 1'b0;
      enable  <= '1;
    end else begin
      valid_q <= in_valid;
      sop_q   <= in_sop;
      enable  <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    beat  <= in_data;
    par_q <= in_par;
  end

  // ==========================================================================
  // Parity
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < PAR_BITS; lane++) begin
      lane_error[lane] = ^{par_q[lane], beat[LANE_BITS*lane +: LANE_BITS]};
    end
  end

  assign beat_good = ~|lane_error;

  // ==========================================================================
  // Framing
  // ==========================================================================

  // A beat with sop always opens a new cell, so a cut cell simply loses its
  // body or tail qualifier here.
  assign beat_head = valid_q & sop_q;
  assign beat_body = valid_q & ~sop_q & after_head;
  assign beat_tail = valid_q & ~sop_q & after_body;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_head <= 1'b0;
      after_body <= 1'b0;
    end else begin
      after_head <= beat_head;
      after_body <= beat_body;
    end
  end

  // ==========================================================================
  // Cell assembly
  // ==========================================================================

  // When the tail beat is in the input register, the body beat is in the
  // first delay and the header beat's payload in the second.
  always_ff @(posedge clk) begin
    beat_delay1    <= beat;
    payload_delay2 <= beat_delay1[BEAT_BITS-1:8*HEADER_BYTES];
  end

endmodule
