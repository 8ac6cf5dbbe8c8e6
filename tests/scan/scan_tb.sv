// Scan shift through every chain of one level, with every functional clock running
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real SCAN_PERIOD = 10.0;
  localparam real PERIOD_A = 0.8333;
  localparam real PERIOD_B = 1.0417;
  localparam real PERIOD_OBS = 1.6667;

  string level;
  bit fault_mux = 0;

  logic scan_clk = 0;
  logic clk_a = 0;
  logic clk_b = 0;
  logic obs_clk = 0;
  logic [7:0] lane_clk = '0;
  logic rst_n = 0;
  logic obs_rst_n = 0;
  logic [7:0] lane_rst_n = '0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [9:0] mux_clock;
  logic [9:0] mux_used;
  bit checking = 0;

  scan_dut #(
    .CHAINS (CHAINS)
  ) dut (
    .scan_clk   (scan_clk),
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .obs_clk    (obs_clk),
    .lane_clk   (lane_clk),
    .rst_n      (rst_n),
    .obs_rst_n  (obs_rst_n),
    .lane_rst_n (lane_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mux_clock  (mux_clock),
    .mux_used   (mux_used),
    .fault_mux  (fault_mux)
  );

  // Functional clocks at their own rates, none related to scan_clk
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  always #(PERIOD_A / 2.0) clk_a = ~clk_a;
  always #(PERIOD_B / 2.0) clk_b = ~clk_b;
  always #(PERIOD_OBS / 2.0) obs_clk = ~obs_clk;

  for (genvar k = 0; k < 8; k++) begin : g_lane_clock
    initial begin
      #(0.013 + 0.097 * k);
      forever #(PERIOD_A / 2.0) lane_clk[k] = ~lane_clk[k];
    end
  end

  // Mux outputs against scan_clk
  event report_muxes;
  int muxes = 0;
  int mux_failures = 0;

  for (genvar m = 0; m < 10; m++) begin : g_mux
    clock_match u_match (
      .reference (scan_clk),
      .observed  (mux_clock[m]),
      .enable    (checking && mux_used[m])
    );

    always @(report_muxes) begin
      if (mux_used[m]) begin
        muxes++;
        $display("check: %s output made %0d edges, %0d differ from scan_clk %s", dut.mux_name(m),
                 u_match.observed_edges, u_match.bad_edges + u_match.bad_levels, u_match.clean() ? "ok" : "WRONG");
        if (!u_match.clean())
          mux_failures++;
      end
    end
  end

  // Shift histories
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int cycles;

  function automatic int expected_length(int chain);
    return LOGGED[chain] >= 0 ? LOGGED[chain] : TRACED[chain];
  endfunction

  // Smallest shift, and its polarity, that explains every defined output. Every SDFH flop inverts, because the
  // kit's scan flop has QN only, so a chain inverts when it holds an odd number of flops.
  function automatic void measure(int chain, output int length, output bit inverted);
    length = -1;
    inverted = 0;
    for (int shift = 1; shift <= cycles - 32; shift++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits;
        fits = 1;
        for (int t = shift; t < cycles && fits; t++)
          if (seen[chain][t] !== (sent[chain][t - shift] ^ polarity[0]))
            fits = 0;
        if (fits) begin
          length = shift;
          inverted = polarity[0];
          return;
        end
      end
    end
  endfunction

  initial begin
    int longest;
    int failures;
    int shortest_chain;
    int longest_chain;

    if (!$value$plusargs("level=%s", level))
      level = "netlist";
    fault_mux = $test$plusargs("fault_mux");

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = expected_length(chain) > longest ? expected_length(chain) : longest;
      longest = TRACED[chain] > longest ? TRACED[chain] : longest;
    end
    // 100 cycles past the longest chain leave at least 100 known outputs a chain to compare
    cycles = longest + 100;
    $display("scan: %s, %0d chains, %0d shift cycles at %0.0f ns, fault_mux %0d", level, CHAINS, cycles,
             SCAN_PERIOD, fault_mux);

    // Resets pulse while scan_clk runs, then stay released
    repeat (3) @(negedge scan_clk);
    rst_n = 1;
    obs_rst_n = 1;
    lane_rst_n = '1;
    repeat (2) @(negedge scan_clk);
    #1.0;
    checking = 1;

    // Scan_in moves on the falling edge, half a period away from the capture edge.
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1);
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end
    #1.0;
    checking = 0;

    // Chains
    failures = 0;
    shortest_chain = 1 << 30;
    longest_chain = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      string verdict;
      measure(chain, length, inverted);
      verdict = "ok";
      if (length != expected_length(chain) || length != TRACED[chain] || inverted != INVERTS[chain]) begin
        verdict = "WRONG";
        failures++;
      end
      shortest_chain = length < shortest_chain ? length : shortest_chain;
      longest_chain = length > longest_chain ? length : longest_chain;
      if (length > 0)
        $display("check: chain %0d returns its input after %0d cycles%s (netlist %0d flops, stitch log %0d) %s",
                 chain, length, inverted ? ", inverted" : "", TRACED[chain], LOGGED[chain], verdict);
      else
        $display("check: chain %0d never returns its own input (netlist %0d flops, stitch log %0d) %s", chain,
                 TRACED[chain], LOGGED[chain], verdict);
    end

    // Clock muxes
    -> report_muxes;
    #1.0;
    failures += mux_failures;

    if (failures == 0) begin
      $display("PASS: scan shift of %s, %0d chains of %0d to %0d flops, every clock mux output (%0d) equal to scan_clk",
               level, CHAINS, shortest_chain, longest_chain, muxes);
      $finish;
    end
    $display("FAIL: scan shift of %s, %0d chains or mux outputs wrong", level, failures);
    $fatal(1, "scan shift failed");
  end

endmodule
