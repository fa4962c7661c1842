// ============================================================================
// rsm_pkg.sv: cell format and buffer constants
// ============================================================================

package rsm_pkg;

  // Beat and cell
  localparam int BEAT_BITS    = 256;
  localparam int BEAT_BYTES   = 32;
  localparam int PAR_BITS     = 8;
  localparam int CELL_BYTES   = 88;
  localparam int HEADER_BYTES = 8;

  // Header fields in beat 0
  localparam int HDR_CONTEXT_LSB  = 0;
  localparam int HDR_START        = 3;
  localparam int HDR_END          = 4;
  localparam int HDR_CONFIG       = 5;
  localparam int HDR_LENGTH_LSB   = 8;
  localparam int HDR_SEQUENCE_LSB = 16;
  localparam int HDR_ADDRESS_LSB  = 24;
  localparam int CFG_DATA_LSB     = 64;

  // Packet buffer
  localparam int WORD_BYTES    = 16;
  localparam int BANKS         = 8;
  localparam int BANK_ROWS     = 256;
  localparam int SLOT_WORDS    = 128;
  localparam int SLOT_BYTES    = 2048;
  localparam int MAX_CONTEXTS  = 8;
  localparam int MAX_SLOTS     = 16;

  // Egress
  localparam int EGRESS_BITS   = 512;
  localparam int FIFO_DEPTH    = 64;
  localparam int SLICES        = 4;

  // Configuration registers
  localparam logic [7:0] REG_ENABLE = 8'h00;

endpackage
