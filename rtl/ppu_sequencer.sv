// CTU sequencer: hands the pyramid sets and the mask tables from stage to stage.
// CTU k uses set k mod 2 of S0, of S1 and S2, and mask table k mod 2, and each
// of these six buffers goes round free, filling, full, read and back to free.
// A stage starts when its input buffer is full and its output buffer is free,
// and each stage's pointer moves to the other set when the stage is done.
module ppu_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  input  logic       ctu_begin,
  input  logic [6:0] ctu_qp,
  input  logic       ingest_done,
  input  logic       agg_done,
  input  logic       decide_done,
  input  logic       walk_done,
  input  logic       walk_busy,
  output logic       ctu_accept,
  output logic       ingest_set,
  output logic       agg_start,
  output logic       agg_set,
  output logic [6:0] agg_qp,
  output logic       decide_start,
  output logic       decide_set,
  output logic [6:0] decide_qp,
  output logic       walk_start,
  output logic       walk_table,
  output logic       idle
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    READING = 2'd3
  } buffer_state_t;

  buffer_state_t s0_state [2];
  buffer_state_t s2_state [2];
  buffer_state_t table_state [2];
  logic [6:0]    s0_qp [2];
  logic [6:0]    s2_qp [2];

  logic          accept_set;
  logic          ingest_set_q;
  logic          agg_set_q;
  logic          decide_set_q;
  logic          walk_table_q;
  logic          agg_go;
  logic          decide_go;
  logic          walk_go;
  logic          agg_start_q;
  logic          decide_start_q;
  logic          walk_start_q;
  logic          accept_q;
  logic          buffers_free;

  // Start conditions
  assign ctu_accept = enable && s0_state[accept_set] == FREE;
  assign agg_go     = s0_state[agg_set_q] == FULL && s2_state[agg_set_q] == FREE;
  assign decide_go  = s2_state[decide_set_q] == FULL && table_state[decide_set_q] == FREE;
  assign walk_go    = table_state[walk_table_q] == FULL;

  // Set pointers
  // The next CTU is accepted into the other S0 set as soon as beat 0 of this
  // one arrives, while the lanes keep writing this one until ingest_done.
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_set     <= 1'b0;
      ingest_set_q   <= 1'b0;
      agg_set_q      <= 1'b0;
      decide_set_q   <= 1'b0;
      walk_table_q   <= 1'b0;
      agg_start_q    <= 1'b0;
      decide_start_q <= 1'b0;
      walk_start_q   <= 1'b0;
      accept_q       <= 1'b0;
    end else begin
      accept_set     <= accept_set ^ ctu_begin;
      ingest_set_q   <= ingest_set_q ^ ingest_done;
      agg_set_q      <= agg_set_q ^ agg_done;
      decide_set_q   <= decide_set_q ^ decide_done;
      walk_table_q   <= walk_table_q ^ walk_done;
      agg_start_q    <= agg_go;
      decide_start_q <= decide_go;
      walk_start_q   <= walk_go;
      accept_q       <= ctu_accept;
    end
  end

  // Buffer states
  // Within one buffer the events below need different states, so at most
  // one of them applies in a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < 2; set++) begin
        s0_state[set]    <= FREE;
        s2_state[set]    <= FREE;
        table_state[set] <= FREE;
      end
    end else begin
      if (ctu_begin) begin
        s0_state[accept_set] <= FILLING;
      end
      if (ingest_done) begin
        s0_state[ingest_set_q] <= FULL;
      end
      if (agg_go) begin
        s0_state[agg_set_q] <= READING;
        s2_state[agg_set_q] <= FILLING;
      end
      if (agg_done) begin
        s0_state[agg_set_q] <= FREE;
        s2_state[agg_set_q] <= FULL;
      end
      if (decide_go) begin
        s2_state[decide_set_q]    <= READING;
        table_state[decide_set_q] <= FILLING;
      end
      if (decide_done) begin
        s2_state[decide_set_q]    <= FREE;
        table_state[decide_set_q] <= FULL;
      end
      if (walk_go) begin
        table_state[walk_table_q] <= READING;
      end
      if (walk_done) begin
        table_state[walk_table_q] <= FREE;
      end
    end
  end

  // QP of each CTU
  always_ff @(posedge clk) begin
    if (ctu_begin) begin
      s0_qp[accept_set] <= ctu_qp;
    end
    if (agg_go) begin
      s2_qp[agg_set_q] <= s0_qp[agg_set_q];
    end
  end

  assign ingest_set   = ingest_set_q;
  assign agg_start    = agg_start_q;
  assign agg_set      = agg_set_q;
  assign agg_qp       = s0_qp[agg_set_q];
  assign decide_start = decide_start_q;
  assign decide_set   = decide_set_q;
  assign decide_qp    = s2_qp[decide_set_q];
  assign walk_start   = walk_start_q;
  assign walk_table   = walk_table_q;

  // Idle
  // smp_ready follows ctu_accept a cycle later, so for one cycle after enable
  // falls a beat 0 can still be taken, and it shows as ctu_begin the cycle
  // after. Both count as busy, so configuration never opens under a new CTU.
  assign buffers_free = s0_state[0] == FREE && s0_state[1] == FREE
                     && s2_state[0] == FREE && s2_state[1] == FREE
                     && table_state[0] == FREE && table_state[1] == FREE;
  assign idle         = buffers_free && !walk_busy && !ctu_begin && !(accept_q && !enable);

endmodule
