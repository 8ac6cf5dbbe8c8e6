// Band splitter and precompensator top
module bsp_top
  import bsp_pkg::*;
(
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         scan_clk,
  input  logic [7:0]   lane_clk,
  input  logic         obs_clk,

  input  logic         rst_n,
  input  logic         obs_rst_n,
  input  logic [7:0]   lane_rst_n,

  input  logic [95:0]  in_data,
  input  logic         in_valid,

  output logic [255:0] lane_data,
  output logic [7:0]   lane_valid,

  input  logic [55:0]  obs_data,
  input  logic         obs_valid,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  input  logic         mode_narrow,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [57:0]  scan_in,
  output logic [57:0]  scan_out
);

  logic core_clk;
  logic core_rst_n;
  logic obs_clock;
  logic [2:0] mux_active;

  // Core clock
  // The mux is never cleared by rst_n, so the core clock keeps running through a core reset
  // and the synchronous resets act. Its handshake settles from any start state within a few
  // cycles of clk_a and clk_b.
  logic select_narrow;

  bsp_clock_mux3 u_core_clock_mux (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .select_narrow (select_narrow),
    .test_mode     (test_mode),
    .clk_out       (core_clk),
    .active        (mux_active)
  );

  bsp_test_clock_mux u_obs_clock_mux (
    .clk       (obs_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (obs_clock)
  );

  bsp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // Mode control
  logic mode;
  logic flush;
  logic switch_pending;
  logic mode_change;
  logic ready;
  logic accept;
  logic reload_request;
  logic reload_wanted;
  logic reload_start;
  logic reload_done;
  logic library_reload_busy;

  bsp_mode_ctrl u_mode_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .mode_narrow    (mode_narrow),
    .mux_active     (mux_active),
    .reload_request (reload_request),
    .reload_done    (reload_done),
    .reload_start   (reload_start),
    .reload_wanted  (reload_wanted),
    .flush          (flush),
    .mode           (mode),
    .select_narrow  (select_narrow),
    .switch_pending (switch_pending),
    .mode_change    (mode_change),
    .ready          (ready),
    .accept         (accept)
  );

  // Analysis bank
  logic [95:0]                frame_data;
  logic                       frame_valid;
  logic [8*2*BRANCH_W-1:0]    branch_data;
  logic                       branch_valid;
  logic                       branch_odd;
  logic [LANES*2*SUB_W-1:0]   bin_data;
  logic                       bin_valid;

  bsp_input u_input (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .accept      (accept),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .frame_data  (frame_data),
    .frame_valid (frame_valid)
  );

  bsp_polyphase u_polyphase (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .frame_data   (frame_data),
    .frame_valid  (frame_valid),
    .branch_data  (branch_data),
    .branch_valid (branch_valid),
    .branch_odd   (branch_odd)
  );

  bsp_dft8 u_dft (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .branch_data  (branch_data),
    .branch_valid (branch_valid),
    .branch_odd   (branch_odd),
    .bin_data     (bin_data),
    .bin_valid    (bin_valid)
  );

  // Subband bus register
  logic [LANES*2*SUB_W-1:0] sub_data;
  logic                     sub_valid;

  always_ff @(posedge core_clk) begin
    sub_data <= bin_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= bin_valid;
    end
  end

  // Register port and register file
  logic        access;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  bsp_reg_port u_reg_port (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  logic                    train_start;
  logic                    train_abort;
  logic [2:0]              cfg_lane;
  logic [2:0]              cfg_taps;
  logic [3:0]              cfg_step;
  logic [7:0]              cfg_offset;
  logic                    cfg_lib_write;
  logic                    train_busy;
  logic                    train_done;
  logic                    train_aborted;
  logic [2:0]              abort_cause;
  logic [3:0]              lag;
  logic [3:0]              norm_k;
  logic [7:0]              nlms_cycles;
  logic                    cap_read;
  logic [9:0]              cap_index;
  logic                    cap_obs;
  logic [31:0]             cap_data;
  logic                    cap_done;
  logic                    cap_refused;
  logic [3:0]              band;
  logic                    lib_request;
  logic                    lib_write;
  logic [7:0]              lib_set;
  logic [2:0]              lib_word;
  logic                    lib_done;
  logic [31:0]             lib_rdata;
  logic [LANES-1:0]        mute;
  logic [LANES-1:0]        count_clear;
  logic [LANES-1:0]        drop_clear;
  logic [LANES*16-1:0]     overflow_count;
  logic [LANES*16-1:0]     underflow_count;
  logic [LANES*16-1:0]     drop_count;
  logic [LIB_WORDS*32-1:0] result_words;

  bsp_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .train_start     (train_start),
    .train_abort     (train_abort),
    .cfg_lane        (cfg_lane),
    .cfg_taps        (cfg_taps),
    .cfg_step        (cfg_step),
    .cfg_offset      (cfg_offset),
    .cfg_lib_write   (cfg_lib_write),
    .train_busy      (train_busy),
    .train_done      (train_done),
    .train_aborted   (train_aborted),
    .abort_cause     (abort_cause),
    .lag             (lag),
    .norm_k          (norm_k),
    .nlms_cycles     (nlms_cycles),
    .result_words    (result_words),
    .cap_read        (cap_read),
    .cap_index       (cap_index),
    .cap_obs         (cap_obs),
    .cap_data        (cap_data),
    .cap_done        (cap_done),
    .cap_refused     (cap_refused),
    .band            (band),
    .reload_request  (reload_request),
    .ready           (ready),
    .mode            (mode),
    .switch_pending  (switch_pending),
    .mode_change     (mode_change),
    .reload_busy     (library_reload_busy || reload_wanted || reload_start),
    .lib_request     (lib_request),
    .lib_write       (lib_write),
    .lib_set         (lib_set),
    .lib_word        (lib_word),
    .lib_done        (lib_done),
    .lib_rdata       (lib_rdata),
    .mute            (mute),
    .count_clear     (count_clear),
    .drop_clear      (drop_clear),
    .overflow_count  (overflow_count),
    .underflow_count (underflow_count),
    .drop_count      (drop_count)
  );

  // Lane status
  logic [LANES-1:0] lane_overflow;
  logic [LANES-1:0] lane_underflow;
  logic [LANES-1:0] lane_dropped;
  logic [LANES-1:0] lane_reset;

  bsp_event_counters u_counters (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .overflow        (lane_overflow),
    .underflow       (lane_underflow),
    .dropped         (lane_dropped),
    .count_clear     (count_clear),
    .drop_clear      (drop_clear),
    .overflow_count  (overflow_count),
    .underflow_count (underflow_count),
    .drop_count      (drop_count)
  );

  // Training engine
  logic [LANES-1:0]        bypass;
  logic                    result_valid;
  logic [2:0]              result_lane;
  logic [7:0]              result_index;
  logic                    result_lib_write;
  logic [LIB_WORDS*32-1:0] result_taps;

  bsp_trainer u_trainer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .start            (train_start),
    .abort            (train_abort),
    .cfg_lane         (cfg_lane),
    .cfg_taps         (cfg_taps),
    .cfg_step         (cfg_step),
    .cfg_offset       (cfg_offset),
    .cfg_lib_write    (cfg_lib_write),
    .mode             (mode),
    .band             (band),
    .switch_pending   (switch_pending),
    .lane_reset       (lane_reset),
    .lane_overflow    (lane_overflow),
    .lane_underflow   (lane_underflow),
    .sub_data         (sub_data),
    .sub_valid        (sub_valid),
    .obs_clk          (obs_clock),
    .obs_rst_n        (obs_rst_n),
    .obs_data         (obs_data),
    .obs_valid        (obs_valid),
    .scan_en          (scan_en),
    .bypass           (bypass),
    .cap_read         (cap_read),
    .cap_index        (cap_index),
    .cap_obs          (cap_obs),
    .cap_data         (cap_data),
    .cap_done         (cap_done),
    .cap_refused      (cap_refused),
    .result_valid     (result_valid),
    .result_lane      (result_lane),
    .result_index     (result_index),
    .result_lib_write (result_lib_write),
    .result_taps      (result_taps),
    .busy             (train_busy),
    .done_pulse       (train_done),
    .abort_pulse      (train_aborted),
    .abort_cause      (abort_cause),
    .lag              (lag),
    .norm_k           (norm_k),
    .nlms_cycles      (nlms_cycles)
  );

  // Tap library and loader
  logic [2:0]       tap_addr;
  logic [31:0]      tap_data;
  logic [LANES-1:0] tap_valid;
  logic [LANES-1:0] tap_commit;

  bsp_tap_library u_tap_library (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .mode             (mode),
    .band             (band),
    .reload_start     (reload_start),
    .reload_done      (reload_done),
    .reload_busy      (library_reload_busy),
    .result_valid     (result_valid),
    .result_lane      (result_lane),
    .result_index     (result_index),
    .result_lib_write (result_lib_write),
    .result_taps      (result_taps),
    .result_words     (result_words),
    .host_request     (lib_request),
    .host_write       (lib_write),
    .host_set         (lib_set),
    .host_word        (lib_word),
    .host_wdata       (access_wdata),
    .host_done        (lib_done),
    .host_rdata       (lib_rdata),
    .tap_addr         (tap_addr),
    .tap_data         (tap_data),
    .tap_valid        (tap_valid),
    .tap_commit       (tap_commit)
  );

  // Lane port registers
  // Each lane has its own copy of the tap bus, the controls, sub_valid and the core reset, and its status
  // is registered on arrival, so that every net to or from a lane joins a register at the lane's row to
  // the lane's pin and nothing else.
  logic [LANES-1:0]       lane_core_rst_n;
  logic [LANES-1:0]       lane_sub_valid;
  logic [LANES-1:0]       lane_tap_valid;
  logic [LANES-1:0][2:0]  lane_tap_addr;
  logic [LANES-1:0][31:0] lane_tap_data;
  logic [LANES-1:0]       lane_tap_commit;
  logic [LANES-1:0]       lane_bypass;
  logic [LANES-1:0]       lane_mute;
  logic [LANES-1:0]       lane_flush;
  logic [LANES-1:0]       lane_narrow;
  logic [LANES-1:0]       lane_sts_overflow;
  logic [LANES-1:0]       lane_sts_underflow;
  logic [LANES-1:0]       lane_sts_dropped;
  logic [LANES-1:0]       lane_sts_reset;

  bsp_lane_port u_lane_port0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bin_valid      (bin_valid),
    .load_valid     (tap_valid[0]),
    .load_address   (tap_addr),
    .load_data      (tap_data),
    .load_commit    (tap_commit[0]),
    .bypass         (bypass[0]),
    .mute           (mute[0]),
    .flush          (flush),
    .narrow         (select_narrow),
    .overflow       (lane_overflow[0]),
    .underflow      (lane_underflow[0]),
    .dropped        (lane_dropped[0]),
    .lane_reset     (lane_reset[0]),
    .core_rst_n     (lane_core_rst_n[0]),
    .sub_valid      (lane_sub_valid[0]),
    .tap_valid      (lane_tap_valid[0]),
    .tap_addr       (lane_tap_addr[0]),
    .tap_data       (lane_tap_data[0]),
    .tap_commit     (lane_tap_commit[0]),
    .ctl_bypass     (lane_bypass[0]),
    .ctl_mute       (lane_mute[0]),
    .ctl_flush      (lane_flush[0]),
    .ctl_narrow     (lane_narrow[0]),
    .sts_overflow   (lane_sts_overflow[0]),
    .sts_underflow  (lane_sts_underflow[0]),
    .sts_dropped    (lane_sts_dropped[0]),
    .sts_lane_reset (lane_sts_reset[0])
  );

  bsp_lane_port u_lane_port1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bin_valid      (bin_valid),
    .load_valid     (tap_valid[1]),
    .load_address   (tap_addr),
    .load_data      (tap_data),
    .load_commit    (tap_commit[1]),
    .bypass         (bypass[1]),
    .mute           (mute[1]),
    .flush          (flush),
    .narrow         (select_narrow),
    .overflow       (lane_overflow[1]),
    .underflow      (lane_underflow[1]),
    .dropped        (lane_dropped[1]),
    .lane_reset     (lane_reset[1]),
    .core_rst_n     (lane_core_rst_n[1]),
    .sub_valid      (lane_sub_valid[1]),
    .tap_valid      (lane_tap_valid[1]),
    .tap_addr       (lane_tap_addr[1]),
    .tap_data       (lane_tap_data[1]),
    .tap_commit     (lane_tap_commit[1]),
    .ctl_bypass     (lane_bypass[1]),
    .ctl_mute       (lane_mute[1]),
    .ctl_flush      (lane_flush[1]),
    .ctl_narrow     (lane_narrow[1]),
    .sts_overflow   (lane_sts_overflow[1]),
    .sts_underflow  (lane_sts_underflow[1]),
    .sts_dropped    (lane_sts_dropped[1]),
    .sts_lane_reset (lane_sts_reset[1])
  );

  bsp_lane_port u_lane_port2 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bin_valid      (bin_valid),
    .load_valid     (tap_valid[2]),
    .load_address   (tap_addr),
    .load_data      (tap_data),
    .load_commit    (tap_commit[2]),
    .bypass         (bypass[2]),
    .mute           (mute[2]),
    .flush          (flush),
    .narrow         (select_narrow),
    .overflow       (lane_overflow[2]),
    .underflow      (lane_underflow[2]),
    .dropped        (lane_dropped[2]),
    .lane_reset     (lane_reset[2]),
    .core_rst_n     (lane_core_rst_n[2]),
    .sub_valid      (lane_sub_valid[2]),
    .tap_valid      (lane_tap_valid[2]),
    .tap_addr       (lane_tap_addr[2]),
    .tap_data       (lane_tap_data[2]),
    .tap_commit     (lane_tap_commit[2]),
    .ctl_bypass     (lane_bypass[2]),
    .ctl_mute       (lane_mute[2]),
    .ctl_flush      (lane_flush[2]),
    .ctl_narrow     (lane_narrow[2]),
    .sts_overflow   (lane_sts_overflow[2]),
    .sts_underflow  (lane_sts_underflow[2]),
    .sts_dropped    (lane_sts_dropped[2]),
    .sts_lane_reset (lane_sts_reset[2])
  );

  bsp_lane_port u_lane_port3 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bin_valid      (bin_valid),
    .load_valid     (tap_valid[3]),
    .load_address   (tap_addr),
    .load_data      (tap_data),
    .load_commit    (tap_commit[3]),
    .bypass         (bypass[3]),
    .mute           (mute[3]),
    .flush          (flush),
    .narrow         (select_narrow),
    .overflow       (lane_overflow[3]),
    .underflow      (lane_underflow[3]),
    .dropped        (lane_dropped[3]),
    .lane_reset     (lane_reset[3]),
    .core_rst_n     (lane_core_rst_n[3]),
    .sub_valid      (lane_sub_valid[3]),
    .tap_valid      (lane_tap_valid[3]),
    .tap_addr       (lane_tap_addr[3]),
    .tap_data       (lane_tap_data[3]),
    .tap_commit     (lane_tap_commit[3]),
    .ctl_bypass     (lane_bypass[3]),
    .ctl_mute       (lane_mute[3]),
    .ctl_flush      (lane_flush[3]),
    .ctl_narrow     (lane_narrow[3]),
    .sts_overflow   (lane_sts_overflow[3]),
    .sts_underflow  (lane_sts_underflow[3]),
    .sts_dropped    (lane_sts_dropped[3]),
    .sts_lane_reset (lane_sts_reset[3])
  );

  bsp_lane_port u_lane_port4 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bin_valid      (bin_valid),
    .load_valid     (tap_valid[4]),
    .load_address   (tap_addr),
    .load_data      (tap_data),
    .load_commit    (tap_commit[4]),
    .bypass         (bypass[4]),
    .mute           (mute[4]),
    .flush          (flush),
    .narrow         (select_narrow),
    .overflow       (lane_overflow[4]),
    .underflow      (lane_underflow[4]),
    .dropped        (lane_dropped[4]),
    .lane_reset     (lane_reset[4]),
    .core_rst_n     (lane_core_rst_n[4]),
    .sub_valid      (lane_sub_valid[4]),
    .tap_valid      (lane_tap_valid[4]),
    .tap_addr       (lane_tap_addr[4]),
    .tap_data       (lane_tap_data[4]),
    .tap_commit     (lane_tap_commit[4]),
    .ctl_bypass     (lane_bypass[4]),
    .ctl_mute       (lane_mute[4]),
    .ctl_flush      (lane_flush[4]),
    .ctl_narrow     (lane_narrow[4]),
    .sts_overflow   (lane_sts_overflow[4]),
    .sts_underflow  (lane_sts_underflow[4]),
    .sts_dropped    (lane_sts_dropped[4]),
    .sts_lane_reset (lane_sts_reset[4])
  );

  bsp_lane_port u_lane_port5 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bin_valid      (bin_valid),
    .load_valid     (tap_valid[5]),
    .load_address   (tap_addr),
    .load_data      (tap_data),
    .load_commit    (tap_commit[5]),
    .bypass         (bypass[5]),
    .mute           (mute[5]),
    .flush          (flush),
    .narrow         (select_narrow),
    .overflow       (lane_overflow[5]),
    .underflow      (lane_underflow[5]),
    .dropped        (lane_dropped[5]),
    .lane_reset     (lane_reset[5]),
    .core_rst_n     (lane_core_rst_n[5]),
    .sub_valid      (lane_sub_valid[5]),
    .tap_valid      (lane_tap_valid[5]),
    .tap_addr       (lane_tap_addr[5]),
    .tap_data       (lane_tap_data[5]),
    .tap_commit     (lane_tap_commit[5]),
    .ctl_bypass     (lane_bypass[5]),
    .ctl_mute       (lane_mute[5]),
    .ctl_flush      (lane_flush[5]),
    .ctl_narrow     (lane_narrow[5]),
    .sts_overflow   (lane_sts_overflow[5]),
    .sts_underflow  (lane_sts_underflow[5]),
    .sts_dropped    (lane_sts_dropped[5]),
    .sts_lane_reset (lane_sts_reset[5])
  );

  bsp_lane_port u_lane_port6 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bin_valid      (bin_valid),
    .load_valid     (tap_valid[6]),
    .load_address   (tap_addr),
    .load_data      (tap_data),
    .load_commit    (tap_commit[6]),
    .bypass         (bypass[6]),
    .mute           (mute[6]),
    .flush          (flush),
    .narrow         (select_narrow),
    .overflow       (lane_overflow[6]),
    .underflow      (lane_underflow[6]),
    .dropped        (lane_dropped[6]),
    .lane_reset     (lane_reset[6]),
    .core_rst_n     (lane_core_rst_n[6]),
    .sub_valid      (lane_sub_valid[6]),
    .tap_valid      (lane_tap_valid[6]),
    .tap_addr       (lane_tap_addr[6]),
    .tap_data       (lane_tap_data[6]),
    .tap_commit     (lane_tap_commit[6]),
    .ctl_bypass     (lane_bypass[6]),
    .ctl_mute       (lane_mute[6]),
    .ctl_flush      (lane_flush[6]),
    .ctl_narrow     (lane_narrow[6]),
    .sts_overflow   (lane_sts_overflow[6]),
    .sts_underflow  (lane_sts_underflow[6]),
    .sts_dropped    (lane_sts_dropped[6]),
    .sts_lane_reset (lane_sts_reset[6])
  );

  bsp_lane_port u_lane_port7 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bin_valid      (bin_valid),
    .load_valid     (tap_valid[7]),
    .load_address   (tap_addr),
    .load_data      (tap_data),
    .load_commit    (tap_commit[7]),
    .bypass         (bypass[7]),
    .mute           (mute[7]),
    .flush          (flush),
    .narrow         (select_narrow),
    .overflow       (lane_overflow[7]),
    .underflow      (lane_underflow[7]),
    .dropped        (lane_dropped[7]),
    .lane_reset     (lane_reset[7]),
    .core_rst_n     (lane_core_rst_n[7]),
    .sub_valid      (lane_sub_valid[7]),
    .tap_valid      (lane_tap_valid[7]),
    .tap_addr       (lane_tap_addr[7]),
    .tap_data       (lane_tap_data[7]),
    .tap_commit     (lane_tap_commit[7]),
    .ctl_bypass     (lane_bypass[7]),
    .ctl_mute       (lane_mute[7]),
    .ctl_flush      (lane_flush[7]),
    .ctl_narrow     (lane_narrow[7]),
    .sts_overflow   (lane_sts_overflow[7]),
    .sts_underflow  (lane_sts_underflow[7]),
    .sts_dropped    (lane_sts_dropped[7]),
    .sts_lane_reset (lane_sts_reset[7])
  );

  // Lanes, 0 at the north end of the east edge
  bsp_lane u_lane0 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n[0]),
    .sub_data       (sub_data[32*0 +: 32]),
    .sub_valid      (lane_sub_valid[0]),
    .tap_valid      (lane_tap_valid[0]),
    .tap_addr       (lane_tap_addr[0]),
    .tap_data       (lane_tap_data[0]),
    .tap_commit     (lane_tap_commit[0]),
    .ctl_bypass     (lane_bypass[0]),
    .ctl_mute       (lane_mute[0]),
    .ctl_narrow     (lane_narrow[0]),
    .ctl_flush      (lane_flush[0]),
    .sts_overflow   (lane_sts_overflow[0]),
    .sts_underflow  (lane_sts_underflow[0]),
    .sts_dropped    (lane_sts_dropped[0]),
    .sts_lane_reset (lane_sts_reset[0]),
    .lane_clk       (lane_clk[0]),
    .lane_rst_n     (lane_rst_n[0]),
    .out_data       (lane_data[32*0 +: 32]),
    .out_valid      (lane_valid[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[10+6*0 +: 6]),
    .scan_out       (scan_out[10+6*0 +: 6])
  );

  bsp_lane u_lane1 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n[1]),
    .sub_data       (sub_data[32*1 +: 32]),
    .sub_valid      (lane_sub_valid[1]),
    .tap_valid      (lane_tap_valid[1]),
    .tap_addr       (lane_tap_addr[1]),
    .tap_data       (lane_tap_data[1]),
    .tap_commit     (lane_tap_commit[1]),
    .ctl_bypass     (lane_bypass[1]),
    .ctl_mute       (lane_mute[1]),
    .ctl_narrow     (lane_narrow[1]),
    .ctl_flush      (lane_flush[1]),
    .sts_overflow   (lane_sts_overflow[1]),
    .sts_underflow  (lane_sts_underflow[1]),
    .sts_dropped    (lane_sts_dropped[1]),
    .sts_lane_reset (lane_sts_reset[1]),
    .lane_clk       (lane_clk[1]),
    .lane_rst_n     (lane_rst_n[1]),
    .out_data       (lane_data[32*1 +: 32]),
    .out_valid      (lane_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[10+6*1 +: 6]),
    .scan_out       (scan_out[10+6*1 +: 6])
  );

  bsp_lane u_lane2 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n[2]),
    .sub_data       (sub_data[32*2 +: 32]),
    .sub_valid      (lane_sub_valid[2]),
    .tap_valid      (lane_tap_valid[2]),
    .tap_addr       (lane_tap_addr[2]),
    .tap_data       (lane_tap_data[2]),
    .tap_commit     (lane_tap_commit[2]),
    .ctl_bypass     (lane_bypass[2]),
    .ctl_mute       (lane_mute[2]),
    .ctl_narrow     (lane_narrow[2]),
    .ctl_flush      (lane_flush[2]),
    .sts_overflow   (lane_sts_overflow[2]),
    .sts_underflow  (lane_sts_underflow[2]),
    .sts_dropped    (lane_sts_dropped[2]),
    .sts_lane_reset (lane_sts_reset[2]),
    .lane_clk       (lane_clk[2]),
    .lane_rst_n     (lane_rst_n[2]),
    .out_data       (lane_data[32*2 +: 32]),
    .out_valid      (lane_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[10+6*2 +: 6]),
    .scan_out       (scan_out[10+6*2 +: 6])
  );

  bsp_lane u_lane3 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n[3]),
    .sub_data       (sub_data[32*3 +: 32]),
    .sub_valid      (lane_sub_valid[3]),
    .tap_valid      (lane_tap_valid[3]),
    .tap_addr       (lane_tap_addr[3]),
    .tap_data       (lane_tap_data[3]),
    .tap_commit     (lane_tap_commit[3]),
    .ctl_bypass     (lane_bypass[3]),
    .ctl_mute       (lane_mute[3]),
    .ctl_narrow     (lane_narrow[3]),
    .ctl_flush      (lane_flush[3]),
    .sts_overflow   (lane_sts_overflow[3]),
    .sts_underflow  (lane_sts_underflow[3]),
    .sts_dropped    (lane_sts_dropped[3]),
    .sts_lane_reset (lane_sts_reset[3]),
    .lane_clk       (lane_clk[3]),
    .lane_rst_n     (lane_rst_n[3]),
    .out_data       (lane_data[32*3 +: 32]),
    .out_valid      (lane_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[10+6*3 +: 6]),
    .scan_out       (scan_out[10+6*3 +: 6])
  );

  bsp_lane u_lane4 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n[4]),
    .sub_data       (sub_data[32*4 +: 32]),
    .sub_valid      (lane_sub_valid[4]),
    .tap_valid      (lane_tap_valid[4]),
    .tap_addr       (lane_tap_addr[4]),
    .tap_data       (lane_tap_data[4]),
    .tap_commit     (lane_tap_commit[4]),
    .ctl_bypass     (lane_bypass[4]),
    .ctl_mute       (lane_mute[4]),
    .ctl_narrow     (lane_narrow[4]),
    .ctl_flush      (lane_flush[4]),
    .sts_overflow   (lane_sts_overflow[4]),
    .sts_underflow  (lane_sts_underflow[4]),
    .sts_dropped    (lane_sts_dropped[4]),
    .sts_lane_reset (lane_sts_reset[4]),
    .lane_clk       (lane_clk[4]),
    .lane_rst_n     (lane_rst_n[4]),
    .out_data       (lane_data[32*4 +: 32]),
    .out_valid      (lane_valid[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[10+6*4 +: 6]),
    .scan_out       (scan_out[10+6*4 +: 6])
  );

  bsp_lane u_lane5 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n[5]),
    .sub_data       (sub_data[32*5 +: 32]),
    .sub_valid      (lane_sub_valid[5]),
    .tap_valid      (lane_tap_valid[5]),
    .tap_addr       (lane_tap_addr[5]),
    .tap_data       (lane_tap_data[5]),
    .tap_commit     (lane_tap_commit[5]),
    .ctl_bypass     (lane_bypass[5]),
    .ctl_mute       (lane_mute[5]),
    .ctl_narrow     (lane_narrow[5]),
    .ctl_flush      (lane_flush[5]),
    .sts_overflow   (lane_sts_overflow[5]),
    .sts_underflow  (lane_sts_underflow[5]),
    .sts_dropped    (lane_sts_dropped[5]),
    .sts_lane_reset (lane_sts_reset[5]),
    .lane_clk       (lane_clk[5]),
    .lane_rst_n     (lane_rst_n[5]),
    .out_data       (lane_data[32*5 +: 32]),
    .out_valid      (lane_valid[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[10+6*5 +: 6]),
    .scan_out       (scan_out[10+6*5 +: 6])
  );

  bsp_lane u_lane6 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n[6]),
    .sub_data       (sub_data[32*6 +: 32]),
    .sub_valid      (lane_sub_valid[6]),
    .tap_valid      (lane_tap_valid[6]),
    .tap_addr       (lane_tap_addr[6]),
    .tap_data       (lane_tap_data[6]),
    .tap_commit     (lane_tap_commit[6]),
    .ctl_bypass     (lane_bypass[6]),
    .ctl_mute       (lane_mute[6]),
    .ctl_narrow     (lane_narrow[6]),
    .ctl_flush      (lane_flush[6]),
    .sts_overflow   (lane_sts_overflow[6]),
    .sts_underflow  (lane_sts_underflow[6]),
    .sts_dropped    (lane_sts_dropped[6]),
    .sts_lane_reset (lane_sts_reset[6]),
    .lane_clk       (lane_clk[6]),
    .lane_rst_n     (lane_rst_n[6]),
    .out_data       (lane_data[32*6 +: 32]),
    .out_valid      (lane_valid[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[10+6*6 +: 6]),
    .scan_out       (scan_out[10+6*6 +: 6])
  );

  bsp_lane u_lane7 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n[7]),
    .sub_data       (sub_data[32*7 +: 32]),
    .sub_valid      (lane_sub_valid[7]),
    .tap_valid      (lane_tap_valid[7]),
    .tap_addr       (lane_tap_addr[7]),
    .tap_data       (lane_tap_data[7]),
    .tap_commit     (lane_tap_commit[7]),
    .ctl_bypass     (lane_bypass[7]),
    .ctl_mute       (lane_mute[7]),
    .ctl_narrow     (lane_narrow[7]),
    .ctl_flush      (lane_flush[7]),
    .sts_overflow   (lane_sts_overflow[7]),
    .sts_underflow  (lane_sts_underflow[7]),
    .sts_dropped    (lane_sts_dropped[7]),
    .sts_lane_reset (lane_sts_reset[7]),
    .lane_clk       (lane_clk[7]),
    .lane_rst_n     (lane_rst_n[7]),
    .out_data       (lane_data[32*7 +: 32]),
    .out_valid      (lane_valid[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[10+6*7 +: 6]),
    .scan_out       (scan_out[10+6*7 +: 6])
  );

  // The top's own chains are stitched after placement
  assign scan_out[9:0] = '0;

endmodule
