// Mode switch and reload control
//
// A change of the synchronized mode_narrow pin raises SWITCH_PENDING and stops accepting input.
// After a 64-cycle drain we flush the datapath, take the new mode into the mode register, wait
// for the core clock mux to report the new branch, and reload every lane from the library.
// READY rises when any reload completes and falls when a switch starts. A host reload asked
// for during a switch is held and runs after it. While the core reset is asserted the mux
// follows the raw pin.
module bsp_mode_ctrl
  import bsp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mode_narrow,
  input  logic [2:0] mux_active,
  input  logic       reload_request,
  input  logic       reload_done,
  output logic       reload_start,
  output logic       reload_wanted,
  output logic       flush,
  output logic       mode,
  output logic       select_narrow,
  output logic       switch_pending,
  output logic       mode_change,
  output logic       ready,
  output logic       accept
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    FLUSH,
    WAIT_MUX,
    RELOAD
  } state_t;

  state_t     state;
  logic       pin_mode;
  logic       target;
  logic [5:0] drain_count;
  logic       host_reload;
  logic       mux_ready;

  bsp_sync u_mode_sync (
    .clk      (clk),
    .data_in  (mode_narrow),
    .data_out (pin_mode)
  );

  assign mode_change = (pin_mode != mode);

  // The test branch counts as ready, so a switch under test_mode cannot hang
  assign mux_ready = (target ? mux_active[1] : mux_active[0]) || mux_active[2];

  // Switch sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      mode           <= pin_mode;
      target         <= pin_mode;
      drain_count    <= '0;
      flush          <= 1'b0;
      reload_start   <= 1'b0;
      switch_pending <= 1'b0;
      ready          <= 1'b0;
    end else begin
      flush        <= 1'b0;
      reload_start <= 1'b0;

      if (mode_change) begin
        switch_pending <= 1'b1;
        ready          <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (mode_change) begin
            target      <= pin_mode;
            drain_count <= '0;
            state       <= DRAIN;
          end else if (reload_wanted) begin
            reload_start <= 1'b1;
            state        <= RELOAD;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 6'd1;
          if (drain_count == 6'(DRAIN_CYCLES - 1)) begin
            flush <= 1'b1;
            state <= FLUSH;
          end
        end
        FLUSH: begin
          mode  <= target;
          state <= WAIT_MUX;
        end
        WAIT_MUX: begin
          if (mux_ready) begin
            reload_start <= 1'b1;
            state        <= RELOAD;
          end
        end
        default: begin
          // A pin that moved again during the sequence starts a new one from IDLE
          if (reload_done) begin
            switch_pending <= mode_change;
            ready          <= !mode_change;
            state          <= IDLE;
          end
        end
      endcase
    end
  end

  // Host reload requests, at most one held
  assign host_reload = (state == IDLE) && !mode_change && reload_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_wanted <= 1'b0;
    end else if (host_reload) begin
      reload_wanted <= reload_request;
    end else begin
      reload_wanted <= reload_wanted || reload_request;
    end
  end

  assign accept = !switch_pending;
  assign select_narrow = rst_n ? mode : mode_narrow;

endmodule
