// One input of a glitch-free clock mux. The request is synchronized on the branch's own clock and opens the
// kit clock gate, and an enable flop that follows it on the falling edge drives the AND behind the gate.
// The branch reset clears that flop at once, so a clock that stopped high can still be switched off.
// While test_mode is high the branch is held at TEST_STATE through the AND, without the synchronizer.
module bsp_clock_mux_branch #(
  parameter bit TEST_STATE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic test_mode,
  output logic gated_clk,
  output logic active
);

  logic gate_enable;
  logic and_enable;
  logic icg_clk;

  logic request_sync;
  logic enable;

  bsp_sync_clear u_request_sync (
    .clk      (clk),
    .clear_n  (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Falling edge, so the AND input moves only while the clock is low
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= request_sync;
    end
  end

  if (TEST_STATE) begin : g_force_on
    assign gate_enable = request_sync | test_mode;
    assign and_enable  = enable | test_mode;
  end else begin : g_force_off
    assign gate_enable = request_sync;
    assign and_enable  = enable & ~test_mode;
  end

  // Test enable tied low, because scan_en here would open every input at once
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (1'b0),
    .GCLK (icg_clk)
  );

  AND2x2_ASAP7_75t_L u_and (
    .A (icg_clk),
    .B (and_enable),
    .Y (gated_clk)
  );

  assign active = and_enable;

endmodule
