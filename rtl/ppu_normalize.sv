// Requantizes one raw network input a cycle to 0..127, two cycles after it is loaded.
// We shift the value doubled, so the bit below the result is the rounding bit, and add that bit to the
// rest. A doubled value of 255 or more after the shift saturates.

module ppu_normalize (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load,
  input  logic [33:0]  value,
  input  logic [3:0]   input_index,
  input  logic [2:0]   class_index,
  input  logic [575:0] shift_flat,
  output logic         result_valid,
  output logic [3:0]   result_index,
  output logic [6:0]   result
);

  // shift of the class and input
  logic [11:0][5:0] class_shift;
  logic [5:0]       shift;

  always_comb begin
    case (class_index)
      3'd0: class_shift = shift_flat[71:0];
      3'd1: class_shift = shift_flat[143:72];
      3'd2: class_shift = shift_flat[215:144];
      3'd3: class_shift = shift_flat[287:216];
      3'd4: class_shift = shift_flat[359:288];
      3'd5: class_shift = shift_flat[431:360];
      3'd6: class_shift = shift_flat[503:432];
      default: class_shift = shift_flat[575:504];
    endcase
  end

  always_comb begin
    case (input_index)
      4'd0: shift = class_shift[0];
      4'd1: shift = class_shift[1];
      4'd2: shift = class_shift[2];
      4'd3: shift = class_shift[3];
      4'd4: shift = class_shift[4];
      4'd5: shift = class_shift[5];
      4'd6: shift = class_shift[6];
      4'd7: shift = class_shift[7];
      4'd8: shift = class_shift[8];
      4'd9: shift = class_shift[9];
      4'd10: shift = class_shift[10];
      default: shift = class_shift[11];
    endcase
  end

  // pipeline valids
  logic loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      loaded <= load;
      result_valid <= loaded;
    end
  end

  logic stage_clk;

  ppu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load | loaded | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // input register
  logic [33:0] held_value;
  logic [5:0]  held_shift;
  logic [3:0]  held_index;

  always_ff @(posedge stage_clk) begin
    held_value <= value;
    held_shift <= shift;
    held_index <= input_index;
  end

  // shift, keeping the low byte and whether anything lies above it
  // A shift of 35 or more leaves nothing, which is the specified result for shifts above 35.
  logic [34:0] scaled;
  logic [7:0]  scaled_low;
  logic        scaled_high;

  assign scaled = {held_value, 1'b0} >> held_shift;

  always_ff @(posedge stage_clk) begin
    scaled_low <= scaled[7:0];
    scaled_high <= |scaled[34:8];
    result_index <= held_index;
  end

  // round half up and saturate
  always_comb begin
    if (scaled_high || scaled_low == 8'hFF) begin
      result = 7'd127;
    end else begin
      result = scaled_low[7:1] + {6'd0, scaled_low[0]};
    end
  end

endmodule
