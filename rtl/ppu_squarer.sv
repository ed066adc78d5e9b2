// Pipelined 24-bit squarer for the aggregation stage.
// The folded partial products of the square (thirteen rows) are reduced to two rows by carry-save adders
// in the first stage, the low half of the final sum is added in the second and the high half in the third,
// so the square is registered three cycles after the operand.

module ppu_squarer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [23:0] operand,
  output logic [47:0] square
);

  function automatic logic [47:0] majority_shifted(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    majority_shifted = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic stage_clk;

  ppu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // partial products
  // Row j holds operand[j] at 2j and operand[j] & operand[i] at i+j+1 for every i above j.
  logic [23:0][47:0] partial;

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      partial[j] = '0;
      if (operand[j]) begin
        partial[j] = ((48'(operand) >> (j + 1)) << (2 * j + 2)) | (48'd1 << (2 * j));
      end
    end
  end

  // Rows j and j+12 never overlap for j from 1 to 11, so they share a row.
  logic [12:0][47:0] row;

  always_comb begin
    row[0] = partial[0];
    row[1] = partial[12];
    for (int j = 1; j < 12; j++) begin
      row[j + 1] = partial[j] | partial[j + 12];
    end
  end

  // carry-save reduction, 13 to 9 to 6 to 4 to 3 to 2 rows
  logic [8:0][47:0] level1;
  logic [5:0][47:0] level2;
  logic [3:0][47:0] level3;
  logic [2:0][47:0] level4;
  logic [1:0][47:0] level5;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2 * g] = row[3 * g] ^ row[3 * g + 1] ^ row[3 * g + 2];
      level1[2 * g + 1] = majority_shifted(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
    end
    level1[8] = row[12];

    for (int g = 0; g < 3; g++) begin
      level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = majority_shifted(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = majority_shifted(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = majority_shifted(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = majority_shifted(level4[0], level4[1], level4[2]);
  end

  // stage 1, two rows
  logic [47:0] sum_row;
  logic [47:0] carry_row;

  always_ff @(posedge stage_clk) begin
    sum_row <= level5[0];
    carry_row <= level5[1];
  end

  // stage 2, low half added
  logic [24:0] low_total;
  logic [23:0] low_sum;
  logic        low_carry;
  logic [23:0] high_sum;
  logic [23:0] high_carry;

  assign low_total = {1'b0, sum_row[23:0]} + {1'b0, carry_row[23:0]};

  always_ff @(posedge stage_clk) begin
    low_sum <= low_total[23:0];
    low_carry <= low_total[24];
    high_sum <= sum_row[47:24];
    high_carry <= carry_row[47:24];
  end

  // stage 3, high half with the low carry
  logic [23:0] high_total;

  assign high_total = high_sum + high_carry + {23'd0, low_carry};

  always_ff @(posedge stage_clk) begin
    square <= {high_total, low_sum};
  end

endmodule
