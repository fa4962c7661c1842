// ============================================================================
// rsm_egress_fifo.sv: 64-entry word FIFO with bypass
// ============================================================================

module rsm_egress_fifo (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Word from the arbiter
  input  logic         reserve,
  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [6:0]   in_bytes,
  input  logic [1:0]   in_slice,
  input  logic [2:0]   in_context,
  input  logic [511:0] in_data,
  output logic         full,

  // Word to the output stage
  input  logic         out_ready,
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic [6:0]   out_bytes,
  output logic [1:0]   out_slice,
  output logic [2:0]   out_context,
  output logic [511:0] out_data
);

  localparam int LANES        = rsm_pkg::EGRESS_BITS / 64;
  localparam int DEPTH        = rsm_pkg::FIFO_DEPTH;
  localparam int CONTROL_BITS = 14;

  logic                               empty;
  logic                               pop;
  logic                               write;
  logic                               bypass;
  logic                               read_enable;
  logic [5:0]                         read_address;
  logic [6:0]                         count_q;
  logic [6:0]                         reserved_q;
  logic [5:0]                         write_pointer_q;
  logic [5:0]                         read_pointer_q;
  logic [5:0]                         read_after_q;
  logic                               read_valid_q;
  logic [DEPTH-1:0][CONTROL_BITS-1:0] control_rows;
  logic [CONTROL_BITS-1:0]            control_read_q;
  logic [511:0]                       read_data;
  logic [DEPTH-1:0]                   row_clk;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // While the FIFO is empty the arbiter word goes straight to the output stage
  // if it has room, and is written otherwise.
  assign empty  = count_q == '0;
  assign pop    = read_valid_q & out_ready;
  assign write  = in_valid & ~(empty & out_ready);
  assign bypass = in_valid & ~write;

  // A granted word reaches the FIFO two edges after its grant, so the arbiter
  // stops on the entries held plus the words still on their way. reserved_q
  // counts both, never exceeds the depth, and count_q can never overflow.
  assign full = reserved_q[6];

  // The head is read at every edge while an entry written before that edge
  // remains after the pop. read_valid_q then marks the read data as the head.
  // read_after_q holds read_pointer_q + 1, so the late pop only picks one of
  // two registers on its way to the lane and control row addresses.
  assign read_address = pop ? read_after_q : read_pointer_q;
  assign read_enable  = count_q > 7'(pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_q         <= '0;
      reserved_q      <= '0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      read_after_q    <= 6'd1;
      read_valid_q    <= 1'b0;
    end else begin
      count_q         <= count_q + 7'(write) - 7'(pop);
      reserved_q      <= reserved_q + 7'(reserve) - 7'(bypass) - 7'(pop);
      write_pointer_q <= write_pointer_q + 6'(write);
      read_pointer_q  <= read_address;
      read_after_q    <= read_address + 6'd1;
      read_valid_q    <= read_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Data lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rsm_fifo_lane u_lane (
      .core_clk      (core_clk),
      .write_enable  (write),
      .write_address (write_pointer_q),
      .write_data    (in_data[64*lane +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*lane +: 64])
    );
  end

  // Control fields, one gated row per entry, read in step with the lanes
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    rsm_clock_gate u_row_gate (
      .clk       (core_clk),
      .enable    (write & (write_pointer_q == 6'(row))),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    logic [CONTROL_BITS-1:0] row_q;

    always_ff @(posedge row_clk[row]) begin
      row_q <= {in_sop, in_eop, in_bytes, in_slice, in_context};
    end

    assign control_rows[row] = row_q;
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      control_read_q <= control_rows[read_address];
    end
  end

  // --------------------------------------------------------------------------
  // Output select
  // --------------------------------------------------------------------------

  assign out_valid   = empty ? in_valid : read_valid_q;
  assign out_sop     = empty ? in_sop : control_read_q[13];
  assign out_eop     = empty ? in_eop : control_read_q[12];
  assign out_bytes   = empty ? in_bytes : control_read_q[11:5];
  assign out_slice   = empty ? in_slice : control_read_q[4:3];
  assign out_context = empty ? in_context : control_read_q[2:0];
  assign out_data    = empty ? in_data : read_data;

endmodule
