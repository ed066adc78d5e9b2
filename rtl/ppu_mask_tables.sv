// Two tables of 85 six-bit masks, one written by the decide stage while the
// walker reads the other. Each table sits behind its own clock gate, which
// opens only for a write to that table or for reset.
module ppu_mask_tables (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_select,
  input  logic         mask_we,
  input  logic [6:0]   mask_node,
  input  logic [5:0]   mask_value,
  input  logic         read_select,
  output logic [509:0] masks_flat
);

  logic [509:0] masks [2];

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic         gated_clk;
    logic         table_write;
    logic [509:0] entries;

    assign table_write = mask_we & (write_select == 1'(t));

    ppu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (table_write | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        entries <= '0;
      end else begin
        for (int n = 0; n < 85; n++) begin
          if (table_write && mask_node == n[6:0]) begin
            entries[6 * n +: 6] <= mask_value;
          end
        end
      end
    end

    assign masks[t] = entries;
  end

  assign masks_flat = read_select ? masks[1] : masks[0];

endmodule
