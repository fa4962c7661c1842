// ============================================================================
// scan_stage_tb.sv: slice scan chain stage registers, Icarus
// ============================================================================

`timescale 1ns/1ps

module scan_stage_tb;

  import rsm_tb_pkg::*;

  localparam int RESET_EDGES  = 8;
  localparam int PHASE_EDGES  = 200;
  localparam int SHOWN_ERRORS = 8;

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
  // Slice chain ends
  // ==========================================================================

  logic [11:0] slice_outputs;
  wire  [11:0] slice_inputs = {dut.u_slice3.scan_in, dut.u_slice2.scan_in,
                               dut.u_slice1.scan_in, dut.u_slice0.scan_in};

  // The slice ties scan_out low in RTL, so each slice's port is forced to
  // random values to give the output stage something to carry. Icarus reads
  // the right side of a force only once, so the forces are repeated whenever
  // slice_outputs changes.
  task automatic force_slice_outputs();
    force dut.u_slice0.scan_out = slice_outputs[2:0];
    force dut.u_slice1.scan_out = slice_outputs[5:3];
    force dut.u_slice2.scan_out = slice_outputs[8:6];
    force dut.u_slice3.scan_out = slice_outputs[11:9];
  endtask

  // ==========================================================================
  // Drive and compare
  // ==========================================================================

  int          seed;
  int          first_seed;
  int          cycle    = 0;
  int          checks [2];
  int          failures = 0;
  bit          primed   = 1'b0;
  logic        held_scan_en;
  logic [11:0] expected_inputs;
  logic [11:0] expected_outputs;

  task automatic compare(string name, logic [11:0] got, logic [11:0] expected);
    checks[held_scan_en]++;
    if (got !== expected) begin
      if (failures < SHOWN_ERRORS)
        $display("FAIL  cycle %0d, scan_en %b, %s %h, expected %h", cycle, held_scan_en,
                 name, got, expected);
      failures++;
    end
  endtask

  // New values go in at the falling edge and are read a quarter cycle later,
  // before the next rising edge. A stage that is bypassed then shows the new
  // value, and one that is missing or stuck shows the wrong one.
  always @(negedge core_clk) begin
    cycle++;
    scan_in       = $random(seed);
    slice_outputs = $random(seed);
    force_slice_outputs();
    #0.25;
    if (primed) begin
      compare("slice scan_in", slice_inputs, expected_inputs);
      compare("scan_out[11:0]", scan_out[11:0], expected_outputs);
    end
    expected_inputs  = scan_in[11:0];
    expected_outputs = slice_outputs;
    held_scan_en     = scan_en;
    primed           = 1'b1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    first_seed = seed;
    next_beats = '0;
    rst_n      = 1'b0;
    scan_en    = 1'b0;
    eg_ready   = 1'b1;

    repeat (RESET_EDGES) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (PHASE_EDGES) @(negedge core_clk);
    scan_en = 1'b1;
    repeat (PHASE_EDGES) @(negedge core_clk);
    #0.5;

    $display("scan_stage: seed %0d, %0d checks with scan_en low, %0d high, %0d failures",
             first_seed, checks[0], checks[1], failures);
    if (checks[0] == 0 || checks[1] == 0 || failures != 0)
      $display("scan_stage: FAIL");
    else
      $display("scan_stage: PASS");
    $finish;
  end

endmodule
