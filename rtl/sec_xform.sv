// Secondary transform: every half-word leaves exactly SEC_DELAY cycles after it arrives. For
// the corner group of an intra TU the lanes transform each column once its last phase is in,
// LANES rows a cycle, and keep the results. After the fourth column they run the horizontal
// pass, one output half-word a cycle, which replaces the half-words at the end of the delay
// line.
module sec_xform
  import tq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,
  input  logic hdr_valid,
  input  logic hdr_parity,
  input  logic hdr_intra,
  input  logic cv_valid,
  input  logic cv_parity,
  input  logic [1:0] cv_split,
  input  logic [5:0] cv_index,
  input  logic cv_phase,
  input  logic [16*LANES-1:0] cv_data,
  output logic sv_valid,
  output logic sv_parity,
  output logic [1:0] sv_split,
  output logic [5:0] sv_index,
  output logic sv_phase,
  output logic [16*LANES-1:0] sv_data
);

  // The last corner half-word arrives in cycle a, the horizontal pass runs from a + 2 and
  // its first result leaves at a + 4, in place of a half-word that arrived at a + 1 - 4 PHASES.
  localparam int SEC_DELAY = 3 + 4 * PHASES;
  localparam int DELAY_STAGES = SEC_DELAY - 1;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(run | rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Header slots
  logic intra_slot [2];

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      intra_slot[hdr_parity] <= hdr_intra;
    end
  end

  // Corner group of an intra TU
  logic corner;
  logic first_group;
  logic [1:0] column;
  logic arriving_last_phase;

  assign first_group = (cv_split == 2'd0) ? (cv_index[5:2] == 4'd0) : (cv_index[3:2] == 2'd0);
  assign corner = cv_valid & intra_slot[cv_parity] & first_group;
  assign column = cv_index[1:0];
  assign arriving_last_phase = cv_phase == 1'(PHASES - 1);

  // Delay line, tags {parity, split, index, phase}, then the output register
  logic [DELAY_STAGES-1:0] delay_valid;
  logic [DELAY_STAGES-1:0][9:0] delay_tag;
  logic [DELAY_STAGES-1:0][16*LANES-1:0] delay_data;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], cv_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    delay_tag <= {delay_tag[DELAY_STAGES-2:0], cv_parity, cv_split, cv_index, cv_phase};
    delay_data <= {delay_data[DELAY_STAGES-2:0], cv_data};
  end

  // Vertical steps: rows 0 to LANES-1 of a column in the cycle its last phase arrives, and
  // with two lanes rows 2 and 3 in the cycle after
  logic vertical;
  logic vertical_upper;

  assign vertical = corner & arriving_last_phase;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      vertical_upper <= 1'b0;
    end else begin
      vertical_upper <= (PHASES > 1) && vertical;
    end
  end

  // Column for the vertical pass
  logic [3:0][15:0] column_data;

  if (PHASES == 1) begin : whole_column
    assign column_data = cv_data;
  end else begin : split_column
    // Phase 0 of a corner column waits here for phase 1. In the upper step the first delay
    // stage still holds phase 1, so the column is read from both registers.
    logic [1:0][15:0] column_held;

    always_ff @(posedge gated_clk) begin
      if (corner && !cv_phase) begin
        column_held <= cv_data;
      end
    end

    assign column_data = {vertical_upper ? delay_data[0] : cv_data, column_held};
  end

  // Lane inputs
  // In the vertical pass lane l takes row LANES p + l of S and the column. In the horizontal
  // pass every lane takes row h of S for output column h, and lane l takes row LANES p + l
  // of the stored vertical results.
  logic horizontal;
  logic [1:0] horizontal_column;
  logic horizontal_phase;
  logic [3:0][3:0][15:0] vertical_result;
  logic [3:0][3:0][15:0] vertical_next;
  logic [LANES-1:0][3:0][15:0] lane_terms;
  logic [LANES-1:0][1:0] lane_row;
  logic [LANES-1:0][15:0] lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : secondary_lanes
    assign lane_row[lane] = horizontal ? horizontal_column : 2'(LANES * vertical_upper + lane);

    for (genvar k = 0; k < 4; k++) begin : term
      assign lane_terms[lane][k] = horizontal ? vertical_result[k][LANES*horizontal_phase+lane] : column_data[k];
    end

    secondary_lane u_lane (
      .gated_clk(gated_clk),
      .terms(lane_terms[lane]),
      .row(lane_row[lane]),
      .result(lane_result[lane])
    );
  end

  // Lane stage 2 control
  // Corner half-words must come in consecutive cycles, which the column pass guarantees
  // inside a strip, so the previous one is always in the first delay stage.
  logic vertical_q1;
  logic horizontal_q1;
  logic [1:0] column_q1;
  logic phase_q1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      vertical_q1 <= 1'b0;
      horizontal_q1 <= 1'b0;
    end else begin
      assert (!(corner && (column != 2'd0 || cv_phase)) || (delay_valid[0] && delay_tag[0][9:3] == {cv_parity, cv_split, cv_index[5:2]} && PHASES * delay_tag[0][2:1] + delay_tag[0][0] + 1 == PHASES * column + cv_phase));
      assert (!((vertical || vertical_upper) && horizontal));
      vertical_q1 <= vertical | vertical_upper;
      horizontal_q1 <= horizontal;
    end
  end

  always_ff @(posedge gated_clk) begin
    column_q1 <= horizontal ? horizontal_column : (vertical_upper ? delay_tag[0][2:1] : column);
    phase_q1 <= horizontal ? horizontal_phase : vertical_upper;
  end

  // Vertical results by column and row
  for (genvar column_index = 0; column_index < 4; column_index++) begin : vertical_columns
    for (genvar row = 0; row < 4; row++) begin : vertical_rows
      assign vertical_next[column_index][row] = (column_q1 == 2'(column_index) && phase_q1 == 1'(row / LANES))
                                              ? lane_result[row % LANES]
                                              : vertical_result[column_index][row];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (vertical_q1) begin
      vertical_result <= vertical_next;
    end
  end

  // Horizontal pass sequence, one (column, phase) a cycle, started by the first vertical
  // result of the fourth column
  logic horizontal_last_phase;

  assign horizontal_last_phase = horizontal_phase == 1'(PHASES - 1);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      horizontal <= 1'b0;
      horizontal_column <= 2'd0;
      horizontal_phase <= 1'b0;
    end else if (vertical_q1 && column_q1 == 2'd3 && !phase_q1) begin
      horizontal <= 1'b1;
      horizontal_column <= 2'd0;
      horizontal_phase <= 1'b0;
    end else if (horizontal) begin
      horizontal <= !(horizontal_column == 2'd3 && horizontal_last_phase);
      horizontal_column <= horizontal_column + 2'(horizontal_last_phase);
      horizontal_phase <= 1'(PHASES - 1) & ~horizontal_phase;
    end
  end

  // Output register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sv_valid <= 1'b0;
    end else begin
      assert (!horizontal_q1 || (delay_valid[DELAY_STAGES-1] && delay_tag[DELAY_STAGES-1][2:0] == {column_q1, phase_q1}));
      sv_valid <= delay_valid[DELAY_STAGES-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    {sv_parity, sv_split, sv_index, sv_phase} <= delay_tag[DELAY_STAGES-1];
    sv_data <= horizontal_q1 ? lane_result : delay_data[DELAY_STAGES-1];
  end

endmodule
