// ============================================================================
// rsm_egress_arbiter.sv: round-robin word arbiter across slices
// ============================================================================

module rsm_egress_arbiter (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Slice words
  input  logic [3:0]        request,
  output logic [3:0]        grant,
  input  logic [3:0]        taken_sop,
  input  logic [3:0]        taken_eop,
  input  logic [3:0][6:0]   taken_bytes,
  input  logic [3:0][2:0]   taken_context,
  input  logic [3:0][511:0] taken_data,

  // Selected word
  input  logic              enable,
  output logic              word_valid,
  output logic              word_sop,
  output logic              word_eop,
  output logic [6:0]        word_bytes,
  output logic [1:0]        word_slice,
  output logic [2:0]        word_context,
  output logic [511:0]      word_data
);

  logic [1:0]   last_q;
  logic [1:0]   candidate;
  logic         found;
  logic [1:0]   granted_slice;
  logic [3:0]   grant_q;
  logic         selected_clk;
  logic         merged_sop;
  logic         merged_eop;
  logic [6:0]   merged_bytes;
  logic [2:0]   merged_context;
  logic [511:0] merged_data;
  logic [511:0] west_data;
  logic [511:0] east_data;
  logic         valid_q;
  logic         sop_q;
  logic         eop_q;
  logic [6:0]   bytes_q;
  logic [1:0]   slice_q;
  logic [2:0]   context_q;
  logic [511:0] data_q;

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------

  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_q + 2'(offset);
      if (!found && request[candidate]) begin
        grant[candidate] = enable;
        found            = 1'b1;
      end
    end
  end

  assign granted_slice = {grant[3] | grant[2], grant[3] | grant[1]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_q  <= '0;
      grant_q <= '0;
    end else begin
      if (|grant) begin
        last_q <= granted_slice;
      end
      grant_q <= grant;
    end
  end

  // --------------------------------------------------------------------------
  // Selected word register
  // --------------------------------------------------------------------------

  // The buffers send a granted word one cycle after the grant, zero
  // otherwise, so an OR merges them. Registering it here keeps the grant
  // fan-out and the FIFO and bypass in separate cycles.
  //
  // The data words meet by halves first: west (slices 0 and 1) and east
  // (slices 2 and 3). One word per half then runs along the strip below the
  // FIFO lanes, where each of the four had run to every lane (record of run
  // r27).
  rsm_word_merge u_west (
    .first  (taken_data[0]),
    .second (taken_data[1]),
    .merged (west_data)
  );

  rsm_word_merge u_east (
    .first  (taken_data[2]),
    .second (taken_data[3]),
    .merged (east_data)
  );

  always_comb begin
    merged_sop     = 1'b0;
    merged_eop     = 1'b0;
    merged_bytes   = '0;
    merged_context = '0;
    for (int slice = 0; slice < rsm_pkg::SLICES; slice++) begin
      merged_sop     = merged_sop | taken_sop[slice];
      merged_eop     = merged_eop | taken_eop[slice];
      merged_bytes   = merged_bytes | taken_bytes[slice];
      merged_context = merged_context | taken_context[slice];
    end
    merged_data = west_data | east_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= |grant_q;
    end
  end

  rsm_clock_gate u_selected_gate (
    .clk       (core_clk),
    .enable    (|grant_q),
    .scan_en   (scan_en),
    .gated_clk (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    sop_q     <= merged_sop;
    eop_q     <= merged_eop;
    bytes_q   <= merged_bytes;
    slice_q   <= {grant_q[3] | grant_q[2], grant_q[3] | grant_q[1]};
    context_q <= merged_context;
    data_q    <= merged_data;
  end

  assign word_valid   = valid_q;
  assign word_sop     = sop_q;
  assign word_eop     = eop_q;
  assign word_bytes   = bytes_q;
  assign word_slice   = slice_q;
  assign word_context = context_q;
  assign word_data    = data_q;

endmodule
