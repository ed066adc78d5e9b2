// SRAM steering between the stages, the register bank and the macros. Each
// pyramid SRAM goes to the user whose set pointer names it and whose enable
// is high, so a pointer that has already moved on to a set still being read
// by another stage takes nothing from it. While configuration is open the
// readback port takes the SRAM that its select names, and the weight SRAM
// goes to the register bank.
module ppu_pyramid_switch (
  input  logic         ingest_set,
  input  logic         agg_set,
  input  logic         decide_set,
  input  logic         config_open,

  // Feature lanes
  input  logic         lanes_s0_ce,
  input  logic         lanes_s0_we,
  input  logic [7:0]   lanes_s0_addr,
  input  logic [127:0] lanes_s0_wdata,

  // Aggregate
  input  logic         agg_s0_ce,
  input  logic         agg_s0_we,
  input  logic [7:0]   agg_s0_addr,
  input  logic [127:0] agg_s0_wdata,
  output logic [127:0] agg_s0_rdata,
  input  logic         agg_s1_ce,
  input  logic         agg_s1_we,
  input  logic [7:0]   agg_s1_addr,
  input  logic [127:0] agg_s1_wdata,
  output logic [127:0] agg_s1_rdata,
  input  logic         agg_s2_ce,
  input  logic         agg_s2_we,
  input  logic [7:0]   agg_s2_addr,
  input  logic [127:0] agg_s2_wdata,
  output logic [127:0] agg_s2_rdata,

  // Network
  input  logic         net_s2_ce,
  input  logic         net_s2_we,
  input  logic [7:0]   net_s2_addr,
  input  logic [127:0] net_s2_wdata,
  output logic [127:0] net_s2_rdata,
  input  logic         net_w_ce,
  input  logic         net_w_we,
  input  logic [7:0]   net_w_addr,
  input  logic [127:0] net_w_wdata,
  output logic [127:0] net_w_rdata,

  // Register bank
  input  logic         bank_w_ce,
  input  logic         bank_w_we,
  input  logic [7:0]   bank_w_addr,
  input  logic [127:0] bank_w_wdata,
  output logic [127:0] bank_w_rdata,
  input  logic         rb_ce,
  input  logic [7:0]   rb_addr,
  input  logic [2:0]   rb_select,
  output logic [127:0] rb_rdata,

  // SRAMs: S0A, S0B, S1A, S1B, S2A, S2B
  output logic [5:0]        pyramid_ce,
  output logic [5:0]        pyramid_we,
  output logic [5:0][7:0]   pyramid_addr,
  output logic [5:0][127:0] pyramid_wdata,
  input  logic [5:0][127:0] pyramid_rdata,

  // SRAM W
  output logic         w_ce,
  output logic         w_we,
  output logic [7:0]   w_addr,
  output logic [127:0] w_wdata,
  input  logic [127:0] w_rdata
);

  // Pyramid requests
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic lanes_here;
    logic agg_here;
    logic net_here;
    logic rb_s0;
    logic rb_s1;
    logic rb_s2;

    assign lanes_here = lanes_s0_ce && ingest_set == 1'(set);
    assign agg_here   = agg_set == 1'(set);
    assign net_here   = net_s2_ce && decide_set == 1'(set);
    assign rb_s0      = config_open && rb_select == 3'(set);
    assign rb_s1      = config_open && rb_select == 3'(2 + set);
    assign rb_s2      = config_open && rb_select == 3'(4 + set);

    // S0
    always_comb begin
      if (rb_s0) begin
        pyramid_ce[set]    = rb_ce;
        pyramid_we[set]    = 1'b0;
        pyramid_addr[set]  = rb_addr;
        pyramid_wdata[set] = '0;
      end else if (lanes_here) begin
        pyramid_ce[set]    = 1'b1;
        pyramid_we[set]    = lanes_s0_we;
        pyramid_addr[set]  = lanes_s0_addr;
        pyramid_wdata[set] = lanes_s0_wdata;
      end else begin
        pyramid_ce[set]    = agg_s0_ce && agg_here;
        pyramid_we[set]    = agg_s0_we;
        pyramid_addr[set]  = agg_s0_addr;
        pyramid_wdata[set] = agg_s0_wdata;
      end
    end

    // S1
    always_comb begin
      if (rb_s1) begin
        pyramid_ce[2 + set]    = rb_ce;
        pyramid_we[2 + set]    = 1'b0;
        pyramid_addr[2 + set]  = rb_addr;
        pyramid_wdata[2 + set] = '0;
      end else begin
        pyramid_ce[2 + set]    = agg_s1_ce && agg_here;
        pyramid_we[2 + set]    = agg_s1_we;
        pyramid_addr[2 + set]  = agg_s1_addr;
        pyramid_wdata[2 + set] = agg_s1_wdata;
      end
    end

    // S2
    always_comb begin
      if (rb_s2) begin
        pyramid_ce[4 + set]    = rb_ce;
        pyramid_we[4 + set]    = 1'b0;
        pyramid_addr[4 + set]  = rb_addr;
        pyramid_wdata[4 + set] = '0;
      end else if (net_here) begin
        pyramid_ce[4 + set]    = 1'b1;
        pyramid_we[4 + set]    = net_s2_we;
        pyramid_addr[4 + set]  = net_s2_addr;
        pyramid_wdata[4 + set] = net_s2_wdata;
      end else begin
        pyramid_ce[4 + set]    = agg_s2_ce && agg_here;
        pyramid_we[4 + set]    = agg_s2_we;
        pyramid_addr[4 + set]  = agg_s2_addr;
        pyramid_wdata[4 + set] = agg_s2_wdata;
      end
    end
  end

  // Read data
  assign agg_s0_rdata = pyramid_rdata[agg_set ? 1 : 0];
  assign agg_s1_rdata = pyramid_rdata[agg_set ? 3 : 2];
  assign agg_s2_rdata = pyramid_rdata[agg_set ? 5 : 4];
  assign net_s2_rdata = pyramid_rdata[decide_set ? 5 : 4];
  assign rb_rdata     = rb_select <= 3'd5 ? pyramid_rdata[rb_select] : '0;

  // Weights
  assign w_ce         = config_open ? bank_w_ce : net_w_ce;
  assign w_we         = config_open ? bank_w_we : net_w_we;
  assign w_addr       = config_open ? bank_w_addr : net_w_addr;
  assign w_wdata      = config_open ? bank_w_wdata : net_w_wdata;
  assign bank_w_rdata = w_rdata;
  assign net_w_rdata  = w_rdata;

endmodule
