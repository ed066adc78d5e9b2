// Sample input: pin registers, beat count and CTU framing.
// Every smp_ pin lands in a flop, and a CTU is framed by counting the beats
// taken, so smp_first only feeds the FRAMING check. smp_ready is a flop too,
// so it is decided a cycle ahead without knowing whether the beat offered now
// is taken. We lower it where the next beat could be beat 0 of a CTU that the
// sequencer has not accepted. Deciding a cycle ahead also lowers it for one
// cycle before beat 1 when the block is disabled as beat 0 is taken, and
// before beat 2047 while the source pauses there and the next CTU cannot be
// taken.
module ppu_sample_input #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        live,
  input  logic        smp_valid,
  input  logic [79:0] smp_data,
  input  logic        smp_first,
  input  logic [6:0]  smp_qp,
  input  logic        ctu_accept,
  output logic        smp_ready,
  output logic        beat_valid,
  output logic [79:0] beat_data,
  output logic [10:0] beat_index,
  output logic        ctu_begin,
  output logic [6:0]  ctu_qp,
  output logic        err_framing
);

  localparam int BEAT_CYCLES = 8 / LANES;
  localparam int PACE_BITS = BEAT_CYCLES > 1 ? $clog2(BEAT_CYCLES) : 1;
  localparam logic [PACE_BITS-1:0] PACE_LAST = PACE_BITS'(BEAT_CYCLES - 1);

  logic                 valid_q;
  logic                 first_q;
  logic [79:0]          data_q;
  logic [6:0]           qp_q;
  logic                 ready_q;
  logic                 offered_q;
  logic [10:0]          count_q;
  logic [10:0]          next_count;
  logic [PACE_BITS-1:0] pace_q;
  logic [PACE_BITS-1:0] pace_next;
  logic                 ctu_edge;
  logic                 ready_next;
  logic                 framing_q;

  // Pin registers
  // The data hold while smp_ready is low, so a beat stays put for all the
  // cycles that fewer than eight lanes need.
  always_ff @(posedge clk) begin
    valid_q <= smp_valid;
    if (ready_q) begin
      data_q  <= smp_data;
      first_q <= smp_first;
      qp_q    <= smp_qp;
    end
  end

  assign smp_ready  = ready_q & live;
  assign beat_valid = valid_q & offered_q;
  assign beat_data  = data_q;
  assign beat_index = count_q;
  assign ctu_begin  = beat_valid & (count_q == 11'd0);
  assign ctu_qp     = qp_q;

  // Beat count
  assign next_count = count_q + 11'(beat_valid);

  // Ready one cycle ahead
  // With ready high now, the next beat is either beat next_count or the one
  // after it, so both must be allowed. Below eight lanes a beat that may be
  // taken now keeps ready low for the cycles its lanes still need.
  always_comb begin
    pace_next = pace_q;
    if (ready_q) begin
      pace_next = PACE_LAST;
    end else if (pace_q != '0) begin
      pace_next = pace_q - 1'b1;
    end
  end

  assign ctu_edge   = (next_count == 11'd0)
                    | (BEAT_CYCLES == 1 && ready_q && next_count == 11'd2047);
  assign ready_next = (pace_next == '0) & (ctu_accept | ~ctu_edge);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q   <= '0;
      pace_q    <= '0;
      ready_q   <= 1'b0;
      offered_q <= 1'b0;
      framing_q <= 1'b0;
    end else begin
      count_q   <= next_count;
      pace_q    <= pace_next;
      ready_q   <= ready_next;
      offered_q <= smp_ready;
      framing_q <= beat_valid & (first_q != (count_q == 11'd0));
    end
  end

  assign err_framing = framing_q;

endmodule
