// Node walker: issues the CTU's nodes to the RDO engine in pre-order, up to
// four ahead of the costs, and prunes with the costs that come back.
// A cost taken at one edge is resolved in the next cycle by the open levels
// (ppu_walker_levels), and in the same cycle the next issue is chosen among
// the next node in pre-order and the nodes after a pruned 64x64 or 32x32
// subtree, so the issue loaded at an edge has seen every cost taken up to the
// edge before. The masks of all these candidates and of their successors are
// read from the table a cycle ahead.
module ppu_walker (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         live,
  input  logic         start,
  input  logic [509:0] masks_flat,
  input  logic         cost_valid,
  input  logic [6:0]   cost_node,
  input  logic [31:0]  cost_value,
  input  logic         dec_ready,
  output logic         cost_ready,
  output logic         dec_valid,
  output logic [1:0]   dec_kind,
  output logic [6:0]   dec_node,
  output logic [5:0]   dec_mask,
  output logic [31:0]  dec_data,
  output logic         done,
  output logic         err_cost_unexpected,
  output logic         err_cost_node,
  output logic         busy
);

  localparam logic [6:0] NODE_END = 7'd85;
  localparam int QT = 1;

  // Tree tables
  function automatic int tree_level(input int node);
    int inner;
    if (node == 0 || node >= 85) begin
      return 0;
    end
    inner = (node - 1) % 21;
    if (inner == 0) begin
      return 1;
    end
    if ((inner - 1) % 5 == 0) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int tree_parent(input int node);
    int top;
    int inner;
    top   = 1 + 21 * ((node - 1) / 21);
    inner = (node - 1) % 21;
    case (tree_level(node))
      2:       return top;
      3:       return top + 1 + 5 * ((inner - 1) / 5);
      default: return 0;
    endcase
  endfunction

  function automatic int tree_size(input int node);
    case (tree_level(node))
      0:       return 85;
      1:       return 21;
      2:       return 5;
      default: return 1;
    endcase
  endfunction

  function automatic logic [127:0] level_column(input int bit_index);
    logic [127:0] column;
    for (int node = 0; node < 128; node++) begin
      column[node] = ((tree_level(node) >> bit_index) & 1) != 0;
    end
    return column;
  endfunction

  function automatic logic [127:0] parent_column(input int bit_index);
    logic [127:0] column;
    for (int node = 0; node < 128; node++) begin
      column[node] = ((tree_parent(node) >> bit_index) & 1) != 0;
    end
    return column;
  endfunction

  localparam logic [127:0] LEVEL_0  = level_column(0);
  localparam logic [127:0] LEVEL_1  = level_column(1);
  localparam logic [127:0] PARENT_0 = parent_column(0);
  localparam logic [127:0] PARENT_1 = parent_column(1);
  localparam logic [127:0] PARENT_2 = parent_column(2);
  localparam logic [127:0] PARENT_3 = parent_column(3);
  localparam logic [127:0] PARENT_4 = parent_column(4);
  localparam logic [127:0] PARENT_5 = parent_column(5);
  localparam logic [127:0] PARENT_6 = parent_column(6);

  function automatic logic [1:0] node_level(input logic [6:0] node);
    return {LEVEL_1[node], LEVEL_0[node]};
  endfunction

  function automatic logic [6:0] node_parent(input logic [6:0] node);
    return {PARENT_6[node], PARENT_5[node], PARENT_4[node], PARENT_3[node], PARENT_2[node], PARENT_1[node], PARENT_0[node]};
  endfunction

  function automatic logic [6:0] level_size(input logic [1:0] level);
    case (level)
      2'd0:    return 7'd85;
      2'd1:    return 7'd21;
      2'd2:    return 7'd5;
      default: return 7'd1;
    endcase
  endfunction

  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    PREFETCH    = 3'd1,
    ISSUE       = 3'd2,
    SEND_COST   = 3'd3,
    SEND_CHOICE = 3'd4
  } phase_t;

  phase_t           phase_q;
  logic             start_pending_q;
  logic             done_q;
  logic             err_unexpected_q;
  logic             err_node_q;

  logic             taken;
  logic [6:0]       taken_node;
  logic [31:0]      taken_value;

  logic [2:0]       pending_count_q;
  logic [3:0][6:0]  pending_node_q;
  logic [3:0]       pending_descends_q;
  logic [3:0][6:0]  pending_node_d;
  logic [3:0]       pending_descends_d;
  logic [1:0]       push_index;
  logic [6:0]       head_node;
  logic             head_descends;
  logic             pop;
  logic             loaded_last_q;
  logic [2:0]       available_count;
  logic [6:0]       expected_q;
  logic             useful;
  logic             opening;
  logic             leaf;

  logic [1:0]       depth;
  logic [2:0][6:0]  level_node;
  logic [2:0]       level_unbounded;
  logic [2:0][4:0]  level_choice_bit;
  logic [2:0]       prune;
  logic [2:0]       finish;
  logic [2:0][31:0] next_budget;
  logic             root_finish;
  logic             root_pruned;
  logic [31:0]      root_bound;
  logic [31:0]      root_budget;

  logic [509:0]     skip_masks;
  logic [509:0]     skip_child_masks;
  logic [509:0]     skip_sibling_masks;
  logic [6:0]       head_skip;
  logic [1:0]       head_skip_level;
  logic [5:0]       head_skip_mask;
  logic [5:0]       head_skip_child_mask;
  logic [5:0]       head_skip_sibling_mask;
  logic             skip_gated_clk;

  logic [2:1][6:0]  skip_node_q;
  logic [2:1][1:0]  skip_level_q;
  logic [2:1][5:0]  skip_mask_q;
  logic [2:1][5:0]  skip_child_mask_q;
  logic [2:1][5:0]  skip_sibling_mask_q;
  logic [2:1]       skip_descends;
  logic [2:1][6:0]  skip_successor;
  logic [2:1][5:0]  skip_successor_mask;
  logic [2:1][31:0] skip_budget;
  logic [2:1]       skip_beyond;
  logic [2:1]       skip_to;

  logic [6:0]       next_node_q;
  logic [5:0]       next_mask_q;
  logic [1:0]       next_level;
  logic             next_descends;
  logic [6:0]       next_successor;
  logic [5:0]       next_successor_mask;
  logic [6:0]       next_parent;
  logic [1:0]       next_parent_level;
  logic             parent_open;
  logic             parent_opening;
  logic             next_unbounded;
  logic [31:0]      next_budget_value;
  logic [31:0]      next_issue_budget;

  logic [6:0]       issue_node;
  logic [5:0]       issue_mask;
  logic             issue_descends;
  logic [6:0]       issue_successor;
  logic [5:0]       issue_successor_mask;
  logic [31:0]      issue_budget;
  logic             issue_possible;
  logic             issue_load;

  logic [1:0]       free_count;
  logic             buffer_free;
  logic             summary_load;
  logic             load;
  logic             fill_enable;
  logic [46:0]      load_beat;
  logic [46:0]      dec_beat;
  logic [31:0]      root_final;
  logic [2:0]       complete_q;
  logic [20:0]      choice_q;

  // Cost input
  ppu_cost_input u_cost_input (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .live        (live),
    .cost_valid  (cost_valid),
    .cost_node   (cost_node),
    .cost_value  (cost_value),
    .cost_ready  (cost_ready),
    .taken       (taken),
    .taken_node  (taken_node),
    .taken_value (taken_value)
  );

  // Outstanding issues
  assign head_node       = pending_node_q[0];
  assign head_descends   = pending_descends_q[0];
  // An issue loaded at the edge that took the cost was not yet on the pins, so
  // the cost is matched against the older ones only.
  assign available_count = pending_count_q - {2'd0, loaded_last_q};
  assign pop             = taken & (available_count != 3'd0);
  assign push_index      = pending_count_q[1:0] - {1'b0, pop};

  always_comb begin
    pending_node_d     = pending_node_q;
    pending_descends_d = pending_descends_q;
    if (pop) begin
      for (int i = 0; i < 3; i++) begin
        pending_node_d[i]     = pending_node_q[i + 1];
        pending_descends_d[i] = pending_descends_q[i + 1];
      end
    end
    if (issue_load) begin
      pending_node_d[push_index]     = issue_node;
      pending_descends_d[push_index] = issue_descends;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count_q    <= '0;
      pending_node_q     <= '0;
      pending_descends_q <= '0;
      loaded_last_q      <= 1'b0;
    end else begin
      pending_count_q    <= pending_count_q + {2'd0, issue_load} - {2'd0, pop};
      loaded_last_q      <= issue_load;
      pending_node_q     <= pending_node_d;
      pending_descends_q <= pending_descends_d;
    end
  end

  // Cost classification
  // Outstanding issues are in pre-order, and the expected node is never
  // skipped, so any other head lies in a pruned subtree or an earlier CTU.
  assign useful  = pop & (head_node == expected_q);
  assign opening = useful & head_descends;
  assign leaf    = useful & !head_descends;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_q <= '0;
    end else if (root_finish) begin
      expected_q <= '0;
    end else if (opening) begin
      expected_q <= head_node + 7'd1;
    end else if (leaf) begin
      if (finish[1]) begin
        expected_q <= skip_node_q[1];
      end else if (finish[2]) begin
        expected_q <= skip_node_q[2];
      end else begin
        expected_q <= head_node + level_size(depth);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_unexpected_q <= 1'b0;
      err_node_q       <= 1'b0;
    end else begin
      err_unexpected_q <= taken & (available_count == 3'd0);
      err_node_q       <= pop & (taken_node != head_node);
    end
  end

  // Open levels
  ppu_walker_levels u_levels (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cost_taken       (taken),
    .opening          (opening),
    .leaf             (leaf),
    .cost             (taken_value),
    .cost_node        (head_node),
    .depth            (depth),
    .level_node       (level_node),
    .level_unbounded  (level_unbounded),
    .level_choice_bit (level_choice_bit),
    .prune            (prune),
    .finish           (finish),
    .next_budget      (next_budget),
    .root_finish      (root_finish),
    .root_pruned      (root_pruned),
    .root_bound       (root_bound),
    .root_budget      (root_budget)
  );

  // Skip targets of an opening node
  // The node after the opening node's subtree, and both its possible
  // successors, are read while the bound is resolved, so a prune by the very
  // next cost finds them in registers. Each is a fixed function of the node,
  // so the table is read through rewired copies indexed by the head itself.
  for (genvar n = 0; n < 85; n++) begin : g_skip_masks
    localparam int SKIP    = n + tree_size(n);
    localparam int SIBLING = SKIP + tree_size(SKIP);
    localparam bit OPENS   = tree_level(n) == 1 || tree_level(n) == 2;

    if (OPENS && SKIP < 85) begin : g_skip
      assign skip_masks[6 * n +: 6]       = masks_flat[6 * SKIP +: 6];
      assign skip_child_masks[6 * n +: 6] = masks_flat[6 * (SKIP + 1) +: 6];
    end else begin : g_end
      assign skip_masks[6 * n +: 6]       = '0;
      assign skip_child_masks[6 * n +: 6] = '0;
    end

    if (OPENS && SIBLING < 85) begin : g_sibling
      assign skip_sibling_masks[6 * n +: 6] = masks_flat[6 * SIBLING +: 6];
    end else begin : g_sibling_end
      assign skip_sibling_masks[6 * n +: 6] = '0;
    end
  end

  assign head_skip       = head_node + ((depth == 2'd1) ? 7'd21 : 7'd5);
  assign head_skip_level = node_level(head_skip);

  ppu_walker_mask_read u_read_skip (
    .masks_flat (skip_masks),
    .node       (head_node),
    .mask       (head_skip_mask)
  );

  ppu_walker_mask_read u_read_skip_child (
    .masks_flat (skip_child_masks),
    .node       (head_node),
    .mask       (head_skip_child_mask)
  );

  ppu_walker_mask_read u_read_skip_sibling (
    .masks_flat (skip_sibling_masks),
    .node       (head_node),
    .mask       (head_skip_sibling_mask)
  );

  ppu_clock_gate u_skip_clock_gate (
    .clk         (clk),
    .enable      (taken | rst),
    .test_enable (scan_en),
    .gated_clk   (skip_gated_clk)
  );

  always_ff @(posedge skip_gated_clk) begin
    if (rst) begin
      skip_node_q         <= '0;
      skip_level_q        <= '0;
      skip_mask_q         <= '0;
      skip_child_mask_q   <= '0;
      skip_sibling_mask_q <= '0;
    end else if (opening && depth != 2'd0 && depth != 2'd3) begin
      skip_node_q[depth]         <= head_skip;
      skip_level_q[depth]        <= head_skip_level;
      skip_mask_q[depth]         <= head_skip_mask;
      skip_child_mask_q[depth]   <= head_skip_child_mask;
      skip_sibling_mask_q[depth] <= head_skip_sibling_mask;
    end
  end

  // A skip target is a 64x64 or 32x32 node, whose parent is the root or a
  // 64x64 node, and that parent takes the pruned bound in the same cycle.
  for (genvar j = 1; j < 3; j++) begin : g_skip
    logic [1:0] parent_level;

    assign parent_level           = (skip_level_q[j] == 2'd2) ? 2'd1 : 2'd0;
    assign skip_descends[j]       = skip_mask_q[j][QT];
    assign skip_successor[j]      = skip_descends[j] ? skip_node_q[j] + 7'd1 : skip_node_q[j] + level_size(skip_level_q[j]);
    assign skip_successor_mask[j] = skip_descends[j] ? skip_child_mask_q[j] : skip_sibling_mask_q[j];
    assign skip_budget[j]         = next_budget[parent_level] | {32{level_unbounded[parent_level]}};
    assign skip_beyond[j]         = next_node_q >= skip_node_q[j];
  end

  assign skip_to[1] = prune[1] & !skip_beyond[1];
  assign skip_to[2] = prune[2] & !prune[1] & !skip_beyond[2];

  // Next node in pre-order
  assign next_level        = node_level(next_node_q);
  assign next_descends     = next_mask_q[QT] & (next_level != 2'd3);
  assign next_successor    = next_descends ? next_node_q + 7'd1 : next_node_q + level_size(next_level);
  assign next_parent       = node_parent(next_node_q);
  assign next_parent_level = (next_level == 2'd0) ? 2'd0 : next_level - 2'd1;

  ppu_walker_mask_read u_read_successor (
    .masks_flat (masks_flat),
    .node       (next_successor),
    .mask       (next_successor_mask)
  );

  // Budget of the next node
  // The parent's bound is known once its level is open, or in the cycle
  // that opens it, when the bound is the cost itself.
  assign parent_open       = (next_level != 2'd0) & (depth > next_parent_level) & (level_node[next_parent_level] == next_parent);
  assign parent_opening    = (next_level != 2'd0) & opening & (head_node == next_parent);
  assign next_unbounded    = parent_open ? level_unbounded[next_parent_level] : !parent_opening;
  assign next_budget_value = parent_open ? next_budget[next_parent_level] : taken_value;
  assign next_issue_budget = next_budget_value | {32{next_unbounded}};

  // Issue choice
  always_comb begin
    if (skip_to[1]) begin
      issue_node           = skip_node_q[1];
      issue_mask           = skip_mask_q[1];
      issue_descends       = skip_descends[1];
      issue_successor      = skip_successor[1];
      issue_successor_mask = skip_successor_mask[1];
      issue_budget         = skip_budget[1];
    end else if (skip_to[2]) begin
      issue_node           = skip_node_q[2];
      issue_mask           = skip_mask_q[2];
      issue_descends       = skip_descends[2];
      issue_successor      = skip_successor[2];
      issue_successor_mask = skip_successor_mask[2];
      issue_budget         = skip_budget[2];
    end else begin
      issue_node           = next_node_q;
      issue_mask           = next_mask_q;
      issue_descends       = next_descends;
      issue_successor      = next_successor;
      issue_successor_mask = next_successor_mask;
      issue_budget         = next_issue_budget;
    end
  end

  assign buffer_free    = free_count != 2'd0;
  assign issue_possible = (phase_q == ISSUE) & buffer_free & ((pending_count_q != 3'd4) | pop);
  assign issue_load     = issue_possible & !root_finish & (skip_to[1] | skip_to[2] | (next_node_q != NODE_END));

  always_ff @(posedge clk) begin
    if (rst) begin
      next_node_q <= NODE_END;
      next_mask_q <= '0;
    end else if (phase_q == PREFETCH) begin
      next_node_q <= '0;
      next_mask_q <= masks_flat[5:0];
    end else if (phase_q == ISSUE) begin
      if (root_finish) begin
        next_node_q <= NODE_END;
      end else if (issue_load) begin
        next_node_q <= issue_successor;
        next_mask_q <= issue_successor_mask;
      end else begin
        next_node_q <= issue_node;
        next_mask_q <= issue_mask;
      end
    end
  end

  // Choice word
  // Completions are registered first and set their bit a cycle later, which
  // is still before the choice beat can be loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q <= '0;
      choice_q   <= '0;
    end else begin
      complete_q <= finish & ~prune;
      if (phase_q == PREFETCH) begin
        choice_q <= '0;
      end else begin
        for (int j = 0; j < 3; j++) begin
          if (complete_q[j]) begin
            choice_q[level_choice_bit[j]] <= 1'b1;
          end
        end
      end
    end
  end

  // Summary beats
  assign root_final   = root_pruned ? root_bound : root_bound - root_budget;
  assign summary_load = ((phase_q == SEND_COST) | (phase_q == SEND_CHOICE)) & buffer_free;

  always_comb begin
    case (phase_q)
      SEND_COST:   load_beat = {2'd1, 7'd0, 6'd0, root_final};
      SEND_CHOICE: load_beat = {2'd2, 7'd0, 6'd0, 11'd0, choice_q};
      default:     load_beat = {2'd0, issue_node, issue_mask, issue_budget};
    endcase
  end

  assign load        = issue_load | summary_load;
  assign fill_enable = buffer_free & ((phase_q == ISSUE) | (phase_q == SEND_COST) | (phase_q == SEND_CHOICE));

  // CTU sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q         <= IDLE;
      start_pending_q <= 1'b0;
      done_q          <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (phase_q)
        IDLE: begin
          if (start || start_pending_q) begin
            phase_q <= PREFETCH;
          end
        end
        PREFETCH: begin
          phase_q <= ISSUE;
        end
        ISSUE: begin
          if (root_finish) begin
            phase_q <= SEND_COST;
          end
        end
        SEND_COST: begin
          if (buffer_free) begin
            phase_q <= SEND_CHOICE;
          end
        end
        default: begin
          if (buffer_free) begin
            phase_q <= IDLE;
            done_q  <= 1'b1;
          end
        end
      endcase
      if (phase_q == IDLE) begin
        start_pending_q <= 1'b0;
      end else if (start) begin
        start_pending_q <= 1'b1;
      end
    end
  end

  // Decision output
  ppu_decision_buffer u_decision_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .live        (live),
    .fill_enable (fill_enable),
    .load        (load),
    .load_beat   (load_beat),
    .dec_ready   (dec_ready),
    .dec_valid   (dec_valid),
    .dec_beat    (dec_beat),
    .free_count  (free_count)
  );

  assign dec_kind            = dec_beat[46:45];
  assign dec_node            = dec_beat[44:38];
  assign dec_mask            = dec_beat[37:32];
  assign dec_data            = dec_beat[31:0];
  assign done                = done_q;
  assign err_cost_unexpected = err_unexpected_q;
  assign err_cost_node       = err_node_q;
  assign busy                = (phase_q != IDLE) | start_pending_q | (free_count != 2'd2);

endmodule
