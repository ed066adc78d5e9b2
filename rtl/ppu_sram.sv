// 256x128 single-port SRAM with a read data register
module ppu_sram (
  input  logic         clk,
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

  // The macro output is valid only in the cycle after a read, so the
  // register loads only then and holds otherwise.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
