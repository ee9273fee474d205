// Unsigned 26x32 multiplier in three stages. The last stage either registers the product or subtracts it from
// the previous result, so a pair of products such as M0*Mxx then Mx*Mx leaves M0*Mxx - Mx*Mx one cycle after
// the second product. Results are 54-bit two's complement, exact while every product stays below 2^52.
module sdu_multiplier (
  input  logic        clock,
  input  logic [25:0] multiplicand,
  input  logic [31:0] multiplier,
  input  logic        subtract,
  output logic [53:0] result
);

  logic [33:0] partial [3];
  logic [29:0] partial_top;
  logic [33:0] partial_stage [3];
  logic [29:0] partial_top_stage;
  logic        subtract_stage1;

  logic [41:0] low_sum;
  logic [37:0] high_sum;
  logic [41:0] low_sum_stage;
  logic [37:0] high_sum_stage;
  logic        subtract_stage2;

  logic [53:0] product;

  // Stage 1: one partial product per multiplier byte
  // The top byte's product lands at bit 24, so its bits above 29 fall outside the 54-bit result.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      partial[i] = multiplicand * multiplier[8*i +: 8];
    end
  end

  assign partial_top = multiplicand * multiplier[31:24];

  always_ff @(posedge clock) begin
    for (int i = 0; i < 3; i++) begin
      partial_stage[i] <= partial[i];
    end
    partial_top_stage <= partial_top;
    subtract_stage1 <= subtract;
  end

  // Stage 2: pairs of partial products
  assign low_sum = {8'd0, partial_stage[0]} + {partial_stage[1], 8'd0};
  assign high_sum = {4'd0, partial_stage[2]} + {partial_top_stage, 8'd0};

  always_ff @(posedge clock) begin
    low_sum_stage <= low_sum;
    high_sum_stage <= high_sum;
    subtract_stage2 <= subtract_stage1;
  end

  // Stage 3: product, or previous result less the product
  assign product = {12'd0, low_sum_stage} + {high_sum_stage, 16'd0};

  always_ff @(posedge clock) begin
    if (subtract_stage2) begin
      result <= result - product;
    end else begin
      result <= product;
    end
  end

endmodule
