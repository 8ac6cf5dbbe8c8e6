// Tap library and lane tap loader
//
// Three 256x64 SRAMs hold 256 sets of six words, set index {lane, mode, band}. The loader runs
// one job at a time: a trained result (lane load, then the library write if asked), a reload of
// all eight lanes, or one host access to LIB_DATA, in that order of priority. Host writes are
// read-modify-write, because a 32-bit word is half of an SRAM word.
module bsp_tap_library
  import bsp_pkg::*;
  import bsp_lane_pkg::TAPS;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     mode,
  input  logic [3:0]               band,
  input  logic                     reload_start,
  output logic                     reload_done,
  output logic                     reload_busy,

  input  logic                     result_valid,
  input  logic [2:0]               result_lane,
  input  logic [7:0]               result_index,
  input  logic                     result_lib_write,
  input  logic [LIB_WORDS*32-1:0]  result_taps,
  output logic [LIB_WORDS*32-1:0]  result_words,

  input  logic                     host_request,
  input  logic                     host_write,
  input  logic [7:0]               host_set,
  input  logic [2:0]               host_word,
  input  logic [31:0]              host_wdata,
  output logic                     host_done,
  output logic [31:0]              host_rdata,

  output logic [2:0]               tap_addr,
  output logic [31:0]              tap_data,
  output logic [LANES-1:0]         tap_valid,
  output logic [LANES-1:0]         tap_commit
);

  localparam logic [31:0] UNITY_WORD = 32'h4000_0000;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    LATCH,
    LOAD,
    COMMIT,
    LIB_WRITE,
    HOST_READ,
    HOST_LATCH,
    HOST_FINISH
  } state_t;

  typedef enum logic [1:0] {
    JOB_RESULT,
    JOB_RELOAD,
    JOB_HOST
  } job_t;

  state_t            state;
  job_t              job;
  logic              result_pending;
  logic [2:0]        pending_lane;
  logic [7:0]        pending_index;
  logic              pending_lib_write;
  logic              reload_pending;
  logic [2:0]        lane;
  logic [7:0]        address;
  logic [2:0]        word;
  logic              reload_mode;
  logic [3:0]        reload_band;
  logic [63:0]       set_data [3];
  logic [63:0]       ram_rdata [3];
  logic [2:0]        ram_ce;
  logic              ram_we;
  logic [63:0]       ram_wdata [3];

  // Library SRAMs
  for (genvar j = 0; j < 3; j++) begin : g_ram
    bsp_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ram_ce[j]),
      .we    (ram_we),
      .addr  (address),
      .wdata (ram_wdata[j]),
      .rdata (ram_rdata[j])
    );
  end

  // Trained result, held until the loader takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_words <= '0;
    end else if (result_valid) begin
      result_words <= result_taps;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      pending_lane      <= result_lane;
      pending_index     <= result_index;
      pending_lib_write <= result_lib_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      reload_pending <= 1'b0;
    end else begin
      if (result_valid) begin
        result_pending <= 1'b1;
      end else if (state == IDLE) begin
        result_pending <= 1'b0;
      end

      if (reload_start) begin
        reload_pending <= 1'b1;
      end else if (state == IDLE && !result_pending) begin
        reload_pending <= 1'b0;
      end
    end
  end

  // READY rises from reload_done a cycle later, so the reload counts as busy until then
  assign reload_busy = reload_pending || (state != IDLE && job == JOB_RELOAD) || reload_done;

  // Set words as loaded from the SRAMs, word 2j in the upper half of SRAM j
  logic [LIB_WORDS-1:0][31:0] set_words;
  logic [LIB_WORDS-1:0][31:0] trained_words;

  for (genvar j = 0; j < 3; j++) begin : g_set_word
    assign set_words[2*j] = set_data[j][63:32];
    assign set_words[2*j+1] = set_data[j][31:0];
  end

  assign trained_words = result_words;

  // Trim start goes to bus address 6 after the taps
  logic [31:0] load_word;

  always_comb begin
    if (word == 3'd6) begin
      if (job == JOB_RESULT || TAPS == LIB_WORDS) begin
        load_word = UNITY_WORD;
      end else begin
        load_word = set_words[TAPS];
      end
    end else if (word < 3'(LIB_WORDS)) begin
      load_word = (job == JOB_RESULT) ? trained_words[word] : set_words[word];
    end else begin
      load_word = '0;
    end
  end

  // Loader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      job         <= JOB_RELOAD;
      lane        <= '0;
      word        <= '0;
      tap_valid   <= '0;
      tap_commit  <= '0;
      reload_done <= 1'b0;
      host_done   <= 1'b0;
    end else begin
      tap_valid   <= '0;
      tap_commit  <= '0;
      reload_done <= 1'b0;
      host_done   <= 1'b0;

      case (state)
        IDLE: begin
          word <= '0;
          if (result_pending) begin
            job   <= JOB_RESULT;
            lane  <= pending_lane;
            state <= LOAD;
          end else if (reload_pending) begin
            job         <= JOB_RELOAD;
            lane        <= '0;
            reload_mode <= mode;
            reload_band <= band;
            state       <= READ;
          end else if (host_request && !host_done) begin
            job   <= JOB_HOST;
            state <= (host_word < 3'(LIB_WORDS)) ? HOST_READ : HOST_FINISH;
          end
        end
        READ: begin
          state <= LATCH;
        end
        LATCH: begin
          state <= LOAD;
        end
        LOAD: begin
          tap_valid[lane] <= 1'b1;
          tap_addr        <= word;
          tap_data        <= load_word;
          if (word == 3'd6) begin
            state <= COMMIT;
          end else if (word == 3'(TAPS - 1)) begin
            word <= 3'd6;
          end else begin
            word <= word + 3'd1;
          end
        end
        COMMIT: begin
          tap_commit[lane] <= 1'b1;
          word             <= '0;
          if (job == JOB_RESULT) begin
            state <= pending_lib_write ? LIB_WRITE : IDLE;
          end else if (lane == 3'(LANES - 1)) begin
            reload_done <= 1'b1;
            state       <= IDLE;
          end else begin
            lane  <= lane + 3'd1;
            state <= READ;
          end
        end
        LIB_WRITE: begin
          state <= IDLE;
        end
        HOST_READ: begin
          state <= HOST_LATCH;
        end
        HOST_LATCH: begin
          state <= HOST_FINISH;
        end
        default: begin
          host_done <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end
  end

  // SRAM address, registered one cycle ahead of the access
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (result_pending) begin
        address <= pending_index;
      end else if (reload_pending) begin
        address <= {3'd0, mode, band};
      end else begin
        address <= host_set;
      end
    end else if (state == COMMIT && job == JOB_RELOAD) begin
      address <= {lane + 3'd1, reload_mode, reload_band};
    end
  end

  // SRAM outputs are registered before any use
  always_ff @(posedge clk) begin
    if (state == LATCH || state == HOST_LATCH) begin
      set_data <= ram_rdata;
    end
  end

  // Host word
  logic [1:0] host_ram;
  logic       host_low;

  assign host_ram = 2'(host_word >> 1);
  assign host_low = host_word[0];

  always_ff @(posedge clk) begin
    if (state == HOST_FINISH) begin
      host_rdata <= (host_word < 3'(LIB_WORDS)) ? set_words[host_word] : '0;
    end
  end

  // SRAM controls
  logic host_writing;

  assign host_writing = (state == HOST_FINISH) && host_write && (host_word < 3'(LIB_WORDS));

  always_comb begin
    ram_ce = '0;
    ram_we = 1'b0;
    case (state)
      READ: begin
        ram_ce = 3'b111;
      end
      HOST_READ: begin
        ram_ce[host_ram] = 1'b1;
      end
      LIB_WRITE: begin
        ram_ce = 3'b111;
        ram_we = 1'b1;
      end
      default: begin
        if (host_writing) begin
          ram_ce[host_ram] = 1'b1;
          ram_we           = 1'b1;
        end
      end
    endcase
  end

  // Library set of a trained result: taps, then the trim start of 1.0, then zeros
  logic [31:0] lib_word [LIB_WORDS];

  for (genvar t = 0; t < LIB_WORDS; t++) begin : g_lib_word
    if (t < TAPS) begin : g_tap
      assign lib_word[t] = trained_words[t];
    end else if (t == TAPS) begin : g_trim
      assign lib_word[t] = UNITY_WORD;
    end else begin : g_unused
      assign lib_word[t] = '0;
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_wdata
    always_comb begin
      if (state == LIB_WRITE) begin
        ram_wdata[j] = {lib_word[2*j], lib_word[2*j+1]};
      end else if (host_low) begin
        ram_wdata[j] = {set_data[j][63:32], host_wdata};
      end else begin
        ram_wdata[j] = {host_wdata, set_data[j][31:0]};
      end
    end
  end

endmodule
