// Exact depth buffer beside the reference model

package hsr_exact_pkg;
  import hsr_pkg::*;

  class hsr_exact;
    logic [DEPTH_W-1:0] depth [TILES][QUADS][4];
    int visible [TILES][QUADS][4];

    function new();
      clear(DEPTH_MAX);
    endfunction

    // The visible fragment of a cleared sample is none (-1)
    function void clear(logic [DEPTH_W-1:0] value);
      foreach (depth[t, q, l]) begin
        depth[t][q][l] = value;
        visible[t][q][l] = -1;
      end
    endfunction

    static function bit passes(logic [2:0] func, logic [DEPTH_W-1:0] z, logic [DEPTH_W-1:0] stored);
      case (func)
        FUNC_NEVER: return 1'b0;
        FUNC_LESS: return z < stored;
        FUNC_EQUAL: return z == stored;
        FUNC_LEQUAL: return z <= stored;
        FUNC_GREATER: return z > stored;
        FUNC_NOTEQUAL: return z != stored;
        FUNC_GEQUAL: return z >= stored;
        default: return 1'b1;
      endcase
    endfunction

    // Fragments arrive in primitive order and write depth when they pass
    function void apply(int tile, int index, int lane, logic [2:0] func, logic [DEPTH_W-1:0] z, int fragment);
      if (passes(func, z, depth[tile][index][lane])) begin
        depth[tile][index][lane] = z;
        visible[tile][index][lane] = fragment;
      end
    endfunction
  endclass

endpackage
