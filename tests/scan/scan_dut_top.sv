// The top netlist with its eight lane netlists in shift mode
`timescale 1ns/1ps

module scan_dut #(
  parameter int CHAINS = 58
) (
  input  logic              scan_clk,
  input  logic              clk_a,
  input  logic              clk_b,
  input  logic              obs_clk,
  input  logic [7:0]        lane_clk,
  input  logic              rst_n,
  input  logic              obs_rst_n,
  input  logic [7:0]        lane_rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,
  output logic [9:0]        mux_clock,
  output logic [9:0]        mux_used,
  input  logic              fault_mux
);

  logic [31:0] random_word;

  always @(posedge clk_a)
    random_word = $urandom;

  bsp_top top (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .scan_clk    (scan_clk),
    .lane_clk    (lane_clk),
    .obs_clk     (obs_clk),
    .rst_n       (rst_n),
    .obs_rst_n   (obs_rst_n),
    .lane_rst_n  (lane_rst_n),
    .in_data     ({3{random_word}}),
    .in_valid    (random_word[0]),
    .lane_data   (),
    .lane_valid  (),
    .obs_data    ({random_word[23:0], random_word}),
    .obs_valid   (random_word[1]),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (10'h0),
    .reg_wdata   (32'h0),
    .reg_rdata   (),
    .reg_ack     (),
    .mode_narrow (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  assign mux_clock = {
    top.u_lane7.\u_lane_clock_mux.u_or .Y,
    top.u_lane6.\u_lane_clock_mux.u_or .Y,
    top.u_lane5.\u_lane_clock_mux.u_or .Y,
    top.u_lane4.\u_lane_clock_mux.u_or .Y,
    top.u_lane3.\u_lane_clock_mux.u_or .Y,
    top.u_lane2.\u_lane_clock_mux.u_or .Y,
    top.u_lane1.\u_lane_clock_mux.u_or .Y,
    top.u_lane0.\u_lane_clock_mux.u_or .Y,
    top.\u_obs_clock_mux.u_mux .Y,
    top.\u_core_clock_mux.u_or .Y
  };
  assign mux_used = 10'h3FF;

  function automatic string mux_name(int index);
    if (index == 0)
      return "bsp_top u_core_clock_mux";
    if (index == 1)
      return "bsp_top u_obs_clock_mux";
    return $sformatf("u_lane%0d u_lane_clock_mux", index - 2);
  endfunction

  // Fault case: lane 3's lane branch gate opened by its test enable, as R7 describes
  initial begin
    wait (fault_mux === 1'b1);
    force top.u_lane3.\u_lane_clock_mux.u_branch_lane.u_icg .SE = 1'b1;
    force top.u_lane3.\u_lane_clock_mux.u_branch_lane.u_and .B = 1'b1;
  end

endmodule
