// Tap normalization before commit
//
// We sum the active taps, square the magnitude of the sum exactly with three passes through
// the shared multiplier (the 26-bit magnitudes are split into 13-bit halves), and pick the
// smallest k in -2..7 with |S|^2 < 4^k * 2^44. Each committed tap is then
// sat16(rnd_(8+k)(w)), one tap per cycle, and taps beyond the active count are zero.

module bsp_tap_normalize #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 start,
  input  logic [2:0]           taps,
  input  logic [TAPS*48-1:0]   taps_in,
  output logic                 mul_valid,
  output logic [1:0]           mul_tag,
  output logic signed [17:0]   mul_a_re,
  output logic signed [17:0]   mul_a_im,
  output logic signed [13:0]   mul_b_re,
  output logic signed [13:0]   mul_b_im,
  input  logic                 prod_valid,
  input  logic [1:0]           prod_tag,
  input  logic signed [32:0]   prod_re,
  output logic                 done,
  output logic signed [3:0]    k,
  output logic [191:0]         result
);

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    MAGNITUDE,
    SQUARE,
    COLLECT,
    SELECT_K,
    ROUND
  } norm_state_t;

  norm_state_t        state;
  logic [2:0]         index;
  logic [1:0]         results;
  logic signed [26:0] sum_re;
  logic signed [26:0] sum_im;
  logic [25:0]        mag_re;
  logic [25:0]        mag_im;
  logic [53:0]        square;
  logic [53:0]        term;
  logic signed [3:0]  k_next;
  logic signed [23:0] tap_re;
  logic signed [23:0] tap_im;
  logic               round_valid;
  logic [2:0]         round_index;
  logic signed [23:0] shifted_re;
  logic signed [23:0] shifted_im;
  logic [3:0]         shift_amount;

  function automatic logic [15:0] round_sat16(input logic signed [23:0] value);
    logic signed [24:0] rounded;
    rounded = (25'(value) + 25'sd1) >>> 1;
    if (rounded > 25'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -25'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Tap select
  always_comb begin
    tap_re = '0;
    tap_im = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (index == 3'(t)) begin
        tap_re = taps_in[48*t+24 +: 24];
        tap_im = taps_in[48*t +: 24];
      end
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      index <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          index <= '0;
          if (start) begin
            state <= SUM;
          end
        end
        SUM: begin
          index <= index + 3'd1;
          if (index == taps - 3'd1) begin
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          index <= '0;
          state <= SQUARE;
        end
        SQUARE: begin
          index <= index + 3'd1;
          if (index == 3'd2) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          index <= '0;
          if (prod_valid && results == 2'd2) begin
            state <= SELECT_K;
          end
        end
        SELECT_K: begin
          state <= ROUND;
        end
        ROUND: begin
          if (index != 3'd6) begin
            index <= index + 3'd1;
          end
          if (round_valid && round_index == 3'd5) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Sum of the active taps and its magnitude
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (state == SUM) begin
      sum_re <= sum_re + 27'(tap_re);
      sum_im <= sum_im + 27'(tap_im);
    end
  end

  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      mag_re <= sum_re < 0 ? 26'(-sum_re) : 26'(sum_re);
      mag_im <= sum_im < 0 ? 26'(-sum_im) : 26'(sum_im);
    end
  end

  // Squared magnitude as high*high, high*low and low*low
  assign mul_valid = state == SQUARE;
  assign mul_tag = index[1:0];
  assign mul_a_re = index == 3'd2 ? 18'(mag_re[12:0]) : 18'(mag_re[25:13]);
  assign mul_a_im = index == 3'd2 ? 18'(mag_im[12:0]) : 18'(mag_im[25:13]);
  assign mul_b_re = index == 3'd0 ? 14'(mag_re[25:13]) : 14'(mag_re[12:0]);
  assign mul_b_im = index == 3'd0 ? 14'(mag_im[25:13]) : 14'(mag_im[12:0]);

  always_comb begin
    case (prod_tag)
      2'd0: term = 54'(prod_re) << 26;
      2'd1: term = 54'(prod_re) << 14;
      default: term = 54'(prod_re);
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      square  <= '0;
      results <= '0;
    end else if (state == COLLECT && prod_valid) begin
      square  <= square + term;
      results <= results + 2'd1;
    end
  end

  // Smallest k with |S|^2 < 2^(44+2k)
  always_comb begin
    k_next = 4'sd7;
    for (int kk = 7; kk >= -2; kk--) begin
      if (square >> (44 + 2 * kk) == '0) begin
        k_next = 4'(kk);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k <= '0;
    end else if (state == SELECT_K) begin
      k <= k_next;
    end
  end

  // Rounding shift, then saturate, one tap per cycle
  assign shift_amount = 4'(k + 4'sd7);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= state == ROUND && index != 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    round_index <= index;
    if (index < taps) begin
      shifted_re <= tap_re >>> shift_amount;
      shifted_im <= tap_im >>> shift_amount;
    end else begin
      shifted_re <= '0;
      shifted_im <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= '0;
    end else if (round_valid) begin
      for (int t = 0; t < 6; t++) begin
        if (round_index == 3'(t)) begin
          result[32*t +: 32] <= {round_sat16(shifted_re), round_sat16(shifted_im)};
        end
      end
    end
  end

endmodule
