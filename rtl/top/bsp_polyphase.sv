// Polyphase analysis bank: 48-tap prototype in 8 branches, decimation 4
//
// Each accepted frame of four samples shifts into an 11-frame history, and branch p forms
// S_p = sum over l of h[p+8l] * x[4m+3-p-8l] from the current frame and the history.
// A carry-save tree per branch sums the shifted samples into three registered vectors, which are
// then added and rounded by 8 bits.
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

  // Canonical signed digit k of a coefficient, -1, 0 or 1
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int k = 0; k <= position; k++) begin
      digit = ((rest & 1) != 0) ? 2 - (rest & 3) : 0;
      rest = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  function automatic int digit_count(int value);
    int count;
    count = 0;
    for (int k = 0; k < 16; k++) begin
      count += (csd_digit(value, k) != 0) ? 1 : 0;
    end
    return count;
  endfunction

  function automatic int digits_below(int value, int position);
    int count;
    count = 0;
    for (int k = 0; k < position; k++) begin
      count += (csd_digit(value, k) != 0) ? 1 : 0;
    end
    return count;
  endfunction

  // Constant term of branch p: the rounding half plus the offsets of the unsigned samples
  function automatic int branch_constant(int p);
    int total;
    int digit;
    total = 128;
    for (int l = 0; l < 6; l++) begin
      for (int k = 0; k < 16; k++) begin
        digit = csd_digit(int'(COEF[p + 8 * l]), k);
        if (digit > 0) begin
          total -= 1 << (IN_W - 1 + k);
        end else if (digit < 0) begin
          total += (1 << k) - (1 << (IN_W - 1 + k));
        end
      end
    end
    return total;
  endfunction

  // Terms of branch p before tap l
  function automatic int terms_before(int p, int l);
    int count;
    count = 0;
    for (int t = 0; t < l; t++) begin
      count += digit_count(int'(COEF[p + 8 * t]));
    end
    return count;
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
  logic [1:0] valid_pipe;
  logic [1:0] odd_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], frame_valid};
    end
  end

  always_ff @(posedge clk) begin
    odd_pipe <= {odd_pipe[0], parity};
  end

  assign branch_valid = valid_pipe[1];
  assign branch_odd = odd_pipe[1];

  // Branches
  // Every coefficient is split into signed digits, and all shifted samples of a branch go into
  // one carry-save tree.
  // Samples enter as unsigned values x + 2^11 and a negative digit as the inverted field, so
  // no term carries sign bits. Their offsets and the rounding half form one constant term.
  for (genvar p = 0; p < 8; p++) begin : g_branch
    localparam int TERMS = terms_before(p, 6);
    localparam int CONSTANT = branch_constant(p);

    for (genvar c = 0; c < 2; c++) begin : g_part
      logic [SUM_W-1:0] terms [TERMS + 1];

      for (genvar l = 0; l < 6; l++) begin : g_tap
        localparam int TAP = p + 8 * l;
        localparam int FRAME = TAP / 4;
        localparam int SLOT = 3 - (TAP % 4);
        localparam int FIRST = terms_before(p, l);

        if (COEF[TAP] != 0) begin : g_used
          logic [IN_W-1:0] sample;

          if (FRAME == 0) begin : g_current
            assign sample = frame_data[24*SLOT+12*(1-c)+11 -: IN_W];
          end else begin : g_past
            assign sample = history[FRAME-1][24*SLOT+12*(1-c)+11 -: IN_W];
          end

          for (genvar k = 0; k < 16; k++) begin : g_digit
            localparam int DIGIT = csd_digit(int'(COEF[TAP]), k);

            if (DIGIT != 0) begin : g_term
              localparam int INDEX = FIRST + digits_below(int'(COEF[TAP]), k);

              if (DIGIT > 0) begin : g_plus
                assign terms[INDEX] = SUM_W'({!sample[IN_W-1], sample[IN_W-2:0]}) << k;
              end else begin : g_minus
                assign terms[INDEX] = SUM_W'({sample[IN_W-1], ~sample[IN_W-2:0]}) << k;
              end
            end
          end
        end
      end

      assign terms[TERMS] = SUM_W'(CONSTANT);

      // Carry-save tree down to three vectors
      // The last 3:2 step and the carry-propagate add run in the second stage, where the
      // seven full-adder levels of the whole tree would not fit one cycle at SS.
      logic [SUM_W-1:0] vector [3];

      always_comb begin
        logic [SUM_W-1:0] level [TERMS + 1];
        logic [SUM_W-1:0] reduced [TERMS + 1];
        int count;
        int next;

        level = terms;
        count = TERMS + 1;
        for (int round = 0; round < 8; round++) begin
          reduced = level;
          next = 0;
          for (int t = 0; t < TERMS + 1; t++) begin
            if (count > 3 && t % 3 == 0 && t + 2 < count) begin
              reduced[next] = level[t] ^ level[t+1] ^ level[t+2];
              reduced[next+1] = ((level[t] & level[t+1]) | (level[t] & level[t+2]) | (level[t+1] & level[t+2])) << 1;
              next += 2;
            end else if (count > 3 && t >= count - (count % 3) && t < count) begin
              reduced[next] = level[t];
              next += 1;
            end
          end
          if (count > 3) begin
            level = reduced;
            count = next;
          end
        end
        vector[0] = level[0];
        vector[1] = level[1];
        vector[2] = level[2];
      end

      logic [SUM_W-1:0] saved [3];
      logic [SUM_W-1:0] total;
      logic [BRANCH_W-1:0] result;

      always_ff @(posedge clk) begin
        saved <= vector;
      end

      assign total = saved[0] + saved[1] + saved[2];

      always_ff @(posedge clk) begin
        result <= BRANCH_W'(signed'(total) >>> 8);
      end
    end

    assign branch_data[2*BRANCH_W*p +: 2*BRANCH_W] = {g_part[0].result, g_part[1].result};
  end

endmodule
