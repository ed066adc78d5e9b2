// One read port of the mask table, zero past node 84
module ppu_walker_mask_read (
  input  logic [509:0] masks_flat,
  input  logic [6:0]   node,
  output logic [5:0]   mask
);

  always_comb begin
    mask = '0;
    for (int n = 0; n < 85; n++) begin
      mask = mask | (masks_flat[6 * n +: 6] & {6{node == 7'(n)}});
    end
  end

endmodule
