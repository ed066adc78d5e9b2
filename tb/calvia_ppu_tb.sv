// Calvia-PPU top-level testbench
`timescale 1ns/1ps

module calvia_ppu_tb;

  import calvia_ppu_tb_pkg::*;

  localparam int MAX_CTUS = 32;
  localparam int MAX_CONFIG = 4096;
  localparam int MAX_WALKS = 256;
  localparam int MAX_ISSUES = 16384;
  localparam int BEATS = 2048;

  // clocks
  real core_period = 1.0;
  real cfg_period = 5.0;
  real cfg_phase = 0.37;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // ports
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [79:0] smp_data = '0;
  logic smp_first = 1'b0;
  logic [6:0] smp_qp = '0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [1:0] dec_kind;
  logic [6:0] dec_node;
  logic [5:0] dec_mask;
  logic [31:0] dec_data;
  logic cost_valid = 1'b0;
  logic cost_ready;
  logic [6:0] cost_node = '0;
  logic [31:0] cost_value = '0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  calvia_ppu dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .smp_qp(smp_qp),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_kind(dec_kind),
    .dec_node(dec_node),
    .dec_mask(dec_mask),
    .dec_data(dec_data),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_node(cost_node),
    .cost_value(cost_value),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  int phase_select = -1;
  int ctu_limit = 0;
  bit failed = 1'b0;
  bit checks_armed = 1'b0;
  real watchdog_ns = 2000000.0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (time %0.3f ns)", message, $realtime);
    end
    $finish;
  endfunction

  // random streams, one per process
  int unsigned random_core = 32'h2545_f491;
  int unsigned random_cfg = 32'h9e37_79b9;
  int unsigned random_main = 32'h7f4a_7c15;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // case data
  logic [31:0] meta_mem [0:1];
  logic [43:0] config_mem [0:MAX_CONFIG-1];
  logic [7:0] qp_mem [0:MAX_CTUS-1];
  logic [79:0] sample_mem [0:MAX_CTUS*BEATS-1];
  logic [191:0] cost_mem [0:MAX_CTUS*NODE_COUNT-1];
  logic [7:0] mask_mem [0:MAX_CTUS*NODE_COUNT-1];
  logic [3:0] issue_mem [0:MAX_CTUS*NODE_COUNT-1];
  logic [31:0] final_mem [0:MAX_CTUS*NODE_COUNT-1];
  logic [31:0] summary_mem [0:MAX_CTUS*2-1];
  logic [127:0] s0_mem [0:MAX_CTUS*256-1];
  logic [127:0] s1_mem [0:MAX_CTUS*170-1];
  logic [127:0] s2_mem [0:MAX_CTUS*255-1];
  int case_ctus = 0;
  int config_count = 0;

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"case file missing: ", path});
    $fclose(handle);
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "meta.hex"});
    $readmemh({folder, "meta.hex"}, meta_mem);
    case_ctus = int'(meta_mem[0]);
    config_count = int'(meta_mem[1]);
    if (case_ctus < 1 || case_ctus > MAX_CTUS) fail($sformatf("case %s has %0d CTUs, the bench takes 1 to %0d", name, case_ctus, MAX_CTUS));
    if (config_count > MAX_CONFIG) fail($sformatf("case %s has %0d configuration writes", name, config_count));
    require_file({folder, "qp.hex"});
    require_file({folder, "samples.hex"});
    require_file({folder, "cost.hex"});
    require_file({folder, "mask.hex"});
    require_file({folder, "issue.hex"});
    require_file({folder, "final.hex"});
    require_file({folder, "summary.hex"});
    require_file({folder, "s0.hex"});
    require_file({folder, "s1.hex"});
    require_file({folder, "s2.hex"});
    if (config_count > 0) begin
      require_file({folder, "config.hex"});
      $readmemh({folder, "config.hex"}, config_mem);
    end
    $readmemh({folder, "qp.hex"}, qp_mem);
    $readmemh({folder, "samples.hex"}, sample_mem);
    $readmemh({folder, "cost.hex"}, cost_mem);
    $readmemh({folder, "mask.hex"}, mask_mem);
    $readmemh({folder, "issue.hex"}, issue_mem);
    $readmemh({folder, "final.hex"}, final_mem);
    $readmemh({folder, "summary.hex"}, summary_mem);
    $readmemh({folder, "s0.hex"}, s0_mem);
    $readmemh({folder, "s1.hex"}, s1_mem);
    $readmemh({folder, "s2.hex"}, s2_mem);
    $display("case %s: %0d CTUs, %0d configuration writes", name, case_ctus, config_count);
  endtask

  // clock generation
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // cfg_clk rises cfg_phase core periods after a core_clk edge
  // A test moves the edges by setting cfg_shift, which stretches one low half once.
  real cfg_shift = 0.0;

  initial begin
    int value;
    if ($value$plusargs("phase=%d", value)) begin
      phase_select = value;
      cfg_phase = (value == 0) ? 0.3 : 0.8;
    end
    #(core_period / 2.0 + cfg_phase * core_period);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0 + cfg_shift);
      cfg_shift = 0.0;
    end
  end

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    end
  end

  // Core-domain state

  longint cycle = 0;

  // reset tracking
  bit core_reset_seen = 1'b0;
  int core_release_edges = 100;
  int core_resets = 0;
  bit cfg_reset_seen = 1'b0;
  int cfg_release_edges = 100;
  real core_reset_time = 0.0;

  // sample feed
  bit feed_enable = 1'b0;
  int feed_case = 0;
  int feed_beat = 0;
  int feed_remaining = 0;
  int feed_gap_percent = 0;
  int feed_seq = 0;
  int missing_first_seq = -1;
  int extra_first_seq = -1;
  int extra_first_beat = 0;
  bit enable_requested = 1'b0;
  bit disable_acked = 1'b0;
  int ctus_taken = 0;
  longint ingest_start [0:MAX_WALKS-1];

  // walks, numbered over the whole run
  int walk_case [0:MAX_WALKS-1];
  int walk_first [0:MAX_WALKS-1];
  int walk_issues [0:MAX_WALKS-1];
  int walk_last_node [0:MAX_WALKS-1];
  logic [5:0] walk_last_mask [0:MAX_WALKS-1];
  int walk_phase [0:MAX_WALKS-1];
  int walk_reflected [0:MAX_WALKS-1];
  longint summary_edge [0:MAX_WALKS-1];
  int walks_begun = 0;
  int walk_cur = 0;
  int walks_done = 0;

  // issue log
  int issue_walk [0:MAX_ISSUES-1];
  int issue_node [0:MAX_ISSUES-1];
  logic [5:0] issue_mask [0:MAX_ISSUES-1];
  longint issue_appear [0:MAX_ISSUES-1];
  longint issue_take [0:MAX_ISSUES-1];
  longint issue_ready [0:MAX_ISSUES-1];
  longint issue_cost_edge [0:MAX_ISSUES-1];
  logic [31:0] issue_cost [0:MAX_ISSUES-1];
  int issue_count = 0;
  int issues_transferred = 0;
  int cost_pointer = 0;

  // RDO engine model
  int cost_delay_max = 0;
  int cost_long_percent = 0;
  bit cost_late_last = 1'b0;
  longint cost_hold_until = 0;
  int mismatch_walk = -1;
  int mismatch_index = -1;
  bit unexpected_request = 1'b0;
  bit unexpected_on_pins = 1'b0;
  int unexpected_taken = 0;
  int costs_taken = 0;
  int ready_mode = 0;
  int ready_mode_by_walk = 0;
  longint ready_high_until = 0;
  bit prune_hold = 1'b0;
  longint hold_low_until = 0;
  longint hold_pulse_until = 0;
  int prune_holds = 0;
  int ready_count = 0;
  int ready_spacing = 0;
  int ready_position = 0;
  int ready_state = 0;
  int ready_timer = 0;
  int ready_drops = 0;

  // decision monitor
  bit dec_prev_valid = 1'b0;
  bit dec_prev_taken = 1'b0;
  logic [1:0] held_kind;
  logic [6:0] held_node;
  logic [5:0] held_mask;
  logic [31:0] held_data;
  bit skid_possible = 1'b0;
  longint last_appear = 0;
  longint latency_max = 0;
  int latency_samples = 0;
  int changing_costs = 0;
  bit issue_changed [0:MAX_ISSUES-1];
  int max_outstanding = 0;

  // reference walker state, rebuilt by evaluate()
  logic [31:0] state_bound [0:NODE_COUNT-1];
  bit state_bound_known [0:NODE_COUNT-1];
  logic [31:0] state_partial [0:NODE_COUNT-1];
  int state_children [0:NODE_COUNT-1];
  bit state_pruned [0:NODE_COUNT-1];
  bit state_done [0:NODE_COUNT-1];
  logic [31:0] state_final [0:NODE_COUNT-1];
  bit state_qt [0:NODE_COUNT-1];
  bit state_root_done;
  logic [31:0] state_root_final;

  function automatic void finish_node(int node, logic [31:0] value);
    int current;
    int parent;
    logic [31:0] carried;
    current = node;
    carried = value;
    forever begin
      state_done[current] = 1'b1;
      state_final[current] = carried;
      if (current == 0) begin
        state_root_done = 1'b1;
        state_root_final = carried;
        return;
      end
      parent = parent_of(current);
      state_partial[parent] = saturating_add(state_partial[parent], carried);
      state_children[parent] += 1;
      if (state_bound[parent] != ALL_ONES && state_partial[parent] >= state_bound[parent]) begin
        state_pruned[parent] = 1'b1;
        current = parent;
        carried = state_bound[parent];
      end else if (state_children[parent] == 4) begin
        state_qt[parent] = 1'b1;
        current = parent;
        carried = state_partial[parent];
      end else begin
        return;
      end
    end
  endfunction

  function automatic bit in_pruned_subtree(int node);
    int ancestor;
    ancestor = parent_of(node);
    while (ancestor >= 0) begin
      if (state_pruned[ancestor]) return 1'b1;
      ancestor = parent_of(ancestor);
    end
    return 1'b0;
  endfunction

  // state after the first `taken` costs of walk `walk`
  function automatic void evaluate(int walk, int taken);
    int index;
    int node;
    for (int n = 0; n < NODE_COUNT; n++) begin
      state_bound[n] = '0;
      state_bound_known[n] = 1'b0;
      state_partial[n] = '0;
      state_children[n] = 0;
      state_pruned[n] = 1'b0;
      state_done[n] = 1'b0;
      state_final[n] = '0;
      state_qt[n] = 1'b0;
    end
    state_root_done = 1'b0;
    state_root_final = '0;
    for (int j = 0; j < taken; j++) begin
      index = walk_first[walk] + j;
      node = issue_node[index];
      if (state_root_done || in_pruned_subtree(node)) continue;
      if (descends(node, issue_mask[index])) begin
        state_bound_known[node] = 1'b1;
        state_bound[node] = issue_cost[index];
      end else begin
        finish_node(node, issue_cost[index]);
      end
    end
  endfunction

  // next node in pre-order that no known prune has removed, 85 when the walk is over
  function automatic int reference_next(int walk);
    int candidate;
    int previous;
    int outermost;
    int ancestor;
    if (state_root_done) return NODE_COUNT;
    if (walk_issues[walk] == 0) return 0;
    previous = walk_last_node[walk];
    if (descends(previous, walk_last_mask[walk])) candidate = previous + 1;
    else candidate = previous + subtree_size(previous);
    forever begin
      if (candidate >= NODE_COUNT) return NODE_COUNT;
      outermost = -1;
      ancestor = parent_of(candidate);
      while (ancestor >= 0) begin
        if (state_pruned[ancestor]) outermost = ancestor;
        ancestor = parent_of(ancestor);
      end
      if (outermost < 0) return candidate;
      candidate = outermost + subtree_size(outermost);
    end
  endfunction

  function automatic logic [31:0] reference_budget(int node);
    int parent;
    parent = parent_of(node);
    if (parent < 0) return ALL_ONES;
    if (!state_bound_known[parent]) return ALL_ONES;
    if (state_bound[parent] == ALL_ONES) return ALL_ONES;
    return state_bound[parent] - state_partial[parent];
  endfunction

  function automatic logic [31:0] reference_qt_word();
    logic [31:0] word;
    word = '0;
    for (int n = 0; n < NODE_COUNT; n++) begin
      if (qt_bit(n) >= 0 && state_qt[n]) word[qt_bit(n)] = 1'b1;
    end
    return word;
  endfunction

  // costs of a walk taken at edges up to edge - 1
  function automatic int costs_before(int walk, longint at_edge);
    int count;
    int index;
    count = 0;
    while (count < walk_issues[walk]) begin
      index = walk_first[walk] + count;
      if (issue_cost_edge[index] < 0 || issue_cost_edge[index] > at_edge - 1) break;
      count++;
    end
    return count;
  endfunction

  // issues a walk can have out with no further cost, up to the outstanding limit
  function automatic int reachable_issues(int walk, int limit);
    int reached;
    int saved_node;
    logic [5:0] saved_mask;
    int saved_issues;
    int node;
    int case_index;
    evaluate(walk, costs_before(walk, cycle + 1));
    saved_node = walk_last_node[walk];
    saved_mask = walk_last_mask[walk];
    saved_issues = walk_issues[walk];
    case_index = walk_case[walk];
    reached = 0;
    while (reached < limit) begin
      node = reference_next(walk);
      if (node >= NODE_COUNT) break;
      walk_last_node[walk] = node;
      walk_last_mask[walk] = mask_mem[case_index * NODE_COUNT + node][5:0];
      walk_issues[walk] += 1;
      reached++;
    end
    walk_last_node[walk] = saved_node;
    walk_last_mask[walk] = saved_mask;
    walk_issues[walk] = saved_issues;
    return reached;
  endfunction

  // the cost of issue `index` prunes a node, judged from the costs before it
  function automatic bit cost_prunes(int index);
    int walk;
    int position;
    int earlier;
    int later;
    walk = issue_walk[index];
    position = index - walk_first[walk];
    evaluate(walk, position);
    earlier = 0;
    for (int n = 0; n < NODE_COUNT; n++) earlier += state_pruned[n];
    evaluate(walk, position + 1);
    later = 0;
    for (int n = 0; n < NODE_COUNT; n++) later += state_pruned[n];
    return later > earlier;
  endfunction

  function automatic string describe_issue(int walk, int node, logic [5:0] mask, logic [31:0] budget);
    return $sformatf("walk %0d (case CTU %0d) node %0d mask %02h budget %08h", walk, walk_case[walk], node, mask, budget);
  endfunction

  // new issue on the pins from edge `appear`
  function automatic void check_issue(longint appear);
    int walk;
    int case_index;
    int node;
    int k_low;
    int k_high;
    int k_match;
    int expected_node;
    logic [31:0] expected_budget;
    logic [5:0] expected_mask;
    longint cost_edge;
    int index;

    walk = walk_cur;
    node = int'(dec_node);
    if (walk >= walks_begun) fail($sformatf("issue of node %0d with no CTU ingested", node));
    case_index = walk_case[walk];
    if (walk_phase[walk] != 0) fail($sformatf("issue of node %0d after the summary of walk %0d", node, walk));
    if (node >= NODE_COUNT) fail($sformatf("issue of node %0d, beyond 84", node));
    expected_mask = mask_mem[case_index * NODE_COUNT + node][5:0];
    if (dec_mask !== expected_mask)
      fail($sformatf("%s: dec_mask %02h, expected %02h", describe_issue(walk, node, dec_mask, dec_data), dec_mask, expected_mask));
    if (issue_mem[case_index * NODE_COUNT + node] == 0)
      fail($sformatf("%s: the case marks the node as never issued", describe_issue(walk, node, dec_mask, dec_data)));

    // a held issue may have been loaded into the skid entry before it reached the pins
    k_high = costs_before(walk, appear);
    k_low = skid_possible ? costs_before(walk, last_appear) : k_high;
    k_match = -1;
    for (int k = k_high; k >= 0 && k >= k_high - 8; k--) begin
      evaluate(walk, k);
      if (reference_next(walk) == node && reference_budget(node) === dec_data) begin
        k_match = k;
        break;
      end
    end
    if (k_match < k_low) begin
      evaluate(walk, k_high);
      expected_node = reference_next(walk);
      expected_budget = (expected_node < NODE_COUNT) ? reference_budget(expected_node) : '0;
      if (expected_node >= NODE_COUNT)
        fail($sformatf("%s on the pins from core edge %0d: the walk has no further issue after %0d costs",
                       describe_issue(walk, node, dec_mask, dec_data), appear, k_high));
      if (k_match >= 0)
        fail($sformatf("%s on the pins from core edge %0d reflects only %0d of the %0d costs taken up to edge %0d; expected node %0d budget %08h",
                       describe_issue(walk, node, dec_mask, dec_data), appear, k_match, k_high, appear - 1,
                       expected_node, expected_budget));
      fail($sformatf("%s on the pins from core edge %0d: expected node %0d budget %08h (%0d costs taken up to edge %0d)",
                     describe_issue(walk, node, dec_mask, dec_data), appear, expected_node, expected_budget,
                     k_high, appear - 1));
    end

    // A cost changes the issue that follows it when that issue is the first to reflect it, reflects no later
    // cost, and has another node or budget under the costs before it.
    if (k_match == walk_reflected[walk] + 1) begin
      evaluate(walk, k_match - 1);
      expected_node = reference_next(walk);
      if (expected_node != node || reference_budget(node) !== dec_data) begin
        issue_changed[walk_first[walk] + k_match - 1] = 1'b1;
        changing_costs++;
      end
    end

    // cost-to-issue latency of every cost this issue is the first to reflect
    for (int j = walk_reflected[walk]; j < k_match; j++) begin
      index = walk_first[walk] + j;
      cost_edge = issue_cost_edge[index];
      if (appear - (cost_edge - 1) > latency_max) latency_max = appear - (cost_edge - 1);
      latency_samples++;
    end
    if (k_match > walk_reflected[walk]) walk_reflected[walk] = k_match;

    // log
    if (issue_count >= MAX_ISSUES) fail("issue log full");
    index = issue_count;
    issue_walk[index] = walk;
    issue_node[index] = node;
    issue_mask[index] = dec_mask;
    issue_appear[index] = appear;
    issue_take[index] = -1;
    issue_ready[index] = -1;
    issue_cost_edge[index] = -1;
    issue_cost[index] = responder_cost(node, dec_mask, cost_mem[case_index * NODE_COUNT + node]);
    issue_count++;
    if (walk_issues[walk] == 0) walk_first[walk] = index;
    walk_issues[walk] += 1;
    walk_last_node[walk] = node;
    walk_last_mask[walk] = dec_mask;
  endfunction

  function automatic void check_summary(longint appear);
    int walk;
    int case_index;
    int k_high;
    logic [31:0] expected;
    int row;

    walk = walk_cur;
    if (walk >= walks_begun) fail($sformatf("summary beat (kind %0d) with no CTU ingested", dec_kind));
    case_index = walk_case[walk];
    if (dec_node !== 7'd0 || dec_mask !== 6'd0)
      fail($sformatf("summary beat kind %0d of walk %0d has dec_node %0d dec_mask %02h, expected zeros", dec_kind, walk, dec_node, dec_mask));
    k_high = costs_before(walk, appear);
    evaluate(walk, k_high);
    if (dec_kind == 2'd1) begin
      if (walk_phase[walk] != 0) fail($sformatf("second root-cost summary beat in walk %0d", walk));
      if (!state_root_done)
        fail($sformatf("root-cost summary of walk %0d on the pins from core edge %0d before the root's final cost (%0d costs taken)", walk, appear, k_high));
      expected = summary_mem[2 * case_index];
      if (dec_data !== expected)
        fail($sformatf("root cost of walk %0d (case CTU %0d): dec_data %08h, expected %08h", walk, case_index, dec_data, expected));
      if (state_root_final !== expected)
        fail($sformatf("testbench walk gives root cost %08h for case CTU %0d, summary.hex %08h", state_root_final, case_index, expected));
      walk_phase[walk] = 1;
    end else begin
      if (walk_phase[walk] != 1) fail($sformatf("QT summary beat of walk %0d without the root-cost beat before it", walk));
      expected = summary_mem[2 * case_index + 1];
      if (dec_data[31:21] !== 11'd0) fail($sformatf("QT summary of walk %0d has bits 31:21 set: %08h", walk, dec_data));
      if (dec_data !== expected)
        fail($sformatf("QT choices of walk %0d (case CTU %0d): dec_data %08h, expected %08h", walk, case_index, dec_data, expected));
      if (reference_qt_word() !== expected)
        fail($sformatf("testbench walk gives QT choices %08h for case CTU %0d, summary.hex %08h", reference_qt_word(), case_index, expected));

      // issued set against issue.hex, final costs against final.hex
      for (int n = 0; n < NODE_COUNT; n++) begin
        row = case_index * NODE_COUNT + n;
        if (issue_mem[row] == 1 && !issued_in_walk(walk, n))
          fail($sformatf("walk %0d (case CTU %0d) ended without issuing node %0d, which must be issued", walk, case_index, n));
        if (issue_mem[row] == 1 && state_done[n] && state_final[n] !== final_mem[row])
          fail($sformatf("testbench walk gives node %0d of case CTU %0d final cost %08h, final.hex %08h", n, case_index, state_final[n], final_mem[row]));
      end
      walk_phase[walk] = 2;
      summary_edge[walk] = appear;
      walk_cur++;
      walks_done++;
    end
  endfunction

  function automatic bit issued_in_walk(int walk, int node);
    for (int j = 0; j < walk_issues[walk]; j++) begin
      if (issue_node[walk_first[walk] + j] == node) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a core reset drops every CTU in flight and every outstanding issue
  function automatic void flush_core_state();
    if (feed_beat != 0) begin
      feed_case = (feed_case + 1) % case_ctus;
      feed_beat = 0;
      feed_seq++;
    end
    walk_cur = walks_begun;
    cost_pointer = issue_count;
    issues_transferred = issue_count;
    unexpected_on_pins = 1'b0;
    dec_prev_valid = 1'b0;
    dec_prev_taken = 1'b0;
    skid_possible = 1'b0;
  endfunction

  function automatic void drive_sample();
    int row;
    bit first;
    if (!feed_enable || feed_remaining == 0) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      return;
    end
    row = feed_case * BEATS + feed_beat;
    first = (feed_beat == 0);
    if (feed_seq == missing_first_seq && feed_beat == 0) first = 1'b0;
    if (feed_seq == extra_first_seq && feed_beat == extra_first_beat) first = 1'b1;
    if (feed_gap_percent > 0 && (next_random(random_core) % 100) < feed_gap_percent) begin
      smp_valid <= 1'b0;
      smp_data <= {next_random(random_core), next_random(random_core), next_random(random_core)};
      smp_first <= next_random(random_core) % 2;
      smp_qp <= next_random(random_core);
      return;
    end
    smp_valid <= 1'b1;
    smp_data <= sample_mem[row];
    smp_first <= first;
    smp_qp <= (feed_beat == 0) ? qp_mem[feed_case][6:0] : 7'(next_random(random_core));
  endfunction

  function automatic void drive_cost();
    int index;
    if (cost_valid && !cost_ready) return;
    cost_valid <= 1'b0;
    if (cycle < cost_hold_until) return;
    if (unexpected_request && cost_pointer == issues_transferred && !dec_valid) begin
      unexpected_request = 1'b0;
      unexpected_on_pins = 1'b1;
      cost_valid <= 1'b1;
      cost_node <= 7'd5;
      cost_value <= 32'd77;
      return;
    end
    if (cost_pointer >= issues_transferred) return;
    index = cost_pointer;
    if (issue_ready[index] > cycle) return;
    cost_valid <= 1'b1;
    cost_value <= issue_cost[index];
    cost_node <= 7'(issue_node[index]);
    if (issue_walk[index] == mismatch_walk && index - walk_first[mismatch_walk] == mismatch_index)
      cost_node <= 7'(issue_node[index]) ^ 7'd1;
  endfunction

  function automatic void drive_ready(bit valid_now, bit taken_now);
    int mode;
    int draw;
    mode = ready_mode;
    if (ready_mode_by_walk != 0) mode = 1 + (walk_cur % 3);
    if (cycle < ready_high_until) begin
      mode = 0;
    end else if (cycle < hold_low_until) begin
      dec_ready <= 1'b0;
      return;
    end else if (cycle < hold_pulse_until) begin
      dec_ready <= (cycle % 3 == 0);
      return;
    end
    case (mode)
      0: dec_ready <= 1'b1;

      // one low cycle after 0, 1, ... 7 transfers
      1: begin
        if (!dec_ready) begin
          ready_count = 0;
          if (ready_spacing == 0) begin
            dec_ready <= 1'b0;
            ready_drops++;
            ready_spacing = 1;
          end else begin
            dec_ready <= 1'b1;
          end
        end else begin
          if (taken_now) ready_count++;
          if (ready_count >= ready_spacing) begin
            dec_ready <= 1'b0;
            ready_drops++;
            ready_spacing = (ready_spacing + 1) % 8;
          end else begin
            dec_ready <= 1'b1;
          end
        end
      end

      // stall until the buffer is full, then a burst with one low cycle at a moving position
      2: begin
        case (ready_state)
          0: begin
            dec_ready <= 1'b0;
            ready_timer++;
            if (ready_timer >= 8) begin
              ready_timer = 0;
              ready_count = 0;
              ready_state = 1;
              dec_ready <= 1'b1;
            end
          end
          1: begin
            if (taken_now) ready_count++;
            if (ready_count == ready_position) begin
              dec_ready <= 1'b0;
              ready_drops++;
              ready_state = 2;
            end else begin
              dec_ready <= 1'b1;
            end
          end
          default: begin
            dec_ready <= 1'b1;
            ready_timer++;
            if (ready_timer >= 8 || !valid_now) begin
              ready_timer = 0;
              ready_state = 0;
              ready_position = (ready_position + 1) % 6;
            end
          end
        endcase
      end

      // random stretches
      default: begin
        if (ready_timer > 0) begin
          ready_timer--;
        end else begin
          draw = next_random(random_core) % 100;
          if (dec_ready && draw < 15) begin
            dec_ready <= 1'b0;
            ready_drops++;
            ready_timer = (draw < 5) ? next_random(random_core) % 20 : 0;
          end else begin
            dec_ready <= 1'b1;
            ready_timer = next_random(random_core) % 6;
          end
        end
      end
    endcase
  endfunction

  // core-domain monitor and drivers
  always @(posedge core_clk) begin
    bit sample_taken;
    bit cost_taken;
    bit dec_new;
    bit dec_taken;
    int outstanding;
    int delay;

    cycle = cycle + 1;

    // handshake outputs low at and after a reset assertion
    if (!core_rst_n || core_reset_seen || core_release_edges < 4) begin
      if (checks_armed && !scan_mode) begin
        if (smp_ready !== 1'b0) fail("smp_ready high at a core_clk edge during or just after core reset");
        if (cost_ready !== 1'b0) fail("cost_ready high at a core_clk edge during or just after core reset");
        if (dec_valid !== 1'b0) fail("dec_valid high at a core_clk edge during or just after core reset");
      end
      if (!core_rst_n || core_reset_seen) core_release_edges = 0;
      else core_release_edges++;
      core_reset_seen = 1'b0;
      flush_core_state();
      cost_valid <= 1'b0;
      drive_sample();
      dec_ready <= 1'b1;
    end else begin
      if (core_release_edges < 1000) core_release_edges++;

      // cost_ready is high whenever the core is out of reset
      if (checks_armed && core_release_edges > 12 && cost_ready !== 1'b1)
        fail("cost_ready low while the core is out of reset");

      // sample input
      sample_taken = smp_valid && smp_ready;
      if (smp_ready === 1'bx || dec_valid === 1'bx || cost_ready === 1'bx)
        fail("unknown handshake output after reset");
      if (sample_taken) begin
        if (feed_beat == 0) begin
          if (!enable_requested) fail("beat 0 of a CTU taken before CTRL.ENABLE was written");
          if (disable_acked) fail("beat 0 of a new CTU taken after CTRL.ENABLE was cleared");
          if (walks_begun >= MAX_WALKS) fail("too many CTUs for the walk log");
          walk_case[walks_begun] = feed_case;
          walk_issues[walks_begun] = 0;
          walk_first[walks_begun] = issue_count;
          walk_phase[walks_begun] = 0;
          walk_reflected[walks_begun] = 0;
          ingest_start[walks_begun] = cycle;
          walks_begun++;
        end
        feed_beat++;
        if (feed_beat == BEATS) begin
          feed_beat = 0;
          feed_case = (feed_case + 1) % case_ctus;
          feed_remaining--;
          feed_seq++;
          ctus_taken++;
        end
      end

      // cost return
      cost_taken = cost_valid && cost_ready;
      if (cost_taken) begin
        costs_taken++;
        if (unexpected_on_pins) begin
          unexpected_on_pins = 1'b0;
          unexpected_taken++;
        end else begin
          issue_cost_edge[cost_pointer] = cycle;
          cost_pointer++;
        end
      end

      // decision output
      if (dec_valid === 1'bx) fail("dec_valid unknown");
      dec_new = dec_valid && (!dec_prev_valid || dec_prev_taken);
      if (dec_prev_valid && !dec_prev_taken && !dec_valid)
        fail($sformatf("held decision beat (node %0d) dropped while dec_ready was low", held_node));
      if (dec_valid && !dec_new) begin
        if (dec_kind !== held_kind || dec_node !== held_node || dec_mask !== held_mask || dec_data !== held_data)
          fail($sformatf("held decision beat changed: kind %0d node %0d mask %02h data %08h became kind %0d node %0d mask %02h data %08h",
                         held_kind, held_node, held_mask, held_data, dec_kind, dec_node, dec_mask, dec_data));
      end
      if (dec_new) begin
        case (dec_kind)
          2'd0: check_issue(cycle - 1);
          2'd1, 2'd2: check_summary(cycle - 1);
          default: fail($sformatf("decision beat of kind %0d", dec_kind));
        endcase
        last_appear = cycle - 1;
      end
      dec_taken = dec_valid && dec_ready;
      if (dec_taken && dec_kind == 2'd0) begin
        issue_take[issues_transferred] = cycle;
        delay = 0;
        if (cost_delay_max > 0) delay = next_random(random_core) % (cost_delay_max + 1);
        if (cost_long_percent > 0 && (next_random(random_core) % 100) < cost_long_percent) delay = 10 + next_random(random_core) % 20;
        if (cost_late_last && walk_case[issue_walk[issues_transferred]] == case_ctus - 1) delay = 1;

        // A cost that prunes comes back late and finds the output buffer full, so the
        // walker must skip out of a subtree it is inside and send a summary while blocked.
        if (prune_hold && cycle >= ready_high_until && cost_prunes(issues_transferred)) begin
          delay = 3;
          hold_low_until = cycle + 8;
          hold_pulse_until = cycle + 30;
          prune_holds++;
        end
        issue_ready[issues_transferred] = cycle + delay;
        issues_transferred++;
      end

      // a beat held at this edge may let the walker fill the skid entry
      if (dec_valid && !dec_ready) skid_possible = 1'b1;
      else if (!dec_valid) skid_possible = 1'b0;
      dec_prev_valid = dec_valid;
      dec_prev_taken = dec_taken;
      held_kind = dec_kind;
      held_node = dec_node;
      held_mask = dec_mask;
      held_data = dec_data;

      outstanding = issues_transferred - cost_pointer;
      if (outstanding > max_outstanding) max_outstanding = outstanding;
      if (outstanding > OUTSTANDING_LIMIT) fail($sformatf("%0d issues outstanding, the limit is %0d", outstanding, OUTSTANDING_LIMIT));

      // next cycle's inputs
      drive_sample();
      drive_cost();
      drive_ready(dec_valid, dec_taken);
    end
  end

  // outputs fall at once with an asynchronous assertion
  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    core_resets++;
    core_reset_time = $realtime;
    #0.001;
    if (checks_armed && !scan_mode && (smp_ready !== 1'b0 || cost_ready !== 1'b0 || dec_valid !== 1'b0))
      fail($sformatf("handshake output still high just after core_rst_n fell: smp_ready %b cost_ready %b dec_valid %b", smp_ready, cost_ready, dec_valid));
  end

  always @(negedge cfg_rst_n) begin
    cfg_reset_seen = 1'b1;
    #0.001;
    if (checks_armed && !scan_mode && reg_ack !== 1'b0) fail("reg_ack still high just after cfg_rst_n fell");
  end

  // Register port

  bit monitor_previous_ack = 1'b0;
  bit monitor_previous_req = 1'b0;
  logic [31:0] monitor_previous_rdata = '0;
  bit access_is_read = 1'b0;
  real last_ack_time = 0.0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n || cfg_reset_seen || cfg_release_edges < 4) begin
      if (checks_armed && !scan_mode && reg_ack !== 1'b0) fail("reg_ack high at a cfg_clk edge during or just after cfg reset");
      if (!cfg_rst_n || cfg_reset_seen) cfg_release_edges = 0;
      else cfg_release_edges++;
      cfg_reset_seen = 1'b0;
      monitor_previous_ack = 1'b0;
      monitor_previous_req = reg_req;
    end else begin
      if (cfg_release_edges < 1000) cfg_release_edges++;
      if (checks_armed) begin
        if (reg_ack === 1'bx) fail("reg_ack unknown");
        if (reg_ack && !monitor_previous_ack && !monitor_previous_req) fail("reg_ack rose with reg_req low");
        if (!reg_ack && monitor_previous_ack && monitor_previous_req) fail("reg_ack fell while reg_req was still high");
        if (reg_ack && monitor_previous_ack && access_is_read && reg_rdata !== monitor_previous_rdata)
          fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", monitor_previous_rdata, reg_rdata));
        // the synchronous reset reaches the register bank two core_clk edges after the pin, so done may still
        // rise then, and the acknowledge follows through the synchronizer
        if (reg_ack && !monitor_previous_ack && !core_rst_n && $realtime - core_reset_time > 2.0 * core_period + 4.0 * cfg_period + 0.5)
          fail($sformatf("reg_ack rose %0.1f ns into a core reset: the core answered during reset", $realtime - core_reset_time));
      end
      monitor_previous_ack = reg_ack;
      monitor_previous_req = reg_req;
      monitor_previous_rdata = reg_rdata;
    end
  end

  // four-phase requester, which drops the request at a cfg reset
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int hold_cycles,
                            output logic [31:0] read_data, output bit answered);
    int timeout;
    read_data = '0;
    answered = 1'b0;
    timeout = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_rst_n && !reg_ack) break;
      if (++timeout > 2000) fail($sformatf("register port busy: reg_ack stays high before an access to %03h", address));
    end
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    access_is_read = !write;
    timeout = 0;

    // wait for the acknowledge
    forever begin
      @(posedge cfg_clk or negedge cfg_rst_n);
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
        wait (cfg_rst_n);
        return;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        answered = 1'b1;
        last_ack_time = $realtime;
        break;
      end
      if (++timeout > 400) fail($sformatf("no reg_ack for a %s of %03h within 400 cfg_clk cycles", write ? "write" : "read", address));
    end

    // hold, then drop with junk on the data lines
    for (int i = 0; i < hold_cycles; i++) begin
      @(posedge cfg_clk or negedge cfg_rst_n);
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
        wait (cfg_rst_n);
        return;
      end
    end
    reg_req <= 1'b0;
    reg_we <= next_random(random_cfg) % 2;
    reg_addr <= 12'(next_random(random_cfg));
    reg_wdata <= next_random(random_cfg);
    timeout = 0;
    forever begin
      @(posedge cfg_clk or negedge cfg_rst_n);
      if (!cfg_rst_n) begin
        wait (cfg_rst_n);
        return;
      end
      if (!reg_ack) break;
      if (++timeout > 400) fail($sformatf("reg_ack stays high for 400 cfg_clk cycles after reg_req fell (address %03h)", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit answered;
    reg_access(1'b1, address, data, 0, ignored, answered);
    if (!answered) fail($sformatf("write of %08h to %03h not answered", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit answered;
    reg_access(1'b0, address, '0, 0, data, answered);
    if (!answered) fail($sformatf("read of %03h not answered", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, address, data, expected));
  endtask

  // Sequences

  task automatic wait_core_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cfg_edges(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic initial_reset();
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    checks_armed = 1'b1;
    wait_core_edges(40);
    #(0.25 * core_period);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cfg_edges(4);
  endtask

  task automatic core_reset_pulse(int cycles);
    core_rst_n = 1'b0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles);
    cfg_rst_n = 1'b0;
    #(cycles * cfg_period);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse(16);
      cfg_reset_pulse(4);
    join
  endtask

  task automatic load_configuration(bit weights);
    logic [11:0] address;
    for (int i = 0; i < config_count; i++) begin
      address = config_mem[i][43:32];
      if (!weights && address >= ADDR_WEIGHT) continue;
      reg_write(address, config_mem[i][31:0]);
    end
  endtask

  task automatic enable_block();
    enable_requested = 1'b1;
    disable_acked = 1'b0;
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic start_feed(int first_case, int count);
    feed_case = first_case % case_ctus;
    feed_beat = 0;
    feed_remaining = count;
    feed_enable = 1'b1;
  endtask

  task automatic wait_walks(int count, int timeout_cycles);
    longint limit;
    limit = cycle + timeout_cycles;
    while (walks_done < count) begin
      @(posedge core_clk);
      if (cycle > limit) fail($sformatf("only %0d of %0d CTU walks finished within %0d core cycles (%0d CTUs taken, %0d issues, %0d costs)",
                                        walks_done, count, timeout_cycles, ctus_taken, issue_count, costs_taken));
    end
  endtask

  task automatic wait_costs_back(int timeout_cycles);
    longint limit;
    limit = cycle + timeout_cycles;
    while (cost_pointer < issues_transferred || cost_valid) begin
      @(posedge core_clk);
      if (cycle > limit) fail("costs still outstanding");
    end
  endtask

  // every walk of the run done, nothing outstanding, block idle with the expected counters
  task automatic traffic_end_checks(int walks_since_reset, logic [31:0] expected_error);
    wait_costs_back(2000);
    wait_core_edges(20);
    if (dec_valid) fail($sformatf("decision beat (kind %0d node %0d) on the pins after the last walk", dec_kind, dec_node));
    if (walk_cur != walks_begun) fail($sformatf("%0d CTUs ingested but %0d walked", walks_begun, walk_cur));
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after the last walk");
    reg_expect(ADDR_CTU_COUNT, 32'(walks_since_reset), "CTU_COUNT after the last walk");
    reg_expect(ADDR_ERROR, expected_error, "ERROR after the last walk");
  endtask

  task automatic bench_pass();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Tests

  task automatic run_traffic(string name);
    int count;
    load_case(case_name.len() > 0 ? case_name : name);
    count = case_ctus;
    if (ctu_limit > 0 && ctu_limit < count) count = ctu_limit;
    initial_reset();
    load_configuration(1'b1);
    start_feed(0, count);
    wait_core_edges(30);
    enable_block();
    wait_walks(count, 9000 + count * 6000);
    traffic_end_checks(count, 32'h0);
    report_traffic();
  endtask

  function automatic void report_traffic();
    int speculative;
    speculative = 0;
    for (int j = 0; j < issue_count; j++) begin
      if (issue_mem[walk_case[issue_walk[j]] * NODE_COUNT + issue_node[j]] == 2) speculative++;
    end
    $display("walks %0d, issues %0d (%0d inside subtrees pruned later), costs %0d, most outstanding %0d, dec_ready drops %0d, reflected costs %0d (%0d changed the issue that follows them)",
             walks_done, issue_count, speculative, costs_taken, max_outstanding, ready_drops, latency_samples, changing_costs);
  endfunction

  // steady state from ingest starts and walk starts (the root issue) of consecutive CTUs
  task automatic test_workload();
    longint spacing;
    longint worst;
    longint walk_spacing;
    run_traffic("workload");
    worst = 0;
    for (int k = 1; k < walks_done; k++) begin
      spacing = ingest_start[k] - ingest_start[k - 1];
      walk_spacing = issue_appear[walk_first[k]] - issue_appear[walk_first[k - 1]];
      $display("CTU %0d: ingest from core edge %0d (+%0d), walk from %0d (+%0d, %0d cycles after the last beat), %0d issues, summary at %0d",
               k, ingest_start[k], spacing, issue_appear[walk_first[k]], walk_spacing,
               issue_appear[walk_first[k]] - ingest_start[k] - BEATS, walk_issues[k], summary_edge[k]);
      if (spacing > worst) worst = spacing;
      if (walk_spacing > worst) worst = walk_spacing;
    end
    $display("FIGURE ctu_cycles %0d", worst);
    if (worst > BEATS) fail($sformatf("steady-state CTU time %0d cycles, above %0d", worst, BEATS));
  endtask

  task automatic test_cost_loop();
    int back_to_back;
    int windowed;
    int changed;
    int dropped;
    int run;
    int longest;
    int long_runs;
    int outstanding;
    int most;
    int index;
    int loaded;
    int best_prompt;
    int best_late;
    int late_outstanding;
    bit in_window;

    // the last CTU of the case is answered a cycle later, which keeps four issues outstanding
    cost_late_last = 1'b1;
    run_traffic("cost_loop");

    back_to_back = 0;
    best_prompt = 0;
    best_late = 0;
    late_outstanding = 0;
    for (int w = 0; w < walks_done; w++) begin
      windowed = 0;
      changed = 0;
      dropped = 0;
      run = 0;
      longest = 0;
      long_runs = 0;
      most = 0;
      loaded = 0;
      for (int j = 0; j < walk_issues[w]; j++) begin
        index = walk_first[w] + j;

        // outstanding from the load edge, with dec_ready high the edge the issue appears
        while (loaded < walk_issues[w] && issue_appear[walk_first[w] + loaded] <= issue_cost_edge[index]) loaded++;
        outstanding = loaded - j;
        if (outstanding > most) most = outstanding;

        // runs of costs on consecutive edges that each change the issue after them
        in_window = (j > 0 && issue_cost_edge[index] == issue_cost_edge[index - 1] + 1)
                 || (j + 1 < walk_issues[w] && issue_cost_edge[index + 1] == issue_cost_edge[index] + 1);
        if (j > 0 && issue_cost_edge[index] == issue_cost_edge[index - 1] + 1) back_to_back++;
        evaluate(w, j);
        if (state_root_done || in_pruned_subtree(issue_node[index])) dropped++;
        if (!in_window || !(j > 0 && issue_cost_edge[index] == issue_cost_edge[index - 1] + 1)) run = 0;
        if (in_window) begin
          windowed++;
          if (issue_changed[index]) begin
            changed++;
            run++;
            if (run == 3) long_runs++;
            if (run > longest) longest = run;
          end else begin
            run = 0;
          end
        end
      end
      $display("walk %0d: %0d costs in back-to-back windows, %0d change the issue that follows them, %0d dropped, longest run %0d, %0d runs of three, most outstanding %0d",
               w, windowed, changed, dropped, longest, long_runs, most);
      if (most > OUTSTANDING_LIMIT) fail($sformatf("walk %0d had %0d issues outstanding", w, most));
      if (walk_case[w] == case_ctus - 1) begin
        if (longest > best_late) best_late = longest;
        if (most > late_outstanding) late_outstanding = most;
      end else if (longest > best_prompt) begin
        best_prompt = longest;
      end
    end
    $display("%0d costs taken on the edge after the previous one, %0d change the issue that follows them", back_to_back, changing_costs);
    if (back_to_back < 20 || changing_costs < 20) fail("the cost_loop case gives too few back-to-back costs that change the next issue");
    if (best_prompt < 3) fail($sformatf("longest run of back-to-back costs that each change the next issue is %0d, the case gives 3", best_prompt));
    if (late_outstanding != OUTSTANDING_LIMIT || best_late < 2)
      fail($sformatf("the late-answered walk reached %0d outstanding and a run of %0d, the case gives 4 and 2", late_outstanding, best_late));
    if (latency_samples == 0) fail("no cost was reflected by a later issue");
    $display("FIGURE cost_latency %0d", latency_max);
    if (latency_max > 4) fail($sformatf("cost-to-issue latency %0d cycles, above 4", latency_max));
  endtask

  // pruning at every level, QT-only nodes and saturation, as the case promises
  task automatic test_prune();
    int pruned_by_class [0:2];
    int qt_only_pairs;
    int saturated_unbounded;
    int leaf_roots;
    int parent;
    cost_delay_max = 3;
    run_traffic("prune");
    foreach (pruned_by_class[c]) pruned_by_class[c] = 0;
    qt_only_pairs = 0;
    saturated_unbounded = 0;
    leaf_roots = 0;
    for (int w = 0; w < walks_done; w++) begin
      if (walk_issues[w] == 1 && !descends(0, issue_mask[walk_first[w]])) leaf_roots++;
      for (int j = 0; j < walk_issues[w]; j++) begin
        parent = parent_of(issue_node[walk_first[w] + j]);
        if (size_class(issue_node[walk_first[w] + j]) == 3 && issue_mask[walk_first[w] + j] == 6'h02
            && mask_mem[walk_case[w] * NODE_COUNT + parent][5:0] == 6'h02)
          qt_only_pairs++;
      end
      evaluate(w, walk_issues[w]);
      for (int n = 0; n < NODE_COUNT; n++) begin
        if (state_pruned[n]) pruned_by_class[size_class(n)]++;
        if (state_bound_known[n] && state_bound[n] == ALL_ONES && state_partial[n] == ALL_ONES && state_qt[n]) saturated_unbounded++;
      end
    end
    $display("prunes at 128, 64, 32: %0d %0d %0d; QT-only 16x16 under QT-only 32x32: %0d; saturated all-ones bounds: %0d; roots without QT: %0d",
             pruned_by_class[0], pruned_by_class[1], pruned_by_class[2], qt_only_pairs, saturated_unbounded, leaf_roots);
    if (pruned_by_class[0] == 0 || pruned_by_class[1] == 0 || pruned_by_class[2] == 0) fail("the prune case does not prune at every level");
    if (qt_only_pairs == 0) fail("the prune case issues no QT-only 16x16 node under a QT-only 32x32 node");
    if (saturated_unbounded == 0) fail("the prune case has no all-ones bound with a saturated partial cost");
    if (leaf_roots == 0) fail("the prune case has no root without QT");
  endtask

  // every weight class, QP -12 and 63 against a negative threshold, both fallbacks
  task automatic test_classes();
    bit low_qp;
    bit high_qp;
    bit negative_threshold;
    bit empty_allowed;
    bit below_range;
    run_traffic("classes");
    below_range = 1'b0;
    low_qp = 1'b0;
    high_qp = 1'b0;
    negative_threshold = 1'b0;
    empty_allowed = 1'b0;
    for (int w = 0; w < walks_done; w++) begin
      if (qp_mem[walk_case[w]][6:0] == 7'h74) low_qp = 1'b1;
      if (qp_mem[walk_case[w]][6:0] == 7'h3f) high_qp = 1'b1;
      if ($signed(qp_mem[walk_case[w]][6:0]) < -12) below_range = 1'b1;
    end
    for (int i = 0; i < config_count; i++) begin
      if (config_mem[i][43:32] == ADDR_QP_THRESHOLD && config_mem[i][6]) negative_threshold = 1'b1;
      if (config_mem[i][43:32] >= ADDR_ALLOWED && config_mem[i][43:32] < ADDR_ALLOWED + 8 && config_mem[i][5:0] == 6'h0) empty_allowed = 1'b1;
    end
    if (!low_qp || !high_qp || !below_range || !negative_threshold || !empty_allowed)
      fail("the classes case lacks QP -12, QP 63, a QP below -12, a negative QP_THRESHOLD or an empty ALLOWED");
  endtask

  // stalls on every interface
  task automatic test_stalls();
    int count;
    int reachable;
    int outstanding;
    load_case(case_name.len() > 0 ? case_name : "workload");
    count = (ctu_limit > 0 && ctu_limit < case_ctus) ? ctu_limit : case_ctus;
    initial_reset();
    load_configuration(1'b1);
    feed_gap_percent = 25;
    cost_delay_max = 6;
    cost_long_percent = 5;
    ready_mode_by_walk = 1;
    prune_hold = 1'b1;
    start_feed(0, count);
    enable_block();

    // costs held back at the start of the second walk stop the walker at four outstanding
    if (count >= 2) begin
      wait (walks_done >= 1);
      cost_hold_until = cycle + 1000000;
      wait (walk_issues[1] > 0 && walk_cur == 1);
      ready_high_until = cycle + 60;
      wait_core_edges(50);
      outstanding = issues_transferred - cost_pointer;
      reachable = reachable_issues(1, OUTSTANDING_LIMIT);
      if (outstanding != OUTSTANDING_LIMIT && walk_issues[1] < reachable)
        fail($sformatf("walker stopped with %0d issues outstanding and costs held back (walk 1 issued %0d of %0d reachable)",
                       outstanding, walk_issues[1], reachable));
      if (outstanding > OUTSTANDING_LIMIT) fail("more than four issues outstanding");
      $display("costs held: %0d issues outstanding", outstanding);
      cost_hold_until = 0;
    end
    wait_walks(count, 40000 * count);
    traffic_end_checks(count, 32'h0);
    report_traffic();
    $display("%0d pruning costs returned with the output buffer held full", prune_holds);
  endtask

  // framing errors, cost-node mismatch and unexpected cost
  task automatic test_errors();
    int count;
    load_case(case_name.len() > 0 ? case_name : "workload");
    count = (case_ctus < 3) ? case_ctus : 3;
    if (count < 3) fail("the error test needs a case of three CTUs");
    initial_reset();
    load_configuration(1'b1);
    missing_first_seq = 1;
    extra_first_seq = 2;
    extra_first_beat = 777;
    mismatch_walk = 1;
    mismatch_index = 2;
    start_feed(0, count);
    enable_block();

    // smp_first missing on beat 0 of the second CTU
    wait (walks_begun >= 2);
    wait_core_edges(20);
    reg_expect(ADDR_ERROR, ERROR_FRAMING, "ERROR after a CTU without smp_first");
    reg_write(ADDR_ERROR, ~ERROR_FRAMING);
    reg_expect(ADDR_ERROR, ERROR_FRAMING, "ERROR after writing ones to the other bits");
    reg_write(ADDR_ERROR, ERROR_FRAMING);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after clearing FRAMING");

    // smp_first on beat 777 of the third CTU
    wait (walks_begun >= 3 && feed_beat > extra_first_beat + 10);
    reg_expect(ADDR_ERROR, ERROR_FRAMING, "ERROR after smp_first on beat 777");
    reg_write(ADDR_ERROR, 32'hffff_ffff);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after writing all ones");

    // cost_node wrong on the third issue of the second walk
    wait (walk_cur == 1 && walk_issues[1] > mismatch_index && cost_pointer > walk_first[1] + mismatch_index);
    wait_core_edges(4);
    reg_expect(ADDR_ERROR, ERROR_COST_NODE, "ERROR after a cost with the wrong cost_node");
    reg_write(ADDR_ERROR, ERROR_COST_NODE);

    // a cost with nothing outstanding, between the second and third walks
    wait (walks_done >= 2);
    wait_costs_back(2000);
    if (walk_cur == 2 && walk_issues[2] == 0) begin
      unexpected_request = 1'b1;
      wait (unexpected_taken == 1);
      wait_core_edges(4);
      reg_expect(ADDR_ERROR, ERROR_COST_UNEXPECTED, "ERROR after a cost with no issue outstanding");
      reg_write(ADDR_ERROR, ERROR_COST_UNEXPECTED);
    end else begin
      fail("no gap between walks for the unexpected cost");
    end
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after clearing");
    wait_walks(count, 30000);
    traffic_end_checks(count, 32'h0);
  endtask

  // readback of every select against the case files, set A from walk_even and set B from walk_odd
  task automatic check_readback(int walk_even, int walk_odd, int word_count);
    int words [0:15];
    int defined;
    int case_index;
    logic [127:0] word_value;
    words[0] = 0; words[1] = 85; words[2] = 169; words[3] = 254; words[4] = 1; words[5] = 2; words[6] = 5; words[7] = 8;
    words[8] = 16; words[9] = 33; words[10] = 64; words[11] = 127; words[12] = 128; words[13] = 170; words[14] = 200;
    words[15] = 255;
    for (int select = 0; select < 8; select++) begin
      reg_write(ADDR_READBACK_SELECT, select);
      case_index = walk_case[(select % 2 == 0) ? walk_even : walk_odd];
      defined = (select < 2) ? 256 : (select < 4) ? 170 : (select < 6) ? 255 : 256;
      for (int i = 0; i < word_count; i++) begin
        if (words[i] >= defined) continue;
        case (select / 2)
          0: word_value = s0_mem[case_index * 256 + words[i]];
          1: word_value = s1_mem[case_index * 170 + words[i]];
          2: word_value = s2_mem[case_index * 255 + words[i]];
          default: word_value = '0;
        endcase
        for (int q = 0; q < 4; q++) begin
          if (select >= 6 && i > 3) continue;
          reg_expect(ADDR_READBACK + 4 * words[i] + q, word_value[32 * q +: 32],
                     $sformatf("readback select %0d word %0d quarter %0d (walks %0d and %0d, case CTU %0d)",
                               select, words[i], q, walk_even, walk_odd, case_index));
        end
      end
    end
  endtask

  // register map, access rules, weight and readback windows
  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] address;
    logic [31:0] expected;
    longint wait_limit;

    load_case(case_name.len() > 0 ? case_name : "workload");
    if (case_ctus < 4) fail("the register test needs four CTUs");
    initial_reset();

    // reset values
    reg_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS reset value");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR reset value");
    reg_expect(ADDR_CTU_COUNT, 32'h0, "CTU_COUNT reset value");
    reg_expect(ADDR_QP_THRESHOLD, 32'h0, "QP_THRESHOLD reset value");
    reg_expect(ADDR_READBACK_SELECT, 32'h0, "READBACK_SELECT reset value");
    for (int c = 0; c < 8; c++) reg_expect(ADDR_ALLOWED + c, 32'h3f, $sformatf("ALLOWED[%0d] reset value", c));
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 3; k++) reg_expect(ADDR_SHIFT + 4 * c + k, 32'h0, $sformatf("SHIFT[%0d][%0d] reset value", c, k));

    // unused bits, aliasing and unlisted addresses
    reg_write(ADDR_QP_THRESHOLD, 32'hffff_ff95);
    reg_write(ADDR_READBACK_SELECT, 32'hffff_fffd);
    for (int c = 0; c < 8; c++) reg_write(ADDR_ALLOWED + c, 32'hffff_ffc0 | c * 5);
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 3; k++) reg_write(ADDR_SHIFT + 4 * c + k, 32'hc0c0_c0c0 ^ (32'h0102_0304 * (3 * c + k + 1)));
    reg_write(12'h006, 32'hffff_ffff);
    reg_write(12'h007, 32'hffff_ffff);
    reg_write(12'h013, 32'hffff_ffff);
    reg_write(12'h02f, 32'hffff_ffff);
    reg_write(12'h030, 32'hffff_ffff);
    reg_write(12'h3ff, 32'hffff_ffff);
    reg_write(12'hc00, 32'hffff_ffff);
    reg_write(12'hfff, 32'hffff_ffff);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_CTU_COUNT, 32'hffff);
    reg_write(ADDR_CTRL, 32'hffff_fffe);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing zero to ENABLE and ones elsewhere");
    reg_expect(ADDR_QP_THRESHOLD, 32'h15, "QP_THRESHOLD bits 6:0");
    reg_expect(ADDR_READBACK_SELECT, 32'h5, "READBACK_SELECT bits 2:0");
    for (int c = 0; c < 8; c++) reg_expect(ADDR_ALLOWED + c, c * 5, $sformatf("ALLOWED[%0d]", c));
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 3; k++)
        reg_expect(ADDR_SHIFT + 4 * c + k, (32'hc0c0_c0c0 ^ (32'h0102_0304 * (3 * c + k + 1))) & 32'h3f3f_3f3f,
                   $sformatf("SHIFT[%0d][%0d]", c, k));
    reg_expect(12'h006, 32'h0, "unlisted address 006");
    reg_expect(12'h007, 32'h0, "unlisted address 007");
    reg_expect(12'h013, 32'h0, "unlisted address 013");
    reg_expect(12'h02f, 32'h0, "unlisted address 02f");
    reg_expect(12'h030, 32'h0, "unlisted address 030");
    reg_expect(12'h3ff, 32'h0, "unlisted address 3ff");
    reg_expect(12'hc00, 32'h0, "unlisted address c00");
    reg_expect(12'hfff, 32'h0, "unlisted address fff");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
    reg_expect(ADDR_CTU_COUNT, 32'h0, "CTU_COUNT after a write");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after accesses while disabled and idle");

    // weight window quarters, neighbours and read-modify-write
    for (int w = 0; w < 256; w += 17) begin
      for (int q = 0; q < 4; q++) reg_write(ADDR_WEIGHT + 4 * w + q, 32'h1000_0000 * q + 32'h0001_0101 * w + 32'h5a00_0000);
    end
    reg_write(ADDR_WEIGHT + 4 * 34 + 2, 32'hdead_beef);
    reg_write(ADDR_WEIGHT + 4 * 255 + 3, 32'h0bad_cafe);
    for (int w = 0; w < 256; w += 17) begin
      for (int q = 0; q < 4; q++) begin
        expected = 32'h1000_0000 * q + 32'h0001_0101 * w + 32'h5a00_0000;
        if (w == 34 && q == 2) expected = 32'hdead_beef;
        if (w == 255 && q == 3) expected = 32'h0bad_cafe;
        reg_expect(ADDR_WEIGHT + 4 * w + q, expected, $sformatf("weight word %0d quarter %0d", w, q));
      end
    end

    // configuration takes its reset value with a core reset, the weights stay
    #(0.3 * core_period);
    core_reset_pulse(16);
    reg_expect(ADDR_QP_THRESHOLD, 32'h0, "QP_THRESHOLD after a core reset");
    reg_expect(ADDR_ALLOWED + 3, 32'h3f, "ALLOWED[3] after a core reset");
    reg_expect(ADDR_SHIFT + 5, 32'h0, "SHIFT[1][1] after a core reset");
    reg_expect(ADDR_READBACK_SELECT, 32'h0, "READBACK_SELECT after a core reset");
    reg_expect(ADDR_WEIGHT + 4 * 34 + 2, 32'hdead_beef, "weight word 34 after a core reset");

    // idle registers while enabled are acknowledged, read zero and set ACCESS
    reg_write(ADDR_QP_THRESHOLD, 32'h15);
    enable_requested = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after enabling");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after enabling");
    reg_expect(ADDR_QP_THRESHOLD, 32'h0, "QP_THRESHOLD read while enabled");
    reg_expect(ADDR_ERROR, ERROR_ACCESS, "ERROR after a configuration read while enabled");
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, ERROR_ACCESS, "ERROR after writing zero");
    reg_write(ADDR_ERROR, ~ERROR_ACCESS);
    reg_expect(ADDR_ERROR, ERROR_ACCESS, "ERROR after writing ones to the other bits");
    reg_write(ADDR_ERROR, ERROR_ACCESS);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after clearing ACCESS");
    reg_write(ADDR_QP_THRESHOLD, 32'h22);
    reg_expect(ADDR_ERROR, ERROR_ACCESS, "ERROR after a configuration write while enabled");
    reg_write(ADDR_ERROR, ERROR_ACCESS);
    reg_write(ADDR_WEIGHT + 4 * 34 + 2, 32'h1234_5678);
    reg_expect(ADDR_ERROR, ERROR_ACCESS, "ERROR after a weight write while enabled");
    reg_write(ADDR_ERROR, ERROR_ACCESS);
    reg_expect(ADDR_WEIGHT + 4 * 34 + 2, 32'h0, "weight read while enabled");
    reg_expect(ADDR_ERROR, ERROR_ACCESS, "ERROR after a weight read while enabled");
    reg_write(ADDR_ERROR, ERROR_ACCESS);
    reg_expect(ADDR_READBACK + 7, 32'h0, "readback read while enabled");
    reg_expect(ADDR_ERROR, ERROR_ACCESS, "ERROR after a readback read while enabled");
    reg_write(ADDR_ERROR, ERROR_ACCESS);
    reg_write(ADDR_ALLOWED + 2, 32'h0);
    reg_write(ADDR_SHIFT + 2, 32'h3f);
    reg_write(ADDR_READBACK_SELECT, 32'h2);
    reg_write(ADDR_ERROR, ERROR_ACCESS);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS while enabled and idle");
    reg_expect(ADDR_CTU_COUNT, 32'h0, "CTU_COUNT while enabled");
    reg_expect(12'h030, 32'h0, "unlisted address while enabled");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after any-time registers while enabled");
    reg_write(ADDR_CTRL, 32'h0);
    enable_requested = 1'b0;
    reg_expect(ADDR_QP_THRESHOLD, 32'h15, "QP_THRESHOLD after a write while enabled");
    reg_expect(ADDR_ALLOWED + 2, 32'h3f, "ALLOWED[2] after a write while enabled");
    reg_expect(ADDR_SHIFT + 2, 32'h0, "SHIFT[0][2] after a write while enabled");
    reg_expect(ADDR_READBACK_SELECT, 32'h0, "READBACK_SELECT after a write while enabled");
    reg_expect(ADDR_WEIGHT + 4 * 34 + 2, 32'hdead_beef, "weight word 34 after a write while enabled");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after accesses while disabled");

    // three CTUs, ENABLE cleared while the third is ingested
    load_configuration(1'b1);
    start_feed(0, 4);
    enable_block();
    wait (walks_begun >= 3 && feed_beat >= 1000);
    reg_write(ADDR_CTRL, 32'h0);
    disable_acked = 1'b1;
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after clearing ENABLE");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS while draining");
    reg_expect(ADDR_QP_THRESHOLD, 32'h0, "QP_THRESHOLD read while draining");
    reg_expect(ADDR_ERROR, ERROR_ACCESS, "ERROR after a configuration read while draining");
    reg_write(ADDR_ERROR, ERROR_ACCESS);

    // IDLE rises only after the last summary beat
    wait_limit = cycle + 40000;
    forever begin
      reg_read(ADDR_STATUS, data);
      if (data[0]) begin
        if (walks_done < 3) fail($sformatf("STATUS.IDLE read as 1 with %0d of 3 walks done", walks_done));
        break;
      end
      if (cycle > wait_limit) fail("STATUS.IDLE never rose after the drain");
    end
    if (walks_begun != 3) fail($sformatf("%0d CTUs taken after ENABLE was cleared during the third, expected 3", walks_begun));
    wait_core_edges(50);
    if (walks_begun != 3) fail("a CTU was taken while disabled");
    feed_enable = 1'b0;
    traffic_end_checks(3, 32'h0);

    // readback window after an even CTU, then after an odd one, so each set is read while the other was written last
    check_readback(2, 1, 16);
    reg_write(ADDR_READBACK + 4, 32'hffff_ffff);
    reg_write(ADDR_READBACK_SELECT, 0);
    reg_expect(ADDR_READBACK + 4, s0_mem[walk_case[2] * 256 + 1][31:0], "readback word 1 after a write to the window");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after the readback checks");
    reg_expect(ADDR_CTU_COUNT, 32'h3, "CTU_COUNT after three CTUs");

    // a fourth CTU leaves set B last
    start_feed(3, 1);
    enable_block();
    wait_walks(4, 20000);
    feed_enable = 1'b0;
    traffic_end_checks(4, 32'h0);
    reg_write(ADDR_CTRL, 32'h0);
    disable_acked = 1'b1;
    check_readback(2, 3, 8);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after the second readback");

    // scan mode, in which the reset pins act directly
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cfg_edges(2);
    scan_mode = 1'b1;
    wait_cfg_edges(1);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    reg_write(ADDR_QP_THRESHOLD, 32'h2a);
    reg_expect(ADDR_QP_THRESHOLD, 32'h2a, "QP_THRESHOLD in scan mode");
    reg_expect(ADDR_CTU_COUNT, 32'h0, "CTU_COUNT after a core reset in scan mode");
    #(0.3 * core_period);
    core_reset_pulse(16);
    reg_expect(ADDR_QP_THRESHOLD, 32'h0, "QP_THRESHOLD after a core reset in scan mode");
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cfg_edges(2);
    scan_mode = 1'b0;
    wait_cfg_edges(2);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after leaving scan mode");
    for (int i = config_count - 1; i >= 0; i--) begin
      if (config_mem[i][43:32] >= ADDR_WEIGHT) begin
        reg_expect(config_mem[i][43:32], config_mem[i][31:0], "last configured weight after scan mode");
        break;
      end
    end
  endtask

  // resets in mid-traffic, alone and together, at minimum length, from a random point
  task automatic test_reset_traffic();
    int wait_cycles;
    real phase;
    logic [31:0] data;
    logic [31:0] weight_value;
    logic [11:0] weight_address;
    int walks_before;
    bit answered;

    load_case(case_name.len() > 0 ? case_name : "workload");
    initial_reset();
    load_configuration(1'b1);
    weight_address = ADDR_WEIGHT;
    weight_value = 32'h0;
    for (int i = config_count - 1; i >= 0; i--) begin
      if (config_mem[i][43:32] >= ADDR_WEIGHT) begin
        weight_address = config_mem[i][43:32];
        weight_value = config_mem[i][31:0];
      end
    end
    cost_delay_max = 4;
    ready_mode = 3;
    start_feed(0, 1000);
    enable_block();

    // core reset alone from a random point, inside a walk for odd seeds
    wait (walks_begun >= 1);
    if (seed % 2 == 1) begin
      wait_cycles = 1 + next_random(random_main) % 6;
      wait (walk_cur < walks_begun && walk_issues[walk_cur] >= wait_cycles);
    end else begin
      wait_cycles = 200 + next_random(random_main) % 6500;
      wait_core_edges(wait_cycles);
    end
    phase = (next_random(random_main) % 900 + 50) / 1000.0;
    #(phase * core_period);
    $display("core reset at %0.3f ns: %0d CTUs taken, walk %0d with %0d issues, %0d outstanding, dec_valid %b",
             $realtime, walks_begun, walk_cur, (walk_cur < walks_begun) ? walk_issues[walk_cur] : 0,
             issues_transferred - cost_pointer, dec_valid);
    enable_requested = 1'b0;
    core_reset_pulse(16);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL read in the first cycle after a core reset");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a core reset");
    reg_expect(ADDR_CTU_COUNT, 32'h0, "CTU_COUNT after a core reset");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after a core reset");
    reg_expect(weight_address, weight_value, "weight word after a core reset");
    load_configuration(1'b0);
    walks_before = walks_done;
    enable_block();
    wait_walks(walks_before + 1, 20000);

    // cfg reset alone in the middle of a STATUS read, traffic runs on
    wait (walk_cur < walks_begun && walk_issues[walk_cur] >= 2);
    fork
      begin
        reg_access(1'b0, ADDR_STATUS, '0, 0, data, answered);
      end
      begin
        #(7.3);
        cfg_reset_pulse(4);
      end
    join
    reg_expect(ADDR_CTRL, 32'h1, "CTRL read in the first cycle after a cfg reset");
    walks_before = walks_done;
    wait_walks(walks_before + 1, 20000);

    // both resets together
    wait (walk_cur < walks_begun && walk_issues[walk_cur] >= 3);
    phase = (next_random(random_main) % 900 + 50) / 1000.0;
    #(phase * core_period);
    enable_requested = 1'b0;
    both_reset_pulse();
    reg_expect(ADDR_CTRL, 32'h0, "CTRL read in the first cycle after both resets");
    reg_expect(ADDR_CTU_COUNT, 32'h0, "CTU_COUNT after both resets");
    load_configuration(1'b0);
    walks_before = walks_done;
    enable_block();
    wait_walks(walks_before + 1, 20000);

    // a long core reset with a read pending, answered only after the reset
    wait_core_edges(next_random(random_main) % 500);
    #(0.41 * core_period);
    enable_requested = 1'b0;
    fork
      core_reset_pulse(60);
      begin
        #(12.0);
        reg_access(1'b0, weight_address, '0, 0, data, answered);
        if (!answered) fail("weight read during a core reset not answered");
        if (data !== weight_value) fail($sformatf("weight read across a core reset gave %08h, expected %08h", data, weight_value));
      end
    join
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a long core reset");
    load_configuration(1'b0);
    walks_before = walks_done;
    enable_block();
    wait_walks(walks_before + 1, 20000);
    feed_enable = 1'b0;
    feed_remaining = 0;
    wait_costs_back(2000);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR at the end");
  endtask

  // each reset in each cycle of a register transfer
  logic [31:0] weight_known [0:1];

  task automatic transfer_iteration(int kind, bit write, real offset, int length, int iteration);
    logic [11:0] target;
    logic [11:0] other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] other_value;
    bit answered;
    bit other_answered;
    bit reset_over;
    string what;

    target = ADDR_WEIGHT + 4 * 3 + 1;
    other = ADDR_WEIGHT + 4 * 200 + 2;
    old_value = weight_known[0];
    new_value = 32'h5000_0000 + iteration * 32'h0001_0003 + (kind << 20) + write;
    other_value = 32'hc000_0000 + iteration;
    reset_over = 1'b0;
    what = $sformatf("%s reset (%0d) at %0.2f ns from the request of a %s", kind == 0 ? "core" : kind == 1 ? "cfg" : "both",
                     length, offset, write ? "write" : "read");

    @(posedge cfg_clk);
    fork
      begin
        #(30.0 + offset);
        case (kind)
          0: core_reset_pulse(length);
          1: cfg_reset_pulse(4);
          default: both_reset_pulse();
        endcase
        reset_over = 1'b1;
      end
      begin
        #(30.0 - 0.5 * cfg_period);
        reg_access(write, target, new_value, iteration % 3, data, answered);
        if (kind == 0 && !answered) fail({what, ": access not answered"});
        if (!write && answered && data !== old_value)
          fail($sformatf("%s: read answered with %08h, expected %08h", what, data, old_value));
        wait (reset_over);
        if (iteration % 2 == 0) begin
          reg_access(1'b0, other, '0, 0, data, other_answered);
          if (!other_answered) fail({what, ": read after the reset not answered"});
          if (data !== weight_known[1]) fail($sformatf("%s: read after the reset gave %08h, expected %08h", what, data, weight_known[1]));
        end else begin
          reg_write(other, other_value);
          weight_known[1] = other_value;
        end
      end
    join

    // performed once or not at all, and nothing else changed
    reg_read(target, data);
    if (write) begin
      if ((kind == 0 || answered) && data !== new_value)
        fail($sformatf("%s: word holds %08h, expected the written %08h", what, data, new_value));
      if (data !== new_value && data !== old_value)
        fail($sformatf("%s: word holds %08h, neither the old %08h nor the written %08h", what, data, old_value, new_value));
    end else if (data !== old_value) begin
      fail($sformatf("%s: a read changed the word to %08h from %08h", what, data, old_value));
    end
    weight_known[0] = data;
  endtask

  // cfg_clk edges moved to `phase` core periods after a core_clk edge, with no access in flight
  task automatic set_cfg_phase(real phase);
    real step;
    step = phase - cfg_phase;
    if (step < 0.0) step += 1.0;
    cfg_shift = step * core_period;
    wait_cfg_edges(2);
    cfg_phase = phase;
  endtask

  task automatic transfer_sweep(inout int iteration);
    real start;
    real duration;
    logic [31:0] data;
    bit answered;

    // an undisturbed transfer sets the sweep
    @(posedge cfg_clk);
    start = $realtime + cfg_period;
    reg_access(1'b1, ADDR_WEIGHT + 4 * 3 + 1, weight_known[0], 2, data, answered);
    duration = $realtime - start;
    $display("cfg_clk %0.1f core periods after core_clk: %0.1f ns from request to the fall of reg_ack", cfg_phase, duration);

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (real offset = -26.0; offset < duration + 6.0; offset += core_period) begin
          transfer_iteration(kind, write, offset + 0.45 * core_period, 16, iteration);
          iteration++;
        end
      end
    end

    // long core resets, one per cfg cycle of the transfer
    for (int write = 0; write < 2; write++) begin
      for (real offset = -5.0; offset < duration + 6.0; offset += cfg_period) begin
        transfer_iteration(0, write, offset + 0.45 * core_period, 64, iteration);
        iteration++;
      end
    end
    // configuration writes requested inside a long core reset are performed after it, so they survive it
    for (int step = 0; step < 8; step++) begin
      fork
        core_reset_pulse(64);
        begin
          #(3.0 * core_period + 5.0 * step);
          reg_access(1'b1, ADDR_QP_THRESHOLD, 32'h40 + step, 0, data, answered);
          if (last_ack_time < core_reset_time + 64.0 * core_period)
            fail($sformatf("write requested %0.1f ns into a core reset acknowledged before the reset ended", 3.0 * core_period + 5.0 * step));
        end
      join
      reg_expect(ADDR_QP_THRESHOLD, 32'h40 + step, "QP_THRESHOLD written during a core reset");
      iteration++;
    end
  endtask

  task automatic test_reset_transfer();
    int iteration;

    initial_reset();
    weight_known[0] = 32'h1111_2222;
    weight_known[1] = 32'h3333_4444;
    reg_write(ADDR_WEIGHT + 4 * 3 + 1, weight_known[0]);
    reg_write(ADDR_WEIGHT + 4 * 200 + 2, weight_known[1]);

    // with no +phase, the sweep runs at 0.3 and then at 0.8 core periods
    iteration = 0;
    if (phase_select >= 0) begin
      transfer_sweep(iteration);
    end else begin
      set_cfg_phase(0.3);
      transfer_sweep(iteration);
      set_cfg_phase(0.8);
      transfer_sweep(iteration);
    end
    $display("%0d reset positions, %0d core resets", iteration, core_resets);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after the reset sweep");
  endtask

  // A cfg reset while a weight write waits on a long core reset
  localparam logic [11:0] WAIT_TARGET = ADDR_WEIGHT + 4 * 7 + 2;
  localparam logic [11:0] WAIT_FOLLOW = ADDR_WEIGHT + 4 * 9 + 1;
  localparam logic [11:0] WAIT_JUNK = ADDR_WEIGHT + 4 * 100 + 3;

  // release window of a cut write
  localparam int CUT_DROP_CFG_EDGE = 4;
  localparam int CUT_DROP_CORE_EDGE = 5;
  localparam int CUT_PERFORM_CFG_EDGE = 3;
  localparam int CUT_PERFORM_CORE_EDGE = 7;

  logic [11:0] wait_address [0:5];
  logic [31:0] wait_known [0:5];
  int wait_performed = 0;
  int wait_dropped = 0;
  int cut_must_drop = 0;
  int cut_must_perform = 0;
  int cut_either = 0;

  task automatic wait_iteration(int core_cycles, real cut, real cfg_length, int follow, int iteration);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] follow_value;
    logic [31:0] data;
    real core_end;
    bit answered;
    bit follow_answered;
    bit reset_over;
    bit standing;
    bit taken;
    real core_edge [1:CUT_PERFORM_CORE_EDGE];
    real cfg_edge [1:CUT_DROP_CFG_EDGE];
    string what;

    old_value = wait_known[0];
    new_value = 32'h7a00_0000 + iteration * 32'h0001_0101;
    follow_value = 32'h3b00_0000 + iteration;
    reset_over = 1'b0;
    what = $sformatf("cfg reset %0.1f ns into a %0d-cycle core reset for %0.1f ns, %s after it", cut, core_cycles, cfg_length,
                     follow == 0 ? "nothing" : follow == 1 ? "a write" : "a read");

    // core reset at a point that moves across the cfg_clk period
    @(posedge cfg_clk);
    #(0.1 + (iteration % 5) * 0.97);
    core_end = $realtime + core_cycles * core_period;
    fork
      core_reset_pulse(core_cycles);

      // the cfg reset, with other values on the request pins while it lasts
      begin
        #(cut);
        standing = reg_req;
        taken = reg_req && monitor_previous_req;
        cfg_rst_n = 1'b0;
        #0.2;
        reg_we = 1'b1;
        reg_addr = WAIT_JUNK;
        reg_wdata = 32'hbad0_0000 + iteration;
        #(cfg_length - 0.2);
        cfg_rst_n = 1'b1;
        reset_over = 1'b1;
      end

      // core_clk edges after the core release
      begin
        int count;
        real release_time;
        @(posedge core_rst_n);
        release_time = $realtime;
        count = 0;
        while (count < CUT_PERFORM_CORE_EDGE) begin
          @(posedge core_clk);
          if ($realtime > release_time) begin
            count++;
            core_edge[count] = $realtime;
          end
        end
      end

      // cfg_clk edges after the cfg reset assertion
      begin
        int count;
        real assert_time;
        @(negedge cfg_rst_n);
        assert_time = $realtime;
        count = 0;
        while (count < CUT_DROP_CFG_EDGE) begin
          @(posedge cfg_clk);
          if ($realtime > assert_time) begin
            count++;
            cfg_edge[count] = $realtime;
          end
        end
      end

      // the write, then an access in the first cfg_clk cycle after the cfg reset
      begin
        #(3.0 * cfg_period);
        reg_access(1'b1, WAIT_TARGET, new_value, iteration % 3, data, answered);
        if (answered && last_ack_time < core_end)
          fail($sformatf("%s: write acknowledged %0.1f ns before the core reset ended", what, core_end - last_ack_time));
        wait (reset_over);
        case (follow)
          1: begin
            reg_access(1'b1, WAIT_FOLLOW, follow_value, 0, data, follow_answered);
            if (!follow_answered) fail({what, ": the write after the cfg reset was not answered"});
            if (last_ack_time < core_end) fail({what, ": the write after the cfg reset was acknowledged inside the core reset"});
            wait_known[1] = follow_value;
          end
          2: begin
            reg_access(1'b0, WAIT_FOLLOW, '0, 0, data, follow_answered);
            if (!follow_answered) fail({what, ": the read after the cfg reset was not answered"});
            if (data !== wait_known[1])
              fail($sformatf("%s: the read after the cfg reset gave %08h, expected %08h", what, data, wait_known[1]));
          end
          default: ;
        endcase
      end
    join

    // performed once or not at all, at its own address with its own data, and nothing else changed
    if (!standing && !answered) fail({what, ": write requested outside the cfg reset not answered"});
    reg_read(WAIT_TARGET, data);
    if (answered && data !== new_value)
      fail($sformatf("%s: acknowledged write left %08h, expected %08h", what, data, new_value));
    if (data !== new_value && data !== old_value)
      fail($sformatf("%s: word holds %08h, neither the old %08h nor the written %08h", what, data, old_value, new_value));
    if (standing && data === new_value) wait_performed++;
    if (standing && data !== new_value) wait_dropped++;

    // release window of a taken write
    if (taken) begin
      if (cfg_edge[CUT_DROP_CFG_EDGE] < core_edge[CUT_DROP_CORE_EDGE]) begin
        cut_must_drop++;
        if (data === new_value)
          fail($sformatf("%s: cut write performed, expected dropped: cfg_clk edge %0d after the cfg reset at %0.3f ns, core_clk edge %0d after the core release at %0.3f ns",
                         what, CUT_DROP_CFG_EDGE, cfg_edge[CUT_DROP_CFG_EDGE], CUT_DROP_CORE_EDGE, core_edge[CUT_DROP_CORE_EDGE]));
      end else if (cfg_edge[CUT_PERFORM_CFG_EDGE] > core_edge[CUT_PERFORM_CORE_EDGE]) begin
        cut_must_perform++;
        if (data !== new_value)
          fail($sformatf("%s: cut write dropped, expected performed: cfg_clk edge %0d after the cfg reset at %0.3f ns, core_clk edge %0d after the core release at %0.3f ns",
                         what, CUT_PERFORM_CFG_EDGE, cfg_edge[CUT_PERFORM_CFG_EDGE], CUT_PERFORM_CORE_EDGE, core_edge[CUT_PERFORM_CORE_EDGE]));
      end else begin
        cut_either++;
      end
    end
    wait_known[0] = data;
    for (int i = 1; i < 6; i++) begin
      reg_expect(wait_address[i], wait_known[i], $sformatf("%s: word %03h", what, wait_address[i]));
    end
  endtask

  task automatic test_reset_wait();
    int iteration;
    int core_cycles;
    real cut;
    real overlap;

    initial_reset();
    wait_address[0] = WAIT_TARGET;
    wait_address[1] = WAIT_FOLLOW;
    wait_address[2] = WAIT_JUNK;
    wait_address[3] = WAIT_TARGET - 2;
    wait_address[4] = WAIT_TARGET - 1;
    wait_address[5] = WAIT_TARGET + 1;
    for (int i = 0; i < 6; i++) begin
      wait_known[i] = 32'h0c00_0000 + 32'h0101_0101 * i;
      reg_write(wait_address[i], wait_known[i]);
    end
    iteration = 0;

    // the cfg reset inside core resets of three lengths, from before the request to long after it
    for (int length = 0; length < 3; length++) begin
      core_cycles = (length == 0) ? 120 : (length == 1) ? 200 : 400;
      for (int step = 0; step < 8; step++) begin
        cut = 15.2 + 2.9 * step * (step + 1) / 2.0;
        wait_iteration(core_cycles, cut, 4.0 * cfg_period, iteration % 3, iteration);
        iteration++;
      end
    end
    $display("cfg reset inside the core reset: of the writes it cut, %0d performed and %0d dropped", wait_performed, wait_dropped);
    wait_performed = 0;
    wait_dropped = 0;

    // the cfg reset over the release of the core reset, then both released together
    for (int step = 0; step < 6; step++) begin
      cut = 25.0 + 1.3 * step;
      overlap = (step < 3) ? 2.3 + 5.7 * step : 0.0;
      wait_iteration(200, cut, 200.0 * core_period - cut + overlap, iteration % 3, iteration);
      iteration++;
    end
    $display("cfg reset over the core release or released with it: of the writes it cut, %0d performed and %0d dropped",
             wait_performed, wait_dropped);
    wait_performed = 0;
    wait_dropped = 0;

    // the cfg reset asserted around the release of the core reset, when the core may just have taken the request
    for (real offset = -30.0; offset < 12.0; offset += 1.7) begin
      wait_iteration(160, 160.0 * core_period + offset, 4.0 * cfg_period, iteration % 3, iteration);
      iteration++;
    end
    $display("cfg reset around the core release: of the writes it cut, %0d performed and %0d dropped", wait_performed, wait_dropped);
    $display("%0d reset positions", iteration);
    $display("cut writes taken before the core release: %0d to be dropped, %0d to be performed, %0d inside the window",
             cut_must_drop, cut_must_perform, cut_either);

    // the port and the register bank still work
    reg_write(ADDR_QP_THRESHOLD, 32'h2b);
    reg_expect(ADDR_QP_THRESHOLD, 32'h2b, "QP_THRESHOLD after the reset sequence");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after the reset sequence");
  endtask

  // Writes raised while the front end is in reset
  localparam int CAPTURE_WEIGHT = 0;
  localparam int CAPTURE_THRESHOLD = 1;
  localparam int CAPTURE_ALLOWED = 2;
  localparam int CAPTURE_CUT = 3;
  localparam int CAPTURE_WORDS = 10;

  logic [11:0] capture_address [0:CAPTURE_WORDS-1];
  logic [31:0] capture_known [0:CAPTURE_WORDS-1];
  int capture_placed [0:2] = '{0, 0, 0};
  int capture_performed = 0;
  int capture_dropped = 0;

  // cfg_clk edges since the fall of cfg_rst_n
  int cfg_reset_edges = 0;

  always @(negedge cfg_rst_n) cfg_reset_edges = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_edges++;
  end

  function automatic void raise_write(logic [11:0] address, logic [31:0] data);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
  endfunction

  function automatic void withdraw_write();
    reg_req = 1'b0;
    reg_we = next_random(random_cfg) % 2;
    reg_addr = 12'(next_random(random_cfg));
    reg_wdata = next_random(random_cfg);
  endfunction

  task automatic capture_expect(string what);
    for (int i = 0; i < CAPTURE_WORDS; i++) reg_expect(capture_address[i], capture_known[i], what);
  endtask

  // a write raised in cfg_clk cycle `cycle_index` of a cfg reset, at `point` of that cycle
  task automatic capture_in_reset(int target, int cycle_index, real point, real assert_offset, int iteration);
    real start;
    real raise_at;
    logic [31:0] data;
    string what;

    data = ~capture_known[target] ^ (32'(iteration) << 16);
    start = (cycle_index == 1) ? assert_offset : (cycle_index - 1) * cfg_period;
    raise_at = start + point * (cycle_index * cfg_period - start);
    what = $sformatf("write of %08h to %03h raised in cfg_clk cycle %0d of a cfg reset, %0.2f ns after cfg_rst_n fell",
                     data, capture_address[target], cycle_index, raise_at - assert_offset);

    @(posedge cfg_clk);
    fork
      begin
        #(assert_offset);
        cfg_reset_pulse(4);
      end
      begin
        #(raise_at);
        if (cfg_rst_n || cfg_reset_edges != cycle_index - 1) fail({what, ": request raised out of place"});
        raise_write(capture_address[target], data);

        // held over the next edge, withdrawn before the release
        #((cycle_index + 0.4) * cfg_period - raise_at);
        if (cfg_rst_n || cfg_reset_edges != cycle_index) fail({what, ": request withdrawn out of place"});
        withdraw_write();
      end
    join
    capture_placed[target]++;
    capture_expect(what);
  endtask

  // A weight write raised just before the assertion, whose pins change before the first cfg_clk edge of the
  // reset. The offsets count from the last edge before the assertion, so a negative raise offset is taken there.
  task automatic capture_cut_write(int target, real raise_offset, real assert_offset, real change_offset, int iteration);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [31:0] data;
    string what;

    old_value = capture_known[CAPTURE_CUT];
    new_value = 32'h5660_0000 + iteration;
    other_value = ~capture_known[target] ^ (32'(iteration) << 16);
    what = $sformatf("write of %08h to %03h raised %0.2f ns before cfg_rst_n fell, pins changed to %08h at %03h %0.2f ns after it",
                     new_value, capture_address[CAPTURE_CUT], assert_offset - raise_offset, other_value,
                     capture_address[target], change_offset - assert_offset);

    @(posedge cfg_clk);
    fork
      begin
        #(cfg_period + assert_offset);
        cfg_reset_pulse(4);
      end
      begin
        #(cfg_period + raise_offset);
        raise_write(capture_address[CAPTURE_CUT], new_value);
        #(change_offset - raise_offset);
        if (cfg_rst_n || cfg_reset_edges != 0) fail({what, ": pins changed out of place"});
        reg_addr = capture_address[target];
        reg_wdata = other_value;
        #(1.4 * cfg_period - change_offset);
        withdraw_write();
      end
    join

    // performed once or not at all
    reg_read(capture_address[CAPTURE_CUT], data);
    if (data !== old_value && data !== new_value)
      fail($sformatf("%s: cut word holds %08h, neither the old %08h nor the written %08h", what, data, old_value, new_value));
    if (data === new_value) capture_performed++;
    else capture_dropped++;
    capture_known[CAPTURE_CUT] = data;
    capture_expect(what);
  endtask

  task automatic test_reset_capture();
    real points [0:2];
    real asserts [0:2];
    real raises [0:3];
    real cut_asserts [0:3];
    real changes [0:3];
    int iteration;

    // idle registers are written only while disabled and idle
    reg_expect(ADDR_CTRL, 32'h0, "CTRL before writes inside a cfg reset");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS before writes inside a cfg reset");

    capture_address[CAPTURE_WEIGHT] = weight_address(237, 3);
    capture_address[CAPTURE_THRESHOLD] = ADDR_QP_THRESHOLD;
    capture_address[CAPTURE_ALLOWED] = ADDR_ALLOWED + 5;
    capture_address[CAPTURE_CUT] = weight_address(89, 2);
    capture_address[4] = weight_address(89, 0);
    capture_address[5] = weight_address(89, 1);
    capture_address[6] = weight_address(89, 3);
    capture_address[7] = weight_address(237, 0);
    capture_address[8] = weight_address(237, 1);
    capture_address[9] = weight_address(237, 2);
    for (int i = 0; i < CAPTURE_WORDS; i++) capture_known[i] = 32'h5a00_0000 + 32'h0001_0101 * i;
    capture_known[CAPTURE_WEIGHT] = 32'h12a5_fcbf;
    capture_known[CAPTURE_THRESHOLD] = 32'h15 & QP_THRESHOLD_BITS;
    capture_known[CAPTURE_ALLOWED] = 32'h2a & ALLOWED_BITS;
    for (int i = 0; i < CAPTURE_WORDS; i++) reg_write(capture_address[i], capture_known[i]);
    capture_expect("before writes inside a cfg reset");

    // early, middle and late in each of the first three cfg_clk cycles of the reset
    points = '{0.05, 0.5, 0.95};
    asserts = '{0.12, 0.51, 0.86};
    iteration = 0;
    for (int target = CAPTURE_WEIGHT; target <= CAPTURE_ALLOWED; target++) begin
      for (int cycle_index = 1; cycle_index <= 3; cycle_index++) begin
        for (int point = 0; point < 3; point++) begin
          capture_in_reset(target, cycle_index, points[point], asserts[(target + cycle_index + point) % 3] * cfg_period, iteration);
          iteration++;
        end
      end
    end

    // The first write is raised before the last edge ahead of the assertion and taken there, the others after it.
    raises = '{-0.3, 0.337, 0.04, 0.6};
    cut_asserts = '{0.5, 0.508, 0.12, 0.8};
    changes = '{0.76, 0.757, 0.94, 0.92};
    for (int target = CAPTURE_WEIGHT; target <= CAPTURE_THRESHOLD; target++) begin
      for (int timing = 0; timing < 4; timing++) begin
        capture_cut_write(target, raises[timing] * cfg_period, cut_asserts[timing] * cfg_period, changes[timing] * cfg_period,
                          iteration);
        iteration++;
      end
    end

    $display("writes inside a cfg reset: %0d to word 237, %0d to QP_THRESHOLD, %0d to ALLOWED[5], and %0d cut writes with pins changed (%0d performed, %0d dropped)",
             capture_placed[CAPTURE_WEIGHT], capture_placed[CAPTURE_THRESHOLD], capture_placed[CAPTURE_ALLOWED],
             capture_performed + capture_dropped, capture_performed, capture_dropped);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after writes inside a cfg reset");
  endtask

  initial begin
    int value;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("case=%s", case_name)) ;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("ctus=%d", value)) ctu_limit = value;
    random_core ^= seed * 32'h0100_0193;
    random_cfg ^= seed * 32'h01b8_73a5;
    random_main ^= seed * 32'h2c1b_3c6d;
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": begin watchdog_ns = 400000.0; test_workload(); end
      "cost_loop": begin watchdog_ns = 400000.0; test_cost_loop(); end
      "stalls": begin watchdog_ns = 400000.0; test_stalls(); end
      "prune": begin watchdog_ns = 400000.0; test_prune(); end
      "classes": begin watchdog_ns = 400000.0; test_classes(); end
      "errors": begin watchdog_ns = 400000.0; test_errors(); end
      "registers": begin watchdog_ns = 400000.0; test_registers(); end
      "reset_traffic": begin watchdog_ns = 400000.0; test_reset_traffic(); end
      "reset_transfer": begin watchdog_ns = 400000.0; test_reset_transfer(); end
      "reset_wait": begin watchdog_ns = 400000.0; test_reset_wait(); test_reset_capture(); end
      default: fail({"unknown test ", test_name});
    endcase
    bench_pass();
  end

endmodule
