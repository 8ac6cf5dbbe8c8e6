// Complex FIR over the last TAPS samples, with the saturated and rounded output six clocks after the input
// register. The delay line moves on valid samples only and is cleared by a flush. The trim reference, the
// input delayed by the comparison delay, is taken from the same line and travels beside the products.
module bsp_lane_fir
  import bsp_lane_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [31:0]                sample,
  input  logic                       sample_valid,
  input  logic                       restart,
  input  logic                       bypass,
  input  logic                       mute,
  input  logic                       flush,
  input  logic [TAPS-1:0][31:0]      taps,
  input  logic [TAP_INDEX_WIDTH-1:0] delay,

  output logic [31:0]                result,
  output logic [31:0]                reference,
  output logic                       result_valid,
  output logic                       result_restart,
  output logic                       result_bypass,
  output logic                       result_mute,

  output logic                       next_valid,
  output logic                       next_restart,
  output logic                       next_bypass
);

  localparam int STAGES = 6;

  // Delay line
  logic [TAPS-1:0][31:0] line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line <= '0;
    end else if (flush) begin
      line    <= '0;
      line[0] <= sample_valid ? sample : '0;
    end else if (sample_valid) begin
      line[0] <= sample;
      for (int t = 1; t < TAPS; t++) begin
        line[t] <= line[t-1];
      end
    end
  end

  // Flags beside the data
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] restart_pipe;
  logic [STAGES-1:0] bypass_pipe;
  logic [STAGES-1:0] mute_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      restart_pipe <= '0;
      bypass_pipe  <= '0;
      mute_pipe    <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[STAGES-2:0], sample_valid};
      restart_pipe <= {restart_pipe[STAGES-2:0], restart};
      bypass_pipe  <= {bypass_pipe[STAGES-2:0], bypass};
      mute_pipe    <= {mute_pipe[STAGES-2:0], mute};
    end
  end

  // Reference sample
  // The select is written out over the line's own taps, so that no index reads past its end.
  logic [31:0]             reference_sample;
  logic [STAGES-1:1][31:0] reference_pipe;

  always_comb begin
    reference_sample = line[0];
    for (int t = 1; t < TAPS; t++) begin
      if (delay == $bits(delay)'(t)) begin
        reference_sample = line[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    reference_pipe[1] <= reference_sample;
    for (int s = 2; s < STAGES; s++) begin
      reference_pipe[s] <= reference_pipe[s-1];
    end
  end

  // Tap products
  logic signed [TAPS-1:0][32:0] product_re;
  logic signed [TAPS-1:0][32:0] product_im;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    bsp_lane_cmult u_product (
      .clk        (clk),
      .a_re       (taps[t][31:16]),
      .a_im       (taps[t][15:0]),
      .b_re       (line[t][31:16]),
      .b_im       (line[t][15:0]),
      .product_re (product_re[t]),
      .product_im (product_im[t])
    );
  end

  // Sum over taps with rounding
  localparam int SUM_WIDTH = 33 + $clog2(TAPS) + 1;

  logic signed [SUM_WIDTH-15:0] sum_re;
  logic signed [SUM_WIDTH-15:0] sum_im;

  always_ff @(posedge clk) begin
    logic signed [SUM_WIDTH-1:0] total_re;
    logic signed [SUM_WIDTH-1:0] total_im;
    total_re = SUM_WIDTH'(1 << 13);
    total_im = SUM_WIDTH'(1 << 13);
    for (int t = 0; t < TAPS; t++) begin
      total_re = total_re + SUM_WIDTH'($signed(product_re[t]));
      total_im = total_im + SUM_WIDTH'($signed(product_im[t]));
    end
    sum_re <= total_re[SUM_WIDTH-1:14];
    sum_im <= total_im[SUM_WIDTH-1:14];
  end

  // Shift and saturate
  always_ff @(posedge clk) begin
    result[31:16] <= saturate(sum_re);
    result[15:0]  <= saturate(sum_im);
  end

  function automatic logic [15:0] saturate(logic signed [SUM_WIDTH-15:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end else if (value < -32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign reference      = reference_pipe[STAGES-1];
  assign result_valid   = valid_pipe[STAGES-1];
  assign result_restart = restart_pipe[STAGES-1];
  assign result_bypass  = bypass_pipe[STAGES-1];
  assign result_mute    = mute_pipe[STAGES-1];

  // Flags one clock ahead of the result
  assign next_valid   = valid_pipe[STAGES-2];
  assign next_restart = restart_pipe[STAGES-2];
  assign next_bypass  = bypass_pipe[STAGES-2];

endmodule
