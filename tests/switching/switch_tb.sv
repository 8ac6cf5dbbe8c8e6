// Mode switching of the gate-level top with every clock running, lanes against the reference model
`timescale 1ns/10fs

module switch_tb;
  import bsp_tb_pkg::*;

  localparam real PERIOD_A = 0.83333;
  localparam real PERIOD_B = 1.04167;
  localparam real PERIOD_SCAN = 10.0;
  localparam int BAND = 3;
  localparam int FRAMES = 1280;
  localparam int RESET_LANE = 6;
  localparam int STOPPED_LANE = 3;

  // Half the faster input's period: clk_a or lane_clk at the core and lane muxes, obs_clk at the observation mux
  localparam real LIMIT_CORE = PERIOD_A / 2.0;
  localparam real LIMIT_OBS = PERIOD_A;
  // With routed delays the stopped lane's mux output follows the top mux output by the trunk to the lane pin
  // and the lane mux, about 200 ps at SS, so its edges may come up to 350 ps late and its level is sampled
  // 400 ps after each core edge, within the 520.8 ps of a narrow half period.
  localparam real FOLLOW_TOLERANCE = 0.35;
  localparam real FOLLOW_SAMPLE = 0.40;

  string fault;
  string cases;
  real watchdog_ns;
  string vcd_file;
  real stop_ns;
  bit stopped = 0;

  // Ports
  logic clk_a = 0;
  logic clk_b = 0;
  logic scan_clk = 0;
  logic obs_clk = 0;
  logic [7:0] lane_clk = '0;
  logic rst_n = 1;
  logic obs_rst_n = 1;
  logic [7:0] lane_rst_n = '1;
  logic [95:0] in_data = '0;
  logic in_valid = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic mode_narrow = 0;
  wire [255:0] lane_data;
  wire [7:0] lane_valid;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire [57:0] scan_out;

  bsp_top dut (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .lane_clk    (lane_clk),
    .obs_clk     (obs_clk),
    .rst_n       (rst_n),
    .obs_rst_n   (obs_rst_n),
    .lane_rst_n  (lane_rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .obs_data    (56'h0),
    .obs_valid   (1'b0),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .mode_narrow (mode_narrow),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Clocks
  real obs_half = PERIOD_A;
  bit lane_hold [8];

  always #(PERIOD_A / 2.0) clk_a = ~clk_a;
  always #(PERIOD_B / 2.0) clk_b = ~clk_b;
  always #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;

  initial begin
    #0.3;
    forever begin
      #(obs_half);
      obs_clk = ~obs_clk;
    end
  end

  // lane_hold stops a lane clock high, as an upconverter whose clock fails between edges
  for (genvar k = 0; k < 8; k++) begin : g_lane_clock
    initial begin
      lane_hold[k] = 0;
      #(0.05 + PERIOD_A * k / 8.0);
      forever begin
        #(PERIOD_A / 2.0);
        if (!lane_hold[k] || !lane_clk[k])
          lane_clk[k] = ~lane_clk[k];
      end
    end
  end

  // Clock mux outputs: top, observation, lanes 0 to 7
  logic [9:0] mux_clock;
  bit watching = 0;
  bit calibrating = 0;

  assign mux_clock = {
    dut.u_lane7.\u_lane_clock_mux.u_or .Y,
    dut.u_lane6.\u_lane_clock_mux.u_or .Y,
    dut.u_lane5.\u_lane_clock_mux.u_or .Y,
    dut.u_lane4.\u_lane_clock_mux.u_or .Y,
    dut.u_lane3.\u_lane_clock_mux.u_or .Y,
    dut.u_lane2.\u_lane_clock_mux.u_or .Y,
    dut.u_lane1.\u_lane_clock_mux.u_or .Y,
    dut.u_lane0.\u_lane_clock_mux.u_or .Y,
    dut.\u_obs_clock_mux.u_mux .Y,
    dut.\u_core_clock_mux.u_or .Y
  };

  // Branches of every mux and the lanes' core clock pins, for waveforms
  logic [2:0] top_branch_clock;
  logic [7:0] lane_branch_clock;
  logic [7:0] core_branch_clock;
  logic [7:0] lane_core_clock;

  assign top_branch_clock = {
    dut.\u_core_clock_mux.u_branch_scan.u_and .Y,
    dut.\u_core_clock_mux.u_branch_b.u_and .Y,
    dut.\u_core_clock_mux.u_branch_a.u_and .Y
  };
  assign lane_branch_clock = {
    dut.u_lane7.\u_lane_clock_mux.u_branch_lane.u_and .Y,
    dut.u_lane6.\u_lane_clock_mux.u_branch_lane.u_and .Y,
    dut.u_lane5.\u_lane_clock_mux.u_branch_lane.u_and .Y,
    dut.u_lane4.\u_lane_clock_mux.u_branch_lane.u_and .Y,
    dut.u_lane3.\u_lane_clock_mux.u_branch_lane.u_and .Y,
    dut.u_lane2.\u_lane_clock_mux.u_branch_lane.u_and .Y,
    dut.u_lane1.\u_lane_clock_mux.u_branch_lane.u_and .Y,
    dut.u_lane0.\u_lane_clock_mux.u_branch_lane.u_and .Y
  };
  assign core_branch_clock = {
    dut.u_lane7.\u_lane_clock_mux.u_branch_core.u_and .Y,
    dut.u_lane6.\u_lane_clock_mux.u_branch_core.u_and .Y,
    dut.u_lane5.\u_lane_clock_mux.u_branch_core.u_and .Y,
    dut.u_lane4.\u_lane_clock_mux.u_branch_core.u_and .Y,
    dut.u_lane3.\u_lane_clock_mux.u_branch_core.u_and .Y,
    dut.u_lane2.\u_lane_clock_mux.u_branch_core.u_and .Y,
    dut.u_lane1.\u_lane_clock_mux.u_branch_core.u_and .Y,
    dut.u_lane0.\u_lane_clock_mux.u_branch_core.u_and .Y
  };
  assign lane_core_clock = {
    dut.u_lane7.core_clk,
    dut.u_lane6.core_clk,
    dut.u_lane5.core_clk,
    dut.u_lane4.core_clk,
    dut.u_lane3.core_clk,
    dut.u_lane2.core_clk,
    dut.u_lane1.core_clk,
    dut.u_lane0.core_clk
  };

  event report_pulses;
  int pulse_failures = 0;

  for (genvar m = 0; m < 10; m++) begin : g_mux
    localparam real LIMIT = m == 1 ? LIMIT_OBS : LIMIT_CORE;

    pulse_watch #(
      .LIMIT (LIMIT)
    ) u_watch (
      .clock     (mux_clock[m]),
      .enable    (watching),
      .calibrate (calibrating)
    );

    always @(report_pulses) begin
      $display("check: %s output made %0d edges, shortest high %0.1f ps, shortest low %0.1f ps, limit %0.1f ps %s",
               mux_name(m), u_watch.edges, u_watch.shortest_high * 1000.0, u_watch.shortest_low * 1000.0,
               LIMIT * 1000.0, u_watch.clean() ? "ok" : "WRONG");
      if (u_watch.distortion() > 0.0)
        $display("check: %s steady-state shortest pulse %0.1f ps, distortion %0.1f ps",
                 mux_name(m), u_watch.steady * 1000.0, u_watch.distortion() * 1000.0);
      if (!u_watch.clean()) begin
        $display("check: %s has %0d pulses under %0.1f ps, the first %0.1f ps at %0.3f ns, and %0d unknown edges",
                 mux_name(m), u_watch.short_pulses, u_watch.threshold() * 1000.0, u_watch.first_short_width * 1000.0,
                 u_watch.first_short, u_watch.unknown);
        pulse_failures++;
      end
    end
  end

  function automatic string mux_name(int index);
    if (index == 0)
      return "bsp_top u_core_clock_mux";
    if (index == 1)
      return "bsp_top u_obs_clock_mux";
    return $sformatf("u_lane%0d u_lane_clock_mux", index - 2);
  endfunction

  // The stopped lane's mux output against the core clock
  bit follow_check = 0;

  clock_match #(
    .TOLERANCE    (FOLLOW_TOLERANCE),
    .SAMPLE_AFTER (FOLLOW_SAMPLE)
  ) u_follow (
    .reference (mux_clock[0]),
    .observed  (mux_clock[2 + STOPPED_LANE]),
    .enable    (follow_check)
  );

  // Reference model
  bsp_frontend frontend;
  lane_checker stream [8];
  bit [95:0] frames [FRAMES];
  bit [31:0] wide_sets [48];
  bit [31:0] tap_sets [256][6];
  int frame_count = 0;
  int frames_sent = 0;
  int next_frame = 0;
  bit traffic = 0;
  bit bench_narrow = 0;

  function automatic int set_index(int lane, bit narrow);
    return lane * 32 + (narrow ? 16 : 0) + BAND;
  endfunction

  function automatic void take_frame(bit [95:0] frame);
    bit [255:0] subbands;
    frontend.push(frame);
    subbands = frontend.subbands(frame_count % 2 == 1);
    frame_count++;
    frames_sent++;
    for (int k = 0; k < 8; k++)
      stream[k].add_sample(subbands[32 * k +: 32]);
  endfunction

  // Frames come only while the block is ready, so every one is taken at the next rising edge.
  function automatic void drive_input();
    if (traffic) begin
      in_data = frames[next_frame % FRAMES];
      in_valid = 1;
      next_frame++;
      take_frame(in_data);
    end else begin
      in_data = {$urandom, $urandom, $urandom};
      in_valid = 0;
    end
  endfunction

  always @(negedge clk_a)
    if (!bench_narrow)
      drive_input();

  always @(negedge clk_b)
    if (bench_narrow)
      drive_input();

  task automatic core_cycles(int count);
    repeat (count) begin
      if (bench_narrow)
        @(posedge clk_b);
      else
        @(posedge clk_a);
    end
  endtask

  task automatic run_frames(int count);
    int target;
    target = frames_sent + count;
    while (frames_sent < target)
      core_cycles(1);
  endtask

  // Lane outputs, sampled on the falling edge of each lane's own output clock
  bit monitors = 0;
  int outputs [8];
  bit after_reset [8];
  real reset_at [8];
  real valid_fall [8];

  function automatic void sample_lane(int k);
    logic [31:0] value;
    if (!monitors)
      return;
    if (lane_valid[k] !== 1'b0 && lane_valid[k] !== 1'b1) begin
      bench_error($sformatf("lane_valid[%0d] is unknown", k));
      return;
    end
    if (lane_valid[k] !== 1'b1)
      return;
    value = lane_data[32 * k +: 32];
    if ($isunknown(value)) begin
      bench_error($sformatf("lane_data of lane %0d is unknown while valid", k));
      return;
    end
    if (after_reset[k]) begin
      int errors_before;
      errors_before = error_count;
      stream[k].observe(value);
      $display("check: lane %0d first word after its reset is %s at %0.1f ns, %s", k, hex_word(value), $realtime,
               error_count == errors_before ? "as the model gives ok" : "WRONG");
      after_reset[k] = 0;
    end else begin
      stream[k].observe(value);
    end
    outputs[k]++;
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_lane_monitor
    always @(negedge mux_clock[2 + k])
      sample_lane(k);

    always @(negedge lane_rst_n[k])
      reset_at[k] = $realtime;

    always @(lane_valid[k]) begin
      if (monitors && lane_rst_n[k] === 1'b0) begin
        if (lane_valid[k] === 1'b0 && valid_fall[k] < 0.0)
          valid_fall[k] = $realtime - reset_at[k];
        else if (lane_valid[k] !== 1'b0)
          bench_error($sformatf("lane_valid[%0d] is %b during its lane reset", k, lane_valid[k]));
      end
    end
  end

  // Register port
  task automatic reg_access(bit write, bit [9:0] address, bit [31:0] data, output bit [31:0] value);
    real give_up;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    #2.0;
    reg_req = 1;
    give_up = $realtime + 4096 * PERIOD_B;
    while (reg_ack !== 1'b1) begin
      if ($realtime > give_up) begin
        bench_error($sformatf("register 0x%03h: no ack", address));
        finish_run();
      end
      #0.2;
    end
    #0.05;
    value = reg_rdata;
    if (!write && $isunknown(reg_rdata))
      bench_error($sformatf("register 0x%03h reads %h", address, reg_rdata));
    reg_req = 0;
    while (reg_ack !== 1'b0) begin
      if ($realtime > give_up) begin
        bench_error($sformatf("register 0x%03h: ack stays high", address));
        finish_run();
      end
      #0.2;
    end
  endtask

  task automatic reg_wr(bit [9:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_rd(bit [9:0] address, output bit [31:0] value);
    reg_access(0, address, 32'h0, value);
  endtask

  task automatic wait_status(int position, bit level, real limit_ns, string what);
    bit [31:0] status;
    real give_up;
    give_up = $realtime + limit_ns;
    forever begin
      reg_rd(REG_STATUS, status);
      if (status[position] == level)
        return;
      if ($realtime > give_up) begin
        bench_error($sformatf("%s: STATUS bit %0d still %0d after %0.0f ns (STATUS 0x%08h)", what, position,
                              !level, limit_ns, status));
        finish_run();
      end
      #20.0;
    end
  endtask

  // Library and reloads
  task automatic write_library();
    for (int lane = 0; lane < 8; lane++) begin
      for (int narrow = 0; narrow < 2; narrow++) begin
        int index;
        int source;
        index = set_index(lane, narrow);
        source = narrow ? (lane + 3) % 8 : lane;
        for (int word = 0; word < 6; word++) begin
          tap_sets[index][word] = wide_sets[6 * source + word];
          reg_wr(REG_LIB_INDEX, {21'h0, word[2:0], index[7:0]});
          reg_wr(REG_LIB_DATA, tap_sets[index][word]);
        end
      end
    end
  endtask

  function automatic void commit_event(lane_event item, int index);
    for (int t = 0; t < 6; t++)
      item.taps[t] = tap_sets[index][t];
    item.start = TAPS < 6 ? tap_sets[index][TAPS] : UNITY;
  endfunction

  task automatic reload();
    for (int k = 0; k < 8; k++) begin
      lane_event item;
      item = stream[k].add_boundary_event(EV_COMMIT);
      commit_event(item, set_index(k, bench_narrow));
    end
    reg_wr(REG_CONTROL, CONTROL_RELOAD);
    wait_status(ST_RELOAD_BUSY, 0, 5000.0, "reload");
    wait_status(ST_READY, 1, 5000.0, "reload");
  endtask

  task automatic drain(string what);
    traffic = 0;
    core_cycles(150);
    for (int k = 0; k < 8; k++)
      stream[k].drained();
    $display("check: %s, %0d frames so far, lane outputs %0d %0d %0d %0d %0d %0d %0d %0d, %0d errors", what,
             next_frame, outputs[0], outputs[1], outputs[2], outputs[3], outputs[4], outputs[5], outputs[6],
             outputs[7], error_count);
  endtask

  // Mode switch with in_valid low and every clock running
  real switch_times [$];

  task automatic switch_mode(bit narrow);
    bit [31:0] status;
    real started;
    traffic = 0;
    core_cycles(2);
    if (bench_narrow)
      @(negedge clk_b);
    else
      @(negedge clk_a);
    mode_narrow = narrow;
    started = $realtime;
    $display("note: mode_narrow set to %0d at %0.3f ns", narrow, $realtime);
    for (int k = 0; k < 8; k++) begin
      lane_event item;
      void'(stream[k].add_boundary_event(EV_FLUSH));
      item = stream[k].add_boundary_event(EV_COMMIT);
      commit_event(item, set_index(k, narrow));
    end
    frontend.clear();
    frame_count = 0;

    wait_status(ST_READY, 0, 500.0, "mode switch start");
    wait_status(ST_READY, 1, 10000.0, "mode switch");
    reg_rd(REG_STATUS, status);
    if (status[ST_SWITCH_PENDING] || status[ST_MODE] != narrow)
      bench_error($sformatf("mode switch: STATUS 0x%08h after READY", status));
    switch_times.push_back($realtime - started);
    $display("check: switch to %s took %0.1f ns, STATUS 0x%08h", narrow ? "narrow" : "wide", $realtime - started,
             status);
    // Until here the bench drives in_data on the old clock, with in_valid low, while the core clock has changed
    $display("note: switch window %0.3f to %0.3f ns", started, $realtime + 2.0 * PERIOD_B);
    for (int k = 0; k < 8; k++)
      stream[k].drained();
    bench_narrow = narrow;
    obs_half = narrow ? PERIOD_B : PERIOD_A;
  endtask

  // R5: a lane reset in full traffic, asserted while the lane's clock is low
  // The bench samples the lane's outputs on the falling edge of its mux output, which routed delays put after the
  // falling edge of lane_clk, so the reset follows that edge: a word sampled there is still one of before the reset.
  task automatic lane_reset_in_traffic(int k);
    do
      @(negedge mux_clock[2 + k]);
    while (lane_valid[k] !== 1'b1);
    #0.05;
    valid_fall[k] = -1.0;
    lane_rst_n[k] = 0;
    $display("note: lane %0d reset asserted at %0.3f ns", k, $realtime);
    stream[k].lane_reset_mark();
    repeat (50)
      @(posedge lane_clk[k]);
    @(negedge lane_clk[k]);
    lane_rst_n[k] = 1;
    after_reset[k] = 1;
    $display("note: lane %0d reset released at %0.3f ns", k, $realtime);
    if (valid_fall[k] < 0.0 || valid_fall[k] > PERIOD_A)
      bench_error($sformatf("lane reset: lane_valid[%0d] fell %0.1f ps after lane_rst_n, limit one lane clock",
                            k, valid_fall[k] * 1000.0));
    $display("check: lane %0d lane_valid fell %0.1f ps after lane_rst_n, limit %0.1f ps %s", k,
             valid_fall[k] * 1000.0, PERIOD_A * 1000.0,
             valid_fall[k] >= 0.0 && valid_fall[k] <= PERIOD_A ? "ok" : "WRONG");
  endtask

  // R6: a lane clock stops high before a switch to narrow, then the lane reset frees its mux
  task automatic stopped_lane_clock();
    int k;
    int edges_before;
    int edges_stuck;
    k = STOPPED_LANE;
    @(posedge lane_clk[k]);
    lane_hold[k] = 1;
    #0.1;
    edges_before = g_mux[2 + STOPPED_LANE].u_watch.edges;
    switch_mode(1);
    edges_stuck = g_mux[2 + STOPPED_LANE].u_watch.edges - edges_before;
    $display("note: lane %0d mux output made %0d edges and stands at %b while lane_clk[%0d] is stopped high", k,
             edges_stuck, mux_clock[2 + k], k);

    @(negedge clk_b);
    lane_rst_n[k] = 0;
    stream[k].lane_reset_mark();
    core_cycles(20);
    @(negedge clk_b);
    lane_rst_n[k] = 1;
    core_cycles(8);
    // The window opens and closes FOLLOW_SAMPLE after a falling edge of the top mux output, once the lane's
    // mux output has followed it, so that both count the same edges.
    @(negedge mux_clock[0]);
    #(FOLLOW_SAMPLE);
    follow_check = 1;
    core_cycles(100);
    @(negedge mux_clock[0]);
    #(FOLLOW_SAMPLE);
    follow_check = 0;
    if (!u_follow.clean())
      bench_error($sformatf("stopped lane clock: lane %0d mux output does not follow the core clock", k));
    $display("check: lane %0d mux output after its lane reset made %0d edges against %0d of the core clock, %s %s",
             k, u_follow.observed_edges, u_follow.reference_edges,
             $sformatf("%0d differ", u_follow.bad_edges + u_follow.bad_levels), u_follow.clean() ? "ok" : "WRONG");
    lane_hold[k] = 0;
    core_cycles(8);
  endtask

  // Fault case: the top mux's clk_b branch opened in wide mode for 30 ns
  task automatic force_mux_fault();
    $display("note: forcing the clk_b branch of u_core_clock_mux open for 30 ns");
    force dut.\u_core_clock_mux.u_branch_b.u_and .Y = clk_b;
    #30.0;
    release dut.\u_core_clock_mux.u_branch_b.u_and .Y;
  endtask

  // Rising edge from each clock pin to its mux output, once in wide mode
  task automatic measure_insertion();
    real start;
    string text;
    @(posedge clk_a);
    start = $realtime;
    @(posedge mux_clock[0]);
    text = $sformatf("core %0.1f", ($realtime - start) * 1000.0);
    for (int k = 0; k < 8; k++) begin
      @(posedge lane_clk[k]);
      start = $realtime;
      @(posedge mux_clock[2 + k]);
      text = {text, $sformatf(", lane %0d %0.1f", k, ($realtime - start) * 1000.0)};
    end
    $display("note: rising edge from the clock pin to the mux output in ps: %s", text);
  endtask

  task automatic finish_run();
    int failures;
    int shortest;
    failures = error_count;
    -> report_pulses;
    #0.01;
    failures += pulse_failures;
    if (stopped) begin
      $display("FAIL: mode switching stopped by +stop_ns at %0.1f ns before its end, %0d model or port errors and %0d mux outputs with short or unknown pulses so far",
               $realtime, error_count, pulse_failures);
      $fatal(1, "switching simulation stopped early");
    end
    shortest = outputs[0];
    for (int k = 1; k < 8; k++)
      shortest = outputs[k] < shortest ? outputs[k] : shortest;
    if (failures == 0 && error_count == 0) begin
      $display("PASS: mode switching, %0d switches, %0d frames, at least %0d words a lane as the model gives, %s",
               switch_times.size(), next_frame, shortest, "no short pulse");
      $finish;
    end
    if (error_count > error_limit)
      $display("(%0d more errors not shown)", error_count - error_limit);
    $display("FAIL: mode switching, %0d model or port errors, %0d mux outputs with short or unknown pulses",
             error_count, pulse_failures);
    $fatal(1, "switching simulation failed");
  endtask

  initial begin
    #1.0;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 20000.0;
    #(watchdog_ns);
    bench_error($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // +vcd=FILE dumps the bench's own signals, which hold every mux's branches and output, the lanes' core clock
  // pins and every port. +stop_ns=T ends the run at T, which then fails since it is incomplete.
  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, switch_tb);
    end
  end

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      stopped = 1;
      finish_run();
    end
  end

  initial begin
    bit [31:0] value;

    $timeformat(-9, 2, "", 0);
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    $readmemh({cases, "/wide_input.hex"}, frames);
    $readmemh({cases, "/wide_lib.hex"}, wide_sets);
    frontend = new();
    for (int k = 0; k < 8; k++) begin
      stream[k] = new(k);
      outputs[k] = 0;
      after_reset[k] = 0;
      valid_fall[k] = -1.0;
    end
    $display("switching: TAPS %0d, fault %s", TAPS, fault);

    // Power-up in wide mode, every reset dropped after a nanosecond so that the clears see an edge
    #1.0;
    rst_n = 0;
    obs_rst_n = 0;
    lane_rst_n = '0;
    #60.0;
    rst_n = 1;
    obs_rst_n = 1;
    lane_rst_n = '1;
    monitors = 1;
    #5.0;
    watching = 1;
    calibrating = 1;
    $display("note: timing checks count from %0.1f ns, once the resets are released and the muxes watched", $realtime);
    fork
      measure_insertion();
    join_none
    core_cycles(30);
    calibrating = 0;
    reg_rd(REG_ID, value);
    if (value != ID_VALUE)
      bench_error($sformatf("ID reads 0x%08h", value));

    reg_wr(REG_BAND, BAND);
    write_library();
    reload();

    // Wide, with a lane reset in full traffic (R5)
    traffic = 1;
    run_frames(120);
    lane_reset_in_traffic(RESET_LANE);
    run_frames(130);
    drain("wide with a lane reset");
    reg_rd(REG_LANE_DROP + RESET_LANE, value);
    $display("note: lane %0d counts %0d dropped samples in its reset", RESET_LANE, value);

    // Wide to narrow to wide with every clock running
    switch_mode(1);
    traffic = 1;
    run_frames(200);
    drain("narrow after the first switch");

    switch_mode(0);
    traffic = 1;
    run_frames(50);
    if (fault == "mux")
      force_mux_fault();
    run_frames(150);
    drain("wide after the second switch");

    // A lane clock stopped high through a switch to narrow, then its lane reset (R6)
    stopped_lane_clock();
    traffic = 1;
    run_frames(200);
    drain("narrow after the stopped lane clock");

    switch_mode(0);
    traffic = 1;
    run_frames(200);
    drain("wide at the end");

    finish_run();
  end

endmodule
