// Observation capture: four two-clock 128x64 register files holding 512 words from the
// observation receiver
//
// The arm level from the core is synchronized into obs_clk. Once it is seen, the first valid
// word and the 511 after it are written, then a done level is held until the arm drops. After
// an observation reset the writer waits for the arm to be low before it can be armed again,
// so a capture never restarts halfway. The core reads with a fixed four-cycle latency. The
// read request is registered before the macros and every macro output is registered before
// it is used.

module bsp_capture_obs #(
  parameter int TAG_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             arm,
  output logic             obs_armed,
  output logic             obs_done,
  output logic             obs_reset,
  input  logic             rd_en,
  input  logic             rd_zero,
  input  logic [TAG_W-1:0] rd_tag,
  input  logic [9:0]       rd_index,
  output logic             rd_valid,
  output logic [TAG_W-1:0] rd_tag_out,
  output logic [27:0]      rd_data,
  input  logic             obs_clk,
  input  logic             obs_rst_n,
  input  logic [55:0]      obs_data,
  input  logic             obs_valid
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    CAPTURE,
    DONE
  } obs_state_t;

  obs_state_t       state;
  logic             obs_rst_sync_n;
  logic             arm_obs;
  logic             input_clk;
  logic [55:0]      data_reg;
  logic             valid_reg;
  logic [8:0]       count;
  logic             write;
  logic [1:0]       status_obs;
  logic [1:0]       status_core;
  logic             obs_rst_core_n;
  logic             request;
  logic             request_zero;
  logic [9:0]       request_index;
  logic [TAG_W-1:0] request_tag;
  logic             read;
  logic             valid_1;
  logic             valid_2;
  logic             zero_1;
  logic             zero_2;
  logic [1:0]       bank_1;
  logic [1:0]       bank_2;
  logic             half_1;
  logic             half_2;
  logic [TAG_W-1:0] tag_1;
  logic [TAG_W-1:0] tag_2;
  logic [55:0]      word_2;

  // Observation domain reset and arm
  bsp_reset_sync u_obs_reset_sync (
    .clk       (obs_clk),
    .rst_in_n  (obs_rst_n),
    .rst_out_n (obs_rst_sync_n)
  );

  bsp_sync u_arm_sync (
    .clk      (obs_clk),
    .data_in  (arm),
    .data_out (arm_obs)
  );

  // Input register
  bsp_clock_gate u_input_gate (
    .clk         (obs_clk),
    .enable      (arm_obs),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    data_reg <= obs_data;
  end

  always_ff @(posedge obs_clk) begin
    if (!obs_rst_sync_n) begin
      valid_reg <= 1'b0;
    end else begin
      valid_reg <= obs_valid;
    end
  end

  // Writer
  always_ff @(posedge obs_clk) begin
    if (!obs_rst_sync_n) begin
      state <= WAIT_LOW;
      count <= '0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!arm_obs) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          count <= '0;
          if (arm_obs) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (!arm_obs) begin
            state <= IDLE;
          end else if (valid_reg) begin
            count <= count + 9'd1;
            if (count == 9'd511) begin
              state <= DONE;
            end
          end
        end
        default: begin
          if (!arm_obs) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign write = state == CAPTURE && arm_obs && valid_reg;

  // Status back to the core
  // The flags are registered here first, because decoding them from the state in front of the
  // synchronizer could pass a glitch into the core domain.
  always_ff @(posedge obs_clk) begin
    if (!obs_rst_sync_n) begin
      status_obs <= '0;
    end else begin
      status_obs <= {state == CAPTURE || state == DONE, state == DONE};
    end
  end

  bsp_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (clk),
    .data_in  (status_obs),
    .data_out (status_core)
  );

  assign obs_armed = status_core[1];
  assign obs_done = status_core[0];

  bsp_sync u_obs_reset_status_sync (
    .clk      (clk),
    .data_in  (obs_rst_sync_n),
    .data_out (obs_rst_core_n)
  );

  assign obs_reset = !obs_rst_core_n;

  // Read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    request_zero  <= rd_zero;
    request_index <= rd_index;
    request_tag   <= rd_tag;
  end

  // Banks
  assign read = request && !request_zero;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    // Bits 63:56 are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [55:0] word;
    logic        gated_clk;

    bsp_regfile_128x64 u_regfile (
      .wclk  (obs_clk),
      .we    (write && count[8:7] == 2'(b)),
      .waddr (count[6:0]),
      .wdata ({8'd0, data_reg}),
      .rclk  (clk),
      .re    (read && request_index[9:8] == 2'(b)),
      .raddr (request_index[7:1]),
      .rdata (rdata)
    );

    bsp_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (valid_1 && !zero_1 && bank_1 == 2'(b)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= rdata[55:0];
    end
  end

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1  <= 1'b0;
      valid_2  <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      valid_1  <= request;
      valid_2  <= valid_1;
      rd_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    zero_1     <= request_zero;
    zero_2     <= zero_1;
    bank_1     <= request_index[9:8];
    bank_2     <= bank_1;
    half_1     <= request_index[0];
    half_2     <= half_1;
    tag_1      <= request_tag;
    tag_2      <= tag_1;
    rd_tag_out <= tag_2;
  end

  // Sample select
  always_comb begin
    case (bank_2)
      2'd0: word_2 = g_bank[0].word;
      2'd1: word_2 = g_bank[1].word;
      2'd2: word_2 = g_bank[2].word;
      default: word_2 = g_bank[3].word;
    endcase
  end

  always_ff @(posedge clk) begin
    if (zero_2) begin
      rd_data <= '0;
    end else if (half_2) begin
      rd_data <= word_2[55:28];
    end else begin
      rd_data <= word_2[27:0];
    end
  end

endmodule
