// Transpose half ownership check. It has no outputs, so synthesis removes it.
module transpose_owner_check
  import tq_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic [1:0] tp_wr_en,
  input  logic [1:0] tp_rd_en,
  input  logic       split_done,
  input  logic       split_done_half
);

  logic [1:0]      row_owned;
  logic [1:0]      col_owned;
  logic [1:0][5:0] reads_done;
  logic [1:0][6:0] window_left;
  logic [1:0]      handover;

  // split_done is held through a stall, so it counts only in an engine cycle.
  assign handover = {2{split_done & run}} & {split_done_half, !split_done_half};

  // A half belongs to the row pass from its first write to its last, then to the column pass
  // from the split_done cycle, which may hold the first read, for exactly 64 reads. Those
  // reads fall inside the 64 PHASES engine cycles from split_done on, the window the row
  // engine keeps clear of writes.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_owned <= 2'b00;
      col_owned <= 2'b00;
      reads_done <= '0;
      window_left <= '0;
    end
    else begin
      for (int half = 0; half < 2; half++) begin
        if (handover[half])
          window_left[half] <= 7'(64 * PHASES - 1);
        else if (run && window_left[half] != 7'd0)
          window_left[half] <= window_left[half] - 7'd1;
        if (tp_wr_en[half])
          row_owned[half] <= 1'b1;
        if (handover[half])
          row_owned[half] <= 1'b0;
        if (handover[half])
          col_owned[half] <= 1'b1;
        if (tp_rd_en[half])
          reads_done[half] <= reads_done[half] + 6'd1;
        if (tp_rd_en[half] && reads_done[half] == 6'd63)
          col_owned[half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int half = 0; half < 2; half++) begin
        assert (!(tp_wr_en[half] && col_owned[half]));
        assert (!(tp_rd_en[half] && !col_owned[half] && !handover[half]));
        assert (!(tp_rd_en[half] && window_left[half] == 7'd0 && !handover[half]));
        assert (!(handover[half] && !row_owned[half]));
        assert (!(handover[half] && col_owned[half]));
        assert (!(handover[half] && tp_wr_en[half]));
      end
    end
  end

endmodule
