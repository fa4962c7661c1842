// ============================================================================
// rsm_top.sv: egress cell reassembly engine
// ============================================================================

module rsm_top (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [511:0] eg_data,
  output logic [6:0]   eg_bytes,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [1:0]   eg_slice,
  output logic [2:0]   eg_context
);

  logic [3:0]        slice_rst_n;
  logic              rx_rst_n;
  logic              control_rst_n;
  logic              egress_rst_n;

  logic [3:0]        macro_valid;
  logic [3:0]        macro_sop;
  logic [3:0][255:0] macro_data;
  logic [3:0][7:0]   macro_par;
  logic [63:0]       fc_slot_free;

  logic [3:0]        capture_valid;
  logic [3:0]        capture_sop;
  logic [3:0][255:0] capture_data;
  logic [3:0][7:0]   capture_par;
  logic [3:0]        forward;

  logic [3:0]        in_valid;
  logic [3:0]        in_sop;
  logic [3:0][255:0] in_data;
  logic [3:0][7:0]   in_par;
  logic [3:0][7:0]   cfg_enable;
  logic [63:0]       st_slot_free;

  logic [3:0]        out_valid;
  logic [3:0]        out_ready;
  logic [3:0]        out_sop;
  logic [3:0]        out_eop;
  logic [3:0][5:0]   out_bytes;
  logic [3:0][2:0]   out_context;
  logic [3:0][255:0] out_data;

  logic [11:0]       slice_scan_in;
  logic [11:0]       slice_scan_out;

  // --------------------------------------------------------------------------
  // Reset tree
  // --------------------------------------------------------------------------

  rsm_reset u_reset (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .slice_rst_n   (slice_rst_n),
    .rx_rst_n      (rx_rst_n),
    .control_rst_n (control_rst_n),
    .egress_rst_n  (egress_rst_n)
  );

  // --------------------------------------------------------------------------
  // Receive macro
  // --------------------------------------------------------------------------

  serdes_rx u_serdes_rx (
    .clk          (core_clk),
    .rx0_valid    (macro_valid[0]),
    .rx0_sop      (macro_sop[0]),
    .rx0_data     (macro_data[0]),
    .rx0_par      (macro_par[0]),
    .rx1_valid    (macro_valid[1]),
    .rx1_sop      (macro_sop[1]),
    .rx1_data     (macro_data[1]),
    .rx1_par      (macro_par[1]),
    .rx2_valid    (macro_valid[2]),
    .rx2_sop      (macro_sop[2]),
    .rx2_data     (macro_data[2]),
    .rx2_par      (macro_par[2]),
    .rx3_valid    (macro_valid[3]),
    .rx3_sop      (macro_sop[3]),
    .rx3_data     (macro_data[3]),
    .rx3_par      (macro_par[3]),
    .fc_slot_free (fc_slot_free)
  );

  // --------------------------------------------------------------------------
  // Receive band and configuration
  // --------------------------------------------------------------------------

  rsm_rx u_rx0 (
    .core_clk      (core_clk),
    .rst_n         (rx_rst_n),
    .macro_valid   (macro_valid[0]),
    .macro_sop     (macro_sop[0]),
    .macro_data    (macro_data[0]),
    .macro_par     (macro_par[0]),
    .capture_valid (capture_valid[0]),
    .capture_sop   (capture_sop[0]),
    .capture_data  (capture_data[0]),
    .capture_par   (capture_par[0]),
    .forward       (forward[0]),
    .slice_valid   (in_valid[0]),
    .slice_sop     (in_sop[0]),
    .slice_data    (in_data[0]),
    .slice_par     (in_par[0])
  );

  rsm_config u_config0 (
    .core_clk   (core_clk),
    .rst_n      (control_rst_n),
    .beat_valid (capture_valid[0]),
    .beat_sop   (capture_sop[0]),
    .beat_data  (capture_data[0]),
    .beat_par   (capture_par[0]),
    .forward    (forward[0]),
    .enable     (cfg_enable[0])
  );

  rsm_rx u_rx1 (
    .core_clk      (core_clk),
    .rst_n         (rx_rst_n),
    .macro_valid   (macro_valid[1]),
    .macro_sop     (macro_sop[1]),
    .macro_data    (macro_data[1]),
    .macro_par     (macro_par[1]),
    .capture_valid (capture_valid[1]),
    .capture_sop   (capture_sop[1]),
    .capture_data  (capture_data[1]),
    .capture_par   (capture_par[1]),
    .forward       (forward[1]),
    .slice_valid   (in_valid[1]),
    .slice_sop     (in_sop[1]),
    .slice_data    (in_data[1]),
    .slice_par     (in_par[1])
  );

  rsm_config u_config1 (
    .core_clk   (core_clk),
    .rst_n      (control_rst_n),
    .beat_valid (capture_valid[1]),
    .beat_sop   (capture_sop[1]),
    .beat_data  (capture_data[1]),
    .beat_par   (capture_par[1]),
    .forward    (forward[1]),
    .enable     (cfg_enable[1])
  );

  rsm_rx u_rx2 (
    .core_clk      (core_clk),
    .rst_n         (rx_rst_n),
    .macro_valid   (macro_valid[2]),
    .macro_sop     (macro_sop[2]),
    .macro_data    (macro_data[2]),
    .macro_par     (macro_par[2]),
    .capture_valid (capture_valid[2]),
    .capture_sop   (capture_sop[2]),
    .capture_data  (capture_data[2]),
    .capture_par   (capture_par[2]),
    .forward       (forward[2]),
    .slice_valid   (in_valid[2]),
    .slice_sop     (in_sop[2]),
    .slice_data    (in_data[2]),
    .slice_par     (in_par[2])
  );

  rsm_config u_config2 (
    .core_clk   (core_clk),
    .rst_n      (control_rst_n),
    .beat_valid (capture_valid[2]),
    .beat_sop   (capture_sop[2]),
    .beat_data  (capture_data[2]),
    .beat_par   (capture_par[2]),
    .forward    (forward[2]),
    .enable     (cfg_enable[2])
  );

  rsm_rx u_rx3 (
    .core_clk      (core_clk),
    .rst_n         (rx_rst_n),
    .macro_valid   (macro_valid[3]),
    .macro_sop     (macro_sop[3]),
    .macro_data    (macro_data[3]),
    .macro_par     (macro_par[3]),
    .capture_valid (capture_valid[3]),
    .capture_sop   (capture_sop[3]),
    .capture_data  (capture_data[3]),
    .capture_par   (capture_par[3]),
    .forward       (forward[3]),
    .slice_valid   (in_valid[3]),
    .slice_sop     (in_sop[3]),
    .slice_data    (in_data[3]),
    .slice_par     (in_par[3])
  );

  rsm_config u_config3 (
    .core_clk   (core_clk),
    .rst_n      (control_rst_n),
    .beat_valid (capture_valid[3]),
    .beat_sop   (capture_sop[3]),
    .beat_data  (capture_data[3]),
    .beat_par   (capture_par[3]),
    .forward    (forward[3]),
    .enable     (cfg_enable[3])
  );

  // --------------------------------------------------------------------------
  // Slot status
  // --------------------------------------------------------------------------

  rsm_status u_status (
    .core_clk     (core_clk),
    .rst_n        (control_rst_n),
    .slot_free    (st_slot_free),
    .fc_slot_free (fc_slot_free)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  rsm_slice u_slice0 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2:0]),
    .scan_out     (slice_scan_out[2:0]),
    .in_valid     (in_valid[0]),
    .in_sop       (in_sop[0]),
    .in_data      (in_data[0]),
    .in_par       (in_par[0]),
    .cfg_enable   (cfg_enable[0]),
    .st_slot_free (st_slot_free[15:0]),
    .out_valid    (out_valid[0]),
    .out_ready    (out_ready[0]),
    .out_data     (out_data[0]),
    .out_bytes    (out_bytes[0]),
    .out_sop      (out_sop[0]),
    .out_eop      (out_eop[0]),
    .out_context  (out_context[0])
  );

  rsm_slice u_slice1 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[5:3]),
    .scan_out     (slice_scan_out[5:3]),
    .in_valid     (in_valid[1]),
    .in_sop       (in_sop[1]),
    .in_data      (in_data[1]),
    .in_par       (in_par[1]),
    .cfg_enable   (cfg_enable[1]),
    .st_slot_free (st_slot_free[31:16]),
    .out_valid    (out_valid[1]),
    .out_ready    (out_ready[1]),
    .out_data     (out_data[1]),
    .out_bytes    (out_bytes[1]),
    .out_sop      (out_sop[1]),
    .out_eop      (out_eop[1]),
    .out_context  (out_context[1])
  );

  rsm_slice u_slice2 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[8:6]),
    .scan_out     (slice_scan_out[8:6]),
    .in_valid     (in_valid[2]),
    .in_sop       (in_sop[2]),
    .in_data      (in_data[2]),
    .in_par       (in_par[2]),
    .cfg_enable   (cfg_enable[2]),
    .st_slot_free (st_slot_free[47:32]),
    .out_valid    (out_valid[2]),
    .out_ready    (out_ready[2]),
    .out_data     (out_data[2]),
    .out_bytes    (out_bytes[2]),
    .out_sop      (out_sop[2]),
    .out_eop      (out_eop[2]),
    .out_context  (out_context[2])
  );

  rsm_slice u_slice3 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[11:9]),
    .scan_out     (slice_scan_out[11:9]),
    .in_valid     (in_valid[3]),
    .in_sop       (in_sop[3]),
    .in_data      (in_data[3]),
    .in_par       (in_par[3]),
    .cfg_enable   (cfg_enable[3]),
    .st_slot_free (st_slot_free[63:48]),
    .out_valid    (out_valid[3]),
    .out_ready    (out_ready[3]),
    .out_data     (out_data[3]),
    .out_bytes    (out_bytes[3]),
    .out_sop      (out_sop[3]),
    .out_eop      (out_eop[3]),
    .out_context  (out_context[3])
  );

  // --------------------------------------------------------------------------
  // Slice chain stages
  // --------------------------------------------------------------------------

  rsm_scan_stage u_scan_stage (
    .core_clk  (core_clk),
    .pin_in    (scan_in[11:0]),
    .slice_in  (slice_scan_in),
    .slice_out (slice_scan_out),
    .pin_out   (scan_out[11:0])
  );

  // The top's own chains are stitched at scan insertion.
  assign scan_out[15:12] = '0;

  // --------------------------------------------------------------------------
  // Egress band
  // --------------------------------------------------------------------------

  rsm_egress u_egress (
    .core_clk      (core_clk),
    .rst_n         (egress_rst_n),
    .scan_en       (scan_en),
    .slice_valid   (out_valid),
    .slice_sop     (out_sop),
    .slice_eop     (out_eop),
    .slice_bytes   (out_bytes),
    .slice_context (out_context),
    .slice_data    (out_data),
    .slice_ready   (out_ready),
    .eg_ready      (eg_ready),
    .eg_valid      (eg_valid),
    .eg_sop        (eg_sop),
    .eg_eop        (eg_eop),
    .eg_bytes      (eg_bytes),
    .eg_slice      (eg_slice),
    .eg_context    (eg_context),
    .eg_data       (eg_data)
  );

endmodule
