// ============================================================================
// rsm_readout.sv: completion queue, line buffers and output beats
// ============================================================================

module rsm_readout
  import rsm_pkg::*;
#(
  localparam int LINE_BITS = 8 * WORD_BYTES * BANKS,
  localparam int BUFFERS   = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 done_valid,
  input  logic [3:0]           done_slot,
  input  logic [10:0]          done_last,

  input  logic                 write_pending,
  output logic                 read_valid,
  output logic [7:0]           read_row,
  input  logic [LINE_BITS-1:0] read_data,
  output logic [MAX_SLOTS-1:0] slot_free,

  input  logic                 out_ready,
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [5:0]           out_bytes,
  output logic                 out_sop,
  output logic                 out_eop,
  output logic [2:0]           out_context
);

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  // One entry per slot at most, so the queue never overflows. Each entry
  // holds the slot and the packet length less one.
  logic [3:0]  queue_slot [MAX_SLOTS];
  logic [10:0] queue_last [MAX_SLOTS];
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic        head_valid;
  logic [3:0]  head_slot;
  logic [10:0] head_last;

  always_ff @(posedge clk) begin
    if (done_valid) begin
      queue_slot[queue_tail[3:0]] <= done_slot;
      queue_last[queue_tail[3:0]] <= done_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= 5'd0;
    end else begin
      queue_tail <= queue_tail + 5'(done_valid);
    end
  end

  assign head_valid = queue_head != queue_tail;
  assign head_slot  = queue_slot[queue_head[3:0]];
  assign head_last  = queue_last[queue_head[3:0]];

  // ==========================================================================
  // Read scheduler
  // ==========================================================================

  // A line is read only into an empty buffer, and never in a cycle whose
  // bank requests carry a write.
  logic [3:0]         line;
  logic               head_final;
  logic [1:0]         fill;
  logic [BUFFERS-1:0] claimed;
  logic [BUFFERS-1:0] filled;
  logic               read_start;

  assign head_final = line == head_last[10:7];
  assign read_start = head_valid & ~claimed[fill] & ~write_pending;
  assign read_valid = read_start;
  assign read_row   = {head_slot, line};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line       <= 4'd0;
      queue_head <= 5'd0;
      fill       <= 2'd0;
    end else if (read_start) begin
      line       <= head_final ? 4'd0 : line + 4'd1;
      queue_head <= queue_head + 5'(head_final);
      fill       <= (fill == 2'(BUFFERS - 1)) ? 2'd0 : fill + 2'd1;
    end
  end

  // ==========================================================================
  // Line descriptors
  // ==========================================================================

  // The byte count and byte mask of the line's last beat are formed here,
  // so the output register sees no comparator behind the beat selection.
  logic [1:0]            line_count   [BUFFERS];
  logic                  line_first   [BUFFERS];
  logic                  line_final   [BUFFERS];
  logic [5:0]            line_bytes   [BUFFERS];
  logic [BEAT_BYTES-1:0] line_mask    [BUFFERS];
  logic [2:0]            line_context [BUFFERS];

  always_ff @(posedge clk) begin
    if (read_start) begin
      line_count[fill]   <= head_final ? head_last[6:5] : 2'd3;
      line_first[fill]   <= line == 4'd0;
      line_final[fill]   <= head_final;
      line_bytes[fill]   <= head_final ? 6'(head_last[4:0]) + 6'd1 : 6'(BEAT_BYTES);
      line_context[fill] <= head_slot[3:1];
      for (int i = 0; i < BEAT_BYTES; i++) begin
        line_mask[fill][i] <= ~head_final | (5'(i) <= head_last[4:0]);
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // The banks sample the request one edge after it is registered and their
  // data is captured one edge later. The slot is freed when its last line
  // has been read.
  logic       fetch_valid;
  logic [1:0] fetch_buffer;
  logic       fetch_release;
  logic       capture_valid;
  logic [1:0] capture_buffer;
  logic       release_valid;
  logic [3:0] fetch_slot;
  logic [3:0] release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_release <= 1'b0;
      capture_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      fetch_valid   <= read_start;
      fetch_release <= read_start & head_final;
      capture_valid <= fetch_valid;
      release_valid <= fetch_release;
    end
  end

  always_ff @(posedge clk) begin
    fetch_buffer   <= fill;
    fetch_slot     <= head_slot;
    capture_buffer <= fetch_buffer;
    release_slot   <= fetch_slot;
  end

  always_comb begin
    slot_free = '0;
    slot_free[release_slot] = release_valid;
  end

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  logic [LINE_BITS-1:0] line_data [BUFFERS];

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic                 buffer_clk;
    logic [LINE_BITS-1:0] buffer_q;

    rsm_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (capture_valid && capture_buffer == 2'(b)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q <= read_data;
    end

    assign line_data[b] = buffer_q;
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic [1:0] drain;
  logic [1:0] beat;
  logic       drain_ready;
  logic       drain_last;
  logic       drain_step;

  assign drain_ready = filled[drain];
  assign drain_last  = beat == line_count[drain];
  assign drain_step  = out_ready & drain_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 2'd0;
      beat  <= 2'd0;
    end else if (drain_step) begin
      beat <= drain_last ? 2'd0 : beat + 2'd1;
      if (drain_last) begin
        drain <= (drain == 2'(BUFFERS - 1)) ? 2'd0 : drain + 2'd1;
      end
    end
  end

  // A buffer is claimed from its read request to its last beat, and filled
  // from its capture to its last beat.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (!rst_n) begin
        claimed[b] <= 1'b0;
        filled[b]  <= 1'b0;
      end else if (drain_step && drain_last && drain == 2'(b)) begin
        claimed[b] <= 1'b0;
        filled[b]  <= 1'b0;
      end else begin
        claimed[b] <= claimed[b] | (read_start && fill == 2'(b));
        filled[b]  <= filled[b] | (capture_valid && capture_buffer == 2'(b));
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [BEAT_BITS-1:0] beat_data;
  logic                 out_clk;

  // The banks hold old data past the end of a packet, so the last beat is
  // masked to its byte count.
  always_comb begin
    beat_data = line_data[drain][BEAT_BITS*beat +: BEAT_BITS];
    for (int i = 0; i < BEAT_BYTES; i++) begin
      if (drain_last && !line_mask[drain][i]) begin
        beat_data[8*i +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_ready) begin
      out_valid <= drain_ready;
    end
  end

  rsm_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (drain_step),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data    <= beat_data;
    out_bytes   <= drain_last ? line_bytes[drain] : 6'(BEAT_BYTES);
    out_sop     <= line_first[drain] & (beat == 2'd0);
    out_eop     <= line_final[drain] & drain_last;
    out_context <= line_context[drain];
  end

endmodule
