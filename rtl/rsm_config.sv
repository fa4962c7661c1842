// ============================================================================
// rsm_config.sv: configuration cell decode and ENABLE register
// ============================================================================

module rsm_config (
  input  logic         core_clk,
  input  logic         rst_n,

  // Captured beat
  input  logic         beat_valid,
  input  logic         beat_sop,
  input  logic [255:0] beat_data,
  input  logic [7:0]   beat_par,

  // Slice side
  output logic         forward,
  output logic [7:0]   enable
);

  logic [7:0] lane_ok;
  logic       beat_ok;
  logic       config_start;
  logic       config_beat1;
  logic       config_beat2;
  logic       apply;
  logic       expect_beat1_q;
  logic       expect_beat2_q;
  logic       hit_q;
  logic [7:0] value_q;
  logic [7:0] enable_q;

  // Lane parity
  always_comb begin
    for (int lane = 0; lane < rsm_pkg::PAR_BITS; lane++) begin
      lane_ok[lane] = ~^{beat_data[32*lane +: 32], beat_par[lane]};
    end
  end

  assign beat_ok = &lane_ok;

  // Cell framing
  assign config_start = beat_valid & beat_sop & beat_ok & beat_data[rsm_pkg::HDR_CONFIG];
  assign config_beat1 = beat_valid & ~beat_sop & expect_beat1_q;
  assign config_beat2 = beat_valid & ~beat_sop & expect_beat2_q;
  assign apply        = config_beat2 & beat_ok & hit_q;

  assign forward = ~(config_start | config_beat1 | config_beat2);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      expect_beat1_q <= 1'b0;
      expect_beat2_q <= 1'b0;
    end else begin
      expect_beat1_q <= config_start;
      expect_beat2_q <= config_beat1;
    end
  end

  // Address match and parity of the beats so far
  always_ff @(posedge core_clk) begin
    if (config_start) begin
      hit_q   <= beat_data[rsm_pkg::HDR_ADDRESS_LSB +: 8] == rsm_pkg::REG_ENABLE;
      value_q <= beat_data[rsm_pkg::CFG_DATA_LSB +: 8];
    end else if (config_beat1) begin
      hit_q   <= hit_q & beat_ok;
    end
  end

  // ENABLE register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_q <= 8'hFF;
    end else if (apply) begin
      enable_q <= value_q;
    end
  end

  assign enable = enable_q;

endmodule
