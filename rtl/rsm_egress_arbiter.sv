// ============================================================================
// rsm_egress_arbiter.sv: round-robin word arbiter across slices
// ============================================================================

module rsm_egress_arbiter (
  input  logic              core_clk,
  input  logic              rst_n,

  // Slice words
  input  logic [3:0]        request,
  input  logic [3:0]        request_sop,
  input  logic [3:0]        request_eop,
  input  logic [3:0][6:0]   request_bytes,
  input  logic [3:0][2:0]   request_context,
  input  logic [3:0][511:0] request_data,
  output logic [3:0]        grant,

  // Granted word
  input  logic              enable,
  output logic              word_valid,
  output logic              word_sop,
  output logic              word_eop,
  output logic [6:0]        word_bytes,
  output logic [1:0]        word_slice,
  output logic [2:0]        word_context,
  output logic [511:0]      word_data
);

  logic [1:0] last_q;
  logic [1:0] candidate;
  logic       found;

  // Round robin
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

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (word_valid) begin
      last_q <= word_slice;
    end
  end

  // Word select
  // The select is an AND-OR on the one-hot grant, so the word is all zero when
  // nothing is granted and no unknown reaches the output stage after reset.
  always_comb begin
    word_sop     = 1'b0;
    word_eop     = 1'b0;
    word_bytes   = '0;
    word_context = '0;
    word_data    = '0;
    for (int slice = 0; slice < rsm_pkg::SLICES; slice++) begin
      word_sop     = word_sop | (grant[slice] & request_sop[slice]);
      word_eop     = word_eop | (grant[slice] & request_eop[slice]);
      word_bytes   = word_bytes | ({7{grant[slice]}} & request_bytes[slice]);
      word_context = word_context | ({3{grant[slice]}} & request_context[slice]);
      word_data    = word_data | ({512{grant[slice]}} & request_data[slice]);
    end
  end

  assign word_valid = |grant;
  assign word_slice = {grant[3] | grant[2], grant[3] | grant[1]};

endmodule
