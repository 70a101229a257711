// Four-state reset testbench of staurolite_tq, control outputs only
`timescale 1ns / 1ps

module tb_reset_x;

  // Schedule (ns)
  localparam real CLK_PERIOD = 1.0;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 1.37;
  localparam real RST_FALL = 10.3;
  localparam real RST_LOW = 20.0;
  localparam real REG_RST_FALL = 12.9;
  localparam real REG_RST_LOW = 40.0;
  localparam real RUN_AFTER = 400.0;

  // A domain enters reset at the second edge of its own clock after its pin falls, so
  // every sample from that edge on must be known.
  localparam int FIRST_EDGE = 2;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic res_ready;
  logic lvl_valid;
  logic [63:0] lvl_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  staurolite_tq dut (
    .clk(clk),
    .rst_n(rst_n),
    .res_valid(1'b0),
    .res_data(64'd0),
    .res_ready(res_ready),
    .lvl_valid(lvl_valid),
    .lvl_data(lvl_data),
    .lvl_ready(1'b0),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(10'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD / 2.0);
    end
  end

  // Resets, off the clock edges
  initial begin
    #(RST_FALL);
    rst_n = 1'b0;
    #(RST_LOW);
    rst_n = 1'b1;
  end

  initial begin
    #(REG_RST_FALL);
    reg_rst_n = 1'b0;
    #(REG_RST_LOW);
    reg_rst_n = 1'b1;
  end

  // Edges since each pin fell
  int clk_edges = 0;
  int reg_edges = 0;
  realtime clk_edge_time;
  realtime reg_edge_time;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (clk_edges > 0 || !rst_n)
      clk_edges++;
  end

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
    if (reg_edges > 0 || !reg_rst_n)
      reg_edges++;
  end

  // Tallies, one entry per control output
  localparam int OUTPUTS = 3;
  string names [OUTPUTS] = '{"res_ready", "lvl_valid", "reg_ack"};
  string clocks [OUTPUTS] = '{"clk", "clk", "reg_clk"};
  string resets [OUTPUTS] = '{"rst_n", "rst_n", "reg_rst_n"};
  int checked [OUTPUTS] = '{0, 0, 0};
  int unknown [OUTPUTS] = '{0, 0, 0};
  int unknown_before [OUTPUTS] = '{0, 0, 0};
  realtime first_unknown [OUTPUTS];

  task automatic sample(input int index, input logic value, input realtime edge_time);
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = edge_time;
      unknown[index]++;
    end
  endtask

  // Each output is sampled at the falling edge, half a period after the rising edge that set
  // it, so the sample never races the design. Samples before the window are only counted, to
  // show that the design starts unknown.
  always @(negedge clk) begin
    if (clk_edges < FIRST_EDGE) begin
      unknown_before[0] += $isunknown(res_ready);
      unknown_before[1] += $isunknown(lvl_valid);
    end
    else begin
      if (checked[0] == 0)
        $display("OPEN clk %.3f", clk_edge_time);
      sample(0, res_ready, clk_edge_time);
      sample(1, lvl_valid, clk_edge_time);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges < FIRST_EDGE)
      unknown_before[2] += $isunknown(reg_ack);
    else begin
      if (checked[2] == 0)
        $display("OPEN reg_clk %.3f", reg_edge_time);
      sample(2, reg_ack, reg_edge_time);
    end
  end

  // Report
  initial begin
    #(REG_RST_FALL + REG_RST_LOW + RUN_AFTER);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0)
        $display("RESULT %s %s %s %0d %0d %0d %0d -", names[index], clocks[index], resets[index],
                 FIRST_EDGE, unknown_before[index], checked[index], unknown[index]);
      else
        $display("RESULT %s %s %s %0d %0d %0d %0d %.3f", names[index], clocks[index], resets[index],
                 FIRST_EDGE, unknown_before[index], checked[index], unknown[index],
                 first_unknown[index]);
    end
    $display("END %.3f", $realtime);
    $finish;
  end

endmodule
