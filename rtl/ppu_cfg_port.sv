// Register port front end on cfg_clk. It turns the four-phase reg_req and
// reg_ack handshake into a request level for the core and waits for the
// core's done level. Direction, address and write data are held from the
// start of a request, so the core reads them as qualified data.
module ppu_cfg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        live,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        done_level,
  input  logic [31:0] rdata_hold,
  output logic        req_level,
  output logic        req_we,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata
);

  logic done_sync;
  logic ack_q;
  logic busy;
  logic capture;
  logic answer;

  // Done synchronizer, not reset
  ppu_sync u_done_sync (
    .clk (clk),
    .d   (done_level),
    .q   (done_sync)
  );

  // A new request waits until the core has dropped done for the last one,
  // which also covers a request cut short by a cfg reset.
  assign capture = !rst && reg_req && !busy && !ack_q && !done_sync;
  assign answer  = req_level && done_sync && !ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (capture) begin
      busy <= 1'b1;
    end else if (ack_q && !reg_req) begin
      busy <= 1'b0;
    end
  end

  // Request level
  // live falls with cfg_rst_n, while rst follows two edges later. Only the
  // level is qualified with live, so no request is taken after the fall,
  // and the held registers still load on capture alone, never in part.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_level <= 1'b0;
    end else if (capture && live) begin
      req_level <= 1'b1;
    end else if (ack_q && !reg_req) begin
      req_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end else if (answer) begin
      ack_q <= 1'b1;
    end else if (!done_sync) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (answer) begin
      reg_rdata <= rdata_hold;
    end
  end

  // Held request, not reset
  // These keep their value through a cfg reset, because the core may still
  // be performing the access that they describe.
  always_ff @(posedge clk) begin
    if (capture) begin
      req_we    <= reg_we;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  assign reg_ack = ack_q & live;

endmodule
