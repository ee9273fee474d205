// Signed integer to the 24-bit order-preserving float form, two stages
module sdu_float24 #(
  parameter int WIDTH = 54
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] value,
  output logic [23:0]      code
);

  localparam int MAGNITUDE_BITS = (WIDTH < 49) ? WIDTH : 49;

  logic             negative;
  logic [WIDTH-1:0] magnitude;
  logic             saturate;
  logic [4:0]       exponent;

  logic                      negative_stage;
  logic                      saturate_stage;
  logic [4:0]                exponent_stage;
  logic [MAGNITUDE_BITS-1:0] magnitude_stage;

  logic [17:0]               shifted;
  logic [17:0]               mantissa;
  logic [23:0]               positive_code;

  // Magnitude and sign
  assign negative = value[WIDTH-1];
  assign magnitude = negative ? (~value + 1'b1) : value;

  // Values of 2^49 and more saturate
  generate
    if (WIDTH > 49) begin : gen_saturate
      assign saturate = |magnitude[WIDTH-1:49];
    end else begin : gen_no_saturate
      assign saturate = 1'b0;
    end
  endgenerate

  // Leading one at bit 18 or above sets the exponent
  always_comb begin
    exponent = 5'd0;
    for (int bit_index = 18; bit_index < MAGNITUDE_BITS; bit_index++) begin
      if (magnitude[bit_index]) begin
        exponent = 5'(bit_index - 17);
      end
    end
  end

  // Stage register
  always_ff @(posedge clock) begin
    negative_stage <= negative;
    saturate_stage <= saturate;
    exponent_stage <= exponent;
    magnitude_stage <= magnitude[MAGNITUDE_BITS-1:0];
  end

  // Mantissa by truncating shift
  assign shifted = 18'(magnitude_stage >> exponent_stage);
  assign mantissa = saturate_stage ? 18'h3FFFF : shifted;
  assign positive_code = {1'b0, (saturate_stage ? 5'd31 : exponent_stage), mantissa};

  assign code = negative_stage ? (~positive_code + 1'b1) : positive_code;

endmodule
