// ============================================================================
// rsm_slice.sv: reassembly slice partition
// ============================================================================

module rsm_slice
  import rsm_pkg::*;
#(
  parameter int CONTEXTS = 6
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]              scan_out,

  input  logic                    in_valid,
  input  logic                    in_sop,
  input  logic [BEAT_BITS-1:0]    in_data,
  input  logic [PAR_BITS-1:0]     in_par,
  input  logic [MAX_CONTEXTS-1:0] cfg_enable,
  output logic [MAX_SLOTS-1:0]    st_slot_free,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [BEAT_BITS-1:0]    out_data,
  output logic [5:0]              out_bytes,
  output logic                    out_sop,
  output logic                    out_eop,
  output logic [2:0]              out_context
);

  localparam int WORD_BITS    = 8 * WORD_BYTES;
  localparam int PAYLOAD_BITS = BEAT_BITS - 8 * HEADER_BYTES;
  localparam int WINDOW_BITS  = 8 * (WORD_BYTES - 1 + CELL_BYTES);

  // Chains are stitched at scan insertion.
  assign scan_out = '0;

  // ==========================================================================
  // Reset, third stage
  // ==========================================================================

  logic rst_stage_n;

  always_ff @(posedge core_clk) begin
    rst_stage_n <= rst_n;
  end

  // ==========================================================================
  // Input
  // ==========================================================================

  logic [BEAT_BITS-1:0]    beat;
  logic                    beat_good;
  logic                    beat_head;
  logic                    beat_body;
  logic                    beat_tail;
  logic [BEAT_BITS-1:0]    beat_delay1;
  logic [PAYLOAD_BITS-1:0] payload_delay2;
  logic [MAX_CONTEXTS-1:0] enable;

  rsm_slice_in u_in (
    .clk            (core_clk),
    .rst_n          (rst_stage_n),
    .in_valid       (in_valid),
    .in_sop         (in_sop),
    .in_data        (in_data),
    .in_par         (in_par),
    .cfg_enable     (cfg_enable),
    .beat           (beat),
    .beat_good      (beat_good),
    .beat_head      (beat_head),
    .beat_body      (beat_body),
    .beat_tail      (beat_tail),
    .beat_delay1    (beat_delay1),
    .payload_delay2 (payload_delay2),
    .enable         (enable)
  );

  // ==========================================================================
  // Context table and slot flags
  // ==========================================================================

  logic [MAX_SLOTS-1:0]  slot_busy;
  logic [MAX_SLOTS-1:0]  slot_take;
  logic [MAX_SLOTS-1:0]  slot_release;
  logic [MAX_SLOTS-1:0]  slot_free;
  logic                  cell_live;
  logic [2:0]            cell_context;
  logic [3:0]            cell_offset;
  logic                  write_valid;
  logic [2:0]            write_context;
  logic [3:0]            write_slot;
  logic [3:0]            write_line;
  logic [WORD_BYTES-1:0] write_keep;
  logic [6:0]            write_tail;
  logic [BANKS-1:0][6:0] write_route;
  logic [BANKS-1:0]      write_banks;
  logic [BANKS-1:0]      write_wrap;
  logic                  write_end;
  logic [10:0]           write_last;

  rsm_context #(
    .CONTEXTS (CONTEXTS)
  ) u_context (
    .clk             (core_clk),
    .rst_n           (rst_stage_n),
    .enable          (enable),
    .beat_good       (beat_good),
    .beat_head       (beat_head),
    .beat_body       (beat_body),
    .beat_tail       (beat_tail),
    .header_context  (beat[HDR_CONTEXT_LSB +: 3]),
    .header_start    (beat[HDR_START]),
    .header_end      (beat[HDR_END]),
    .header_length   (beat[HDR_LENGTH_LSB +: 7]),
    .header_sequence (beat[HDR_SEQUENCE_LSB +: 8]),
    .slot_busy       (slot_busy),
    .slot_take       (slot_take),
    .slot_release    (slot_release),
    .cell_live       (cell_live),
    .cell_context    (cell_context),
    .cell_offset     (cell_offset),
    .write_valid     (write_valid),
    .write_context   (write_context),
    .write_slot      (write_slot),
    .write_line      (write_line),
    .write_keep      (write_keep),
    .write_tail      (write_tail),
    .write_route     (write_route),
    .write_banks     (write_banks),
    .write_wrap      (write_wrap),
    .write_end       (write_end),
    .write_last      (write_last)
  );

  rsm_slot_status #(
    .CONTEXTS (CONTEXTS)
  ) u_slot_status (
    .clk          (core_clk),
    .rst_n        (rst_stage_n),
    .enable       (enable),
    .slot_take    (slot_take),
    .slot_release (slot_release),
    .slot_free    (slot_free),
    .slot_busy    (slot_busy),
    .st_slot_free (st_slot_free)
  );

  // ==========================================================================
  // Write path
  // ==========================================================================

  logic [WINDOW_BITS-1:0]          window;
  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0][7:0]           bank_row;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;

  rsm_rotate u_rotate (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .load         (cell_live),
    .offset       (cell_offset),
    .payload_head (payload_delay2),
    .payload_body (beat_delay1),
    .payload_tail (beat),
    .window       (window)
  );

  rsm_merge #(
    .CONTEXTS (CONTEXTS)
  ) u_merge (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .cell_context  (cell_context),
    .window        (window),
    .write_valid   (write_valid),
    .write_context (write_context),
    .write_slot    (write_slot),
    .write_line    (write_line),
    .write_keep    (write_keep),
    .write_tail    (write_tail),
    .write_route   (write_route),
    .write_banks   (write_banks),
    .write_wrap    (write_wrap),
    .bank_write    (bank_write),
    .bank_row      (bank_row),
    .bank_data     (bank_data)
  );

  // ==========================================================================
  // Packet buffer
  // ==========================================================================

  logic                            read_valid;
  logic [7:0]                      read_row;
  logic [BANKS-1:0][WORD_BITS-1:0] read_data;

  rsm_bank u_bank (
    .clk        (core_clk),
    .rst_n      (rst_stage_n),
    .scan_en    (scan_en),
    .write      (bank_write),
    .write_row  (bank_row),
    .write_data (bank_data),
    .read       (read_valid),
    .read_row   (read_row),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Read-out
  // ==========================================================================

  rsm_readout u_readout (
    .clk           (core_clk),
    .rst_n         (rst_stage_n),
    .scan_en       (scan_en),
    .done_valid    (write_valid & write_end),
    .done_slot     (write_slot),
    .done_last     (write_last),
    .write_pending (write_valid),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_data     (read_data),
    .slot_free     (slot_free),
    .out_ready     (out_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_bytes     (out_bytes),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_context   (out_context)
  );

endmodule
