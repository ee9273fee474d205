// Reset synchronizer, asserted at once and released after two clock edges
module sdu_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the reset pin controls every flop directly
  sdu_reset_mux u_bypass (
    .reset_n_functional (second_stage),
    .reset_n_test       (reset_n_in),
    .select_test        (test_mode),
    .reset_n_out        (reset_n_out)
  );

endmodule
