// The register port runs a four-phase handshake between reg_clk and clk. The reg_clk side
// raises a request level, the clk side makes the access and raises an acknowledge level, and
// reg_ack pulses once that level is seen, with both levels crossing through sync_bit. A clk
// reset can only drop the acknowledge level, so an access it interrupts is made again after it.
module reg_if (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_state,
  input  logic        idle,
  input  logic [31:0] regions,
  input  logic        tbl_done,
  input  logic [63:0] tbl_rdata,
  output logic        enable,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic        tbl_sel,
  output logic [6:0]  tbl_addr,
  output logic [63:0] tbl_wdata
);

  // Low byte is the lane count
  localparam logic [31:0] ID_VALUE = {24'h5451_00, 8'(tq_pkg::LANES)};

  logic        reg_rst;
  logic        reg_rst_next;
  logic        req_level;
  logic        ack_seen;
  logic        clk_in_reset;
  logic        port_settled;
  logic        port_idle;
  logic        finish;
  logic        ack_pulse;
  logic [31:0] read_word;
  logic        req_seen;
  logic        ack_level;
  logic        busy;
  logic        table_wait;
  logic        abandoned;
  logic        start;
  logic        complete;
  logic        capture_clk;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        is_table;
  logic        table_free;
  logic        use_table_port;
  logic        table_busy;
  logic [31:0] staging;
  logic [31:0] read_data;
  logic [31:0] register_value;

  // reg_clk side

  reset_sync u_reset_sync (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .test_mode   (test_mode),
    .rst         (reg_rst),
    .rst_next    (reg_rst_next),
    .reset_state ()
  );

  sync_bit u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  sync_bit u_reset_state_sync (
    .clk (reg_clk),
    .d   (reset_state),
    .q   (clk_in_reset)
  );

  // A new request waits for the previous acknowledge level to fall, and skips the reg_ack
  // cycle because the master still holds the old request then. After a reg_clk reset the
  // port also waits one more cycle, so that an acknowledge level raised for a forgotten
  // request has fallen before a new request is taken.
  always_ff @(posedge reg_clk) begin
    port_settled <= !reg_rst;
  end

  assign port_idle = port_settled & !req_level & !ack_seen & !reg_ack;
  assign finish = req_level & ack_seen & !clk_in_reset;

  // The request level clears at the edge at which the domain enters reset, like ack_pulse and
  // read_word, so a request first seen at that edge is not taken.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_next)
      req_level <= 1'b0;
    else if (port_idle & reg_req)
      req_level <= 1'b1;
    else if (finish)
      req_level <= 1'b0;
  end

  // read_data is stable from before the acknowledge level rose until the next request.
  always_ff @(posedge reg_clk) begin
    ack_pulse <= !reg_rst_next & finish;
    read_word <= (!reg_rst_next & finish) ? read_data : 32'd0;
  end

  // The acknowledge is also gated at the output, so it is low from the edge at which the clk
  // reset state arrives. A request whose acknowledge is dropped this way is still held by the
  // master and is made again after the clk reset.
  assign reg_ack = ack_pulse & !clk_in_reset;
  assign reg_rdata = read_word & {32{!clk_in_reset}};

  // clk side

  sync_bit u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_seen)
  );

  assign start = req_seen & !ack_level & !busy;

  // The access fields are held by the master while the request is up, and are taken only
  // after the synchronized request level is high.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // decode
  assign is_table = access_addr[9] ^ access_addr[8];
  assign table_free = !enable & idle;
  assign use_table_port = is_table & table_free & (!access_write | access_addr[0]);

  always_comb begin
    case (access_addr)
      10'h000: register_value = {31'd0, enable};
      10'h001: register_value = {31'd0, idle};
      10'h002: register_value = {31'd0, table_busy};
      10'h003: register_value = regions;
      10'h004: register_value = ID_VALUE;
      default: register_value = 32'd0;
    endcase
  end

  // access sequence
  assign complete = busy & ((!table_wait & !use_table_port) | (table_wait & tbl_done));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      table_wait <= 1'b0;
      tbl_req <= 1'b0;
      ack_level <= 1'b0;
    end
    else begin
      tbl_req <= busy & !table_wait & use_table_port;
      if (start)
        busy <= 1'b1;
      else if (complete)
        busy <= 1'b0;
      if (busy & !table_wait & use_table_port)
        table_wait <= 1'b1;
      else if (table_wait & tbl_done)
        table_wait <= 1'b0;
      if (complete & req_seen & !abandoned)
        ack_level <= 1'b1;
      else if (!req_seen)
        ack_level <= 1'b0;
    end
  end

  // A request dropped by a reg_clk reset while its access runs finishes without an
  // acknowledge. Otherwise a late acknowledge could answer the next request.
  always_ff @(posedge clk) begin
    if (rst)
      abandoned <= 1'b0;
    else if (start)
      abandoned <= 1'b0;
    else if (busy & !req_seen)
      abandoned <= 1'b1;
  end

  // register effects
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      table_busy <= 1'b0;
    end
    else if (busy & !table_wait) begin
      if (access_write & (access_addr == 10'h000))
        enable <= access_wdata[0];
      if (access_write & (access_addr == 10'h002) & access_wdata[0])
        table_busy <= 1'b0;
      if (is_table & !table_free)
        table_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (busy & !table_wait & is_table & table_free & access_write & !access_addr[0])
      staging <= access_wdata;
    if (busy & !table_wait & !use_table_port)
      read_data <= (access_write | is_table) ? 32'd0 : register_value;
    else if (table_wait & tbl_done & access_write)
      read_data <= 32'd0;
    else if (table_wait & tbl_done)
      read_data <= access_addr[0] ? tbl_rdata[63:32] : tbl_rdata[31:0];
  end

  // table port
  assign tbl_write = access_write;
  assign tbl_sel = access_addr[9];
  assign tbl_addr = access_addr[7:1];
  assign tbl_wdata = {access_wdata, staging};

endmodule
