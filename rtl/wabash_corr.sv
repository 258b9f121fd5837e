module wabash_corr (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ins_mark,
  output logic       pps,
  input  logic       fe_clk,
  input  logic [1:0] fe_i,
  input  logic [1:0] fe_q,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  inout  wire  [3:0] spi_io,
  output logic       irq,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int LANES = 6;

  logic       clk_core;
  logic       rst_n_core;
  logic       ins_mark_core;
  logic       pps_core;
  logic       fe_clk_core;
  logic [1:0] fe_i_core;
  logic [1:0] fe_q_core;
  logic       spi_sclk_core;
  logic       spi_cs_n_core;
  logic [3:0] spi_io_in;
  logic [3:0] spi_io_out;
  logic [3:0] spi_io_oe;
  logic       irq_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;

  // North side
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0 ();
  sg13g2_IOPadIn      u_pad_rst_n    (.pad(rst_n),    .p2c(rst_n_core));
  sg13g2_IOPadIn      u_pad_ins_mark (.pad(ins_mark), .p2c(ins_mark_core));
  sg13g2_IOPadIn      u_pad_clk      (.pad(clk),      .p2c(clk_core));
  sg13g2_IOPadOut16mA u_pad_pps      (.pad(pps),      .c2p(pps_core));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();

  // West side
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  sg13g2_IOPadIn      u_pad_fe_clk   (.pad(fe_clk),  .p2c(fe_clk_core));
  sg13g2_IOPadIn      u_pad_fe_i1    (.pad(fe_i[1]), .p2c(fe_i_core[1]));
  sg13g2_IOPadIn      u_pad_fe_i0    (.pad(fe_i[0]), .p2c(fe_i_core[0]));
  sg13g2_IOPadIn      u_pad_fe_q1    (.pad(fe_q[1]), .p2c(fe_q_core[1]));
  sg13g2_IOPadIn      u_pad_fe_q0    (.pad(fe_q[0]), .p2c(fe_q_core[0]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w1 ();

  // East side
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  sg13g2_IOPadIn        u_pad_spi_sclk (.pad(spi_sclk),  .p2c(spi_sclk_core));
  sg13g2_IOPadIn        u_pad_spi_cs_n (.pad(spi_cs_n),  .p2c(spi_cs_n_core));
  sg13g2_IOPadInOut30mA u_pad_spi_io0  (.pad(spi_io[0]), .c2p(spi_io_out[0]), .c2p_en(spi_io_oe[0]), .p2c(spi_io_in[0]));
  sg13g2_IOPadInOut30mA u_pad_spi_io1  (.pad(spi_io[1]), .c2p(spi_io_out[1]), .c2p_en(spi_io_oe[1]), .p2c(spi_io_in[1]));
  sg13g2_IOPadInOut30mA u_pad_spi_io2  (.pad(spi_io[2]), .c2p(spi_io_out[2]), .c2p_en(spi_io_oe[2]), .p2c(spi_io_in[2]));
  sg13g2_IOPadInOut30mA u_pad_spi_io3  (.pad(spi_io[3]), .c2p(spi_io_out[3]), .c2p_en(spi_io_oe[3]), .p2c(spi_io_in[3]));
  sg13g2_IOPadOut16mA   u_pad_irq      (.pad(irq),       .c2p(irq_core));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // South side
  sg13g2_IOPadIn      u_pad_test_mode (.pad(test_mode),   .p2c(test_mode_core));
  sg13g2_IOPadIn      u_pad_scan_en   (.pad(scan_en),     .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in0  (.pad(scan_in[0]),  .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in1  (.pad(scan_in[1]),  .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in2  (.pad(scan_in[2]),  .p2c(scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in3  (.pad(scan_in[3]),  .p2c(scan_in_core[3]));
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0 ();
  sg13g2_IOPadOut16mA u_pad_scan_out0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));

  corr_core #(.LANES(LANES)) u_core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .ins_mark   (ins_mark_core),
    .pps        (pps_core),
    .fe_clk     (fe_clk_core),
    .fe_i       (fe_i_core),
    .fe_q       (fe_q_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_io_in  (spi_io_in),
    .spi_io_out (spi_io_out),
    .spi_io_oe  (spi_io_oe),
    .irq        (irq_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core)
  );

endmodule
