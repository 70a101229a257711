// From split_done on, the column engine reads the released transpose half one word every
// PHASES cycles, 64 words strip by strip, into a ring of 32 words. A strip is four columns
// of one TU and H words long, and every split starts at ring row 0, so a strip sits at a
// multiple of H. Once a strip has landed, the lanes take one of its columns through the
// butterfly for PHASES cycles and make four vertical frequencies of it, LANES a cycle and
// the lowest first, in coding-group order.
module col_xform
  import tq_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic run,
  input logic scan_en,
  input logic split_done,
  input logic [1:0] split_done_split,
  input logic split_done_parity,
  input logic [63:0] tp_rd_data0,
  input logic [63:0] tp_rd_data1,
  output logic [1:0] tp_rd_en,
  output logic [5:0] tp_rd_addr,
  output logic cv_valid,
  output logic cv_parity,
  output logic [1:0] cv_split,
  output logic [5:0] cv_index,
  output logic cv_phase,
  output logic [16*LANES-1:0] cv_data
);

  localparam int RING_ROWS = 32;
  localparam int LANE_STAGES = 4;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(run | rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Transpose address of read m of a split: TU, strip, then row in the strip
  function automatic logic [5:0] transpose_address(logic [1:0] split, logic [5:0] m);
    case (split)
      SPLIT_16X16: return {m[3:0], m[5:4]};
      SPLIT_8X8: return {m[5:4], m[2:0], m[3]};
      SPLIT_16X4: return {m[5:4], m[1:0], m[3:2]};
      default: return m;
    endcase
  endfunction

  function automatic logic strip_end(logic [1:0] split, logic [5:0] word);
    case (tu_height(split))
      4: return word[1:0] == 2'd3;
      8: return word[2:0] == 3'd7;
      default: return word[3:0] == 4'd15;
    endcase
  endfunction

  // Read side
  logic reading;
  logic [1:0] read_split;
  logic read_parity;
  logic [5:0] read_word;
  logic read_wait;
  logic read_now;
  logic read_half;
  logic read_strip_end;

  // Ring
  logic land_valid;
  logic land_half;
  logic [4:0] land_row;
  logic land_strip_end;
  logic [63:0] ring [RING_ROWS];
  logic [3:0] strips_landed;
  logic strip_landing;

  // Lane side
  logic lane_active;
  logic lane_phase;
  logic lane_last;
  logic [5:0] lane_word;
  logic [1:0] lane_split;
  logic lane_parity;
  logic [5:0] lane_word_next;
  logic [1:0] lane_split_next;
  logic [1:0] lane_size;
  logic [1:0] lane_quad;
  logic [GROUP_BITS-1:0] lane_group;
  logic [1:0] size_next;
  logic [2:0] slot_next;
  logic [2:0] last_slot_next;
  logic [3:0] column_select;
  logic [7:0] strip_slot;
  logic [7:0] last_slot;
  logic lane_strip_end;
  logic need_strip;
  logic strip_available;
  logic take_strip;
  logic new_split;
  logic [15:0] column_values [RING_ROWS];
  logic [7:0][15:0] first_values;
  logic [7:0][15:0] second_values;
  logic [7:0][15:0] first_operands;
  logic [7:0][15:0] second_operands;
  logic operand_valid;
  logic [5:0] operand_index;
  logic [1:0] operand_split;
  logic operand_parity;
  logic operand_phase;
  logic [1:0] operand_size;
  logic [GROUP_BITS-1:0] operand_group;
  logic [7:0][16:0] even_terms;
  logic [7:0][16:0] odd_terms;
  logic term_valid;
  logic [5:0] term_index;
  logic [1:0] term_split;
  logic term_parity;
  logic term_phase;
  logic tag_valid [LANE_STAGES];
  logic [5:0] tag_index [LANE_STAGES];
  logic [1:0] tag_split [LANE_STAGES];
  logic tag_parity [LANE_STAGES];
  logic tag_phase [LANE_STAGES];

  // Transpose reads
  // The first read of a split is made in the split_done cycle itself, so the half is
  // read for the last time 63 PHASES + 1 cycles after the row engine's last write. That
  // read is at address 0 for every split, before the split is registered. At 2 lanes the
  // cycle after a read, in which its word lands, makes no read.
  always_comb begin
    read_wait = land_valid && (PHASES == 2);
    read_now = (reading && !read_wait) || split_done;
    read_half = reading ? read_split[0] : split_done_split[0];
    read_strip_end = strip_end(reading ? read_split : split_done_split, read_word);
  end

  assign tp_rd_en[0] = read_now && run && !read_half;
  assign tp_rd_en[1] = read_now && run && read_half;
  assign tp_rd_addr = transpose_address(read_split, read_word);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_split <= SPLIT_16X16;
      read_parity <= 1'b0;
      read_word <= '0;
    end else if (split_done) begin
      reading <= 1'b1;
      read_split <= split_done_split;
      read_parity <= split_done_parity;
      read_word <= 6'd1;
    end else if (read_now) begin
      read_word <= read_word + 6'd1;
      if (read_word == 6'd63) begin
        reading <= 1'b0;
      end
    end
  end

  // Landing in the ring
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= read_now;
    end
    land_half <= read_half;
    land_row <= read_word[4:0];
    land_strip_end <= read_strip_end;
  end

  always_ff @(posedge gated_clk) begin
    if (land_valid) begin
      ring[land_row] <= land_half ? tp_rd_data1 : tp_rd_data0;
    end
  end

  // Strip sequencing
  // A strip whose last word lands in this cycle can be started in the next one, when the
  // ring already holds it. A word stays with the lanes for all its phases.
  always_comb begin
    strip_landing = land_valid && land_strip_end;
    lane_size = size_code(tu_height(lane_split));
    lane_last = lane_active && last_phase(lane_phase);
    lane_strip_end = lane_last && strip_end(lane_split, lane_word);
    need_strip = !lane_active || lane_strip_end;
    strip_available = (strips_landed != 4'd0) || strip_landing;
    take_strip = need_strip && strip_available;
    new_split = take_strip && ((lane_active ? lane_word + 6'd1 : lane_word) == 6'd0);
    case (lane_size)
      2'd0: lane_quad = 2'd0;
      2'd1: lane_quad = {1'b0, lane_word[2]};
      default: lane_quad = lane_word[3:2];
    endcase
    lane_group = table_group(lane_quad, lane_phase);
  end

  always_comb begin
    lane_word_next = lane_last ? lane_word + 6'd1 : lane_word;
    lane_split_next = new_split ? read_split : lane_split;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      strips_landed <= '0;
      lane_active <= 1'b0;
      lane_phase <= 1'b0;
      lane_word <= '0;
      lane_split <= SPLIT_16X16;
      lane_parity <= 1'b0;
    end else begin
      strips_landed <= strips_landed + {3'b0, strip_landing} - {3'b0, take_strip};
      lane_phase <= lane_active && phase_after(lane_phase);
      lane_word <= lane_word_next;
      lane_split <= lane_split_next;
      if (need_strip) begin
        lane_active <= strip_available;
      end
      if (new_split) begin
        lane_parity <= read_parity;
      end
    end
  end

  // Ring read selects
  // The ring is read through one-hot selects kept in their own registers, so the wide
  // select nets load no control logic. A slot is a group of four ring rows: the strip
  // starts in strip_slot and ends in last_slot.
  always_comb begin
    size_next = size_code(tu_height(lane_split_next));
    case (size_next)
      2'd0: slot_next = lane_word_next[4:2];
      2'd1: slot_next = {lane_word_next[4:3], 1'b0};
      default: slot_next = {lane_word_next[4], 2'b0};
    endcase
    case (size_next)
      2'd0: last_slot_next = slot_next;
      2'd1: last_slot_next = slot_next + 3'd1;
      default: last_slot_next = slot_next + 3'd3;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    column_select <= 4'b0001 << lane_word_next[1:0];
    strip_slot <= 8'b1 << slot_next;
    last_slot <= 8'b1 << last_slot_next;
  end

  // Column and slot select
  // Strip row i and strip row H-1-i of a strip are ring rows whose position inside their
  // slot is fixed, so each operand chooses among the slots only. Terms past H/2 carry zero
  // digits and may take any row.
  always_comb begin
    for (int r = 0; r < RING_ROWS; r++) begin
      column_values[r] = '0;
      for (int c = 0; c < 4; c++) begin
        column_values[r] = column_values[r] | ({16{column_select[c]}} & ring[r][16*c +: 16]);
      end
    end
    for (int i = 0; i < 8; i++) begin
      first_values[i] = '0;
      second_values[i] = '0;
      if (i < 2) begin
        for (int k = 0; k < 8; k++) begin
          first_values[i] = first_values[i] | ({16{strip_slot[k]}} & column_values[i+4*k]);
          second_values[i] = second_values[i] | ({16{last_slot[k]}} & column_values[3-i+4*k]);
        end
      end else if (i < 4) begin
        for (int k = 0; k < 4; k++) begin
          first_values[i] = first_values[i] | ({16{strip_slot[2*k]}} & column_values[i+8*k]);
          second_values[i] = second_values[i] | ({16{last_slot[2*k+1]}} & column_values[7-i+8*k]);
        end
      end else begin
        for (int k = 0; k < 2; k++) begin
          first_values[i] = first_values[i] | ({16{strip_slot[4*k]}} & column_values[i+16*k]);
          second_values[i] = second_values[i] | ({16{strip_slot[4*k]}} & column_values[15-i+16*k]);
        end
      end
    end
  end

  // Operand register
  // The selected operands are registered ahead of the butterfly, because the slot and
  // column multiplexers and a 17-bit adder do not fit in one cycle together.
  always_ff @(posedge gated_clk) begin
    first_operands <= first_values;
    second_operands <= second_values;
    operand_size <= lane_size;
    operand_group <= lane_group;
  end

  // Butterfly
  always_ff @(posedge gated_clk) begin
    logic [15:0] first;
    logic [15:0] second;
    for (int i = 0; i < 8; i++) begin
      first = first_operands[i];
      second = second_operands[i];
      even_terms[i] <= {first[15], first} + {second[15], second};
      odd_terms[i] <= {first[15], first} - {second[15], second};
    end
  end

  // The word tags are reset with the valid bits, so the stream tags are known from reset on.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_index <= '0;
      operand_split <= SPLIT_16X16;
      operand_parity <= 1'b0;
      operand_phase <= 1'b0;
      term_valid <= 1'b0;
      term_index <= '0;
      term_split <= SPLIT_16X16;
      term_parity <= 1'b0;
      term_phase <= 1'b0;
    end else begin
      operand_valid <= lane_active;
      operand_index <= lane_word;
      operand_split <= lane_split;
      operand_parity <= lane_parity;
      operand_phase <= lane_phase;
      term_valid <= operand_valid;
      term_index <= operand_index;
      term_split <= operand_split;
      term_parity <= operand_parity;
      term_phase <= operand_phase;
    end
  end

  // Lanes
  // Even lanes make even frequencies and take the sums, odd lanes the differences.
  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [7:0][16:0] lane_terms;

    if (k % 2 == 0) begin : even
      assign lane_terms = even_terms;
    end else begin : odd
      assign lane_terms = odd_terms;
    end

    xform_lane #(
      .LANE(k),
      .SAMPLE_WIDTH(16),
      .SHIFT_OFFSET(5)
    ) u_lane (
      .clk(gated_clk),
      .next_size(operand_size),
      .next_group(operand_group),
      .terms(lane_terms),
      .result(cv_data[16*k +: 16])
    );
  end

  // Word tags along the lane pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int s = 0; s < LANE_STAGES; s++) begin
        tag_valid[s] <= 1'b0;
        tag_index[s] <= '0;
        tag_split[s] <= SPLIT_16X16;
        tag_parity[s] <= 1'b0;
        tag_phase[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= term_valid;
      tag_index[0] <= term_index;
      tag_split[0] <= term_split;
      tag_parity[0] <= term_parity;
      tag_phase[0] <= term_phase;
      for (int s = 1; s < LANE_STAGES; s++) begin
        tag_valid[s] <= tag_valid[s-1];
        tag_index[s] <= tag_index[s-1];
        tag_split[s] <= tag_split[s-1];
        tag_parity[s] <= tag_parity[s-1];
        tag_phase[s] <= tag_phase[s-1];
      end
    end
  end

  assign cv_valid = tag_valid[LANE_STAGES-1];
  assign cv_parity = tag_parity[LANE_STAGES-1];
  assign cv_split = tag_split[LANE_STAGES-1];
  assign cv_index = tag_index[LANE_STAGES-1];
  assign cv_phase = tag_phase[LANE_STAGES-1];

  // Checks
  // The ring count takes a strip's rows back at its last lane cycle, which is also the
  // first cycle in which a landing may overwrite them.
  logic [5:0] ring_words;
  logic [5:0] ring_words_next;

  always_comb begin
    ring_words_next = ring_words + {5'b0, land_valid};
    if (lane_strip_end) begin
      ring_words_next = ring_words_next - 6'(tu_height(lane_split));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ring_words <= '0;
    end else begin
      ring_words <= ring_words_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (!(split_done && reading));
      assert (ring_words_next <= 6'(RING_ROWS));
      if (new_split) begin
        assert (reading);
      end
    end
  end

endmodule
