// Decision output buffer: the output register that drives the pins and one
// skid entry behind it. dec_ready arrives late in the cycle, so it only steers
// these registers, and the walker loads a beat only when the skid entry is
// free, which it reads from free_count (flops only).
module ppu_decision_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        live,
  input  logic        fill_enable,
  input  logic        load,
  input  logic [46:0] load_beat,
  input  logic        dec_ready,
  output logic        dec_valid,
  output logic [46:0] dec_beat,
  output logic [1:0]  free_count
);

  logic        out_valid_q;
  logic        skid_valid_q;
  logic [46:0] out_beat_q;
  logic [46:0] skid_beat_q;
  logic        take;
  logic        out_open;
  logic        out_gated_clk;
  logic        skid_gated_clk;

  assign take     = out_valid_q & live & dec_ready;
  assign out_open = !out_valid_q | take;

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      out_valid_q  <= skid_valid_q | load | (out_valid_q & !take);
      skid_valid_q <= (skid_valid_q & !take) | (load & !out_open);
    end
  end

  // Output register
  // With no load pending the register may still take load_beat when it
  // empties, which is harmless because out_valid_q falls with it. This keeps
  // the late load strobe out of the data path.
  ppu_clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (fill_enable | skid_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    if (rst) begin
      out_beat_q <= '0;
    end else if (skid_valid_q) begin
      if (take) begin
        out_beat_q <= skid_beat_q;
      end
    end else if (out_open) begin
      out_beat_q <= load_beat;
    end
  end

  // Skid entry
  ppu_clock_gate u_skid_clock_gate (
    .clk         (clk),
    .enable      ((fill_enable & out_valid_q) | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    if (rst) begin
      skid_beat_q <= '0;
    end else if (!skid_valid_q && !out_open) begin
      skid_beat_q <= load_beat;
    end
  end

  assign dec_valid  = out_valid_q & live;
  assign dec_beat   = out_beat_q;
  assign free_count = out_valid_q ? {1'b0, !skid_valid_q} : 2'd2;

endmodule
