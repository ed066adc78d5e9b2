// Aggregate-and-normalize stage of one CTU.
// The 85 nodes run in post-order, one twelve-cycle slot each, and a 16x16 node reads its four block records
// from S0 at the start of its own slot. Each node squares its part sums on the shared squarer, subtracts the
// shifted squares from its sum of squares to form SSE and the split errors, and folds its statistics into
// its parent's bank. Normalization and the S2 writes of a node finish in the next slot.

module ppu_aggregate (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [6:0]   ctu_qp,
  input  logic [6:0]   qp_threshold,
  input  logic [575:0] shift_flat,
  output logic         done,
  output logic         s0_ce,
  output logic         s0_we,
  output logic [7:0]   s0_addr,
  output logic [127:0] s0_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] s0_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s1_ce,
  output logic         s1_we,
  output logic [7:0]   s1_addr,
  output logic [127:0] s1_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] s1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s2_ce,
  output logic         s2_we,
  output logic [7:0]   s2_addr,
  output logic [127:0] s2_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] s2_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Levels are numbered by size class: 0 for 128, 1 for 64, 2 for 32, 3 for 16.
  localparam logic [1:0] LEVEL_16 = 2'd3;

  // slot state
  logic       running;
  logic       draining;
  logic [3:0] step;
  logic [1:0] level;
  logic [1:0] quadrant64;
  logic [1:0] quadrant32;
  logic [1:0] quadrant16;
  logic [6:0] node;
  logic       previous_valid;
  logic [7:0] previous_triple;
  logic       band;
  logic [6:0] qp_offset;
  logic [3:0] record_select;

  logic       node_slot;
  logic       slot_end;
  logic       begin_ctu;

  assign node_slot = running & ~draining;
  assign slot_end = running & (step == 4'd11);
  assign begin_ctu = start & ~running;

  // next node in post-order
  logic [1:0] next_level;
  logic [1:0] next_quadrant64;
  logic [1:0] next_quadrant32;
  logic [1:0] next_quadrant16;
  logic [6:0] next_node;
  logic       last_node;

  always_comb begin
    next_level = level;
    next_quadrant64 = quadrant64;
    next_quadrant32 = quadrant32;
    next_quadrant16 = quadrant16;
    next_node = node;
    last_node = 1'b0;
    case (level)
      2'd3: begin
        if (quadrant16 == 2'd3) begin
          next_level = 2'd2;
          next_node = node - 7'd4;
        end else begin
          next_quadrant16 = quadrant16 + 2'd1;
          next_node = node + 7'd1;
        end
      end
      2'd2: begin
        if (quadrant32 == 2'd3) begin
          next_level = 2'd1;
          next_node = node - 7'd16;
        end else begin
          next_level = LEVEL_16;
          next_quadrant32 = quadrant32 + 2'd1;
          next_quadrant16 = 2'd0;
          next_node = node + 7'd6;
        end
      end
      2'd1: begin
        if (quadrant64 == 2'd3) begin
          next_level = 2'd0;
          next_node = 7'd0;
        end else begin
          next_level = LEVEL_16;
          next_quadrant64 = quadrant64 + 2'd1;
          next_quadrant32 = 2'd0;
          next_quadrant16 = 2'd0;
          next_node = node + 7'd23;
        end
      end
      default: begin
        last_node = 1'b1;
      end
    endcase
  end

  // slot sequencing
  // The last node's errors, vector and S2 writes finish in one more slot without a node.
  logic [7:0] signed_qp_offset;

  assign signed_qp_offset = {ctu_qp[6], ctu_qp} + 8'd12;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      draining <= 1'b0;
      step <= 4'd0;
      level <= LEVEL_16;
      quadrant64 <= 2'd0;
      quadrant32 <= 2'd0;
      quadrant16 <= 2'd0;
      node <= 7'd3;
      previous_valid <= 1'b0;
      previous_triple <= 8'd0;
      record_select <= 4'b1000;
      band <= 1'b0;
      qp_offset <= 7'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (begin_ctu) begin
        running <= 1'b1;
        draining <= 1'b0;
        step <= 4'd0;
        level <= LEVEL_16;
        quadrant64 <= 2'd0;
        quadrant32 <= 2'd0;
        quadrant16 <= 2'd0;
        node <= 7'd3;
        previous_valid <= 1'b0;
        record_select <= 4'b1000;
        band <= $signed(ctu_qp) >= $signed(qp_threshold);
        qp_offset <= signed_qp_offset[7] ? 7'd0 : signed_qp_offset[6:0];
      end else if (running) begin
        step <= slot_end ? 4'd0 : step + 4'd1;
        if (draining && step == 4'd9) begin
          running <= 1'b0;
          draining <= 1'b0;
          done <= 1'b1;
        end
        if (slot_end && node_slot) begin
          previous_valid <= 1'b1;
          previous_triple <= {1'b0, node} + {node, 1'b0};
          if (last_node) begin
            draining <= 1'b1;
          end else begin
            level <= next_level;
            record_select <= 4'b0001 << next_level;
            quadrant64 <= next_quadrant64;
            quadrant32 <= next_quadrant32;
            quadrant16 <= next_quadrant16;
            node <= next_node;
          end
        end
      end
    end
  end

  // position of the node inside its parent, {row, column}
  logic [1:0] position;

  always_comb begin
    case (level)
      2'd3: position = quadrant16;
      2'd2: position = quadrant32;
      default: position = quadrant64;
    endcase
  end

  // S0 reads, four blocks from the first cycle of each 16x16 slot
  logic       read_trigger;
  logic [7:0] read_base;
  logic [1:0] read_remaining;
  logic       read_valid1;
  logic       read_valid2;
  logic [1:0] read_block1;
  logic [1:0] read_block2;

  assign read_trigger = begin_ctu | (node_slot & slot_end & ~last_node & next_level == LEVEL_16);
  assign read_base = begin_ctu ? 8'd0 : {next_quadrant64, next_quadrant32, next_quadrant16, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_ce <= 1'b0;
      s0_addr <= 8'd0;
      read_remaining <= 2'd0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      if (read_trigger) begin
        s0_ce <= 1'b1;
        s0_addr <= read_base;
        read_remaining <= 2'd3;
      end else if (read_remaining != 2'd0) begin
        s0_addr <= s0_addr + 8'd1;
        read_remaining <= read_remaining - 2'd1;
      end else begin
        s0_ce <= 1'b0;
      end
      read_valid1 <= s0_ce;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge clk) begin
    read_block1 <= s0_addr[1:0];
    read_block2 <= read_block1;
  end

  assign s0_we = 1'b0;
  assign s0_wdata = '0;

  // 16x16 node from its blocks
  // Blocks 0 and 1 form grid rows 0-1, blocks 2 and 3 rows 2-3; columns likewise.
  logic [15:0]      block_sum;
  logic [25:0]      block_ssq;
  logic [3:0][15:0] block_gradient;

  assign block_sum = s0_rdata[15:0];
  assign block_ssq = s0_rdata[41:16];
  assign block_gradient = s0_rdata[105:42];

  logic [16:0]      top16;
  logic [16:0]      bottom16;
  logic [16:0]      left16;
  logic [16:0]      right16;
  logic [27:0]      ssq16;
  logic [3:0][17:0] gradient16;

  logic [16:0]      row_old16;
  logic [16:0]      column_old16;
  logic [16:0]      row_new16;
  logic [16:0]      column_new16;
  logic             first_block;
  logic [27:0]      ssq_new16;
  logic [3:0][17:0] gradient_new16;

  assign first_block = read_block2 == 2'd0;
  assign row_old16 = read_block2[0] ? (read_block2[1] ? bottom16 : top16) : 17'd0;
  assign column_old16 = read_block2[1] ? (read_block2[0] ? right16 : left16) : 17'd0;
  assign row_new16 = row_old16 + 17'(block_sum);
  assign column_new16 = column_old16 + 17'(block_sum);
  assign ssq_new16 = (first_block ? 28'd0 : ssq16) + 28'(block_ssq);

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      gradient_new16[g] = (first_block ? 18'd0 : gradient16[g]) + 18'(block_gradient[g]);
    end
  end

  logic top16_clk;
  logic bottom16_clk;
  logic left16_clk;
  logic right16_clk;
  logic total16_clk;

  ppu_clock_gate u_top16_gate (
    .clk         (clk),
    .enable      ((read_valid2 & ~read_block2[1]) | rst),
    .test_enable (scan_en),
    .gated_clk   (top16_clk)
  );

  ppu_clock_gate u_bottom16_gate (
    .clk         (clk),
    .enable      ((read_valid2 & read_block2[1]) | rst),
    .test_enable (scan_en),
    .gated_clk   (bottom16_clk)
  );

  ppu_clock_gate u_left16_gate (
    .clk         (clk),
    .enable      ((read_valid2 & ~read_block2[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (left16_clk)
  );

  ppu_clock_gate u_right16_gate (
    .clk         (clk),
    .enable      ((read_valid2 & read_block2[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (right16_clk)
  );

  ppu_clock_gate u_total16_gate (
    .clk         (clk),
    .enable      (read_valid2 | rst),
    .test_enable (scan_en),
    .gated_clk   (total16_clk)
  );

  always_ff @(posedge top16_clk) begin
    top16 <= row_new16;
  end

  always_ff @(posedge bottom16_clk) begin
    bottom16 <= row_new16;
  end

  always_ff @(posedge left16_clk) begin
    left16 <= column_new16;
  end

  always_ff @(posedge right16_clk) begin
    right16 <= column_new16;
  end

  always_ff @(posedge total16_clk) begin
    ssq16 <= ssq_new16;
    gradient16 <= gradient_new16;
  end

  // parent banks
  logic [95:0]      s1_data;
  logic             merge_part;
  logic             merge_column;
  logic [2:0]       merge_index;
  logic             ahead_column;
  logic [2:0]       ahead_index;
  logic             ahead_first;
  logic [21:0]      ahead_old;
  logic             merge_base_clk;
  logic [21:0]      merge_base;
  logic [21:0]      merge_value;
  logic             merge_ssq;
  logic             merge_gradient;
  logic [33:0]      child_ssq;
  logic [3:0][23:0] child_gradient;
  logic             total_first;
  logic [33:0]      parent_ssq;
  logic [3:0][23:0] parent_gradient;
  logic [33:0]      total_ssq;
  logic [3:0][23:0] total_gradient;

  logic [7:0][17:0] part32;
  logic [29:0]      ssq32;
  logic [3:0][19:0] gradient32;
  logic [7:0][19:0] part64;
  logic [31:0]      ssq64;
  logic [3:0][21:0] gradient64;
  logic [7:0][21:0] part128;
  logic [33:0]      ssq128;
  logic [3:0][23:0] gradient128;

  logic [3:0][19:0] total_gradient32;
  logic [3:0][21:0] total_gradient64;

  for (genvar g = 0; g < 4; g++) begin : g_total_gradient
    assign total_gradient32[g] = total_gradient[g][19:0];
    assign total_gradient64[g] = total_gradient[g][21:0];
  end

  ppu_aggregate_level #(
    .PART_WIDTH     (18),
    .SSQ_WIDTH      (30),
    .GRADIENT_WIDTH (20)
  ) u_level32 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .part_write     (merge_part & level == 2'd3),
    .part_index     (merge_index),
    .part_value     (merge_value[17:0]),
    .ssq_write      (merge_ssq & level == 2'd3),
    .ssq_value      (total_ssq[29:0]),
    .gradient_write (merge_gradient & level == 2'd3),
    .gradient_value (total_gradient32),
    .part           (part32),
    .ssq            (ssq32),
    .gradient       (gradient32)
  );

  ppu_aggregate_level #(
    .PART_WIDTH     (20),
    .SSQ_WIDTH      (32),
    .GRADIENT_WIDTH (22)
  ) u_level64 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .part_write     (merge_part & level == 2'd2),
    .part_index     (merge_index),
    .part_value     (merge_value[19:0]),
    .ssq_write      (merge_ssq & level == 2'd2),
    .ssq_value      (total_ssq[31:0]),
    .gradient_write (merge_gradient & level == 2'd2),
    .gradient_value (total_gradient64),
    .part           (part64),
    .ssq            (ssq64),
    .gradient       (gradient64)
  );

  ppu_aggregate_level #(
    .PART_WIDTH     (22),
    .SSQ_WIDTH      (34),
    .GRADIENT_WIDTH (24)
  ) u_level128 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .part_write     (merge_part & level == 2'd1),
    .part_index     (merge_index),
    .part_value     (merge_value[21:0]),
    .ssq_write      (merge_ssq & level == 2'd1),
    .ssq_value      (total_ssq),
    .gradient_write (merge_gradient & level == 2'd1),
    .gradient_value (total_gradient),
    .part           (part128),
    .ssq            (ssq128),
    .gradient       (gradient128)
  );

  // statistics of the node in the slot
  // A 16x16 node is seen as a 4x4 grid whose odd rows and columns are empty.
  logic [3:0][23:0] current_row;
  logic [3:0][23:0] current_column;
  logic [33:0]      current_ssq;
  logic [3:0][23:0] current_gradient;

  // The select is a one-hot copy of the level, so the level register does not drive this wide mux.
  logic [3:0][23:0] row16;
  logic [3:0][23:0] column16;

  always_comb begin
    row16 = '0;
    column16 = '0;
    row16[0] = 24'(top16);
    row16[2] = 24'(bottom16);
    column16[0] = 24'(left16);
    column16[2] = 24'(right16);
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      current_row[g] = ({24{record_select[3]}} & row16[g])
                     | ({24{record_select[2]}} & 24'(part32[g]))
                     | ({24{record_select[1]}} & 24'(part64[g]))
                     | ({24{record_select[0]}} & 24'(part128[g]));
      current_column[g] = ({24{record_select[3]}} & column16[g])
                        | ({24{record_select[2]}} & 24'(part32[g + 4]))
                        | ({24{record_select[1]}} & 24'(part64[g + 4]))
                        | ({24{record_select[0]}} & 24'(part128[g + 4]));
      current_gradient[g] = ({24{record_select[3]}} & 24'(gradient16[g]))
                          | ({24{record_select[2]}} & 24'(gradient32[g]))
                          | ({24{record_select[1]}} & 24'(gradient64[g]))
                          | ({24{record_select[0]}} & gradient128[g]);
    end
    current_ssq = ({34{record_select[3]}} & 34'(ssq16))
                | ({34{record_select[2]}} & 34'(ssq32))
                | ({34{record_select[1]}} & 34'(ssq64))
                | ({34{record_select[0]}} & ssq128);
  end

  // operand schedule
  // Steps 0-2 square rows 0, 1-2 and 3 (TH), steps 3-5 the same columns (TV), step 6 the node (SSE),
  // steps 7-8 rows 0-1 and 2-3 (BH) and steps 9-10 columns 0-1 and 2-3 (BV). A 16x16 node uses steps 6-10.
  logic       issue;
  logic       use_rows;
  logic [3:0] part_mask;

  assign issue = node_slot & (step <= 4'd10) & ((level != LEVEL_16) | (step >= 4'd6));

  always_comb begin
    case (step)
      4'd0: part_mask = 4'b0001;
      4'd1: part_mask = 4'b0110;
      4'd2: part_mask = 4'b1000;
      4'd3: part_mask = 4'b0001;
      4'd4: part_mask = 4'b0110;
      4'd5: part_mask = 4'b1000;
      4'd6: part_mask = 4'b1111;
      4'd7: part_mask = 4'b0011;
      4'd8: part_mask = 4'b1100;
      4'd9: part_mask = 4'b0011;
      default: part_mask = 4'b1100;
    endcase
  end

  assign use_rows = (step <= 4'd2) | (step >= 4'd6 && step <= 4'd8);

  // masked sum of up to four parts, one carry-save level pair and one add
  logic [3:0][23:0] selected_part;
  logic [23:0]      save_sum;
  logic [23:0]      save_carry;
  logic [23:0]      final_sum;
  logic [23:0]      final_carry;
  logic [23:0]      operand_next;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      selected_part[g] = part_mask[g] ? (use_rows ? current_row[g] : current_column[g]) : 24'd0;
    end
  end

  assign save_sum = selected_part[0] ^ selected_part[1] ^ selected_part[2];
  assign save_carry = ((selected_part[0] & selected_part[1]) | (selected_part[0] & selected_part[2]) | (selected_part[1] & selected_part[2])) << 1;
  assign final_sum = save_sum ^ save_carry ^ selected_part[3];
  assign final_carry = ((save_sum & save_carry) | (save_sum & selected_part[3]) | (save_carry & selected_part[3])) << 1;
  assign operand_next = final_sum + final_carry;

  // operation tags, stage 1 holds the operand and stage 5 the shifted square
  logic [5:1]      tag_valid;
  logic [5:1][3:0] tag_step;
  logic [5:1][1:0] tag_level;
  logic            tag_first;
  logic            tag_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[4:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_step <= {tag_step[4:1], step};
    tag_level <= {tag_level[4:1], level};
    tag_first <= (tag_step[4] == 4'd0) | (tag_step[4] == 4'd3) | (tag_step[4] == 4'd6) | (tag_step[4] == 4'd7) | (tag_step[4] == 4'd9);
    tag_last <= (tag_step[4] == 4'd2) | (tag_step[4] == 4'd5) | (tag_step[4] == 4'd6) | (tag_step[4] == 4'd8) | (tag_step[4] == 4'd10);
  end

  logic        operand_clk;
  logic [23:0] operand;

  ppu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= operand_next;
  end

  // squarer
  logic [47:0] square;

  ppu_squarer u_squarer (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (tag_valid[1] | tag_valid[2] | tag_valid[3]),
    .operand (operand),
    .square  (square)
  );

  // square over the part's sample count
  // Rows and columns have a quarter of the node's samples, pairs of them a half.
  logic       quarter_part;
  logic       half_part;
  logic [3:0] part_shift;
  logic       term_clk;
  logic [33:0] term;

  assign quarter_part = (tag_step[4] == 4'd0) | (tag_step[4] == 4'd2) | (tag_step[4] == 4'd3) | (tag_step[4] == 4'd5);
  assign half_part = ~quarter_part & (tag_step[4] != 4'd6);
  assign part_shift = 4'd14 - {1'b0, tag_level[4], 1'b0} - (quarter_part ? 4'd2 : {3'd0, half_part});

  ppu_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (tag_valid[4] | rst),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term <= 34'(square >> part_shift);
  end

  // error accumulation
  // Every split error starts from the node's sum of squares, because the parts' sums of squares add up to it.
  logic [33:0] operation_ssq;
  logic [33:0] remainder;
  logic        accumulator_clk;
  logic [33:0] accumulator;

  // The node may have left its slot by now, so its bank is chosen by the tag.
  always_comb begin
    case (tag_level[5])
      2'd3: operation_ssq = 34'(ssq16);
      2'd2: operation_ssq = 34'(ssq32);
      2'd1: operation_ssq = 34'(ssq64);
      default: operation_ssq = ssq128;
    endcase
  end

  assign remainder = (tag_first ? operation_ssq : accumulator) - term;

  ppu_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (tag_valid[5] | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= remainder;
  end

  // errors, in S2 order SSE, BH, BV, TH, TV
  // At 16x16 TH and TV take the values of BH and BV.
  logic [4:0]       error_write;
  logic [4:0][33:0] error;
  logic             complete;

  assign complete = tag_valid[5] & tag_last;
  assign error_write[0] = complete & (tag_step[5] == 4'd6);
  assign error_write[1] = complete & (tag_step[5] == 4'd8);
  assign error_write[2] = complete & (tag_step[5] == 4'd10);
  assign error_write[3] = complete & ((tag_step[5] == 4'd2) | (tag_level[5] == LEVEL_16 && tag_step[5] == 4'd8));
  assign error_write[4] = complete & ((tag_step[5] == 4'd5) | (tag_level[5] == LEVEL_16 && tag_step[5] == 4'd10));

  for (genvar e = 0; e < 5; e++) begin : g_error
    logic        error_clk;
    logic [33:0] stored;

    ppu_clock_gate u_error_gate (
      .clk         (clk),
      .enable      (error_write[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
      stored <= remainder;
    end

    assign error[e] = stored;
  end

  // merge into the parent
  // Steps 8 to 11 see the operand of rows 0-1, rows 2-3, columns 0-1 and columns 2-3, which fill parent rows
  // 2y and 2y+1 and parent columns 2x and 2x+1. The first child to reach a parent entry loads it. A part of a
  // node below the root fits 21 bits and a parent part 22.
  assign merge_part = node_slot & (level != 2'd0) & (step >= 4'd8);
  assign merge_column = step >= 4'd10;
  assign merge_index = {merge_column, merge_column ? position[0] : position[1], step[0]};
  assign merge_ssq = node_slot & (level != 2'd0) & (step == 4'd8);
  assign merge_gradient = node_slot & (level != 2'd0) & (step == 4'd9);
  assign total_first = position == 2'd0;

  // The parent entry is read a cycle ahead to keep the select out of the add. The four entries of a slot are
  // distinct, so none is read ahead while it is written.
  assign ahead_column = step >= 4'd9;
  assign ahead_index = {ahead_column, ahead_column ? position[0] : position[1], ~step[0]};
  assign ahead_first = ahead_column ? ~position[1] : ~position[0];

  always_comb begin
    case (level)
      2'd3: begin
        ahead_old = 22'(part32[ahead_index]);
        parent_ssq = 34'(ssq32);
        for (int g = 0; g < 4; g++) begin
          parent_gradient[g] = 24'(gradient32[g]);
        end
      end
      2'd2: begin
        ahead_old = 22'(part64[ahead_index]);
        parent_ssq = 34'(ssq64);
        for (int g = 0; g < 4; g++) begin
          parent_gradient[g] = 24'(gradient64[g]);
        end
      end
      default: begin
        ahead_old = part128[ahead_index];
        parent_ssq = ssq128;
        parent_gradient = gradient128;
      end
    endcase
  end

  ppu_clock_gate u_merge_base_gate (
    .clk         (clk),
    .enable      ((node_slot & step >= 4'd7 & step <= 4'd10) | rst),
    .test_enable (scan_en),
    .gated_clk   (merge_base_clk)
  );

  always_ff @(posedge merge_base_clk) begin
    merge_base <= ahead_first ? 22'd0 : ahead_old;
  end

  assign merge_value = merge_base + operand[21:0];
  // The child's totals come from the S1 data register, SSQ at step 8 and the gradients at step 9.
  assign child_ssq = s1_data[57:24];
  assign child_gradient = s1_data;
  assign total_ssq = (total_first ? 34'd0 : parent_ssq) + child_ssq;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      total_gradient[g] = (total_first ? 24'd0 : parent_gradient[g]) + child_gradient[g];
    end
  end

  // |GH - GV|
  logic [23:0] horizontal_excess;
  logic [23:0] vertical_excess;
  logic        difference_clk;
  logic [23:0] difference;

  assign horizontal_excess = current_gradient[0] - current_gradient[1];
  assign vertical_excess = current_gradient[1] - current_gradient[0];

  ppu_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      ((node_slot & step == 4'd10) | rst),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= (current_gradient[0] >= current_gradient[1]) ? horizontal_excess : vertical_excess;
  end

  // normalization schedule
  // Steps 6-11 take the inputs that come from the node's statistics; steps 0-5 of the next slot take the
  // errors as they complete, and the QP.
  logic        normalize_load;
  logic [33:0] normalize_value;
  logic [3:0]  normalize_input;
  logic [2:0]  normalize_class;
  logic        result_valid;
  logic [3:0]  result_index;
  logic [6:0]  result;

  assign normalize_load = (node_slot & step >= 4'd6) | (running & previous_valid & step <= 4'd5);

  always_comb begin
    case (step)
      4'd0: begin
        normalize_value = error[0];
        normalize_input = 4'd0;
      end
      4'd1: begin
        normalize_value = 34'(qp_offset);
        normalize_input = 4'd10;
      end
      4'd2: begin
        normalize_value = error[1];
        normalize_input = 4'd1;
      end
      4'd3: begin
        normalize_value = error[3];
        normalize_input = 4'd3;
      end
      4'd4: begin
        normalize_value = error[2];
        normalize_input = 4'd2;
      end
      4'd5: begin
        normalize_value = error[4];
        normalize_input = 4'd4;
      end
      4'd6: begin
        normalize_value = 34'(current_gradient[0]);
        normalize_input = 4'd5;
      end
      4'd7: begin
        normalize_value = 34'(operand);
        normalize_input = 4'd9;
      end
      4'd8: begin
        normalize_value = 34'(current_gradient[1]);
        normalize_input = 4'd6;
      end
      4'd9: begin
        normalize_value = 34'(current_gradient[2]);
        normalize_input = 4'd7;
      end
      4'd10: begin
        normalize_value = 34'(current_gradient[3]);
        normalize_input = 4'd8;
      end
      default: begin
        normalize_value = 34'(difference);
        normalize_input = 4'd11;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      normalize_class <= 3'd0;
    end else if (node_slot && step == 4'd5) begin
      normalize_class <= {level, band};
    end
  end

  ppu_normalize u_normalize (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load         (normalize_load),
    .value        (normalize_value),
    .input_index  (normalize_input),
    .class_index  (normalize_class),
    .shift_flat   (shift_flat),
    .result_valid (result_valid),
    .result_index (result_index),
    .result       (result)
  );

  // INT8 vector
  logic [11:0][6:0] vector;

  for (genvar i = 0; i < 12; i++) begin : g_vector
    logic       byte_clk;
    logic [6:0] stored;

    ppu_clock_gate u_byte_gate (
      .clk         (clk),
      .enable      ((result_valid && result_index == 4'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      stored <= result;
    end

    assign vector[i] = stored;
  end

  // S1 writes, SUM and SSQ at step 8, gradients at step 9
  logic        s1_load;
  logic        s1_data_clk;

  assign s1_load = node_slot & (step == 4'd7 || step == 4'd8);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_ce <= 1'b0;
      s1_addr <= 8'd0;
    end else begin
      s1_ce <= s1_load;
      if (s1_load) begin
        s1_addr <= {node, step == 4'd8};
      end
    end
  end

  ppu_clock_gate u_s1_data_gate (
    .clk         (clk),
    .enable      (s1_load | rst),
    .test_enable (scan_en),
    .gated_clk   (s1_data_clk)
  );

  always_ff @(posedge s1_data_clk) begin
    if (step == 4'd7) begin
      s1_data <= {38'd0, current_ssq, operand};
    end else begin
      s1_data <= current_gradient;
    end
  end

  assign s1_we = s1_ce;
  assign s1_wdata = {32'd0, s1_data};

  // S2 writes of the previous node: TH and TV at step 5, SSE, BH and BV at step 6, the vector at step 9
  logic         s2_load;
  logic         s2_data_clk;
  logic [101:0] s2_data;

  assign s2_load = running & previous_valid & (step == 4'd4 || step == 4'd5 || step == 4'd8);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_ce <= 1'b0;
      s2_addr <= 8'd0;
    end else begin
      s2_ce <= s2_load;
      if (s2_load) begin
        case (step)
          4'd4: s2_addr <= previous_triple + 8'd1;
          4'd5: s2_addr <= previous_triple;
          default: s2_addr <= previous_triple + 8'd2;
        endcase
      end
    end
  end

  ppu_clock_gate u_s2_data_gate (
    .clk         (clk),
    .enable      (s2_load | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_data_clk)
  );

  always_ff @(posedge s2_data_clk) begin
    case (step)
      4'd4: begin
        s2_data <= {34'd0, error[4], error[3]};
      end
      4'd5: begin
        s2_data <= {error[2], error[1], error[0]};
      end
      default: begin
        s2_data <= '0;
        for (int i = 0; i < 12; i++) begin
          s2_data[8 * i +: 8] <= {1'b0, vector[i]};
        end
      end
    endcase
  end

  assign s2_we = s2_ce;
  assign s2_wdata = {26'd0, s2_data};

endmodule
