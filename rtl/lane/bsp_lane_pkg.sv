// Lane partition sizes
package bsp_lane_pkg;

  // Taps per lane, 3 to 6
  localparam int TAPS = 5;

  localparam int TAP_INDEX_WIDTH = $clog2(TAPS);

  // Q2.14 one
  localparam logic signed [15:0] UNITY = 16'sd16384;

  // Tap bus address of the trim start value
  localparam logic [2:0] TRIM_ADDRESS = 3'd6;

endpackage
