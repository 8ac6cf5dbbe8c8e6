// Glitch-free lane clock mux: lane_clk in wide mode, core_clk in narrow mode and under test_mode
module bsp_clock_mux2 (
  input  logic lane_clk,
  input  logic core_clk,
  input  logic lane_rst_n,
  input  logic core_rst_n,
  input  logic select_core,
  input  logic test_mode,
  output logic clk_out,
  output logic lane_active,
  output logic core_active
);

  logic lane_enable;
  logic core_enable;
  logic lane_gated;
  logic core_gated;

  // Each branch waits until the other has let go
  bsp_clock_mux_branch #(
    .TEST_STATE (1'b0)
  ) u_branch_lane (
    .clk       (lane_clk),
    .rst_n     (lane_rst_n),
    .request   (~select_core & ~core_enable),
    .test_mode (test_mode),
    .gated_clk (lane_gated),
    .active    (lane_enable)
  );

  bsp_clock_mux_branch #(
    .TEST_STATE (1'b1)
  ) u_branch_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .request   (select_core & ~lane_enable),
    .test_mode (test_mode),
    .gated_clk (core_gated),
    .active    (core_enable)
  );

  OR2x2_ASAP7_75t_L u_or (
    .A (lane_gated),
    .B (core_gated),
    .Y (clk_out)
  );

  // Status in the core clock domain
  bsp_sync u_lane_active_sync (
    .clk      (core_clk),
    .data_in  (lane_enable),
    .data_out (lane_active)
  );

  assign core_active = core_enable;

endmodule
