// Glitch-free core clock mux: clk_a in wide mode, clk_b in narrow mode, scan_clk under test_mode
module bsp_clock_mux3 (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       scan_clk,
  input  logic       rst_n,
  input  logic       select_narrow,
  input  logic       test_mode,
  output logic       clk_out,
  output logic [2:0] active
);

  logic enable_a;
  logic enable_b;
  logic enable_scan;
  logic gated_a;
  logic gated_b;
  logic gated_scan;

  // Each branch waits until the others have let go
  bsp_clock_mux_branch u_branch_a (
    .clk       (clk_a),
    .rst_n     (rst_n),
    .request   (~select_narrow & ~enable_b & ~enable_scan),
    .test_mode (test_mode),
    .gated_clk (gated_a),
    .active    (enable_a)
  );

  bsp_clock_mux_branch u_branch_b (
    .clk       (clk_b),
    .rst_n     (rst_n),
    .request   (select_narrow & ~enable_a & ~enable_scan),
    .test_mode (test_mode),
    .gated_clk (gated_b),
    .active    (enable_b)
  );

  bsp_clock_mux_test_branch u_branch_scan (
    .clk       (scan_clk),
    .test_mode (test_mode),
    .gated_clk (gated_scan),
    .active    (enable_scan)
  );

  OR3x2_ASAP7_75t_L u_or (
    .A (gated_a),
    .B (gated_b),
    .C (gated_scan),
    .Y (clk_out)
  );

  // Status {scan, b, a} in the output clock domain
  bsp_sync #(
    .WIDTH (3)
  ) u_active_sync (
    .clk      (clk_out),
    .data_in  ({enable_scan, enable_b, enable_a}),
    .data_out (active)
  );

endmodule
