// ============================================================================
// rsm_egress_output.sv: egress output and skid registers
// ============================================================================

module rsm_egress_output (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Word in
  input  logic         word_valid,
  input  logic         word_sop,
  input  logic         word_eop,
  input  logic [6:0]   word_bytes,
  input  logic [1:0]   word_slice,
  input  logic [2:0]   word_context,
  input  logic [511:0] word_data,
  output logic         word_ready,

  // Egress port
  input  logic         eg_ready,
  output logic         eg_valid,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [6:0]   eg_bytes,
  output logic [1:0]   eg_slice,
  output logic [2:0]   eg_context,
  output logic [511:0] eg_data
);

  logic         push;
  logic         out_free;
  logic         pending;
  logic         skid_clk;
  logic         out_clk;
  logic         skid_next;
  logic         skid_valid_q;
  logic         skid_sop_q;
  logic         skid_eop_q;
  logic [6:0]   skid_bytes_q;
  logic [1:0]   skid_slice_q;
  logic [2:0]   skid_context_q;
  logic [511:0] skid_data_q;
  logic         eg_valid_q;
  logic         eg_sop_q;
  logic         eg_eop_q;
  logic [6:0]   eg_bytes_q;
  logic [1:0]   eg_slice_q;
  logic [2:0]   eg_context_q;
  logic [511:0] eg_data_q;

  // eg_ready arrives late in the cycle, so it only reaches the output register
  // load select and two valid flags. The upstream sees only the skid flag.
  assign word_ready = ~skid_valid_q;
  assign push       = word_valid & ~skid_valid_q;
  assign pending    = skid_valid_q | push;
  assign out_free   = ~eg_valid_q | eg_ready;
  assign skid_next  = ~out_free & pending;

  // Valid flags
  // Kept apart from the data select copies below
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      eg_valid_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      eg_valid_q   <= ~out_free | skid_valid_q | push;
      skid_valid_q <= skid_next;
    end
  end

  // Skid register
  rsm_clock_gate u_skid_gate (
    .clk       (core_clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_sop_q     <= word_sop;
    skid_eop_q     <= word_eop;
    skid_bytes_q   <= word_bytes;
    skid_slice_q   <= word_slice;
    skid_context_q <= word_context;
    skid_data_q    <= word_data;
  end

  // Output register
  // The clock gate opens on any pending word and eg_ready selects between
  // load and hold at the registers. The gate's clock runs ahead of its
  // registers, so eg_ready on its enable missed the cycle.
  // The control fields are reset so that no egress control output is unknown
  // while eg_valid is low. The data field takes any value during reset.
  rsm_clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    (pending | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      eg_sop_q     <= 1'b0;
      eg_eop_q     <= 1'b0;
      eg_bytes_q   <= '0;
      eg_slice_q   <= '0;
      eg_context_q <= '0;
    end else if (out_free) begin
      eg_sop_q     <= skid_valid_q ? skid_sop_q : word_sop;
      eg_eop_q     <= skid_valid_q ? skid_eop_q : word_eop;
      eg_bytes_q   <= skid_valid_q ? skid_bytes_q : word_bytes;
      eg_slice_q   <= skid_valid_q ? skid_slice_q : word_slice;
      eg_context_q <= skid_valid_q ? skid_context_q : word_context;
    end
  end

  // Each quarter of the data has its own copy of the skid flag as its select,
  // which keeps the select fan-out shallow. The copies carry a keep attribute
  // so that synthesis does not merge them.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_data
    logic select_q;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        select_q <= 1'b0;
      end else begin
        select_q <= skid_next;
      end
    end

    always_ff @(posedge out_clk) begin
      if (out_free) begin
        eg_data_q[128*quarter +: 128] <= select_q ? skid_data_q[128*quarter +: 128]
                                                  : word_data[128*quarter +: 128];
      end
    end
  end

  assign eg_valid   = eg_valid_q;
  assign eg_sop     = eg_sop_q;
  assign eg_eop     = eg_eop_q;
  assign eg_bytes   = eg_bytes_q;
  assign eg_slice   = eg_slice_q;
  assign eg_context = eg_context_q;
  assign eg_data    = eg_data_q;

endmodule
