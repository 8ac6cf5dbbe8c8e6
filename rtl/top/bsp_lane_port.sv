// Registers at one lane's west pins: the lane's drivers and its status, at the east edge of the strip
module bsp_lane_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bin_valid,
  input  logic        load_valid,
  input  logic [2:0]  load_address,
  input  logic [31:0] load_data,
  input  logic        load_commit,
  input  logic        bypass,
  input  logic        mute,
  input  logic        flush,
  input  logic        narrow,

  output logic        overflow,
  output logic        underflow,
  output logic        dropped,
  output logic        lane_reset,

  output logic        core_rst_n,
  output logic        sub_valid,
  output logic        tap_valid,
  output logic [2:0]  tap_addr,
  output logic [31:0] tap_data,
  output logic        tap_commit,
  output logic        ctl_bypass,
  output logic        ctl_mute,
  output logic        ctl_flush,
  output logic        ctl_narrow,

  input  logic        sts_overflow,
  input  logic        sts_underflow,
  input  logic        sts_dropped,
  input  logic        sts_lane_reset
);

  // Lane reset
  // The copy asserts with the core reset and lets go two clocks after it, so the lane still sees an
  // asynchronous assertion and a release that is timed in the core clock.
  bsp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // Subband valid, in step with the subband bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= bin_valid;
    end
  end

  // Tap bus and controls, one cycle behind the tap library and the control registers
  always_ff @(posedge clk) begin
    tap_addr <= load_address;
    tap_data <= load_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid  <= 1'b0;
      tap_commit <= 1'b0;
      ctl_bypass <= 1'b0;
      ctl_mute   <= 1'b0;
      ctl_flush  <= 1'b0;
    end else begin
      tap_valid  <= load_valid;
      tap_commit <= load_commit;
      ctl_bypass <= bypass;
      ctl_mute   <= mute;
      ctl_flush  <= flush;
    end
  end

  // Clock select, copied beside the lane
  // It ends in the lane mux's synchronizers, so it needs no reset, and it follows the select through a
  // core reset because the core clock keeps running then.
  always_ff @(posedge clk) begin
    ctl_narrow <= narrow;
  end

  // Status, taken at the pins before any logic
  // The event flags clear with the core reset. The lane clears its own flags only from the second core edge of
  // its reset, so at the first edge it can still pass an event, such as a write dropped because its output side
  // went into reset at once. The flags clear until the counters leave reset, and by then the lane's are low.
  // sts_lane_reset is a level that the lane holds high through a core reset, so it needs no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow  <= 1'b0;
      underflow <= 1'b0;
      dropped   <= 1'b0;
    end else begin
      overflow  <= sts_overflow;
      underflow <= sts_underflow;
      dropped   <= sts_dropped;
    end
  end

  always_ff @(posedge clk) begin
    lane_reset <= sts_lane_reset;
  end

endmodule
