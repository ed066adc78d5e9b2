// Feature lanes: per-block statistics of the incoming samples.
// Lane c takes columns c, c + LANES and so on of each row, so a beat takes
// 8 / LANES cycles, one phase per cycle. The lanes square the samples and
// take the absolute differences to the right and to the row above, and the
// reduction adds up the lanes of each phase and accumulates them per block.
module ppu_feature_lanes #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [79:0]  beat_data,
  input  logic [10:0]  beat_index,
  output logic         s0_ce,
  output logic         s0_we,
  output logic [7:0]   s0_addr,
  output logic [127:0] s0_wdata,
  output logic         ingest_done
);

  localparam int PHASES = 8 / LANES;
  localparam int PHASE_BITS = PHASES > 1 ? $clog2(PHASES) : 1;

  if (LANES < 1 || LANES * PHASES != 8) begin : g_lanes_check
    $error("LANES must be 1, 2, 4 or 8");
  end

  logic [PHASE_BITS-1:0] phase;
  logic                  active;
  logic [10:0]           index;
  logic [89:0]           row_current;
  logic [89:0]           row_above;

  logic                  item_valid;
  logic                  item_first;
  logic                  item_last;
  logic [7:0]            item_block;

  logic [10*LANES-1:0]   samples;
  logic [20*LANES-1:0]   square_sums;
  logic [20*LANES-1:0]   square_carries;
  logic [10*LANES-1:0]   horizontal;
  logic [10*LANES-1:0]   vertical;
  logic [10*LANES-1:0]   diagonal45;
  logic [10*LANES-1:0]   diagonal135;

  // Phase within the beat
  // The sample input moves on to the next beat count while the later phases
  // of a beat are still running, so the index is kept for them.
  if (PHASES > 1) begin : g_phases
    logic [PHASE_BITS-1:0] phase_q;
    logic [10:0]           index_q;

    assign phase  = beat_valid ? '0 : phase_q;
    assign active = beat_valid | (phase_q != '0);
    assign index  = beat_valid ? beat_index : index_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        phase_q <= '0;
      end else if (active && phase != PHASE_BITS'(PHASES - 1)) begin
        phase_q <= phase + 1'b1;
      end else begin
        phase_q <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_valid) begin
        index_q <= beat_index;
      end
    end
  end else begin : g_single_phase
    assign phase  = '0;
    assign active = beat_valid;
    assign index  = beat_index;
  end

  assign row_current[79:0]  = beat_data;
  assign row_current[89:80] = '0;
  assign row_above[89:80]   = '0;

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [9:0]           sample;
    logic [9:0]           right;
    logic [9:0]           above;
    logic [9:0]           above_right;
    logic                 has_right;
    logic [PHASES-1:0]    store;
    logic [10*PHASES-1:0] previous;

    always_comb begin
      sample      = '0;
      right       = '0;
      above       = '0;
      above_right = '0;
      has_right   = 1'b0;
      for (int step = 0; step < PHASES; step++) begin
        store[step] = active && phase == PHASE_BITS'(step);
        if (phase == PHASE_BITS'(step)) begin
          sample      = row_current[10*(lane + step*LANES) +: 10];
          right       = row_current[10*(lane + step*LANES + 1) +: 10];
          above       = row_above[10*(lane + step*LANES) +: 10];
          above_right = row_above[10*(lane + step*LANES + 1) +: 10];
          has_right   = lane + step*LANES != 7;
        end
      end
    end

    for (genvar step = 0; step < PHASES; step++) begin : g_column
      assign row_above[10*(lane + step*LANES) +: 10] = previous[10*step +: 10];
    end

    ppu_feature_lane #(
      .COLUMNS (PHASES)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .active         (active),
      .store          (store),
      .sample         (sample),
      .right          (right),
      .above          (above),
      .above_right    (above_right),
      .has_right      (has_right),
      .has_above      (index[2:0] != 3'd0),
      .sample_q       (samples[10*lane +: 10]),
      .square_sum_q   (square_sums[20*lane +: 20]),
      .square_carry_q (square_carries[20*lane +: 20]),
      .horizontal_q   (horizontal[10*lane +: 10]),
      .vertical_q     (vertical[10*lane +: 10]),
      .diagonal45_q   (diagonal45[10*lane +: 10]),
      .diagonal135_q  (diagonal135[10*lane +: 10]),
      .previous       (previous)
    );
  end

  // Lane output tags
  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    item_first <= index[2:0] == 3'd0 && phase == '0;
    item_last  <= index[2:0] == 3'd7 && phase == PHASE_BITS'(PHASES - 1);
    item_block <= index[10:3];
  end

  ppu_feature_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .item_valid     (item_valid),
    .item_first     (item_first),
    .item_last      (item_last),
    .item_block     (item_block),
    .samples        (samples),
    .square_sums    (square_sums),
    .square_carries (square_carries),
    .horizontal     (horizontal),
    .vertical       (vertical),
    .diagonal45     (diagonal45),
    .diagonal135    (diagonal135),
    .s0_ce          (s0_ce),
    .s0_we          (s0_we),
    .s0_addr        (s0_addr),
    .s0_wdata       (s0_wdata),
    .ingest_done    (ingest_done)
  );

endmodule
