// ============================================================================
// rsm_rx.sv: stream capture and repeater registers
// ============================================================================

module rsm_rx (
  input  logic         core_clk,
  input  logic         rst_n,

  // Macro stream
  input  logic         macro_valid,
  input  logic         macro_sop,
  input  logic [255:0] macro_data,
  input  logic [7:0]   macro_par,

  // Captured beat
  output logic         capture_valid,
  output logic         capture_sop,
  output logic [255:0] capture_data,
  output logic [7:0]   capture_par,

  // Slice input
  input  logic         forward,
  output logic         slice_valid,
  output logic         slice_sop,
  output logic [255:0] slice_data,
  output logic [7:0]   slice_par
);

  logic         capture_valid_q;
  logic         capture_sop_q;
  logic [255:0] capture_data_q;
  logic [7:0]   capture_par_q;
  logic         capture_live_q;
  logic         repeat_valid_q;
  logic         repeat_sop_q;
  logic [255:0] repeat_data_q;
  logic [7:0]   repeat_par_q;

  // --------------------------------------------------------------------------
  // Stage 1, beside the macro
  // --------------------------------------------------------------------------

  // The capture registers have no reset, so every macro pin meets a bare
  // flip-flop within its 311 ps. capture_live_q masks the valid instead: it is
  // low after every reset edge and high from the first edge of normal operation.
  always_ff @(posedge core_clk) begin
    capture_valid_q <= macro_valid;
    capture_sop_q   <= macro_sop;
    capture_data_q  <= macro_data;
    capture_par_q   <= macro_par;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_live_q <= 1'b0;
    end else begin
      capture_live_q <= 1'b1;
    end
  end

  assign capture_valid = capture_valid_q & capture_live_q;
  assign capture_sop   = capture_sop_q;
  assign capture_data  = capture_data_q;
  assign capture_par   = capture_par_q;

  // --------------------------------------------------------------------------
  // Stage 2, beside the slice
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      repeat_valid_q <= 1'b0;
    end else begin
      repeat_valid_q <= capture_valid & forward;
    end
  end

  always_ff @(posedge core_clk) begin
    repeat_sop_q  <= capture_sop_q;
    repeat_data_q <= capture_data_q;
    repeat_par_q  <= capture_par_q;
  end

  assign slice_valid = repeat_valid_q;
  assign slice_sop   = repeat_sop_q;
  assign slice_data  = repeat_data_q;
  assign slice_par   = repeat_par_q;

endmodule
