// Feature reduction: block accumulation and the S0 record write.
// Each cycle the lanes' terms of one phase of a row are compressed, together
// with the block's running sum and carry vectors, into new sum and carry
// vectors, so the accumulation has no carry chain. Once a block is complete
// its vectors are added into the record register in the next cycle, and the
// record is written to S0 in the cycle after.
module ppu_feature_reduce #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                item_valid,
  input  logic                item_first,
  input  logic                item_last,
  input  logic [7:0]          item_block,
  input  logic [10*LANES-1:0] samples,
  input  logic [20*LANES-1:0] square_sums,
  input  logic [20*LANES-1:0] square_carries,
  input  logic [10*LANES-1:0] horizontal,
  input  logic [10*LANES-1:0] vertical,
  input  logic [10*LANES-1:0] diagonal45,
  input  logic [10*LANES-1:0] diagonal135,
  output logic                s0_ce,
  output logic                s0_we,
  output logic [7:0]          s0_addr,
  output logic [127:0]        s0_wdata,
  output logic                ingest_done
);

  // Every vector of a carry-save tree is at most the total, so the trees
  // run at the width of the total and drop no carry.
  function automatic logic [51:0] carry_save_add(input logic [25:0] first, input logic [25:0] second,
                                                 input logic [25:0] third);
    logic [25:0] sum;
    logic [25:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [51:0] compress_ten(input logic [9:0][25:0] term);
    logic [6:0][25:0] first;
    logic [4:0][25:0] second;
    logic [3:0][25:0] third;
    logic [2:0][25:0] fourth;
    {first[1], first[0]}   = carry_save_add(term[0], term[1], term[2]);
    {first[3], first[2]}   = carry_save_add(term[3], term[4], term[5]);
    {first[5], first[4]}   = carry_save_add(term[6], term[7], term[8]);
    first[6]               = term[9];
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

  function automatic logic [51:0] compress_eighteen(input logic [17:0][25:0] term);
    logic [11:0][25:0] first;
    logic [7:0][25:0]  second;
    logic [5:0][25:0]  third;
    logic [3:0][25:0]  fourth;
    logic [2:0][25:0]  fifth;
    for (int i = 0; i < 6; i++) begin
      {first[2*i + 1], first[2*i]} = carry_save_add(term[3*i], term[3*i + 1], term[3*i + 2]);
    end
    for (int i = 0; i < 4; i++) begin
      {second[2*i + 1], second[2*i]} = carry_save_add(first[3*i], first[3*i + 1], first[3*i + 2]);
    end
    {third[1], third[0]}   = carry_save_add(second[0], second[1], second[2]);
    {third[3], third[2]}   = carry_save_add(second[3], second[4], second[5]);
    third[4]               = second[6];
    third[5]               = second[7];
    {fourth[1], fourth[0]} = carry_save_add(third[0], third[1], third[2]);
    {fourth[3], fourth[2]} = carry_save_add(third[3], third[4], third[5]);
    {fifth[1], fifth[0]}   = carry_save_add(fourth[0], fourth[1], fourth[2]);
    fifth[2]               = fourth[3];
    return carry_save_add(fifth[0], fifth[1], fifth[2]);
  endfunction

  // Fields other than SSQ, in this order
  localparam int SUM  = 0;
  localparam int GH   = 1;
  localparam int GV   = 2;
  localparam int G45  = 3;
  localparam int G135 = 4;

  logic                  accumulate_clk;
  logic                  record_clk;

  logic [17:0][25:0]     ssq_terms;
  logic [4:0][9:0][25:0] field_terms;
  logic [25:0]           ssq_sum;
  logic [25:0]           ssq_carry;
  logic [25:0]           ssq_sum_q;
  logic [25:0]           ssq_carry_q;
  logic [4:0][15:0]      field_total;
  logic [25:0]           ssq_total;
  logic [12:0]           ssq_low;
  logic                  ssq_low_carry;
  logic [12:0]           ssq_high_plain;
  logic [12:0]           ssq_high_plus;
  logic [12:0]           ssq_plus_sum;
  logic [12:0]           ssq_plus_carry;
  logic [105:0]          record_q;

  logic                  complete_q;
  logic                  write_q;
  logic [7:0]            address_q;
  logic                  done_q;

  // Lane terms and running vectors
  // A block's first row starts from zero instead of the running vectors.
  always_comb begin
    ssq_terms   = '0;
    field_terms = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ssq_terms[2*lane]       = 26'(square_sums[20*lane +: 20]);
      ssq_terms[2*lane + 1]   = 26'(square_carries[20*lane +: 20]);
      field_terms[SUM][lane]  = 26'(samples[10*lane +: 10]);
      field_terms[GH][lane]   = 26'(horizontal[10*lane +: 10]);
      field_terms[GV][lane]   = 26'(vertical[10*lane +: 10]);
      field_terms[G45][lane]  = 26'(diagonal45[10*lane +: 10]);
      field_terms[G135][lane] = 26'(diagonal135[10*lane +: 10]);
    end
    if (!item_first) begin
      ssq_terms[16] = ssq_sum_q;
      ssq_terms[17] = ssq_carry_q;
    end
  end

  assign {ssq_carry, ssq_sum} = compress_eighteen(ssq_terms);

  // Block accumulation
  // The block totals stay below 2^16, and below 2^26 for SSQ.
  ppu_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (item_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    ssq_sum_q   <= ssq_sum;
    ssq_carry_q <= ssq_carry;
  end

  for (genvar field = 0; field < 5; field++) begin : g_field
    logic [9:0][25:0] terms;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0]      sum;
    logic [25:0]      carry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]      sum_q;
    logic [15:0]      carry_q;

    always_comb begin
      terms = field_terms[field];
      if (!item_first) begin
        terms[8] = 26'(sum_q);
        terms[9] = 26'(carry_q);
      end
    end

    assign {carry, sum} = compress_ten(terms);

    always_ff @(posedge accumulate_clk) begin
      sum_q   <= sum[15:0];
      carry_q <= carry[15:0];
    end

    assign field_total[field] = sum_q + carry_q;
  end

  // Record
  // SSQ is added in halves, the upper one for both carries in, so no carry
  // chain is longer than 13 bits. The upper sum with carry in goes through a
  // carry-save stage of its own, because synthesis otherwise merges the two
  // upper adders back into one with the low carry rippling in.
  always_comb begin
    {ssq_low_carry, ssq_low} = 14'(ssq_sum_q[12:0]) + 14'(ssq_carry_q[12:0]);
    ssq_high_plain           = ssq_sum_q[25:13] + ssq_carry_q[25:13];
    ssq_plus_sum             = ssq_sum_q[25:13] ^ ssq_carry_q[25:13] ^ 13'd1;
    ssq_plus_carry           = {ssq_sum_q[24:14] & ssq_carry_q[24:14], ssq_sum_q[13] | ssq_carry_q[13], 1'b0};
    ssq_high_plus            = ssq_plus_sum + ssq_plus_carry;
    ssq_total                = {ssq_low_carry ? ssq_high_plus : ssq_high_plain, ssq_low};
  end

  ppu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (complete_q | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= {field_total[G135], field_total[G45], field_total[GV], field_total[GH], ssq_total,
                 field_total[SUM]};
  end

  // Record write
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q <= 1'b0;
      write_q    <= 1'b0;
      done_q     <= 1'b0;
    end else begin
      complete_q <= item_valid & item_last;
      write_q    <= complete_q;
      done_q     <= write_q & (address_q == 8'hFF);
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid && item_last) begin
      address_q <= item_block;
    end
  end

  assign s0_ce       = write_q;
  assign s0_we       = write_q;
  assign s0_addr     = address_q;
  assign s0_wdata    = {22'd0, record_q};
  assign ingest_done = done_q;

endmodule
