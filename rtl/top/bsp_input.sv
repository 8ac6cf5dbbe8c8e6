// Composite input register on the west edge
module bsp_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic [95:0] in_data,
  input  logic        in_valid,
  output logic [95:0] frame_data,
  output logic        frame_valid
);

  always_ff @(posedge clk) begin
    frame_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= in_valid & accept;
    end
  end

endmodule
