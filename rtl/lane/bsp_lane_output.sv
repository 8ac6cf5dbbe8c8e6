// Output stage in the lane output clock: mute ramp and output register
module bsp_lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        lane_rst_n,
  input  logic        read_valid,
  input  logic [32:0] read_data,
  output logic [31:0] out_data,
  output logic        out_valid
);

  logic        [4:0]  ramp;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic               sample_valid;
  logic               valid;

  // Ramp moves by one per word, towards 0 when muted and towards 16 otherwise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ramp         <= '0;
      sample_valid <= 1'b0;
      sample_re    <= '0;
      sample_im    <= '0;
    end else begin
      sample_valid <= read_valid;
      sample_re    <= read_data[31:16];
      sample_im    <= read_data[15:0];
      if (read_valid) begin
        if (read_data[32]) begin
          ramp <= (ramp == 5'd0) ? 5'd0 : ramp - 5'd1;
        end else begin
          ramp <= (ramp == 5'd16) ? 5'd16 : ramp + 5'd1;
        end
      end
    end
  end

  function automatic logic [15:0] scale(logic signed [15:0] value, logic [4:0] factor);
    logic signed [5:0]  weight;
    logic signed [20:0] product;
    weight  = {1'b0, factor};
    product = value * weight + 21'sd8;
    return 16'(product >>> 4);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= 1'b0;
      out_data <= '0;
    end else begin
      valid    <= sample_valid;
      out_data <= {scale(sample_re, ramp), scale(sample_im, ramp)};
    end
  end

  // Gated by the resets themselves, because the output clock may stop while they are asserted
  assign out_valid = valid & lane_rst_n & port_enable;

endmodule
