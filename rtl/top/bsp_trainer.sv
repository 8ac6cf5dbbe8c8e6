// Training engine: capture control, lag search, NLMS and tap normalization for one lane
//
// A start holds the lane in pass-through for 32 cycles, then arms the reference and
// observation captures. When both are full the lane is released, the lag between the
// captures is found, NLMS runs over the aligned records and the normalized taps are handed
// to the tap loader. A mode switch, an observation reset or a host abort stops a training
// at any point, and a reset or FIFO fault of the lane stops it while the captures run. An
// aborted training gives no result.

module bsp_trainer
  import bsp_lane_pkg::TAPS;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic           abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [2:0]     cfg_lane,
  input  logic [2:0]     cfg_taps,
  input  logic [3:0]     cfg_step,
  input  logic [7:0]     cfg_offset,
  input  logic           cfg_lib_write,
  input  logic           mode,
  input  logic [3:0]     band,
  input  logic           switch_pending,
  input  logic [7:0]     lane_reset,
  input  logic [7:0]     lane_overflow,
  input  logic [7:0]     lane_underflow,
  input  logic [255:0]   sub_data,
  input  logic           sub_valid,
  input  logic           obs_clk,
  input  logic           obs_rst_n,
  input  logic [55:0]    obs_data,
  input  logic           obs_valid,
  input  logic           scan_en,
  output logic [7:0]     bypass,
  input  logic           cap_read,
  input  logic [9:0]     cap_index,
  input  logic           cap_obs,
  output logic [31:0]    cap_data,
  output logic           cap_done,
  output logic           cap_refused,
  output logic           result_valid,
  output logic [2:0]     result_lane,
  output logic [7:0]     result_index,
  output logic           result_lib_write,
  output logic [191:0]   result_taps,
  output logic           busy,
  output logic           done_pulse,
  output logic           abort_pulse,
  output logic [2:0]     abort_cause,
  output logic [3:0]     lag,
  output logic [3:0]     norm_k,
  output logic [7:0]     nlms_cycles
);

  localparam int DRAIN_CYCLES = 32;

  localparam logic [2:0] CAUSE_MODE = 3'd1;
  localparam logic [2:0] CAUSE_OBS_RESET = 3'd2;
  localparam logic [2:0] CAUSE_HOST = 3'd3;
  localparam logic [2:0] CAUSE_LANE_RESET = 3'd4;
  localparam logic [2:0] CAUSE_LANE_FIFO = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ARM_WAIT,
    CAPTURE,
    LAG_SEARCH,
    NLMS,
    NORMALIZE
  } train_state_t;

  train_state_t       state;
  logic [2:0]         lane;
  logic [2:0]         taps;
  logic [3:0]         step;
  logic signed [7:0]  offset;
  logic               mode_latched;
  logic [3:0]         band_latched;
  logic               lib_write;
  logic [4:0]         drain_count;
  logic               arm;
  logic               stop;
  logic [2:0]         stop_cause;
  logic               lane_fault_reset;
  logic               lane_fault_fifo;
  logic signed [8:0]  align;
  logic signed [3:0]  lag_found;
  logic               lag_start;
  logic               nlms_start;
  logic               norm_start;

  logic [31:0]        lane_sample;
  logic               lane_sample_valid;
  logic               ref_done;
  logic               obs_armed;
  logic               obs_done;
  logic               obs_reset;

  logic               host_issue;
  logic               host_refuse;
  logic               ref_rd_en;
  logic [2:0]         ref_rd_tag;
  logic [9:0]         ref_rd_index;
  logic               ref_rd_valid;
  logic [2:0]         ref_rd_tag_out;
  logic [31:0]        ref_rd_data;
  logic               obs_rd_en;
  logic               obs_rd_zero;
  logic               obs_rd_tag;
  logic [9:0]         obs_rd_index;
  logic               obs_rd_valid;
  logic               obs_rd_tag_out;
  logic [27:0]        obs_rd_data;
  logic               engine_rd_valid;

  logic               lag_rd_en;
  logic [1:0]         lag_rd_tag;
  logic [9:0]         lag_ref_index;
  logic [9:0]         lag_obs_index;
  logic               lag_obs_zero;
  logic               lag_mul_valid;
  logic [1:0]         lag_mul_tag;
  logic signed [17:0] lag_a_re;
  logic signed [17:0] lag_a_im;
  logic signed [13:0] lag_b_re;
  logic signed [13:0] lag_b_im;
  logic               lag_done;
  logic signed [3:0]  lag_search_lag;

  logic               nlms_rd_en;
  logic [9:0]         nlms_ref_index;
  logic [9:0]         nlms_obs_index;
  logic               nlms_obs_zero;
  logic               nlms_mul_valid;
  logic               nlms_mul_conj;
  logic [3:0]         nlms_mul_tag;
  logic signed [17:0] nlms_a_re;
  logic signed [17:0] nlms_a_im;
  logic signed [13:0] nlms_b_re;
  logic signed [13:0] nlms_b_im;
  logic               nlms_done;
  logic [TAPS*48-1:0] nlms_taps;
  logic [7:0]         nlms_max_cycles;

  logic               norm_mul_valid;
  logic [1:0]         norm_mul_tag;
  logic signed [17:0] norm_a_re;
  logic signed [17:0] norm_a_im;
  logic signed [13:0] norm_b_re;
  logic signed [13:0] norm_b_im;
  logic               norm_done;
  logic signed [3:0]  norm_k_found;
  logic [191:0]       norm_taps;

  logic               mul_valid;
  logic               mul_conj;
  logic [3:0]         mul_tag;
  logic signed [17:0] mul_a_re;
  logic signed [17:0] mul_a_im;
  logic signed [13:0] mul_b_re;
  logic signed [13:0] mul_b_im;
  logic               prod_valid;
  logic [3:0]         prod_tag;
  logic signed [32:0] prod_re;
  logic signed [32:0] prod_im;

  // Abort conditions, lowest cause number first
  assign lane_fault_reset = lane_reset[lane];
  assign lane_fault_fifo = lane_overflow[lane] || lane_underflow[lane];

  always_comb begin
    stop = 1'b1;
    stop_cause = CAUSE_MODE;
    if (switch_pending) begin
      stop_cause = CAUSE_MODE;
    end else if (obs_reset) begin
      stop_cause = CAUSE_OBS_RESET;
    end else if (abort) begin
      stop_cause = CAUSE_HOST;
    end else if (state == CAPTURE && lane_fault_reset) begin
      stop_cause = CAUSE_LANE_RESET;
    end else if (state == CAPTURE && lane_fault_fifo) begin
      stop_cause = CAUSE_LANE_FIFO;
    end else begin
      stop = 1'b0;
    end
    if (state == IDLE) begin
      stop = 1'b0;
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      bypass       <= '0;
      arm          <= 1'b0;
      drain_count  <= '0;
      lag_start    <= 1'b0;
      nlms_start   <= 1'b0;
      norm_start   <= 1'b0;
      result_valid <= 1'b0;
      done_pulse   <= 1'b0;
      abort_pulse  <= 1'b0;
      abort_cause  <= '0;
      lag          <= '0;
      norm_k       <= '0;
      nlms_cycles  <= '0;
    end else begin
      lag_start    <= 1'b0;
      nlms_start   <= 1'b0;
      norm_start   <= 1'b0;
      result_valid <= 1'b0;
      done_pulse   <= 1'b0;
      abort_pulse  <= 1'b0;
      if (stop) begin
        state       <= IDLE;
        bypass      <= '0;
        arm         <= 1'b0;
        abort_pulse <= 1'b1;
        abort_cause <= stop_cause;
      end else begin
        case (state)
          IDLE: begin
            if (start && !switch_pending) begin
              state        <= DRAIN;
              bypass       <= 8'(1) << cfg_lane;
              drain_count  <= '0;
            end
          end
          DRAIN: begin
            drain_count <= drain_count + 5'd1;
            if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
              state <= ARM_WAIT;
            end
          end
          ARM_WAIT: begin
            if (!obs_armed && !obs_done) begin
              state <= CAPTURE;
              arm   <= 1'b1;
            end
          end
          CAPTURE: begin
            if (ref_done && obs_done) begin
              state     <= LAG_SEARCH;
              arm       <= 1'b0;
              bypass    <= '0;
              lag_start <= 1'b1;
            end
          end
          LAG_SEARCH: begin
            if (lag_done) begin
              state      <= NLMS;
              nlms_start <= 1'b1;
            end
          end
          NLMS: begin
            if (nlms_done) begin
              state      <= NORMALIZE;
              norm_start <= 1'b1;
            end
          end
          NORMALIZE: begin
            if (norm_done) begin
              state        <= IDLE;
              result_valid <= 1'b1;
              done_pulse   <= 1'b1;
              lag          <= lag_found;
              norm_k       <= norm_k_found;
              nlms_cycles  <= nlms_max_cycles;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy = state != IDLE;

  // Training settings, latched at start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane         <= '0;
      step         <= '0;
      offset       <= '0;
      mode_latched <= 1'b0;
      band_latched <= '0;
      lib_write    <= 1'b0;
      taps         <= 3'(TAPS);
    end else if (state == IDLE && start) begin
      lane         <= cfg_lane;
      step         <= cfg_step;
      offset       <= cfg_offset;
      mode_latched <= mode;
      band_latched <= band;
      lib_write    <= cfg_lib_write;
      if (cfg_taps == 3'd0 || 32'(cfg_taps) > TAPS) begin
        taps <= 3'(TAPS);
      end else begin
        taps <= cfg_taps;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LAG_SEARCH && lag_done) begin
      lag_found <= lag_search_lag;
      align     <= 9'(offset) + 9'(lag_search_lag);
    end
  end

  assign result_lane = lane;
  assign result_index = {lane, mode_latched, band_latched};
  assign result_lib_write = lib_write;
  assign result_taps = norm_taps;

  // Subband of the lane under training
  always_ff @(posedge clk) begin
    lane_sample <= sub_data[32*lane +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_sample_valid <= 1'b0;
    end else begin
      lane_sample_valid <= sub_valid;
    end
  end

  // Host reads take the capture memories ahead of the engine, which waits a cycle
  assign host_issue = cap_read && !arm;
  assign host_refuse = cap_read && arm;

  assign ref_rd_en = (host_issue && !cap_obs) || lag_rd_en || nlms_rd_en;
  assign obs_rd_en = (host_issue && cap_obs) || lag_rd_en || nlms_rd_en;

  always_comb begin
    if (host_issue) begin
      ref_rd_index = cap_index;
      obs_rd_index = cap_index;
      obs_rd_zero  = 1'b0;
      ref_rd_tag   = 3'b100;
    end else if (state == LAG_SEARCH) begin
      ref_rd_index = lag_ref_index;
      obs_rd_index = lag_obs_index;
      obs_rd_zero  = lag_obs_zero;
      ref_rd_tag   = {1'b0, lag_rd_tag};
    end else begin
      ref_rd_index = nlms_ref_index;
      obs_rd_index = nlms_obs_index;
      obs_rd_zero  = nlms_obs_zero;
      ref_rd_tag   = 3'b000;
    end
  end

  assign obs_rd_tag = ref_rd_tag[2];

  bsp_capture_ref u_capture_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .arm          (arm),
    .sample       (lane_sample),
    .sample_valid (lane_sample_valid),
    .done         (ref_done),
    .rd_en        (ref_rd_en),
    .rd_tag       (ref_rd_tag),
    .rd_index     (ref_rd_index),
    .rd_valid     (ref_rd_valid),
    .rd_tag_out   (ref_rd_tag_out),
    .rd_data      (ref_rd_data)
  );

  bsp_capture_obs #(
    .TAG_W (1)
  ) u_capture_obs (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .arm        (arm),
    .obs_armed  (obs_armed),
    .obs_done   (obs_done),
    .obs_reset  (obs_reset),
    .rd_en      (obs_rd_en),
    .rd_zero    (obs_rd_zero),
    .rd_tag     (obs_rd_tag),
    .rd_index   (obs_rd_index),
    .rd_valid   (obs_rd_valid),
    .rd_tag_out (obs_rd_tag_out),
    .rd_data    (obs_rd_data),
    .obs_clk    (obs_clk),
    .obs_rst_n  (obs_rst_n),
    .obs_data   (obs_data),
    .obs_valid  (obs_valid)
  );

  assign engine_rd_valid = ref_rd_valid && !ref_rd_tag_out[2];

  // Host read result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_done    <= 1'b0;
      cap_refused <= 1'b0;
    end else begin
      cap_done    <= host_refuse || (ref_rd_valid && ref_rd_tag_out[2]) || (obs_rd_valid && obs_rd_tag_out);
      cap_refused <= host_refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || host_refuse) begin
      cap_data <= '0;
    end else if (ref_rd_valid && ref_rd_tag_out[2]) begin
      cap_data <= ref_rd_data;
    end else if (obs_rd_valid && obs_rd_tag_out) begin
      cap_data <= {{2{obs_rd_data[27]}}, obs_rd_data[27:14], {2{obs_rd_data[13]}}, obs_rd_data[13:0]};
    end
  end

  // Lag search
  bsp_lag_search u_lag_search (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (stop),
    .start      (lag_start),
    .offset     (offset),
    .stall      (host_issue),
    .rd_en      (lag_rd_en),
    .rd_tag     (lag_rd_tag),
    .ref_index  (lag_ref_index),
    .obs_index  (lag_obs_index),
    .obs_zero   (lag_obs_zero),
    .rd_valid   (engine_rd_valid && state == LAG_SEARCH),
    .rd_tag_in  (ref_rd_tag_out[1:0]),
    .ref_sample (ref_rd_data),
    .obs_sample (obs_rd_data),
    .mul_valid  (lag_mul_valid),
    .mul_tag    (lag_mul_tag),
    .mul_a_re   (lag_a_re),
    .mul_a_im   (lag_a_im),
    .mul_b_re   (lag_b_re),
    .mul_b_im   (lag_b_im),
    .prod_valid (prod_valid && state == LAG_SEARCH),
    .prod_tag   (prod_tag[1:0]),
    .prod_re    (prod_re),
    .prod_im    (prod_im),
    .done       (lag_done),
    .lag        (lag_search_lag)
  );

  // NLMS
  bsp_nlms #(
    .TAPS (TAPS)
  ) u_nlms (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (stop),
    .start      (nlms_start),
    .taps       (taps),
    .step       (step),
    .align      (align),
    .stall      (host_issue),
    .rd_en      (nlms_rd_en),
    .ref_index  (nlms_ref_index),
    .obs_index  (nlms_obs_index),
    .obs_zero   (nlms_obs_zero),
    .rd_valid   (engine_rd_valid && state == NLMS),
    .ref_sample (ref_rd_data),
    .obs_sample (obs_rd_data),
    .mul_valid  (nlms_mul_valid),
    .mul_conj   (nlms_mul_conj),
    .mul_tag    (nlms_mul_tag),
    .mul_a_re   (nlms_a_re),
    .mul_a_im   (nlms_a_im),
    .mul_b_re   (nlms_b_re),
    .mul_b_im   (nlms_b_im),
    .prod_valid (prod_valid && state == NLMS),
    .prod_tag   (prod_tag),
    .prod_re    (prod_re),
    .prod_im    (prod_im),
    .done       (nlms_done),
    .taps_out   (nlms_taps),
    .max_cycles (nlms_max_cycles)
  );

  // Normalization
  bsp_tap_normalize #(
    .TAPS (TAPS)
  ) u_tap_normalize (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (stop),
    .start      (norm_start),
    .taps       (taps),
    .taps_in    (nlms_taps),
    .mul_valid  (norm_mul_valid),
    .mul_tag    (norm_mul_tag),
    .mul_a_re   (norm_a_re),
    .mul_a_im   (norm_a_im),
    .mul_b_re   (norm_b_re),
    .mul_b_im   (norm_b_im),
    .prod_valid (prod_valid && state == NORMALIZE),
    .prod_tag   (prod_tag[1:0]),
    .prod_re    (prod_re),
    .done       (norm_done),
    .k          (norm_k_found),
    .result     (norm_taps)
  );

  // Shared multiplier
  always_comb begin
    case (state)
      LAG_SEARCH: begin
        mul_valid = lag_mul_valid;
        mul_conj  = 1'b1;
        mul_tag   = {2'b00, lag_mul_tag};
        mul_a_re  = lag_a_re;
        mul_a_im  = lag_a_im;
        mul_b_re  = lag_b_re;
        mul_b_im  = lag_b_im;
      end
      NORMALIZE: begin
        mul_valid = norm_mul_valid;
        mul_conj  = 1'b1;
        mul_tag   = {2'b00, norm_mul_tag};
        mul_a_re  = norm_a_re;
        mul_a_im  = norm_a_im;
        mul_b_re  = norm_b_re;
        mul_b_im  = norm_b_im;
      end
      default: begin
        mul_valid = nlms_mul_valid;
        mul_conj  = nlms_mul_conj;
        mul_tag   = nlms_mul_tag;
        mul_a_re  = nlms_a_re;
        mul_a_im  = nlms_a_im;
        mul_b_re  = nlms_b_re;
        mul_b_im  = nlms_b_im;
      end
    endcase
  end

  bsp_cmul u_cmul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mul_valid),
    .in_conj   (mul_conj),
    .in_tag    (mul_tag),
    .a_re      (mul_a_re),
    .a_im      (mul_a_im),
    .b_re      (mul_b_re),
    .b_im      (mul_b_im),
    .out_valid (prod_valid),
    .out_tag   (prod_tag),
    .p_re      (prod_re),
    .p_im      (prod_im)
  );

endmodule
