// Checks that a clock mux output follows a reference clock edge for edge
`timescale 1ns/1ps

module clock_match #(
  parameter real TOLERANCE = 2.0,
  parameter real SAMPLE_AFTER = 2.5
) (
  input logic reference,
  input logic observed,
  input logic enable
);

  real last_edge = 0.0;
  int reference_edges = 0;
  int observed_edges = 0;
  int bad_edges = 0;
  int bad_levels = 0;

  always @(reference) begin
    if (enable)
      reference_edges++;
    last_edge = $realtime;
  end

  // An edge must come within TOLERANCE of a reference edge of the same direction, which leaves room for the
  // insertion delay of a netlist simulated with delays.
  always @(observed) begin
    if (enable) begin
      observed_edges++;
      if (observed !== reference || $realtime - last_edge > TOLERANCE)
        bad_edges++;
    end
  end

  // Level some time after each reference edge, which catches a stuck or missing output
  always @(reference) begin
    #(SAMPLE_AFTER);
    if (enable && observed !== reference)
      bad_levels++;
  end

  function automatic bit clean();
    return bad_edges == 0 && bad_levels == 0 && observed_edges == reference_edges && reference_edges > 0;
  endfunction

endmodule
