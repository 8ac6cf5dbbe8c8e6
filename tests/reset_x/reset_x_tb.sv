// Four-state check of the top's control outputs after reset, every clock running
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_A = 0.8333;
  localparam real PERIOD_B = 1.0417;
  localparam real PERIOD_SCAN = 10.0;
  localparam real SAMPLE_STEP = 0.05;

  string fault;
  bit narrow;
  real period_core;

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
  logic [55:0] obs_data = '0;
  logic obs_valid = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic mode_narrow = 0;
  logic [57:0] scan_in = '0;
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
    .obs_data    (obs_data),
    .obs_valid   (obs_valid),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .mode_narrow (mode_narrow),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  always #(PERIOD_A / 2.0) clk_a = ~clk_a;
  always #(PERIOD_B / 2.0) clk_b = ~clk_b;
  always #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;

  // obs_clk at twice the core period
  initial begin
    #0.21;
    forever #(narrow ? PERIOD_B : PERIOD_A) obs_clk = ~obs_clk;
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane_clock
    initial begin
      #(0.05 + 0.1 * k);
      forever #(PERIOD_A / 2.0) lane_clk[k] = ~lane_clk[k];
    end
  end

  // Inputs change on the falling edge of the clock that samples them
  bit traffic = 0;
  bit observation = 0;

  always @(negedge (narrow ? clk_b : clk_a)) begin
    in_data <= {$urandom, $urandom, $urandom};
    in_valid <= traffic;
  end

  always @(negedge obs_clk) begin
    obs_data <= {$urandom, $urandom};
    obs_valid <= observation;
  end

  always @(negedge scan_clk)
    scan_in <= {$urandom, $urandom};

  // Output watch
  bit watching = 0;
  int control_x [9];
  real first_x [9];
  int data_x_idle [8];
  int data_x_valid [8];
  int valid_high [8];
  int rdata_x_idle = 0;
  int rdata_x_ack = 0;
  logic [57:0] scan_out_x = '0;
  int samples = 0;

  always #(SAMPLE_STEP) begin
    if (watching) begin
      logic [8:0] controls;
      samples++;
      controls = {reg_ack, lane_valid};
      for (int i = 0; i < 9; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (control_x[i] == 0)
            first_x[i] = $realtime;
          control_x[i]++;
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (lane_valid[k] === 1'b1)
          valid_high[k]++;
        if ($isunknown(lane_data[32 * k +: 32])) begin
          if (lane_valid[k] === 1'b1)
            data_x_valid[k]++;
          else
            data_x_idle[k]++;
        end
      end
      if ($isunknown(reg_rdata)) begin
        if (reg_ack === 1'b1)
          rdata_x_ack++;
        else
          rdata_x_idle++;
      end
      for (int i = 0; i < 58; i++)
        if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1)
          scan_out_x[i] = 1'b1;
    end
  end

  // Register read through the 4-phase port
  task automatic read_register(bit [9:0] address, output logic [31:0] value, output bit answered);
    real give_up;
    reg_write = 0;
    reg_addr = address;
    #2.0;
    reg_req = 1;
    give_up = $realtime + 64 * period_core;
    while (reg_ack !== 1'b1 && $realtime < give_up)
      #(SAMPLE_STEP);
    answered = reg_ack === 1'b1;
    #0.01;
    value = reg_rdata;
    reg_req = 0;
    give_up = $realtime + 64 * period_core;
    while (reg_ack !== 1'b0 && $realtime < give_up)
      #(SAMPLE_STEP);
  endtask

  initial begin
    logic [31:0] value;
    bit answered;
    int failures;
    string mode_name;

    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    narrow = $test$plusargs("narrow");
    mode_name = narrow ? "narrow" : "wide";
    period_core = narrow ? PERIOD_B : PERIOD_A;
    mode_narrow = narrow;
    for (int i = 0; i < 9; i++) begin
      control_x[i] = 0;
      first_x[i] = -1.0;
    end
    for (int k = 0; k < 8; k++) begin
      data_x_idle[k] = 0;
      data_x_valid[k] = 0;
      valid_high[k] = 0;
    end
    $display("reset_x: %s mode, fault %s", mode_name, fault);

    // Every reset falls after a nanosecond, so that the asynchronous clears see an edge, and is held for
    // 60 ns with every clock running. The fault case leaves the core reset out.
    #1.0;
    rst_n = fault == "no_core_reset";
    obs_rst_n = 0;
    lane_rst_n = '0;
    #59.0;
    rst_n = 1;
    obs_rst_n = 1;
    lane_rst_n = '1;
    watching = 1;

    // Idle, a few register reads, then frames and observation words
    #(40 * period_core);
    failures = 0;
    read_register(10'h000, value, answered);
    $display("check: ID reads %h%s", value, answered && value === 32'h4253_5031 ? " ok" : " WRONG");
    if (!answered || value !== 32'h4253_5031)
      failures++;
    read_register(10'h004, value, answered);
    $display("check: STATUS reads %h%s", value, answered && !$isunknown(value) ? " ok" : " WRONG");
    if (!answered || $isunknown(value))
      failures++;
    traffic = 1;
    observation = 1;
    #(150 * period_core);
    traffic = 0;
    #(100 * period_core);
    read_register(10'h020, value, answered);
    $display("check: LANE_COUNT 0 reads %h%s", value, answered && !$isunknown(value) ? " ok" : " WRONG");
    if (!answered || $isunknown(value))
      failures++;
    #(20 * period_core);
    watching = 0;

    // Results
    for (int i = 0; i < 9; i++) begin
      string name;
      name = i < 8 ? $sformatf("lane_valid[%0d]", i) : "reg_ack";
      if (control_x[i] > 0) begin
        $display("check: %s unknown in %0d of %0d samples, first at %0.3f ns WRONG", name, control_x[i], samples,
                 first_x[i]);
        failures++;
      end
    end
    if (control_x.sum() == 0)
      $display("check: reg_ack and lane_valid[7:0] known in all %0d samples after reset ok", samples);
    begin
      int fewest;
      fewest = samples;
      for (int k = 0; k < 8; k++)
        fewest = valid_high[k] < fewest ? valid_high[k] : fewest;
      $display("note: lane_valid high in at least %0d samples on every lane", fewest);
    end
    for (int k = 0; k < 8; k++) begin
      if (data_x_valid[k] > 0) begin
        $display("check: lane_data of lane %0d unknown while valid in %0d samples WRONG", k, data_x_valid[k]);
        failures++;
      end
      if (data_x_idle[k] > 0)
        $display("note: lane_data of lane %0d unknown while lane_valid is low in %0d of %0d samples", k,
                 data_x_idle[k], samples);
    end
    if (rdata_x_ack > 0) begin
      $display("check: reg_rdata unknown while reg_ack is high in %0d samples WRONG", rdata_x_ack);
      failures++;
    end
    if (rdata_x_idle > 0)
      $display("note: reg_rdata unknown while reg_ack is low in %0d of %0d samples", rdata_x_idle, samples);
    if (scan_out_x != 0)
      $display("note: scan_out bits %b unknown in functional mode (chain ends without a reset)", scan_out_x);
    else
      $display("note: scan_out known in functional mode");

    if (failures == 0) begin
      $display("PASS: four-state reset in %s mode, no control output of bsp_top unknown after reset", mode_name);
      $finish;
    end
    $display("FAIL: four-state reset in %s mode, %0d checks wrong", mode_name, failures);
    $fatal(1, "four-state reset check failed");
  end

endmodule
