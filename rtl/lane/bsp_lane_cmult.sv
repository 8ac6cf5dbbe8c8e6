// Three-stage complex multiplier: 8x8 partial products of the byte halves, their sums by weight, then the
// component sums with a rounding constant. Two stages missed the clock at the slow corner.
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

  // Byte partial products {high x high, high x low, low x high, low x low}; high bytes are signed
  typedef logic signed [3:0][16:0] partials_t;

  function automatic partials_t partials(logic [15:0] a, logic [15:0] b);
    partials_t result;
    result[3] = 17'($signed(a[15:8]) * $signed(b[15:8]));
    result[2] = 17'($signed(a[15:8]) * $signed({1'b0, b[7:0]}));
    result[1] = 17'($signed({1'b0, a[7:0]}) * $signed(b[15:8]));
    result[0] = 17'($signed({1'b0, a[7:0]}) * $signed({1'b0, b[7:0]}));
    return result;
  endfunction

  partials_t re_re;
  partials_t im_im;
  partials_t re_im;
  partials_t im_re;

  always_ff @(posedge clk) begin
    re_re <= partials(a_re, b_re);
    im_im <= partials(a_im, b_im);
    re_im <= partials(a_re, b_im);
    im_re <= partials(a_im, b_re);
  end

  // Sums by weight: 2^16, 2^8 and 2^0
  logic signed [18:0] high_re;
  logic signed [19:0] middle_re;
  logic signed [18:0] low_re;
  logic signed [18:0] high_im;
  logic signed [19:0] middle_im;
  logic signed [18:0] low_im;

  always_ff @(posedge clk) begin
    high_re   <= 19'($signed(re_re[3])) - 19'($signed(im_im[3]));
    middle_re <= 20'($signed(re_re[2])) + 20'($signed(re_re[1])) - 20'($signed(im_im[2])) - 20'($signed(im_im[1]));
    low_re    <= 19'($signed(re_re[0])) - 19'($signed(im_im[0]));
    high_im   <= 19'($signed(re_im[3])) + 19'($signed(im_re[3]));
    middle_im <= 20'($signed(re_im[2])) + 20'($signed(re_im[1])) + 20'($signed(im_re[2])) + 20'($signed(im_re[1]));
    low_im    <= 19'($signed(re_im[0])) + 19'($signed(im_re[0]));
  end

  // Component sums
  always_ff @(posedge clk) begin
    product_re <= (33'(high_re) <<< 16) + (33'(middle_re) <<< 8) + 33'(low_re) + ROUND;
    product_im <= (33'(high_im) <<< 16) + (33'(middle_im) <<< 8) + 33'(low_im) + ROUND;
  end

endmodule
