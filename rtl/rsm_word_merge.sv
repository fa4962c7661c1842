// ============================================================================
// rsm_word_merge.sv: OR of two slice words
// ============================================================================

// A slice's egress buffer sends zero unless its word was taken, so the
// arbiter merges the slices' words with an OR. It merges them by halves
// first, west and east, in two instances of this module. Synthesis maps each
// instance on its own (flow/synth.tcl), so that every bit keeps one OR per
// half, which placement draws towards the half's inner buffer.
module rsm_word_merge (
  input  logic [511:0] first,
  input  logic [511:0] second,
  output logic [511:0] merged
);

  assign merged = first | second;

endmodule
