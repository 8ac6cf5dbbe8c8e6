// Register file behind the register port
//
// Plain registers answer in the cycle after the access. LIB_DATA waits for the tap library,
// which may be busy with a reload or a trained result, and CAP_DATA waits for the capture read.
// Sticky status flags are set by their events and cleared by CONTROL.CLEAR_FLAGS, and an event
// in the same cycle as the clear wins. A START is judged against the busy state from before its
// write, so START with ABORT either stops a training and is refused, or starts a new one. A START
// is refused in the cycle where the mode pin first differs from the mode, because SWITCH_PENDING
// rises only in the next one, where the trainer would drop it.
module bsp_regs
  import bsp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     access,
  input  logic                     access_write,
  input  logic [9:0]               access_addr,
  input  logic [31:0]              access_wdata,
  output logic                     access_done,
  output logic [31:0]              access_rdata,

  output logic                     train_start,
  output logic                     train_abort,
  output logic [2:0]               cfg_lane,
  output logic [2:0]               cfg_taps,
  output logic [3:0]               cfg_step,
  output logic [7:0]               cfg_offset,
  output logic                     cfg_lib_write,
  input  logic                     train_busy,
  input  logic                     train_done,
  input  logic                     train_aborted,
  input  logic [2:0]               abort_cause,
  input  logic [3:0]               lag,
  input  logic [3:0]               norm_k,
  input  logic [7:0]               nlms_cycles,
  input  logic [LIB_WORDS*32-1:0]  result_words,

  output logic                     cap_read,
  output logic [9:0]               cap_index,
  output logic                     cap_obs,
  input  logic [31:0]              cap_data,
  input  logic                     cap_done,
  input  logic                     cap_refused,

  output logic [3:0]               band,
  output logic                     reload_request,
  input  logic                     ready,
  input  logic                     mode,
  input  logic                     switch_pending,
  input  logic                     mode_change,
  input  logic                     reload_busy,

  output logic                     lib_request,
  output logic                     lib_write,
  output logic [7:0]               lib_set,
  output logic [2:0]               lib_word,
  input  logic                     lib_done,
  input  logic [31:0]              lib_rdata,

  output logic [LANES-1:0]         mute,

  output logic [LANES-1:0]         count_clear,
  output logic [LANES-1:0]         drop_clear,
  input  logic [LANES*16-1:0]      overflow_count,
  input  logic [LANES*16-1:0]      underflow_count,
  input  logic [LANES*16-1:0]      drop_count
);

  typedef enum logic [1:0] {
    IDLE,
    LIBRARY,
    CAPTURE
  } state_t;

  state_t state;
  logic   write_pulse;
  logic   train_done_flag;
  logic   train_aborted_flag;
  logic   start_refused_flag;
  logic   cap_refused_flag;
  logic   clear_flags;
  logic   start_asked;
  logic   start_refused;

  assign write_pulse = access && access_write && state == IDLE;

  // Access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      access_done <= 1'b0;
      lib_request <= 1'b0;
      cap_read    <= 1'b0;
    end else begin
      access_done <= 1'b0;
      cap_read    <= 1'b0;

      case (state)
        IDLE: begin
          if (access) begin
            if (access_addr == ADDR_LIB_DATA) begin
              lib_request <= 1'b1;
              lib_write   <= access_write;
              state       <= LIBRARY;
            end else if (access_addr == ADDR_CAP_DATA && !access_write) begin
              cap_read <= 1'b1;
              state    <= CAPTURE;
            end else begin
              access_done <= 1'b1;
            end
          end
        end
        LIBRARY: begin
          if (lib_done) begin
            lib_request <= 1'b0;
            access_done <= 1'b1;
            state       <= IDLE;
          end
        end
        default: begin
          if (cap_done) begin
            access_done <= 1'b1;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = {
    4'd0,
    lag,
    4'd0,
    norm_k,
    4'd0,
    abort_cause,
    cap_refused_flag,
    start_refused_flag,
    reload_busy,
    switch_pending,
    mode,
    train_aborted_flag || train_aborted,
    train_done_flag || train_done,
    train_busy,
    ready
  };

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_TRAIN_CFG: read_value = {7'd0, cfg_lib_write, cfg_offset, 4'd0, cfg_step, 1'b0, cfg_taps, 1'b0, cfg_lane};
      ADDR_BAND: read_value = {28'd0, band};
      ADDR_STATUS: read_value = status_word;
      ADDR_NLMS_CYCLES: read_value = {24'd0, nlms_cycles};
      ADDR_LIB_INDEX: read_value = {21'd0, lib_word, lib_set};
      ADDR_CAP_INDEX: read_value = {15'd0, cap_obs, 6'd0, cap_index};
      ADDR_MUTE: read_value = {24'd0, mute};
      default: begin
        for (int t = 0; t < LIB_WORDS; t++) begin
          if (access_addr == ADDR_RESULT_TAP + 10'(t)) begin
            read_value = result_words[32*t +: 32];
          end
        end
        for (int k = 0; k < LANES; k++) begin
          if (access_addr == ADDR_LANE_COUNT + 10'(k)) begin
            read_value = {overflow_count[16*k +: 16], underflow_count[16*k +: 16]};
          end
          if (access_addr == ADDR_LANE_DROP + 10'(k)) begin
            read_value = {16'd0, drop_count[16*k +: 16]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && access) begin
      access_rdata <= access_write ? '0 : read_value;
    end else if (state == LIBRARY && lib_done) begin
      access_rdata <= lib_write ? '0 : lib_rdata;
    end else if (state == CAPTURE && cap_done) begin
      access_rdata <= cap_refused ? '0 : cap_data;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_lane      <= '0;
      cfg_taps      <= '0;
      cfg_step      <= '0;
      cfg_offset    <= '0;
      cfg_lib_write <= 1'b0;
      band          <= '0;
      lib_set       <= '0;
      lib_word      <= '0;
      cap_index     <= '0;
      cap_obs       <= 1'b0;
      mute          <= '0;
    end else if (write_pulse) begin
      case (access_addr)
        ADDR_TRAIN_CFG: begin
          cfg_lane      <= access_wdata[2:0];
          cfg_taps      <= access_wdata[6:4];
          cfg_step      <= access_wdata[11:8];
          cfg_offset    <= access_wdata[23:16];
          cfg_lib_write <= access_wdata[24];
        end
        ADDR_BAND: begin
          band <= access_wdata[3:0];
        end
        ADDR_LIB_INDEX: begin
          lib_set  <= access_wdata[7:0];
          lib_word <= access_wdata[10:8];
        end
        ADDR_CAP_INDEX: begin
          cap_index <= access_wdata[9:0];
          cap_obs   <= access_wdata[16];
        end
        ADDR_MUTE: begin
          mute <= access_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Command pulses
  logic control_write;

  assign control_write = write_pulse && access_addr == ADDR_CONTROL;
  assign start_asked = control_write && access_wdata[CTL_START];
  assign start_refused = start_asked && (switch_pending || mode_change || train_busy);
  assign clear_flags = control_write && access_wdata[CTL_CLEAR_FLAGS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_start    <= 1'b0;
      train_abort    <= 1'b0;
      reload_request <= 1'b0;
      count_clear    <= '0;
      drop_clear     <= '0;
    end else begin
      train_start    <= start_asked && !start_refused;
      train_abort    <= control_write && access_wdata[CTL_ABORT] && train_busy;
      reload_request <= control_write && access_wdata[CTL_RELOAD];
      for (int k = 0; k < LANES; k++) begin
        count_clear[k] <= write_pulse && access_addr == ADDR_LANE_COUNT + 10'(k);
        drop_clear[k]  <= write_pulse && access_addr == ADDR_LANE_DROP + 10'(k);
      end
    end
  end

  // Sticky flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_done_flag    <= 1'b0;
      train_aborted_flag <= 1'b0;
      start_refused_flag <= 1'b0;
      cap_refused_flag   <= 1'b0;
    end else begin
      train_done_flag    <= (train_done_flag && !clear_flags) || train_done;
      train_aborted_flag <= (train_aborted_flag && !clear_flags) || train_aborted;
      start_refused_flag <= (start_refused_flag && !clear_flags) || start_refused;
      cap_refused_flag   <= (cap_refused_flag && !clear_flags) || (state == CAPTURE && cap_done && cap_refused);
    end
  end

endmodule
