// One INT8 multiply-accumulate of the decision network. The multiply stage
// reduces the Baugh-Wooley partial products of weight and operand to a sum
// and a carry vector, which are registered. In layer 1 the accumulate stage
// adds them to a 24-bit accumulator, which is preloaded with the bias, and
// the finish step rounds, shifts, saturates and rectifies it into the hidden
// register. In layer 2 the operand is the hidden value and the two vectors
// feed the group's adder tree instead.
module ppu_mac (
  input  logic        clk,
  input  logic [7:0]  weight,
  input  logic [7:0]  feature,
  input  logic        layer2,
  input  logic        accumulate,
  input  logic        finish,
  input  logic        preload,
  input  logic        bias_load,
  input  logic [15:0] bias_value,
  input  logic [4:0]  shift,
  output logic [16:0] product_sum,
  output logic [16:0] product_carry
);

  logic [6:0]  hidden;
  logic [15:0] bias;
  logic [23:0] accumulator;

  // 3:2 compressor on whole vectors
  function automatic logic [33:0] compress_rows(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    logic [16:0] sum;
    logic [16:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]), 1'b0};
    return {carry, sum};
  endfunction

  // operand select
  logic [7:0] operand;

  assign operand = layer2 ? {1'b0, hidden} : feature;

  // partial products
  // The rows hold the signed product minus 2^15 plus 2^8, and the constant row
  // adds 2^15 + 2^8, so sum plus carry is the product plus 2^16. Every row is
  // nonnegative and the total stays below 2^17, so no carry is lost at bit 16.
  logic [16:0] rows [9];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rows[j] = '0;
      for (int i = 0; i < 8; i++) begin
        rows[j][i + j] = (weight[i] & operand[j]) ^ ((i == 7) != (j == 7));
      end
    end
    rows[8] = 17'h08100;
  end

  // Wallace reduction, nine rows to two
  logic [33:0] level1 [3];
  logic [33:0] level2 [2];
  logic [33:0] level3;
  logic [33:0] level4;

  assign level1[0] = compress_rows(rows[0], rows[1], rows[2]);
  assign level1[1] = compress_rows(rows[3], rows[4], rows[5]);
  assign level1[2] = compress_rows(rows[6], rows[7], rows[8]);
  assign level2[0] = compress_rows(level1[0][16:0], level1[0][33:17], level1[1][16:0]);
  assign level2[1] = compress_rows(level1[1][33:17], level1[2][16:0], level1[2][33:17]);
  assign level3 = compress_rows(level2[0][16:0], level2[0][33:17], level2[1][16:0]);
  assign level4 = compress_rows(level3[16:0], level3[33:17], level2[1][33:17]);

  always_ff @(posedge clk) begin
    product_sum <= level4[16:0];
    product_carry <= level4[33:17];
  end

  // accumulate stage
  // Each product arrives with 2^16 on top, so the accumulator is preloaded with
  // the bias minus 12 * 2^16 and is exact modulo 2^24 after the twelfth input.
  // The preload comes in the finish step, after the value is read, so the
  // select sits after the adder rather than in front of it.
  logic [23:0] start_value;
  logic [23:0] merged_sum;
  logic [23:0] merged_carry;

  assign start_value = {bias[15] ? 8'hF3 : 8'hF4, bias};
  assign merged_sum = accumulator ^ {7'b0, product_sum} ^ {7'b0, product_carry};
  assign merged_carry = {(accumulator[22:0] & {6'b0, product_sum}) | (accumulator[22:0] & {6'b0, product_carry}) | ({6'b0, product_sum} & {6'b0, product_carry}), 1'b0};

  always_ff @(posedge clk) begin
    if (bias_load) begin
      bias <= bias_value;
    end
    if (preload) begin
      accumulator <= start_value;
    end else if (accumulate) begin
      accumulator <= merged_sum + merged_carry;
    end
  end

  // round, shift, saturate, rectify
  // Bit 0 of the shifted value is the last bit shifted out, which is the
  // half-up rounding increment.
  logic [24:0] scaled;
  logic        overflow;
  logic [7:0]  rounded;
  logic [6:0]  hidden_next;

  assign scaled = {accumulator, 1'b0} >> shift;
  assign overflow = |scaled[24:8];
  assign rounded = {1'b0, scaled[7:1]} + {7'b0, scaled[0]};

  assign hidden_next = accumulator[23] ? 7'd0 : (overflow || rounded[7]) ? 7'd127 : rounded[6:0];

  always_ff @(posedge clk) begin
    if (finish) begin
      hidden <= hidden_next;
    end
  end

endmodule
