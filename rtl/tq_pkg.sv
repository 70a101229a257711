// Shared constants and split helpers
`ifndef TQ_LANES
`define TQ_LANES 2
`endif

package tq_pkg;

  // Lanes per pass, 2 or 4, and the cycles (phases) each lane group spends on one word
  localparam int LANES = `TQ_LANES;
  localparam int PHASES = 4 / LANES;

  // Split codes, in compute order
  localparam logic [1:0] SPLIT_16X16 = 2'd0;
  localparam logic [1:0] SPLIT_8X8 = 2'd1;
  localparam logic [1:0] SPLIT_16X4 = 2'd2;
  localparam logic [1:0] SPLIT_4X16 = 2'd3;

  function automatic int tu_width(logic [1:0] split);
    case (split)
      SPLIT_16X16: return 16;
      SPLIT_8X8: return 8;
      SPLIT_16X4: return 16;
      default: return 4;
    endcase
  endfunction

  function automatic int tu_height(logic [1:0] split);
    case (split)
      SPLIT_16X16: return 16;
      SPLIT_8X8: return 8;
      SPLIT_16X4: return 4;
      default: return 16;
    endcase
  endfunction

  // Transform size as log2(N) - 2, the size code of the lanes (0 = 4, 1 = 8, 2 = 16)
  function automatic logic [1:0] size_code(int points);
    case (points)
      4: return 2'd0;
      8: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

endpackage
