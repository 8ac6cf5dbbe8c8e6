// Two-flop synchronizer with asynchronous clear, for clock-mux control
module bsp_sync_clear #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta     <= '0;
      data_out <= '0;
    end else begin
      meta     <= data_in;
      data_out <= meta;
    end
  end

endmodule
