// Scan shift testbench for the calvia_ppu gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #5 core_clk = !core_clk;
  always #5 cfg_clk = !cfg_clk;

  // ports
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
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

  // Shift.  Each word goes onto scan_in after a falling edge, and scan_out
  // is written 1 ns before the rising edge that takes the word.
  logic [15:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string response_file;
  int cycles;
  int file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SHIFT FAIL: +stimulus, +response and +cycles are required");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "SHIFT FAIL: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    file = $fopen(response_file, "w");
    if (file == 0) begin
      $fatal(1, "SHIFT FAIL: cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(file, "%b\n", scan_out);
      #6;
    end

    $fclose(file);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
