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
  logic [3:0]        request_sop;
  logic [3:0]        request_eop;
  logic [3:0][6:0]   request_bytes;
  logic [3:0][2:0]   request_context;
  logic [3:0][511:0] request_data;
  logic [3:0]        grant;
  logic              fifo_full;
  logic              granted_valid;
  logic              granted_sop;
  logic              granted_eop;
  logic [6:0]        granted_bytes;
  logic [1:0]        granted_slice;
  logic [2:0]        granted_context;
  logic [511:0]      granted_data;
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
      .word_valid   (request[slice]),
      .word_sop     (request_sop[slice]),
      .word_eop     (request_eop[slice]),
      .word_bytes   (request_bytes[slice]),
      .word_context (request_context[slice]),
      .word_data    (request_data[slice]),
      .word_taken   (grant[slice])
    );
  end

  // Arbiter
  rsm_egress_arbiter u_arbiter (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_sop     (request_sop),
    .request_eop     (request_eop),
    .request_bytes   (request_bytes),
    .request_context (request_context),
    .request_data    (request_data),
    .grant           (grant),
    .enable          (~fifo_full),
    .word_valid      (granted_valid),
    .word_sop        (granted_sop),
    .word_eop        (granted_eop),
    .word_bytes      (granted_bytes),
    .word_slice      (granted_slice),
    .word_context    (granted_context),
    .word_data       (granted_data)
  );

  // FIFO and bypass
  rsm_egress_fifo u_fifo (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (granted_valid),
    .in_sop      (granted_sop),
    .in_eop      (granted_eop),
    .in_bytes    (granted_bytes),
    .in_slice    (granted_slice),
    .in_context  (granted_context),
    .in_data     (granted_data),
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
