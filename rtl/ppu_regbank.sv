// Core side of the register port and the configuration registers. A request
// level from the cfg_clk front end is synchronized here, the access is
// performed once while done is low and the core is out of reset, and done
// rises with the read data. Weight and readback accesses take a few cycles
// on the SRAM, and a weight write is a read, a merge of the quarter and a
// write of the whole word.
module ppu_regbank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Request from the front end
  input  logic         req_level,
  input  logic         req_we,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         done_level,
  output logic [31:0]  rdata_hold,

  // Status and errors
  input  logic         idle,
  input  logic         err_cost_unexpected,
  input  logic         err_cost_node,
  input  logic         err_framing,
  input  logic         ctu_done,

  // Configuration
  output logic         enable,
  output logic [6:0]   qp_threshold,
  output logic [47:0]  allowed_flat,
  output logic [575:0] shift_flat,
  output logic         config_open,

  // Weight SRAM
  output logic         w_ce,
  output logic         w_we,
  output logic [7:0]   w_addr,
  output logic [127:0] w_wdata,
  input  logic [127:0] w_rdata,

  // Readback
  output logic         rb_ce,
  output logic [7:0]   rb_addr,
  output logic [2:0]   rb_select,
  input  logic [127:0] rb_rdata
);

  typedef enum logic [1:0] {
    ACCESS_IDLE  = 2'd0,
    ACCESS_READ  = 2'd1,
    ACCESS_WAIT  = 2'd2,
    ACCESS_DATA  = 2'd3
  } access_state_t;

  access_state_t state;

  logic          req_sync;
  logic          start;
  logic          complete;
  logic          sram_access;
  logic          readback_access;
  logic [31:0]   read_value;
  logic [31:0]   register_value;
  logic [31:0]   sram_quarter;
  logic [127:0]  merged_word;
  logic          merge_write;
  logic          weight_gated_clk;
  logic          config_gated_clk;
  logic          config_write;
  logic          register_write;
  logic [3:0]    error_set;
  logic [3:0]    error_clear;

  logic          ctrl_enable;
  logic [3:0]    error_bits;
  logic [15:0]   ctu_count;
  logic [2:0]    readback_select;

  // Address decode
  logic          is_ctrl;
  logic          is_status;
  logic          is_error;
  logic          is_count;
  logic          is_threshold;
  logic          is_select;
  logic          is_allowed;
  logic          is_shift;
  logic          is_weight;
  logic          is_readback;
  logic          idle_only;
  logic          refused;
  logic [3:0]    shift_row;
  logic [2:0]    config_class;
  logic [1:0]    shift_group;
  logic [1:0]    quarter;

  assign is_ctrl      = req_addr == 12'h000;
  assign is_status    = req_addr == 12'h001;
  assign is_error     = req_addr == 12'h002;
  assign is_count     = req_addr == 12'h003;
  assign is_threshold = req_addr == 12'h004;
  assign is_select    = req_addr == 12'h005;
  assign is_allowed   = req_addr[11:3] == 9'h001;
  assign shift_row    = req_addr[5:2];
  assign is_shift     = req_addr[11:6] == 6'h00 && shift_row >= 4'd4 && shift_row <= 4'd11
                     && req_addr[1:0] != 2'd3;
  assign is_weight    = req_addr[11:10] == 2'b01;
  assign is_readback  = req_addr[11:10] == 2'b10;

  assign shift_group  = req_addr[1:0];
  assign config_class = is_allowed ? req_addr[2:0] : 3'(shift_row - 4'd4);
  assign quarter      = req_addr[1:0];

  assign idle_only = is_threshold | is_select | is_allowed | is_shift | is_weight | is_readback;
  assign refused   = idle_only && !config_open;

  // Request synchronizer, not reset
  ppu_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // Access sequencing
  // Only a weight access and a readback read of a named SRAM go to an SRAM,
  // the others finish in the cycle they start.
  assign readback_access = is_readback && !req_we && readback_select <= 3'd5;
  assign sram_access     = !refused && (is_weight || readback_access);
  assign start           = req_sync && !done_level && !rst && state == ACCESS_IDLE;
  assign complete        = !rst && req_sync
                        && ((start && !sram_access) || state == ACCESS_DATA);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ACCESS_IDLE;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (start && sram_access) begin
            state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          state <= ACCESS_WAIT;
        end
        ACCESS_WAIT: begin
          state <= ACCESS_DATA;
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase

      // A request withdrawn by a cfg reset is dropped
      if (!req_sync) begin
        state <= ACCESS_IDLE;
      end
    end
  end

  // Done level and read data, kept through a core reset
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      done_level <= 1'b0;
    end else if (complete) begin
      done_level <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      rdata_hold <= req_we ? 32'h0 : read_value;
    end
  end

  // SRAM requests
  assign sram_quarter = is_weight ? w_rdata[32 * quarter +: 32] : rb_rdata[32 * quarter +: 32];

  // Merge by a loop over the quarters, not a variable part-select, which
  // Yosys writes out as a shift that some simulators get wrong.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (quarter == 2'(q)) begin
        merged_word[32 * q +: 32] = req_wdata;
      end else begin
        merged_word[32 * q +: 32] = w_rdata[32 * q +: 32];
      end
    end
  end

  assign merge_write = complete && state == ACCESS_DATA && req_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_ce   <= 1'b0;
      w_we   <= 1'b0;
      rb_ce  <= 1'b0;
    end else begin
      w_ce  <= (start && sram_access && is_weight) || merge_write;
      w_we  <= merge_write;
      rb_ce <= start && sram_access && is_readback;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_addr <= '0;
    end else if (start) begin
      w_addr <= req_addr[9:2];
    end
  end

  assign rb_addr = w_addr;

  ppu_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (merge_write | rst),
    .test_enable (scan_en),
    .gated_clk   (weight_gated_clk)
  );

  always_ff @(posedge weight_gated_clk) begin
    if (rst) begin
      w_wdata <= '0;
    end else begin
      w_wdata <= merged_word;
    end
  end

  // Read values
  always_comb begin
    register_value = 32'h0;
    if (is_ctrl) begin
      register_value[0] = ctrl_enable;
    end
    if (is_status) begin
      register_value[0] = idle;
    end
    if (is_error) begin
      register_value[3:0] = error_bits;
    end
    if (is_count) begin
      register_value[15:0] = ctu_count;
    end
    if (is_threshold) begin
      register_value[6:0] = qp_threshold;
    end
    if (is_select) begin
      register_value[2:0] = readback_select;
    end
    if (is_allowed) begin
      register_value[5:0] = allowed_flat[6 * config_class +: 6];
    end
    if (is_shift) begin
      for (int j = 0; j < 4; j++) begin
        register_value[8 * j +: 6] = shift_flat[6 * (12 * config_class + 4 * shift_group + j) +: 6];
      end
    end
  end

  // An access refused at its start never reaches the SRAM states, so the
  // SRAM data are taken as they are when the access ends there.
  always_comb begin
    if (state == ACCESS_DATA) begin
      read_value = sram_quarter;
    end else if (refused || is_weight || is_readback) begin
      read_value = 32'h0;
    end else begin
      read_value = register_value;
    end
  end

  // Narrow registers
  assign register_write = start && req_we && !refused && !sram_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable     <= 1'b0;
      qp_threshold    <= '0;
      readback_select <= '0;
    end else if (register_write) begin
      if (is_ctrl) begin
        ctrl_enable <= req_wdata[0];
      end
      if (is_threshold) begin
        qp_threshold <= req_wdata[6:0];
      end
      if (is_select) begin
        readback_select <= req_wdata[2:0];
      end
    end
  end

  // Error bits
  // Bits raised in the cycle of a clear stay set, so the clear acts only on
  // bits that were already set.
  assign error_set   = {err_framing, err_cost_node, err_cost_unexpected, start && refused};
  assign error_clear = (register_write && is_error) ? req_wdata[3:0] : 4'h0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // CTU counter
  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_count <= '0;
    end else if (ctu_done) begin
      ctu_count <= ctu_count + 16'd1;
    end
  end

  // Wide configuration registers
  assign config_write = register_write && (is_allowed || is_shift);

  ppu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | rst),
    .test_enable (scan_en),
    .gated_clk   (config_gated_clk)
  );

  always_ff @(posedge config_gated_clk) begin
    if (rst) begin
      allowed_flat <= {8{6'h3f}};
      shift_flat   <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (is_allowed && config_class == 3'(c)) begin
          allowed_flat[6 * c +: 6] <= req_wdata[5:0];
        end
        for (int k = 0; k < 3; k++) begin
          if (is_shift && config_class == 3'(c) && shift_group == 2'(k)) begin
            for (int j = 0; j < 4; j++) begin
              shift_flat[6 * (12 * c + 4 * k + j) +: 6] <= req_wdata[8 * j +: 6];
            end
          end
        end
      end
    end
  end

  // Outputs
  assign enable      = ctrl_enable;
  assign config_open = !ctrl_enable && idle;
  assign rb_select   = readback_select;

endmodule
