module reset_mux (
  input  logic func_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  // Kit cell, so that synthesis builds no glitching gate mux on a reset
  sg13g2_mux2_2 u_mux (
    .A0 (func_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
