// Shortest high and low pulse of one clock mux output
`timescale 1ns/10fs

// A pulse is short when it is under LIMIT, half the faster input's period. With routed delays, unequal rise
// and fall delays on the way to the mux output shorten one phase of every pulse that it passes (duty-cycle
// distortion), so the shortest pulse on the faster input in steady state, taken while calibrate is high, is
// reported beside the shortest of all.
module pulse_watch #(
  parameter real LIMIT = 0.41665
) (
  input logic clock,
  input logic enable,
  input logic calibrate
);

  bit started = 0;
  real last_edge = 0.0;
  logic last_level;
  int edges = 0;
  int short_pulses = 0;
  int unknown = 0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real first_short = -1.0;
  real first_short_width = 0.0;
  real steady = 1.0e9;
  int steady_pulses = 0;

  // The bench's clock edges are rounded to 10 fs, so a pulse at the limit may read 0.01 ps short.
  function automatic real threshold();
    return LIMIT - 1.0e-5;
  endfunction

  always @(clock) begin
    if (!enable) begin
      started = 0;
    end else begin
      edges++;
      if (clock !== 1'b0 && clock !== 1'b1) begin
        unknown++;
        started = 0;
      end else begin
        if (started) begin
          real width;
          width = $realtime - last_edge;
          if (calibrate) begin
            steady_pulses++;
            if (width < steady)
              steady = width;
          end
          if (last_level === 1'b1 && width < shortest_high)
            shortest_high = width;
          if (last_level === 1'b0 && width < shortest_low)
            shortest_low = width;
          if (width < threshold()) begin
            short_pulses++;
            if (first_short < 0.0) begin
              first_short = last_edge;
              first_short_width = width;
            end
          end
        end
        started = 1;
        last_edge = $realtime;
        last_level = clock;
      end
    end
  end

  function automatic real distortion();
    return steady < threshold() ? LIMIT - steady : 0.0;
  endfunction

  function automatic bit clean();
    return short_pulses == 0 && unknown == 0 && edges > 0;
  endfunction

endmodule
