// Decide stage: runs the two-layer network on the 85 nodes of a CTU and
// writes one six-bit mask per node. Nodes are taken by size class, and each
// class begins by loading its biases and shifts from W. Between the two halves
// of a node's twelve layer-1 reads we read the six layer-2 words of the node
// before it, which keeps the W port busy while the hidden values settle. A tag
// follows every read down the pipeline, and each stage acts on its own tag.
module ppu_network (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [6:0]   ctu_qp,
  input  logic [6:0]   qp_threshold,
  input  logic [47:0]  allowed_flat,
  output logic         done,
  output logic         mask_we,
  output logic [6:0]   mask_node,
  output logic [5:0]   mask_value,
  output logic         s2_ce,
  output logic         s2_we,
  output logic [7:0]   s2_addr,
  output logic [127:0] s2_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] s2_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         w_ce,
  output logic         w_we,
  output logic [7:0]   w_addr,
  output logic [127:0] w_wdata,
  input  logic [127:0] w_rdata
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLASS,
    PHASE_FIRST_HALF,
    PHASE_PREVIOUS,
    PHASE_SECOND_HALF,
    PHASE_BUBBLE,
    PHASE_GAP,
    PHASE_LAST
  } phase_t;

  // node of an item within its size class
  function automatic logic [6:0] node_index(input logic [1:0] size_class, input logic [5:0] item);
    logic [6:0] node;
    case (size_class)
      2'd0: node = 7'd0;
      2'd1: node = 7'd1 + 7'd21 * {5'b0, item[1:0]};
      2'd2: node = 7'd2 + 7'd21 * {5'b0, item[3:2]} + 7'd5 * {5'b0, item[1:0]};
      default: node = 7'd3 + 7'd21 * {5'b0, item[5:4]} + 7'd5 * {5'b0, item[3:2]} + {5'b0, item[1:0]};
    endcase
    return node;
  endfunction

  function automatic logic [5:0] last_item(input logic [1:0] size_class);
    logic [5:0] item;
    case (size_class)
      2'd0: item = 6'd0;
      2'd1: item = 6'd3;
      2'd2: item = 6'd15;
      default: item = 6'd63;
    endcase
    return item;
  endfunction

  assign s2_we = 1'b0;
  assign s2_wdata = '0;
  assign w_we = 1'b0;
  assign w_wdata = '0;

  // run control
  logic       running;
  logic       band;
  phase_t     phase;
  logic [2:0] step;
  logic [1:0] size_class;
  logic [5:0] item;
  logic       final_write;

  // read sequence
  phase_t     phase_next;
  logic [2:0] step_next;
  logic [1:0] size_class_next;
  logic [5:0] item_next;
  logic       read_layer1;
  logic       read_layer2;
  logic       read_word;
  logic [3:0] read_index;
  logic [4:0] read_offset;
  logic       read_vector;

  always_comb begin
    phase_next = phase;
    step_next = step + 3'd1;
    size_class_next = size_class;
    item_next = item;
    read_layer1 = 1'b0;
    read_layer2 = 1'b0;
    read_word = 1'b0;
    read_index = {1'b0, step};
    read_offset = {2'b0, step};
    read_vector = 1'b0;
    case (phase)
      PHASE_CLASS: begin
        read_word = 1'b1;
        read_offset = 5'd18 + {2'b0, step};
        if (step == 3'd3) begin
          read_vector = 1'b1;
          phase_next = PHASE_FIRST_HALF;
          step_next = '0;
        end
      end
      PHASE_FIRST_HALF: begin
        read_layer1 = 1'b1;
        if (step == 3'd5) begin
          if (item == '0) begin
            phase_next = PHASE_SECOND_HALF;
          end else begin
            phase_next = PHASE_PREVIOUS;
          end
          step_next = '0;
        end
      end
      PHASE_PREVIOUS: begin
        read_layer2 = 1'b1;
        read_offset = 5'd12 + {2'b0, step};
        if (step == 3'd5) begin
          phase_next = PHASE_SECOND_HALF;
          step_next = '0;
        end
      end
      PHASE_SECOND_HALF: begin
        read_layer1 = 1'b1;
        read_index = 4'd6 + {1'b0, step};
        read_offset = 5'd6 + {2'b0, step};
        if (step == 3'd5) begin
          step_next = '0;
          if (item == last_item(size_class)) begin
            phase_next = PHASE_GAP;
          end else begin
            read_vector = 1'b1;
            phase_next = PHASE_BUBBLE;
            item_next = item + 6'd1;
          end
        end
      end
      // The accumulators are read and preloaded in the fifth cycle after the
      // last layer-1 read, so the next node's first product waits one cycle.
      PHASE_BUBBLE: begin
        phase_next = PHASE_FIRST_HALF;
        step_next = '0;
      end
      // The last node's hidden values are written at the end of the fifth
      // cycle after its last layer-1 read, so its layer-2 reads wait two cycles.
      PHASE_GAP: begin
        if (step == 3'd1) begin
          phase_next = PHASE_LAST;
          step_next = '0;
        end
      end
      PHASE_LAST: begin
        read_layer2 = 1'b1;
        read_offset = 5'd12 + {2'b0, step};
        if (step == 3'd5) begin
          step_next = '0;
          item_next = '0;
          if (size_class == 2'd3) begin
            phase_next = PHASE_IDLE;
          end else begin
            phase_next = PHASE_CLASS;
            size_class_next = size_class + 2'd1;
          end
        end
      end
      default: begin
        step_next = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      step <= '0;
      size_class <= '0;
      item <= '0;
      band <= 1'b0;
    end else if (phase == PHASE_IDLE) begin
      if (start && !running) begin
        phase <= PHASE_CLASS;
        band <= $signed(ctu_qp) >= $signed(qp_threshold);
      end
      step <= '0;
      size_class <= '0;
      item <= '0;
    end else begin
      phase <= phase_next;
      step <= step_next;
      size_class <= size_class_next;
      item <= item_next;
    end
  end

  // vector address of the coming node
  logic [6:0] coming_node;
  logic [7:0] coming_address;

  always_ff @(posedge clk) begin
    coming_node <= node_index(size_class, (phase == PHASE_CLASS) ? item : item + 6'd1);
    coming_address <= {1'b0, coming_node} + {coming_node, 1'b0} + 8'd2;
  end

  // read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      w_ce <= 1'b0;
      s2_ce <= 1'b0;
    end else begin
      w_ce <= read_layer1 | read_layer2 | read_word;
      s2_ce <= read_vector;
    end
    w_addr <= {size_class, band, read_offset};
    s2_addr <= coming_address;
  end

  // tag pipeline
  // Stage s of a tag is level with the data of a read issued s cycles before.
  logic [2:0] layer1_stage;
  logic [7:0] layer2_stage;
  logic [5:0] active_stage;
  logic [3:0] index_stage [8];
  logic [2:1] vector_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      layer1_stage <= '0;
      layer2_stage <= '0;
      active_stage <= '0;
      vector_stage <= '0;
    end else begin
      layer1_stage <= {layer1_stage[1:0], read_layer1};
      layer2_stage <= {layer2_stage[6:0], read_layer2};
      active_stage <= {active_stage[4:0], read_layer1 | read_layer2 | read_word};
      vector_stage <= {vector_stage[1], s2_ce};
    end
    index_stage[0] <= read_index;
    for (int s = 1; s < 8; s++) begin
      index_stage[s] <= index_stage[s - 1];
    end
  end

  logic word_stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_stage2 <= 1'b0;
    end else begin
      word_stage2 <= active_stage[1] & ~layer1_stage[1] & ~layer2_stage[1];
    end
  end

  // class registers and input vector
  logic             gated_clk;
  logic [11:0][7:0] vector;
  logic [5:0][15:0] bias2;
  logic [4:0]       shift1;
  logic [4:0]       shift2;

  ppu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (vector_stage[2]) begin
      vector <= s2_rdata[95:0];
    end
    if (word_stage2 && index_stage[2] == 4'd2) begin
      bias2 <= w_rdata[95:0];
    end
    if (word_stage2 && index_stage[2] == 4'd3) begin
      shift1 <= w_rdata[4:0];
      shift2 <= w_rdata[12:8];
    end
  end

  // input byte of the current step
  logic [7:0] feature;

  assign feature = vector[index_stage[2]];

  // MAC groups
  logic [18:0] group_sum [4];
  logic        groups_active;
  logic        layer1_last;
  logic [3:0]  bias1_load;

  assign groups_active = |active_stage[5:2];
  assign layer1_last = layer1_stage[2] & (index_stage[2] == 4'd11);
  assign bias1_load[1:0] = {2{word_stage2 & (index_stage[2] == 4'd0)}};
  assign bias1_load[3:2] = {2{word_stage2 & (index_stage[2] == 4'd1)}};

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [18:0] sum;

    ppu_mac_group u_group (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .clock_enable (groups_active),
      .weight_slice (w_rdata[32 * g +: 32]),
      .feature      (feature),
      .layer1       (layer1_stage[2]),
      .layer2       (layer2_stage[2]),
      .last         (layer1_last),
      .bias_load    (bias1_load[g]),
      .bias_word    (w_rdata[64 * (g % 2) +: 64]),
      .shift        (shift1),
      .group_sum    (sum)
    );

    assign group_sum[g] = sum;
  end

  // layer-2 bias and threshold of the output
  // Only the sign of o[k] matters, and rshr(a, s) is above zero exactly when
  // a >= 2^(s-1), or a >= 1 for s = 0. A shift of 24 or more leaves no bit.
  logic [23:0] output_bias;
  logic [22:0] output_threshold;
  logic [15:0] bias2_selected;
  logic [4:0]  threshold_bit;

  assign bias2_selected = bias2[index_stage[4]];

  assign threshold_bit = (shift2 == '0) ? '0 : shift2 - 5'd1;

  always_ff @(posedge gated_clk) begin
    if (layer2_stage[4]) begin
      output_bias <= {bias2_selected[15] ? 8'hEF : 8'hF0, bias2_selected};
      for (int b = 0; b < 23; b++) begin
        output_threshold[b] <= b[4:0] >= threshold_bit;
      end
    end
  end

  // second tree stage, group sums and bias
  // Each group sum carries 4 * 2^16 on top of its products, and the output
  // bias takes 2^20 off to match.
  function automatic logic [47:0] compress_sums(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [47:0] tree1;
  logic [47:0] tree2;
  logic [47:0] tree3;
  logic [23:0] output_sum;

  assign tree1 = compress_sums({5'b0, group_sum[0]}, {5'b0, group_sum[1]}, {5'b0, group_sum[2]});
  assign tree2 = compress_sums(tree1[23:0], tree1[47:24], {5'b0, group_sum[3]});
  assign tree3 = compress_sums(tree2[23:0], tree2[47:24], output_bias);

  always_ff @(posedge gated_clk) begin
    output_sum <= tree3[23:0] + tree3[47:24];
  end

  // network mask bits
  logic [5:0] network_bits;

  always_ff @(posedge gated_clk) begin
    if (layer2_stage[6]) begin
      for (int k = 0; k < 6; k++) begin
        if (index_stage[6] == k[3:0]) begin
          network_bits[k] <= ~output_sum[23] & |(output_sum[22:0] & output_threshold);
        end
      end
    end
  end

  // mask write in node order
  logic [1:0] write_class;
  logic [5:0] write_item;
  logic       write_step;
  logic [5:0] allowed;
  logic [5:0] granted;
  logic [5:0] mask_next;

  assign write_step = layer2_stage[7] & (index_stage[7] == 4'd5);
  assign allowed = allowed_flat[6 * {write_class, band} +: 6];
  assign granted = network_bits & allowed;

  always_comb begin
    if (granted != '0) begin
      mask_next = granted;
    end else if (allowed != '0) begin
      mask_next = allowed;
    end else begin
      mask_next = 6'b000001;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_we <= 1'b0;
      mask_node <= '0;
      mask_value <= '0;
      final_write <= 1'b0;
      write_class <= '0;
      write_item <= '0;
    end else begin
      mask_we <= write_step;
      if (start && !running) begin
        write_class <= '0;
        write_item <= '0;
      end
      if (write_step) begin
        mask_node <= node_index(write_class, write_item);
        mask_value <= mask_next;
        final_write <= write_class == 2'd3 && write_item == 6'd63;
        if (write_item == last_item(write_class)) begin
          write_class <= write_class + 2'd1;
          write_item <= '0;
        end else begin
          write_item <= write_item + 6'd1;
        end
      end
    end
  end

  // done after the last write
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= mask_we & final_write;
      if (start && !running) begin
        running <= 1'b1;
      end else if (mask_we && final_write) begin
        running <= 1'b0;
      end
    end
  end

endmodule
