// Reset multiplexer on one kit cell, so that test mode's bypass stays one cell on the reset path
module sdu_reset_mux (
  input  logic reset_n_functional,
  input  logic reset_n_test,
  input  logic select_test,
  output logic reset_n_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (reset_n_functional),
    .A1 (reset_n_test),
    .S  (select_test),
    .X  (reset_n_out)
  );

endmodule
