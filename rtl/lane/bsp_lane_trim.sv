// Complex gain trim. Each FIR output is multiplied by the gain g, and over blocks of 16 counted samples we compare
// the level of the output with that of the delayed input and correlate the two. At the end of a block g moves in
// level by the level error rounded down to a power of two, and in phase by a fixed power-of-two step. The new g
// takes effect 12 samples after the block ended. The delay is counted in samples at the multiplier input, so it
// holds for gapped input as well.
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
  input  logic        next_valid,
  input  logic        next_restart,
  input  logic        next_bypass,

  output logic [31:0] result,
  output logic        result_valid,
  output logic        result_mute
);

  // Block position of the sample that enters the multiplier input next
  logic       counted;
  logic       next_counted;
  logic [3:0] position;
  logic       past_first_block;
  logic       apply;

  assign counted      = sample_valid & ~bypass;
  assign next_counted = next_valid & ~next_bypass;
  assign apply        = next_counted & ~next_restart & past_first_block & (position == 4'd12);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position         <= '0;
      past_first_block <= 1'b0;
    end else if (next_restart) begin
      position         <= next_counted ? 4'd1 : 4'd0;
      past_first_block <= 1'b0;
    end else if (next_counted) begin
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
  logic        [31:0] gain_next;
  logic        [31:0] gain_sample;

  always_comb begin
    if (next_restart) begin
      gain_next = trim_start;
    end else if (apply) begin
      gain_next = {gain_re[23:8], gain_im[23:8]};
    end else begin
      gain_next = gain_used;
    end
  end

  // The multiplier takes a registered gain, unity in bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_used   <= {UNITY, 16'sd0};
      gain_sample <= {UNITY, 16'sd0};
    end else begin
      gain_used   <= gain_next;
      gain_sample <= next_bypass ? {UNITY, 16'sd0} : gain_next;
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

  // Flags and reference beside the multiplier and the per-sample terms
  localparam int RESULT = 4;
  localparam int TERMS  = RESULT + 1;

  logic [RESULT:1]       valid_pipe;
  logic [TERMS:1]        counted_pipe;
  logic [TERMS:1]        restart_pipe;
  logic [RESULT:1]       mute_pipe;
  logic [RESULT:1][31:0] reference_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe   <= '0;
      counted_pipe <= '0;
      restart_pipe <= '0;
      mute_pipe    <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[RESULT-1:1], sample_valid};
      counted_pipe <= {counted_pipe[TERMS-1:1], counted};
      restart_pipe <= {restart_pipe[TERMS-1:1], restart};
      mute_pipe    <= {mute_pipe[RESULT-1:1], mute};
    end
  end

  always_ff @(posedge clk) begin
    reference_pipe <= {reference_pipe[RESULT-1:1], reference};
  end

  assign result_valid = valid_pipe[RESULT];
  assign result_mute  = mute_pipe[RESULT];

  // Per-sample terms
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic signed [15:0] reference_re;
  logic signed [15:0] reference_im;

  assign result_re    = result[31:16];
  assign result_im    = result[15:0];
  assign reference_re = reference_pipe[RESULT][31:16];
  assign reference_im = reference_pipe[RESULT][15:0];

  logic        [16:0] level_result;
  logic        [16:0] level_reference;
  logic signed [15:0] product_rr;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_ir;
  logic signed [15:0] product_ri;

  always_ff @(posedge clk) begin
    level_result    <= level(result_re, result_im);
    level_reference <= level(reference_re, reference_im);
    product_rr      <= $signed(reference_re[15:8]) * $signed(result_re[15:8]);
    product_ii      <= $signed(reference_im[15:8]) * $signed(result_im[15:8]);
    product_ir      <= $signed(reference_im[15:8]) * $signed(result_re[15:8]);
    product_ri      <= $signed(reference_re[15:8]) * $signed(result_im[15:8]);
  end

  // |re| + |im| as one sum, with each negation folded into a carry
  function automatic logic [16:0] level(logic signed [15:0] value_re, logic signed [15:0] value_im);
    logic [15:0] flipped_re;
    logic [15:0] flipped_im;
    flipped_re = value_re ^ {16{value_re[15]}};
    flipped_im = value_im ^ {16{value_im[15]}};
    return 17'(flipped_re) + 17'(flipped_im) + 17'(value_re[15]) + 17'(value_im[15]);
  endfunction

  // Block sums
  logic        [20:0] sum_reference;
  logic        [20:0] sum_result;
  logic signed [20:0] correlation_re;
  logic signed [20:0] correlation_im;
  logic        [3:0]  block_fill;
  logic        [5:0]  block_count;
  logic               block_slow;
  logic               block_end;
  logic               block_fast;
  logic               block_start;

  assign block_start = restart_pipe[TERMS] || block_fill == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_reference  <= '0;
      sum_result     <= '0;
      correlation_re <= '0;
      correlation_im <= '0;
    end else if (counted_pipe[TERMS]) begin
      sum_reference  <= (block_start ? 21'd0 : sum_reference) + 21'(level_reference);
      sum_result     <= (block_start ? 21'd0 : sum_result) + 21'(level_result);
      correlation_re <= (block_start ? 21'sd0 : correlation_re) + 21'(product_rr) + 21'(product_ii);
      correlation_im <= (block_start ? 21'sd0 : correlation_im) + 21'(product_ir) - 21'(product_ri);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_pipe[TERMS]) begin
      block_fill  <= counted_pipe[TERMS] ? 4'd1 : 4'd0;
      block_count <= '0;
      block_slow  <= 1'b0;
      block_end   <= 1'b0;
      block_fast  <= 1'b1;
    end else begin
      block_end <= counted_pipe[TERMS] && block_fill == 4'd15;
      if (counted_pipe[TERMS]) begin
        block_fill <= block_fill + 4'd1;
      end

      // Fast steps for blocks 0 to 63 after a restart
      if (counted_pipe[TERMS] && block_fill == 4'd15) begin
        block_fast  <= ~block_slow;
        block_count <= block_count + 6'd1;
        if (block_count == 6'd63) begin
          block_slow <= 1'b1;
        end
      end
    end
  end

  // Block figures, dropped when a restart is behind the block in the pipeline
  logic               figures_valid;
  logic        [20:0] figure_reference;
  logic        [20:0] figure_error;
  logic               figure_up;
  logic               figure_down;
  logic        [20:0] correlation_re_abs;
  logic        [20:0] correlation_im_abs;
  logic               correlation_negative;
  logic               figures_fast;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      figures_valid <= 1'b0;
    end else begin
      figures_valid <= block_end && !(|restart_pipe);
    end
  end

  always_ff @(posedge clk) begin
    figure_reference     <= sum_reference;
    figure_error         <= sum_reference > sum_result ? sum_reference - sum_result
                                                       : sum_result - sum_reference;
    figure_up            <= sum_reference > sum_result;
    figure_down          <= sum_result > sum_reference;
    correlation_re_abs   <= correlation_re[20] ? 21'(-correlation_re) : 21'(correlation_re);
    correlation_im_abs   <= correlation_im[20] ? 21'(-correlation_im) : 21'(correlation_im);
    correlation_negative <= correlation_im[20];
    figures_fast         <= block_fast;
  end

  // Block decision
  logic       decision_valid;
  logic       decision_up;
  logic       decision_down;
  logic [4:0] decision_scale;
  logic       decision_phase;
  logic       decision_negative;
  logic       decision_fast;
  logic [4:0] lead_reference;
  logic [4:0] lead_error;
  logic [4:0] lead_gap;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= figures_valid;
    end
  end

  always_ff @(posedge clk) begin
    decision_up       <= figure_up;
    decision_down     <= figure_down;
    decision_scale    <= (figures_fast ? 5'd2 : 5'd4) + lead_gap;
    decision_phase    <= (22'(correlation_re_abs) + 22'(correlation_im_abs) >= 22'd64)
                         && (correlation_im_abs > (correlation_re_abs >> 5));
    decision_negative <= correlation_negative;
    decision_fast     <= figures_fast;
  end

  assign lead_reference = lead(figure_reference);
  assign lead_error     = lead(figure_error);
  assign lead_gap       = lead_reference > lead_error ? lead_reference - lead_error : 5'd0;

  function automatic logic [4:0] lead(logic [20:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int i = 1; i < 21; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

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
    level_re       <= level_step(gain_re, decision_up, decision_down, decision_scale);
    level_im       <= level_step(gain_im, decision_up, decision_down, decision_scale);
    level_phase    <= decision_phase;
    level_negative <= decision_negative;
    level_fast     <= decision_fast;
  end

  function automatic logic signed [23:0] level_step(logic signed [23:0] gain, logic up, logic down,
                                                    logic [4:0] scale);
    logic signed [23:0] step;
    step = gain >>> scale;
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
