// ============================================================================
// rsm_merge.sv: held word merge and bank write steering
// ============================================================================

module rsm_merge
  import rsm_pkg::*;
#(
  parameter  int CONTEXTS    = 8,
  localparam int WORD_BITS   = 8 * WORD_BYTES,
  localparam int WINDOW_BITS = 8 * (WORD_BYTES - 1 + CELL_BYTES)
) (
  input  logic                            clk,
  input  logic                            scan_en,

  input  logic [2:0]                      cell_context,
  input  logic [WINDOW_BITS-1:0]          window,

  input  logic                            write_valid,
  input  logic [2:0]                      write_context,
  input  logic [3:0]                      write_slot,
  input  logic [3:0]                      write_line,
  input  logic [WORD_BYTES-1:0]           write_keep,
  input  logic [6:0]                      write_tail,
  input  logic [BANKS-1:0][6:0]           write_route,
  input  logic [BANKS-1:0]                write_banks,
  input  logic [BANKS-1:0]                write_wrap,

  output logic [BANKS-1:0]                bank_write,
  output logic [BANKS-1:0][7:0]           bank_row,
  output logic [BANKS-1:0][WORD_BITS-1:0] bank_data
);

  logic [WORD_BITS-1:0]                  held [MAX_CONTEXTS];
  logic [WORD_BITS-1:0]                  held_read;
  logic [6:0][WORD_BITS-1:0]             words;
  logic [WORD_BITS-1:0]                  tail_word;

  // ==========================================================================
  // Held word read
  // ==========================================================================

  // The held word is read in the rotate stage, one cycle ahead of its use.
  // The previous cell of the same context wrote it at least two cycles
  // earlier, since cells of one stream are three cycles apart.
  always_ff @(posedge clk) begin
    held_read <= held[cell_context];
  end

  // ==========================================================================
  // Window words
  // ==========================================================================

  always_comb begin
    words = (7*WORD_BITS)'(window);
    for (int i = 0; i < WORD_BYTES; i++) begin
      if (write_keep[i]) begin
        words[0][8*i +: 8] = held_read[8*i +: 8];
      end
    end
  end

  // ==========================================================================
  // Bank steering
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_data[bank] = '0;
      for (int k = 0; k < 7; k++) begin
        bank_data[bank] = bank_data[bank] | (words[k] & {WORD_BITS{write_route[bank][k]}});
      end
      bank_write[bank] = write_valid & write_banks[bank];
      bank_row[bank]   = {write_slot, write_line + 4'(write_wrap[bank])};
    end
  end

  always_comb begin
    tail_word = '0;
    for (int k = 0; k < 7; k++) begin
      tail_word = tail_word | (words[k] & {WORD_BITS{write_tail[k]}});
    end
  end

  // ==========================================================================
  // Held word update
  // ==========================================================================

  for (genvar c = 0; c < MAX_CONTEXTS; c++) begin : g_held
    if (c < CONTEXTS) begin : g_present
      logic                 held_clk;
      logic [WORD_BITS-1:0] held_q;

      rsm_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (write_valid && write_context == 3'(c)),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
      );

      always_ff @(posedge held_clk) begin
        held_q <= tail_word;
      end

      assign held[c] = held_q;
    end else begin : g_absent
      assign held[c] = '0;
    end
  end

endmodule
