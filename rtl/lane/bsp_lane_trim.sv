// Complex gain trim. Each FIR output is multiplied by the gain g, and over blocks of 16 counted samples we compare
// the level of the output with that of the delayed input and correlate the two. At the end of a block g moves by a
// power-of-two step in level and in phase, and the new g takes effect 12 samples after the block ended. The
// delay is counted in samples at the multiplier input, so it holds for gapped input as well.
module bsp_lane_trim
  import bsp_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] sample,
  input  logic [31:0] reference,
  input  logic        sample_valid,
  input  logic        restart,
  input  logic        bypass,
  input  logic        mute,
  input  logic [31:0] trim_start,

  output logic [31:0] result,
  output logic        result_valid,
  output logic        result_mute
);

  // Block position of the sample at the multiplier input
  logic       counted;
  logic [3:0] position;
  logic       past_first_block;
  logic       apply;

  assign counted = sample_valid & ~bypass;
  assign apply   = counted & ~restart & past_first_block & (position == 4'd12);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position         <= '0;
      past_first_block <= 1'b0;
    end else if (restart) begin
      position         <= counted ? 4'd1 : 4'd0;
      past_first_block <= 1'b0;
    end else if (counted) begin
      position <= position + 4'd1;
      if (position == 4'd15) begin
        past_first_block <= 1'b1;
      end
    end
  end

  // Gain in use and gain state
  logic signed [23:0] gain_re;
  logic signed [23:0] gain_im;
  logic        [31:0] gain_used;
  logic        [31:0] gain_sample;
  logic        [31:0] gain_state_word;

  assign gain_state_word = {gain_re[23:8], gain_im[23:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_used <= {UNITY, 16'sd0};
    end else if (restart) begin
      gain_used <= trim_start;
    end else if (apply) begin
      gain_used <= gain_state_word;
    end
  end

  always_comb begin
    if (bypass) begin
      gain_sample = {UNITY, 16'sd0};
    end else if (restart) begin
      gain_sample = trim_start;
    end else if (apply) begin
      gain_sample = gain_state_word;
    end else begin
      gain_sample = gain_used;
    end
  end

  // Trimmed sample
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  bsp_lane_cmult #(
    .ROUND (33'sd8192)
  ) u_product (
    .clk        (clk),
    .a_re       (sample[31:16]),
    .a_im       (sample[15:0]),
    .b_re       (gain_sample[31:16]),
    .b_im       (gain_sample[15:0]),
    .product_re (product_re),
    .product_im (product_im)
  );

  always_ff @(posedge clk) begin
    result[31:16] <= saturate(product_re[32:14]);
    result[15:0]  <= saturate(product_im[32:14]);
  end

  function automatic logic [15:0] saturate(logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Flags and reference beside the multiplier, stages 1 to 4
  logic [3:1]        valid_pipe;
  logic [4:1]        counted_pipe;
  logic [4:1]        restart_pipe;
  logic [3:1]        mute_pipe;
  logic [3:1][31:0]  reference_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      counted_pipe <= '0;
      restart_pipe <= '0;
      mute_pipe    <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[2:1], sample_valid};
      counted_pipe <= {counted_pipe[3:1], counted};
      restart_pipe <= {restart_pipe[3:1], restart};
      mute_pipe    <= {mute_pipe[2:1], mute};
    end
  end

  always_ff @(posedge clk) begin
    reference_pipe <= {reference_pipe[2:1], reference};
  end

  assign result_valid = valid_pipe[3];
  assign result_mute  = mute_pipe[3];

  // Per-sample terms
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic signed [15:0] reference_re;
  logic signed [15:0] reference_im;

  assign result_re    = result[31:16];
  assign result_im    = result[15:0];
  assign reference_re = reference_pipe[3][31:16];
  assign reference_im = reference_pipe[3][15:0];

  logic        [16:0] level_result;
  logic        [16:0] level_reference;
  logic signed [15:0] product_rr;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_ir;
  logic signed [15:0] product_ri;

  always_ff @(posedge clk) begin
    level_result    <= absolute(result_re) + absolute(result_im);
    level_reference <= absolute(reference_re) + absolute(reference_im);
    product_rr      <= $signed(reference_re[15:8]) * $signed(result_re[15:8]);
    product_ii      <= $signed(reference_im[15:8]) * $signed(result_im[15:8]);
    product_ir      <= $signed(reference_im[15:8]) * $signed(result_re[15:8]);
    product_ri      <= $signed(reference_re[15:8]) * $signed(result_im[15:8]);
  end

  function automatic logic [16:0] absolute(logic signed [15:0] value);
    return value[15] ? 17'(-17'(value)) : 17'(value);
  endfunction

  // Block sums
  logic        [20:0] sum_reference;
  logic        [20:0] sum_result;
  logic signed [20:0] correlation_re;
  logic signed [20:0] correlation_im;
  logic        [3:0]  block_fill;
  logic        [6:0]  block_count;
  logic               block_end;
  logic               block_fast;
  logic               block_start;

  assign block_start = restart_pipe[4] || block_fill == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_reference  <= '0;
      sum_result     <= '0;
      correlation_re <= '0;
      correlation_im <= '0;
    end else if (counted_pipe[4]) begin
      sum_reference  <= (block_start ? 21'd0 : sum_reference) + 21'(level_reference);
      sum_result     <= (block_start ? 21'd0 : sum_result) + 21'(level_result);
      correlation_re <= (block_start ? 21'sd0 : correlation_re) + 21'(product_rr) + 21'(product_ii);
      correlation_im <= (block_start ? 21'sd0 : correlation_im) + 21'(product_ir) - 21'(product_ri);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_pipe[4]) begin
      block_fill  <= counted_pipe[4] ? 4'd1 : 4'd0;
      block_count <= '0;
      block_end   <= 1'b0;
      block_fast  <= 1'b1;
    end else begin
      block_end <= counted_pipe[4] && block_fill == 4'd15;
      if (counted_pipe[4]) begin
        block_fill <= block_fill + 4'd1;
        if (block_fill == 4'd15) begin
          block_fast <= block_count < 7'd64;
          if (block_count < 7'd64) begin
            block_count <= block_count + 7'd1;
          end
        end
      end
    end
  end

  // Block decision, dropped when a restart is behind the block in the pipeline
  logic        [21:0] reference_margin;
  logic        [21:0] result_margin;
  logic        [20:0] correlation_re_abs;
  logic        [20:0] correlation_im_abs;
  logic               restart_behind;

  assign reference_margin   = 22'(sum_reference) + 22'(sum_reference >> 7);
  assign result_margin      = 22'(sum_result) + 22'(sum_result >> 7);
  assign correlation_re_abs = correlation_re[20] ? 21'(-correlation_re) : 21'(correlation_re);
  assign correlation_im_abs = correlation_im[20] ? 21'(-correlation_im) : 21'(correlation_im);
  assign restart_behind     = |restart_pipe;

  logic decision_valid;
  logic decision_up;
  logic decision_down;
  logic decision_phase;
  logic decision_negative;
  logic decision_fast;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= block_end && !restart_behind;
    end
  end

  always_ff @(posedge clk) begin
    decision_up       <= 22'(sum_reference) > result_margin;
    decision_down     <= 22'(sum_result) > reference_margin;
    decision_phase    <= (22'(correlation_re_abs) + 22'(correlation_im_abs) >= 22'd64)
                         && (correlation_im_abs > (correlation_re_abs >> 5));
    decision_negative <= correlation_im[20];
    decision_fast     <= block_fast;
  end

  // Level step
  logic signed [23:0] level_re;
  logic signed [23:0] level_im;
  logic               level_valid;
  logic               level_phase;
  logic               level_negative;
  logic               level_fast;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_re       <= level_step(gain_re, decision_up, decision_down, decision_fast);
    level_im       <= level_step(gain_im, decision_up, decision_down, decision_fast);
    level_phase    <= decision_phase;
    level_negative <= decision_negative;
    level_fast     <= decision_fast;
  end

  function automatic logic signed [23:0] level_step(logic signed [23:0] gain, logic up, logic down, logic fast);
    logic signed [23:0] step;
    step = fast ? (gain >>> 4) : (gain >>> 8);
    if (up) begin
      return saturate_gain(25'(gain) + 25'(step));
    end else if (down) begin
      return saturate_gain(25'(gain) - 25'(step));
    end else begin
      return gain;
    end
  endfunction

  function automatic logic signed [23:0] saturate_gain(logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'sh7fffff;
    end else if (value < -25'sd8388608) begin
      return 24'sh800000;
    end else begin
      return value[23:0];
    end
  endfunction

  // Phase step and gain state
  logic signed [23:0] turn_re;
  logic signed [23:0] turn_im;

  assign turn_re = level_fast ? (level_re >>> 4) : (level_re >>> 8);
  assign turn_im = level_fast ? (level_im >>> 4) : (level_im >>> 8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_re <= 24'(UNITY) <<< 8;
      gain_im <= '0;
    end else if (restart) begin
      gain_re <= 24'($signed(trim_start[31:16])) <<< 8;
      gain_im <= 24'($signed(trim_start[15:0])) <<< 8;
    end else if (level_valid) begin
      if (!level_phase) begin
        gain_re <= level_re;
        gain_im <= level_im;
      end else if (level_negative) begin
        gain_re <= saturate_gain(25'(level_re) + 25'(turn_im));
        gain_im <= saturate_gain(25'(level_im) - 25'(turn_re));
      end else begin
        gain_re <= saturate_gain(25'(level_re) - 25'(turn_im));
        gain_im <= saturate_gain(25'(level_im) + 25'(turn_re));
      end
    end
  end

endmodule
