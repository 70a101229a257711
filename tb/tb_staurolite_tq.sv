// Top-level testbench of staurolite_tq
`timescale 1ns / 1ps

module tb_staurolite_tq;

  localparam int MAX_REGIONS = 256;
  localparam int BEATS = 65;

  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] ERROR = 10'h002;
  localparam logic [9:0] REGIONS = 10'h003;
  localparam logic [9:0] ID = 10'h004;
  localparam logic [9:0] RATE0 = 10'h100;
  localparam logic [9:0] RATE1 = 10'h200;
  localparam logic [23:0] ID_PREFIX = 24'h5451_00;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic res_valid = 1'b0;
  logic [63:0] res_data = '0;
  logic res_ready;
  logic lvl_valid;
  logic [63:0] lvl_data;
  logic lvl_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  staurolite_tq dut (
    .clk(clk),
    .rst_n(rst_n),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .lvl_valid(lvl_valid),
    .lvl_data(lvl_data),
    .lvl_ready(lvl_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  real clk_period_ns = 1.0;
  real reg_period_ns = 4.0;
  real reg_phase_ns = 1.37;
  int unsigned seed = 1;
  bit settings_ready = 1'b0;
  int lanes = 4;
  logic [31:0] id_value = '0;

  // A span of cycles at four lanes, stretched to the lane count
  function automatic int lane_cycles(input int cycles);
    return cycles * 4 / lanes;
  endfunction

  // Case data
  logic [63:0] stim [0:BEATS*MAX_REGIONS-1];
  logic [63:0] expect_beats [0:BEATS*MAX_REGIONS-1];
  logic [63:0] tables [0:255];
  logic [63:0] count_word [0:0];
  int case_regions = 0;

  // Errors
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL: %0t ps: %s", $time, message);
    if (error_count >= 8) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  // Random numbers (xorshift, seeded by +seed)
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // Clocks
  initial begin
    wait (settings_ready);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (settings_ready);
    #(reg_phase_ns);
    forever begin
      reg_clk = ~reg_clk;
      #(reg_period_ns / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // clk domain state
  // ------------------------------------------------------------------

  longint edge_count = 0;
  bit clk_judging = 1'b0;
  bit clk_in_reset = 1'b0;
  bit clk_fall_pending = 1'b0;
  bit clk_rise_pending = 1'b0;
  int clk_edges_after_fall = 0;
  int clk_edges_after_rise = 0;
  bit clk_reset_active = 1'b0;
  int clk_resets = 0;
  longint clk_reset_exit_edge = 0;

  // Source
  localparam int SOURCE_FULL = 0;
  localparam int SOURCE_GAPS = 1;
  int source_mode = SOURCE_FULL;
  int source_queue [$];
  int source_region = -1;
  int source_beat = 0;
  int source_gap = 0;
  bit source_taken = 1'b0;
  bit source_restart = 1'b0;
  bit source_pause = 1'b0;

  // Sink
  localparam int SINK_HIGH = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_TOGGLE = 2;
  localparam int SINK_RUNS = 3;
  localparam int SINK_LOW = 4;
  int sink_mode = SINK_HIGH;
  int sink_low_left = 0;
  int runs_started_region = -1;
  int runs_started_beat = -1;

  // Expected level stream
  int expect_queue [$];
  int sink_beat = 0;
  int headers_since_reset = 0;
  int decisions_since_reset = 0;
  int regions_received = 0;
  int regions_received_total = 0;
  int headers_total = 0;

  // Enable as known to the bench: 0 off, 1 on, 2 write in flight
  int enable_state = 0;

  // Stream rules
  bit refused_before = 1'b0;
  logic [63:0] refused_data = '0;
  longint stalled_edges = 0;
  longint unstalled_edges = 0;
  longint quiet_edges = 0;
  longint busy_since_edge = 0;
  longint idle_since_edge = 0;

  // Measurements, indexed by region number since reset
  longint decision_edge [0:MAX_REGIONS-1];
  longint decision_stalled [0:MAX_REGIONS-1];
  longint decision_unstalled [0:MAX_REGIONS-1];
  longint last_residual_edge [0:MAX_REGIONS-1];
  longint header_edge [0:MAX_REGIONS-1];
  longint first_header_edge = -1;
  realtime first_header_time = 0;
  realtime last_level_time = 0;
  int worst_latency = 0;

  // Phase sweeps. A memory word passes a unit in 4 / lanes cycles, so four
  // consecutive offsets k from an event edge put a stall, gap or reset into
  // every phase of every unit that is busy at that point.
  typedef struct {
    longint edge_number;
    int length;
    int offset;
    string label;
  } sweep_point_t;

  sweep_point_t stall_plan [$];
  sweep_point_t gap_plan [$];
  int sweep_offsets [string];
  int sweep_points [string];
  string sweep_labels [$];

  // Sweep settings of the run, by region number since reset
  int decision_sweep_first = -1;
  int decision_sweep_last = -2;
  int header_sweep_first = -1;
  int header_sweep_last = -2;

  // ------------------------------------------------------------------
  // reg_clk domain state
  // ------------------------------------------------------------------

  longint reg_edge_count = 0;
  bit reg_judging = 1'b0;
  bit reg_in_reset = 1'b0;
  bit reg_fall_pending = 1'b0;
  bit reg_rise_pending = 1'b0;
  int reg_edges_after_fall = 0;
  int reg_edges_after_rise = 0;
  int reg_edges_after_clk_fall = 0;
  bit ack_blocked = 1'b0;
  bit ack_before = 1'b0;

  // Register master
  bit master_pending = 1'b0;
  bit master_busy = 1'b0;
  bit master_done = 1'b0;
  bit master_aborted = 1'b0;
  bit master_is_write = 1'b0;
  logic [9:0] master_address = '0;
  logic [31:0] master_wdata = '0;
  logic [31:0] master_rdata = '0;
  longint master_start_reg_edge = 0;
  realtime master_start_time = 0;
  realtime master_ack_time = 0;
  int master_decisions_start = 0;
  int master_decisions_ack = 0;
  int master_headers_ack = 0;
  longint master_start_edge = 0;
  int master_resets_start = 0;
  int master_ack_after_clk_fall = -1;
  bit master_busy_at_ack = 1'b0;
  longint master_busy_since = 0;
  longint master_idle_since = 0;

  // ------------------------------------------------------------------
  // Phase sweeps
  // ------------------------------------------------------------------

  function automatic void sweep_note(input string label, input int offset);
    if (!sweep_points.exists(label)) begin
      sweep_points[label] = 0;
      sweep_offsets[label] = 0;
      sweep_labels.push_back(label);
    end
    sweep_points[label]++;
    sweep_offsets[label] |= 1 << offset;
  endfunction

  function automatic void plan_stall(input longint edge_number, input int offset,
                                     input string label);
    sweep_point_t point;
    point.edge_number = edge_number;
    point.length = 1;
    point.offset = offset;
    point.label = label;
    stall_plan.push_back(point);
  endfunction

  function automatic void plan_gap(input longint edge_number, input int length, input int offset,
                                   input string label);
    sweep_point_t point;
    point.edge_number = edge_number;
    point.length = length;
    point.offset = offset;
    point.label = label;
    gap_plan.push_back(point);
  endfunction

  function automatic bit stall_planned(input longint edge_number);
    foreach (stall_plan[index])
      if (stall_plan[index].edge_number == edge_number)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit gap_planned(input longint edge_number);
    foreach (gap_plan[index])
      if (edge_number >= gap_plan[index].edge_number
          && edge_number < gap_plan[index].edge_number + gap_plan[index].length)
        return 1'b1;
    return 1'b0;
  endfunction

  // Stalls at four positions of the output, k cycles later in each region
  function automatic void plan_decision_sweep(input int region, input longint edge_number);
    int offset;
    if (region < decision_sweep_first || region > decision_sweep_last)
      return;
    offset = (region - decision_sweep_first) % 4;
    for (int position = 0; position < 4; position++)
      plan_stall(edge_number + 1 + 16 * position + offset, offset,
                 $sformatf("lvl_ready low at decision edge + %0d + k", 1 + 16 * position));
  endfunction

  // The first four regions get stalls, the next ones source gaps, each k cycles
  // later than the region before
  function automatic void plan_header_sweep(input int region, input longint edge_number);
    int step;
    int offset;
    if (region < header_sweep_first || region > header_sweep_last)
      return;
    step = region - header_sweep_first;
    offset = step % 4;
    if (step < 4) begin
      for (int position = 0; position < 4; position++)
        plan_stall(edge_number + 1 + 16 * position + offset, offset,
                   $sformatf("lvl_ready low at header edge + %0d + k", 1 + 16 * position));
    end else begin
      plan_gap(edge_number + 1 + offset, 1, offset, "res_valid low at header edge + 1 + k, 1 cycle");
      plan_gap(edge_number + 32 + offset, 48, offset, "res_valid low at header edge + 32 + k, 48 cycles");
    end
  endfunction

  // A planned stall must meet an offered beat and a planned gap an idle source
  task automatic check_sweep_points(input longint edge_number, input bit refused);
    for (int index = stall_plan.size() - 1; index >= 0; index--) begin
      if (stall_plan[index].edge_number == edge_number) begin
        if (refused)
          sweep_note(stall_plan[index].label, stall_plan[index].offset);
        else
          fail($sformatf("planned stall at edge %0d (%s, k = %0d) met no level beat", edge_number,
                         stall_plan[index].label, stall_plan[index].offset));
      end
      if (stall_plan[index].edge_number <= edge_number)
        stall_plan.delete(index);
    end
    for (int index = gap_plan.size() - 1; index >= 0; index--) begin
      if (gap_plan[index].edge_number == edge_number) begin
        if (!res_valid)
          sweep_note(gap_plan[index].label, gap_plan[index].offset);
        else
          fail($sformatf("planned source gap at edge %0d (%s, k = %0d) found a beat still offered",
                         edge_number, gap_plan[index].label, gap_plan[index].offset));
      end
      if (gap_plan[index].edge_number + gap_plan[index].length - 1 <= edge_number)
        gap_plan.delete(index);
    end
  endtask

  task automatic report_sweeps();
    string offsets;
    foreach (sweep_labels[index]) begin
      offsets = "";
      for (int offset = 0; offset < 32; offset++)
        if (sweep_offsets[sweep_labels[index]][offset])
          offsets = {offsets, $sformatf(" %0d", offset)};
      $display("SWEEP %s: k =%s, %0d points", sweep_labels[index], offsets,
               sweep_points[sweep_labels[index]]);
    end
  endtask

  // ------------------------------------------------------------------
  // Reset pins
  // ------------------------------------------------------------------

  task automatic set_rst_n(input logic value);
    if (!value && rst_n) begin
      clk_fall_pending = 1'b1;
      clk_edges_after_fall = 0;
      clk_rise_pending = 1'b0;
      clk_reset_active = 1'b1;
      reg_edges_after_clk_fall = 0;
    end
    if (value && !rst_n) begin
      clk_rise_pending = 1'b1;
      clk_edges_after_rise = 0;
    end
    rst_n = value;
  endtask

  task automatic set_reg_rst_n(input logic value);
    if (!value && reg_rst_n) begin
      reg_fall_pending = 1'b1;
      reg_edges_after_fall = 0;
      reg_rise_pending = 1'b0;
    end
    if (value && !reg_rst_n) begin
      reg_rise_pending = 1'b1;
      reg_edges_after_rise = 0;
    end
    reg_rst_n = value;
  endtask

  // ------------------------------------------------------------------
  // clk domain: edge bookkeeping, drive at a quarter period, sample at
  // the falling edge. Inputs never change at a rising edge, so no race
  // with the design is possible in RTL or zero-delay netlists.
  // ------------------------------------------------------------------

  function automatic bit control_write_in_flight();
    return (master_pending || master_busy) && master_is_write && master_address == CONTROL;
  endfunction

  task automatic enter_clk_reset();
    clk_in_reset = 1'b1;
    clk_judging = 1'b1;
    clk_resets++;
    expect_queue.delete();
    note_busy(edge_count);
    sink_beat = 0;
    headers_since_reset = 0;
    decisions_since_reset = 0;
    regions_received = 0;
    refused_before = 1'b0;
    runs_started_region = -1;
    stall_plan.delete();
    gap_plan.delete();
    enable_state = control_write_in_flight() ? 2 : 0;

    // the region being sent is lost, so start the next one with its header
    if (source_beat != 0) begin
      source_beat = 0;
      source_region = source_queue.size() > 0 ? source_queue.pop_front() : -1;
    end
    source_restart = 1'b1;
  endtask

  task automatic clk_edge();
    edge_count++;
    if (clk_fall_pending) begin
      clk_edges_after_fall++;
      if (clk_edges_after_fall == 2) begin
        clk_fall_pending = 1'b0;
        enter_clk_reset();
      end
    end
    if (clk_rise_pending && !clk_fall_pending) begin
      clk_edges_after_rise++;
      if (clk_edges_after_rise == 4) begin
        clk_rise_pending = 1'b0;
        clk_in_reset = 1'b0;
        clk_reset_active = 1'b0;
        clk_reset_exit_edge = edge_count;
      end
    end
  endtask

  task automatic drive_source();
    bit held;
    if (source_restart) begin
      source_restart = 1'b0;
      source_taken = 1'b0;
      source_gap = 0;
      res_valid = 1'b0;
    end
    if (source_taken) begin
      source_taken = 1'b0;
      res_valid = 1'b0;
      source_beat++;
      if (source_beat == BEATS) begin
        source_beat = 0;
        source_region = source_queue.size() > 0 ? source_queue.pop_front() : -1;
      end
      if (source_mode == SOURCE_GAPS && random_below(4) == 0)
        source_gap = 1 + random_below(4);
    end
    if (source_region < 0 && source_beat == 0 && source_queue.size() > 0)
      source_region = source_queue.pop_front();

    // a header of the header sweep waits for the decision beat of the region before
    held = source_beat == 0 && headers_since_reset >= header_sweep_first
           && headers_since_reset <= header_sweep_last && decisions_since_reset < headers_since_reset;
    if (!res_valid) begin
      if (source_gap > 0) begin
        source_gap--;
      end else if (source_region >= 0 && !source_pause && !held && !gap_planned(edge_count + 1)) begin
        res_valid = 1'b1;
        res_data = stim[source_region * BEATS + source_beat];
      end
    end
  endtask

  // stall_runs pattern: region r gets low runs of one length, starting at
  // every output position (stride 1) or at every third one (strides 3)
  function automatic void runs_pattern(input int region, output int length, output int stride,
                                       output int offset);
    int lengths [4] = '{1, 2, 3, 13};
    length = lengths[region % 4];
    stride = region < 4 ? 1 : 3;
    offset = region < 4 ? 0 : region / 4 - 1;
  endfunction

  task automatic drive_sink();
    int length;
    int stride;
    int offset;

    // ready is offered through every clk reset and the first cycles after it
    if (clk_in_reset || edge_count <= clk_reset_exit_edge + 2) begin
      lvl_ready = 1'b1;
      return;
    end
    case (sink_mode)
      SINK_HIGH: lvl_ready = 1'b1;
      SINK_LOW: lvl_ready = 1'b0;
      SINK_TOGGLE: lvl_ready = edge_count[0] ^ regions_received[0];
      SINK_RANDOM: begin
        if (sink_low_left == 0 && random_below(10) == 0)
          sink_low_left = random_below(16) == 0 ? 10 + random_below(21) : 1 + random_below(6);
        if (sink_low_left > 0) begin
          sink_low_left--;
          lvl_ready = 1'b0;
        end else begin
          lvl_ready = 1'b1;
        end
      end
      SINK_RUNS: begin
        if (sink_low_left > 0) begin
          sink_low_left--;
          lvl_ready = 1'b0;
        end else if (regions_received >= 16) begin
          lvl_ready = 1'b1;
        end else begin
          runs_pattern(regions_received, length, stride, offset);
          if (lvl_valid === 1'b1 && sink_beat >= offset && (sink_beat - offset) % stride == 0
              && !(runs_started_region == regions_received && runs_started_beat == sink_beat)) begin
            runs_started_region = regions_received;
            runs_started_beat = sink_beat;
            sink_low_left = length - 1;
            lvl_ready = 1'b0;
          end else begin
            lvl_ready = 1'b1;
          end
        end
      end
      default: lvl_ready = 1'b1;
    endcase
    if (stall_planned(edge_count + 1))
      lvl_ready = 1'b0;
  endtask

  task automatic take_level_beat(input longint edge_number);
    int case_region;
    logic [63:0] expected;
    if (expect_queue.size() == 0) begin
      fail($sformatf("level beat %016h taken at edge %0d with no region in flight",
                     lvl_data, edge_number));
      return;
    end
    case_region = expect_queue[0];
    expected = expect_beats[case_region * BEATS + sink_beat];
    if (sink_beat == 0)
      expected[15:8] = decisions_since_reset[7:0];
    if (lvl_data !== expected)
      fail($sformatf("case %s region %0d (case region %0d) beat %0d: expected %016h, got %016h",
                     case_name, regions_received, case_region, sink_beat, expected, lvl_data));
    if (sink_beat == 0) begin
      plan_decision_sweep(decisions_since_reset, edge_number);
      if (decisions_since_reset < MAX_REGIONS) begin
        decision_edge[decisions_since_reset] = edge_number;
        decision_stalled[decisions_since_reset] = stalled_edges;
        decision_unstalled[decisions_since_reset] = unstalled_edges;
      end
      decisions_since_reset++;
    end
    if (sink_beat == 1 && regions_received < MAX_REGIONS) begin
      if (edge_number - last_residual_edge[regions_received] > longint'(worst_latency))
        worst_latency = int'(edge_number - last_residual_edge[regions_received]);
    end
    sink_beat++;
    if (sink_beat == BEATS) begin
      sink_beat = 0;
      void'(expect_queue.pop_front());
      regions_received++;
      regions_received_total++;
      last_level_time = $realtime;
    end
  endtask

  task automatic take_residual_beat(input longint edge_number);
    if (source_beat == 0) begin
      if (enable_state == 0)
        fail($sformatf("header of case region %0d taken at edge %0d while CONTROL.ENABLE is 0",
                       source_region, edge_number));
      if (first_header_edge < 0) begin
        first_header_edge = edge_number;
        first_header_time = $realtime;
      end
      expect_queue.push_back(source_region);
      plan_header_sweep(headers_since_reset, edge_number);
      if (headers_since_reset < MAX_REGIONS)
        header_edge[headers_since_reset] = edge_number;
      headers_since_reset++;
      headers_total++;
    end
    if (source_beat == BEATS - 1 && headers_since_reset <= MAX_REGIONS)
      last_residual_edge[headers_since_reset - 1] = edge_number;
    source_taken = 1'b1;
  endtask

  // Edges since which regions have been in flight, or none
  bit busy_before = 1'b0;

  task automatic note_busy(input longint edge_number);
    if (expect_queue.size() > 0 && !busy_before)
      busy_since_edge = edge_number;
    if (expect_queue.size() == 0 && busy_before)
      idle_since_edge = edge_number;
    busy_before = expect_queue.size() > 0;
  endtask

  task automatic clk_sample();
    bit refused;
    longint next_edge;
    next_edge = edge_count + 1;
    if (!clk_judging)
      return;
    if ($isunknown({res_ready, lvl_valid})) begin
      fail($sformatf("res_ready or lvl_valid unknown after edge %0d", edge_count));
      return;
    end
    if (clk_in_reset) begin
      if (res_ready)
        fail($sformatf("res_ready high after edge %0d while the clk domain is in reset", edge_count));
      if (lvl_valid)
        fail($sformatf("lvl_valid high after edge %0d while the clk domain is in reset", edge_count));
      refused_before = 1'b0;
      return;
    end

    // A refused beat freezes the engine for one cycle and is offered again
    if (refused_before) begin
      if (res_ready)
        fail($sformatf("res_ready high in the cycle after the level beat refused at edge %0d",
                       edge_count));
      if (lvl_valid !== 1'b1 || lvl_data !== refused_data)
        fail($sformatf("level beat %016h refused at edge %0d not offered again unchanged (valid %b, data %016h)",
                       refused_data, edge_count, lvl_valid, lvl_data));
    end

    refused = lvl_valid && !lvl_ready;
    check_sweep_points(next_edge, refused);
    refused_before = refused;
    refused_data = lvl_data;
    if (refused)
      stalled_edges++;
    else
      unstalled_edges++;

    if (lvl_valid && lvl_ready)
      take_level_beat(next_edge);
    if (res_valid && res_ready)
      take_residual_beat(next_edge);
    note_busy(next_edge);

    if ((lvl_valid && lvl_ready) || (res_valid && res_ready))
      quiet_edges = 0;
    else
      quiet_edges++;
  endtask

  initial begin
    wait (settings_ready);
    forever begin
      @(posedge clk);
      clk_edge();
      #(clk_period_ns / 4.0);
      drive_source();
      drive_sink();
      @(negedge clk);
      clk_sample();
    end
  end

  // ------------------------------------------------------------------
  // reg_clk domain: the register master
  // ------------------------------------------------------------------

  task automatic enter_reg_reset();
    reg_in_reset = 1'b1;
    reg_judging = 1'b1;
    ack_before = 1'b0;
    if (master_busy) begin
      master_busy = 1'b0;
      master_aborted = 1'b1;
      master_done = 1'b1;
    end
  endtask

  task automatic reg_edge();
    reg_edge_count++;
    if (reg_fall_pending) begin
      reg_edges_after_fall++;
      if (reg_edges_after_fall == 2) begin
        reg_fall_pending = 1'b0;
        enter_reg_reset();
      end
    end
    if (reg_rise_pending && !reg_fall_pending) begin
      reg_edges_after_rise++;
      if (reg_edges_after_rise == 4) begin
        reg_rise_pending = 1'b0;
        reg_in_reset = 1'b0;
      end
    end

    // reg_ack is blocked from the second reg_clk edge after rst_n falls
    // until the clk domain has left reset
    if (clk_reset_active) begin
      reg_edges_after_clk_fall++;
      ack_blocked = reg_edges_after_clk_fall >= 2;
    end else begin
      ack_blocked = 1'b0;
    end
  endtask

  task automatic drive_master();
    if (master_busy)
      return;
    if (master_pending && !reg_in_reset && !reg_fall_pending) begin
      master_pending = 1'b0;
      master_busy = 1'b1;
      reg_req = 1'b1;
      reg_write = master_is_write;
      reg_addr = master_address;
      reg_wdata = master_wdata;
      master_start_reg_edge = reg_edge_count;
      master_start_time = $realtime;
      master_start_edge = edge_count;
      master_decisions_start = decisions_since_reset;
      master_resets_start = clk_resets;
    end else begin
      reg_req = 1'b0;
    end
  endtask

  task automatic reg_sample();
    if (!reg_judging)
      return;
    if ($isunknown(reg_ack)) begin
      fail($sformatf("reg_ack unknown at %0t", $time));
      return;
    end
    if (reg_in_reset) begin
      if (reg_ack || reg_rdata !== 32'h0)
        fail($sformatf("reg_ack %b, reg_rdata %08h while the reg_clk domain is in reset", reg_ack, reg_rdata));
      return;
    end
    if (ack_blocked && reg_ack)
      fail("reg_ack high while the clk domain is in reset");
    if (reg_ack) begin
      if (ack_before)
        fail("reg_ack high for two cycles in a row");
      else if (!master_busy)
        fail("reg_ack without a request");
      else begin
        master_rdata = reg_rdata;
        if (master_is_write && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %08h after a write to %03h, expected 0", reg_rdata, master_address));
        master_busy = 1'b0;
        master_done = 1'b1;
        quiet_edges = 0;
        master_ack_time = $realtime;
        master_ack_after_clk_fall = clk_reset_active ? reg_edges_after_clk_fall : -1;
        master_decisions_ack = decisions_since_reset;
        master_headers_ack = headers_total;
        master_busy_at_ack = expect_queue.size() > 0;
        master_busy_since = busy_since_edge;
        master_idle_since = idle_since_edge;
      end
    end
    ack_before = reg_ack;
    if (master_busy && reg_edge_count - master_start_reg_edge > 400)
      fail($sformatf("no reg_ack for the access to %03h within 400 reg_clk cycles", master_address));
  endtask

  initial begin
    wait (settings_ready);
    forever begin
      @(posedge reg_clk);
      reg_edge();
      #(reg_period_ns / 4.0);
      drive_master();
      @(negedge reg_clk);
      reg_sample();
    end
  end

  // Register access tasks

  task automatic reg_start(input bit write, input logic [9:0] address, input logic [31:0] wdata);
    wait (!master_pending && !master_busy);
    master_is_write = write;
    master_address = address;
    master_wdata = wdata;
    master_done = 1'b0;
    master_aborted = 1'b0;
    master_pending = 1'b1;
    if (write && address == CONTROL)
      enable_state = 2;
  endtask

  task automatic reg_finish(output logic [31:0] rdata, output bit acknowledged);
    wait (master_done);
    rdata = master_rdata;
    acknowledged = !master_aborted;
    if (master_is_write && master_address == CONTROL)
      enable_state = acknowledged ? int'(master_wdata[0]) : 2;
  endtask

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acknowledged);
    reg_start(write, address, wdata);
    reg_finish(rdata, acknowledged);
  endtask

  task automatic reg_write_word(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;
    reg_access(1'b1, address, data, ignored, acknowledged);
  endtask

  task automatic reg_read_word(input logic [9:0] address, output logic [31:0] data);
    bit acknowledged;
    reg_access(1'b0, address, 32'h0, data, acknowledged);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %03h returned %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic logic [9:0] table_address(input int table_number, input int entry, input int half);
    return (table_number == 0 ? RATE0 : RATE1) + 10'(2 * entry + half);
  endfunction

  task automatic write_entry(input int table_number, input int entry, input logic [63:0] value);
    reg_write_word(table_address(table_number, entry, 0), value[31:0]);
    reg_write_word(table_address(table_number, entry, 1), value[63:32]);
  endtask

  task automatic expect_entry(input int table_number, input int entry, input logic [63:0] value,
                              input string what);
    reg_expect(table_address(table_number, entry, 0), value[31:0],
               $sformatf("%s, table %0d entry %0d low", what, table_number, entry));
    reg_expect(table_address(table_number, entry, 1), value[63:32],
               $sformatf("%s, table %0d entry %0d high", what, table_number, entry));
  endtask

  // REGIONS counts decision beats taken between the request and the ack
  task automatic check_regions(input string what);
    logic [31:0] data;
    reg_read_word(REGIONS, data);
    if (master_resets_start == clk_resets
        && (int'(data) < master_decisions_start || int'(data) > master_decisions_ack))
      fail($sformatf("%s: REGIONS read %0d, expected %0d to %0d", what, data,
                     master_decisions_start, master_decisions_ack));
  endtask

  // STATUS.IDLE must be 0 when a region was in flight from before the
  // request to the ack, and 1 when none was. Two and four cycles of slack
  // cover the registered status.
  task automatic check_status(input string what);
    logic [31:0] data;
    reg_read_word(STATUS, data);
    if (data[31:1] != 0)
      fail($sformatf("%s: STATUS reads %08h", what, data));
    if (master_resets_start != clk_resets)
      return;
    if (data[0] && master_busy_at_ack && master_busy_since + 2 <= master_start_edge)
      fail($sformatf("%s: STATUS.IDLE is 1 with a region in flight since edge %0d", what,
                     master_busy_since));
    if (!data[0] && !master_busy_at_ack && master_idle_since + 4 <= master_start_edge)
      fail($sformatf("%s: STATUS.IDLE is 0 with no region in flight since edge %0d", what,
                     master_idle_since));
  endtask

  // ------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // A rising edge and then a fraction of a period, so pins change off the edge
  task automatic off_edge(input real fraction);
    @(posedge clk);
    #(clk_period_ns * fraction);
  endtask

  task automatic wait_received(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (regions_received_total < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d regions received after %0d cycles", what,
                       regions_received_total, count, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_beat(input int region, input int beat, input int limit, input string what);
    int waited;
    waited = 0;
    while (!(regions_received > region || (regions_received == region && sink_beat >= beat))) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: beat %0d of region %0d not reached", what, beat, region));
        $finish;
      end
    end
  endtask

  task automatic wait_clk_reset_exit();
    wait (!clk_fall_pending && !clk_rise_pending && !clk_in_reset);
  endtask

  task automatic wait_reg_reset_exit();
    wait (!reg_fall_pending && !reg_rise_pending && !reg_in_reset);
  endtask

  task automatic queue_regions(input int first, input int count);
    for (int region = first; region < first + count; region++)
      source_queue.push_back(region % case_regions);
  endtask

  task automatic load_tables();
    for (int entry = 0; entry < 128; entry++)
      write_entry(0, entry, tables[entry]);
    for (int entry = 0; entry < 128; entry++)
      write_entry(1, entry, tables[128 + entry]);
  endtask

  task automatic read_back_sample();
    int entries [6] = '{0, 1, 37, 64, 111, 127};
    foreach (entries[index]) begin
      expect_entry(0, entries[index], tables[entries[index]], "table read-back");
      expect_entry(1, entries[index], tables[128 + entries[index]], "table read-back");
    end
  endtask

  task automatic startup();
    logic [31:0] id;

    // both resets, released apart and off the clock edges
    #(0.3 * clk_period_ns);
    set_rst_n(1'b0);
    set_reg_rst_n(1'b0);
    wait_reg(3);
    #(0.7);
    set_reg_rst_n(1'b1);
    wait_clk(4);
    #(0.4 * clk_period_ns);
    set_rst_n(1'b1);
    wait_clk_reset_exit();
    wait_reg_reset_exit();

    // the low byte of ID gives the lane count, and only 2 and 4 are built
    reg_read_word(ID, id);
    if (id[31:8] !== ID_PREFIX || !(id[7:0] inside {8'd2, 8'd4})) begin
      fail($sformatf("ID reads %08h, expected 54510002 or 54510004", id));
      $finish;
      wait (0);
    end
    id_value = id;
    lanes = int'(id[7:0]);
    $display("ID %08h, %0d lanes", id, lanes);
    load_tables();
    read_back_sample();
  endtask

  task automatic finish_run();
    int waited;
    waited = 0;
    while (source_queue.size() > 0 || source_region >= 0 || expect_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > lane_cycles(20000 + 1200 * (source_queue.size() + expect_queue.size()))) begin
        fail($sformatf("run did not drain: %0d regions to send, %0d in flight",
                       source_queue.size(), expect_queue.size()));
        $finish;
      end
    end

    // no stray beat may follow
    sink_mode = SINK_HIGH;
    wait_clk(300);
    check_regions("end of run");
    check_status("end of run");
  endtask

  // Throughput: decision beats of the first and last region, stalled cycles left out
  task automatic report_region_cycles(input bit print);
    int last;
    longint total;
    longint stalled;
    longint unstalled;
    real cycles;
    last = decisions_since_reset - 1;
    if (last < 1) begin
      fail("too few regions to measure region_cycles");
      return;
    end
    total = decision_edge[last] - decision_edge[0];
    stalled = decision_stalled[last] - decision_stalled[0];
    unstalled = decision_unstalled[last] - decision_unstalled[0];
    if (total != stalled + unstalled)
      fail($sformatf("%0d cycles between first and last decision beats, but %0d unstalled and %0d stalled",
                     total, unstalled, stalled));
    cycles = real'(unstalled) / real'(last);
    if (print) begin
      $display("region cycles: %0d cycles, %0d stalled, %0d regions after the first", total, stalled, last);
      $display("FIGURE region_cycles %0.2f", cycles);
    end
    if (cycles > 256.0 * 4.0 / real'(lanes))
      fail($sformatf("region_cycles %0.2f over %0d", cycles, 256 * 4 / lanes));
  endtask

  task automatic report_latency(input bit print);
    if (print)
      $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > 360 * 4 / lanes)
      fail($sformatf("latency %0d cycles over %0d", worst_latency, 360 * 4 / lanes));
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic run_stream(input int source, input int sink);
    source_mode = source;
    sink_mode = sink;
    reg_write_word(CONTROL, 32'h1);
    queue_regions(0, case_regions);
    finish_run();
  endtask

  task automatic run_workload();
    run_stream(SOURCE_FULL, SINK_RANDOM);
    $display("FIGURE lanes %0d", lanes);
    report_region_cycles(1'b1);
    $display("FIGURE workload_start_ns %0.1f", first_header_time);
    $display("FIGURE workload_end_ns %0.1f", last_level_time);
  endtask

  task automatic run_latency();
    run_stream(SOURCE_FULL, SINK_HIGH);
    $display("FIGURE lanes %0d", lanes);
    report_latency(1'b1);
    report_region_cycles(1'b0);
  endtask

  // Held regions with stalls and source gaps at swept offsets, then the rest
  // of the case at random rates
  task automatic run_masks();
    source_mode = SOURCE_FULL;
    sink_mode = SINK_HIGH;
    header_sweep_first = 1;
    header_sweep_last = 8;
    reg_write_word(CONTROL, 32'h1);
    queue_regions(0, 9);
    wait_received(9, lane_cycles(9 * 700), "header sweep");
    header_sweep_first = -1;
    header_sweep_last = -2;

    source_mode = SOURCE_GAPS;
    sink_mode = SINK_RANDOM;
    queue_regions(9, case_regions - 9);
    finish_run();
  endtask

  task automatic run_registers();
    logic [9:0] unmapped [5] = '{10'h005, 10'h007, 10'h0ff, 10'h300, 10'h3ff};
    logic [63:0] saved10;
    logic [63:0] saved20;
    int headers_before;

    // reset values and plain registers
    reg_expect(CONTROL, 32'h0, "CONTROL after reset");
    check_status("STATUS after reset");
    reg_expect(STATUS, 32'h1, "STATUS after reset");
    reg_expect(ERROR, 32'h0, "ERROR after reset");
    reg_expect(REGIONS, 32'h0, "REGIONS after reset");
    reg_write_word(ID, 32'h0);
    reg_expect(ID, id_value, "ID after a write");
    reg_write_word(REGIONS, 32'hffff_ffff);
    reg_expect(REGIONS, 32'h0, "REGIONS after a write");
    reg_write_word(STATUS, 32'h0);
    reg_expect(STATUS, 32'h1, "STATUS after a write");
    reg_write_word(CONTROL, 32'hffff_ffff);
    reg_expect(CONTROL, 32'h1, "CONTROL after writing all ones");
    reg_write_word(CONTROL, 32'h0);
    reg_expect(CONTROL, 32'h0, "CONTROL after writing 0");

    // unmapped addresses
    foreach (unmapped[index]) begin
      reg_write_word(unmapped[index], 32'hdead_beef);
      reg_expect(unmapped[index], 32'h0, "unmapped address");
    end
    reg_expect(ERROR, 32'h0, "ERROR after unmapped accesses");

    // every entry of both tables
    for (int entry = 0; entry < 128; entry++) begin
      expect_entry(0, entry, tables[entry], "full read-back");
      expect_entry(1, entry, tables[128 + entry], "full read-back");
    end

    // the staged low half goes with whichever high half follows
    saved10 = tables[10];
    saved20 = tables[128 + 20];
    reg_write_word(table_address(0, 10, 0), 32'h1357_9bdf);
    reg_write_word(table_address(1, 20, 1), 32'h2468_ace0);
    expect_entry(1, 20, 64'h2468_ace0_1357_9bdf, "high half over the staged low half");
    expect_entry(0, 10, saved10, "entry whose low half was staged only");
    write_entry(1, 20, saved20);
    expect_entry(1, 20, saved20, "entry restored");

    // table access while enabled but idle
    reg_write_word(CONTROL, 32'h1);
    reg_expect(table_address(0, 5, 0), 32'h0, "table read while enabled");
    reg_expect(ERROR, 32'h1, "TABLE_BUSY after a table read while enabled");
    reg_write_word(ERROR, 32'h0);
    reg_expect(ERROR, 32'h1, "TABLE_BUSY after writing 0");
    reg_write_word(ERROR, 32'h1);
    reg_expect(ERROR, 32'h0, "TABLE_BUSY after writing 1");

    // table writes while running have no effect
    source_mode = SOURCE_GAPS;
    sink_mode = SINK_RANDOM;
    queue_regions(0, 2);
    wait (headers_total >= 1);
    wait_clk(5);
    check_status("STATUS while running");
    write_entry(0, 0, ~tables[0]);
    write_entry(1, 127, ~tables[128 + 127]);
    reg_expect(table_address(1, 3, 1), 32'h0, "table read while running");
    reg_expect(ERROR, 32'h1, "TABLE_BUSY after table accesses while running");
    reg_write_word(ERROR, 32'h1);
    reg_expect(ERROR, 32'h0, "TABLE_BUSY cleared while running");

    // ENABLE cleared halfway through a region's samples: the rest are
    // still taken and the region completes, but no header follows
    wait (headers_total >= 2 && source_beat >= 20);
    source_pause = 1'b1;
    reg_write_word(CONTROL, 32'h0);
    queue_regions(2, 1);
    source_pause = 1'b0;
    reg_expect(table_address(0, 9, 0), 32'h0, "table read while stopped but not idle");
    reg_expect(ERROR, 32'h1, "TABLE_BUSY after a table read while not idle");
    wait_received(1, lane_cycles(2000), "first region");
    sink_mode = SINK_LOW;
    wait (lvl_valid === 1'b1);
    wait_clk(5);
    check_status("STATUS during a stall");
    sink_mode = SINK_RANDOM;
    wait_received(2, lane_cycles(4000), "regions after ENABLE cleared");
    wait_clk(400);
    if (headers_total != 2)
      fail("a header was taken after CONTROL.ENABLE was cleared");
    check_status("STATUS after the last beat");
    reg_expect(STATUS, 32'h1, "STATUS after the last beat");
    reg_write_word(ERROR, 32'h1);
    expect_entry(0, 0, tables[0], "table 0 after writes while running");
    expect_entry(1, 127, tables[128 + 127], "table 1 after writes while running");
    reg_expect(ERROR, 32'h0, "ERROR after accesses while stopped and idle");
    check_regions("REGIONS after two regions");

    // ENABLE set with a header waiting: taken between request and ack
    headers_before = headers_total;
    reg_write_word(CONTROL, 32'h1);
    wait_clk(2);
    if (headers_total != headers_before + 1 || master_headers_ack != headers_before + 1)
      fail($sformatf("waiting header not taken by the ack of the ENABLE write (%0d headers, %0d by the ack)",
                     headers_total - headers_before, master_headers_ack - headers_before));

    // the rest at random rates, with register traffic alongside
    queue_regions(3, 5);
    while (source_queue.size() > 0 || expect_queue.size() > 0) begin
      check_regions("REGIONS while running");
      check_status("STATUS while running");
      reg_expect(CONTROL, 32'h1, "CONTROL while running");
    end
    finish_run();
  endtask

  // After a clk reset ENABLE is 0 and must be written again
  task automatic restart_after_clk_reset(input string what);
    wait_clk_reset_exit();
    reg_expect(CONTROL, 32'h0, $sformatf("CONTROL after %s", what));
    reg_expect(REGIONS, 32'h0, $sformatf("REGIONS after %s", what));
    reg_expect(ERROR, 32'h0, $sformatf("ERROR after %s", what));
    check_status($sformatf("STATUS after %s", what));
    wait_clk(50);
    if (headers_since_reset != 0)
      fail($sformatf("header taken after %s before ENABLE was written", what));
    reg_write_word(CONTROL, 32'h1);
  endtask

  task automatic pulse_clk_reset(input real low_cycles);
    set_rst_n(1'b0);
    #(low_cycles * clk_period_ns);
    set_rst_n(1'b1);
  endtask

  task automatic run_reset_clk();
    source_mode = SOURCE_FULL;
    sink_mode = SINK_RANDOM;
    reg_write_word(CONTROL, 32'h1);
    queue_regions(0, 12);

    // during the level beats of region 1, with an ERROR flag set
    wait_beat(1, 20, lane_cycles(3000), "first clk reset");
    reg_expect(table_address(0, 1, 0), 32'h0, "table read while running");
    reg_expect(ERROR, 32'h1, "TABLE_BUSY before the clk reset");
    sink_mode = SINK_HIGH;
    off_edge(0.3);
    pulse_clk_reset(6.0);
    restart_after_clk_reset("a clk reset during level beats");
    sink_mode = SINK_RANDOM;

    // during the sample beats of a region, one cycle low
    wait (headers_since_reset >= 2 && source_beat >= 30);
    off_edge(0.6);
    pulse_clk_reset(1.0);
    restart_after_clk_reset("a one-cycle clk reset during sample beats");

    // at a decision beat
    wait_beat(1, 0, lane_cycles(3000), "third clk reset");
    wait (lvl_valid === 1'b1);
    off_edge(0.45);
    pulse_clk_reset(3.3);
    restart_after_clk_reset("a clk reset at a decision beat");

    // phase sweep with lvl_ready high, so that cycles count from the event
    sink_mode = SINK_HIGH;
    for (int round = 0; round < 12; round++)
      reset_sweep_round(round % 3, round / 3, 12 + 4 * round);
    finish_run();
  endtask

  // rst_n falls k cycles after an event edge, so the domain enters reset two
  // edges later: at region 2's header (input and row pass, with region 1 in its
  // last splits), in region 1's column pass, quantizer and estimator, and at
  // region 1's decision beat (output, with region 2 in its row pass)
  task automatic reset_sweep_round(input int position, input int offset, input int first_region);
    longint fall_edge;
    string label;
    if (source_queue.size() < 4)
      queue_regions(first_region, 4);
    case (position)
      0: begin
        wait (headers_since_reset >= 3);
        fall_edge = header_edge[2] + offset;
        label = "rst_n falls at header edge of region 2 + k";
      end
      1: begin
        wait (headers_since_reset >= 2);
        fall_edge = header_edge[1] + lane_cycles(320) + offset;
        label = $sformatf("rst_n falls at header edge of region 1 + %0d + k", lane_cycles(320));
      end
      default: begin
        wait (decisions_since_reset >= 2);
        fall_edge = decision_edge[1] + offset;
        label = "rst_n falls at decision edge of region 1 + k";
      end
    endcase
    wait (edge_count >= fall_edge);
    if (edge_count != fall_edge)
      fail($sformatf("%s, k = %0d: edge %0d already passed", label, offset, fall_edge));
    if (regions_received < 1)
      fail($sformatf("%s, k = %0d: no region came out since the last reset", label, offset));
    #(clk_period_ns * (0.3 + 0.2 * position));
    $display("%s, k = %0d: falls after edge %0d, regions out since the last reset: %0d", label,
             offset, fall_edge, regions_received);
    sweep_note(label, offset);
    pulse_clk_reset(1.2 + 0.9 * offset);
    restart_after_clk_reset($sformatf("%s, k = %0d", label, offset));
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    bit acknowledged;
    source_mode = SOURCE_FULL;
    sink_mode = SINK_RANDOM;
    reg_write_word(CONTROL, 32'h1);
    queue_regions(0, 10);

    for (int round = 0; round < 4; round++) begin
      wait_received(2 * round + 1, lane_cycles(4000), "reg_clk reset");

      // a read in flight when the pin falls
      reg_start(1'b0, REGIONS, 32'h0);
      wait (master_busy);
      wait_reg(round);
      #(0.3 + 0.9 * round);
      set_reg_rst_n(1'b0);
      if (round == 3)
        #(1.5);
      else
        wait_reg(2 + round);
      set_reg_rst_n(1'b1);
      reg_finish(data, acknowledged);

      // the next request is presented in the first cycle after reset ends
      wait_reg_reset_exit();
      reg_access(1'b0, CONTROL, 32'h0, data, acknowledged);
      if (data !== 32'h1)
        fail($sformatf("CONTROL reads %08h after a reg_clk reset, expected 1", data));
      check_regions("REGIONS after a reg_clk reset");
    end
    finish_run();
    report_region_cycles(1'b0);
    reset_reg_field_rounds();
  endtask

  // Second part of reset_reg. reg_rst_n falls so that the reg_clk domain enters reset at the
  // first edge that shows a request (a read of ID). From that edge the master drops reg_req and
  // drives other fields: a table read in even rounds, a write of 0 to CONTROL in odd rounds. The
  // port must not take the request, so neither may be made: ERROR.TABLE_BUSY stays 0 and
  // CONTROL.ENABLE stays 1.
  task automatic reset_reg_field_rounds();
    logic [31:0] data;
    source_mode = SOURCE_FULL;
    sink_mode = SINK_RANDOM;
    reg_write_word(CONTROL, 32'h1);
    queue_regions(0, 6);

    for (int round = 0; round < 8; round++) begin
      reg_write_word(ERROR, 32'h1);
      wait (!master_pending && !master_busy);

      // the domain enters reset at the second edge after the pin falls
      @(posedge reg_clk);
      #(reg_period_ns * (0.3 + 0.08 * round));
      set_reg_rst_n(1'b0);
      @(posedge reg_clk);
      #(reg_period_ns * 0.3);
      reg_write = 1'b0;
      reg_addr = ID;
      reg_wdata = 32'h0;
      reg_req = 1'b1;
      @(posedge reg_clk);
      #(0.3);
      reg_req = 1'b0;
      if (round % 2 == 0) begin
        reg_addr = table_address(round % 4 / 2, 3 + round, 0);
      end else begin
        reg_write = 1'b1;
        reg_addr = CONTROL;
      end
      wait_reg(2);
      set_reg_rst_n(1'b1);
      wait_reg_reset_exit();
      wait_reg(2);

      reg_read_word(ERROR, data);
      if (data[0])
        fail($sformatf("round %0d: a table access was made from fields driven after the reg_clk reset began",
                       round));
      reg_read_word(CONTROL, data);
      if (!data[0]) begin
        fail($sformatf("round %0d: CONTROL.ENABLE was cleared by a write from fields driven after the reg_clk reset began",
                       round));
        reg_write_word(CONTROL, 32'h1);
      end
    end
    finish_run();
  endtask

  // A pulse shorter than a cycle while a refused beat holds the engine. The
  // stall starts 8 + 17 k cycles after region 1's decision beat, at offset k
  // modulo 4.
  task automatic run_reset_stall();
    longint stall_edge;
    source_mode = SOURCE_FULL;
    sink_mode = SINK_HIGH;
    reg_write_word(CONTROL, 32'h1);
    queue_regions(0, 16);

    for (int round = 0; round < 4; round++) begin
      wait (decisions_since_reset >= 2);
      stall_edge = decision_edge[1] + 8 + 17 * round;
      plan_stall(stall_edge, round,
                 "lvl_ready low from decision edge of region 1 + 8 + 17 k, reset in the stall");
      wait (edge_count >= stall_edge - 1);
      sink_mode = SINK_LOW;
      wait_clk(2 + round);
      off_edge(0.2 + 0.2 * round);
      pulse_clk_reset(0.15 + 0.1 * round);
      wait_clk(3);
      sink_mode = SINK_HIGH;
      restart_after_clk_reset("a short clk reset during a stall");
    end
    finish_run();
  endtask

  // clk reset while a write to CONTROL waits for its ack. An ack before
  // the reset or in the first two reg_clk cycles after rst_n falls may
  // have been undone by the reset, so ENABLE is written again then.
  task automatic run_reset_ack();
    logic [31:0] data;
    bit acknowledged;
    realtime fall_time;
    logic [63:0] written;
    source_mode = SOURCE_FULL;
    sink_mode = SINK_RANDOM;

    // Table rounds: the high half waits for its ack while rst_n pulses, and the entry
    // must come out whole, whether the write was made before the reset or after it
    for (int round = 0; round < 4; round++) begin
      written = {32'h1357_9bdf ^ 32'(round), 32'h2468_ace0 ^ 32'(round)};
      reg_write_word(table_address(round % 2, 40 + round, 0), written[31:0]);
      reg_start(1'b1, table_address(round % 2, 40 + round, 1), written[63:32]);
      wait (master_busy);
      #(0.4 + 3.1 * round);
      pulse_clk_reset(2.2 + 0.6 * round);
      reg_finish(data, acknowledged);
      wait_clk_reset_exit();
      expect_entry(round % 2, 40 + round, written, $sformatf("table round %0d", round));
      write_entry(round % 2, 40 + round, tables[128 * (round % 2) + 40 + round]);
    end

    for (int round = 0; round < 13; round++) begin
      if (round == 12)
        queue_regions(0, 3);
      reg_start(1'b1, CONTROL, 32'h1);
      wait (master_busy);
      #(round == 12 ? 0.4 : 0.4 + 1.9 * round);
      fall_time = $realtime;
      pulse_clk_reset(3.3 + 0.4 * round);
      reg_finish(data, acknowledged);
      wait_clk_reset_exit();
      $display("round %0d: request %0.1f ns before rst_n fell, ack %0.1f ns after", round,
               fall_time - master_start_time, master_ack_time - fall_time);
      if (master_ack_time < fall_time || (master_ack_after_clk_fall >= 0 && master_ack_after_clk_fall < 2)) begin
        $display("round %0d: write acknowledged %0.2f ns after rst_n fell, written again", round,
                 master_ack_time - fall_time);
        reg_write_word(CONTROL, 32'h1);
      end
      reg_expect(CONTROL, 32'h1, $sformatf("round %0d: CONTROL after the pending write", round));
      if (round < 12)
        reg_write_word(CONTROL, 32'h0);
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------
  // Lines holding data, or -1 for a file that cannot be opened
  function automatic int data_lines(input string path);
    int descriptor;
    int lines;
    string line;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return -1;
    lines = 0;
    while ($fgets(line, descriptor) > 0)
      if (line.len() > 1)
        lines++;
    $fclose(descriptor);
    return lines;
  endfunction

  function automatic bit load_case();
    string names [4] = '{"count.hex", "stim.hex", "tables.hex", "expect.hex"};
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    foreach (names[index]) begin
      if (data_lines({folder, names[index]}) < 0) begin
        $display("BENCH FAIL: case file %s%s missing", folder, names[index]);
        return 1'b0;
      end
    end
    count_word[0] = 64'h0;
    $readmemh({folder, "count.hex"}, count_word);
    case_regions = int'(count_word[0]);
    if (case_regions < 2 || case_regions > MAX_REGIONS) begin
      $display("BENCH FAIL: case %s holds %0d regions", case_name, case_regions);
      return 1'b0;
    end
    if (data_lines({folder, "stim.hex"}) != BEATS * case_regions
        || data_lines({folder, "expect.hex"}) != BEATS * case_regions
        || data_lines({folder, "tables.hex"}) != 256) begin
      $display("BENCH FAIL: case %s files do not hold %0d regions and 256 table entries", case_name,
               case_regions);
      return 1'b0;
    end
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "tables.hex"}, tables);
    $readmemh({folder, "expect.hex"}, expect_beats);
    return 1'b1;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "alternating": case_name = "alternating";
        "extremes": case_name = "extremes";
        "masks": case_name = "masks";
        default: case_name = "workload";
      endcase
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0100_0193) ^ 32'(test_name.len());
    if (random_state == 0)
      random_state = 32'h1;
    reg_phase_ns = 1.37 + 0.29 * (test_name.len() % 7);
    $display("test %s, case %s, clk %0.3f ns, reg_clk %0.3f ns, seed %0d", test_name, case_name,
             clk_period_ns, reg_period_ns, seed);
    if (!load_case()) begin
      $finish;
      wait (0);
    end
    settings_ready = 1'b1;

    startup();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "stall_toggle": begin
        run_stream(SOURCE_FULL, SINK_TOGGLE);
        report_region_cycles(1'b0);
      end
      "stall_runs": begin
        decision_sweep_first = 16;
        decision_sweep_last = 23;
        run_stream(SOURCE_FULL, SINK_RUNS);
        report_region_cycles(1'b0);
      end
      "alternating": begin
        run_stream(SOURCE_FULL, SINK_HIGH);
        report_latency(1'b0);
        report_region_cycles(1'b0);
      end
      "extremes": begin
        run_stream(SOURCE_FULL, SINK_HIGH);
        report_latency(1'b0);
        report_region_cycles(1'b0);
      end
      "masks": run_masks();
      "registers": run_registers();
      "reset_clk": run_reset_clk();
      "reset_reg": run_reset_reg();
      "reset_stall": run_reset_stall();
      "reset_ack": run_reset_ack();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    report_sweeps();
    $display("%0d regions received, %0d clk cycles, %0d stalled", regions_received_total, edge_count,
             stalled_edges);
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdogs, 200 us and 20,000 quiet cycles at four lanes. The lane count is
  // read from ID in the first microsecond, long before either can expire.
  initial begin
    wait (settings_ready);
    #(200_000.0);
    if (lanes < 4)
      #(200_000.0 * (4.0 / real'(lanes) - 1.0));
    $display("BENCH FAIL: watchdog, run still going after %0d us", lane_cycles(200));
    $finish;
  end

  always @(posedge clk) begin
    if (clk_judging && quiet_edges > lane_cycles(20000)) begin
      $display("BENCH FAIL: watchdog, no transfer for %0d cycles at edge %0d", lane_cycles(20000),
               edge_count);
      $finish;
    end
  end

endmodule
