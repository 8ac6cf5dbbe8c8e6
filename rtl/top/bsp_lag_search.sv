// Lag search between the reference and observation captures
//
// For each lag l from -4 to 4 in turn we correlate reference samples 8 to 263 against the
// observation shifted by offset + l, one complex product per cycle through the shared
// multiplier. At the end of each lag a serial squarer forms the metric C_re^2 + C_im^2 over
// 38 cycles while the next lag accumulates, and the metric is compared with the best so far.
// Only a strictly larger one replaces it, so ties keep the earlier lag. Observation indices
// outside 0 to 1023 read as zero.

module bsp_lag_search (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [7:0]  offset,
  input  logic               stall,
  output logic               rd_en,
  output logic [1:0]         rd_tag,
  output logic [9:0]         ref_index,
  output logic [9:0]         obs_index,
  output logic               obs_zero,
  input  logic               rd_valid,
  input  logic [1:0]         rd_tag_in,
  input  logic [31:0]        ref_sample,
  input  logic [27:0]        obs_sample,
  output logic               mul_valid,
  output logic [1:0]         mul_tag,
  output logic signed [17:0] mul_a_re,
  output logic signed [17:0] mul_a_im,
  output logic signed [13:0] mul_b_re,
  output logic signed [13:0] mul_b_im,
  input  logic               prod_valid,
  input  logic [1:0]         prod_tag,
  input  logic signed [32:0] prod_re,
  input  logic signed [32:0] prod_im,
  output logic               done,
  output logic signed [3:0]  lag
);

  logic               issuing;
  logic [7:0]         sample_count;
  logic [3:0]         lag_count;
  logic signed [11:0] obs_position;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic               final_valid;
  logic               abs_valid;
  logic [37:0]        abs_re;
  logic [37:0]        abs_im;
  logic [5:0]         square_count;
  logic [37:0]        square_re;
  logic [37:0]        square_im;
  logic [37:0]        bits_re;
  logic [37:0]        bits_im;
  logic [38:0]        partial;
  logic [37:0]        low;
  logic [39:0]        square_sum;
  logic               metric_valid;
  logic [76:0]        metric;
  logic [76:0]        best_metric;
  logic [3:0]         best_lag;
  logic [3:0]         lags_done;

  // Issue
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issuing      <= 1'b0;
      sample_count <= '0;
      lag_count    <= '0;
    end else if (start) begin
      issuing      <= 1'b1;
      sample_count <= '0;
      lag_count    <= '0;
    end else if (issuing && !stall) begin
      sample_count <= sample_count + 8'd1;
      if (sample_count == 8'd255) begin
        lag_count <= lag_count + 4'd1;
        if (lag_count == 4'd8) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  assign obs_position = 12'(sample_count) + 12'(offset) + 12'(lag_count) + 12'sd4;

  assign rd_en = issuing && !stall;
  assign rd_tag = {sample_count == 8'd255, sample_count == 8'd0};
  assign ref_index = 10'(sample_count) + 10'd8;
  assign obs_index = obs_position[9:0];
  assign obs_zero = obs_position < 12'sd0 || obs_position > 12'sd1023;

  // Products of reference and conjugated observation
  assign mul_valid = rd_valid;
  assign mul_tag = rd_tag_in;
  assign mul_a_re = 18'(signed'(ref_sample[31:16]));
  assign mul_a_im = 18'(signed'(ref_sample[15:0]));
  assign mul_b_re = obs_sample[27:14];
  assign mul_b_im = obs_sample[13:0];

  // Correlation per lag
  always_ff @(posedge clk) begin
    if (prod_valid) begin
      if (prod_tag[0]) begin
        acc_re <= 40'(prod_re);
        acc_im <= 40'(prod_im);
      end else begin
        acc_re <= acc_re + 40'(prod_re);
        acc_im <= acc_im + 40'(prod_im);
      end
    end
  end

  // Magnitudes, then the squarer and the compare
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      final_valid  <= 1'b0;
      abs_valid    <= 1'b0;
      square_count <= '0;
      metric_valid <= 1'b0;
    end else begin
      final_valid  <= prod_valid && prod_tag[1];
      abs_valid    <= final_valid;
      metric_valid <= square_count == 6'd1;
      if (abs_valid) begin
        square_count <= 6'd38;
      end else if (square_count != 6'd0) begin
        square_count <= square_count - 6'd1;
      end
    end
  end

  // Each component is below 2^37 in magnitude (256 products of 16 and 14 bits, two terms each).
  always_ff @(posedge clk) begin
    abs_re <= acc_re < 0 ? 38'(-acc_re) : 38'(acc_re);
    abs_im <= acc_im < 0 ? 38'(-acc_im) : 38'(acc_im);
  end

  // Shift-and-add squarer for both components at once. Every cycle adds the multiplicands
  // selected by the next multiplier bit of each, and the sum's low bit leaves into low.
  assign square_sum = 40'(partial) + (bits_re[0] ? 40'(square_re) : 40'd0) + (bits_im[0] ? 40'(square_im) : 40'd0);

  always_ff @(posedge clk) begin
    if (abs_valid) begin
      square_re <= abs_re;
      square_im <= abs_im;
      bits_re   <= abs_re;
      bits_im   <= abs_im;
      partial   <= '0;
      low       <= '0;
    end else if (square_count != 6'd0) begin
      bits_re <= bits_re >> 1;
      bits_im <= bits_im >> 1;
      partial <= square_sum[39:1];
      low     <= {square_sum[0], low[37:1]};
    end
  end

  assign metric = {partial, low};

  always_ff @(posedge clk) begin
    if (!rst_n || clear || start) begin
      lags_done   <= '0;
      best_metric <= '0;
      best_lag    <= '0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      if (metric_valid) begin
        lags_done <= lags_done + 4'd1;
        if (lags_done == 4'd0 || metric > best_metric) begin
          best_metric <= metric;
          best_lag    <= lags_done;
        end
        if (lags_done == 4'd8) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign lag = signed'(best_lag - 4'd4);

endmodule
