// Lane partition: FIR precompensator, gain trim, crossing FIFO and output stage. Samples move through the core
// clock pipeline with their valid, and every control acts on the samples that reach sub_data in the same clock.
// The output stage runs on the lane clock mux, which selects lane_clk in wide mode and core_clk otherwise.
module bsp_lane
  import bsp_lane_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] sub_data,
  input  logic        sub_valid,

  input  logic        tap_valid,
  input  logic [2:0]  tap_addr,
  input  logic [31:0] tap_data,
  input  logic        tap_commit,

  input  logic        ctl_bypass,
  input  logic        ctl_mute,
  input  logic        ctl_narrow,
  input  logic        ctl_flush,

  output logic        sts_overflow,
  output logic        sts_underflow,
  output logic        sts_dropped,
  output logic        sts_lane_reset,

  input  logic        lane_clk,
  input  logic        lane_rst_n,
  output logic [31:0] out_data,
  output logic        out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // Output clock and resets
  // The core branch is never cleared and a lane reset selects it, so the output side is clocked through
  // every reset. Without that clock its flops can keep their power-up state until the reset has ended.
  logic out_clk;
  logic out_rst_n;
  logic lane_ready;
  logic select_core;

  assign select_core = ctl_narrow | ~lane_rst_n;

  bsp_clock_mux2 u_lane_clock_mux (
    .lane_clk    (lane_clk),
    .core_clk    (core_clk),
    .lane_rst_n  (lane_rst_n),
    .core_rst_n  (1'b1),
    .select_core (select_core),
    .test_mode   (test_mode),
    .clk_out     (out_clk),
    .lane_active (),
    .core_active ()
  );

  // A reset of either side resets both
  bsp_reset_sync u_out_reset_sync (
    .clk       (out_clk),
    .rst_in_n  (lane_rst_n & core_rst_n),
    .rst_out_n (out_rst_n)
  );

  bsp_reset_sync u_lane_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (out_rst_n),
    .rst_out_n (lane_ready)
  );

  // Status to the top, from a register
  always_ff @(posedge core_clk) begin
    sts_lane_reset <= ~lane_ready;
  end

  // Synchronous reset of the core side
  // The pin only clears the output side directly. The core side takes its reset from a register at the
  // pin, so the reset tree gets a whole cycle and the top sees one flop behind the pin.
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // Input register
  logic [31:0] sample;
  logic        sample_valid;
  logic        write_valid;
  logic [2:0]  write_address;
  logic [31:0] write_data;
  logic        commit;
  logic        bypass;
  logic        mute;
  logic        flush;
  logic        restart;

  bsp_lane_input u_input (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .sub_data      (sub_data),
    .sub_valid     (sub_valid),
    .tap_valid     (tap_valid),
    .tap_addr      (tap_addr),
    .tap_data      (tap_data),
    .tap_commit    (tap_commit),
    .ctl_bypass    (ctl_bypass),
    .ctl_mute      (ctl_mute),
    .ctl_flush     (ctl_flush),
    .sample        (sample),
    .sample_valid  (sample_valid),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .commit        (commit),
    .bypass        (bypass),
    .mute          (mute),
    .flush         (flush),
    .restart       (restart)
  );

  // Taps
  logic [TAPS-1:0][31:0]      taps;
  logic [TAP_INDEX_WIDTH-1:0] delay;
  logic [31:0]                trim_start;

  bsp_lane_taps u_taps (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .commit        (commit),
    .bypass        (bypass),
    .taps          (taps),
    .delay         (delay),
    .trim_start    (trim_start)
  );

  // FIR
  logic [31:0] filtered;
  logic [31:0] reference;
  logic        filtered_valid;
  logic        filtered_restart;
  logic        filtered_bypass;
  logic        filtered_mute;
  logic        next_valid;
  logic        next_restart;
  logic        next_bypass;

  bsp_lane_fir u_fir (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .sample         (sample),
    .sample_valid   (sample_valid),
    .restart        (restart),
    .bypass         (bypass),
    .mute           (mute),
    .flush          (flush),
    .taps           (taps),
    .delay          (delay),
    .result         (filtered),
    .reference      (reference),
    .result_valid   (filtered_valid),
    .result_restart (filtered_restart),
    .result_bypass  (filtered_bypass),
    .result_mute    (filtered_mute),
    .next_valid     (next_valid),
    .next_restart   (next_restart),
    .next_bypass    (next_bypass)
  );

  // Gain trim
  logic [31:0] trimmed;
  logic        trimmed_valid;
  logic        trimmed_mute;

  bsp_lane_trim u_trim (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .sample       (filtered),
    .reference    (reference),
    .sample_valid (filtered_valid),
    .restart      (filtered_restart),
    .bypass       (filtered_bypass),
    .mute         (filtered_mute),
    .trim_start   (trim_start),
    .next_valid   (next_valid),
    .next_restart (next_restart),
    .next_bypass  (next_bypass),
    .result       (trimmed),
    .result_valid (trimmed_valid),
    .result_mute  (trimmed_mute)
  );

  // Crossing into the output clock
  logic        read_valid;
  logic [32:0] read_data;

  bsp_lane_fifo u_fifo (
    .write_clk   (core_clk),
    .core_rst_n  (core_reset_n),
    .write_ready (lane_ready),
    .scan_en     (scan_en),
    .write_valid (trimmed_valid),
    .write_data  ({trimmed_mute, trimmed}),
    .overflow    (sts_overflow),
    .underflow   (sts_underflow),
    .dropped     (sts_dropped),
    .read_clk    (out_clk),
    .read_rst_n  (out_rst_n),
    .read_valid  (read_valid),
    .read_data   (read_data)
  );

  // Output stage
  // out_valid is gated by a copy of the output-side reset that drives nothing else, so the gate at the
  // pin does not wait for the reset tree. The copy is cleared with out_rst_n and lets go two clocks later.
  logic port_enable;

  bsp_reset_sync u_port_reset_sync (
    .clk       (out_clk),
    .rst_in_n  (out_rst_n),
    .rst_out_n (port_enable)
  );

  bsp_lane_output u_output (
    .clk         (out_clk),
    .rst_n       (out_rst_n),
    .port_enable (port_enable),
    .lane_rst_n  (lane_rst_n),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .out_data    (out_data),
    .out_valid   (out_valid)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
