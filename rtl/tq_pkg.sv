// Shared constants and split helpers
`ifndef TQ_LANES
`define TQ_LANES 2
`endif

package tq_pkg;

  // Transform lanes per pass, 2 or 4. At 2 lanes every unit takes a memory word in two
  // phases of two values each.
  localparam int LANES = `TQ_LANES;
  localparam int PHASES = 4 / LANES;
  localparam int GROUP_BITS = $clog2(16 / LANES);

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

  // Phases of a word
  // The phase bit stays 0 at 4 lanes, so its registers reduce to constants.
  function automatic logic phase_after(logic phase);
    return (PHASES == 2) && !phase;
  endfunction

  function automatic logic last_phase(logic phase);
    return (PHASES == 1) || phase;
  endfunction

  // Table group of frequencies LANES g to LANES g + LANES - 1, from the group of four
  function automatic logic [GROUP_BITS-1:0] table_group(logic [1:0] quad, logic phase);
    logic [2:0] group;
    group = (PHASES == 2) ? {quad, phase} : {1'b0, quad};
    return group[GROUP_BITS-1:0];
  endfunction

endpackage
