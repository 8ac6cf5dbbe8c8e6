// Shared complex multiplier of the training engine, three register stages

module bsp_cmul #(
  parameter int TAG_W = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_conj,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [13:0] b_re,
  input  logic signed [13:0] b_im,
  output logic               out_valid,
  output logic [TAG_W-1:0]   out_tag,
  output logic signed [32:0] p_re,
  output logic signed [32:0] p_im
);

  logic               valid_1;
  logic               valid_2;
  logic               conj_1;
  logic               conj_2;
  logic [TAG_W-1:0]   tag_1;
  logic [TAG_W-1:0]   tag_2;
  logic signed [17:0] a_re_1;
  logic signed [17:0] a_im_1;
  logic signed [13:0] b_re_1;
  logic signed [13:0] b_im_1;
  logic signed [24:0] rr_low_2;
  logic signed [24:0] ii_low_2;
  logic signed [24:0] ri_low_2;
  logic signed [24:0] ir_low_2;
  logic signed [24:0] rr_high_2;
  logic signed [24:0] ii_high_2;
  logic signed [24:0] ri_high_2;
  logic signed [24:0] ir_high_2;
  logic signed [32:0] rr_2;
  logic signed [32:0] ii_2;
  logic signed [32:0] ri_2;
  logic signed [32:0] ir_2;

  // Control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    conj_1  <= in_conj;
    conj_2  <= conj_1;
    tag_1   <= in_tag;
    tag_2   <= tag_1;
    out_tag <= tag_2;
  end

  // Operand register
  always_ff @(posedge clk) begin
    a_re_1 <= a_re;
    a_im_1 <= a_im;
    b_re_1 <= b_re;
    b_im_1 <= b_im;
  end

  // Partial products on the low and high halves of b. The low half is taken as unsigned,
  // and the four partial sums are finished in the last stage.
  always_ff @(posedge clk) begin
    rr_low_2  <= a_re_1 * signed'({1'b0, b_re_1[6:0]});
    ii_low_2  <= a_im_1 * signed'({1'b0, b_im_1[6:0]});
    ri_low_2  <= a_re_1 * signed'({1'b0, b_im_1[6:0]});
    ir_low_2  <= a_im_1 * signed'({1'b0, b_re_1[6:0]});
    rr_high_2 <= a_re_1 * signed'(b_re_1[13:7]);
    ii_high_2 <= a_im_1 * signed'(b_im_1[13:7]);
    ri_high_2 <= a_re_1 * signed'(b_im_1[13:7]);
    ir_high_2 <= a_im_1 * signed'(b_re_1[13:7]);
  end

  assign rr_2 = (33'(rr_high_2) <<< 7) + 33'(rr_low_2);
  assign ii_2 = (33'(ii_high_2) <<< 7) + 33'(ii_low_2);
  assign ri_2 = (33'(ri_high_2) <<< 7) + 33'(ri_low_2);
  assign ir_2 = (33'(ir_high_2) <<< 7) + 33'(ir_low_2);

  // Combine, with b conjugated on request. Conjugation is done here and not on the
  // operand, because negating a 14-bit -8192 would overflow.
  always_ff @(posedge clk) begin
    if (conj_2) begin
      p_re <= rr_2 + ii_2;
      p_im <= ir_2 - ri_2;
    end else begin
      p_re <= rr_2 - ii_2;
      p_im <= ri_2 + ir_2;
    end
  end

endmodule
