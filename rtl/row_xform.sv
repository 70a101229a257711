// The row engine reads the residual rows of every TU of every split, one word a cycle,
// and writes W/4 words of row coefficients per row into transpose half (split mod 2).
// Words wait in a five-word row buffer, so the next rows are read while the lanes still
// work on the row before. A complete row goes through the butterfly into the compute
// register, from which the lanes make W/4 output words, each in PHASES cycles of LANES
// frequencies. At 2 lanes the first half of a word waits in a register for the second.
module row_xform
  import tq_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic run,
  input logic scan_en,
  input logic [1:0] hdr_count,
  input logic [6:0] buf_words0,
  input logic [6:0] buf_words1,
  input logic [63:0] rb_rd_data0,
  input logic [63:0] rb_rd_data1,
  output logic [1:0] rb_rd_en,
  output logic [5:0] rb_rd_addr,
  output logic [1:0] tp_wr_en,
  output logic [5:0] tp_wr_addr,
  output logic [63:0] tp_wr_data,
  output logic split_done,
  output logic [1:0] split_done_split,
  output logic split_done_parity,
  output logic row_admit_ok
);

  localparam int SLOTS = 5;
  localparam int LANE_STAGES = 4;
  // A row takes up to 16 / LANES lane cycles
  localparam int COUNT_BITS = GROUP_BITS + 1;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(run | rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Residual address of word n of a split: TU, row, then word in the row
  function automatic logic [5:0] residual_address(logic [1:0] split, logic [5:0] n);
    case (split)
      SPLIT_8X8: return {n[5], n[3:1], n[4], n[0]};
      SPLIT_4X16: return {n[3:0], n[5:4]};
      default: return n;
    endcase
  endfunction

  // Read side
  logic [1:0] regions_started;
  logic reading;
  logic read_parity;
  logic [1:0] read_split;
  logic [5:0] read_word;
  logic region_waiting;
  logic [6:0] arrived_words;
  logic word_arrived;
  logic buffer_room;
  logic read_issue;

  // Row buffer and compute register
  logic land_valid;
  logic land_parity;
  logic [43:0] land_samples;
  logic [SLOTS-1:0][43:0] row_slots;
  logic [SLOTS-1:0][43:0] row_slots_next;
  logic [2:0] slot_count;
  logic [1:0] load_split;
  logic [5:0] load_word;
  logic [2:0] load_words;
  logic [COUNT_BITS-1:0] load_cycles;
  logic [COUNT_BITS-1:0] compute_left;
  logic lanes_free;
  logic row_load;
  logic [2:0] pop_words;
  logic [10:0] row_samples [16];
  logic [10:0] mirror_samples [8];
  logic [7:0][11:0] even_terms;
  logic [7:0][11:0] odd_terms;

  // Lane side
  logic lane_valid;
  logic lane_last;
  logic lane_phase;
  logic [1:0] lane_split;
  logic [5:0] lane_word;
  logic lane_parity;
  logic lane_phase_next;
  logic [1:0] lane_split_next;
  logic [5:0] lane_word_next;
  logic lane_parity_next;
  logic [1:0] next_size;
  logic [1:0] next_quad;
  logic [GROUP_BITS-1:0] next_group;
  logic [16*LANES-1:0] lane_results;
  logic tag_valid [LANE_STAGES];
  logic [5:0] tag_address [LANE_STAGES];
  logic [1:0] tag_split [LANE_STAGES];
  logic tag_parity [LANE_STAGES];
  logic tag_phase [LANE_STAGES];
  logic write_valid;
  logic [1:0] write_split;

  // Read decision
  // A read is issued only if the row buffer can take its word on the landing edge even
  // when no row leaves the buffer in that cycle.
  always_comb begin
    region_waiting = (hdr_count != regions_started);
    arrived_words = read_parity ? buf_words1 : buf_words0;
    word_arrived = (read_split != SPLIT_16X16) || (arrived_words > {1'b0, read_word});
    buffer_room = ({1'b0, slot_count} + {3'b0, land_valid}) <= ({1'b0, pop_words} + 4'd4);
    read_issue = reading && word_arrived && buffer_room;
  end

  assign rb_rd_en[0] = read_issue && run && !read_parity;
  assign rb_rd_en[1] = read_issue && run && read_parity;
  assign rb_rd_addr = residual_address(read_split, read_word);

  assign row_admit_ok = !region_waiting && (!reading || (read_split == SPLIT_4X16 && read_word >= 6'(64 - 16 / PHASES)));

  // Region and split sequencing
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      regions_started <= '0;
      reading <= 1'b0;
      read_parity <= 1'b0;
      read_split <= SPLIT_16X16;
      read_word <= '0;
    end else if (!reading) begin
      if (region_waiting) begin
        reading <= 1'b1;
        read_parity <= regions_started[0];
        regions_started <= regions_started + 2'd1;
      end
    end else if (read_issue) begin
      read_word <= read_word + 6'd1;
      if (read_word == 6'd63) begin
        read_split <= read_split + 2'd1;
        if (read_split == SPLIT_4X16) begin
          reading <= region_waiting;
          read_parity <= regions_started[0];
          if (region_waiting) begin
            regions_started <= regions_started + 2'd1;
          end
        end
      end
    end
  end

  // Landing
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= read_issue;
    end
    land_parity <= read_parity;
  end

  always_comb begin
    logic [63:0] word;
    word = land_parity ? rb_rd_data1 : rb_rd_data0;
    land_samples = {word[58:48], word[42:32], word[26:16], word[10:0]};
  end

  // Row load
  // A row is taken in the last lane cycle of the row before, so the lanes never wait for
  // a row that is already in the buffer.
  always_comb begin
    load_words = 3'(tu_width(load_split) / 4);
    load_cycles = COUNT_BITS'(tu_width(load_split) / LANES);
    lanes_free = (compute_left <= COUNT_BITS'(1));
    row_load = lanes_free && (slot_count >= load_words);
    pop_words = row_load ? load_words : 3'd0;
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      row_slots_next[i] = row_slots[i];
      if (i + int'(pop_words) < SLOTS) begin
        row_slots_next[i] = row_slots[i+int'(pop_words)];
      end
    end
    if (land_valid) begin
      row_slots_next[slot_count-pop_words] = land_samples;
    end
  end

  always_ff @(posedge gated_clk) begin
    row_slots <= row_slots_next;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_count <= '0;
      load_split <= SPLIT_16X16;
      load_word <= '0;
      compute_left <= '0;
    end else begin
      slot_count <= slot_count - pop_words + {2'b0, land_valid};
      if (row_load) begin
        compute_left <= load_cycles;
        load_word <= load_word + {3'b0, load_words};
        if (load_word + {3'b0, load_words} == 6'd0) begin
          load_split <= load_split + 2'd1;
        end
      end else if (compute_left != '0) begin
        compute_left <= compute_left - COUNT_BITS'(1);
      end
    end
  end

  // Butterfly
  always_comb begin
    logic [43:0] slot;
    for (int k = 0; k < 16; k++) begin
      slot = row_slots[k/4];
      row_samples[k] = slot[11*(k%4) +: 11];
    end
    for (int i = 0; i < 8; i++) begin
      case (load_words)
        3'd1: mirror_samples[i] = row_samples[(19-i)%16];
        3'd2: mirror_samples[i] = row_samples[(23-i)%16];
        default: mirror_samples[i] = row_samples[15-i];
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (row_load) begin
      for (int i = 0; i < 8; i++) begin
        even_terms[i] <= {row_samples[i][10], row_samples[i]} + {mirror_samples[i][10], mirror_samples[i]};
        odd_terms[i] <= {row_samples[i][10], row_samples[i]} - {mirror_samples[i][10], mirror_samples[i]};
      end
    end
  end

  // Lane sequencing
  // The lanes take their table index a cycle ahead of the terms, so the index is formed
  // from the next lane word and phase.
  always_comb begin
    lane_valid = (compute_left != '0);
    lane_last = lane_valid && last_phase(lane_phase);
    lane_phase_next = lane_valid && phase_after(lane_phase);
    lane_word_next = lane_word;
    lane_split_next = lane_split;
    lane_parity_next = lane_parity;
    if (lane_last) begin
      lane_word_next = lane_word + 6'd1;
      if (lane_word == 6'd63) begin
        lane_split_next = lane_split + 2'd1;
        if (lane_split == SPLIT_4X16) begin
          lane_parity_next = !lane_parity;
        end
      end
    end
    next_size = size_code(tu_width(lane_split_next));
    case (next_size)
      2'd0: next_quad = 2'd0;
      2'd1: next_quad = {1'b0, lane_word_next[0]};
      default: next_quad = lane_word_next[1:0];
    endcase
    next_group = table_group(next_quad, lane_phase_next);
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_phase <= 1'b0;
      lane_split <= SPLIT_16X16;
      lane_word <= '0;
      lane_parity <= 1'b0;
    end else begin
      lane_phase <= lane_phase_next;
      lane_split <= lane_split_next;
      lane_word <= lane_word_next;
      lane_parity <= lane_parity_next;
    end
  end

  // Lanes
  // Even lanes make even frequencies and take the sums, odd lanes the differences.
  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [7:0][11:0] lane_terms;

    if (k % 2 == 0) begin : even
      assign lane_terms = even_terms;
    end else begin : odd
      assign lane_terms = odd_terms;
    end

    xform_lane #(
      .LANE(k),
      .SAMPLE_WIDTH(11),
      .SHIFT_OFFSET(0)
    ) u_lane (
      .clk(gated_clk),
      .next_size(next_size),
      .next_group(next_group),
      .terms(lane_terms),
      .result(lane_results[16*k +: 16])
    );
  end

  // Word tags along the lane pipeline
  // The tags are reset with the valid bits, so the write address is known from reset on.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int s = 0; s < LANE_STAGES; s++) begin
        tag_valid[s] <= 1'b0;
        tag_address[s] <= '0;
        tag_split[s] <= SPLIT_16X16;
        tag_parity[s] <= 1'b0;
        tag_phase[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= lane_valid;
      tag_address[0] <= lane_word;
      tag_split[0] <= lane_split;
      tag_parity[0] <= lane_parity;
      tag_phase[0] <= lane_phase;
      for (int s = 1; s < LANE_STAGES; s++) begin
        tag_valid[s] <= tag_valid[s-1];
        tag_address[s] <= tag_address[s-1];
        tag_split[s] <= tag_split[s-1];
        tag_parity[s] <= tag_parity[s-1];
        tag_phase[s] <= tag_phase[s-1];
      end
    end
  end

  // Transpose writes
  // A word is written at its last phase.
  assign write_valid = tag_valid[LANE_STAGES-1] && last_phase(tag_phase[LANE_STAGES-1]);
  assign write_split = tag_split[LANE_STAGES-1];
  assign tp_wr_en[0] = write_valid && run && !write_split[0];
  assign tp_wr_en[1] = write_valid && run && write_split[0];
  assign tp_wr_addr = tag_address[LANE_STAGES-1];

  if (PHASES == 2) begin : held
    logic [31:0] first_half;

    always_ff @(posedge gated_clk) begin
      if (tag_valid[LANE_STAGES-1] && !tag_phase[LANE_STAGES-1]) begin
        first_half <= lane_results;
      end
    end

    assign tp_wr_data = {lane_results, first_half};
  end else begin : direct
    assign tp_wr_data = lane_results;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      split_done <= 1'b0;
      split_done_split <= SPLIT_16X16;
      split_done_parity <= 1'b0;
    end else begin
      split_done <= write_valid && (tp_wr_addr == 6'd63);
      if (write_valid && tp_wr_addr == 6'd63) begin
        split_done_split <= write_split;
        split_done_parity <= tag_parity[LANE_STAGES-1];
      end
    end
  end

  // Checks
  // The column engine reads a released half in the 64 PHASES cycles from split_done on,
  // so no write may reach that half before the count below runs out.
  logic [6:0] release_wait [2];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      release_wait[0] <= '0;
      release_wait[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (split_done && split_done_split[0] == h[0]) begin
          release_wait[h] <= 7'(64 * PHASES - 1);
        end else if (release_wait[h] != 7'd0) begin
          release_wait[h] <= release_wait[h] - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      for (int h = 0; h < 2; h++) begin
        if (write_valid && write_split[0] == h[0]) begin
          assert (release_wait[h] == 7'd0 && !(split_done && split_done_split[0] == h[0]));
        end
      end
      assert ({1'b0, slot_count} - {1'b0, pop_words} + {3'b0, land_valid} <= 4'(SLOTS));
    end
  end

endmodule
