// ============================================================================
// swell_demod.sv
// Chip top with pad ring and core
// ============================================================================

module swell_demod (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic [11:0] smp_data,
  output logic        smp_credit,
  output logic        res_clk,
  output logic [7:0]  res_data,
  input  logic        res_ready,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        pps,
  output logic        irq,
  output logic        ovf,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Core-side nets
  // --------------------------------------------------------------------------

  logic        core_clk_core;
  logic        smp_clk_core;
  logic [11:0] smp_data_core;
  logic        smp_credit_core;
  logic        res_clk_core;
  logic [7:0]  res_data_core;
  logic        res_ready_core;
  logic        rst_n_core;
  logic        scan_en_core;
  logic        test_mode_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;
  logic        pps_core;
  logic        irq_core;
  logic        ovf_core;
  logic        busy_core;

  // --------------------------------------------------------------------------
  // West signal pads
  // --------------------------------------------------------------------------

  pad_in u_pad_core_clk (
    .pad  (core_clk),
    .core (core_clk_core)
  );

  pad_in u_pad_smp_clk (
    .pad  (smp_clk),
    .core (smp_clk_core)
  );

  pad_in u_pad_smp_data_0 (
    .pad  (smp_data[0]),
    .core (smp_data_core[0])
  );

  pad_in u_pad_smp_data_1 (
    .pad  (smp_data[1]),
    .core (smp_data_core[1])
  );

  pad_in u_pad_smp_data_2 (
    .pad  (smp_data[2]),
    .core (smp_data_core[2])
  );

  pad_in u_pad_smp_data_3 (
    .pad  (smp_data[3]),
    .core (smp_data_core[3])
  );

  pad_in u_pad_smp_data_4 (
    .pad  (smp_data[4]),
    .core (smp_data_core[4])
  );

  pad_in u_pad_smp_data_5 (
    .pad  (smp_data[5]),
    .core (smp_data_core[5])
  );

  pad_in u_pad_smp_data_6 (
    .pad  (smp_data[6]),
    .core (smp_data_core[6])
  );

  pad_in u_pad_smp_data_7 (
    .pad  (smp_data[7]),
    .core (smp_data_core[7])
  );

  pad_in u_pad_smp_data_8 (
    .pad  (smp_data[8]),
    .core (smp_data_core[8])
  );

  pad_in u_pad_smp_data_9 (
    .pad  (smp_data[9]),
    .core (smp_data_core[9])
  );

  pad_in u_pad_smp_data_10 (
    .pad  (smp_data[10]),
    .core (smp_data_core[10])
  );

  pad_in u_pad_smp_data_11 (
    .pad  (smp_data[11]),
    .core (smp_data_core[11])
  );

  pad_out u_pad_smp_credit (
    .core (smp_credit_core),
    .pad  (smp_credit)
  );

  // --------------------------------------------------------------------------
  // North signal pads
  // --------------------------------------------------------------------------

  pad_out u_pad_res_clk (
    .core (res_clk_core),
    .pad  (res_clk)
  );

  pad_out u_pad_res_data_0 (
    .core (res_data_core[0]),
    .pad  (res_data[0])
  );

  pad_out u_pad_res_data_1 (
    .core (res_data_core[1]),
    .pad  (res_data[1])
  );

  pad_out u_pad_res_data_2 (
    .core (res_data_core[2]),
    .pad  (res_data[2])
  );

  pad_out u_pad_res_data_3 (
    .core (res_data_core[3]),
    .pad  (res_data[3])
  );

  pad_out u_pad_res_data_4 (
    .core (res_data_core[4]),
    .pad  (res_data[4])
  );

  pad_out u_pad_res_data_5 (
    .core (res_data_core[5]),
    .pad  (res_data[5])
  );

  pad_out u_pad_res_data_6 (
    .core (res_data_core[6]),
    .pad  (res_data[6])
  );

  pad_out u_pad_res_data_7 (
    .core (res_data_core[7]),
    .pad  (res_data[7])
  );

  pad_in u_pad_res_ready (
    .pad  (res_ready),
    .core (res_ready_core)
  );

  // --------------------------------------------------------------------------
  // South signal pads
  // --------------------------------------------------------------------------

  pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  pad_in u_pad_scan_in_0 (
    .pad  (scan_in[0]),
    .core (scan_in_core[0])
  );

  pad_in u_pad_scan_in_1 (
    .pad  (scan_in[1]),
    .core (scan_in_core[1])
  );

  pad_in u_pad_scan_in_2 (
    .pad  (scan_in[2]),
    .core (scan_in_core[2])
  );

  pad_in u_pad_scan_in_3 (
    .pad  (scan_in[3]),
    .core (scan_in_core[3])
  );

  pad_out u_pad_scan_out_0 (
    .core (scan_out_core[0]),
    .pad  (scan_out[0])
  );

  pad_out u_pad_scan_out_1 (
    .core (scan_out_core[1]),
    .pad  (scan_out[1])
  );

  pad_out u_pad_scan_out_2 (
    .core (scan_out_core[2]),
    .pad  (scan_out[2])
  );

  pad_out u_pad_scan_out_3 (
    .core (scan_out_core[3]),
    .pad  (scan_out[3])
  );

  // --------------------------------------------------------------------------
  // East signal pads
  // --------------------------------------------------------------------------

  pad_in u_pad_pps (
    .pad  (pps),
    .core (pps_core)
  );

  pad_out u_pad_irq (
    .core (irq_core),
    .pad  (irq)
  );

  pad_out u_pad_ovf (
    .core (ovf_core),
    .pad  (ovf)
  );

  pad_out u_pad_busy (
    .core (busy_core),
    .pad  (busy)
  );

  // --------------------------------------------------------------------------
  // Supply pads
  // --------------------------------------------------------------------------

  // Supply pads have no signal pins, so they are kept by attribute. Their
  // names carry the side (w, n, s, e) for the floorplan to place them.

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e2 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------

  swell_core u_core (
    .core_clk   (core_clk_core),
    .smp_clk    (smp_clk_core),
    .smp_data   (smp_data_core),
    .smp_credit (smp_credit_core),
    .res_clk    (res_clk_core),
    .res_data   (res_data_core),
    .res_ready  (res_ready_core),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core),
    .pps        (pps_core),
    .irq        (irq_core),
    .ovf        (ovf_core),
    .busy       (busy_core)
  );

endmodule
