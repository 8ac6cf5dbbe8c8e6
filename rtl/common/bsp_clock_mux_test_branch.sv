// Clock mux input that only test_mode opens
module bsp_clock_mux_test_branch (
  input  logic clk,
  input  logic test_mode,
  output logic gated_clk,
  output logic active
);

  logic icg_clk;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (test_mode),
    .SE   (1'b0),
    .GCLK (icg_clk)
  );

  AND2x2_ASAP7_75t_L u_and (
    .A (icg_clk),
    .B (test_mode),
    .Y (gated_clk)
  );

  assign active = test_mode;

endmodule
