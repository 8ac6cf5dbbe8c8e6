// NLMS tap training over the aligned captures
//
// Observation samples are fetched one ahead into a holding register, then shifted into the
// regressor window while the window power is updated. Each iteration runs on a fixed
// schedule through the shared multiplier: T filter products at phases 0 to T-1, the error at
// phase T+3, and T update products from phase T+4. Every tap of an iteration is updated with
// the same error, so the next iteration starts only after the last tap has been written
// (2T+8 cycles from the first tap read, 16 at four taps). The longest iteration is measured
// and reported.

module bsp_nlms #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 start,
  input  logic [2:0]           taps,
  input  logic [3:0]           step,
  input  logic signed [8:0]    align,
  input  logic                 stall,
  output logic                 rd_en,
  output logic [9:0]           ref_index,
  output logic [9:0]           obs_index,
  output logic                 obs_zero,
  input  logic                 rd_valid,
  input  logic [31:0]          ref_sample,
  input  logic [27:0]          obs_sample,
  output logic                 mul_valid,
  output logic                 mul_conj,
  output logic [3:0]           mul_tag,
  output logic signed [17:0]   mul_a_re,
  output logic signed [17:0]   mul_a_im,
  output logic signed [13:0]   mul_b_re,
  output logic signed [13:0]   mul_b_im,
  input  logic                 prod_valid,
  input  logic [3:0]           prod_tag,
  input  logic signed [32:0]   prod_re,
  input  logic signed [32:0]   prod_im,
  output logic                 done,
  output logic [TAPS*48-1:0]   taps_out,
  output logic [7:0]           max_cycles
);

  localparam logic signed [23:0] UNITY = 24'sh400000;

  logic                      active;
  logic                      iterating;
  logic signed [11:0]        first_n;
  logic signed [11:0]        last_n;
  logic signed [11:0]        fetch_m;
  logic signed [11:0]        shift_m;
  logic signed [11:0]        fetch_position;
  logic                      fetch_pending;
  logic                      next_loaded;
  logic                      fetch;
  logic                      shift;
  logic                      last_iteration;
  logic signed [13:0]        next_re;
  logic signed [13:0]        next_im;
  logic [31:0]               next_ref;
  logic [TAPS-1:0][13:0]     o_re;
  logic [TAPS-1:0][13:0]     o_im;
  logic signed [15:0]        ref_re;
  logic signed [15:0]        ref_im;
  logic [TAPS-1:0][23:0]     w_re;
  logic [TAPS-1:0][23:0]     w_im;
  logic [4:0]                phase;
  logic                      power_ready;
  logic [29:0]               power;
  logic [3:0]                power_excess;
  logic [4:0]                shift_amount;
  logic signed [35:0]        acc_re;
  logic signed [35:0]        acc_im;
  logic signed [15:0]        e_re;
  logic signed [15:0]        e_im;
  logic                      filter_issue;
  logic                      update_issue;
  logic [2:0]                issue_tap;
  logic [4:0]                update_phase;
  logic                      q_valid;
  logic [2:0]                q_tap;
  logic signed [33:0]        q_re;
  logic signed [33:0]        q_im;
  logic signed [17:0]        w_sel_re;
  logic signed [17:0]        w_sel_im;
  logic signed [13:0]        o_sel_re;
  logic signed [13:0]        o_sel_im;
  logic signed [23:0]        q_w_re;
  logic signed [23:0]        q_w_im;
  logic signed [23:0]        w_new_re;
  logic signed [23:0]        w_new_im;
  logic                      tap_write_last;

  function automatic logic signed [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7fff;
    end else if (value < -22'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [34:0] value);
    if (value > 35'sd8388607) begin
      return 24'sh7fffff;
    end else if (value < -35'sd8388608) begin
      return 24'sh800000;
    end
    return value[23:0];
  endfunction

  // Tap w + rnd_s(p), computed as (2w + 1 + ((2p) >>> s)) >>> 1 so that one adder does both
  // the rounding and the accumulation.
  function automatic logic signed [23:0] tap_update(input logic signed [23:0] w,
                                                    input logic signed [33:0] q);
    logic signed [34:0] sum;
    sum = 35'(signed'({w, 1'b1})) + 35'(q);
    return sat24(sum >>> 1);
  endfunction

  // Range of iterations and of fetched samples
  logic signed [11:0] start_first;
  logic signed [11:0] start_last;

  always_comb begin
    start_first = 12'(taps);
    if (-12'(align) > start_first) begin
      start_first = -12'(align);
    end
    start_last = 12'sd1023;
    if (12'sd1023 - 12'(align) < start_last) begin
      start_last = 12'sd1023 - 12'(align);
    end
  end

  // Sequencer
  assign fetch = active && !fetch_pending && !next_loaded && fetch_m <= last_n && !stall;
  assign shift = active && !iterating && next_loaded && power_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active         <= 1'b0;
      iterating      <= 1'b0;
      fetch_pending  <= 1'b0;
      next_loaded    <= 1'b0;
      done           <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active         <= 1'b1;
        iterating      <= 1'b0;
        first_n        <= start_first;
        last_n         <= start_last;
        fetch_m        <= start_first - 12'(taps) + 12'sd1;
        shift_m        <= start_first - 12'(taps) + 12'sd1;
        fetch_pending  <= 1'b0;
        next_loaded    <= 1'b0;
      end else begin
        if (fetch) begin
          fetch_pending <= 1'b1;
          fetch_m       <= fetch_m + 12'sd1;
        end else if (rd_valid && fetch_pending) begin
          fetch_pending <= 1'b0;
          next_loaded   <= 1'b1;
        end
        if (shift) begin
          next_loaded    <= 1'b0;
          shift_m        <= shift_m + 12'sd1;
          last_iteration <= shift_m == last_n;
          if (shift_m >= first_n) begin
            iterating <= 1'b1;
          end
        end
        if (tap_write_last) begin
          iterating <= 1'b0;
          if (last_iteration) begin
            active <= 1'b0;
            done   <= 1'b1;
          end
        end
      end
    end
  end

  assign fetch_position = fetch_m + 12'(align);
  assign rd_en = fetch;
  assign obs_index = fetch_position[9:0];
  assign obs_zero = fetch_position < 12'sd0 || fetch_position > 12'sd1023;
  assign ref_index = 10'(fetch_m - 12'sd1);

  // Holding register for the next sample
  always_ff @(posedge clk) begin
    if (rd_valid && fetch_pending) begin
      next_re  <= obs_sample[27:14];
      next_im  <= obs_sample[13:0];
      next_ref <= ref_sample;
    end
  end

  bsp_window_power #(
    .TAPS (TAPS)
  ) u_window_power (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear || start),
    .taps         (taps),
    .sample_valid (rd_valid && fetch_pending),
    .sample_re    (obs_sample[27:14]),
    .sample_im    (obs_sample[13:0]),
    .ready        (power_ready),
    .shift        (shift),
    .power        (power)
  );

  // Regressor window
  always_ff @(posedge clk) begin
    if (!rst_n || clear || start) begin
      for (int t = 0; t < TAPS; t++) begin
        o_re[t] <= '0;
        o_im[t] <= '0;
      end
    end else if (shift) begin
      o_re[0] <= next_re;
      o_im[0] <= next_im;
      for (int t = 1; t < TAPS; t++) begin
        o_re[t] <= o_re[t-1];
        o_im[t] <= o_im[t-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      ref_re <= next_ref[31:16];
      ref_im <= next_ref[15:0];
    end
  end

  // Iteration phase
  always_ff @(posedge clk) begin
    if (!iterating) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // Step exponent from the window power, floored at 2^20
  always_comb begin
    power_excess = '0;
    for (int b = 21; b < 30; b++) begin
      if (power[b]) begin
        power_excess = 4'(b - 20);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iterating && phase == 5'd0) begin
      shift_amount <= 5'(step) + 5'(power_excess);
    end
  end

  // Multiplier issue
  assign update_phase = phase - 5'(taps) - 5'd4;
  assign filter_issue = iterating && phase < 5'(taps);
  assign update_issue = iterating && phase >= 5'(taps) + 5'd4 && update_phase < 5'(taps);
  assign issue_tap = filter_issue ? phase[2:0] : update_phase[2:0];

  always_comb begin
    w_sel_re = '0;
    w_sel_im = '0;
    o_sel_re = '0;
    o_sel_im = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (issue_tap == 3'(t)) begin
        w_sel_re = w_re[t][23:6];
        w_sel_im = w_im[t][23:6];
        o_sel_re = o_re[t];
        o_sel_im = o_im[t];
      end
    end
  end

  assign mul_valid = filter_issue || update_issue;
  assign mul_conj = update_issue;
  assign mul_tag = {update_issue, issue_tap};
  assign mul_a_re = update_issue ? 18'(e_re) : w_sel_re;
  assign mul_a_im = update_issue ? 18'(e_im) : w_sel_im;
  assign mul_b_re = o_sel_re;
  assign mul_b_im = o_sel_im;

  // Filter output, rounded by starting the sum at 2^13
  always_ff @(posedge clk) begin
    if (prod_valid && !prod_tag[3]) begin
      if (prod_tag[2:0] == 3'd0) begin
        acc_re <= 36'sd8192 + 36'(prod_re);
        acc_im <= 36'sd8192 + 36'(prod_im);
      end else begin
        acc_re <= acc_re + 36'(prod_re);
        acc_im <= acc_im + 36'(prod_im);
      end
    end
  end

  // Error against the reference one sample earlier
  always_ff @(posedge clk) begin
    if (iterating && phase == 5'(taps) + 5'd3) begin
      e_re <= sat16(22'(17'(ref_re) - 17'(sat16(acc_re[35:14]))));
      e_im <= sat16(22'(17'(ref_im) - 17'(sat16(acc_im[35:14]))));
    end
  end

  // Update: scaled product, then tap accumulate
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= prod_valid && prod_tag[3];
    end
  end

  always_ff @(posedge clk) begin
    q_tap <= prod_tag[2:0];
    q_re  <= signed'({prod_re, 1'b0}) >>> shift_amount;
    q_im  <= signed'({prod_im, 1'b0}) >>> shift_amount;
  end

  always_comb begin
    q_w_re = '0;
    q_w_im = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (q_tap == 3'(t)) begin
        q_w_re = w_re[t];
        q_w_im = w_im[t];
      end
    end
  end

  assign w_new_re = tap_update(q_w_re, q_re);
  assign w_new_im = tap_update(q_w_im, q_im);
  assign tap_write_last = q_valid && q_tap == 3'(taps - 3'd1);

  always_ff @(posedge clk) begin
    if (start) begin
      for (int t = 0; t < TAPS; t++) begin
        w_re[t] <= t == 1 ? UNITY : '0;
        w_im[t] <= '0;
      end
    end else if (q_valid) begin
      for (int t = 0; t < TAPS; t++) begin
        if (q_tap == 3'(t)) begin
          w_re[t] <= w_new_re;
          w_im[t] <= w_new_im;
        end
      end
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_taps_out
    assign taps_out[48*t +: 48] = {w_re[t], w_im[t]};
  end

  // Longest iteration, counted from the first tap read to the last tap write
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      max_cycles <= '0;
    end else if (tap_write_last && 8'(phase) + 8'd1 > max_cycles) begin
      max_cycles <= 8'(phase) + 8'd1;
    end
  end

endmodule
