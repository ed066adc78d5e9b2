// Calvia-PPU split predictor. Samples are ingested into block records in S0,
// aggregated and normalized into S1 and S2, turned into split masks by the
// decision network and walked with the RDO engine, four CTUs at a time with
// double-buffered SRAMs and mask tables between the stages. The register
// port runs on cfg_clk and reaches the register bank through a handshake.
module calvia_ppu #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // Sample input
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [79:0]  smp_data,
  input  logic         smp_first,
  input  logic [6:0]   smp_qp,

  // Decision output
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [1:0]   dec_kind,
  output logic [6:0]   dec_node,
  output logic [5:0]   dec_mask,
  output logic [31:0]  dec_data,

  // Cost return
  input  logic         cost_valid,
  output logic         cost_ready,
  input  logic [6:0]   cost_node,
  input  logic [31:0]  cost_value,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_live;
  logic core_rst;
  logic cfg_live;
  logic cfg_rst;

  ppu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .live      (core_live),
    .rst       (core_rst)
  );

  ppu_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .live      (cfg_live),
    .rst       (cfg_rst)
  );

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Stage handoff
  logic       enable;
  logic       idle;
  logic       ctu_accept;
  logic       ctu_begin;
  logic [6:0] ctu_qp;
  logic       ingest_set;
  logic       ingest_done;
  logic       agg_start;
  logic       agg_set;
  logic [6:0] agg_qp;
  logic       agg_done;
  logic       decide_start;
  logic       decide_set;
  logic [6:0] decide_qp;
  logic       decide_done;
  logic       walk_start;
  logic       walk_table;
  logic       walk_done;
  logic       walk_busy;

  ppu_sequencer u_sequencer (
    .clk          (core_clk),
    .rst          (core_rst),
    .enable       (enable),
    .ctu_begin    (ctu_begin),
    .ctu_qp       (ctu_qp),
    .ingest_done  (ingest_done),
    .agg_done     (agg_done),
    .decide_done  (decide_done),
    .walk_done    (walk_done),
    .walk_busy    (walk_busy),
    .ctu_accept   (ctu_accept),
    .ingest_set   (ingest_set),
    .agg_start    (agg_start),
    .agg_set      (agg_set),
    .agg_qp       (agg_qp),
    .decide_start (decide_start),
    .decide_set   (decide_set),
    .decide_qp    (decide_qp),
    .walk_start   (walk_start),
    .walk_table   (walk_table),
    .idle         (idle)
  );

  // Ingest
  logic         beat_valid;
  logic [79:0]  beat_data;
  logic [10:0]  beat_index;
  logic         err_framing;
  logic         lanes_s0_ce;
  logic         lanes_s0_we;
  logic [7:0]   lanes_s0_addr;
  logic [127:0] lanes_s0_wdata;

  ppu_sample_input #(
    .LANES (LANES)
  ) u_sample_input (
    .clk         (core_clk),
    .rst         (core_rst),
    .live        (core_live),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_first   (smp_first),
    .smp_qp      (smp_qp),
    .ctu_accept  (ctu_accept),
    .smp_ready   (smp_ready),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_index  (beat_index),
    .ctu_begin   (ctu_begin),
    .ctu_qp      (ctu_qp),
    .err_framing (err_framing)
  );

  ppu_feature_lanes #(
    .LANES (LANES)
  ) u_feature_lanes (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_index  (beat_index),
    .s0_ce       (lanes_s0_ce),
    .s0_we       (lanes_s0_we),
    .s0_addr     (lanes_s0_addr),
    .s0_wdata    (lanes_s0_wdata),
    .ingest_done (ingest_done)
  );

  // Aggregate and normalize
  logic [6:0]   qp_threshold;
  logic [575:0] shift_flat;
  logic         agg_s0_ce;
  logic         agg_s0_we;
  logic [7:0]   agg_s0_addr;
  logic [127:0] agg_s0_wdata;
  logic [127:0] agg_s0_rdata;
  logic         agg_s1_ce;
  logic         agg_s1_we;
  logic [7:0]   agg_s1_addr;
  logic [127:0] agg_s1_wdata;
  logic [127:0] agg_s1_rdata;
  logic         agg_s2_ce;
  logic         agg_s2_we;
  logic [7:0]   agg_s2_addr;
  logic [127:0] agg_s2_wdata;
  logic [127:0] agg_s2_rdata;

  ppu_aggregate u_aggregate (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .start        (agg_start),
    .ctu_qp       (agg_qp),
    .qp_threshold (qp_threshold),
    .shift_flat   (shift_flat),
    .done         (agg_done),
    .s0_ce        (agg_s0_ce),
    .s0_we        (agg_s0_we),
    .s0_addr      (agg_s0_addr),
    .s0_wdata     (agg_s0_wdata),
    .s0_rdata     (agg_s0_rdata),
    .s1_ce        (agg_s1_ce),
    .s1_we        (agg_s1_we),
    .s1_addr      (agg_s1_addr),
    .s1_wdata     (agg_s1_wdata),
    .s1_rdata     (agg_s1_rdata),
    .s2_ce        (agg_s2_ce),
    .s2_we        (agg_s2_we),
    .s2_addr      (agg_s2_addr),
    .s2_wdata     (agg_s2_wdata),
    .s2_rdata     (agg_s2_rdata)
  );

  // Decide
  logic [47:0]  allowed_flat;
  logic         mask_we;
  logic [6:0]   mask_node;
  logic [5:0]   mask_value;
  logic         net_s2_ce;
  logic         net_s2_we;
  logic [7:0]   net_s2_addr;
  logic [127:0] net_s2_wdata;
  logic [127:0] net_s2_rdata;
  logic         net_w_ce;
  logic         net_w_we;
  logic [7:0]   net_w_addr;
  logic [127:0] net_w_wdata;
  logic [127:0] net_w_rdata;

  ppu_network u_network (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .start        (decide_start),
    .ctu_qp       (decide_qp),
    .qp_threshold (qp_threshold),
    .allowed_flat (allowed_flat),
    .done         (decide_done),
    .mask_we      (mask_we),
    .mask_node    (mask_node),
    .mask_value   (mask_value),
    .s2_ce        (net_s2_ce),
    .s2_we        (net_s2_we),
    .s2_addr      (net_s2_addr),
    .s2_wdata     (net_s2_wdata),
    .s2_rdata     (net_s2_rdata),
    .w_ce         (net_w_ce),
    .w_we         (net_w_we),
    .w_addr       (net_w_addr),
    .w_wdata      (net_w_wdata),
    .w_rdata      (net_w_rdata)
  );

  logic [509:0] masks_flat;

  ppu_mask_tables u_mask_tables (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .write_select (decide_set),
    .mask_we      (mask_we),
    .mask_node    (mask_node),
    .mask_value   (mask_value),
    .read_select  (walk_table),
    .masks_flat   (masks_flat)
  );

  // Walk
  logic err_cost_unexpected;
  logic err_cost_node;

  ppu_walker u_walker (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .live                (core_live),
    .start               (walk_start),
    .masks_flat          (masks_flat),
    .cost_valid          (cost_valid),
    .cost_node           (cost_node),
    .cost_value          (cost_value),
    .dec_ready           (dec_ready),
    .cost_ready          (cost_ready),
    .dec_valid           (dec_valid),
    .dec_kind            (dec_kind),
    .dec_node            (dec_node),
    .dec_mask            (dec_mask),
    .dec_data            (dec_data),
    .done                (walk_done),
    .err_cost_unexpected (err_cost_unexpected),
    .err_cost_node       (err_cost_node),
    .busy                (walk_busy)
  );

  // Register port
  logic         req_level;
  logic         req_we;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         done_level;
  logic [31:0]  rdata_hold;
  logic         config_open;
  logic         bank_w_ce;
  logic         bank_w_we;
  logic [7:0]   bank_w_addr;
  logic [127:0] bank_w_wdata;
  logic [127:0] bank_w_rdata;
  logic         rb_ce;
  logic [7:0]   rb_addr;
  logic [2:0]   rb_select;
  logic [127:0] rb_rdata;

  ppu_cfg_port u_cfg_port (
    .clk        (cfg_clk),
    .rst        (cfg_rst),
    .live       (cfg_live),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .done_level (done_level),
    .rdata_hold (rdata_hold),
    .req_level  (req_level),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata)
  );

  ppu_regbank u_regbank (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .req_level           (req_level),
    .req_we              (req_we),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .done_level          (done_level),
    .rdata_hold          (rdata_hold),
    .idle                (idle),
    .err_cost_unexpected (err_cost_unexpected),
    .err_cost_node       (err_cost_node),
    .err_framing         (err_framing),
    .ctu_done            (walk_done),
    .enable              (enable),
    .qp_threshold        (qp_threshold),
    .allowed_flat        (allowed_flat),
    .shift_flat          (shift_flat),
    .config_open         (config_open),
    .w_ce                (bank_w_ce),
    .w_we                (bank_w_we),
    .w_addr              (bank_w_addr),
    .w_wdata             (bank_w_wdata),
    .w_rdata             (bank_w_rdata),
    .rb_ce               (rb_ce),
    .rb_addr             (rb_addr),
    .rb_select           (rb_select),
    .rb_rdata            (rb_rdata)
  );

  // SRAM steering
  logic [5:0]        pyramid_ce;
  logic [5:0]        pyramid_we;
  logic [5:0][7:0]   pyramid_addr;
  logic [5:0][127:0] pyramid_wdata;
  logic [5:0][127:0] pyramid_rdata;
  logic              w_ce;
  logic              w_we;
  logic [7:0]        w_addr;
  logic [127:0]      w_wdata;
  logic [127:0]      w_rdata;

  ppu_pyramid_switch u_switch (
    .ingest_set     (ingest_set),
    .agg_set        (agg_set),
    .decide_set     (decide_set),
    .config_open    (config_open),
    .lanes_s0_ce    (lanes_s0_ce),
    .lanes_s0_we    (lanes_s0_we),
    .lanes_s0_addr  (lanes_s0_addr),
    .lanes_s0_wdata (lanes_s0_wdata),
    .agg_s0_ce      (agg_s0_ce),
    .agg_s0_we      (agg_s0_we),
    .agg_s0_addr    (agg_s0_addr),
    .agg_s0_wdata   (agg_s0_wdata),
    .agg_s0_rdata   (agg_s0_rdata),
    .agg_s1_ce      (agg_s1_ce),
    .agg_s1_we      (agg_s1_we),
    .agg_s1_addr    (agg_s1_addr),
    .agg_s1_wdata   (agg_s1_wdata),
    .agg_s1_rdata   (agg_s1_rdata),
    .agg_s2_ce      (agg_s2_ce),
    .agg_s2_we      (agg_s2_we),
    .agg_s2_addr    (agg_s2_addr),
    .agg_s2_wdata   (agg_s2_wdata),
    .agg_s2_rdata   (agg_s2_rdata),
    .net_s2_ce      (net_s2_ce),
    .net_s2_we      (net_s2_we),
    .net_s2_addr    (net_s2_addr),
    .net_s2_wdata   (net_s2_wdata),
    .net_s2_rdata   (net_s2_rdata),
    .net_w_ce       (net_w_ce),
    .net_w_we       (net_w_we),
    .net_w_addr     (net_w_addr),
    .net_w_wdata    (net_w_wdata),
    .net_w_rdata    (net_w_rdata),
    .bank_w_ce      (bank_w_ce),
    .bank_w_we      (bank_w_we),
    .bank_w_addr    (bank_w_addr),
    .bank_w_wdata   (bank_w_wdata),
    .bank_w_rdata   (bank_w_rdata),
    .rb_ce          (rb_ce),
    .rb_addr        (rb_addr),
    .rb_select      (rb_select),
    .rb_rdata       (rb_rdata),
    .pyramid_ce     (pyramid_ce),
    .pyramid_we     (pyramid_we),
    .pyramid_addr   (pyramid_addr),
    .pyramid_wdata  (pyramid_wdata),
    .pyramid_rdata  (pyramid_rdata),
    .w_ce           (w_ce),
    .w_we           (w_we),
    .w_addr         (w_addr),
    .w_wdata        (w_wdata),
    .w_rdata        (w_rdata)
  );

  // SRAMs
  ppu_sram u_s0a (
    .clk     (core_clk),
    .ce      (pyramid_ce[0]),
    .we      (pyramid_we[0]),
    .addr    (pyramid_addr[0]),
    .wdata   (pyramid_wdata[0]),
    .rdata   (pyramid_rdata[0])
  );

  ppu_sram u_s0b (
    .clk     (core_clk),
    .ce      (pyramid_ce[1]),
    .we      (pyramid_we[1]),
    .addr    (pyramid_addr[1]),
    .wdata   (pyramid_wdata[1]),
    .rdata   (pyramid_rdata[1])
  );

  ppu_sram u_s1a (
    .clk     (core_clk),
    .ce      (pyramid_ce[2]),
    .we      (pyramid_we[2]),
    .addr    (pyramid_addr[2]),
    .wdata   (pyramid_wdata[2]),
    .rdata   (pyramid_rdata[2])
  );

  ppu_sram u_s1b (
    .clk     (core_clk),
    .ce      (pyramid_ce[3]),
    .we      (pyramid_we[3]),
    .addr    (pyramid_addr[3]),
    .wdata   (pyramid_wdata[3]),
    .rdata   (pyramid_rdata[3])
  );

  ppu_sram u_s2a (
    .clk     (core_clk),
    .ce      (pyramid_ce[4]),
    .we      (pyramid_we[4]),
    .addr    (pyramid_addr[4]),
    .wdata   (pyramid_wdata[4]),
    .rdata   (pyramid_rdata[4])
  );

  ppu_sram u_s2b (
    .clk     (core_clk),
    .ce      (pyramid_ce[5]),
    .we      (pyramid_we[5]),
    .addr    (pyramid_addr[5]),
    .wdata   (pyramid_wdata[5]),
    .rdata   (pyramid_rdata[5])
  );

  ppu_sram u_w (
    .clk     (core_clk),
    .ce      (w_ce),
    .we      (w_we),
    .addr    (w_addr),
    .wdata   (w_wdata),
    .rdata   (w_rdata)
  );

endmodule
