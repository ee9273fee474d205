// Feature formation for one closure record in twelve cycles. Each channel has its own multiplier, which forms
// Cxx, Cyy and Cxy from six products in cycles 0 to 5, while that channel's converter takes the plain moments.
// Area and height are written as they are, and the other 22 features take the two converters' 22 places in
// cycles 0 to 10, so the last feature is written at the end of cycle 11. The record must stay in the buffer
// until the end of cycle 5.
module sdu_feature_unit (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          start,
  input  logic [19:0]   m0_0,
  input  logic [25:0]   mx_0,
  input  logic [25:0]   my_0,
  input  logic [31:0]   mxx_0,
  input  logic [31:0]   mxy_0,
  input  logic [31:0]   myy_0,
  input  logic [19:0]   m0_1,
  input  logic [25:0]   mx_1,
  input  logic [25:0]   my_1,
  input  logic [31:0]   mxx_1,
  input  logic [31:0]   mxy_1,
  input  logic [31:0]   myy_1,
  input  logic [12:0]   area,
  input  logic [6:0]    height,
  output logic          busy,
  output logic          record_done,
  output logic          near_done,
  output logic          last_write,
  output logic [575:0]  features
);

  localparam logic [3:0] LAST_PHASE = 4'd11;

  logic [3:0]  phase;
  logic        active;

  logic [25:0] multiplicand [2];
  logic [31:0] multiplier [2];
  logic        subtract [2];
  logic [25:0] multiplicand_next [2];
  logic [31:0] multiplier_next [2];
  logic        subtract_next [2];
  logic [53:0] product_result [2];

  logic [53:0] cxx_hold [2];
  logic [53:0] variance_sum [2];
  logic [53:0] shape_difference;
  logic [21:0] intensity_difference;

  logic [53:0] convert_input [2];
  logic [23:0] convert_code [2];
  logic        convert_valid;
  logic [3:0]  convert_phase;

  logic [23:0] feature [24];

  // Job sequence
  assign active = start | busy;
  assign record_done = active && (phase == 4'd5);
  assign near_done = active && (phase >= 4'd10);
  assign last_write = active && (phase == LAST_PHASE);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      phase <= 4'd0;
    end else if (active) begin
      busy <= (phase != LAST_PHASE);
      phase <= (phase == LAST_PHASE) ? 4'd0 : phase + 4'd1;
    end
  end

  // Product pairs, a subtraction on each second one
  always_comb begin
    multiplicand_next[0] = {6'd0, m0_0};
    multiplicand_next[1] = {6'd0, m0_1};
    multiplier_next[0] = mxx_0;
    multiplier_next[1] = mxx_1;
    subtract_next[0] = 1'b0;
    subtract_next[1] = 1'b0;
    case (phase)
      4'd1: begin
        multiplicand_next[0] = mx_0;
        multiplicand_next[1] = mx_1;
        multiplier_next[0] = {6'd0, mx_0};
        multiplier_next[1] = {6'd0, mx_1};
        subtract_next[0] = 1'b1;
        subtract_next[1] = 1'b1;
      end
      4'd2: begin
        multiplier_next[0] = myy_0;
        multiplier_next[1] = myy_1;
      end
      4'd3: begin
        multiplicand_next[0] = my_0;
        multiplicand_next[1] = my_1;
        multiplier_next[0] = {6'd0, my_0};
        multiplier_next[1] = {6'd0, my_1};
        subtract_next[0] = 1'b1;
        subtract_next[1] = 1'b1;
      end
      4'd4: begin
        multiplier_next[0] = mxy_0;
        multiplier_next[1] = mxy_1;
      end
      4'd5: begin
        multiplicand_next[0] = mx_0;
        multiplicand_next[1] = mx_1;
        multiplier_next[0] = {6'd0, my_0};
        multiplier_next[1] = {6'd0, my_1};
        subtract_next[0] = 1'b1;
        subtract_next[1] = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (active && (phase <= 4'd5)) begin
      for (int c = 0; c < 2; c++) begin
        multiplicand[c] <= multiplicand_next[c];
        multiplier[c] <= multiplier_next[c];
        subtract[c] <= subtract_next[c];
      end
    end
  end

  // One multiplier per channel
  generate
    for (genvar c = 0; c < 2; c++) begin : gen_channel
      sdu_multiplier u_multiplier (
        .clock        (clock),
        .multiplicand (multiplicand[c]),
        .multiplier   (multiplier[c]),
        .subtract     (subtract[c]),
        .result       (product_result[c])
      );
    end
  endgenerate

  // Cxx held for the sum and the shape difference
  always_ff @(posedge clock) begin
    if (active && (phase == 4'd5)) begin
      cxx_hold[0] <= product_result[0];
      cxx_hold[1] <= product_result[1];
    end
    if (active && (phase == 4'd7)) begin
      variance_sum[0] <= cxx_hold[0] + product_result[0];
      variance_sum[1] <= cxx_hold[1] + product_result[1];
      shape_difference <= cxx_hold[0] - product_result[0];
    end
    if (start) begin
      intensity_difference <= {2'b00, m0_0} - {2'b00, m0_1};
    end
  end

  // Converter inputs by cycle
  // Cxx, Cyy and Cxy stand at the multiplier outputs in cycles 5, 7 and 9 alone, and Cxx is held for cycle 6.
  always_comb begin
    convert_input[0] = {28'd0, mx_0};
    convert_input[1] = {28'd0, mx_1};
    case (phase)
      4'd1: begin
        convert_input[0] = {28'd0, my_0};
        convert_input[1] = {28'd0, my_1};
      end
      4'd2: begin
        convert_input[0] = {22'd0, mxx_0};
        convert_input[1] = {22'd0, mxx_1};
      end
      4'd3: begin
        convert_input[0] = {22'd0, mxy_0};
        convert_input[1] = {22'd0, mxy_1};
      end
      4'd4: begin
        convert_input[0] = {22'd0, myy_0};
        convert_input[1] = {22'd0, myy_1};
      end
      4'd5: begin
        convert_input[0] = {34'd0, m0_0};
        convert_input[1] = {34'd0, m0_1};
      end
      4'd6: begin
        convert_input[0] = cxx_hold[0];
        convert_input[1] = cxx_hold[1];
      end
      4'd7, 4'd9: begin
        convert_input[0] = product_result[0];
        convert_input[1] = product_result[1];
      end
      4'd8: begin
        convert_input[0] = variance_sum[0];
        convert_input[1] = variance_sum[1];
      end
      4'd10: begin
        convert_input[0] = shape_difference;
        convert_input[1] = {{32{intensity_difference[21]}}, intensity_difference};
      end
      default: begin
      end
    endcase
  end

  generate
    for (genvar c = 0; c < 2; c++) begin : gen_converter
      sdu_float24 #(
        .WIDTH (54)
      ) u_converter (
        .clock (clock),
        .value (convert_input[c]),
        .code  (convert_code[c])
      );
    end
  endgenerate

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      convert_valid <= 1'b0;
      convert_phase <= 4'd0;
    end else begin
      convert_valid <= active;
      convert_phase <= phase;
    end
  end

  // Feature writes, one cycle after each conversion starts
  always_ff @(posedge clock) begin
    if (start) begin
      feature[20] <= {11'd0, area};
      feature[21] <= {17'd0, height};
    end
    if (convert_valid) begin
      case (convert_phase)
        4'd0: begin
          feature[1] <= convert_code[0];
          feature[11] <= convert_code[1];
        end
        4'd1: begin
          feature[2] <= convert_code[0];
          feature[12] <= convert_code[1];
        end
        4'd2: begin
          feature[3] <= convert_code[0];
          feature[13] <= convert_code[1];
        end
        4'd3: begin
          feature[4] <= convert_code[0];
          feature[14] <= convert_code[1];
        end
        4'd4: begin
          feature[5] <= convert_code[0];
          feature[15] <= convert_code[1];
        end
        4'd5: begin
          feature[0] <= convert_code[0];
          feature[10] <= convert_code[1];
        end
        4'd6: begin
          feature[6] <= convert_code[0];
          feature[16] <= convert_code[1];
        end
        4'd7: begin
          feature[7] <= convert_code[0];
          feature[17] <= convert_code[1];
        end
        4'd8: begin
          feature[9] <= convert_code[0];
          feature[19] <= convert_code[1];
        end
        4'd9: begin
          feature[8] <= convert_code[0];
          feature[18] <= convert_code[1];
        end
        4'd10: begin
          feature[23] <= convert_code[0];
          feature[22] <= convert_code[1];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      features[24*i +: 24] = feature[i];
    end
  end

endmodule
