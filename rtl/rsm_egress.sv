// ============================================================================
// rsm_egress.sv: slice output merge onto the egress port
// ============================================================================

module rsm_egress (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Slice outputs
  input  logic [3:0]        slice_valid,
  input  logic [3:0]        slice_sop,
  input  logic [3:0]        slice_eop,
  input  logic [3:0][5:0]   slice_bytes,
  input  logic [3:0][2:0]   slice_context,
  input  logic [3:0][255:0] slice_data,
  output logic [3:0]        slice_ready,

  // Egress port
  input  logic              eg_ready,
  output logic              eg_valid,
  output logic              eg_sop,
  output logic              eg_eop,
  output logic [6:0]        eg_bytes,
  output logic [1:0]        eg_slice,
  output logic [2:0]        eg_context,
  output logic [511:0]      eg_data
);

  logic [3:0]        request;
  logic [3:0]        grant;
  logic [3:0]        taken_sop;
  logic [3:0]        taken_eop;
  logic [3:0][6:0]   taken_bytes;
  logic [3:0][2:0]   taken_context;
  logic [3:0][511:0] taken_data;
  logic              fifo_full;
  logic              selected_valid;
  logic              selected_sop;
  logic              selected_eop;
  logic [6:0]        selected_bytes;
  logic [1:0]        selected_slice;
  logic [2:0]        selected_context;
  logic [511:0]      selected_data;
  logic              head_ready;
  logic              head_valid;
  logic              head_sop;
  logic              head_eop;
  logic [6:0]        head_bytes;
  logic [1:0]        head_slice;
  logic [2:0]        head_context;
  logic [511:0]      head_data;

  // Receive buffers
  for (genvar slice = 0; slice < rsm_pkg::SLICES; slice++) begin : g_buffer
    rsm_egress_buffer u_buffer (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .beat_valid   (slice_valid[slice]),
      .beat_sop     (slice_sop[slice]),
      .beat_eop     (slice_eop[slice]),
      .beat_bytes   (slice_bytes[slice]),
      .beat_context (slice_context[slice]),
      .beat_data    (slice_data[slice]),
      .beat_ready   (slice_ready[slice]),
      .word_request (request[slice]),
      .word_taken   (grant[slice]),
      .word_sop     (taken_sop[slice]),
      .word_eop     (taken_eop[slice]),
      .word_bytes   (taken_bytes[slice]),
      .word_context (taken_context[slice]),
      .word_data    (taken_data[slice])
    );
  end

  // Arbiter and selected word register
  rsm_egress_arbiter u_arbiter (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request       (request),
    .grant         (grant),
    .taken_sop     (taken_sop),
    .taken_eop     (taken_eop),
    .taken_bytes   (taken_bytes),
    .taken_context (taken_context),
    .taken_data    (taken_data),
    .enable        (~fifo_full),
    .word_valid    (selected_valid),
    .word_sop      (selected_sop),
    .word_eop      (selected_eop),
    .word_bytes    (selected_bytes),
    .word_slice    (selected_slice),
    .word_context  (selected_context),
    .word_data     (selected_data)
  );

  // FIFO and bypass
  rsm_egress_fifo u_fifo (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .reserve     (|grant),
    .in_valid    (selected_valid),
    .in_sop      (selected_sop),
    .in_eop      (selected_eop),
    .in_bytes    (selected_bytes),
    .in_slice    (selected_slice),
    .in_context  (selected_context),
    .in_data     (selected_data),
    .full        (fifo_full),
    .out_ready   (head_ready),
    .out_valid   (head_valid),
    .out_sop     (head_sop),
    .out_eop     (head_eop),
    .out_bytes   (head_bytes),
    .out_slice   (head_slice),
    .out_context (head_context),
    .out_data    (head_data)
  );

  // Output and skid registers
  rsm_egress_output u_output (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_valid   (head_valid),
    .word_sop     (head_sop),
    .word_eop     (head_eop),
    .word_bytes   (head_bytes),
    .word_slice   (head_slice),
    .word_context (head_context),
    .word_data    (head_data),
    .word_ready   (head_ready),
    .eg_ready     (eg_ready),
    .eg_valid     (eg_valid),
    .eg_sop       (eg_sop),
    .eg_eop       (eg_eop),
    .eg_bytes     (eg_bytes),
    .eg_slice     (eg_slice),
    .eg_context   (eg_context),
    .eg_data      (eg_data)
  );

endmodule
