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

  always_ff @(posedge clk) begin
    sample        <= sub_data;
    write_address <= tap_addr;
    write_data    <= tap_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      write_valid  <= 1'b0;
      commit       <= 1'b0;
      bypass       <= 1'b0;
      bypass_last  <= 1'b0;
      mute         <= 1'b0;
      flush        <= 1'b0;
    end else begin
      sample_valid <= sub_valid;
      write_valid  <= tap_valid;
      commit       <= tap_commit;
      bypass       <= ctl_bypass;
      bypass_last  <= bypass;
      mute         <= ctl_mute;
      flush        <= ctl_flush;
    end
  end

  // Trim restart, aligned with the sample that arrived together with the event
  assign restart = commit | flush | (bypass_last & ~bypass);

endmodule
