// Statistics of the open node at one level: grid rows 0..3 and grid columns 0..3 (parts 0..7), sum of squares
// and gradient sums, each behind a clock gate of its own.

module ppu_aggregate_level #(
  parameter int PART_WIDTH = 18,
  parameter int SSQ_WIDTH = 30,
  parameter int GRADIENT_WIDTH = 20
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           part_write,
  input  logic [2:0]                     part_index,
  input  logic [PART_WIDTH-1:0]          part_value,
  input  logic                           ssq_write,
  input  logic [SSQ_WIDTH-1:0]           ssq_value,
  input  logic                           gradient_write,
  input  logic [3:0][GRADIENT_WIDTH-1:0] gradient_value,
  output logic [7:0][PART_WIDTH-1:0]     part,
  output logic [SSQ_WIDTH-1:0]           ssq,
  output logic [3:0][GRADIENT_WIDTH-1:0] gradient
);

  // parts
  for (genvar i = 0; i < 8; i++) begin : g_part
    logic                  part_clk;
    logic [PART_WIDTH-1:0] stored;

    ppu_clock_gate u_part_gate (
      .clk         (clk),
      .enable      ((part_write && part_index == 3'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      stored <= part_value;
    end

    assign part[i] = stored;
  end

  // totals
  logic ssq_clk;
  logic gradient_clk;

  ppu_clock_gate u_ssq_gate (
    .clk         (clk),
    .enable      (ssq_write | rst),
    .test_enable (scan_en),
    .gated_clk   (ssq_clk)
  );

  ppu_clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (gradient_write | rst),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  always_ff @(posedge ssq_clk) begin
    ssq <= ssq_value;
  end

  always_ff @(posedge gradient_clk) begin
    gradient <= gradient_value;
  end

endmodule
