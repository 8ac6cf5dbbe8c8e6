// Lane input register for the subband, the tap bus and the controls
module bsp_lane_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] sub_data,
  input  logic        sub_valid,
  input  logic        tap_valid,
  input  logic [2:0]  tap_addr,
  input  logic [31:0] tap_data,
  input  logic        tap_commit,
  input  logic        ctl_bypass,
  input  logic        ctl_mute,
  input  logic        ctl_flush,

  output logic [31:0] sample,
  output logic        sample_valid,
  output logic        write_valid,
  output logic [2:0]  write_address,
  output logic [31:0] write_data,
  output logic        commit,
  output logic        bypass,
  output logic        mute,
  output logic        flush,
  output logic        restart
);

  logic bypass_last;

  // Boundary registers
  // None of them has a reset, so each input pin goes straight to a flop. The logic behind them is held
  // by the lane's registered reset, and the top holds the valid and control pins low in a core reset.
  always_ff @(posedge clk) begin
    sample        <= sub_data;
    sample_valid  <= sub_valid;
    write_valid   <= tap_valid;
    write_address <= tap_addr;
    write_data    <= tap_data;
    commit        <= tap_commit;
    bypass        <= ctl_bypass;
    mute          <= ctl_mute;
    flush         <= ctl_flush;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_last <= 1'b0;
    end else begin
      bypass_last <= bypass;
    end
  end

  // Trim restart, aligned with the sample that arrived together with the event
  assign restart = commit | flush | (bypass_last & ~bypass);

endmodule
