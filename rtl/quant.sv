// Quantizer: LANES lanes of deadzone quantization, reconstruction and squared error. Every
// half-word takes six cycles, with the header fields taken from the slot of its own region.
// The levels and their summed error go to the estimator, and each word of levels is
// written to the candidate store of its region at its last phase.
module quant
  import tq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,
  input  logic hdr_valid,
  input  logic hdr_parity,
  input  logic [15:0] hdr_qscale,
  input  logic [15:0] hdr_dqscale,
  input  logic [3:0] hdr_dqshift,
  input  logic hdr_intra,
  input  logic sv_valid,
  input  logic sv_parity,
  input  logic [1:0] sv_split,
  input  logic [5:0] sv_index,
  input  logic sv_phase,
  input  logic [16*LANES-1:0] sv_data,
  output logic [1:0] cand_wr_en,
  output logic [7:0] cand_wr_addr,
  output logic [63:0] cand_wr_data,
  output logic qv_valid,
  output logic qv_parity,
  output logic [1:0] qv_split,
  output logic [5:0] qv_index,
  output logic qv_phase,
  output logic [16*LANES-1:0] qv_level,
  output logic [31:0] qv_dist
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(run | rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Header slots
  logic [8:0] qscale_one;
  logic [8:0] qscale_two;
  logic [8:0] qscale_negative;
  logic [8:0] dqscale_one;
  logic [8:0] dqscale_two;
  logic [8:0] dqscale_negative;
  logic intra_slot [2];
  logic [3:0] dqshift_slot [2];

  booth_recoder #(
    .WIDTH(16)
  ) u_qscale_recoder (
    .value(hdr_qscale),
    .one(qscale_one),
    .two(qscale_two),
    .negative(qscale_negative)
  );

  booth_recoder #(
    .WIDTH(16)
  ) u_dqscale_recoder (
    .value(hdr_dqscale),
    .one(dqscale_one),
    .two(dqscale_two),
    .negative(dqscale_negative)
  );

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      intra_slot[hdr_parity] <= hdr_intra;
      dqshift_slot[hdr_parity] <= hdr_dqshift;
    end
  end

  // Tags through stages 1 to 5, {parity, split, index, phase}
  logic [4:0] valid_stage;
  logic [4:0][9:0] tag_stage;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:0], sv_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_stage <= {tag_stage[3:0], sv_parity, sv_split, sv_index, sv_phase};
  end

  // Split and slot fields of the word in stage 2
  logic whole_block;
  logic intra;
  logic [4:0] dequant_shift;
  logic [4:0] dequant_shift_q2;
  logic [4:0] dequant_shift_q3;

  assign whole_block = tag_stage[0][8:7] == 2'd0;
  assign intra = intra_slot[tag_stage[0][9]];
  assign dequant_shift = {1'b0, dqshift_slot[tag_stage[0][9]]} + {4'd0, whole_block};

  always_ff @(posedge gated_clk) begin
    dequant_shift_q2 <= dequant_shift;
    dequant_shift_q3 <= dequant_shift_q2;
  end

  // Controls of stage 3 and 4
  logic reconstruct_parity;
  logic quant_shift_16;
  logic [31:0] half_step;

  assign reconstruct_parity = tag_stage[1][9];
  assign quant_shift_16 = tag_stage[1][8:7] == 2'd0;
  assign half_step = (32'd1 << dequant_shift_q2) >> 1;

  // Lanes
  logic [LANES-1:0][15:0] lane_level;
  logic [LANES-1:0][32:0] lane_square_sum;
  logic [LANES-1:0][32:0] lane_square_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : quant_lanes
    quant_lane u_lane (
      .clk(clk),
      .gated_clk(gated_clk),
      .hdr_valid(hdr_valid),
      .hdr_parity(hdr_parity),
      .qscale_digits({qscale_negative, qscale_two, qscale_one}),
      .dqscale_digits({dqscale_negative, dqscale_two, dqscale_one}),
      .coefficient(sv_data[16*lane+:16]),
      .quantize_parity(sv_parity),
      .whole_block(whole_block),
      .intra(intra),
      .reconstruct_valid(valid_stage[1] & ~rst),
      .reconstruct_parity(reconstruct_parity),
      .quant_shift_16(quant_shift_16),
      .half_step(half_step),
      .dequant_shift(dequant_shift_q3),
      .level(lane_level[lane]),
      .square_sum(lane_square_sum[lane]),
      .square_carry(lane_square_carry[lane])
    );
  end

  // Stage 6: sum of the squared errors
  logic [2*LANES-1:0][32:0] square_rows;
  logic [32:0] square_total_sum;
  logic [32:0] square_total_carry;
  logic [32:0] distortion;

  assign square_rows = {lane_square_carry, lane_square_sum};

  wallace_tree #(
    .ROWS(2 * LANES),
    .WIDTH(33)
  ) u_square_tree (
    .rows(square_rows),
    .reduced({square_total_carry, square_total_sum})
  );

  prefix_adder #(
    .WIDTH(33)
  ) u_distortion (
    .a(square_total_sum),
    .b(square_total_carry),
    .carry_in(1'b0),
    .sum(distortion)
  );

  // Four errors of 2^30 would need bit 32, which the port does not carry
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      qv_valid <= 1'b0;
    end else begin
      assert (!(valid_stage[4] && distortion[32]));
      qv_valid <= valid_stage[4];
    end
  end

  always_ff @(posedge gated_clk) begin
    {qv_parity, qv_split, qv_index, qv_phase} <= tag_stage[4];
    qv_level <= lane_level;
    qv_dist <= distortion[31:0];
  end

  // Candidate store write, from the output registers at the word's last phase
  logic word_done;

  assign word_done = qv_valid & (qv_phase == 1'(PHASES - 1)) & run;
  assign cand_wr_en[0] = word_done & ~qv_parity;
  assign cand_wr_en[1] = word_done & qv_parity;
  assign cand_wr_addr = {qv_split, qv_index};

  if (PHASES == 1) begin : whole_word
    assign cand_wr_data = qv_level;
  end else begin : split_word
    // Phase 0 levels wait here for phase 1
    logic [16*LANES-1:0] level_held;

    always_ff @(posedge gated_clk) begin
      if (qv_valid && !qv_phase) begin
        level_held <= qv_level;
      end
    end

    assign cand_wr_data = {qv_level, level_held};
  end

endmodule
