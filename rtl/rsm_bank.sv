// ============================================================================
// rsm_bank.sv: bank request registers and packet buffer banks
// ============================================================================

module rsm_bank
  import rsm_pkg::*;
#(
  localparam int WORD_BITS = 8 * WORD_BYTES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [BANKS-1:0]                write,
  input  logic [BANKS-1:0][7:0]           write_row,
  input  logic [BANKS-1:0][WORD_BITS-1:0] write_data,

  input  logic                            read,
  input  logic [7:0]                      read_row,
  output logic [BANKS-1:0][WORD_BITS-1:0] read_data
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 access_q;
    logic                 write_q;
    logic [7:0]           row_q;
    logic [WORD_BITS-1:0] data_q;
    logic                 data_clk;

    // ========================================================================
    // Request registers
    // ========================================================================

    // A write wins the bank. The read scheduler never asks for a read in a
    // cycle that carries a write, so the read simply waits.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        access_q <= write[bank] | read;
        write_q  <= write[bank];
      end
    end

    always_ff @(posedge clk) begin
      row_q <= write[bank] ? write_row[bank] : read_row;
    end

    rsm_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (write[bank]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= write_data[bank];
    end

    // ========================================================================
    // Macro
    // ========================================================================

    rsm_sram_bank u_sram (
      .clk        (clk),
      .access     (access_q),
      .write      (write_q),
      .row        (row_q),
      .write_data (data_q),
      .read_data  (read_data[bank])
    );
  end

endmodule
