// ============================================================================
// serdes_rx.sv: behavioural model of the receive macro
// ============================================================================

`timescale 1ns/1ps

module serdes_rx (
  input  logic         clk,
  output logic         rx0_valid,
  output logic         rx0_sop,
  output logic [255:0] rx0_data,
  output logic [7:0]   rx0_par,
  output logic         rx1_valid,
  output logic         rx1_sop,
  output logic [255:0] rx1_data,
  output logic [7:0]   rx1_par,
  output logic         rx2_valid,
  output logic         rx2_sop,
  output logic [255:0] rx2_data,
  output logic [7:0]   rx2_par,
  output logic         rx3_valid,
  output logic         rx3_sop,
  output logic [255:0] rx3_data,
  output logic [7:0]   rx3_par,
  input  logic [63:0]  fc_slot_free
);

  rsm_tb_pkg::beat_set_t beats;

  initial begin
    {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
    {rx0_sop, rx1_sop, rx2_sop, rx3_sop}         = '0;
    {rx0_data, rx1_data, rx2_data, rx3_data}     = '0;
    {rx0_par, rx1_par, rx2_par, rx3_par}         = '0;
  end

  always @(posedge clk) begin
    beats = rsm_tb_pkg::macro_edge(fc_slot_free);
    // Launch at the latest time, 578 ps after the edge
    #0.578;
    {rx0_valid, rx0_sop, rx0_data, rx0_par} = beats[0];
    {rx1_valid, rx1_sop, rx1_data, rx1_par} = beats[1];
    {rx2_valid, rx2_sop, rx2_data, rx2_par} = beats[2];
    {rx3_valid, rx3_sop, rx3_data, rx3_par} = beats[3];
  end

endmodule
