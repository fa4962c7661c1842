// ============================================================================
// fourstate_pkg.sv: beat source for the four-state run
// ============================================================================

// Icarus cannot parse the testbench package, so this one takes its name and
// gives the receive macro model the same types and edge function. The bench
// sets the beats of the next edge and reads back the sampled flags.
package rsm_tb_pkg;

  typedef struct packed {
    logic         valid;
    logic         sop;
    logic [255:0] data;
    logic [7:0]   par;
  } beat_t;

  typedef beat_t [3:0] beat_set_t;

  beat_set_t   next_beats;
  logic [63:0] sampled_flags;

  function automatic beat_set_t macro_edge(logic [63:0] fc);
    sampled_flags = fc;
    return next_beats;
  endfunction

endpackage
