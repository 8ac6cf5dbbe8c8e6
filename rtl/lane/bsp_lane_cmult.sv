// Two-stage complex multiplier: 16x8 partial products, then their sums plus a rounding constant
module bsp_lane_cmult #(
  parameter logic signed [32:0] ROUND = '0
) (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  // Partial products, b split into a signed high byte and an unsigned low byte
  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [23:0] im_re_low;

  always_ff @(posedge clk) begin
    re_re_high <= a_re * $signed(b_re[15:8]);
    re_re_low  <= a_re * $signed({1'b0, b_re[7:0]});
    im_im_high <= a_im * $signed(b_im[15:8]);
    im_im_low  <= a_im * $signed({1'b0, b_im[7:0]});
    re_im_high <= a_re * $signed(b_im[15:8]);
    re_im_low  <= a_re * $signed({1'b0, b_im[7:0]});
    im_re_high <= a_im * $signed(b_re[15:8]);
    im_re_low  <= a_im * $signed({1'b0, b_re[7:0]});
  end

  // Complex sums
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign sum_re = (33'(re_re_high) <<< 8) + 33'(re_re_low) - (33'(im_im_high) <<< 8) - 33'(im_im_low) + ROUND;
  assign sum_im = (33'(re_im_high) <<< 8) + 33'(re_im_low) + (33'(im_re_high) <<< 8) + 33'(im_re_low) + ROUND;

  always_ff @(posedge clk) begin
    product_re <= sum_re;
    product_im <= sum_im;
  end

endmodule
