// Top-level testbench of bsp_top
`timescale 1ns/1ps

module bsp_tb;
  import bsp_tb_pkg::*;

  // run settings
  string test_name;
  int seed;
  real period_a;
  real period_b;
  real period_scan;
  real period_obs;
  real watchdog_ns;
  real output_delay_ns;
  bit setup_done = 0;
  bench_random random;

  // ports
  logic clk_a;
  logic clk_b;
  logic scan_clk;
  logic obs_clk;
  logic [7:0] lane_clk;
  logic rst_n;
  logic obs_rst_n;
  logic [7:0] lane_rst_n;
  logic [95:0] in_data;
  logic in_valid;
  logic [255:0] lane_data;
  logic [7:0] lane_valid;
  logic [55:0] obs_data;
  logic obs_valid;
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic mode_narrow;
  logic scan_en;
  logic test_mode;

  bsp_top dut (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .scan_clk   (scan_clk),
    .lane_clk   (lane_clk),
    .obs_clk    (obs_clk),
    .rst_n      (rst_n),
    .obs_rst_n  (obs_rst_n),
    .lane_rst_n (lane_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .obs_data   (obs_data),
    .obs_valid  (obs_valid),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .mode_narrow(mode_narrow),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ('0),
    .scan_out   ()
  );

  // clocks
  real phase_a;
  real phase_b;
  real phase_scan;
  real phase_obs;
  real lane_phase [8];
  logic lane_clock [8];

  // Edges are placed on an absolute time grid, so that rounding to the time
  // precision never makes lane_clk drift against clk_a.
  initial begin : clock_a_source
    real edge_at;
    clk_a = 0;
    wait (setup_done);
    edge_at = phase_a;
    forever begin
      #(edge_at - $realtime);
      clk_a = ~clk_a;
      edge_at += period_a / 2.0;
    end
  end

  initial begin : clock_b_source
    real edge_at;
    clk_b = 0;
    wait (setup_done);
    edge_at = phase_b;
    forever begin
      #(edge_at - $realtime);
      clk_b = ~clk_b;
      edge_at += period_b / 2.0;
    end
  end

  initial begin : scan_clock_source
    real edge_at;
    scan_clk = 0;
    wait (setup_done);
    edge_at = phase_scan;
    forever begin
      #(edge_at - $realtime);
      scan_clk = ~scan_clk;
      edge_at += period_scan / 2.0;
    end
  end

  initial begin : obs_clock_source
    real edge_at;
    obs_clk = 0;
    wait (setup_done);
    edge_at = phase_obs;
    forever begin
      #(edge_at - $realtime);
      obs_clk = ~obs_clk;
      edge_at += period_obs / 2.0;
    end
  end

  // lane_pause stops a lane clock low, as an upconverter whose clock drops out
  bit lane_pause [8];

  // A lane clock runs at twice its rate for lane_rush cycles, so that its FIFO runs empty.
  // An even count keeps the lane on its quarter-period phase.
  int lane_rush [8];

  for (genvar k = 0; k < 8; k++) begin : g_lane_clock
    assign lane_clk[k] = lane_clock[k];

    initial begin
      real edge_at;
      int fast_edges;
      lane_clock[k] = 0;
      lane_pause[k] = 0;
      lane_rush[k] = 0;
      fast_edges = 0;
      wait (setup_done);
      edge_at = lane_phase[k];
      forever begin
        #(edge_at - $realtime);
        if (!lane_pause[k] || lane_clock[k])
          lane_clock[k] = ~lane_clock[k];
        if (lane_rush[k] > 0 && !lane_clock[k]) begin
          fast_edges += 2 * lane_rush[k];
          lane_rush[k] = 0;
        end
        if (fast_edges > 0) begin
          fast_edges--;
          edge_at += period_a / 4.0;
        end else begin
          edge_at += period_a / 2.0;
        end
      end
    end
  end

  // bench state
  bsp_frontend frontend;
  lane_checker stream [8];
  bit bench_narrow = 0;
  bit lanes_narrow = 0;
  bit monitors_armed = 0;
  bit core_in_reset = 0;
  bit core_quiet = 0;
  bit lane_quiet [8];
  int frames_taken = 0;
  int frame_count = 0;
  int ignored_edges = 0;

  task automatic core_cycles(int count);
    repeat (count) begin
      if (bench_narrow)
        @(posedge clk_b);
      else
        @(posedge clk_a);
    end
  endtask

  task automatic lane_cycles(int lane, int count);
    repeat (count) begin
      if (lanes_narrow)
        @(posedge clk_b);
      else
        @(posedge lane_clock[lane]);
    end
  endtask

  task automatic finish_run();
    if (error_count > error_limit)
      $display("(%0d more errors not shown)", error_count - error_limit);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test=%s", error_count, test_name);
    $finish;
  endtask

  initial begin : watchdog
    wait (setup_done);
    #(watchdog_ns);
    bench_error($sformatf("watchdog: test=%s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Input frames

  typedef enum int {SOURCE_NOISE, SOURCE_CASE} frame_source;

  frame_source source;
  bit traffic_on = 0;
  int noise_level;
  int tone_level;
  real tone_frequency;
  longint tone_sample = 0;
  int gap_percent;
  int gap_max;
  int gap_left = 0;
  int idle_cycles = 0;
  bit [95:0] case_frames [$];

  function automatic int clamp12(real value);
    int result;
    result = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    return int'(sat(result, 12));
  endfunction

  function automatic bit [95:0] next_frame();
    bit [95:0] frame;
    if (source == SOURCE_CASE) begin
      if (case_frames.size() == 0) begin
        traffic_on = 0;
        return 96'h0;
      end
      return case_frames.pop_front();
    end
    for (int j = 0; j < 4; j++) begin
      real re;
      real im;
      int sample_re;
      int sample_im;
      re = (random.unit() + random.unit() - 1.0) * noise_level;
      im = (random.unit() + random.unit() - 1.0) * noise_level;
      if (tone_level > 0) begin
        real angle;
        angle = 2.0 * 3.14159265358979 * tone_frequency * real'(tone_sample);
        re += tone_level * $cos(angle);
        im += tone_level * $sin(angle);
      end
      tone_sample++;
      sample_re = clamp12(re);
      sample_im = clamp12(im);
      frame[24 * j +: 24] = {sample_re[11:0], sample_im[11:0]};
    end
    return frame;
  endfunction

  // Frames sent while a mode switch is pending must be ignored by the block.
  bit switch_frames = 0;
  bit frame_ignored = 0;

  function automatic void drive_input();
    frame_ignored = switch_frames;
    if (switch_frames) begin
      in_valid = 1;
      in_data = {random.next(), random.next(), random.next()};
      return;
    end
    if (!traffic_on) begin
      in_valid = 0;
      in_data = {random.next(), random.next(), random.next()};
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      idle_cycles++;
      in_valid = 0;
      return;
    end
    // The last frames of a case stream come without gaps, so that no lane is left waiting
    // for its FIFO to fill up to the start level after an underflow.
    if (gap_percent > 0 && !(source == SOURCE_CASE && case_frames.size() <= 24) && random.range(0, 99) < gap_percent) begin
      gap_left = random.range(0, gap_max - 1);
      idle_cycles++;
      in_valid = 0;
      return;
    end
    in_data = next_frame();
    in_valid = traffic_on;
  endfunction

  function automatic void take_frame(bit [95:0] frame);
    bit [255:0] subbands;
    frontend.push(frame);
    subbands = frontend.subbands(frame_count % 2 == 1);
    frame_count++;
    frames_taken++;
    for (int k = 0; k < 8; k++)
      stream[k].add_sample(subbands[32 * k +: 32]);
  endfunction

  always @(negedge clk_a)
    if (setup_done && !bench_narrow)
      drive_input();

  always @(negedge clk_b)
    if (setup_done && bench_narrow)
      drive_input();

  // The frame at the third rising core edge after rst_n rises is the first one taken.
  function automatic void core_edge();
    if (rst_n !== 1'b1)
      return;
    if (ignored_edges > 0) begin
      ignored_edges--;
      return;
    end
    if (in_valid === 1'b1 && !frame_ignored)
      take_frame(in_data);
  endfunction

  always @(posedge clk_a)
    if (setup_done && !bench_narrow)
      core_edge();

  always @(posedge clk_b)
    if (setup_done && bench_narrow)
      core_edge();

  // Lane outputs and observation loopback

  int valid_count [8];
  int rate_cycles [8];
  int rate_valid [8];
  bit rate_window = 0;
  bit [31:0] file_expect [8][$];
  bit file_check = 0;
  int saturated_outputs [8];

  int loop_lane;
  bit loop_on = 0;
  int channel_delay;
  bit [31:0] channel_gain [2];
  bit [31:0] channel_line [$];
  bit [27:0] obs_queue [$];
  bit [55:0] obs_sent [$];
  // lane output behind the main path of each observation sample, queued and sent beside it
  int obs_origin [$];
  int obs_sent_origin [$];
  int loop_count = 0;
  int silent_from;
  int silent_to;

  function automatic void loopback(bit [31:0] value);
    longint acc_re;
    longint acc_im;
    longint out_re;
    longint out_im;
    bit [13:0] bits_re;
    bit [13:0] bits_im;
    channel_line.push_front(value);
    while (channel_line.size() > channel_delay + 2)
      void'(channel_line.pop_back());
    acc_re = 0;
    acc_im = 0;
    for (int i = 0; i < 2; i++) begin
      if (channel_delay + i < channel_line.size()) begin
        longint c_re, c_im, x_re, x_im;
        c_re = word_re(channel_gain[i]);
        c_im = word_im(channel_gain[i]);
        x_re = word_re(channel_line[channel_delay + i]);
        x_im = word_im(channel_line[channel_delay + i]);
        acc_re += c_re * x_re - c_im * x_im;
        acc_im += c_re * x_im + c_im * x_re;
      end
    end
    if (loop_count >= silent_from && loop_count < silent_to) begin
      out_re = rnd(acc_re, 30);
      out_im = rnd(acc_im, 30);
    end else begin
      out_re = sat(rnd(acc_re, 16), 14);
      out_im = sat(rnd(acc_im, 16), 14);
    end
    loop_count++;
    bits_re = out_re[13:0];
    bits_im = out_im[13:0];
    obs_queue.push_back({bits_re, bits_im});
    obs_origin.push_back(valid_count[loop_lane] - 1 - channel_delay);
    if (obs_queue.size() > 64) begin
      void'(obs_queue.pop_front());
      void'(obs_origin.pop_front());
    end
  endfunction

  // After a lane reset the FIFO restarts on 8 words written after the reset ends, at most one a core cycle,
  // so no word can come out sooner than 8 core periods after lane_rst_n rises.
  real lane_released_at [8];
  bit lane_restarting [8];

  for (genvar k = 0; k < 8; k++) begin : g_lane_release
    always @(posedge lane_rst_n[k]) begin
      lane_released_at[k] = $realtime;
      lane_restarting[k] = 1;
    end
  end

  function automatic void sample_lane(int k);
    logic valid;
    logic [31:0] value;
    valid = lane_valid[k];
    if (!monitors_armed)
      return;
    if (rate_window && rate_cycles[k] < 1000) begin
      rate_cycles[k]++;
      if (valid === 1'b1)
        rate_valid[k]++;
    end
    if (valid !== 1'b0 && valid !== 1'b1) begin
      bench_error($sformatf("lane_valid[%0d] is unknown", k));
      return;
    end
    if (valid !== 1'b1)
      return;
    value = lane_data[32 * k +: 32];
    if (core_quiet)
      bench_error($sformatf("lane_valid[%0d] high during core reset", k));
    if (lane_quiet[k])
      bench_error($sformatf("lane_valid[%0d] high during its lane reset", k));
    if ($isunknown(value)) begin
      bench_error($sformatf("lane_data of lane %0d is unknown while valid", k));
      return;
    end
    if (lane_restarting[k]) begin
      lane_restarting[k] = 0;
      if ($realtime - lane_released_at[k] < 8.0 * core_period())
        bench_error($sformatf("lane reset: lane %0d gave a word %0.2f core cycles after its reset ended, before it can hold 8 new words",
                              k, ($realtime - lane_released_at[k]) / core_period()));
    end
    valid_count[k]++;
    if (value[31:16] == 16'h7FFF || value[31:16] == 16'h8000 || value[15:0] == 16'h7FFF || value[15:0] == 16'h8000)
      saturated_outputs[k]++;
    stream[k].observe(value);
    if (file_check) begin
      if (file_expect[k].size() == 0)
        bench_error($sformatf("lane %0d: more outputs than the case file holds", k));
      else begin
        bit [31:0] expected;
        expected = file_expect[k].pop_front();
        if (expected != value)
          bench_error($sformatf("lane %0d: output %0d is %s, case file gives %s", k, valid_count[k] - 1,
                                hex_word(value), hex_word(expected)));
      end
    end
    if (loop_on && loop_lane == k)
      loopback(value);
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_lane_monitor
    always @(negedge lane_clock[k])
      if (!lanes_narrow)
        sample_lane(k);
  end

  always @(negedge clk_b)
    if (lanes_narrow)
      for (int k = 0; k < 8; k++)
        sample_lane(k);

  always @(negedge obs_clk) begin
    if (setup_done) begin
      if (obs_queue.size() >= 2) begin
        bit [27:0] first;
        bit [27:0] second;
        first = obs_queue.pop_front();
        second = obs_queue.pop_front();
        obs_sent_origin.push_back(obs_origin.pop_front());
        obs_sent_origin.push_back(obs_origin.pop_front());
        obs_data = {second, first};
        obs_valid = 1;
        obs_sent.push_back({second, first});
      end else begin
        obs_valid = 0;
        obs_data = {random.next(), random.next()};
      end
    end
  end

  function automatic void set_channel(int lane, int delay, real gain, real angle_deg, real echo);
    real angle;
    angle = angle_deg * 3.14159265358979 / 180.0;
    loop_lane = lane;
    channel_delay = delay;
    channel_gain[0] = q14(gain * $cos(angle), gain * $sin(angle));
    channel_gain[1] = q14(gain * echo * $cos(angle + 1.0), gain * echo * $sin(angle + 1.0));
    channel_line.delete();
    obs_queue.delete();
    obs_origin.delete();
    silent_from = -1;
    silent_to = -1;
    loop_on = 1;
  endfunction

  function automatic bit [31:0] q14(real re, real im);
    int value_re;
    int value_im;
    value_re = $rtoi(re * 16384.0 + (re >= 0.0 ? 0.5 : -0.5));
    value_im = $rtoi(im * 16384.0 + (im >= 0.0 ? 0.5 : -0.5));
    return pack(sat(value_re, 16), sat(value_im, 16));
  endfunction

  // Register port host

  // One process owns the handshake and the tests post their accesses to it. This keeps
  // the handshake out of every call site, which Verilator would otherwise inline.
  bit host_write;
  bit [9:0] host_addr;
  bit [31:0] host_data;
  bit [31:0] host_value;
  bit host_first_cycle = 0;
  bit host_busy = 0;
  real host_since;
  real host_ack_ns;
  int host_requests = 0;
  int host_served = 0;

  function automatic real core_period();
    return bench_narrow ? period_b : period_a;
  endfunction

  // Rules that every STATUS read must keep. Commands count from their ack, and a pin change or a core
  // reset starts the rules afresh.
  bit train_seen_busy = 0;
  bit flags_unsure = 0;
  bit reload_acked = 0;
  bit reload_seen_low = 0;
  int status_reads = 0;

  function automatic void watch_control(bit [31:0] commands);
    if (commands & CONTROL_CLEAR)
      flags_unsure = 1;
    if (commands & CONTROL_RELOAD) begin
      reload_acked = 1;
      reload_seen_low = 0;
    end
  endfunction

  function automatic void watch_status(bit [31:0] status);
    status_reads++;

    // A CLEAR_FLAGS may have met the end of the training, so the read after it proves nothing.
    if (status[ST_TRAIN_BUSY]) begin
      train_seen_busy = 1;
      flags_unsure = 0;
    end else if (train_seen_busy) begin
      if (!flags_unsure && !status[ST_TRAIN_DONE] && !status[ST_TRAIN_ABORTED])
        bench_error($sformatf("STATUS 0x%08h: TRAIN_BUSY low after a training with neither TRAIN_DONE nor TRAIN_ABORTED",
                              status));
      train_seen_busy = 0;
    end

    if (reload_acked) begin
      if (!status[ST_RELOAD_BUSY] && !status[ST_READY])
        bench_error($sformatf("STATUS 0x%08h: neither RELOAD_BUSY nor READY after the ack of a RELOAD", status));
      if (status[ST_RELOAD_BUSY] && reload_seen_low)
        bench_error($sformatf("STATUS 0x%08h: RELOAD_BUSY high again after it read low, with no RELOAD or mode change since",
                              status));
      if (!status[ST_RELOAD_BUSY] && !status[ST_SWITCH_PENDING])
        reload_seen_low = 1;
    end
  endfunction

  function automatic void watch_restart();
    train_seen_busy = 0;
    flags_unsure = 0;
    reload_acked = 0;
    reload_seen_low = 0;
  endfunction

  initial
    forever begin
      @(mode_narrow or negedge rst_n);
      watch_restart();
    end

  initial begin : register_host
    real raised;
    wait (setup_done);
    forever begin
      wait (host_requests != host_served);
      reg_write = host_write;
      reg_addr = host_addr;
      reg_wdata = host_write ? host_data : random.next();
      if (host_first_cycle) begin
        wait (rst_n === 1'b1);
        if (bench_narrow)
          @(posedge clk_b);
        else
          @(posedge clk_a);
        #(0.05);
        host_first_cycle = 0;
      end else begin
        #(2.0);
      end
      host_busy = 1;
      host_since = $realtime;
      raised = $realtime;
      reg_req = 1;
      wait (reg_ack === 1'b1);
      host_ack_ns = $realtime - raised;
      if (host_addr != REG_LIB_DATA && host_addr != REG_CAP_DATA && $realtime - raised > 16.0 * core_period() + 0.01)
        bench_error($sformatf("register port: ack of 0x%03h after %0.1f core cycles, limit 16", host_addr,
                              ($realtime - raised) / core_period()));
      #(0.01);
      host_value = reg_rdata;
      if (!host_write && $isunknown(reg_rdata))
        bench_error($sformatf("register port: reg_rdata reads %h for 0x%03h", reg_rdata, host_addr));
      reg_req = 0;
      wait (reg_ack === 1'b0);
      host_busy = 0;
      if (!host_write && host_addr == REG_STATUS)
        watch_status(host_value);
      if (host_write && host_addr == REG_CONTROL)
        watch_control(host_data);
      reg_write = random.next() % 2;
      reg_addr = random.next();
      reg_wdata = random.next();
      host_served++;
    end
  end

  // No access may wait more than 4,096 core cycles while the core is out of reset.
  initial begin : register_watch
    wait (setup_done);
    forever begin
      #(1000.0);
      if (host_busy && !core_in_reset && $realtime - host_since > 4096.0 * core_period()) begin
        bench_error($sformatf("register port: access to 0x%03h waits for ack since %0.0f ns", host_addr, host_since));
        finish_run();
      end
    end
  end

  task automatic reg_access(bit write, bit [9:0] address, bit [31:0] data, output bit [31:0] value);
    host_write = write;
    host_addr = address;
    host_data = data;
    host_requests++;
    wait (host_served == host_requests);
    value = host_value;
  endtask

  task automatic reg_wr(bit [9:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_rd(bit [9:0] address, output bit [31:0] value);
    reg_access(0, address, 32'h0, value);
  endtask

  task automatic expect_reg(bit [9:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_rd(address, value);
    if ((value & mask) != (expected & mask))
      bench_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                            what, address, value, expected, mask));
  endtask

  // reg_rdata settles a core period before reg_ack rises and holds while ack is high
  real rdata_changed_at = -1000.0;
  real rdata_moved_at = -1.0;
  real ack_rose_at = -1.0;
  int rdata_errors = 0;

  // The limit is 10 ps short of the period, for the rounding of clock edges to the time step. While the pin
  // and the bench's mode differ a switch may be under way, and the mux can hand over between the two edges.
  function automatic real settle_limit();
    real period;
    period = core_period();
    if (mode_narrow !== bench_narrow && period_a < period)
      period = period_a;
    return period - 0.01;
  endfunction

  // A fault on every access would fill the error list, so only the first few are printed.
  function automatic void rdata_error(string text);
    rdata_errors++;
    if (rdata_errors <= 3)
      bench_error(text);
  endfunction

  initial
    forever begin
      @(reg_rdata);
      rdata_changed_at = $realtime;
      if (monitors_armed && reg_ack === 1'b1) begin
        if ($realtime == ack_rose_at)
          rdata_error("register port: reg_rdata changed 0.000 ns before reg_ack rose, less than a core period");
        else
          rdata_moved_at = $realtime;
      end
    end

  always @(posedge reg_ack) begin
    if (monitors_armed && reg_req !== 1'b1)
      bench_error("reg_ack rose without reg_req");
    if (monitors_armed && core_in_reset)
      bench_error("reg_ack rose during core reset");
    ack_rose_at = $realtime;
    if (monitors_armed && $realtime - rdata_changed_at < settle_limit())
      rdata_error($sformatf("register port: reg_rdata changed %0.3f ns before reg_ack rose, less than a core period",
                            $realtime - rdata_changed_at));
  end

  // A change in the time step in which ack falls is not a change while ack is high.
  always @(negedge reg_ack) begin
    if (rdata_moved_at > ack_rose_at && rdata_moved_at < $realtime)
      rdata_error($sformatf("register port: reg_rdata changed at %0.3f ns while reg_ack was high", rdata_moved_at));
    rdata_moved_at = -1.0;
  end

  task automatic read_status(output bit [31:0] status);
    reg_rd(REG_STATUS, status);
  endtask

  task automatic wait_status(int position, bit level, real limit_ns, string what);
    bit [31:0] status;
    real give_up;
    give_up = $realtime + limit_ns;
    forever begin
      read_status(status);
      if (status[position] == level)
        return;
      if ($realtime > give_up) begin
        bench_error($sformatf("%s: STATUS bit %0d still %0d after %0.0f ns (STATUS 0x%08h)",
                              what, position, !level, limit_ns, status));
        return;
      end
      #(100.0);
    end
  endtask

  // STATUS read back to back until a bit reads the level asked for, then extra reads more. A sweep moves
  // its event one core cycle a try over at least one read spacing, so that some read lands on each cycle.
  // The spacing is taken only after a read without SWITCH_PENDING, since an access that spans the change
  // of the core clock takes longer.
  localparam int SWEEP_CYCLES = 13;
  real read_spacing = 0.0;

  task automatic read_status_until(int position, bit level, int extra, real limit_ns, string what,
                                   output bit [31:0] status);
    real give_up;
    real since;
    bit settled;
    bit reached;
    give_up = $realtime + limit_ns;
    settled = 0;
    reached = 0;
    forever begin
      since = $realtime;
      read_status(status);
      if (settled && ($realtime - since) / pin_period() > read_spacing)
        read_spacing = ($realtime - since) / pin_period();
      settled = !status[ST_SWITCH_PENDING];
      if (reached || status[position] == level) begin
        if (extra == 0)
          break;
        reached = 1;
        extra--;
      end else if ($realtime > give_up) begin
        bench_error($sformatf("%s: STATUS bit %0d still %0d after %0.0f ns (STATUS 0x%08h)",
                              what, position, !level, limit_ns, status));
        return;
      end
    end
  endtask

  function automatic void check_sweep(string what);
    $display("%s: %0d tries, STATUS reads at most %0.1f core cycles apart", what, SWEEP_CYCLES, read_spacing);
    if (read_spacing > SWEEP_CYCLES)
      bench_error($sformatf("%s: sweep of %0d core cycles is shorter than the read spacing of %0.1f", what,
                            SWEEP_CYCLES, read_spacing));
    read_spacing = 0.0;
  endfunction

  // Core period of the pin's mode, which a switch ends on
  function automatic real pin_period();
    return mode_narrow ? period_b : period_a;
  endfunction

  task automatic pin_cycles(int count);
    repeat (count) begin
      if (mode_narrow)
        @(posedge clk_b);
      else
        @(posedge clk_a);
    end
  endtask

  task automatic clear_flags();
    reg_wr(REG_CONTROL, CONTROL_CLEAR);
  endtask

  // Tap library

  bit [31:0] tap_library [256][6];
  bit library_written [256];
  bit [3:0] band_now;

  function automatic int set_index(int lane, bit narrow, int band);
    return lane * 32 + (narrow ? 16 : 0) + band;
  endfunction

  // Eight sets that cover the review cases: delay shifts of 0.5, 1 and 2 samples,
  // an advance, a rotated main tap and a set with gain.
  function automatic void make_set(int lane, bit narrow, int band, output bit [31:0] words [6]);
    real tap_re [6];
    real tap_im [6];
    real fold_re [6];
    real fold_im [6];
    real start_value;
    real scale;
    real turn;
    for (int t = 0; t < 6; t++) begin
      tap_re[t] = 0.0;
      tap_im[t] = 0.0;
      fold_re[t] = 0.0;
      fold_im[t] = 0.0;
    end
    case (lane)
      0: begin tap_re[0] = 0.06; tap_re[1] = 0.92; tap_im[2] = 0.05; start_value = 1.05; end
      1: begin tap_re[0] = -0.08; tap_re[1] = 0.58; tap_re[2] = 0.58; tap_re[3] = -0.08; start_value = 0.95; end
      2: begin tap_re[1] = 0.12; tap_re[2] = 0.85; tap_im[3] = 0.1; start_value = 1.0; end
      3: begin tap_re[0] = 0.05; tap_re[2] = -0.1; tap_re[3] = 0.9; start_value = 1.1; end
      4: begin tap_re[1] = 0.35; tap_im[1] = 0.606; tap_re[2] = 0.1; start_value = 0.9; end
      5: begin tap_re[0] = 0.95; tap_re[1] = 0.1; start_value = 1.0; end
      6: begin tap_re[3] = -0.139; tap_im[3] = -0.788; tap_re[2] = 0.173; tap_im[2] = 0.1; start_value = 1.2; end
      default: begin tap_re[1] = 1.7; tap_re[2] = 0.45; start_value = 1.5; end
    endcase

    // a small fifth tap on every lane, so that each tap register of the FIR carries data
    tap_re[4] = 0.011 + 0.003 * lane;
    tap_im[4] = -0.017 + 0.005 * lane;

    // band and mode turn and scale the set, so that every reload is visible
    scale = 1.0 + 0.04 * band - (narrow ? 0.05 : 0.0);
    turn = (8.0 * band + (narrow ? 20.0 : 0.0)) * 3.14159265358979 / 180.0;
    for (int t = 0; t < 6; t++) begin
      int position;
      position = t < TAPS ? t : TAPS - 1;
      fold_re[position] += scale * (tap_re[t] * $cos(turn) - tap_im[t] * $sin(turn));
      fold_im[position] += scale * (tap_re[t] * $sin(turn) + tap_im[t] * $cos(turn));
    end
    for (int t = 0; t < 6; t++)
      words[t] = t < TAPS ? q14(fold_re[t], fold_im[t]) : 32'h0;
    if (TAPS < 6)
      words[TAPS] = q14(start_value, 0.0);
  endfunction

  task automatic write_set(int index, bit [31:0] words [6]);
    for (int word = 0; word < 6; word++) begin
      reg_wr(REG_LIB_INDEX, {21'h0, word[2:0], index[7:0]});
      reg_wr(REG_LIB_DATA, words[word]);
      tap_library[index][word] = words[word];
    end
    library_written[index] = 1;
  endtask

  task automatic load_library(bit narrow, int band);
    for (int lane = 0; lane < 8; lane++) begin
      bit [31:0] words [6];
      make_set(lane, narrow, band, words);
      write_set(set_index(lane, narrow, band), words);
    end
  endtask

  task automatic check_set(int index, string what);
    for (int word = 0; word < 6; word++) begin
      if (word < TAPS || (word == TAPS && TAPS < 6) || library_written[index]) begin
        bit [31:0] value;
        reg_wr(REG_LIB_INDEX, {21'h0, word[2:0], index[7:0]});
        reg_rd(REG_LIB_DATA, value);
        if (value != tap_library[index][word])
          bench_error($sformatf("%s: library set %0d word %0d reads %s, expected %s", what, index, word,
                                hex_word(value), hex_word(tap_library[index][word])));
      end
    end
  endtask

  function automatic void commit_event(lane_event item, int index);
    for (int t = 0; t < 6; t++)
      item.taps[t] = tap_library[index][t];
    item.start = TAPS < 6 ? tap_library[index][TAPS] : UNITY;
  endfunction

  // Reload of all lanes from the library. With traffic stopped the sets apply exactly at
  // the next sample; in mid-traffic the checkers find the sample where each lane changes.
  // A second RELOAD written while the first runs is held and performed once after it.
  task automatic reload(bit narrow, int band, bit in_traffic, bit twice = 0);
    lane_event items [8][2];
    int reloads;
    reloads = twice ? 2 : 1;
    for (int k = 0; k < 8; k++) begin
      int index;
      index = set_index(k, narrow, band);
      if (!library_written[index])
        bench_error($sformatf("bench: reload of set %0d, which was never written", index));
      for (int r = 0; r < reloads; r++) begin
        // A reload during the captures reaches the lane in training before its pass-through ends,
        // and one after them before the trained commit.
        if (stream[k].hold && k == train_lane)
          items[k][r] = stream[k].add_event_before(EV_COMMIT, stream[k].lowest_index(),
                                                   train_captured ? train_events[2] : train_events[1]);
        else if (in_traffic)
          items[k][r] = stream[k].add_event(EV_COMMIT, stream[k].lowest_index());
        else
          items[k][r] = stream[k].add_boundary_event(EV_COMMIT);
        commit_event(items[k][r], index);
      end
    end
    for (int i = 0; i < reloads; i++)
      reg_wr(REG_CONTROL, CONTROL_RELOAD);
    wait_status(ST_RELOAD_BUSY, 0, 5000.0, "reload");
    wait_status(ST_READY, 1, 5000.0, "reload");
    if (in_traffic)
      for (int k = 0; k < 8; k++)
        for (int r = 0; r < reloads; r++)
          items[k][r].high = stream[k].produced();
  endtask

  // Traffic control

  int underflow_min [8];
  int underflow_max [8];
  int drops_expected [8];
  bit lane_started [8];

  task automatic start_traffic();
    traffic_on = 1;
    for (int k = 0; k < 8; k++)
      lane_started[k] = 1;
  endtask

  // A lane underflows after about 8 idle input cycles in total since its FIFO started.
  task automatic allow_gap_underflows();
    for (int k = 0; k < 8; k++) begin
      underflow_min[k] += idle_cycles / 12 > 0 ? idle_cycles / 12 - 1 : 0;
      underflow_max[k] += idle_cycles / 7 + 1;
    end
    idle_cycles = 0;
  endtask

  // Stop the input, let every lane empty and check that each sample came out. Gapped
  // traffic ends with a run of frames without gaps, for the same reason as above.
  task automatic drain();
    if (traffic_on && gap_percent > 0 && source != SOURCE_CASE) begin
      gap_percent = 0;
      run_frames(24);
    end
    traffic_on = 0;
    core_cycles(120);
    for (int k = 0; k < 8; k++) begin
      stream[k].drained();
      if (lane_started[k]) begin
        underflow_min[k]++;
        underflow_max[k]++;
        lane_started[k] = 0;
      end
    end
  endtask

  task automatic run_frames(int count);
    int target;
    target = frames_taken + count;
    while (frames_taken < target)
      core_cycles(1);
  endtask

  task automatic check_counters(string what);
    for (int k = 0; k < 8; k++) begin
      bit [31:0] count;
      bit [31:0] drops;
      reg_rd(REG_LANE_COUNT + k, count);
      reg_rd(REG_LANE_DROP + k, drops);
      if (count[31:16] != 0)
        bench_error($sformatf("%s: lane %0d counts %0d overflows, expected none", what, k, count[31:16]));
      if (count[15:0] < underflow_min[k] || count[15:0] > underflow_max[k])
        bench_error($sformatf("%s: lane %0d counts %0d underflows, expected %0d to %0d", what, k, count[15:0],
                              underflow_min[k], underflow_max[k]));
      if (drops_expected[k] >= 0 && drops[15:0] != drops_expected[k])
        bench_error($sformatf("%s: lane %0d counts %0d dropped samples, expected %0d", what, k, drops[15:0],
                              drops_expected[k]));
      if (drops[31:16] != 0)
        bench_error($sformatf("%s: LANE_DROP %0d upper half reads 0x%04h", what, k, drops[31:16]));
      reg_wr(REG_LANE_COUNT + k, 32'h0);
      reg_wr(REG_LANE_DROP + k, 32'h0);
      expect_reg(REG_LANE_COUNT + k, 32'hFFFF_FFFF, 32'h0, "counter clear by write");
      expect_reg(REG_LANE_DROP + k, 32'hFFFF_FFFF, 32'h0, "counter clear by write");
      underflow_min[k] = 0;
      underflow_max[k] = 0;
      drops_expected[k] = 0;
    end
  endtask

  // power-up, every reset together
  task automatic power_up(bit narrow);
    mode_narrow = narrow;
    bench_narrow = narrow;
    lanes_narrow = narrow;
    period_obs = narrow ? 2.0 * period_b : 2.0 * period_a;

    // The resets start high and fall after a nanosecond. A simulator clears an
    // asynchronously reset flop only on the falling edge, and a reset that is low from
    // time 0 would leave flops whose clock it also stops in their random start state.
    #(1.0);
    rst_n = 0;
    obs_rst_n = 0;
    lane_rst_n = 8'h00;
    core_in_reset = 1;
    #(40.0 + random.unit() * 5.0);
    rst_n = 1;
    obs_rst_n = 1;
    lane_rst_n = 8'hFF;
    core_in_reset = 0;
    ignored_edges = 2;
    frontend.clear();
    frame_count = 0;
    for (int k = 0; k < 8; k++) begin
      stream[k].start_epoch();
      underflow_min[k] = 0;
      underflow_max[k] = 0;
      drops_expected[k] = 0;
    end
    monitors_armed = 1;
    band_now = 0;
    core_cycles(20);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
    expect_reg(REG_STATUS, 32'h0000_0FFF, narrow ? 32'h10 : 32'h0, "STATUS after reset");
  endtask

  task automatic set_band(int band);
    reg_wr(REG_BAND, band);
    expect_reg(REG_BAND, 32'hF, band, "BAND read back");
    band_now = band;
  endtask

  task automatic set_mute(bit [7:0] lanes);
    bit [31:0] previous;
    lane_event items [8];
    reg_rd(REG_MUTE, previous);
    for (int k = 0; k < 8; k++)
      if (previous[k] != lanes[k])
        items[k] = stream[k].add_event(lanes[k] ? EV_MUTE_ON : EV_MUTE_OFF, stream[k].lowest_index());
    reg_wr(REG_MUTE, {24'h0, lanes});
    for (int k = 0; k < 8; k++)
      if (previous[k] != lanes[k])
        items[k].high = stream[k].produced();
    expect_reg(REG_MUTE, 32'hFF, {24'h0, lanes}, "MUTE read back");
  endtask

  // Training

  int train_lane;
  bit train_captured = 0;
  int last_abort_cause = 0;
  bit [31:0] train_config;
  int train_set;
  int train_sent_mark;
  int train_sub_mark;
  lane_event train_events [3];
  bsp_training training;
  int nlms_cycles;

  // With RELOAD among the commands the reload runs while the training drains lane L, and
  // with ABORT the training must start all the same.
  task automatic start_training(int lane, int taps, int step, int offset, bit library_write, int abort_at_once = 0,
                                bit [31:0] commands = CONTROL_START);
    bit [31:0] value;
    lane_event reloads [8];
    train_lane = lane;
    train_captured = 0;
    train_config = {7'h0, library_write, offset[7:0], 4'h0, step[3:0], 1'b0, taps[2:0], 1'b0, lane[2:0]};
    train_set = set_index(lane, bench_narrow, band_now);
    reg_wr(REG_TRAIN_CFG, train_config);
    expect_reg(REG_TRAIN_CFG, 32'h01FF_0F77, train_config, "TRAIN_CFG read back");
    if (commands & CONTROL_RELOAD)
      for (int k = 0; k < 8; k++) begin
        reloads[k] = stream[k].add_event(EV_COMMIT, stream[k].lowest_index());
        commit_event(reloads[k], set_index(k, bench_narrow, band_now));
      end
    stream[lane].hold = 1;
    train_events[0] = stream[lane].add_event(EV_BYPASS_ON, stream[lane].lowest_index());
    train_events[1] = stream[lane].add_event(EV_BYPASS_OFF, stream[lane].lowest_index());
    train_events[2] = stream[lane].add_event(EV_COMMIT, stream[lane].lowest_index());
    train_events[2].known = 0;
    train_sent_mark = obs_sent.size();
    train_sub_mark = stream[lane].produced();
    reg_wr(REG_CONTROL, commands);
    read_status(value);
    if (commands != CONTROL_START) begin
      if (value[ST_START_REFUSED] || value[ST_TRAIN_ABORTED])
        bench_error($sformatf("training: START written with 0x%0h refused or aborted (STATUS 0x%08h)", commands, value));
      if ((commands & CONTROL_RELOAD) && !value[ST_RELOAD_BUSY])
        bench_error($sformatf("training: STATUS 0x%08h, expected the reload written with the START still running", value));
    end
    if (commands & CONTROL_RELOAD) begin
      wait_status(ST_RELOAD_BUSY, 0, 5000.0, "reload with a START");
      for (int k = 0; k < 8; k++)
        reloads[k].high = stream[k].produced();
    end
    if (abort_at_once != 0) begin
      if (value[ST_TRAIN_BUSY] || value[ST_START_REFUSED] || !value[ST_TRAIN_ABORTED] || value[11:9] != abort_at_once)
        bench_error($sformatf("training: expected the START taken and aborted at once with cause %0d, STATUS 0x%08h",
                              abort_at_once, value));
    end else if (!value[ST_TRAIN_BUSY])
      bench_error($sformatf("training: TRAIN_BUSY low right after START (STATUS 0x%08h)", value));
  endtask

  // The captures are done once CAP_DATA is no longer refused. Polling starts well after
  // the arm, because a read between the START and the arm may return the previous capture.
  task automatic wait_captures();
    bit [31:0] value;
    bit [31:0] status;
    bit refused;
    real give_up;
    give_up = $realtime + 20000.0;
    refused = 0;
    core_cycles(60);
    forever begin
      reg_wr(REG_CAP_INDEX, 32'h0);
      reg_rd(REG_CAP_DATA, value);
      read_status(status);
      if (!status[ST_CAP_REFUSED]) begin
        if (!refused)
          bench_error($sformatf("training: CAP_DATA read while the captures run was not refused (STATUS 0x%08h)", status));
        train_captured = 1;
        return;
      end
      refused = 1;
      if (value != 0)
        bench_error($sformatf("training: refused CAP_DATA read gives 0x%08h, not 0", value));
      clear_flags();
      if ($realtime > give_up) begin
        bench_error("training: captures still running after 20 us");
        return;
      end
      #(200.0);
    end
  endtask

  task automatic read_capture(bit observation, int sample, output bit [31:0] value);
    reg_wr(REG_CAP_INDEX, {15'h0, observation, 6'h0, sample[9:0]});
    reg_rd(REG_CAP_DATA, value);
  endtask

  // Reads a spread of samples of both captures, finds them in the bench's own records of
  // lane L's input and of the words sent on obs_data, and fills the model from those records.
  int silent_samples;
  int capture_start;
  bit check_true_lag = 0;
  int true_lag;

  task automatic read_captures(output bit found);
    int picks [$];
    bit [31:0] ref_read [int];
    bit [31:0] obs_read [int];
    int ref_start;
    int obs_start;
    found = 0;
    for (int i = 0; i < 4; i++)
      picks.push_back(i);
    for (int i = 4; i < 1020; i += 41)
      picks.push_back(i);
    for (int i = 1020; i < 1024; i++)
      picks.push_back(i);
    foreach (picks[i]) begin
      bit [31:0] value;
      read_capture(0, picks[i], value);
      ref_read[picks[i]] = value;
      read_capture(1, picks[i], value);
      obs_read[picks[i]] = value;
    end

    ref_start = -1;
    for (int start = train_sub_mark; start + 1024 <= stream[train_lane].produced(); start++) begin
      bit match;
      match = 1;
      foreach (picks[i])
        if (stream[train_lane].sample(start + picks[i]) != ref_read[picks[i]]) begin
          match = 0;
          break;
        end
      if (match) begin
        ref_start = start;
        break;
      end
    end
    capture_start = ref_start;
    if (ref_start < 0) begin
      bench_error($sformatf("training: reference capture is not 1024 consecutive inputs of lane %0d (sample 0 reads %s)",
                            train_lane, hex_word(ref_read[0])));
      return;
    end

    obs_start = -1;
    for (int start = train_sent_mark; start + 512 <= obs_sent.size(); start++) begin
      bit match;
      match = 1;
      foreach (picks[i]) begin
        bit [55:0] word;
        bit [27:0] sample;
        word = obs_sent[start + picks[i] / 2];
        sample = picks[i] % 2 == 0 ? word[27:0] : word[55:28];
        if (pack(obs_re(sample), obs_im(sample)) != obs_read[picks[i]]) begin
          match = 0;
          break;
        end
      end
      if (match) begin
        obs_start = start;
        break;
      end
    end
    if (obs_start < 0) begin
      bench_error($sformatf("training: observation capture is not 512 consecutive obs_data words (sample 0 reads %s)",
                            hex_word(obs_read[0])));
      return;
    end

    training = new();
    training.set_config(train_config);
    for (int n = 0; n < 1024; n++) begin
      bit [31:0] word;
      bit [55:0] obs_word;
      bit [27:0] sample;
      word = stream[train_lane].sample(ref_start + n);
      training.ref_re[n] = word_re(word);
      training.ref_im[n] = word_im(word);
      obs_word = obs_sent[obs_start + n / 2];
      sample = n % 2 == 0 ? obs_word[27:0] : obs_word[55:28];
      training.obs_re[n] = obs_re(sample);
      training.obs_im[n] = obs_im(sample);
    end
    silent_samples = 0;
    for (int n = 0; n < 1024; n++)
      if (magnitude(training.obs_re[n]) <= 1 && magnitude(training.obs_im[n]) <= 1)
        silent_samples++;
    $display("training: lane %0d reference starts at input %0d, observation at word %0d (%0d words after START), %0d quiet samples",
             train_lane, ref_start, obs_start, obs_start - train_sent_mark, silent_samples);

    // True lag. In pass-through lane output j carries input j - 1, so observation sample i lines up
    // with reference sample n where its origin is ref_start + n + 1.
    if (check_true_lag) begin
      int origin;
      origin = obs_sent_origin[2 * obs_start];
      for (int n = 1; n < 1024; n++)
        if (obs_sent_origin[2 * obs_start + n] != origin + n) begin
          bench_error($sformatf("training: observation sample %0d comes from lane output %0d, not %0d",
                                n, obs_sent_origin[2 * obs_start + n], origin + n));
          break;
        end
      true_lag = ref_start + 1 - origin - training.offset;
    end
    found = 1;
  endtask

  // A CAP_DATA read while the engine runs. The port then stays quiet, so that the read is the
  // last access the block has seen, until the training must be over by the bench's own limit.
  int engine_read_sample = -1;
  bit [31:0] engine_read_value;

  task automatic read_during_engine(int sample);
    bit [31:0] status;
    real limit_ns;
    real since;
    int taps;
    taps = train_config[6:4];
    if (taps == 0 || taps > TAPS)
      taps = TAPS;
    limit_ns = 1.25 * (9 * 256 + (1024 - taps) * (2 * taps + 8)) * core_period();
    since = $realtime;
    read_capture(0, sample, engine_read_value);
    engine_read_sample = sample;
    if (host_ack_ns > 16.0 * core_period() + 0.01)
      bench_error($sformatf("training: CAP_DATA read during the engine acknowledged after %0.1f core cycles, limit 16",
                            host_ack_ns / core_period()));
    #(limit_ns);
    read_status(status);
    if (status[ST_TRAIN_BUSY])
      bench_error($sformatf("training: still busy %0.0f ns after the captures with the register port quiet (STATUS 0x%08h)",
                            $realtime - since, status));
  endtask

  // cause 0 means a normal end with a commit
  task automatic finish_training(int cause);
    bit [31:0] status;
    bit found;
    real give_up;
    give_up = $realtime + 60000.0;
    forever begin
      read_status(status);
      if (!status[ST_TRAIN_BUSY])
        break;
      if ($realtime > give_up) begin
        bench_error($sformatf("training: still busy after 60 us (STATUS 0x%08h)", status));
        finish_run();
      end
      #(400.0);
    end

    for (int i = 0; i < 2; i++)
      train_events[i].high = stream[train_lane].produced();

    if (cause != 0) begin
      if (!status[ST_TRAIN_ABORTED] || status[ST_TRAIN_DONE] || status[11:9] != cause)
        bench_error($sformatf("training: expected an abort with cause %0d, STATUS 0x%08h (done %0d, aborted %0d, cause %0d)",
                              cause, status, status[ST_TRAIN_DONE], status[ST_TRAIN_ABORTED], status[11:9]));
      for (int i = 0; i < stream[train_lane].events.size(); i++)
        if (stream[train_lane].events[i] == train_events[2]) begin
          stream[train_lane].events.delete(i);
          break;
        end
      stream[train_lane].release_hold();
      if (library_written[train_set])
        check_set(train_set, "library after an aborted training");
      clear_flags();
      last_abort_cause = cause;
      check_abort_cause("after CLEAR_FLAGS");
      train_captured = 0;
      return;
    end

    if (!status[ST_TRAIN_DONE] || status[ST_TRAIN_ABORTED])
      bench_error($sformatf("training: expected TRAIN_DONE, STATUS 0x%08h (cause %0d)", status, status[11:9]));
    reg_rd(REG_NLMS_CYCLES, status);
    nlms_cycles = status[7:0];
    read_status(status);

    read_captures(found);
    if (!found) begin
      stream[train_lane].broken = 1;
      return;
    end
    if (engine_read_sample >= 0) begin
      bit [31:0] expected;
      expected = stream[train_lane].sample(capture_start + engine_read_sample);
      if (engine_read_value != expected)
        bench_error($sformatf("training: CAP_DATA read during the engine gives %s for reference sample %0d, the capture holds %s",
                              hex_word(engine_read_value), engine_read_sample, hex_word(expected)));
      engine_read_sample = -1;
    end
    training.run();
    $display("training: model lag %0d, k %0d, taps %s %s %s %s; DUT lag %0d, k %0d, NLMS_CYCLES %0d",
             training.lag, training.norm, hex_word(training.result[0]), hex_word(training.result[1]),
             hex_word(training.result[2]), hex_word(training.result[3]),
             $signed(status[27:24]), $signed(status[19:16]), nlms_cycles);
    if ($signed(status[27:24]) != training.lag)
      bench_error($sformatf("training: STATUS lag %0d, model %0d", $signed(status[27:24]), training.lag));
    if (check_true_lag) begin
      $display("training: true lag %0d", true_lag);
      if ($signed(status[27:24]) != true_lag)
        bench_error($sformatf("training: lag %0d picked, true lag %0d", $signed(status[27:24]), true_lag));
    end
    if ($signed(status[19:16]) != training.norm)
      bench_error($sformatf("training: STATUS k %0d, model %0d", $signed(status[19:16]), training.norm));
    for (int t = 0; t < 6; t++) begin
      bit [31:0] value;
      reg_rd(REG_RESULT_TAP + t, value);
      if (value != training.result[t])
        bench_error($sformatf("training: RESULT_TAP %0d reads %s, model %s", t, hex_word(value), hex_word(training.result[t])));
    end

    for (int t = 0; t < 6; t++)
      train_events[2].taps[t] = training.result[t];
    train_events[2].start = UNITY;
    train_events[2].known = 1;
    train_events[2].high = stream[train_lane].produced();
    stream[train_lane].release_hold();

    if (train_config[24]) begin
      for (int t = 0; t < 6; t++)
        tap_library[train_set][t] = t < TAPS ? training.result[t] : 32'h0;
      if (TAPS < 6)
        tap_library[train_set][TAPS] = UNITY;
      library_written[train_set] = 1;
    end
    if (library_written[train_set])
      check_set(train_set, "library after training");
    clear_flags();
    check_abort_cause("after a normal end");
    train_captured = 0;
  endtask

  // The cause field holds the last abort's cause until the next abort or a core reset.
  task automatic check_abort_cause(string what);
    bit [31:0] status;
    read_status(status);
    if (status[11:9] != last_abort_cause || status[ST_TRAIN_ABORTED] || status[ST_TRAIN_DONE])
      bench_error($sformatf("training: STATUS 0x%08h %s, expected abort cause %0d with the flags clear",
                            status, what, last_abort_cause));
  endtask

  // Trim level and phase against the lane input delayed by the main tap, over a window of
  // samples that all used one set (R1 and the second review's case 5).
  task automatic check_level(int lane, int first, int count);
    real power_out;
    real power_in;
    real corr_re;
    real corr_im;
    real level_db;
    real phase_deg;
    int delay;
    bit [31:0] taps [6];
    for (int t = 0; t < 6; t++)
      taps[t] = stream[lane].active_tap(t);
    delay = main_tap(taps);
    if (first + count > stream[lane].out_log.size()) begin
      bench_error($sformatf("level check: lane %0d has only %0d outputs", lane, stream[lane].out_log.size()));
      return;
    end
    power_out = 0.0;
    power_in = 0.0;
    corr_re = 0.0;
    corr_im = 0.0;
    for (int n = first; n < first + count; n++) begin
      real o_re, o_im, r_re, r_im;
      o_re = word_re(stream[lane].out_log[n]);
      o_im = word_im(stream[lane].out_log[n]);
      r_re = word_re(stream[lane].sample(n - delay));
      r_im = word_im(stream[lane].sample(n - delay));
      power_out += o_re * o_re + o_im * o_im;
      power_in += r_re * r_re + r_im * r_im;
      corr_re += o_re * r_re + o_im * r_im;
      corr_im += o_im * r_re - o_re * r_im;
    end
    level_db = 10.0 * $log10(power_out / power_in);
    phase_deg = $atan2(corr_im, corr_re) * 180.0 / 3.14159265358979;
    $display("level: lane %0d, main tap %0d, output %0.3f dB against its input, phase %0.2f deg",
             lane, delay, level_db, phase_deg);
    if (level_db > 0.1 || level_db < -0.1)
      bench_error($sformatf("level: lane %0d output is %0.3f dB from its input, limit 0.1 dB", lane, level_db));
    // The specification gives no phase figure. The loop's dead band is 1.8 deg, and with the
    // half-sample set of lane 1 the block correlation is weak enough to dither about 3 deg.
    if (phase_deg > 5.0 || phase_deg < -5.0)
      bench_error($sformatf("level: lane %0d output phase is %0.2f deg from its input, limit 5 deg", lane, phase_deg));
  endtask

  // Core reset in mid-traffic. A request is held during the reset, another one rises in
  // the first core cycle after rst_n does, and frames keep coming throughout.

  bit [31:0] first_value;
  bit first_read_done;

  task automatic core_reset_in_traffic(int length, int pin_during = -1);
    real asserted_at;

    // the reset lands while ack is high, which must drop ack at once
    reg_write = 0;
    reg_addr = REG_ID;
    #(2.0);
    reg_req = 1;
    wait (reg_ack === 1'b1);
    #(random.unit() * core_period());
    rst_n = 0;
    core_in_reset = 1;
    asserted_at = $realtime;
    #(output_delay_ns);
    if (reg_ack !== 1'b0)
      bench_error("core reset: reg_ack did not fall at once when the reset asserted during an access");
    reg_req = 0;

    // every lane_valid is low within two lane output clock periods
    #(asserted_at + 2.0 * (lanes_narrow ? period_b : period_a) + 0.01 - $realtime);
    core_quiet = 1;
    core_cycles(length);

    // The pin may move while the core is in reset: the mux follows it, and no switch follows the release
    if (pin_during >= 0) begin
      mode_narrow = pin_during;
      period_obs = pin_during ? 2.0 * period_b : 2.0 * period_a;
      bench_narrow = pin_during;
      lanes_narrow = pin_during;
      core_cycles(20);
    end

    reg_write = 0;
    reg_addr = REG_ID;
    reg_req = 1;
    core_cycles(8);
    if (reg_ack !== 1'b0)
      bench_error("core reset: reg_ack not low while req is held during the reset");
    reg_req = 0;
    core_cycles(2);

    if (bench_narrow)
      @(negedge clk_b);
    else
      @(negedge clk_a);
    host_first_cycle = 1;
    first_read_done = 0;
    // A flag rather than wait fork, which the simulator's split C++ cannot compile here
    fork
      begin
        reg_rd(REG_STATUS, first_value);
        first_read_done = 1;
      end
    join_none
    #(3.0);
    rst_n = 1;
    core_in_reset = 0;
    core_quiet = 0;
    frontend.clear();
    frame_count = 0;
    ignored_edges = 2;
    for (int k = 0; k < 8; k++) begin
      stream[k].start_epoch();
      underflow_min[k] = 0;
      underflow_max[k] = 0;
      drops_expected[k] = -1;
    end
    band_now = 0;
    last_abort_cause = 0;
    wait (first_read_done);
    if (first_value[11:0] != (bench_narrow ? 32'h10 : 32'h0))
      bench_error($sformatf("core reset: first access reads STATUS 0x%08h, expected READY low and MODE %0d",
                            first_value, bench_narrow));
  endtask

  // A core reset that meets a mode switch in its drain ends the switch. The block leaves the reset
  // in the pin's mode with no switch pending and READY low.
  task automatic core_reset_during_switch(bit narrow);
    traffic_on = 0;
    core_cycles(2);
    core_negedge();
    mode_narrow = narrow;
    period_obs = narrow ? 2.0 * period_b : 2.0 * period_a;
    core_cycles(20);
    rst_n = 0;
    core_in_reset = 1;
    #(2.0 * (lanes_narrow ? period_b : period_a) + 0.01);
    core_quiet = 1;
    bench_narrow = narrow;
    lanes_narrow = narrow;
    core_cycles(30);
    core_negedge();
    rst_n = 1;
    core_in_reset = 0;
    core_quiet = 0;
    frontend.clear();
    frame_count = 0;
    ignored_edges = 2;
    for (int k = 0; k < 8; k++) begin
      stream[k].start_epoch();
      underflow_min[k] = 0;
      underflow_max[k] = 0;
      drops_expected[k] = -1;
      lane_started[k] = 0;
    end
    band_now = 0;
    last_abort_cause = 0;
    core_cycles(10);
    expect_reg(REG_STATUS, 32'h0000_0FFF, narrow ? 32'h10 : 32'h0, "STATUS after a core reset that met a mode switch");
    core_cycles(200);
    expect_reg(REG_STATUS, 32'h0000_0FFF, narrow ? 32'h10 : 32'h0, "STATUS 200 core cycles after that reset");
  endtask

  // Core reset with traffic stopped and every lane drained
  task automatic core_reset_idle();
    core_negedge();
    rst_n = 0;
    core_in_reset = 1;
    core_cycles(4);
    core_negedge();
    rst_n = 1;
    core_in_reset = 0;
    frontend.clear();
    frame_count = 0;
    ignored_edges = 2;
    for (int k = 0; k < 8; k++) begin
      stream[k].start_epoch();
      underflow_min[k] = 0;
      underflow_max[k] = 0;
      drops_expected[k] = 0;
    end
    band_now = 0;
    last_abort_cause = 0;
    core_cycles(3);
  endtask

  // The first RELOAD after a core reset, with back-to-back STATUS reads from its ack until READY, which
  // start one core cycle later in each try. The library keeps its sets through the reset.
  task automatic reload_after_reset_sweep(bit narrow, int band);
    bit [31:0] status;
    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
      core_reset_idle();
      reg_wr(REG_BAND, band);
      band_now = band;
      for (int k = 0; k < 8; k++)
        commit_event(stream[k].add_boundary_event(EV_COMMIT), set_index(k, narrow, band));
      reg_wr(REG_CONTROL, CONTROL_RELOAD);
      core_cycles(delay);
      read_status_until(ST_READY, 1, 0, 2000.0, "reload after a core reset", status);
    end
    check_sweep("reload after a core reset");
  endtask

  task automatic after_core_reset_checks();
    expect_reg(REG_BAND, 32'hFFFF_FFFF, 32'h0, "BAND after core reset");
    expect_reg(REG_MUTE, 32'hFFFF_FFFF, 32'h0, "MUTE after core reset");
    expect_reg(REG_TRAIN_CFG, 32'hFFFF_FFFF, 32'h0, "TRAIN_CFG after core reset");
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after core reset");
    for (int k = 0; k < 8; k++) begin
      bit [31:0] value;
      reg_rd(REG_LANE_COUNT + k, value);
      if (value != 0)
        bench_error($sformatf("core reset: lane %0d LANE_COUNT reads 0x%08h right after the reset", k, value));
      reg_rd(REG_LANE_DROP + k, value);
      if (value != 0)
        bench_error($sformatf("core reset: lane %0d drop count %0d right after the reset", k, value));
      drops_expected[k] = -1;
    end
  endtask

  // Core reset pulses shorter than a core period in full traffic. Each falls offsets[i] ns after a rising core
  // edge and rises before the next one, so that no rising edge samples rst_n low. Before each pulse BAND,
  // TRAIN_CFG and MUTE are written and the lanes reloaded, so that every value read afterwards has to change.
  task automatic short_core_resets(real offsets [5], real widths [5]);
    for (int i = 0; i < 5; i++) begin
      string mode_name;
      string what;

      // off the reset values
      set_band(3);
      reg_wr(REG_TRAIN_CFG, 32'h0102_0413);
      set_mute(8'h01 << i);
      reload(bench_narrow, 3, 1);

      // pulse between two rising edges
      core_cycles(1);
      #(offsets[i]);
      rst_n = 0;
      core_in_reset = 1;
      #(widths[i]);
      rst_n = 1;
      core_in_reset = 0;
      frontend.clear();
      frame_count = 0;
      ignored_edges = 2;
      for (int k = 0; k < 8; k++) begin
        stream[k].start_epoch();
        underflow_min[k] = 0;
        underflow_max[k] = 0;
        drops_expected[k] = 0;
      end
      band_now = 0;
      last_abort_cause = 0;

      // reset values, the first request about four core cycles after the release
      core_cycles(2);
      mode_name = bench_narrow ? "narrow" : "wide";
      what = $sformatf("short core reset, %s mode, %0.0f ps after a core edge for %0.0f ps", mode_name,
                       1000.0 * offsets[i], 1000.0 * widths[i]);
      expect_reg(REG_STATUS, 32'hFFFF_FFFF, bench_narrow ? 32'h10 : 32'h0, {what, ", STATUS"});
      expect_reg(REG_BAND, 32'hFFFF_FFFF, 32'h0, {what, ", BAND"});
      expect_reg(REG_TRAIN_CFG, 32'hFFFF_FFFF, 32'h0, {what, ", TRAIN_CFG"});
      expect_reg(REG_MUTE, 32'hFFFF_FFFF, 32'h0, {what, ", MUTE"});
      for (int k = 0; k < 8; k++) begin
        bit [31:0] value;
        reg_rd(REG_LANE_COUNT + k, value);
        if (value != 0)
          bench_error($sformatf("%s: lane %0d LANE_COUNT reads 0x%08h, expected 0", what, k, value));
        reg_rd(REG_LANE_DROP + k, value);
        if (value != 0)
          bench_error($sformatf("%s: lane %0d LANE_DROP reads 0x%08h, expected 0", what, k, value));
      end
    end
  endtask

  // Reset values, unnamed bits, read-only registers and unlisted addresses
  task automatic check_register_map();
    bit [9:0] unlisted [7];
    unlisted = '{10'h00B, 10'h00F, 10'h016, 10'h01F, 10'h030, 10'h100, 10'h3FF};
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reads 0");
    expect_reg(REG_NLMS_CYCLES, 32'hFFFF_FFFF, 32'h0, "NLMS_CYCLES after reset");
    expect_reg(REG_LIB_INDEX, 32'hFFFF_FFFF, 32'h0, "LIB_INDEX after reset");
    expect_reg(REG_CAP_INDEX, 32'hFFFF_FFFF, 32'h0, "CAP_INDEX after reset");
    for (int t = 0; t < 6; t++)
      expect_reg(REG_RESULT_TAP + t, 32'hFFFF_FFFF, 32'h0, "RESULT_TAP after reset");
    foreach (unlisted[i]) begin
      reg_wr(unlisted[i], random.next());
      expect_reg(unlisted[i], 32'hFFFF_FFFF, 32'h0, "unlisted address");
    end
    reg_wr(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_wr(REG_NLMS_CYCLES, 32'hFF);
    expect_reg(REG_NLMS_CYCLES, 32'hFFFF_FFFF, 32'h0, "NLMS_CYCLES after a write");
    reg_wr(REG_RESULT_TAP, 32'h1234_5678);
    expect_reg(REG_RESULT_TAP, 32'hFFFF_FFFF, 32'h0, "RESULT_TAP after a write");
    reg_wr(REG_TRAIN_CFG, 32'hFFFF_FFFF);
    expect_reg(REG_TRAIN_CFG, 32'hFFFF_FFFF, 32'h01FF_0F77, "TRAIN_CFG unnamed bits");
    reg_wr(REG_TRAIN_CFG, 32'h0);
    reg_wr(REG_BAND, 32'hFFFF_FFF5);
    expect_reg(REG_BAND, 32'hFFFF_FFFF, 32'h5, "BAND unnamed bits");
    reg_wr(REG_BAND, band_now);
    reg_wr(REG_CAP_INDEX, 32'hFFFF_FFFF);
    expect_reg(REG_CAP_INDEX, 32'hFFFF_FFFF, 32'h0001_03FF, "CAP_INDEX unnamed bits");
    reg_wr(REG_CAP_INDEX, 32'h0);
    reg_wr(REG_LIB_INDEX, 32'hFFFF_FFFF);
    expect_reg(REG_LIB_INDEX, 32'hFFFF_FFFF, 32'h0000_07FF, "LIB_INDEX unnamed bits");
    for (int word = 6; word < 8; word++) begin
      reg_wr(REG_LIB_INDEX, {21'h0, word[2:0], 8'h07});
      reg_wr(REG_LIB_DATA, 32'hDEAD_BEEF);
      expect_reg(REG_LIB_DATA, 32'hFFFF_FFFF, 32'h0, "LIB_DATA word 6 or 7");
    end
    reg_wr(REG_LIB_INDEX, 32'h0);
  endtask

  // Mode change with in_valid low for one cycle before the pin moves (case 4). Options: a RELOAD
  // still running when the pin moves, a BAND write and library reads while the switch runs, or
  // a START raised start_offset core cycles before the pin moves.
  localparam int NO_RACE = 99;

  bit [31:0] switch_status;
  bit switch_refuse;

  function automatic void pin_change(bit narrow, int band);
    mode_narrow = narrow;
    period_obs = narrow ? 2.0 * period_b : 2.0 * period_a;
    for (int k = 0; k < 8; k++) begin
      lane_event item;
      void'(stream[k].add_boundary_event(EV_FLUSH));
      item = stream[k].add_boundary_event(EV_COMMIT);
      commit_event(item, set_index(k, narrow, band));
    end
    frontend.clear();
    frame_count = 0;
  endfunction

  task automatic core_negedge();
    if (bench_narrow)
      @(negedge clk_b);
    else
      @(negedge clk_a);
  endtask

  task automatic switch_mode(bit narrow, bit refuse_start, bit with_reload = 0, int new_band = -1,
                             int start_offset = NO_RACE, int lane_in_reset = -1);
    bit [31:0] status;
    int band;
    band = new_band >= 0 ? new_band : band_now;
    traffic_on = 0;
    core_cycles(2);

    // a lane held in reset from before the pin moves until after READY
    if (lane_in_reset >= 0) begin
      lane_output_negedge(lane_in_reset);
      #(0.05);
      lane_rst_n[lane_in_reset] = 0;
      lane_quiet[lane_in_reset] = 1;
      stream[lane_in_reset].lane_reset_mark();
      #(0.001);
      if (lane_valid[lane_in_reset] !== 1'b0)
        bench_error($sformatf("lane reset: lane_valid[%0d] did not fall at once", lane_in_reset));
    end

    if (with_reload) begin
      for (int k = 0; k < 8; k++) begin
        lane_event item;
        item = stream[k].add_boundary_event(EV_COMMIT);
        commit_event(item, set_index(k, bench_narrow, band_now));
      end
      reg_wr(REG_CONTROL, CONTROL_RELOAD);
    end

    if (start_offset == NO_RACE) begin
      core_negedge();
      pin_change(narrow, band);
    end else
      start_meets_pin(narrow, band, start_offset);

    // frames during the drain, and a START, are both to be ignored
    switch_refuse = refuse_start;
    fork
      begin
        core_cycles(8);
        switch_frames = 1;
        core_cycles(30);
        switch_frames = 0;
      end
      begin
        read_status(switch_status);
        if (!switch_status[ST_SWITCH_PENDING] || switch_status[ST_READY])
          bench_error($sformatf("mode switch: STATUS 0x%08h soon after the pin changed, expected SWITCH_PENDING and not READY",
                                switch_status));
        if (with_reload && !switch_status[ST_RELOAD_BUSY])
          bench_error($sformatf("mode switch: STATUS 0x%08h, expected the RELOAD still running when the switch began",
                                switch_status));
        if (switch_refuse) begin
          reg_wr(REG_CONTROL, CONTROL_START);
          read_status(switch_status);
          if (!switch_status[ST_START_REFUSED] || switch_status[ST_TRAIN_BUSY])
            bench_error($sformatf("mode switch: START during SWITCH_PENDING not refused (STATUS 0x%08h)", switch_status));
        end

        // A BAND write acknowledged before the switch's reload starts selects the sets it loads
        if (new_band >= 0) begin
          reg_wr(REG_BAND, new_band);
          band_now = new_band;
          read_status(switch_status);
          if (!switch_status[ST_SWITCH_PENDING] || switch_status[ST_RELOAD_BUSY] || switch_status[ST_MODE] == narrow)
            bench_error($sformatf("mode switch: STATUS 0x%08h after the BAND write, expected the switch in its drain",
                                  switch_status));
          check_set(set_index(2, narrow, new_band), "library read during a mode switch");
        end
      end
    join

    wait_status(ST_READY, 1, 10000.0, "mode switch");
    read_status(status);
    if (status[ST_SWITCH_PENDING] || status[ST_MODE] != narrow)
      bench_error($sformatf("mode switch: STATUS 0x%08h after READY", status));
    for (int k = 0; k < 8; k++) begin
      if (k != lane_in_reset)
        stream[k].drained();
      if (lane_started[k]) begin
        underflow_min[k]++;
        underflow_max[k]++;
        lane_started[k] = 0;
      end
    end
    bench_narrow = narrow;
    lanes_narrow = narrow;

    if (lane_in_reset >= 0) begin
      lane_cycles(lane_in_reset, 20);
      lane_output_negedge(lane_in_reset);
      lane_rst_n[lane_in_reset] = 1;
      lane_quiet[lane_in_reset] = 0;
      drops_expected[lane_in_reset] = -1;
      underflow_max[lane_in_reset] += 1;
    end
  endtask

  task automatic lane_output_negedge(int lane);
    if (lanes_narrow)
      @(negedge clk_b);
    else
      @(negedge lane_clock[lane]);
  endtask

  // A START raised on the port start_offset core cycles before the pin moves, with the datapath
  // empty. Whichever comes first, a STATUS read after its ack must show the START refused, the
  // training busy, or the training aborted by the switch (cause 1).
  task automatic start_meets_pin(bit narrow, int band, int start_offset);
    bit [31:0] status;
    int request_at;
    int pin_at;
    core_cycles(40);
    reg_write = 1;
    reg_addr = REG_CONTROL;
    reg_wdata = CONTROL_START;
    core_cycles(4);
    request_at = start_offset < 0 ? -start_offset : 0;
    pin_at = start_offset > 0 ? start_offset : 0;
    for (int i = 0; i <= request_at || i <= pin_at; i++) begin
      core_negedge();
      if (i == request_at)
        reg_req = 1;
      if (i == pin_at)
        pin_change(narrow, band);
    end
    wait (reg_ack === 1'b1);
    #(0.01);
    reg_req = 0;
    wait (reg_ack === 1'b0);
    read_status(status);
    $display("mode switch: START %0d core cycles before the pin, STATUS 0x%08h", start_offset, status);
    if (!status[ST_START_REFUSED] && !status[ST_TRAIN_BUSY] && !(status[ST_TRAIN_ABORTED] && status[11:9] == 1))
      bench_error($sformatf("mode switch: START %0d core cycles before the pin left no trace, STATUS 0x%08h",
                            start_offset, status));
    if (status[ST_TRAIN_ABORTED])
      last_abort_cause = status[11:9];
  endtask

  task automatic library_during_reload(int index, bit [31:0] word);
    bit [31:0] status;
    for (int k = 0; k < 8; k++) begin
      lane_event item;
      item = stream[k].add_boundary_event(EV_COMMIT);
      commit_event(item, set_index(k, bench_narrow, band_now));
    end
    reg_wr(REG_LIB_INDEX, {24'h0, index[7:0]});
    reg_wr(REG_CONTROL, CONTROL_RELOAD);
    reg_wr(REG_LIB_DATA, word);
    read_status(status);
    if (status[ST_RELOAD_BUSY] || !status[ST_READY])
      bench_error($sformatf("library: LIB_DATA write acknowledged during a reload (STATUS 0x%08h)", status));
    tap_library[index][0] = word;
    check_set(index, "library after a write that met a reload");
  endtask

  // Lane reset in full traffic. It asserts just after the bench has sampled the output
  // register, so every word that the lane loses was still in its FIFO or was dropped.
  int reset_index [8];
  int reset_outputs [8];
  int reset_length [8];

  task automatic pulse_lane_reset(int lane, int length);
    @(negedge lane_clock[lane]);
    #(0.05);
    reset_index[lane] = stream[lane].agreed_index();
    reset_outputs[lane] = stream[lane].out_log.size();
    reset_length[lane] = length;
    lane_rst_n[lane] = 0;
    lane_quiet[lane] = 1;
    stream[lane].lane_reset_mark();
    #(0.001);
    if (lane_valid[lane] !== 1'b0)
      bench_error($sformatf("lane reset: lane_valid[%0d] did not fall at once", lane));
    lane_cycles(lane, length);
    @(negedge lane_clock[lane]);
    lane_rst_n[lane] = 1;
    lane_quiet[lane] = 0;
  endtask

  task automatic lane_output_posedge(int lane);
    if (lanes_narrow)
      @(posedge clk_b);
    else
      @(posedge lane_clock[lane]);
  endtask

  // A lane reset that falls offset ns after a rising edge of the lane's output clock and lasts width ns,
  // which may end before the next edge, so that no edge samples it low.
  task automatic short_lane_reset(int lane, real offset, real width);
    lane_cycles(lane, 3 * lane);
    lane_output_posedge(lane);
    #(offset);
    reset_index[lane] = stream[lane].agreed_index();
    reset_outputs[lane] = stream[lane].out_log.size();
    reset_length[lane] = 1;
    lane_rst_n[lane] = 0;
    lane_quiet[lane] = 1;
    stream[lane].lane_reset_mark();
    #(0.001);
    if (lane_valid[lane] !== 1'b0)
      bench_error($sformatf("lane reset: lane_valid[%0d] did not fall at once", lane));
    #(width - 0.001);
    lane_rst_n[lane] = 1;
    lane_quiet[lane] = 0;
  endtask

  // Short resets of every lane in steady traffic, each lane at its own offset from the clock edge and its
  // own width, with one pulse across a rising edge and one of two periods. Lane k's reset comes 3k lane
  // clocks after lane 0's, so that the resets meet the FIFO pointers at 24 different positions.
  task automatic short_lane_resets(real offsets [8], real widths [8]);
    for (int k = 0; k < 8; k++)
      reg_wr(REG_LANE_DROP + k, 32'h0);
    fork
      short_lane_reset(0, offsets[0], widths[0]);
      short_lane_reset(1, offsets[1], widths[1]);
      short_lane_reset(2, offsets[2], widths[2]);
      short_lane_reset(3, offsets[3], widths[3]);
      short_lane_reset(4, offsets[4], widths[4]);
      short_lane_reset(5, offsets[5], widths[5]);
      short_lane_reset(6, offsets[6], widths[6]);
      short_lane_reset(7, offsets[7], widths[7]);
    join
    run_frames(200);
    for (int k = 0; k < 8; k++)
      check_lane_drops(k);
  endtask

  task automatic check_lane_drops(int lane);
    int length;
    int after_index;
    int skipped;
    bit [31:0] drops;
    length = reset_length[lane];
    after_index = stream[lane].agreed_index();
    skipped = (after_index - reset_index[lane]) - (stream[lane].out_log.size() - reset_outputs[lane]);
    reg_rd(REG_LANE_DROP + lane, drops);
    $display("lane reset: lane %0d held for %0d lane clocks lost %0d samples, LANE_DROP reads %0d",
             lane, length, skipped, drops);
    if (int'(drops) < length - 4 || int'(drops) > length + 10)
      bench_error($sformatf("lane reset: lane %0d counts %0d drops for a reset of %0d lane clocks in full traffic",
                            lane, drops, length));
    if (reset_index[lane] < 0 || after_index < 0)
      bench_error($sformatf("lane reset: lane %0d stream position is not resolved", lane));
    else if (skipped < int'(drops) || skipped > int'(drops) + 20)
      bench_error($sformatf("lane reset: lane %0d lost %0d samples but counts %0d drops", lane, skipped, drops));
    drops_expected[lane] = drops;
    underflow_max[lane] += 1;
  endtask

  // Runs

  task automatic run_workload();
    int lowest;
    set_band(3);
    load_library(0, 3);
    load_library(0, 5);
    reload(0, 3, 0);
    set_channel(2, 3, 0.8, 35.0, 0.25);
    check_true_lag = 1;
    start_traffic();

    run_frames(300);
    rate_window = 1;
    lane_cycles(0, 1200);
    lowest = 1000;
    for (int k = 0; k < 8; k++) begin
      if (rate_cycles[k] < 1000)
        bench_error($sformatf("rate: lane %0d counted only %0d lane clocks", k, rate_cycles[k]));
      if (rate_valid[k] < lowest)
        lowest = rate_valid[k];
    end
    rate_window = 0;
    $display("FIGURE lane_samples_per_kcycle %0d", lowest);

    run_frames(2200);
    for (int k = 0; k < 8; k++)
      check_level(k, 1200, 2400);

    set_mute(8'h01);
    run_frames(100);
    set_mute(8'h00);
    run_frames(100);
    set_band(5);
    reload(0, 5, 1);
    run_frames(300);

    // A reload and new settings during the captures: lane 2 keeps the reloaded set unused
    // until the trained one replaces it, and the training keeps what it latched.
    start_training(2, 4, 4, 25, 1);
    run_frames(300);
    set_band(3);
    reload(0, 3, 1);
    reg_wr(REG_TRAIN_CFG, 32'h0003_0625);
    writes_during_training();
    wait_captures();

    // a reload after the captures changes lane 2's set in use until the trained commit
    reload(0, 3, 1);
    read_during_engine(45);
    finish_training(0);
    expect_reg(REG_TRAIN_CFG, 32'hFFFF_FFFF, 32'h0003_0625, "TRAIN_CFG written during a training");
    run_frames(400);
    if (nlms_cycles > 0)
      $display("FIGURE nlms_cycles %0d", nlms_cycles);
    drain();
    check_counters("workload end");
  endtask

  // Writes that meet a busy training. A START is refused, its flag survives the CLEAR_FLAGS of
  // the same write, and it leaves the training's settings alone, a host write to the set that the training will write is performed at once and then
  // overwritten by the trained set, and a mute of another lane acts as in traffic.
  task automatic writes_during_training();
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] word;
    reg_wr(REG_CONTROL, CONTROL_CLEAR | CONTROL_START);
    read_status(status);
    if (!status[ST_START_REFUSED] || !status[ST_TRAIN_BUSY])
      bench_error($sformatf("training: START with CLEAR_FLAGS during a training not refused, or the refusal cleared (STATUS 0x%08h)",
                            status));
    clear_flags();

    word = q14(0.25, -0.125);
    reg_wr(REG_LIB_INDEX, {24'h0, train_set[7:0]});
    reg_wr(REG_LIB_DATA, word);
    tap_library[train_set][0] = word;
    reg_rd(REG_LIB_DATA, value);
    if (value != word)
      bench_error($sformatf("training: LIB_DATA write during a training reads back %s, expected %s",
                            hex_word(value), hex_word(word)));

    set_mute(8'h20);
    run_frames(20);
    set_mute(8'h00);
  endtask

  task automatic run_narrow();
    set_band(2);
    load_library(1, 2);
    reload(1, 2, 0);
    gap_percent = 4;
    gap_max = 3;
    idle_cycles = 0;
    start_traffic();
    run_frames(1200);
    set_mute(8'h08);
    run_frames(60);
    set_mute(8'h00);
    run_frames(200);
    drain();

    // Full-scale carrier on lane 7, whose set has gain (R13). The reload restarts the trim
    // at 1.5, so both the FIR and the trim saturate until the trim has come down.
    reload(1, 2, 0);
    tone_level = 1900;
    tone_frequency = 7.0 / 8.0 + 0.004;
    noise_level = 120;
    gap_percent = 0;
    start_traffic();
    run_frames(900);
    drain();
    if (saturated_outputs[7] == 0)
      bench_error("narrow: the full-scale carrier never drove lane 7 into saturation");
    $display("narrow: lane 7 gave %0d saturated outputs", saturated_outputs[7]);

    // Lane resets shorter than a core period in steady traffic, then a gap, in which every FIFO must run empty
    tone_level = 0;
    noise_level = 1700;
    start_traffic();
    run_frames(100);
    short_lane_resets('{0.10, 0.10, 0.05, 0.20, 0.30, 0.40, 0.10, 0.10}, '{0.40, 0.52, 0.45, 0.48, 0.50, 0.52, 1.25, 2.08});
    drain();
    allow_gap_underflows();
    check_counters("narrow end");
  endtask

  task automatic run_rst_core();
    set_band(3);
    load_library(0, 3);
    load_library(1, 3);
    reload(0, 3, 0);
    start_traffic();
    run_frames(600);
    core_reset_in_traffic(30);
    after_core_reset_checks();
    check_register_map();
    run_frames(400);
    short_core_resets('{0.05, 0.15, 0.25, 0.40, 0.60}, '{0.60, 0.10, 0.45, 0.30, 0.15});
    drain();
    check_counters("after core reset, wide");
    reload_after_reset_sweep(0, 3);
    set_band(3);
    reload(0, 3, 0);
    start_traffic();
    run_frames(400);

    switch_mode(1, 0);
    start_traffic();
    run_frames(400);
    core_reset_in_traffic(30);
    after_core_reset_checks();
    run_frames(400);
    short_core_resets('{0.05, 0.20, 0.40, 0.55, 0.80}, '{0.60, 0.10, 0.50, 0.35, 0.15});
    drain();
    check_counters("after core reset, narrow");
    set_band(3);
    reload(1, 3, 0);
    start_traffic();
    run_frames(400);

    // the pin moves to wide during a core reset, and back to narrow in a switch's drain before another
    core_reset_in_traffic(30, 0);
    after_core_reset_checks();
    run_frames(200);
    drain();
    set_band(3);
    reload(0, 3, 0);
    start_traffic();
    run_frames(300);
    core_reset_during_switch(1);
    set_band(3);
    reload(1, 3, 0);
    start_traffic();
    run_frames(300);
    drain();
    check_counters("after the resets that met the pin");
  endtask

  task automatic run_rst_obs();
    set_band(3);
    load_library(0, 3);
    reload(0, 3, 0);
    set_channel(4, 2, 0.85, -50.0, 0.2);
    start_traffic();
    run_frames(300);

    // idle observation reset changes nothing
    @(negedge obs_clk);
    obs_rst_n = 0;
    repeat (20) @(posedge obs_clk);
    @(negedge obs_clk);
    obs_rst_n = 1;
    run_frames(100);
    expect_reg(REG_STATUS, 32'h0000_0FFE, 32'h0, "STATUS after an idle observation reset");

    // A START while the observation side is in reset is taken and aborts at once (cause 2)
    @(negedge obs_clk);
    obs_rst_n = 0;
    repeat (4) @(posedge obs_clk);
    start_training(4, 4, 3, 20, 1, 2);
    finish_training(2);
    @(negedge obs_clk);
    obs_rst_n = 1;
    run_frames(100);

    // Observation reset during the captures aborts with cause 2. The loopback keeps
    // sending, so obs_valid is high from the first obs_clk after the release.
    start_training(4, 4, 3, 20, 1);
    run_frames(500);
    @(negedge obs_clk);
    obs_rst_n = 0;
    repeat (10) @(posedge obs_clk);
    @(negedge obs_clk);
    obs_rst_n = 1;
    finish_training(2);
    run_frames(200);

    // a reload with in_valid low brings lane 4 back to a known state
    drain();
    obs_reset_sweep(4);
    reload(0, 3, 0);
    start_traffic();
    run_frames(300);
    drain();
    check_counters("rst_obs end");
    capture_read_reset_sweep();
  endtask

  // A training of lane L aborted by an observation reset in the middle of back-to-back STATUS reads, the
  // reset one core cycle later in each try. Traffic is stopped, so the pass-through and the trim restart
  // fall on the next sample.
  task automatic obs_reset_sweep(int lane);
    bit [31:0] status;
    reg_wr(REG_TRAIN_CFG, {29'h0, lane[2:0]});
    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
      void'(stream[lane].add_boundary_event(EV_BYPASS_ON));
      void'(stream[lane].add_boundary_event(EV_BYPASS_OFF));
      reg_wr(REG_CONTROL, CONTROL_START);
      core_negedge();
      fork
        begin
          core_cycles(SWEEP_CYCLES + delay);
          core_negedge();
          obs_rst_n = 0;
        end
      join_none
      read_status_until(ST_TRAIN_BUSY, 0, 0, 2000.0, "observation reset sweep", status);
      if (!status[ST_TRAIN_ABORTED] || status[11:9] != 2)
        bench_error($sformatf("observation reset sweep: STATUS 0x%08h, expected an abort with cause 2", status));
      repeat (4) @(posedge obs_clk);
      @(negedge obs_clk);
      obs_rst_n = 1;
      clear_flags();
    end
    last_abort_cause = 2;
    check_sweep("observation reset sweep");
  endtask

  // A CAP_DATA read whose request is held through a core reset shorter than a core period, the reset one
  // core cycle later in each try. The request is served again after the reset with CAP_INDEX back at 0,
  // so it must return reference sample 0. Each try first reads an observation sample that differs from
  // it, so that the observation read path holds a word that a stale read would return.
  localparam int HELD_READ_TRIES = 9;

  task automatic capture_read_reset_sweep();
    bit [31:0] first_sample;
    bit [31:0] value;
    int observed;
    int waited;

    read_capture(0, 0, first_sample);
    observed = 0;
    do begin
      observed++;
      read_capture(1, observed, value);
    end while (value == first_sample && observed < 16);
    if (value == first_sample)
      bench_error("held CAP_DATA read: no observation sample differs from reference sample 0");

    for (int delay = 0; delay < HELD_READ_TRIES; delay++) begin
      read_capture(1, observed, value);
      reg_write = 0;
      reg_addr = REG_CAP_DATA;
      #(2.0);
      core_negedge();
      reg_req = 1;
      core_cycles(delay);
      core_negedge();
      #(0.1 * core_period());
      rst_n = 0;
      core_in_reset = 1;
      #(0.2 * core_period());
      rst_n = 1;
      core_in_reset = 0;
      frontend.clear();
      frame_count = 0;
      ignored_edges = 2;
      for (int k = 0; k < 8; k++) begin
        stream[k].start_epoch();
        underflow_min[k] = 0;
        underflow_max[k] = 0;
        drops_expected[k] = 0;
      end
      band_now = 0;
      last_abort_cause = 0;

      // served from the third core edge after the release, then within 16 core cycles
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 19) begin
        core_cycles(1);
        waited++;
      end
      #(0.01);
      if (reg_ack !== 1'b1)
        bench_error($sformatf("held CAP_DATA read, reset %0d cycles after req: no ack 19 core cycles after the reset",
                              delay));
      else if (reg_rdata !== first_sample)
        bench_error($sformatf("held CAP_DATA read, reset %0d cycles after req: reads 0x%08h, expected reference sample 0, 0x%08h",
                              delay, reg_rdata, first_sample));
      reg_req = 0;
      wait (reg_ack === 1'b0);
    end
    $display("held CAP_DATA read: %0d tries, observation sample %0d read before each", HELD_READ_TRIES, observed);
  endtask

  task automatic run_rst_lane();
    bit [31:0] count;
    int before_index [8];
    int before_outputs [8];
    int after_index;
    int skipped;
    set_band(3);
    load_library(0, 3);
    reload(0, 3, 0);
    start_traffic();
    run_frames(400);

    // Lane 6 alone (R5)
    pulse_lane_reset(6, 100);
    run_frames(300);
    check_lane_drops(6);

    // Every other lane together, each for a different time past 128 lane clocks, so that
    // every drop counter carries into its upper byte
    fork
      pulse_lane_reset(0, 130);
      pulse_lane_reset(1, 147);
      pulse_lane_reset(2, 164);
      pulse_lane_reset(3, 181);
      pulse_lane_reset(4, 198);
      pulse_lane_reset(5, 215);
      pulse_lane_reset(7, 249);
    join
    run_frames(300);
    for (int k = 0; k < 8; k++)
      if (k != 6)
        check_lane_drops(k);

    // the short resets of the narrow run, on lane clocks
    short_lane_resets('{0.05, 0.10, 0.10, 0.15, 0.20, 0.25, 0.10, 0.10}, '{0.40, 0.40, 0.52, 0.45, 0.48, 0.52, 1.25, 1.67});

    // Every lane clock stops for 40 cycles in full traffic. Each FIFO fills, and every sample
    // lost after that must be counted as an overflow and nothing else.
    check_counters("rst_lane lane resets");
    for (int k = 0; k < 8; k++) begin
      before_index[k] = stream[k].agreed_index();
      before_outputs[k] = stream[k].out_log.size();
    end
    for (int k = 0; k < 8; k++)
      lane_pause[k] = 1;
    core_cycles(40);
    for (int k = 0; k < 8; k++) begin
      stream[k].allow_drops(40);
      lane_pause[k] = 0;
    end
    run_frames(200);
    for (int k = 0; k < 8; k++) begin
      after_index = stream[k].agreed_index();
      skipped = (after_index - before_index[k]) - (stream[k].out_log.size() - before_outputs[k]);
      reg_rd(REG_LANE_COUNT + k, count);
      $display("lane clock stop: lane %0d lost %0d samples, LANE_COUNT reads %0d overflows", k, skipped, count[31:16]);
      if (before_index[k] < 0 || after_index < 0)
        bench_error($sformatf("lane clock stop: lane %0d stream position is not resolved", k));
      else if (skipped == 0 || count[31:16] != skipped)
        bench_error($sformatf("lane clock stop: lane %0d lost %0d samples but counts %0d overflows", k, skipped,
                              count[31:16]));
      if (count[15:0] != 0)
        bench_error($sformatf("lane clock stop: lane %0d counts %0d underflows, expected none", k, count[15:0]));
      reg_wr(REG_LANE_COUNT + k, 32'h0);
    end

    // Every lane clock runs at twice its rate for 32 cycles, which empties its FIFO
    for (int k = 0; k < 8; k++)
      lane_rush[k] = 32;
    run_frames(100);
    for (int k = 0; k < 8; k++) begin
      reg_rd(REG_LANE_COUNT + k, count);
      $display("lane clock rush: lane %0d, LANE_COUNT reads %0d underflows", k, count[15:0]);
      if (count[15:0] < 1 || count[15:0] > 2)
        bench_error($sformatf("lane clock rush: lane %0d counts %0d underflows, expected 1 or 2", k, count[15:0]));
      if (count[31:16] != 0)
        bench_error($sformatf("lane clock rush: lane %0d counts %0d overflows, expected none", k, count[31:16]));
      reg_wr(REG_LANE_COUNT + k, 32'h0);
    end

    // lane reset of the lane in training (case 2): abort with cause 4, no commit
    set_channel(3, 2, 0.9, 10.0, 0.1);
    run_frames(100);
    start_training(3, 4, 4, 20, 1);
    run_frames(500);
    lane_rst_n[3] = 0;
    lane_quiet[3] = 1;
    stream[3].lane_reset_mark();
    lane_cycles(3, 60);
    @(negedge lane_clock[3]);
    lane_rst_n[3] = 1;
    lane_quiet[3] = 0;
    finish_training(4);
    drops_expected[3] = -1;
    underflow_max[3] += 1;
    run_frames(300);
    drain();
    reload(0, 3, 0);

    // An underflow of lane 2 alone, from a lane clock that runs fast for 32 cycles, aborts
    // its training with cause 5
    set_channel(2, 2, 0.9, 10.0, 0.1);
    start_traffic();
    run_frames(200);
    start_training(2, 4, 4, 20, 0);
    run_frames(400);
    lane_rush[2] = 32;
    underflow_min[2] += 1;
    underflow_max[2] += 2;
    finish_training(5);
    drain();
    reload(0, 3, 0);
    start_traffic();
    run_frames(300);
    drain();
    check_counters("rst_lane end");
  endtask

  task automatic run_mode_switch();
    set_band(3);
    load_library(0, 3);
    load_library(1, 3);
    reload(0, 3, 0);
    set_channel(5, 2, 0.8, 60.0, 0.2);
    start_traffic();
    run_frames(800);

    // wide to narrow with frames up to the switch, during lane 5's captures: abort with
    // cause 1, library kept, and a START while pending is refused
    start_training(5, 4, 4, 20, 1);
    run_frames(300);
    switch_mode(1, 1);
    finish_training(1);
    clear_flags();
    set_channel(5, 2, 0.8, 60.0, 0.2);
    start_traffic();
    run_frames(800);

    // narrow to wide in mid-training (R4): abort with cause 1, no commit, library kept
    start_training(5, 4, 4, 20, 1);
    wait_captures();
    run_frames(50);
    switch_mode(0, 0);
    finish_training(1);
    check_set(set_index(5, 1, 3), "library after a switch in mid-training");
    start_traffic();
    run_frames(800);

    // band change needs a reload (case 3), done in mid-traffic, with a second RELOAD
    // written while the first runs
    set_band(7);
    load_library(0, 7);
    reload(0, 7, 1, 1);
    run_frames(500);
    drain();

    // A LIB_DATA write that meets a reload waits for it, and the lanes get the old word.
    library_during_reload(set_index(3, 0, 7), q14(0.3, -0.2));
    start_traffic();
    run_frames(300);
    drain();
    reload(0, 7, 0);
    start_traffic();
    run_frames(300);
    drain();

    // A BAND write during a reload leaves the running reload on the old band
    band_during_reload(3);
    start_traffic();
    run_frames(300);
    drain();

    // Wide to narrow with a RELOAD still running, then back with BAND written in the drain,
    // library reads through the rest of the switch and lane 6 in reset throughout
    switch_mode(1, 0, 1);
    start_traffic();
    run_frames(200);
    drain();
    switch_mode(0, 0, 0, 7, NO_RACE, 6);
    start_traffic();
    run_frames(200);
    drain();

    // Reads around the end of a reload or a switch that holds a RELOAD, both ways
    held_reload_sweep();
    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
      switch_held_reload(1, delay);
      switch_held_reload(0, delay);
    end
    check_sweep("switch with a held reload");
    start_traffic();
    run_frames(200);
    drain();
    check_counters("mode_switch end");
  endtask

  // Two RELOADs in a row, the second held, with back-to-back STATUS reads from its ack until the held
  // reload ends and one more, which start one core cycle later in each try
  task automatic held_reload_sweep();
    bit [31:0] status;
    for (int delay = 0; delay < SWEEP_CYCLES; delay++) begin
      for (int k = 0; k < 8; k++)
        for (int r = 0; r < 2; r++)
          commit_event(stream[k].add_boundary_event(EV_COMMIT), set_index(k, bench_narrow, band_now));
      reg_wr(REG_CONTROL, CONTROL_RELOAD);
      reg_wr(REG_CONTROL, CONTROL_RELOAD);
      core_cycles(delay);
      read_status_until(ST_RELOAD_BUSY, 0, 1, 2000.0, "held reload", status);
    end
    check_sweep("held reload");
  endtask

  // A mode change with a RELOAD written once STATUS shows SWITCH_PENDING, which the switch holds, and
  // back-to-back STATUS reads from its ack until the held reload ends and one more
  task automatic switch_held_reload(bit narrow, int delay);
    bit [31:0] status;
    traffic_on = 0;
    core_cycles(2);
    core_negedge();
    pin_change(narrow, band_now);
    read_status_until(ST_SWITCH_PENDING, 1, 0, 2000.0, "switch with a held reload", status);
    for (int k = 0; k < 8; k++)
      commit_event(stream[k].add_boundary_event(EV_COMMIT), set_index(k, narrow, band_now));
    reg_wr(REG_CONTROL, CONTROL_RELOAD);
    pin_cycles(delay);
    read_status_until(ST_RELOAD_BUSY, 0, 1, 3000.0, "switch with a held reload", status);
    if (status[ST_SWITCH_PENDING] || !status[ST_READY] || status[ST_MODE] != narrow)
      bench_error($sformatf("switch with a held reload: STATUS 0x%08h at the end", status));
    bench_narrow = narrow;
    lanes_narrow = narrow;
  endtask

  task automatic band_during_reload(int band);
    bit [31:0] status;
    for (int k = 0; k < 8; k++) begin
      lane_event item;
      item = stream[k].add_boundary_event(EV_COMMIT);
      commit_event(item, set_index(k, bench_narrow, band_now));
    end
    reg_wr(REG_CONTROL, CONTROL_RELOAD);
    reg_wr(REG_BAND, band);
    read_status(status);
    if (!status[ST_RELOAD_BUSY])
      bench_error($sformatf("reload: STATUS 0x%08h, expected the reload still running after the BAND write", status));
    wait_status(ST_RELOAD_BUSY, 0, 5000.0, "reload");
    expect_reg(REG_BAND, 32'hF, band, "BAND written during a reload");
    band_now = band;
  endtask

  // A START written around the cycle in which a mode switch begins, with the START's request
  // raised from three core cycles before the pin to two after it. The offset of one cycle, where
  // the START meets the first cycle of SWITCH_PENDING, is taken in both directions.
  task automatic run_start_switch();
    int offsets [7];
    offsets = '{3, 2, 1, 1, 0, -1, -2};
    set_band(3);
    load_library(0, 3);
    load_library(1, 3);
    reload(0, 3, 0);
    start_traffic();
    run_frames(200);
    foreach (offsets[i]) begin
      switch_mode(!bench_narrow, 0, 0, -1, offsets[i]);
      clear_flags();
      start_traffic();
      run_frames(150);
    end
    drain();
    check_counters("start_switch end");
  endtask

  // R2 with R3 and R14: a full-scale carrier on lane 1 comes back 6 dB low, the lane is
  // trained twice with the observation two samples apart, and the first capture holds a
  // silent stretch of about 200 samples.
  task automatic run_train_lag();
    bit [31:0] status;
    set_band(3);
    load_library(0, 3);
    reload(0, 3, 0);
    noise_level = 300;
    tone_level = 1900;
    tone_frequency = 1.0 / 8.0 + 0.011;
    set_channel(1, 3, 0.5, 20.0, 0.3);
    start_traffic();
    run_frames(300);

    // ABORT with START during the fit: the training stops (cause 3) and the START is refused
    start_training(1, 4, 4, 25, 1);
    wait_captures();
    reg_wr(REG_CONTROL, CONTROL_ABORT | CONTROL_START);
    read_status(status);
    if (status[ST_TRAIN_BUSY] || !status[ST_START_REFUSED] || !status[ST_TRAIN_ABORTED])
      bench_error($sformatf("ABORT with START: STATUS 0x%08h, expected the training stopped and the START refused", status));
    finish_training(3);
    drain();
    reload(0, 3, 0);
    start_traffic();
    run_frames(200);

    // ABORT in the middle of the observation capture, then the next training must capture 512 words
    // from its own first obs_valid after its arm: the first normal training below reads both captures.
    abort_during_obs_capture(1);
    drain();
    reload(0, 3, 0);
    start_traffic();
    run_frames(200);

    // The first normal training also sees three single idle input cycles during its
    // reference capture, which must hold only valid subband samples, and an underflow of
    // lane 5, which must not abort it.
    loop_count = 0;
    silent_from = 500;
    silent_to = 700;
    start_training(1, 4, 4, 25, 0);
    for (int i = 0; i < 3; i++) begin
      run_frames(200);
      gap_left = 1;
    end
    lane_rush[5] = 32;
    underflow_min[5] += 1;
    underflow_max[5] += 2;
    run_frames(700);
    finish_training(0);
    if (silent_samples < 150)
      bench_error($sformatf("R14: only %0d observation samples of at most 1 LSB in the capture", silent_samples));
    run_frames(200);

    set_channel(1, 5, 0.5, 20.0, 0.3);
    run_frames(100);
    start_training(1, 4, 4, 25, 1);
    check_previous_result();
    wait_captures();
    before_hand_off = tap_library[train_set][1];
    read_library_to_hand_off();
    finish_training(0);
    check_hand_off_reads();
    saturated_outputs[1] = 0;
    run_frames(600);
    if (saturated_outputs[1] != 0)
      bench_error($sformatf("R3: lane 1 clipped %0d outputs after the trained set was loaded", saturated_outputs[1]));
    drain();
    check_counters("train_lag end");
  endtask

  // A training of lane L stopped by a host ABORT once 256 words have been sent on obs_data since its
  // START. The drain and the arm's crossing take about 20 of them, so the observation capture has written
  // about 236 of its 512 words. Observation sample 0 must then be a word sent since the START, which shows
  // that the capture had begun when the ABORT came.
  localparam int ABORT_AFTER_WORDS = 256;

  task automatic abort_during_obs_capture(int lane);
    bit [31:0] value;
    int sent;
    bit found;
    start_training(lane, 4, 4, 25, 1);
    while (obs_sent.size() < train_sent_mark + ABORT_AFTER_WORDS)
      @(posedge obs_clk);
    reg_wr(REG_CONTROL, CONTROL_ABORT);
    sent = obs_sent.size() - train_sent_mark;
    finish_training(3);
    read_capture(1, 0, value);
    found = 0;
    for (int i = train_sent_mark; i < train_sent_mark + sent; i++)
      if (pack(obs_re(obs_sent[i][27:0]), obs_im(obs_sent[i][27:0])) == value)
        found = 1;
    $display("ABORT during the observation capture: %0d words sent from the START to the ABORT's ack", sent);
    if (!found)
      bench_error($sformatf("ABORT during the observation capture: observation sample 0 reads %s, no word sent since the START",
                            hex_word(value)));
  endtask

  // LIB_DATA reads of a word of the set that the training will write, alternated with STATUS
  // reads until TRAIN_BUSY falls, and one more after that. Each read returns the old word or
  // the trained one, never the old after the trained, and the last the trained. Reading starts
  // 1.5 us before the engine's nominal end, because every access slows the simulator.
  bit [31:0] hand_off_reads [$];
  bit [31:0] before_hand_off;
  real hand_off_longest;

  task automatic read_library_to_hand_off();
    bit [31:0] status;
    bit [31:0] value;
    real give_up;
    hand_off_reads.delete();
    hand_off_longest = 0.0;
    give_up = $realtime + 60000.0;
    reg_wr(REG_LIB_INDEX, {21'h0, 3'd1, train_set[7:0]});
    #((9 * 256 + (1024 - 4) * 16) * core_period() - 1500.0);
    forever begin
      reg_rd(REG_LIB_DATA, value);
      hand_off_reads.push_back(value);
      if (host_ack_ns > hand_off_longest)
        hand_off_longest = host_ack_ns;
      read_status(status);
      if (!status[ST_TRAIN_BUSY])
        break;
      if ($realtime > give_up) begin
        bench_error($sformatf("training: still busy after 60 us (STATUS 0x%08h)", status));
        return;
      end
    end
    reg_rd(REG_LIB_DATA, value);
    hand_off_reads.push_back(value);
    if (host_ack_ns > hand_off_longest)
      hand_off_longest = host_ack_ns;
  endtask

  task automatic check_hand_off_reads();
    bit [31:0] trained;
    bit seen;
    int old_reads;
    trained = tap_library[train_set][1];
    seen = 0;
    old_reads = 0;
    foreach (hand_off_reads[i]) begin
      if (hand_off_reads[i] == before_hand_off && !seen)
        old_reads++;
      if (hand_off_reads[i] == trained)
        seen = 1;
      else if (hand_off_reads[i] != before_hand_off || seen)
        bench_error($sformatf("library: LIB_DATA read %0d of %0d around the hand-off gives %s, old word %s, trained %s",
                              i, hand_off_reads.size(), hex_word(hand_off_reads[i]), hex_word(before_hand_off),
                              hex_word(trained)));
    end
    if (!seen || hand_off_reads[hand_off_reads.size() - 1] != trained)
      bench_error("library: LIB_DATA read after TRAIN_DONE does not give the trained word");
    $display("library: %0d LIB_DATA reads around the hand-off, %0d of the old word, longest ack %0.1f core cycles",
             hand_off_reads.size(), old_reads, hand_off_longest / core_period());
  endtask

  // RESULT_TAP, NLMS_CYCLES, lag and k keep the last finished training's values while the next one runs
  // A previous training whose captures the bench could not find has failed the run already and has no
  // model to compare with.
  task automatic check_previous_result();
    bit [31:0] value;
    if (training == null) begin
      $display("training: no model of the previous training, so its result is not compared");
      return;
    end
    for (int t = 0; t < 6; t++)
      expect_reg(REG_RESULT_TAP + t, 32'hFFFF_FFFF, training.result[t], "RESULT_TAP during the next training");
    expect_reg(REG_NLMS_CYCLES, 32'hFF, nlms_cycles, "NLMS_CYCLES during the next training");
    read_status(value);
    if ($signed(value[27:24]) != training.lag || $signed(value[19:16]) != training.norm)
      bench_error($sformatf("training: STATUS 0x%08h during the next training, expected lag %0d and k %0d",
                            value, training.lag, training.norm));
  endtask

  // Lag search on a narrow carrier: lane 4 carries a carrier a fifth of its subband rate wide,
  // a tenth of that rate off its centre, and the loopback keeps the correlation at the true lag
  // at 0 degrees. The lag must be the true one, not only the model's.
  localparam int NARROW_FRAMES = 2000;

  bit [95:0] file_narrow_input [0:NARROW_FRAMES - 1];

  task automatic run_lag_narrow();
    $readmemh("tests/cases/lag_narrow_input.hex", file_narrow_input);
    set_band(3);
    load_library(0, 3);
    reload(0, 3, 0);
    for (int m = 0; m < NARROW_FRAMES; m++)
      case_frames.push_back(file_narrow_input[m]);
    source = SOURCE_CASE;
    set_channel(4, 3, 0.9, 0.0, 0.1);
    check_true_lag = 1;
    start_traffic();
    run_frames(300);
    start_training(4, 4, 5, 25, 0, 0, CONTROL_CLEAR | CONTROL_ABORT | CONTROL_RELOAD | CONTROL_START);
    run_frames(1300);
    finish_training(0);
    drain();
    check_counters("lag_narrow end");
  endtask

  // Case files from the model: the bench's model against them first, then the DUT.
  localparam int WIDE_FRAMES = 1280;
  localparam int FULL_SCALE_FRAMES = 400;

  bit [95:0] file_input [0:WIDE_FRAMES - 1];
  bit [255:0] file_sub [0:WIDE_FRAMES - 1];
  bit [255:0] file_out_pass [0:WIDE_FRAMES - 1];
  bit [255:0] file_out_lib [0:WIDE_FRAMES - 1];
  bit [31:0] file_lib [0:47];
  bit [95:0] file_fs_input [0:FULL_SCALE_FRAMES - 1];
  bit [255:0] file_fs_out [0:FULL_SCALE_FRAMES - 1];
  bit [31:0] file_fs_lib [0:47];
  bit [31:0] file_train_ref [0:1023];
  bit [27:0] file_train_obs [0:1023];
  bit [31:0] file_train_result [0:9];
  bit [47:0] file_train_w [0:5];

  function automatic void check_model_stream(string name, int frames, bit with_sub, bit with_sets,
                                             bit [31:0] sets [0:47]);
    bsp_frontend bank;
    lane_state lanes [8];
    int mismatches;
    bank = new();
    mismatches = 0;
    for (int k = 0; k < 8; k++) begin
      lanes[k] = new();
      if (with_sets) begin
        bit [31:0] words [6];
        for (int t = 0; t < 6; t++)
          words[t] = sets[6 * k + t];
        lanes[k].commit(words, TAPS < 6 ? words[TAPS] : UNITY);
      end
    end
    for (int m = 0; m < frames; m++) begin
      bit [255:0] subbands;
      bank.push(name == "fs" ? file_fs_input[m] : file_input[m]);
      subbands = bank.subbands(m % 2 == 1);
      if (with_sub && subbands != file_sub[m]) begin
        if (mismatches < 3)
          bench_error($sformatf("cases: bench model subbands differ from wide_sub.hex at frame %0d", m));
        mismatches++;
      end
      for (int k = 0; k < 8; k++) begin
        bit [31:0] value;
        bit [31:0] expected;
        value = lanes[k].out(lanes[k].core(subbands[32 * k +: 32]));
        case (name)
          "pass": expected = file_out_pass[m][32 * k +: 32];
          "lib": expected = file_out_lib[m][32 * k +: 32];
          default: expected = file_fs_out[m][32 * k +: 32];
        endcase
        if (value != expected) begin
          if (mismatches < 3)
            bench_error($sformatf("cases: bench model lane %0d output %0d is %s, %s stream gives %s", k, m,
                                  hex_word(value), name, hex_word(expected)));
          mismatches++;
        end
      end
    end
  endfunction

  task automatic check_model_training(string name);
    bsp_training model;
    $readmemh({"tests/cases/train_", name, "_ref.hex"}, file_train_ref);
    $readmemh({"tests/cases/train_", name, "_obs.hex"}, file_train_obs);
    $readmemh({"tests/cases/train_", name, "_result.hex"}, file_train_result);
    $readmemh({"tests/cases/train_", name, "_w.hex"}, file_train_w);
    model = new();
    model.set_config(file_train_result[0]);
    for (int n = 0; n < 1024; n++) begin
      model.ref_re[n] = word_re(file_train_ref[n]);
      model.ref_im[n] = word_im(file_train_ref[n]);
      model.obs_re[n] = obs_re(file_train_obs[n]);
      model.obs_im[n] = obs_im(file_train_obs[n]);
    end
    model.run();
    if (model.lag != int'(file_train_result[1]) || model.norm != int'(file_train_result[2]))
      bench_error($sformatf("cases: training %s gives lag %0d k %0d, the case file %0d and %0d", name,
                            model.lag, model.norm, int'(file_train_result[1]), int'(file_train_result[2])));
    for (int t = 0; t < 6; t++) begin
      bit [47:0] w;
      w = {model.w_re[t][23:0], model.w_im[t][23:0]};
      if (t < model.tap_count && w != file_train_w[t])
        bench_error($sformatf("cases: training %s accumulator %0d is %012h, the case file %012h", name, t,
                              w, file_train_w[t]));
      if (model.result[t] != file_train_result[3 + t])
        bench_error($sformatf("cases: training %s tap %0d is %s, the case file %s", name, t,
                              hex_word(model.result[t]), hex_word(file_train_result[3 + t])));
    end
    $display("cases: training %s, T %0d, lag %0d, k %0d", name, model.tap_count, model.lag, model.norm);
  endtask

  task automatic run_case_stream(bit [31:0] sets [0:47], int frames, bit full_scale);
    for (int k = 0; k < 8; k++) begin
      bit [31:0] words [6];
      for (int t = 0; t < 6; t++)
        words[t] = sets[6 * k + t];
      write_set(set_index(k, 0, 3), words);
    end
    set_band(3);
    reload(0, 3, 0);
    for (int m = 0; m < frames; m++)
      case_frames.push_back(full_scale ? file_fs_input[m] : file_input[m]);
    for (int k = 0; k < 8; k++)
      for (int m = 0; m < frames; m++)
        file_expect[k].push_back(full_scale ? file_fs_out[m][32 * k +: 32] : file_out_lib[m][32 * k +: 32]);
    source = SOURCE_CASE;
    file_check = 1;
    start_traffic();
    while (traffic_on)
      core_cycles(10);
    drain();
    for (int k = 0; k < 8; k++)
      if (file_expect[k].size() != 0)
        bench_error($sformatf("cases: lane %0d gave %0d outputs of the %0d in the case file", k,
                              frames - file_expect[k].size(), frames));
    file_check = 0;
    for (int k = 0; k < 8; k++)
      file_expect[k].delete();
  endtask

  task automatic run_cases();
    $readmemh("tests/cases/wide_input.hex", file_input);
    $readmemh("tests/cases/wide_sub.hex", file_sub);
    $readmemh("tests/cases/wide_out_pass.hex", file_out_pass);
    $readmemh("tests/cases/wide_out_lib.hex", file_out_lib);
    $readmemh("tests/cases/wide_lib.hex", file_lib);
    $readmemh("tests/cases/fs_input.hex", file_fs_input);
    $readmemh("tests/cases/fs_out.hex", file_fs_out);
    $readmemh("tests/cases/fs_lib.hex", file_fs_lib);
    check_model_stream("pass", WIDE_FRAMES, 1, 0, file_lib);
    check_model_stream("lib", WIDE_FRAMES, 0, 1, file_lib);
    check_model_stream("fs", FULL_SCALE_FRAMES, 0, 1, file_fs_lib);
    check_model_training("r2_a");
    check_model_training("r2_b");
    check_model_training("r3");
    check_model_training("r14");
    check_model_training("t3");
    check_model_training("gain_low");
    check_model_training("gain_high");
    check_model_training("lag_narrow");

    // the library stream with gaps of our own on in_valid
    idle_cycles = 0;
    gap_percent = 3;
    gap_max = 3;
    run_case_stream(file_lib, WIDE_FRAMES, 0);
    allow_gap_underflows();
    check_counters("cases, library stream");

    // the full-scale stream (R13) needs lanes fresh from reset
    rst_n = 0;
    core_in_reset = 1;
    core_cycles(10);
    rst_n = 1;
    core_in_reset = 0;
    ignored_edges = 2;
    frontend.clear();
    frame_count = 0;
    for (int k = 0; k < 8; k++)
      stream[k].start_epoch();
    band_now = 0;
    core_cycles(10);
    gap_percent = 0;
    run_case_stream(file_fs_lib, FULL_SCALE_FRAMES, 1);
    if (saturated_outputs[2] == 0)
      bench_error("cases: the full-scale stream never saturated lane 2");
    check_counters("cases, full-scale stream");
  endtask

  // Setup and run selection

  bit run_started = 0;
  bit run_finished = 0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_a))
      period_a = 0.8333;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("output_delay_ns=%f", output_delay_ns))
      output_delay_ns = 0.001;
    period_b = 1.0416;
    period_scan = 10.0;
    period_obs = 2.0 * period_a;
    random = new(seed);
    phase_a = random.unit() * period_a;
    phase_b = random.unit() * period_b;
    phase_scan = random.unit() * period_scan;
    // Lane and observation clocks take their phase from a quarter-period grid, so that
    // edges coincide and the simulator has fewer time steps to evaluate per core cycle.
    phase_obs = period_a * (0.125 + 0.25 * random.range(0, 7));
    for (int k = 0; k < 8; k++)
      lane_phase[k] = period_a * (0.125 + 0.25 * random.range(0, 3));

    frontend = new();
    for (int k = 0; k < 8; k++) begin
      stream[k] = new(k);
      lane_quiet[k] = 0;
      lane_restarting[k] = 0;
      valid_count[k] = 0;
      rate_cycles[k] = 0;
      rate_valid[k] = 0;
      drops_expected[k] = 0;
      saturated_outputs[k] = 0;
      lane_started[k] = 0;
    end
    for (int i = 0; i < 256; i++)
      library_written[i] = 0;
    nlms_cycles = 0;
    silent_samples = 0;
    source = SOURCE_NOISE;
    noise_level = 1700;
    tone_level = 0;
    tone_frequency = 0.0;
    gap_percent = 0;
    gap_max = 1;
    loop_lane = 0;
    loop_on = 0;
    channel_delay = 0;

    rst_n = 1;
    obs_rst_n = 1;
    lane_rst_n = 8'hFF;
    mode_narrow = 0;
    scan_en = 0;
    test_mode = 0;
    in_valid = 0;
    in_data = 96'h0;
    obs_valid = 0;
    obs_data = 56'h0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 10'h0;
    reg_wdata = 32'h0;

    case (test_name)
      "workload":     watchdog_ns = 120000.0;
      "rst_obs":      watchdog_ns = 80000.0;
      "train_lag":    watchdog_ns = 120000.0;
      "lag_narrow":   watchdog_ns = 80000.0;
      "rst_lane":     watchdog_ns = 80000.0;
      "mode_switch":  watchdog_ns = 80000.0;
      "start_switch": watchdog_ns = 40000.0;
      default:        watchdog_ns = 40000.0;
    endcase
    $display("bench: test=%s seed %0d, clk_a %0.4f ns, TAPS %0d", test_name, seed, period_a, TAPS);
    setup_done = 1;

    power_up(test_name == "narrow");
    run_started = 1;
  end

  initial begin : workload_run
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin : narrow_run
    wait (run_started);
    if (test_name == "narrow") begin
      run_narrow();
      run_finished = 1;
    end
  end

  initial begin : cases_run
    wait (run_started);
    if (test_name == "cases") begin
      run_cases();
      run_finished = 1;
    end
  end

  initial begin : rst_core_run
    wait (run_started);
    if (test_name == "rst_core") begin
      run_rst_core();
      run_finished = 1;
    end
  end

  initial begin : rst_obs_run
    wait (run_started);
    if (test_name == "rst_obs") begin
      run_rst_obs();
      run_finished = 1;
    end
  end

  initial begin : rst_lane_run
    wait (run_started);
    if (test_name == "rst_lane") begin
      run_rst_lane();
      run_finished = 1;
    end
  end

  initial begin : mode_switch_run
    wait (run_started);
    if (test_name == "mode_switch") begin
      run_mode_switch();
      run_finished = 1;
    end
  end

  initial begin : start_switch_run
    wait (run_started);
    if (test_name == "start_switch") begin
      run_start_switch();
      run_finished = 1;
    end
  end

  initial begin : train_lag_run
    wait (run_started);
    if (test_name == "train_lag") begin
      run_train_lag();
      run_finished = 1;
    end
  end

  initial begin : lag_narrow_run
    wait (run_started);
    if (test_name == "lag_narrow") begin
      run_lag_narrow();
      run_finished = 1;
    end
  end

  initial begin : run_end
    wait (run_started);
    case (test_name)
      "workload", "narrow", "cases", "rst_core", "rst_obs", "rst_lane", "mode_switch", "start_switch", "train_lag",
      "lag_narrow": ;
      default: begin
        bench_error($sformatf("bench: no test named %s", test_name));
        run_finished = 1;
      end
    endcase
    wait (run_finished);
    for (int k = 0; k < 8; k++)
      if (stream[k].open_states() > 1)
        $display("bench: lane %0d ends with %0d states open", k, stream[k].open_states());
    if (rdata_errors > 3)
      bench_error($sformatf("register port: %0d more reg_rdata faults not shown", rdata_errors - 3));
    $display("bench: %0d frames, %0d lane 0 outputs, %0.1f us simulated", frames_taken, valid_count[0], $realtime / 1000.0);
    finish_run();
  end

endmodule
