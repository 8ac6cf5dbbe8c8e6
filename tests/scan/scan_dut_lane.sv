// The lane netlist in shift mode, driven as the top drives it
`timescale 1ns/1ps

module scan_dut #(
  parameter int CHAINS = 6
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

  // In shift the top mux passes scan_clk to every lane's core_clk
  bsp_lane lane (
    .core_clk       (scan_clk),
    .core_rst_n     (rst_n),
    .sub_data       (32'h0),
    .sub_valid      (1'b0),
    .tap_valid      (1'b0),
    .tap_addr       (3'h0),
    .tap_data       (32'h0),
    .tap_commit     (1'b0),
    .ctl_bypass     (1'b0),
    .ctl_mute       (1'b0),
    .ctl_narrow     (1'b0),
    .ctl_flush      (1'b0),
    .sts_overflow   (),
    .sts_underflow  (),
    .sts_dropped    (),
    .sts_lane_reset (),
    .lane_clk       (lane_clk[0]),
    .lane_rst_n     (lane_rst_n[0]),
    .out_data       (),
    .out_valid      (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign mux_clock = {9'h0, lane.\u_lane_clock_mux.u_or .Y};
  assign mux_used = 10'h001;

  function automatic string mux_name(int index);
    return "bsp_lane u_lane_clock_mux";
  endfunction

  // Fault case: the lane branch gate opened by its test enable, as R7 describes
  initial begin
    wait (fault_mux === 1'b1);
    force lane.\u_lane_clock_mux.u_branch_lane.u_icg .SE = 1'b1;
    force lane.\u_lane_clock_mux.u_branch_lane.u_and .B = 1'b1;
  end

endmodule
