// Window power of the NLMS regressor, updated by one squarer as samples enter the window

module bsp_window_power #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [2:0]         taps,
  input  logic               sample_valid,
  input  logic signed [13:0] sample_re,
  input  logic signed [13:0] sample_im,
  output logic               ready,
  input  logic               shift,
  output logic [29:0]        power
);

  logic        square_valid;
  logic [26:0] square_re;
  logic [26:0] square_im;
  logic [27:0] next_square;
  logic [TAPS-1:0][27:0] window;
  logic [27:0] leaving;

  // Squarer
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      square_valid <= 1'b0;
      ready        <= 1'b0;
    end else begin
      square_valid <= sample_valid;
      if (square_valid) begin
        ready <= 1'b1;
      end else if (shift) begin
        ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    square_re <= 27'(sample_re) * 27'(sample_re);
    square_im <= 27'(sample_im) * 27'(sample_im);
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      next_square <= 28'(square_re) + 28'(square_im);
    end
  end

  // Sliding sum over the active taps
  always_comb begin
    leaving = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (taps == 3'(t + 1)) begin
        leaving = window[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int t = 0; t < TAPS; t++) begin
        window[t] <= '0;
      end
      power <= '0;
    end else if (shift) begin
      window[0] <= next_square;
      for (int t = 1; t < TAPS; t++) begin
        window[t] <= window[t-1];
      end
      power <= power + 30'(next_square) - 30'(leaving);
    end
  end

endmodule
