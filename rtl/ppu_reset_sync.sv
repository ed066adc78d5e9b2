// Reset synchronizer for one clock domain. The first two flops are cleared
// asynchronously by the pin and released through the clock; their output
// gates the domain's ports at once. Two plain flops after them give the
// synchronous reset, and the ports stay gated until that reset has ended.
module ppu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic live,
  output logic rst
);

  logic [1:0] sync_stages;
  logic [1:0] delay_stages;
  logic       sync_q;
  logic       delayed_q;

  // Asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stages <= '0;
    end else begin
      sync_stages <= {sync_stages[0], 1'b1};
    end
  end

  assign sync_q = sync_stages[1];

  always_ff @(posedge clk) begin
    delay_stages <= {delay_stages[0], sync_q};
  end

  assign delayed_q = delay_stages[1];

  // Scan mode bypass
  assign rst  = scan_mode ? !rst_n : !delayed_q;
  assign live = scan_mode ? rst_n : (sync_q & delayed_q);

endmodule
