// ============================================================================
// fourstate_tb.sv: unknown control outputs after reset, Icarus
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  import rsm_tb_pkg::*;

  localparam int STREAMS    = 4;
  localparam int PLAN_BEATS = 15;
  localparam int DRAIN      = 200;

  logic         core_clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         eg_valid;
  logic         eg_ready;
  logic [511:0] eg_data;
  logic [6:0]   eg_bytes;
  logic         eg_sop;
  logic         eg_eop;
  logic [1:0]   eg_slice;
  logic [2:0]   eg_context;

  rsm_top dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_bytes   (eg_bytes),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .eg_slice   (eg_slice),
    .eg_context (eg_context)
  );

  always #0.5 core_clk = ~core_clk;

  // ==========================================================================
  // Edges and reset windows
  // ==========================================================================

  // Edge e is the e-th rising edge. rst_n sampled low at edge reset_low and
  // high again at reset_high puts every register in reset from reset_low + 3
  // to reset_high + 2.
  int edge_number = 0;
  int reset_low   = -1;
  int reset_high  = -1;
  int armed_from  = -1;

  always @(posedge core_clk) begin
    edge_number <= edge_number + 1;
  end

  function automatic bit in_reset(int e);
    return reset_low >= 0 && e >= reset_low + 3 && (reset_high < reset_low || e <= reset_high + 2);
  endfunction

  // ==========================================================================
  // Cells
  // ==========================================================================

  beat_t      plan [STREAMS][PLAN_BEATS];
  int         plan_beats [STREAMS];
  logic [7:0] sequence_number [STREAMS][8];

  function automatic logic [7:0] lane_parity(logic [255:0] data);
    logic [7:0] par;
    for (int lane = 0; lane < 8; lane++)
      par[lane] = ^data[32*lane +: 32];
    return par;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++)
      bits[32*i +: 32] = $random;
    return bits;
  endfunction

  function automatic beat_t beat_of(logic sop, logic [255:0] data);
    beat_t beat;
    beat.valid = 1'b1;
    beat.sop   = sop;
    beat.data  = data;
    beat.par   = lane_parity(data);
    return beat;
  endfunction

  // Header with reserved bits zero, random payload
  task automatic add_cell(int k, int context_id, bit start, bit stop, int length, bit config_cell, logic [31:0] value);
    logic [255:0] data;
    data        = random_beat();
    data[63:0]  = '0;
    data[2:0]   = 3'(context_id);
    data[3]     = start;
    data[4]     = stop;
    data[5]     = config_cell;
    data[14:8]  = 7'(length);
    if (config_cell) begin
      data[31:24] = 8'h00;
      data[95:64] = value;
    end else begin
      data[23:16] = sequence_number[k][context_id];
      sequence_number[k][context_id] = sequence_number[k][context_id] + 8'd1;
    end
    plan[k][plan_beats[k]]     = beat_of(1'b1, data);
    plan[k][plan_beats[k] + 1] = beat_of(1'b0, random_beat());
    plan[k][plan_beats[k] + 2] = beat_of(1'b0, random_beat());
    plan_beats[k] = plan_beats[k] + 3;
  endtask

  // Every stream: an ENABLE write of its reset value, a one-cell packet of
  // 40 bytes (one word) and a three-cell packet of 193 bytes (four words).
  localparam int BATCH_PACKETS = 2 * STREAMS;
  localparam int BATCH_WORDS   = 5 * STREAMS;
  localparam int SLICE_BYTES   = 40 + 193;

  task automatic plan_batch();
    for (int k = 0; k < STREAMS; k++) begin
      plan_beats[k] = 0;
      add_cell(k, 0, 1'b0, 1'b0, 4, 1'b1, 32'h0000_00ff);
      add_cell(k, 1, 1'b1, 1'b1, 40, 1'b0, '0);
      add_cell(k, 4, 1'b1, 1'b0, 88, 1'b0, '0);
      add_cell(k, 4, 1'b0, 1'b0, 88, 1'b0, '0);
      add_cell(k, 4, 1'b0, 1'b1, 17, 1'b0, '0);
    end
  endtask

  // ==========================================================================
  // Port drive
  // ==========================================================================

  // Inputs change at the falling edge. The macro outputs are unknown when the
  // capture register takes them in reset, and eg_ready when it is sampled in
  // reset, since the design must ignore both then. Before the first reset
  // every input but scan_en is unknown.
  task automatic set_inputs(beat_set_t beats);
    int next_edge;
    next_edge = edge_number + 1;
    if (reset_low < 0 || in_reset(next_edge + 1))
      next_beats = 'x;
    else
      next_beats = beats;
    if (reset_low < 0 || in_reset(next_edge))
      eg_ready = 1'bx;
    else
      eg_ready = (next_edge % 5) != 2;
  endtask

  function automatic beat_set_t idle_beats();
    beat_set_t beats;
    beat_t     quiet;
    quiet       = 'x;
    quiet.valid = 1'b0;
    for (int k = 0; k < STREAMS; k++)
      beats[k] = quiet;
    return beats;
  endfunction

  task automatic idle(int edges);
    repeat (edges) begin
      @(negedge core_clk);
      set_inputs(idle_beats());
    end
  endtask

  // Launch the planned beats of every stream side by side
  task automatic launch();
    beat_set_t beats;
    for (int step = 0; step < PLAN_BEATS; step++) begin
      @(negedge core_clk);
      beats = idle_beats();
      for (int k = 0; k < STREAMS; k++)
        if (step < plan_beats[k])
          beats[k] = plan[k][step];
      set_inputs(beats);
    end
  endtask

  task automatic apply_reset(int cycles);
    @(negedge core_clk);
    rst_n     = 1'b0;
    reset_low = edge_number + 1;
    if (armed_from < 0)
      armed_from = reset_low + 3;
    set_inputs(idle_beats());
    repeat (cycles - 1) begin
      @(negedge core_clk);
      set_inputs(idle_beats());
    end
    @(negedge core_clk);
    rst_n      = 1'b1;
    reset_high = edge_number + 1;
    set_inputs(idle_beats());
    $display("pass  reset: rst_n low at edges %0d to %0d, acts at edges %0d to %0d",
             reset_low, reset_high - 1, reset_low + 3, reset_high + 2);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;

  typedef enum int {
    VALID, SOP, EOP, BYTES, SLICE, CONTEXT, FLAGS, SCAN, RESET_VALID, RESET_FLAGS, CHECKS
  } item_t;

  string item_name [CHECKS] = '{
    "eg_valid", "eg_sop", "eg_eop", "eg_bytes", "eg_slice", "eg_context",
    "fc_slot_free", "scan_out", "eg_valid in reset", "fc_slot_free in reset"
  };
  int checked [CHECKS];
  int missed  [CHECKS];

  task automatic expect_true(item_t item, bit good, string value);
    checked[item]++;
    if (!good) begin
      missed[item]++;
      if (missed[item] <= 3)
        $display("FAIL  %s is %s after edge %0d", item_name[item], value, edge_number);
    end
  endtask

  // Values seen at a falling edge are those after the last rising edge. The
  // macro samples fc_slot_free at the rising edge, so the flags that the
  // package holds are those after the edge before.
  always @(negedge core_clk) begin
    if (armed_from >= 0 && edge_number >= armed_from) begin
      expect_true(VALID, !$isunknown(eg_valid), $sformatf("%b", eg_valid));
      if (eg_valid === 1'b1) begin
        expect_true(SOP,     !$isunknown(eg_sop),     $sformatf("%b", eg_sop));
        expect_true(EOP,     !$isunknown(eg_eop),     $sformatf("%b", eg_eop));
        expect_true(BYTES,   !$isunknown(eg_bytes),   $sformatf("%b", eg_bytes));
        expect_true(SLICE,   !$isunknown(eg_slice),   $sformatf("%b", eg_slice));
        expect_true(CONTEXT, !$isunknown(eg_context), $sformatf("%b", eg_context));
      end
      expect_true(SCAN, !$isunknown(scan_out), $sformatf("%h", scan_out));
      if (in_reset(edge_number))
        expect_true(RESET_VALID, eg_valid === 1'b0, $sformatf("%b", eg_valid));
    end
    if (armed_from >= 0 && edge_number - 1 >= armed_from) begin
      expect_true(FLAGS, !$isunknown(sampled_flags), $sformatf("%h", sampled_flags));
      if (in_reset(edge_number - 1))
        expect_true(RESET_FLAGS, sampled_flags === '0, $sformatf("%h", sampled_flags));
    end
  end

  // Words that move, for the traffic checks
  int words;
  int packets;
  int slice_bytes [STREAMS];

  always @(posedge core_clk) begin
    if (eg_valid === 1'b1 && eg_ready === 1'b1) begin
      words++;
      if (eg_eop === 1'b1)
        packets++;
      if (!$isunknown(eg_slice) && !$isunknown(eg_bytes))
        slice_bytes[eg_slice] += eg_bytes;
    end
  end

  task automatic clear_counts();
    words   = 0;
    packets = 0;
    for (int k = 0; k < STREAMS; k++)
      slice_bytes[k] = 0;
  endtask

  task automatic drain(string label);
    int waited;
    bit good;
    waited = 0;
    while (packets < BATCH_PACKETS && waited < DRAIN) begin
      idle(1);
      waited++;
    end
    idle(10);
    good = packets == BATCH_PACKETS && words == BATCH_WORDS;
    for (int k = 0; k < STREAMS; k++)
      good &= slice_bytes[k] == SLICE_BYTES;
    if (!good)
      failures++;
    $display("%s  %s: %0d packets, %0d words, %0d %0d %0d %0d bytes by slice, expected %0d, %0d, %0d each",
             good ? "pass" : "FAIL", label, packets, words,
             slice_bytes[0], slice_bytes[1], slice_bytes[2], slice_bytes[3],
             BATCH_PACKETS, BATCH_WORDS, SLICE_BYTES);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n      = 1'bx;
    eg_ready   = 1'bx;
    scan_en    = 1'b0;
    scan_in    = 'x;
    next_beats = 'x;
    for (int k = 0; k < STREAMS; k++)
      for (int c = 0; c < 8; c++)
        sequence_number[k][c] = 8'(16 * k + c);

    // Power-up reset, then wait for the slot flags (reset_high + 5)
    idle(2);
    apply_reset(8);
    idle(12);

    clear_counts();
    plan_batch();
    launch();
    drain("cells after power-up reset");

    // One sampled low cycle while words leave
    clear_counts();
    plan_batch();
    launch();
    idle(6);
    apply_reset(1);
    idle(12);
    if (words == 0 || words >= BATCH_WORDS)
      failures++;
    $display("%s  cells cut by reset: %0d of %0d words moved", words == 0 || words >= BATCH_WORDS ? "FAIL" : "pass",
             words, BATCH_WORDS);

    clear_counts();
    plan_batch();
    launch();
    drain("cells after mid-traffic reset");

    for (int item = 0; item < CHECKS; item++) begin
      string verdict;
      string state;
      verdict = "pass";
      state   = "known";
      if (missed[item] || !checked[item]) begin
        verdict = "FAIL";
        failures++;
      end
      if (item >= RESET_VALID)
        state = "low";
      $display("%s  %-22s %0d of %0d edges %s", verdict, item_name[item],
               checked[item] - missed[item], checked[item], state);
    end
    $display("fourstate_tb: done at edge %0d, %0d failures", edge_number, failures);
    $finish;
  end

endmodule
