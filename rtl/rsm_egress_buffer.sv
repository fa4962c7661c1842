// ============================================================================
// rsm_egress_buffer.sv: two-word receive buffer for one slice
// ============================================================================

module rsm_egress_buffer (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Slice output beat
  input  logic         beat_valid,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [5:0]   beat_bytes,
  input  logic [2:0]   beat_context,
  input  logic [255:0] beat_data,
  output logic         beat_ready,

  // Arbiter side
  output logic         word_request,
  input  logic         word_taken,
  output logic         word_sop,
  output logic         word_eop,
  output logic [6:0]   word_bytes,
  output logic [2:0]   word_context,
  output logic [511:0] word_data
);

  logic              take;
  logic              complete;
  logic [1:0]        full_next;
  logic              write_select_next;
  logic [1:0]        full_q;
  logic              write_select_q;
  logic              read_select_q;
  logic              upper_q;
  logic              ready_q;
  logic [1:0]        taken_q;
  logic [1:0][511:0] entry_data;
  logic [1:0][6:0]   entry_bytes;
  logic [1:0]        entry_sop;
  logic [1:0]        entry_eop;
  logic [1:0][2:0]   entry_context;
  logic [1:0]        lower_write;
  logic [1:0]        upper_write;
  logic [1:0]        lower_clk;
  logic [1:0]        upper_clk;

  // --------------------------------------------------------------------------
  // Buffer state
  // --------------------------------------------------------------------------

  // A beat moves at every edge where the slice holds it and ready_q is high,
  // since ready_q is the enable of the slice output register. Beats 2m and
  // 2m+1 of a packet fill the lower and upper halves of one entry.
  assign take     = beat_valid & ready_q;
  assign complete = take & (upper_q | beat_eop);

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      full_next[entry] = full_q[entry];
      if (word_taken && read_select_q == entry[0]) begin
        full_next[entry] = 1'b0;
      end
      if (complete && write_select_q == entry[0]) begin
        full_next[entry] = 1'b1;
      end
    end
  end

  assign write_select_next = write_select_q ^ complete;

  // ready_q is computed from the state after this edge, so a beat taken at the
  // next edge always finds its entry free and nothing is ever overwritten.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      full_q         <= '0;
      write_select_q <= 1'b0;
      read_select_q  <= 1'b0;
      upper_q        <= 1'b0;
      ready_q        <= 1'b0;
      taken_q        <= '0;
    end else begin
      full_q         <= full_next;
      write_select_q <= write_select_next;
      read_select_q  <= read_select_q ^ word_taken;
      upper_q        <= take ? ~upper_q & ~beat_eop : upper_q;
      ready_q        <= ~full_next[write_select_next];
      taken_q        <= {2{word_taken}} & {read_select_q, ~read_select_q};
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Each half of an entry has its own clock gate. A lower beat also loads the
  // upper half with zero, so a one-beat last word has its upper 32 bytes zero.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign upper_write[entry] = take & (write_select_q == 1'(entry));
    assign lower_write[entry] = upper_write[entry] & ~upper_q;

    rsm_clock_gate u_lower_gate (
      .clk       (core_clk),
      .enable    (lower_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (lower_clk[entry])
    );

    rsm_clock_gate u_upper_gate (
      .clk       (core_clk),
      .enable    (upper_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (upper_clk[entry])
    );

    logic [255:0] lower_data_q;
    logic         sop_q;
    logic [2:0]   context_q;
    logic [255:0] upper_data_q;
    logic [6:0]   bytes_q;
    logic         eop_q;

    always_ff @(posedge lower_clk[entry]) begin
      lower_data_q <= beat_data;
      sop_q        <= beat_sop;
      context_q    <= beat_context;
    end

    always_ff @(posedge upper_clk[entry]) begin
      upper_data_q <= upper_q ? beat_data : '0;
      bytes_q      <= upper_q ? 7'd32 + 7'(beat_bytes) : 7'(beat_bytes);
      eop_q        <= beat_eop;
    end

    assign entry_data[entry]    = {upper_data_q, lower_data_q};
    assign entry_bytes[entry]   = bytes_q;
    assign entry_sop[entry]     = sop_q;
    assign entry_eop[entry]     = eop_q;
    assign entry_context[entry] = context_q;
  end

  // --------------------------------------------------------------------------
  // Word out
  // --------------------------------------------------------------------------

  // The word taken at an edge is sent in the next cycle. Its entry is free by
  // then, but the earliest beat into it lands only at the following edge. The
  // select is an AND-OR on taken_q, so the word is zero when nothing was
  // taken and the arbiter can OR the four slices together.
  always_comb begin
    word_sop     = 1'b0;
    word_eop     = 1'b0;
    word_bytes   = '0;
    word_context = '0;
    word_data    = '0;
    for (int entry = 0; entry < 2; entry++) begin
      word_sop     = word_sop | (taken_q[entry] & entry_sop[entry]);
      word_eop     = word_eop | (taken_q[entry] & entry_eop[entry]);
      word_bytes   = word_bytes | ({7{taken_q[entry]}} & entry_bytes[entry]);
      word_context = word_context | ({3{taken_q[entry]}} & entry_context[entry]);
      word_data    = word_data | ({512{taken_q[entry]}} & entry_data[entry]);
    end
  end

  assign word_request = full_q[read_select_q];
  assign beat_ready   = ready_q;

endmodule
