// Clock divider by two, bypassed in test mode
module sdu_clock_div2 (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic clock_out
);

  logic divided;

  // The constraints define the divided clock on this register's output
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  sdu_clock_mux u_bypass (
    .clock_functional (divided),
    .clock_test       (clock),
    .select_test      (test_mode),
    .clock_out        (clock_out)
  );

endmodule
