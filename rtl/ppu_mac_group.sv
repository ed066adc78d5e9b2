// Four multiply-accumulates of the decision network behind one clock gate.
// The group registers its four bytes of the weight word, the input byte and
// the step flags beside its MACs, then carries the flags along with the data.
// In layer 2 it sums its four products into one group sum, the first stage of
// the layer-2 adder tree.
module ppu_mac_group (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic [31:0] weight_slice,
  input  logic [7:0]  feature,
  input  logic        layer1,
  input  logic        layer2,
  input  logic        last,
  input  logic        bias_load,
  input  logic [63:0] bias_word,
  input  logic [4:0]  shift,
  output logic [18:0] group_sum
);

  logic gated_clk;

  ppu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // operands beside the group
  // The class shift is copied here as well, so its wide fanout into the four
  // shifters stays inside the group. It changes well before its first use.
  logic [31:0] weight_register;
  logic [7:0]  feature_register;
  logic [4:0]  shift_register;

  always_ff @(posedge gated_clk) begin
    weight_register <= weight_slice;
    feature_register <= feature;
    shift_register <= shift;
  end

  // step flags
  // The accumulators are preloaded in each finish step and once more in the
  // cycle after the group's layer-1 biases are loaded, for the first node of
  // a class.
  logic layer1_multiply;
  logic layer2_multiply;
  logic last_multiply;
  logic bias_loaded;
  logic layer1_accumulate;
  logic last_accumulate;
  logic finish;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      layer1_multiply <= 1'b0;
      layer2_multiply <= 1'b0;
      last_multiply <= 1'b0;
      bias_loaded <= 1'b0;
      layer1_accumulate <= 1'b0;
      last_accumulate <= 1'b0;
      finish <= 1'b0;
    end else begin
      layer1_multiply <= layer1;
      layer2_multiply <= layer2;
      last_multiply <= last;
      bias_loaded <= bias_load;
      layer1_accumulate <= layer1_multiply;
      last_accumulate <= last_multiply;
      finish <= last_accumulate;
    end
  end

  // four MACs
  logic [16:0] product_sum [4];
  logic [16:0] product_carry [4];

  for (genvar m = 0; m < 4; m++) begin : g_mac
    logic [16:0] sum;
    logic [16:0] carry;

    ppu_mac u_mac (
      .clk           (gated_clk),
      .weight        (weight_register[8 * m +: 8]),
      .feature       (feature_register),
      .layer2        (layer2_multiply),
      .accumulate    (layer1_accumulate),
      .finish        (finish),
      .preload       (finish | bias_loaded),
      .bias_load     (bias_load),
      .bias_value    (bias_word[16 * m +: 16]),
      .shift         (shift_register),
      .product_sum   (sum),
      .product_carry (carry)
    );

    assign product_sum[m] = sum;
    assign product_carry[m] = carry;
  end

  // group sum of four products
  // Every operand is nonnegative and the total, the four products plus
  // 4 * 2^16, is below 2^19, so the carry-save tree loses no bit.
  function automatic logic [37:0] compress_products(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[17:0] & b[17:0]) | (a[17:0] & c[17:0]) | (b[17:0] & c[17:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [18:0] operands [8];
  logic [37:0] level1 [2];
  logic [37:0] level2 [2];
  logic [37:0] level3;
  logic [37:0] level4;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      operands[2 * m] = {2'b0, product_sum[m]};
      operands[2 * m + 1] = {2'b0, product_carry[m]};
    end
  end

  assign level1[0] = compress_products(operands[0], operands[1], operands[2]);
  assign level1[1] = compress_products(operands[3], operands[4], operands[5]);
  assign level2[0] = compress_products(level1[0][18:0], level1[0][37:19], level1[1][18:0]);
  assign level2[1] = compress_products(level1[1][37:19], operands[6], operands[7]);
  assign level3 = compress_products(level2[0][18:0], level2[0][37:19], level2[1][18:0]);
  assign level4 = compress_products(level3[18:0], level3[37:19], level2[1][37:19]);

  always_ff @(posedge gated_clk) begin
    group_sum <= level4[18:0] + level4[37:19];
  end

endmodule
