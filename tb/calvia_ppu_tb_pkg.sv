// Quadtree geometry and RDO responder rules for the Calvia-PPU testbench
package calvia_ppu_tb_pkg;

  localparam int NODE_COUNT = 85;
  localparam int OUTSTANDING_LIMIT = 4;
  localparam logic [31:0] ALL_ONES = 32'hffff_ffff;

  // mask bits
  localparam int MASK_QT = 1;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_ERROR = 12'h002;
  localparam logic [11:0] ADDR_CTU_COUNT = 12'h003;
  localparam logic [11:0] ADDR_QP_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDR_READBACK_SELECT = 12'h005;
  localparam logic [11:0] ADDR_ALLOWED = 12'h008;
  localparam logic [11:0] ADDR_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_WEIGHT = 12'h400;
  localparam logic [11:0] ADDR_READBACK = 12'h800;

  // implemented bits of the configuration registers
  localparam logic [31:0] QP_THRESHOLD_BITS = 32'h7f;
  localparam logic [31:0] ALLOWED_BITS = 32'h3f;

  localparam logic [31:0] ERROR_ACCESS = 32'h1;
  localparam logic [31:0] ERROR_COST_UNEXPECTED = 32'h2;
  localparam logic [31:0] ERROR_COST_NODE = 32'h4;
  localparam logic [31:0] ERROR_FRAMING = 32'h8;

  function automatic logic [11:0] weight_address(int word, int quarter);
    return ADDR_WEIGHT + 12'(4 * word + quarter);
  endfunction

  function automatic logic [31:0] saturating_add(logic [31:0] first, logic [31:0] second);
    logic [32:0] total;
    total = {1'b0, first} + {1'b0, second};
    return total[32] ? ALL_ONES : total[31:0];
  endfunction

  // size class 0 for 128, 1 for 64, 2 for 32, 3 for 16
  function automatic int size_class(int node);
    int offset;
    if (node == 0) return 0;
    offset = (node - 1) % 21;
    if (offset == 0) return 1;
    if ((offset - 1) % 5 == 0) return 2;
    return 3;
  endfunction

  function automatic int subtree_size(int node);
    case (size_class(node))
      0: return 85;
      1: return 21;
      2: return 5;
      default: return 1;
    endcase
  endfunction

  function automatic int parent_of(int node);
    int top;
    int offset;
    if (node == 0) return -1;
    top = 1 + 21 * ((node - 1) / 21);
    offset = node - top;
    if (offset == 0) return 0;
    if ((offset - 1) % 5 == 0) return top;
    return top + 1 + 5 * ((offset - 1) / 5);
  endfunction

  // QT choice bit of a node of size 32 or above, -1 for 16x16
  function automatic int qt_bit(int node);
    int index;
    int offset;
    if (node == 0) return 0;
    index = (node - 1) / 21;
    offset = (node - 1) % 21;
    if (offset == 0) return 1 + 5 * index;
    if ((offset - 1) % 5 == 0) return 2 + 5 * index + (offset - 1) / 5;
    return -1;
  endfunction

  function automatic bit descends(int node, logic [5:0] mask);
    return mask[MASK_QT] && size_class(node) < 3;
  endfunction

  function automatic bit is_ancestor(int ancestor, int node);
    return node > ancestor && node < ancestor + subtree_size(ancestor);
  endfunction

  // RDO responder: best cost over the issued options, QT left out of a node that descends
  function automatic logic [31:0] responder_cost(int node, logic [5:0] mask, logic [191:0] table_row);
    logic [31:0] best;
    logic [5:0] options;
    options = mask;
    if (descends(node, mask)) options[MASK_QT] = 1'b0;
    best = ALL_ONES;
    for (int k = 0; k < 6; k++) begin
      if (options[k] && table_row[32*k +: 32] < best) best = table_row[32*k +: 32];
    end
    return best;
  endfunction

endpackage
