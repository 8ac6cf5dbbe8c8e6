// Eight-point DFT of the branch outputs, one bin per lane
//
// Two radix-2 stages form the 4-point sums A_k of the even branches and B_k of the odd ones.
// Odd bins multiply d = a -+ b by c = 23170 in a carry-save tree and keep rnd15(c*d) with a
// flag for the exact half, because rnd15(-c*d) is one above -rnd15(c*d) there. The last stage
// applies each bin's signs and the odd-frame flip, rounds by 4 bits and saturates to 16 bits.
module bsp_dft8
  import bsp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [8*2*BRANCH_W-1:0] branch_data,
  input  logic                    branch_valid,
  input  logic                    branch_odd,
  output logic [8*2*SUB_W-1:0]    bin_data,
  output logic                    bin_valid
);

  localparam int BUTTERFLY_W = BRANCH_W + 1;
  localparam int SUM_W = BRANCH_W + 2;
  localparam int DIFF_W = BRANCH_W + 3;
  localparam int PRODUCT_W = DIFF_W + 15;
  localparam int ROUNDED_W = PRODUCT_W - 15;
  localparam int BIN_W = SUM_W + 3;

  // Branch inputs
  logic signed [BRANCH_W-1:0] in_re [8];
  logic signed [BRANCH_W-1:0] in_im [8];

  for (genvar p = 0; p < 8; p++) begin : g_unpack
    assign in_re[p] = branch_data[2*BRANCH_W*p+BRANCH_W +: BRANCH_W];
    assign in_im[p] = branch_data[2*BRANCH_W*p +: BRANCH_W];
  end

  // Valid and odd-frame flag
  logic [4:0] valid_pipe;
  logic [3:0] odd_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], branch_valid};
    end
  end

  always_ff @(posedge clk) begin
    odd_pipe <= {odd_pipe[2:0], branch_odd};
  end

  assign bin_valid = valid_pipe[4];

  // Stage 1: first radix-2 butterflies, group 0 even branches, group 1 odd branches
  logic signed [BUTTERFLY_W-1:0] sum02_re [2];
  logic signed [BUTTERFLY_W-1:0] sum02_im [2];
  logic signed [BUTTERFLY_W-1:0] diff02_re [2];
  logic signed [BUTTERFLY_W-1:0] diff02_im [2];
  logic signed [BUTTERFLY_W-1:0] sum13_re [2];
  logic signed [BUTTERFLY_W-1:0] sum13_im [2];
  logic signed [BUTTERFLY_W-1:0] diff13_re [2];
  logic signed [BUTTERFLY_W-1:0] diff13_im [2];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      sum02_re[g] <= BUTTERFLY_W'(in_re[g]) + BUTTERFLY_W'(in_re[g+4]);
      sum02_im[g] <= BUTTERFLY_W'(in_im[g]) + BUTTERFLY_W'(in_im[g+4]);
      diff02_re[g] <= BUTTERFLY_W'(in_re[g]) - BUTTERFLY_W'(in_re[g+4]);
      diff02_im[g] <= BUTTERFLY_W'(in_im[g]) - BUTTERFLY_W'(in_im[g+4]);
      sum13_re[g] <= BUTTERFLY_W'(in_re[g+2]) + BUTTERFLY_W'(in_re[g+6]);
      sum13_im[g] <= BUTTERFLY_W'(in_im[g+2]) + BUTTERFLY_W'(in_im[g+6]);
      diff13_re[g] <= BUTTERFLY_W'(in_re[g+2]) - BUTTERFLY_W'(in_re[g+6]);
      diff13_im[g] <= BUTTERFLY_W'(in_im[g+2]) - BUTTERFLY_W'(in_im[g+6]);
    end
  end

  // Stage 2: A_0..A_3, B_0, B_2, and the odd-bin differences
  // diff[0] = a1-b1, diff[1] = a1+b1, diff[2] = a3-b3, diff[3] = a3+b3
  logic signed [SUM_W-1:0] a_re [4];
  logic signed [SUM_W-1:0] a_im [4];
  logic signed [SUM_W-1:0] b0_re;
  logic signed [SUM_W-1:0] b0_im;
  logic signed [SUM_W-1:0] b2_re;
  logic signed [SUM_W-1:0] b2_im;
  logic signed [DIFF_W-1:0] diff [4];

  always_ff @(posedge clk) begin
    a_re[0] <= SUM_W'(sum02_re[0]) + SUM_W'(sum13_re[0]);
    a_im[0] <= SUM_W'(sum02_im[0]) + SUM_W'(sum13_im[0]);
    a_re[2] <= SUM_W'(sum02_re[0]) - SUM_W'(sum13_re[0]);
    a_im[2] <= SUM_W'(sum02_im[0]) - SUM_W'(sum13_im[0]);
    a_re[1] <= SUM_W'(diff02_re[0]) - SUM_W'(diff13_im[0]);
    a_im[1] <= SUM_W'(diff02_im[0]) + SUM_W'(diff13_re[0]);
    a_re[3] <= SUM_W'(diff02_re[0]) + SUM_W'(diff13_im[0]);
    a_im[3] <= SUM_W'(diff02_im[0]) - SUM_W'(diff13_re[0]);

    b0_re <= SUM_W'(sum02_re[1]) + SUM_W'(sum13_re[1]);
    b0_im <= SUM_W'(sum02_im[1]) + SUM_W'(sum13_im[1]);
    b2_re <= SUM_W'(sum02_re[1]) - SUM_W'(sum13_re[1]);
    b2_im <= SUM_W'(sum02_im[1]) - SUM_W'(sum13_im[1]);

    diff[0] <= DIFF_W'(diff02_re[1]) - DIFF_W'(diff13_im[1]) - DIFF_W'(diff02_im[1]) - DIFF_W'(diff13_re[1]);
    diff[1] <= DIFF_W'(diff02_re[1]) - DIFF_W'(diff13_im[1]) + DIFF_W'(diff02_im[1]) + DIFF_W'(diff13_re[1]);
    diff[2] <= DIFF_W'(diff02_re[1]) + DIFF_W'(diff13_im[1]) - DIFF_W'(diff02_im[1]) + DIFF_W'(diff13_re[1]);
    diff[3] <= DIFF_W'(diff02_re[1]) + DIFF_W'(diff13_im[1]) + DIFF_W'(diff02_im[1]) - DIFF_W'(diff13_re[1]);
  end

  // Stage 3: c*d + 2^14 as a carry-save pair, 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1
  // d enters as the unsigned d + 2^20, and the offsets join the rounding half in one constant.
  // c*d lands exactly on a rounding half when d mod 16384 = 8192, so the tie is taken from d.
  localparam int SHIFTS [6] = '{14, 12, 11, 9, 7, 1};
  localparam logic [PRODUCT_W-1:0] PRODUCT_CONSTANT = PRODUCT_W'(64'd16384
    - (64'd1 << (DIFF_W - 1 + 14)) - (64'd1 << (DIFF_W - 1 + 12)) - (64'd1 << (DIFF_W - 1 + 11))
    - (64'd1 << (DIFF_W - 1 + 9)) - (64'd1 << (DIFF_W - 1 + 7)) - (64'd1 << (DIFF_W - 1 + 1)));

  function automatic logic [PRODUCT_W-1:0] majority(logic [PRODUCT_W-1:0] a, logic [PRODUCT_W-1:0] b,
                                                    logic [PRODUCT_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [PRODUCT_W-1:0] product_sum [4];
  logic [PRODUCT_W-1:0] product_carry [4];
  logic [3:0] tie_3;

  for (genvar n = 0; n < 4; n++) begin : g_product
    logic [PRODUCT_W-1:0] term [6];
    logic [PRODUCT_W-1:0] sum_1;
    logic [PRODUCT_W-1:0] carry_1;
    logic [PRODUCT_W-1:0] sum_2;
    logic [PRODUCT_W-1:0] carry_2;
    logic [PRODUCT_W-1:0] sum_3;
    logic [PRODUCT_W-1:0] carry_3;
    logic [PRODUCT_W-1:0] sum_4;
    logic [PRODUCT_W-1:0] carry_4;
    logic [PRODUCT_W-1:0] sum_5;
    logic [PRODUCT_W-1:0] carry_5;

    for (genvar t = 0; t < 6; t++) begin : g_term
      assign term[t] = PRODUCT_W'({!diff[n][DIFF_W-1], diff[n][DIFF_W-2:0]}) << SHIFTS[t];
    end

    assign sum_1 = term[0] ^ term[1] ^ term[2];
    assign carry_1 = majority(term[0], term[1], term[2]);
    assign sum_2 = term[3] ^ term[4] ^ term[5];
    assign carry_2 = majority(term[3], term[4], term[5]);
    assign sum_3 = sum_1 ^ carry_1 ^ sum_2;
    assign carry_3 = majority(sum_1, carry_1, sum_2);
    assign sum_4 = sum_3 ^ carry_3 ^ carry_2;
    assign carry_4 = majority(sum_3, carry_3, carry_2);
    assign sum_5 = sum_4 ^ carry_4 ^ PRODUCT_CONSTANT;
    assign carry_5 = majority(sum_4, carry_4, PRODUCT_CONSTANT);

    always_ff @(posedge clk) begin
      product_sum[n] <= sum_5;
      product_carry[n] <= carry_5;
      tie_3[n] <= (diff[n][13:0] == 14'h2000);
    end
  end

  // Stage 4: rounded product q = (c*d + 2^14) >>> 15
  logic signed [ROUNDED_W-1:0] rounded [4];
  logic [3:0] tie_4;
  logic [PRODUCT_W-1:0] product_total [4];

  for (genvar n = 0; n < 4; n++) begin : g_round
    assign product_total[n] = product_sum[n] + product_carry[n];
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      rounded[n] <= product_total[n][PRODUCT_W-1:15];
    end
    tie_4 <= tie_3;
  end

  // A and the even-bin B delayed through stages 3 and 4
  logic signed [SUM_W-1:0] a_re_3 [4];
  logic signed [SUM_W-1:0] a_im_3 [4];
  logic signed [SUM_W-1:0] a_re_4 [4];
  logic signed [SUM_W-1:0] a_im_4 [4];
  logic signed [SUM_W-1:0] b_even_3 [4];
  logic signed [SUM_W-1:0] b_even_4 [4];

  always_ff @(posedge clk) begin
    a_re_3 <= a_re;
    a_im_3 <= a_im;
    a_re_4 <= a_re_3;
    a_im_4 <= a_im_3;
    b_even_3 <= '{b0_re, b0_im, b2_re, b2_im};
    b_even_4 <= b_even_3;
  end

  // Stage 5: X_k = A_k + T_k, odd-frame flip, rnd_4 and sat16
  // For each output: which A component, which T source, and its sign before the flip.
  // T source 0..3 is the rounded product index, 4..7 picks b0_re, b0_im, b2_re, b2_im.
  localparam int A_SEL [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7};
  localparam int T_SEL [16] = '{4, 5, 0, 1, 7, 6, 3, 2, 4, 5, 0, 1, 7, 6, 3, 2};
  localparam logic T_NEG [16] = '{0, 0, 0, 0, 1, 0, 1, 0, 1, 1, 1, 1, 0, 1, 0, 1};

  logic signed [SUM_W-1:0] a_all [8];
  logic signed [SUM_W-1:0] b_all [4];

  assign a_all = '{a_re_4[0], a_im_4[0], a_re_4[1], a_im_4[1], a_re_4[2], a_im_4[2], a_re_4[3], a_im_4[3]};
  assign b_all = b_even_4;

  for (genvar k = 0; k < 8; k++) begin : g_bin
    for (genvar c = 0; c < 2; c++) begin : g_part
      localparam int INDEX = 2 * k + c;
      localparam logic ODD = (k % 2 == 1);

      logic flip;
      logic negate_t;
      logic signed [BIN_W-1:0] a_term;
      logic signed [BIN_W-1:0] t_term;
      logic [1:0] carry;
      logic signed [BIN_W-1:0] total;
      logic signed [BIN_W-5:0] shifted;
      logic signed [SUB_W-1:0] result;

      assign flip = ODD && odd_pipe[3];
      assign negate_t = T_NEG[INDEX] ^ flip;
      assign a_term = flip ? ~BIN_W'(a_all[A_SEL[INDEX]]) : BIN_W'(a_all[A_SEL[INDEX]]);

      if (T_SEL[INDEX] < 4) begin : g_odd
        // -rnd15(c*d) differs from rnd15(-c*d) by one on a tie
        logic signed [BIN_W-1:0] q_value;
        logic tie;

        assign q_value = BIN_W'(rounded[T_SEL[INDEX]]);
        assign tie = tie_4[T_SEL[INDEX]];
        assign t_term = negate_t ? ~q_value : q_value;

        always_comb begin
          case ({flip, T_NEG[INDEX]})
            2'b00: carry = 2'd0;
            2'b01: carry = 2'd1 + 2'(tie);
            2'b10: carry = 2'd2;
            default: carry = 2'(!tie);
          endcase
        end
      end else begin : g_even
        logic signed [BIN_W-1:0] b_value;

        assign b_value = BIN_W'(b_all[T_SEL[INDEX]-4]);
        assign t_term = negate_t ? ~b_value : b_value;
        assign carry = 2'(negate_t) + 2'(flip);
      end

      assign total = a_term + t_term + BIN_W'(carry) + BIN_W'(8);
      assign shifted = (BIN_W-4)'(total >>> 4);

      always_comb begin
        if (!shifted[BIN_W-5] && (|shifted[BIN_W-6:SUB_W-1])) begin
          result = 16'sh7fff;
        end else if (shifted[BIN_W-5] && !(&shifted[BIN_W-6:SUB_W-1])) begin
          result = 16'sh8000;
        end else begin
          result = shifted[SUB_W-1:0];
        end
      end
    end

    logic signed [SUB_W-1:0] out_re;
    logic signed [SUB_W-1:0] out_im;

    always_ff @(posedge clk) begin
      out_re <= g_part[0].result;
      out_im <= g_part[1].result;
    end

    assign bin_data[2*SUB_W*k +: 2*SUB_W] = {out_re, out_im};
  end

endmodule
