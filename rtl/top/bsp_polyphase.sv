// Polyphase analysis bank: 48-tap prototype in 8 branches, decimation 4
//
// Each accepted frame of four samples shifts into an 11-frame history, and branch p forms
// S_p = sum over l of h[p+8l] * x[4m+3-p-8l] from the current frame and the history.
// Products are registered, summed in two halves, then added and rounded by 8 bits.
// Reset and the mode flush clear the history and the odd-frame sign together, so the sign
// follows the count of accepted frames.
module bsp_polyphase
  import bsp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    flush,
  input  logic [95:0]             frame_data,
  input  logic                    frame_valid,
  output logic [8*2*BRANCH_W-1:0] branch_data,
  output logic                    branch_valid,
  output logic                    branch_odd
);

  localparam int HISTORY = 11;
  localparam int SUM_W = 25;

  localparam logic signed [15:0] COEF [48] = '{
    -16'sd2, -16'sd6, -16'sd12, -16'sd16, -16'sd12, 16'sd6, 16'sd42, 16'sd91,
    16'sd137, 16'sd155, 16'sd116, 16'sd0, -16'sd192, -16'sd425, -16'sd631, -16'sd717,
    -16'sd583, -16'sd156, 16'sd583, 16'sd1584, 16'sd2723, 16'sd3824, 16'sd4696, 16'sd5179,
    16'sd5179, 16'sd4696, 16'sd3824, 16'sd2723, 16'sd1584, 16'sd583, -16'sd156, -16'sd583,
    -16'sd717, -16'sd631, -16'sd425, -16'sd192, 16'sd0, 16'sd116, 16'sd155, 16'sd137,
    16'sd91, 16'sd42, 16'sd6, -16'sd12, -16'sd16, -16'sd12, -16'sd6, -16'sd2
  };

  function automatic int magnitude_bits(input int value);
    int magnitude;
    magnitude = (value < 0) ? -value : value;
    return $clog2(magnitude + 1);
  endfunction

  logic        clear;
  logic        history_enable;
  logic        history_clk;
  logic [95:0] history [HISTORY];
  logic        parity;

  assign clear = !rst_n || flush;
  assign history_enable = frame_valid || clear;

  // Frame history
  bsp_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int k = 0; k < HISTORY; k++) begin
      if (clear) begin
        history[k] <= '0;
      end else if (k == 0) begin
        history[k] <= frame_data;
      end else begin
        history[k] <= history[k-1];
      end
    end
  end

  // Odd-frame sign
  always_ff @(posedge clk) begin
    if (clear) begin
      parity <= 1'b0;
    end else if (frame_valid) begin
      parity <= !parity;
    end
  end

  // Valid and sign pipeline
  logic [2:0] valid_pipe;
  logic [2:0] odd_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], frame_valid};
    end
  end

  always_ff @(posedge clk) begin
    odd_pipe <= {odd_pipe[1:0], parity};
  end

  assign branch_valid = valid_pipe[2];
  assign branch_odd = odd_pipe[2];

  // Branches
  for (genvar p = 0; p < 8; p++) begin : g_branch
    logic signed [SUM_W-1:0] term_i [6];
    logic signed [SUM_W-1:0] term_q [6];

    for (genvar l = 0; l < 6; l++) begin : g_tap
      localparam int TAP = p + 8 * l;
      localparam int FRAME = TAP / 4;
      localparam int SLOT = 3 - (TAP % 4);
      localparam int PRODUCT_W = IN_W + magnitude_bits(int'(COEF[TAP]));

      if (COEF[TAP] == 0) begin : g_zero
        assign term_i[l] = '0;
        assign term_q[l] = '0;
      end else begin : g_product
        logic signed [IN_W-1:0] sample_i;
        logic signed [IN_W-1:0] sample_q;
        logic signed [PRODUCT_W-1:0] product_i;
        logic signed [PRODUCT_W-1:0] product_q;

        if (FRAME == 0) begin : g_current
          assign sample_i = frame_data[24*SLOT+23 -: IN_W];
          assign sample_q = frame_data[24*SLOT+11 -: IN_W];
        end else begin : g_past
          assign sample_i = history[FRAME-1][24*SLOT+23 -: IN_W];
          assign sample_q = history[FRAME-1][24*SLOT+11 -: IN_W];
        end

        always_ff @(posedge clk) begin
          product_i <= PRODUCT_W'(sample_i * COEF[TAP]);
          product_q <= PRODUCT_W'(sample_q * COEF[TAP]);
        end

        assign term_i[l] = SUM_W'(product_i);
        assign term_q[l] = SUM_W'(product_q);
      end
    end

    // Half sums, the first one with the rounding constant
    logic signed [SUM_W-1:0] early_i;
    logic signed [SUM_W-1:0] early_q;
    logic signed [SUM_W-1:0] late_i;
    logic signed [SUM_W-1:0] late_q;

    always_ff @(posedge clk) begin
      early_i <= term_i[0] + term_i[1] + term_i[2] + SUM_W'(128);
      early_q <= term_q[0] + term_q[1] + term_q[2] + SUM_W'(128);
      late_i <= term_i[3] + term_i[4] + term_i[5];
      late_q <= term_q[3] + term_q[4] + term_q[5];
    end

    // Branch output
    logic signed [SUM_W-1:0] total_i;
    logic signed [SUM_W-1:0] total_q;
    logic signed [BRANCH_W-1:0] out_i;
    logic signed [BRANCH_W-1:0] out_q;

    assign total_i = early_i + late_i;
    assign total_q = early_q + late_q;

    always_ff @(posedge clk) begin
      out_i <= BRANCH_W'(total_i >>> 8);
      out_q <= BRANCH_W'(total_q >>> 8);
    end

    assign branch_data[2*BRANCH_W*p +: 2*BRANCH_W] = {out_i, out_q};
  end

endmodule
