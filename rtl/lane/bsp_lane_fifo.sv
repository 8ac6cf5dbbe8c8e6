// Crossing FIFO of 16 words from the core clock into the lane output clock, with Gray pointers. The read side
// starts when it sees 8 words and reads one word a clock until it runs empty, which counts as one underflow.
// A write is dropped when the FIFO is full (overflow) or while the output side is in reset (dropped).
module bsp_lane_fifo (
  input  logic        write_clk,
  input  logic        core_rst_n,
  input  logic        write_ready,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [32:0] write_data,

  output logic        overflow,
  output logic        underflow,
  output logic        dropped,

  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [32:0] read_data
);

  localparam int DEPTH = 16;
  localparam int START = 8;

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(logic [4:0] value);
    logic [4:0] binary;
    binary[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ value[i];
    end
    return binary;
  endfunction

  logic [4:0] read_pointer;
  logic [4:0] read_gray;

  // Input register, which keeps the fan-out of the storage off the trim
  logic        incoming_valid;
  logic [32:0] incoming_data;

  always_ff @(posedge write_clk) begin
    if (!core_rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= write_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    incoming_data <= write_data;
  end

  // Write pointer
  logic       write_rst_n;
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] read_gray_synced;
  logic       full;
  logic       write;

  assign write_rst_n = core_rst_n & write_ready;
  assign full        = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write       = incoming_valid & write_ready & ~full;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray    <= to_gray(write_pointer + 5'd1);
    end
  end

  // Each side clears its copies of the other side's pointer and toggle with its own reset. A side can leave
  // reset before the other side's cleared value has crossed, and must never act on a value from before it.
  bsp_sync_reset #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Storage, one clock gate a word
  logic [DEPTH-1:0][32:0] memory;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [32:0] word;

    assign word_enable = write && write_pointer[3:0] == 4'(i);

    bsp_clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= incoming_data;
    end

    assign memory[i] = word;
  end

  // Read pointer
  logic [4:0] write_gray_synced;
  logic [4:0] count;
  logic       reading;
  logic       empty;
  logic       start;
  logic       read;
  logic       underflow_event;
  logic       underflow_toggle;

  bsp_sync_reset #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign count           = from_gray(write_gray_synced) - read_pointer;
  assign empty           = count == 5'd0;
  assign start           = ~reading & (count >= 5'(START));
  assign read            = start | (reading & ~empty);
  assign underflow_event = reading & empty;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer     <= '0;
      read_gray        <= '0;
      reading          <= 1'b0;
      underflow_toggle <= 1'b0;
      read_valid       <= 1'b0;
      read_data        <= '0;
    end else begin
      reading          <= read;
      underflow_toggle <= underflow_toggle ^ underflow_event;
      read_valid       <= read;
      if (read) begin
        read_pointer <= read_pointer + 5'd1;
        read_gray    <= to_gray(read_pointer + 5'd1);
        read_data    <= memory[read_pointer[3:0]];
      end
    end
  end

  // Underflow events into the core clock
  logic underflow_synced;
  logic underflow_seen;

  bsp_sync_reset u_underflow_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (underflow_toggle),
    .data_out (underflow_synced)
  );

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      underflow_seen <= 1'b0;
    end else begin
      underflow_seen <= underflow_synced;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!core_rst_n) begin
      underflow <= 1'b0;
      overflow  <= 1'b0;
      dropped   <= 1'b0;
    end else begin
      underflow <= underflow_synced ^ underflow_seen;
      overflow  <= incoming_valid & write_ready & full;
      dropped   <= incoming_valid & ~write_ready;
    end
  end

endmodule
