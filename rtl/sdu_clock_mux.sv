// Clock multiplexer on one kit cell, so that the clock path is fixed before synthesis
module sdu_clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic select_test,
  output logic clock_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clock_functional),
    .A1 (clock_test),
    .S  (select_test),
    .X  (clock_out)
  );

endmodule
