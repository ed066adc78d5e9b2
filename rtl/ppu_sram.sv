// 256x128 single-port SRAM with a read data register
module ppu_sram (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         read_pending;

  fakeram_256x128 u_ram (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  always_ff @(posedge clk) begin
    read_pending <= ce & !we;
  end

  // Read data register
  logic read_clk;

  ppu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The macro output is valid only in the cycle after a read, so the
  // register is clocked only then and holds otherwise.
  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
