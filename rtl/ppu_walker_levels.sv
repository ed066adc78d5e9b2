// Open levels of the node walker (the root, 64x64 and 32x32 nodes whose bound
// is back) and the chain that settles all of them from one registered cost.
// Each level keeps its remaining budget and a threshold, which is the budget
// less the partial costs of the open levels below, so when everything below
// completes one subtract gives the new budget and the prune (cost >= threshold).
// A pruned level passes up its bound instead, and we work that outcome out when
// the level opens, so the prune bits of the lower levels only select.
module ppu_walker_levels (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             cost_taken,
  input  logic             opening,
  input  logic             leaf,
  input  logic [31:0]      cost,
  input  logic [6:0]       cost_node,
  output logic [1:0]       depth,
  output logic [2:0][6:0]  level_node,
  output logic [2:0]       level_unbounded,
  output logic [2:0][4:0]  level_choice_bit,
  output logic [2:0]       prune,
  output logic [2:0]       finish,
  output logic [2:0][31:0] next_budget,
  output logic             root_finish,
  output logic             root_pruned,
  output logic [31:0]      root_bound,
  output logic [31:0]      root_budget
);

  logic [1:0]       depth_q;
  logic [2:0][6:0]  node_q;
  logic [2:0][1:0]  child_q;
  logic [2:0]       unbounded_q;
  logic [2:0][4:0]  choice_bit_q;
  logic             root_pruned_q;
  logic [2:0][31:0] budget_q;
  logic [2:0][31:0] threshold_q;
  logic [31:0]      root_bound_q;
  logic [31:0]      budget_0_if_1_q;
  logic [31:0]      budget_0_if_2_q;
  logic [31:0]      budget_1_if_2_q;
  logic             reach_0_if_1_q;
  logic             reach_0_if_2_q;
  logic             reach_1_if_2_q;

  logic [2:0]       receive;
  logic [2:0][31:0] direct_budget;
  logic [2:0]       direct_reach;
  logic [2:0][31:0] value;
  logic [2:0]       reach;
  logic [2:0][31:0] settled;
  logic [2:0]       last_child;
  logic             root_leaf;
  logic [4:0]       opening_choice_bit;
  logic             gated_clk;

  // Subtract at every level
  for (genvar j = 0; j < 3; j++) begin : g_direct
    assign direct_budget[j] = threshold_q[j] - cost;
    assign direct_reach[j]  = cost >= threshold_q[j];
    assign last_child[j]    = child_q[j] == 2'd3;
  end

  // Resolve from the deepest level up
  assign receive[2] = leaf & (depth_q == 2'd3);
  assign value[2]   = direct_budget[2];
  assign reach[2]   = direct_reach[2];
  assign prune[2]   = receive[2] & reach[2] & !unbounded_q[2];
  assign finish[2]  = receive[2] & (prune[2] | last_child[2]);

  assign receive[1] = (leaf & (depth_q == 2'd2)) | finish[2];
  assign value[1]   = prune[2] ? budget_1_if_2_q : direct_budget[1];
  assign reach[1]   = prune[2] ? reach_1_if_2_q : direct_reach[1];
  assign prune[1]   = receive[1] & reach[1] & !unbounded_q[1];
  assign finish[1]  = receive[1] & (prune[1] | last_child[1]);

  always_comb begin
    if (prune[1]) begin
      value[0] = budget_0_if_1_q;
      reach[0] = reach_0_if_1_q;
    end else if (prune[2]) begin
      value[0] = budget_0_if_2_q;
      reach[0] = reach_0_if_2_q;
    end else begin
      value[0] = direct_budget[0];
      reach[0] = direct_reach[0];
    end
  end

  assign receive[0] = (leaf & (depth_q == 2'd1)) | finish[1];
  assign prune[0]   = receive[0] & reach[0] & !unbounded_q[0];
  assign finish[0]  = receive[0] & (prune[0] | last_child[0]);

  assign root_leaf   = leaf & (depth_q == 2'd0);
  assign root_finish = finish[0] | root_leaf;

  // New budgets
  // Registers clamp at zero, which keeps an unbounded level (bound all ones,
  // never pruned) at all ones minus its saturated partial cost. The issue
  // path takes the unclamped value, because a level that reaches zero is
  // either pruned or unbounded, and then its budget is not sent.
  for (genvar j = 0; j < 3; j++) begin : g_settle
    assign settled[j]     = reach[j] ? '0 : value[j];
    assign next_budget[j] = receive[j] ? value[j] : budget_q[j];
  end

  // Choice word position of an opening node
  always_comb begin
    case (depth_q)
      2'd0:    opening_choice_bit = 5'd0;
      2'd1:    opening_choice_bit = 5'd1 + 5'd5 * {3'd0, child_q[0]};
      default: opening_choice_bit = 5'd2 + 5'd5 * {3'd0, child_q[0]} + {3'd0, child_q[1]};
    endcase
  end

  // Tree position
  always_ff @(posedge clk) begin
    if (rst) begin
      depth_q       <= '0;
      node_q        <= '0;
      child_q       <= '0;
      unbounded_q   <= '0;
      choice_bit_q  <= '0;
      root_pruned_q <= 1'b0;
    end else if (opening) begin
      depth_q                <= depth_q + 2'd1;
      node_q[depth_q]        <= cost_node;
      child_q[depth_q]       <= 2'd0;
      unbounded_q[depth_q]   <= &cost;
      choice_bit_q[depth_q]  <= opening_choice_bit;
    end else if (leaf) begin
      if (finish[0]) begin
        depth_q <= 2'd0;
      end else if (finish[1]) begin
        depth_q <= 2'd1;
      end else if (finish[2]) begin
        depth_q <= 2'd2;
      end
      for (int j = 0; j < 3; j++) begin
        if (receive[j]) begin
          child_q[j] <= child_q[j] + 2'd1;
        end
      end
      root_pruned_q <= prune[0];
    end
  end

  // Budget registers
  ppu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cost_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      budget_q        <= '0;
      threshold_q     <= '0;
      root_bound_q    <= '0;
      budget_0_if_1_q <= '0;
      budget_0_if_2_q <= '0;
      budget_1_if_2_q <= '0;
      reach_0_if_1_q  <= 1'b0;
      reach_0_if_2_q  <= 1'b0;
      reach_1_if_2_q  <= 1'b0;
    end else if (opening) begin
      budget_q[depth_q]    <= cost;
      threshold_q[depth_q] <= cost;
      case (depth_q)
        2'd0: begin
          root_bound_q <= cost;
        end
        2'd1: begin
          budget_0_if_1_q <= direct_reach[0] ? '0 : direct_budget[0];
          reach_0_if_1_q  <= direct_reach[0];
        end
        default: begin
          budget_0_if_2_q <= direct_reach[0] ? '0 : direct_budget[0];
          reach_0_if_2_q  <= direct_reach[0];
          budget_1_if_2_q <= direct_reach[1] ? '0 : direct_budget[1];
          reach_1_if_2_q  <= direct_reach[1];
        end
      endcase
    end else if (root_leaf) begin
      root_bound_q <= cost;
      budget_q[0]  <= '0;
    end else if (leaf) begin
      threshold_q <= settled;
      for (int j = 0; j < 3; j++) begin
        if (receive[j]) begin
          budget_q[j] <= settled[j];
        end
      end
    end
  end

  assign depth            = depth_q;
  assign level_node       = node_q;
  assign level_unbounded  = unbounded_q;
  assign level_choice_bit = choice_bit_q;
  assign root_pruned      = root_pruned_q;
  assign root_bound       = root_bound_q;
  assign root_budget      = budget_q[0];

endmodule
