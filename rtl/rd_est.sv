// Rate and distortion estimator. Table 0 is read at the context of every arriving word at its
// phase 0 and table 1 at the first word of every group, and each half-word meets the read
// data one stage later. Half-word rates are summed per group in carry-save form, a group
// adds its coded or skip rate at the last phase of its last word, and after the split's
// last half-word the cost D + lambda x R is formed in two more stages. Table accesses from
// the register port use the same memory ports while the engine is stopped and idle.
module rd_est
  import tq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic scan_en,
  input  logic hdr_valid,
  input  logic hdr_parity,
  input  logic [15:0] hdr_lambda,
  input  logic qv_valid,
  input  logic qv_parity,
  input  logic [1:0] qv_split,
  input  logic [5:0] qv_index,
  input  logic qv_phase,
  input  logic [16*LANES-1:0] qv_level,
  input  logic [31:0] qv_dist,
  input  logic [63:0] rate0_rd_data,
  input  logic [63:0] rate1_rd_data,
  input  logic tbl_req,
  input  logic tbl_write,
  input  logic tbl_sel,
  input  logic [6:0] tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic rate0_ce,
  output logic rate0_we,
  output logic [6:0] rate0_addr,
  output logic [63:0] rate0_wd,
  output logic rate1_ce,
  output logic rate1_we,
  output logic [6:0] rate1_addr,
  output logic [63:0] rate1_wd,
  output logic tbl_done,
  output logic [63:0] tbl_rdata,
  output logic cost_valid,
  output logic cost_parity,
  output logic [1:0] cost_split,
  output logic [47:0] cost
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(run | rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Header slots, lambda in Booth digits {negative, two, one}
  logic [8:0] lambda_one;
  logic [8:0] lambda_two;
  logic [8:0] lambda_negative;
  logic [26:0] lambda_slot [2];

  booth_recoder #(
    .WIDTH(16)
  ) u_lambda_recoder (
    .value(hdr_lambda),
    .one(lambda_one),
    .two(lambda_two),
    .negative(lambda_negative)
  );

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      lambda_slot[hdr_parity] <= {lambda_negative, lambda_two, lambda_one};
    end
  end

  // Half-word position
  logic [1:0] column;
  logic group_start;
  logic word_start;
  logic [1:0] group_row;
  logic [1:0] group_column;
  logic [2:0] diagonal;
  logic tu_first_group;
  logic previous_coded;
  logic group_coded;
  logic word_coded;
  logic [6:0] context0;
  logic [6:0] context1;

  assign column = qv_index[1:0];
  assign word_start = !qv_phase;
  assign group_start = column == 2'd0 && word_start;
  assign tu_first_group = (qv_split == 2'd0) ? (qv_index[5:2] == 4'd0) : (qv_index[3:2] == 2'd0);

  always_comb begin
    case (qv_split)
      2'd0: {group_column, group_row} = qv_index[5:2];
      2'd1: {group_column, group_row} = {1'b0, qv_index[3], 1'b0, qv_index[2]};
      2'd2: {group_column, group_row} = {qv_index[3:2], 2'd0};
      default: {group_column, group_row} = {2'd0, qv_index[3:2]};
    endcase
  end

  assign diagonal = {1'b0, group_row} + {1'b0, group_column};
  assign previous_coded = ~tu_first_group & group_coded;
  assign context0 = {qv_split, diagonal, column};
  assign context1 = {qv_split, group_column, group_row, previous_coded};

  // Coded flag of the group so far
  assign word_coded = qv_level != '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      group_coded <= 1'b0;
    end else if (qv_valid) begin
      group_coded <= (!group_start && group_coded) || word_coded;
    end
  end

  // Magnitude bins and Exp-Golomb lengths, one lane per level
  // |l| - 2 comes straight from the two's complement level, without forming |l|. Its
  // leading-zero count gives floor(log2(|l| - 2)), and its low bits give the bins of
  // levels 0, 1 and 2.
  logic [LANES-1:0][1:0] bin;
  logic [LANES-1:0][3:0] exponent;

  for (genvar lane = 0; lane < LANES; lane++) begin : level_bins
    logic [15:0] level;
    logic [15:0] above_two;
    logic [3:0] zeros;
    logic has_tail;

    assign level = qv_level[16*lane+:16];

    prefix_adder #(
      .WIDTH(16)
    ) u_above_two (
      .a(level ^ {16{level[15]}}),
      .b({15'h7fff, level[15]}),
      .carry_in(1'b0),
      .sum(above_two)
    );

    leading_zero_count #(
      .WIDTH(16)
    ) u_leading_zeros (
      .value(above_two),
      .count(zeros)
    );

    assign has_tail = ~above_two[15] && above_two != '0;
    assign bin[lane] = has_tail ? 2'd3 : above_two[1:0] + 2'd2;
    assign exponent[lane] = has_tail ? ~zeros : 4'd0;
  end

  // Stage 1 registers
  logic valid_e1;
  logic [1:0] column_e1;
  logic [LANES-1:0][1:0] bin_e1;
  logic [LANES-1:0][3:0] exponent_e1;
  logic [31:0] dist_e1;
  logic [9:0] tag_e1;
  logic coded_e1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_e1 <= 1'b0;
    end else begin
      valid_e1 <= qv_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    column_e1 <= column;
    bin_e1 <= bin;
    exponent_e1 <= exponent;
    dist_e1 <= qv_dist;
    tag_e1 <= {qv_parity, qv_split, qv_index, qv_phase};
    coded_e1 <= (!group_start && group_coded) || word_coded;
  end

  // Stage 1: rate of the half-word in carry-save form
  // Phase 1 meets the same table 0 word as phase 0, because the wrapper holds its last read
  // across the cycles without one.
  logic [5:0] exponent_sum;
  logic [LANES:0][26:0] word_rows;
  logic [26:0] word_sum;
  logic [26:0] word_carry;

  always_comb begin
    exponent_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      exponent_sum = exponent_sum + {2'd0, exponent_e1[lane]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_rows[lane] = {11'd0, rate0_rd_data[16*bin_e1[lane]+:16]};
    end
    word_rows[LANES] = {15'd0, exponent_sum, 6'd0};
  end

  wallace_tree #(
    .ROWS(LANES + 1),
    .WIDTH(27),
    .MASK({27'h0000fc0, {LANES{27'h000ffff}}})
  ) u_word_tree (
    .rows(word_rows),
    .reduced({word_carry, word_sum})
  );

  // Table 1 word of the group, read with the group's first word. Phase 1 of that word loads
  // the held read again.
  logic [15:0] skip_rate;
  logic [15:0] coded_rate;

  always_ff @(posedge gated_clk) begin
    if (valid_e1 && column_e1 == 2'd0) begin
      skip_rate <= rate1_rd_data[15:0];
      coded_rate <= rate1_rd_data[31:16];
    end
  end

  // Stage 2 registers
  logic valid_e2;
  logic [26:0] word_sum_e2;
  logic [26:0] word_carry_e2;
  logic [31:0] dist_e2;
  logic [9:0] tag_e2;
  logic coded_e2;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_e2 <= 1'b0;
    end else begin
      valid_e2 <= valid_e1;
    end
  end

  always_ff @(posedge gated_clk) begin
    word_sum_e2 <= word_sum;
    word_carry_e2 <= word_carry;
    dist_e2 <= dist_e1;
    tag_e2 <= tag_e1;
    coded_e2 <= coded_e1;
  end

  // Stage 2: group and split sums
  logic [5:0] index_e2;
  logic phase_e2;
  logic group_first;
  logic group_end;
  logic split_first;
  logic split_first_group;
  logic [26:0] group_sum;
  logic [26:0] group_carry;
  logic [3:0][26:0] group_rows;
  logic [26:0] group_next_sum;
  logic [26:0] group_next_carry;
  logic [26:0] rate;
  logic [5:0][26:0] rate_rows;
  logic [26:0] rate_sum;
  logic [26:0] rate_carry;
  logic [26:0] rate_next;
  logic [37:0] distortion;
  logic [37:0] distortion_next;

  assign index_e2 = tag_e2[6:1];
  assign phase_e2 = tag_e2[0];
  assign group_first = index_e2[1:0] == 2'd0 && !phase_e2;
  assign group_end = index_e2[1:0] == 2'd3 && phase_e2 == 1'(PHASES - 1);
  assign split_first = index_e2 == 6'd0 && !phase_e2;
  assign split_first_group = index_e2[5:2] == 4'd0;
  assign group_rows = {group_sum, group_carry, word_sum_e2, word_carry_e2};

  wallace_tree #(
    .ROWS(4),
    .WIDTH(27)
  ) u_group_tree (
    .rows(group_rows),
    .reduced({group_next_carry, group_next_sum})
  );

  always_ff @(posedge gated_clk) begin
    if (valid_e2) begin
      group_sum <= group_first ? word_sum_e2 : group_next_sum;
      group_carry <= group_first ? word_carry_e2 : group_next_carry;
    end
  end

  // A coded group adds its coefficient rates and its coded rate, a skipped group only its
  // skip rate
  always_comb begin
    rate_rows[0] = split_first_group ? '0 : rate;
    rate_rows[1] = coded_e2 ? group_sum : '0;
    rate_rows[2] = coded_e2 ? group_carry : '0;
    rate_rows[3] = coded_e2 ? word_sum_e2 : '0;
    rate_rows[4] = coded_e2 ? word_carry_e2 : '0;
    rate_rows[5] = {11'd0, coded_e2 ? coded_rate : skip_rate};
  end

  wallace_tree #(
    .ROWS(6),
    .WIDTH(27),
    .MASK({27'h000ffff, {5{27'h7ffffff}}})
  ) u_rate_tree (
    .rows(rate_rows),
    .reduced({rate_carry, rate_sum})
  );

  prefix_adder #(
    .WIDTH(27)
  ) u_rate_adder (
    .a(rate_sum),
    .b(rate_carry),
    .carry_in(1'b0),
    .sum(rate_next)
  );

  prefix_adder #(
    .WIDTH(38)
  ) u_distortion_adder (
    .a(split_first ? '0 : distortion),
    .b({6'd0, dist_e2}),
    .carry_in(1'b0),
    .sum(distortion_next)
  );

  always_ff @(posedge gated_clk) begin
    if (valid_e2 && group_end) begin
      rate <= rate_next;
    end
    if (valid_e2) begin
      distortion <= distortion_next;
    end
  end

  // Stage 3: lambda x R + D in carry-save form, with D times 4 for split 0
  logic valid_e3;
  logic [2:0] tag_e3;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_e3 <= 1'b0;
    end else begin
      valid_e3 <= valid_e2 && index_e2 == 6'd63 && phase_e2 == 1'(PHASES - 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_e3 <= tag_e2[9:7];
  end

  logic [26:0] lambda_digits;
  logic [0:0][47:0] cost_addend;
  logic [47:0] cost_sum;
  logic [47:0] cost_carry;

  assign lambda_digits = lambda_slot[tag_e3[2]];
  assign cost_addend[0] = (tag_e3[1:0] == 2'd0) ? {8'd0, distortion, 2'd0} : {10'd0, distortion};

  booth_multiplier #(
    .WIDTH(28),
    .DIGITS(9),
    .PRODUCT(48),
    .ADDENDS(1),
    .ADDEND_MASK(48'h00ff_ffff_ffff)
  ) u_lambda_rate (
    .multiplicand({1'b0, rate}),
    .one(lambda_digits[8:0]),
    .two(lambda_digits[17:9]),
    .negative(lambda_digits[26:18]),
    .invert(1'b0),
    .addends(cost_addend),
    .reduced({cost_carry, cost_sum})
  );

  // Stage 4: cost
  logic valid_e4;
  logic [2:0] tag_e4;
  logic [47:0] cost_sum_e4;
  logic [47:0] cost_carry_e4;
  logic [47:0] cost_total;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_e4 <= 1'b0;
    end else begin
      valid_e4 <= valid_e3;
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_e4 <= tag_e3;
    cost_sum_e4 <= cost_sum;
    cost_carry_e4 <= cost_carry;
  end

  prefix_adder #(
    .WIDTH(48)
  ) u_cost_adder (
    .a(cost_sum_e4),
    .b(cost_carry_e4),
    .carry_in(1'b0),
    .sum(cost_total)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= valid_e4;
    end
  end

  always_ff @(posedge gated_clk) begin
    {cost_parity, cost_split} <= tag_e4;
    cost <= cost_total;
  end

  // Table access from the register port: port driven in the cycle after tbl_req, read
  // data back one cycle later, tbl_done in the third cycle after tbl_req
  logic table_issue;
  logic table_write;
  logic table_select;
  logic [6:0] table_address;
  logic [63:0] table_data;
  logic table_return;
  logic table_return_read;
  logic table_return_select;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      table_issue <= 1'b0;
      table_return <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      assert (!(tbl_req && (table_issue || table_return)));
      assert (!(table_issue && qv_valid));
      table_issue <= tbl_req;
      table_return <= table_issue;
      tbl_done <= table_return;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tbl_req) begin
      table_write <= tbl_write;
      table_select <= tbl_sel;
      table_address <= tbl_addr;
      table_data <= tbl_wdata;
    end
  end

  always_ff @(posedge gated_clk) begin
    table_return_read <= table_issue & ~table_write;
    table_return_select <= table_select;
    tbl_rdata <= !table_return_read ? '0
               : table_return_select ? rate1_rd_data
               : rate0_rd_data;
  end

  // Memory ports
  assign rate0_ce = (qv_valid & run & word_start) | (table_issue & ~table_select);
  assign rate0_we = table_issue & ~table_select & table_write;
  assign rate0_addr = table_issue ? table_address : context0;
  assign rate0_wd = table_data;
  assign rate1_ce = (qv_valid & run & group_start) | (table_issue & table_select);
  assign rate1_we = table_issue & table_select & table_write;
  assign rate1_addr = table_issue ? table_address : context1;
  assign rate1_wd = table_data;

endmodule
