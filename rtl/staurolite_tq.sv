// Staurolite-TQ top level, wiring only
module staurolite_tq
  import tq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        res_ready,
  output logic        lvl_valid,
  output logic [63:0] lvl_data,
  input  logic        lvl_ready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // control
  logic        rst;
  logic        rst_next;
  logic        reset_state;
  logic        stall_next;
  logic        run_res;
  logic        run_row;
  logic        run_col;
  logic        run_sec;
  logic        run_quant;
  logic        run_est;
  logic        run_cmp;
  logic        run_out;
  logic        idle;
  logic        enable;

  // header broadcast
  logic        hdr_valid;
  logic        hdr_taken;
  logic        hdr_parity;
  logic [15:0] hdr_qscale;
  logic [15:0] hdr_dqscale;
  logic [3:0]  hdr_dqshift;
  logic [15:0] hdr_lambda;
  logic [3:0]  hdr_mask;
  logic        hdr_intra;
  logic [1:0]  hdr_count;

  // residual buffers
  logic [6:0]  buf_words0;
  logic [6:0]  buf_words1;
  logic [1:0]  rb_wr_en;
  logic [5:0]  rb_wr_addr;
  logic [63:0] rb_wr_data;
  logic [1:0]  rb_rd_en;
  logic [5:0]  rb_rd_addr;
  logic [63:0] rb_rd_data0;
  logic [63:0] rb_rd_data1;
  logic        row_admit_ok;

  // transpose buffers
  logic [1:0]  tp_wr_en;
  logic [5:0]  tp_wr_addr;
  logic [63:0] tp_wr_data;
  logic [1:0]  tp_rd_en;
  logic [5:0]  tp_rd_addr;
  logic [63:0] tp_rd_data0;
  logic [63:0] tp_rd_data1;
  logic        split_done;
  logic [1:0]  split_done_split;
  logic        split_done_parity;

  // coefficient stream
  logic        cv_valid;
  logic        cv_parity;
  logic [1:0]  cv_split;
  logic [5:0]  cv_index;
  logic        cv_phase;
  logic [16*LANES-1:0] cv_data;
  logic        sv_valid;
  logic        sv_parity;
  logic [1:0]  sv_split;
  logic [5:0]  sv_index;
  logic        sv_phase;
  logic [16*LANES-1:0] sv_data;
  logic        qv_valid;
  logic        qv_parity;
  logic [1:0]  qv_split;
  logic [5:0]  qv_index;
  logic        qv_phase;
  logic [16*LANES-1:0] qv_level;
  logic [31:0] qv_dist;

  // candidate stores
  logic [1:0]  cand_wr_en;
  logic [7:0]  cand_wr_addr;
  logic [63:0] cand_wr_data;
  logic        cand0_ce;
  logic        cand0_we;
  logic [7:0]  cand0_addr;
  logic [63:0] cand0_wd;
  logic [63:0] cand_rd_data0;
  logic        cand1_ce;
  logic        cand1_we;
  logic [7:0]  cand1_addr;
  logic [63:0] cand1_wd;
  logic [63:0] cand_rd_data1;

  // rate tables
  logic        rate0_ce;
  logic        rate0_we;
  logic [6:0]  rate0_addr;
  logic [63:0] rate0_wd;
  logic [63:0] rate0_rd_data;
  logic        rate1_ce;
  logic        rate1_we;
  logic [6:0]  rate1_addr;
  logic [63:0] rate1_wd;
  logic [63:0] rate1_rd_data;
  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_sel;
  logic [6:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic        tbl_done;
  logic [63:0] tbl_rdata;

  // costs and decision
  logic        cost_valid;
  logic        cost_parity;
  logic [1:0]  cost_split;
  logic [47:0] cost;
  logic        dec_valid;
  logic        dec_parity;
  logic [1:0]  dec_split;
  logic [3:0]  dec_mask;
  logic [47:0] dec_cost;

  // output
  logic        region_sent;
  logic [31:0] regions;
  logic        buffer_empty;

  tq_ctrl u_tq_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .lvl_ready    (lvl_ready),
    .lvl_valid    (lvl_valid),
    .buffer_empty (buffer_empty),
    .hdr_taken    (hdr_taken),
    .region_sent  (region_sent),
    .rst          (rst),
    .rst_next     (rst_next),
    .reset_state  (reset_state),
    .stall_next   (stall_next),
    .run_res      (run_res),
    .run_row      (run_row),
    .run_col      (run_col),
    .run_sec      (run_sec),
    .run_quant    (run_quant),
    .run_est      (run_est),
    .run_cmp      (run_cmp),
    .run_out      (run_out),
    .idle         (idle)
  );

  res_in u_res_in (
    .clk          (clk),
    .rst          (rst),
    .rst_next     (rst_next),
    .run          (run_res),
    .scan_en      (scan_en),
    .enable       (enable),
    .stall_next   (stall_next),
    .row_admit_ok (row_admit_ok),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .hdr_valid    (hdr_valid),
    .hdr_taken    (hdr_taken),
    .hdr_parity   (hdr_parity),
    .hdr_qscale   (hdr_qscale),
    .hdr_dqscale  (hdr_dqscale),
    .hdr_dqshift  (hdr_dqshift),
    .hdr_lambda   (hdr_lambda),
    .hdr_mask     (hdr_mask),
    .hdr_intra    (hdr_intra),
    .hdr_count    (hdr_count),
    .buf_words0   (buf_words0),
    .buf_words1   (buf_words1),
    .rb_wr_en     (rb_wr_en),
    .rb_wr_addr   (rb_wr_addr),
    .rb_wr_data   (rb_wr_data)
  );

  sram_1r1w_64x64 u_res_buf0 (
    .clk     (clk),
    .rd_en   (rb_rd_en[0]),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data0),
    .wr_en   (rb_wr_en[0]),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data)
  );

  sram_1r1w_64x64 u_res_buf1 (
    .clk     (clk),
    .rd_en   (rb_rd_en[1]),
    .rd_addr (rb_rd_addr),
    .rd_data (rb_rd_data1),
    .wr_en   (rb_wr_en[1]),
    .wr_addr (rb_wr_addr),
    .wr_data (rb_wr_data)
  );

  row_xform u_row_xform (
    .clk               (clk),
    .rst               (rst),
    .run               (run_row),
    .scan_en           (scan_en),
    .hdr_count         (hdr_count),
    .buf_words0        (buf_words0),
    .buf_words1        (buf_words1),
    .rb_rd_data0       (rb_rd_data0),
    .rb_rd_data1       (rb_rd_data1),
    .rb_rd_en          (rb_rd_en),
    .rb_rd_addr        (rb_rd_addr),
    .tp_wr_en          (tp_wr_en),
    .tp_wr_addr        (tp_wr_addr),
    .tp_wr_data        (tp_wr_data),
    .split_done        (split_done),
    .split_done_split  (split_done_split),
    .split_done_parity (split_done_parity),
    .row_admit_ok      (row_admit_ok)
  );

  sram_1r1w_64x64 u_tp_buf0 (
    .clk     (clk),
    .rd_en   (tp_rd_en[0]),
    .rd_addr (tp_rd_addr),
    .rd_data (tp_rd_data0),
    .wr_en   (tp_wr_en[0]),
    .wr_addr (tp_wr_addr),
    .wr_data (tp_wr_data)
  );

  sram_1r1w_64x64 u_tp_buf1 (
    .clk     (clk),
    .rd_en   (tp_rd_en[1]),
    .rd_addr (tp_rd_addr),
    .rd_data (tp_rd_data1),
    .wr_en   (tp_wr_en[1]),
    .wr_addr (tp_wr_addr),
    .wr_data (tp_wr_data)
  );

  transpose_owner_check u_transpose_owner_check (
    .clk              (clk),
    .rst              (rst),
    .run              (run_row),
    .tp_wr_en         (tp_wr_en),
    .tp_rd_en         (tp_rd_en),
    .split_done       (split_done),
    .split_done_half  (split_done_split[0])
  );

  col_xform u_col_xform (
    .clk               (clk),
    .rst               (rst),
    .run               (run_col),
    .scan_en           (scan_en),
    .split_done        (split_done),
    .split_done_split  (split_done_split),
    .split_done_parity (split_done_parity),
    .tp_rd_data0       (tp_rd_data0),
    .tp_rd_data1       (tp_rd_data1),
    .tp_rd_en          (tp_rd_en),
    .tp_rd_addr        (tp_rd_addr),
    .cv_valid          (cv_valid),
    .cv_parity         (cv_parity),
    .cv_split          (cv_split),
    .cv_index          (cv_index),
    .cv_phase          (cv_phase),
    .cv_data           (cv_data)
  );

  sec_xform u_sec_xform (
    .clk        (clk),
    .rst        (rst),
    .run        (run_sec),
    .scan_en    (scan_en),
    .hdr_valid  (hdr_valid),
    .hdr_parity (hdr_parity),
    .hdr_intra  (hdr_intra),
    .cv_valid   (cv_valid),
    .cv_parity  (cv_parity),
    .cv_split   (cv_split),
    .cv_index   (cv_index),
    .cv_phase   (cv_phase),
    .cv_data    (cv_data),
    .sv_valid   (sv_valid),
    .sv_parity  (sv_parity),
    .sv_split   (sv_split),
    .sv_index   (sv_index),
    .sv_phase   (sv_phase),
    .sv_data    (sv_data)
  );

  quant u_quant (
    .clk          (clk),
    .rst          (rst),
    .run          (run_quant),
    .scan_en      (scan_en),
    .hdr_valid    (hdr_valid),
    .hdr_parity   (hdr_parity),
    .hdr_qscale   (hdr_qscale),
    .hdr_dqscale  (hdr_dqscale),
    .hdr_dqshift  (hdr_dqshift),
    .hdr_intra    (hdr_intra),
    .sv_valid     (sv_valid),
    .sv_parity    (sv_parity),
    .sv_split     (sv_split),
    .sv_index     (sv_index),
    .sv_phase     (sv_phase),
    .sv_data      (sv_data),
    .cand_wr_en   (cand_wr_en),
    .cand_wr_addr (cand_wr_addr),
    .cand_wr_data (cand_wr_data),
    .qv_valid     (qv_valid),
    .qv_parity    (qv_parity),
    .qv_split     (qv_split),
    .qv_index     (qv_index),
    .qv_phase     (qv_phase),
    .qv_level     (qv_level),
    .qv_dist      (qv_dist)
  );

  rd_est u_rd_est (
    .clk           (clk),
    .rst           (rst),
    .run           (run_est),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_parity    (hdr_parity),
    .hdr_lambda    (hdr_lambda),
    .qv_valid      (qv_valid),
    .qv_parity     (qv_parity),
    .qv_split      (qv_split),
    .qv_index      (qv_index),
    .qv_phase      (qv_phase),
    .qv_level      (qv_level),
    .qv_dist       (qv_dist),
    .rate0_rd_data (rate0_rd_data),
    .rate1_rd_data (rate1_rd_data),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_sel       (tbl_sel),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .rate0_ce      (rate0_ce),
    .rate0_we      (rate0_we),
    .rate0_addr    (rate0_addr),
    .rate0_wd      (rate0_wd),
    .rate1_ce      (rate1_ce),
    .rate1_we      (rate1_we),
    .rate1_addr    (rate1_addr),
    .rate1_wd      (rate1_wd),
    .tbl_done      (tbl_done),
    .tbl_rdata     (tbl_rdata),
    .cost_valid    (cost_valid),
    .cost_parity   (cost_parity),
    .cost_split    (cost_split),
    .cost          (cost)
  );

  sram_sp_128x64 u_rate0 (
    .clk     (clk),
    .ce      (rate0_ce),
    .we      (rate0_we),
    .addr    (rate0_addr),
    .wd      (rate0_wd),
    .rd_data (rate0_rd_data)
  );

  sram_sp_128x64 u_rate1 (
    .clk     (clk),
    .ce      (rate1_ce),
    .we      (rate1_we),
    .addr    (rate1_addr),
    .wd      (rate1_wd),
    .rd_data (rate1_rd_data)
  );

  split_cmp u_split_cmp (
    .clk         (clk),
    .rst         (rst),
    .run         (run_cmp),
    .scan_en     (scan_en),
    .hdr_valid   (hdr_valid),
    .hdr_parity  (hdr_parity),
    .hdr_mask    (hdr_mask),
    .cost_valid  (cost_valid),
    .cost_parity (cost_parity),
    .cost_split  (cost_split),
    .cost        (cost),
    .dec_valid   (dec_valid),
    .dec_parity  (dec_parity),
    .dec_split   (dec_split),
    .dec_mask    (dec_mask),
    .dec_cost    (dec_cost)
  );

  lvl_out u_lvl_out (
    .clk           (clk),
    .rst           (rst),
    .rst_next      (rst_next),
    .run           (run_out),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_parity    (dec_parity),
    .dec_split     (dec_split),
    .dec_mask      (dec_mask),
    .dec_cost      (dec_cost),
    .cand_rd_data0 (cand_rd_data0),
    .cand_rd_data1 (cand_rd_data1),
    .cand_wr_en    (cand_wr_en),
    .cand_wr_addr  (cand_wr_addr),
    .cand_wr_data  (cand_wr_data),
    .lvl_ready     (lvl_ready),
    .cand0_ce      (cand0_ce),
    .cand0_we      (cand0_we),
    .cand0_addr    (cand0_addr),
    .cand0_wd      (cand0_wd),
    .cand1_ce      (cand1_ce),
    .cand1_we      (cand1_we),
    .cand1_addr    (cand1_addr),
    .cand1_wd      (cand1_wd),
    .lvl_valid     (lvl_valid),
    .lvl_data      (lvl_data),
    .region_sent   (region_sent),
    .regions       (regions),
    .buffer_empty  (buffer_empty)
  );

  sram_sp_256x64 u_cand0 (
    .clk     (clk),
    .ce      (cand0_ce),
    .we      (cand0_we),
    .addr    (cand0_addr),
    .wd      (cand0_wd),
    .rd_data (cand_rd_data0)
  );

  sram_sp_256x64 u_cand1 (
    .clk     (clk),
    .ce      (cand1_ce),
    .we      (cand1_we),
    .addr    (cand1_addr),
    .wd      (cand1_wd),
    .rd_data (cand_rd_data1)
  );

  reg_if u_reg_if (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst         (rst),
    .reset_state (reset_state),
    .idle        (idle),
    .regions     (regions),
    .tbl_done    (tbl_done),
    .tbl_rdata   (tbl_rdata),
    .enable      (enable),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_sel     (tbl_sel),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
