// Feature lane: square and absolute differences of one sample a cycle.
// The square leaves the lane in carry-save form, as the sum and carry vectors
// of its partial products, so no carry chain lies between the sample and the
// lane register. The reduction compresses both vectors with the other lanes'
// terms and resolves the carries once per block.
module ppu_feature_lane #(
  parameter int COLUMNS = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    active,
  input  logic [COLUMNS-1:0]      store,
  input  logic [9:0]              sample,
  input  logic [9:0]              right,
  input  logic [9:0]              above,
  input  logic [9:0]              above_right,
  input  logic                    has_right,
  input  logic                    has_above,
  output logic [9:0]              sample_q,
  output logic [19:0]             square_sum_q,
  output logic [19:0]             square_carry_q,
  output logic [9:0]              horizontal_q,
  output logic [9:0]              vertical_q,
  output logic [9:0]              diagonal45_q,
  output logic [9:0]              diagonal135_q,
  output logic [10*COLUMNS-1:0]   previous
);

  function automatic logic [9:0] distance(input logic [9:0] first, input logic [9:0] second);
    logic [10:0] forward;
    logic [9:0]  backward;
    forward  = {1'b0, first} - {1'b0, second};
    backward = second - first;
    return forward[10] ? backward : forward[9:0];
  endfunction

  function automatic logic [39:0] carry_save_add(input logic [19:0] first, input logic [19:0] second,
                                                 input logic [19:0] third);
    logic [19:0] sum;
    logic [19:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Row i of the square holds x[i] at bit 2i and x[i] * x[j] at bit i + j + 1
  // for every j above i, so the partial products are folded once.
  function automatic logic [39:0] square(input logic [9:0] x);
    logic [9:0][19:0] row;
    logic [6:0][19:0] first;
    logic [4:0][19:0] second;
    logic [3:0][19:0] third;
    logic [2:0][19:0] fourth;
    for (int i = 0; i < 10; i++) begin
      row[i] = x[i] ? (20'(x[i]) << (2 * i)) | ((20'(x) >> (i + 1)) << (2 * i + 2)) : '0;
    end
    {first[1], first[0]}   = carry_save_add(row[0], row[1], row[2]);
    {first[3], first[2]}   = carry_save_add(row[3], row[4], row[5]);
    {first[5], first[4]}   = carry_save_add(row[6], row[7], row[8]);
    first[6]               = row[9];
    {second[1], second[0]} = carry_save_add(first[0], first[1], first[2]);
    {second[3], second[2]} = carry_save_add(first[3], first[4], first[5]);
    second[4]              = first[6];
    {third[1], third[0]}   = carry_save_add(second[0], second[1], second[2]);
    third[2]               = second[3];
    third[3]               = second[4];
    {fourth[1], fourth[0]} = carry_save_add(third[0], third[1], third[2]);
    fourth[2]              = third[3];
    return carry_save_add(fourth[0], fourth[1], fourth[2]);
  endfunction

  logic lane_clk;

  ppu_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Square and gradient terms
  // A term that would reach across the block edge is forced to zero.
  always_ff @(posedge lane_clk) begin
    sample_q                       <= sample;
    {square_carry_q, square_sum_q} <= square(sample);
    horizontal_q                   <= has_right ? distance(sample, right) : '0;
    vertical_q                     <= has_above ? distance(above, sample) : '0;
    diagonal45_q                   <= has_right && has_above ? distance(above_right, sample) : '0;
    diagonal135_q                  <= has_right && has_above ? distance(above, right) : '0;
  end

  // Row above
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge lane_clk) begin
      if (store[column]) begin
        previous[10*column +: 10] <= sample;
      end
    end
  end

endmodule
