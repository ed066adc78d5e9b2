// Cost return port registers
module ppu_cost_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        live,
  input  logic        cost_valid,
  input  logic [6:0]  cost_node,
  input  logic [31:0] cost_value,
  output logic        cost_ready,
  output logic        taken,
  output logic [6:0]  taken_node,
  output logic [31:0] taken_value
);

  logic        ready_q;
  logic        taken_q;
  logic        accept;
  logic        gated_clk;
  logic [6:0]  node_q;
  logic [31:0] value_q;

  assign cost_ready = ready_q & live;
  assign accept     = cost_valid & cost_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      taken_q <= accept;
    end
  end

  // Cost register
  ppu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      node_q  <= '0;
      value_q <= '0;
    end else begin
      node_q  <= cost_node;
      value_q <= cost_value;
    end
  end

  assign taken       = taken_q;
  assign taken_node  = node_q;
  assign taken_value = value_q;

endmodule
