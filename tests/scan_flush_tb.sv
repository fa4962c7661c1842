// ============================================================================
// scan_flush_tb.sv: scan chain flush on the gate-level netlists
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 3;
`endif
  localparam int MARGIN     = 256;
  localparam int MAX_LENGTH = 16384;

  logic              core_clk = 1'b0;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift at 100 MHz
  always #5 core_clk = ~core_clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Functional inputs are held idle and rst_n high, so the functional logic
  // keeps running on the shifted state and drives D while the flops shift.
`ifdef SCAN_TOP
  rsm_top dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .eg_valid   (),
    .eg_ready   (1'b1),
    .eg_data    (),
    .eg_bytes   (),
    .eg_sop     (),
    .eg_eop     (),
    .eg_slice   (),
    .eg_context ()
  );
`else
  rsm_slice dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cfg_enable   (8'h00),
    .in_valid     (1'b0),
    .in_sop       (1'b0),
    .in_data      (256'h0),
    .in_par       (8'h00),
    .out_ready    (1'b1),
    .out_valid    (),
    .out_sop      (),
    .out_eop      (),
    .out_bytes    (),
    .out_context  (),
    .out_data     (),
    .st_slot_free ()
  );
`endif

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int unsigned length   [CHAINS];
  bit          inverted [CHAINS];
  bit          listed   [CHAINS];
  int          failures = 0;

  // Lines of "chain flops inverted", written by scripts/scan_trace.py. A
  // line is taken only if it is known and prints back to the same text,
  // because Icarus reads x and z digits in %d and keeps them in an int.
  task automatic read_table(string path);
    int    file;
    string line;
    int    chain;
    int    flops;
    int    polarity;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  cannot open chain table '%s'", path);
      failures++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if ($sscanf(line, "%d %d %d", chain, flops, polarity) != 3 || $isunknown({chain, flops, polarity})
          || $sformatf("%0d %0d %0d", chain, flops, polarity) != line) begin
        $display("FAIL  unreadable line '%s' in chain table '%s'", line, path);
        failures++;
        continue;
      end
      if (chain < 0 || chain >= CHAINS || listed[chain] || flops < 1 || flops > MAX_LENGTH
          || polarity < 0 || polarity > 1) begin
        $display("FAIL  bad table entry '%s'", line);
        failures++;
        continue;
      end
      listed[chain]   = 1'b1;
      length[chain]   = flops;
      inverted[chain] = polarity[0];
    end
    $fclose(file);

    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) begin
        $display("FAIL  chain %0d is missing from the table", k);
        failures++;
      end
    end
  endtask

  // ==========================================================================
  // Sequence source
  // ==========================================================================

  // xorshift32, so that both simulators give the same bits for one seed
  int unsigned state;

  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int k = 0; k < CHAINS; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      bits[k] = state[31];
    end
    return bits;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // After edge e (counted from 1) scan_out of a chain of L flops carries
  // the bit driven before edge e - L + 1, so it is sampled on the falling
  // edge that follows. Each chain is compared from its own length to the
  // last edge, which is at least MARGIN bits.
  logic [CHAINS-1:0] sent [];
  int unsigned       compared   [CHAINS];
  int unsigned       mismatches [CHAINS];
  int unsigned       unknowns   [CHAINS];
  int                first_bad  [CHAINS];

  task automatic shift_and_compare(int unsigned seed);
    int unsigned       longest;
    int unsigned       cycles;
    logic [CHAINS-1:0] word;
    logic              expected;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > longest) longest = length[k];
      first_bad[k] = -1;
    end
    cycles = longest + MARGIN;
    sent   = new[cycles + 1];
    $display("scan_flush_tb: %0d chains, seed %0d, %0d shift cycles", CHAINS, seed, cycles);

    rst_n   = 1'b1;
    scan_en = 1'b1;
    scan_in = next_bits();
    sent[0] = scan_in;

    for (int unsigned edges = 1; edges <= cycles; edges++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edges < length[k]) continue;
        word     = sent[edges - length[k]];
        expected = word[k] ^ inverted[k];
        compared[k]++;
        if ($isunknown(scan_out[k])) unknowns[k]++;
        if (scan_out[k] !== expected) begin
          mismatches[k]++;
          if (first_bad[k] < 0) first_bad[k] = edges - length[k];
        end
      end
      scan_in     = next_bits();
      sent[edges] = scan_in;
    end
  endtask

  task automatic report_chains();
    int    failing = 0;
    string chain;
    for (int k = 0; k < CHAINS; k++) begin
      chain = $sformatf("chain %2d  %5d flops  %s  %5d bits compared", k, length[k],
                        inverted[k] ? "inverted" : "direct  ", compared[k]);
      if (mismatches[k] == 0 && compared[k] >= MARGIN) begin
        $display("pass  %s", chain);
      end else begin
        $display("FAIL  %s, %0d wrong, %0d unknown, first at bit %0d", chain, mismatches[k],
                 unknowns[k], first_bad[k]);
        failing++;
      end
    end
    failures += failing;
    $display("scan_flush_tb: %0d of %0d chains failing", failing, CHAINS);
  endtask

  initial begin
    string       path;
    int unsigned seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = (seed == 0) ? 32'h1 : seed;
    if ($value$plusargs("chains=%s", path)) begin
      read_table(path);
    end else begin
      $display("FAIL  no +chains=FILE given");
      failures++;
    end

    // A bad table stops the run before the shift
    if (failures == 0) begin
      shift_and_compare(seed);
      report_chains();
    end
    $display("scan_flush: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

// ============================================================================
// Clock gate model
// ============================================================================

// The Liberty reader leaves out clock gate cells, so the gate is modelled
// here: the enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
