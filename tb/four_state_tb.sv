// Four-state simulation of calvia_ppu from unknown flops and SRAM contents
`timescale 1ns/1ps

module four_state_tb;

  localparam integer BEATS = 2048;
  localparam integer CYCLE_LIMIT = 60000;

  // clocks, asynchronous to each other
  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // every input known from the start
  reg core_rst_n = 1'b1;
  reg cfg_rst_n = 1'b1;
  reg smp_valid = 1'b0;
  reg [79:0] smp_data = 80'd0;
  reg smp_first = 1'b0;
  reg [6:0] smp_qp = 7'd0;
  reg dec_ready = 1'b1;
  reg cost_valid = 1'b0;
  reg [6:0] cost_node = 7'd0;
  reg [31:0] cost_value = 32'd0;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;

  wire smp_ready;
  wire dec_valid;
  wire [1:0] dec_kind;
  wire [6:0] dec_node;
  wire [5:0] dec_mask;
  wire [31:0] dec_data;
  wire cost_ready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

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

  reg checking = 1'b0;
  reg [31:0] readback_data;
  integer cycle = 0;
  integer core_checks = 0;
  integer cfg_checks = 0;

  task fail(input [8*120-1:0] message);
    begin
      $display("FOUR-STATE FAIL: %0s at %0.3f ns", message, $realtime);
      $finish;
    end
  endtask

  // control outputs in every core_clk cycle, data with their valid
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) fail("watchdog");
    if (checking) begin
      core_checks = core_checks + 1;
      if ($isunknown(smp_ready)) fail("smp_ready unknown");
      if ($isunknown(dec_valid)) fail("dec_valid unknown");
      if ($isunknown(cost_ready)) fail("cost_ready unknown");
      if ($isunknown(scan_out)) fail("scan_out unknown");
      if (dec_valid === 1'b1 && $isunknown({dec_kind, dec_node, dec_mask, dec_data}))
        fail("dec_kind, dec_node, dec_mask or dec_data unknown with dec_valid high");
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      cfg_checks = cfg_checks + 1;
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata unknown with reg_ack high");
    end
  end

  // four-phase requester
  task reg_access(input write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    integer timeout;
    begin
      @(posedge cfg_clk);
      reg_req <= 1'b1;
      reg_we <= write;
      reg_addr <= address;
      reg_wdata <= data;
      timeout = 0;
      @(posedge cfg_clk);
      while (reg_ack !== 1'b1) begin
        timeout = timeout + 1;
        if (timeout > 200) fail("no reg_ack");
        @(posedge cfg_clk);
      end
      read_data = reg_rdata;
      reg_req <= 1'b0;
      reg_we <= 1'b0;
      @(posedge cfg_clk);
      while (reg_ack !== 1'b0) begin
        timeout = timeout + 1;
        if (timeout > 400) fail("reg_ack stays high");
        @(posedge cfg_clk);
      end
    end
  endtask

  task reg_write(input [11:0] address, input [31:0] data);
    reg [31:0] ignored;
    begin
      reg_access(1'b1, address, data, ignored);
    end
  endtask

  task reg_expect(input [11:0] address, input [31:0] expected);
    reg [31:0] data;
    begin
      reg_access(1'b0, address, 32'd0, data);
      if (data !== expected) begin
        $display("read of %03h gave %08h, expected %08h", address, data, expected);
        fail("register read");
      end
    end
  endtask

  // Zero weights and biases that put NS and QT above zero (layer 2 shift 1)
  function [31:0] weight_quarter(input integer offset, input integer quarter);
    begin
      weight_quarter = 32'd0;
      if (offset == 20 && quarter == 0) weight_quarter = 32'h0028_0028;
      if (offset == 20 && (quarter == 1 || quarter == 2)) weight_quarter = 32'hffd8_ffd8;
      if (offset == 21 && quarter == 0) weight_quarter = 32'h0000_0100;
    end
  endfunction

  // sample feed
  reg feeding = 1'b0;
  integer beat = 0;

  function [79:0] beat_samples(input integer index);
    begin
      for (integer i = 0; i < 8; i = i + 1) beat_samples[10 * i +: 10] = (index * 37 + i * 101 + (index >> 6) * 13) % 1024;
    end
  endfunction

  always @(posedge core_clk) begin
    if (smp_valid && smp_ready) beat = beat + 1;
    smp_valid <= feeding && beat < BEATS;
    smp_first <= beat == 0;
    smp_data <= beat_samples(beat);
  end

  // RDO engine: costs in issue order, a few cycles late, with dec_ready low now and then
  reg [6:0] queue [0:15];
  integer queue_head = 0;
  integer queue_tail = 0;
  integer summaries = 0;
  integer issues = 0;

  always @(posedge core_clk) begin
    if (dec_valid && dec_ready) begin
      if (dec_kind == 2'd0) begin
        queue[queue_tail % 16] = dec_node;
        queue_tail = queue_tail + 1;
        issues = issues + 1;
      end
      if (dec_kind == 2'd2) summaries = summaries + 1;
    end
    if (cost_valid && cost_ready) queue_head = queue_head + 1;
    dec_ready <= (cycle % 7) != 3;
    cost_valid <= queue_head < queue_tail && (cycle % 5) != 0;
    cost_node <= queue[queue_head % 16];
    cost_value <= (queue[queue_head % 16] == 7'd0) ? 32'h0010_0000 : 32'h100 + queue[queue_head % 16];
  end

  initial begin
    // both resets, longer than their minimum
    #2.0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    repeat (64) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);

    // reset values, masks of 32x32 and 16x16 nodes down to NS alone
    reg_expect(12'h000, 32'h0);
    reg_expect(12'h001, 32'h1);
    reg_expect(12'h00d, 32'h3f);
    reg_write(12'h00d, 32'h0);
    reg_write(12'h00f, 32'h0);
    reg_expect(12'h00f, 32'h0);

    // weight sets 1 and 3 (QP 0 at threshold 0), the rest of W left unknown
    for (integer set = 1; set < 4; set = set + 2)
      for (integer offset = 0; offset < 22; offset = offset + 1)
        for (integer quarter = 0; quarter < 4; quarter = quarter + 1)
          reg_write(12'h400 + 4 * (32 * set + offset) + quarter, weight_quarter(offset, quarter));
    reg_expect(12'h400 + 4 * (32 + 20), 32'h0028_0028);

    // one CTU, with register traffic while it runs
    reg_write(12'h000, 32'h1);
    feeding = 1'b1;
    repeat (300) @(posedge core_clk);
    reg_expect(12'h001, 32'h0);
    reg_expect(12'h003, 32'h0);
    while (summaries < 1) begin
      @(posedge core_clk);
      if (cycle > CYCLE_LIMIT - 2000) fail("no summary beat");
    end
    feeding = 1'b0;
    repeat (200) @(posedge core_clk);
    reg_expect(12'h003, 32'h1);
    reg_expect(12'h002, 32'h0);

    // readback of S0A, written by the CTU
    reg_write(12'h000, 32'h0);
    reg_write(12'h005, 32'h0);
    for (integer quarter = 0; quarter < 4; quarter = quarter + 1) begin
      reg_access(1'b0, 12'h800 + 4 * 9 + quarter, 32'd0, readback_data);
    end
    repeat (500) @(posedge core_clk);

    $display("%0d core_clk and %0d cfg_clk cycles checked, %0d issues, %0d CTU", core_checks, cfg_checks, issues, summaries);
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
