// Per-lane FIFO event counters, saturating at 16 bits
module bsp_event_counters
  import bsp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    overflow,
  input  logic [LANES-1:0]    underflow,
  input  logic [LANES-1:0]    dropped,
  input  logic [LANES-1:0]    count_clear,
  input  logic [LANES-1:0]    drop_clear,
  output logic [LANES*16-1:0] overflow_count,
  output logic [LANES*16-1:0] underflow_count,
  output logic [LANES*16-1:0] drop_count
);

  function automatic logic [15:0] next_count(logic [15:0] count, logic event_pulse, logic clear);
    if (clear) begin
      return {15'd0, event_pulse};
    end else if (event_pulse && count != 16'hffff) begin
      return count + 16'd1;
    end else begin
      return count;
    end
  endfunction

  // A clear and an event in the same cycle leave the count at one
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        overflow_count[16*k +: 16]  <= '0;
        underflow_count[16*k +: 16] <= '0;
        drop_count[16*k +: 16]      <= '0;
      end else begin
        overflow_count[16*k +: 16]  <= next_count(overflow_count[16*k +: 16], overflow[k], count_clear[k]);
        underflow_count[16*k +: 16] <= next_count(underflow_count[16*k +: 16], underflow[k], count_clear[k]);
        drop_count[16*k +: 16]      <= next_count(drop_count[16*k +: 16], dropped[k], drop_clear[k]);
      end
    end
  end

endmodule
