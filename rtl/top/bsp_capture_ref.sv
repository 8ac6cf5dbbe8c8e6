// Reference capture: two 256x64 SRAMs holding 1,024 subband samples of the lane under training
//
// While armed, every valid sample is counted and held, and each pair is written in the cycle
// after its odd sample, until 1,024 are stored. Reads return one sample four cycles after rd_en, with the
// tag that came along with the request. The request is registered before it reaches the
// macros and each macro output is caught in its own register on a gated clock, so both sides
// of the macros see flops alone.

module bsp_capture_ref #(
  parameter int TAG_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             arm,
  input  logic [31:0]      sample,
  input  logic             sample_valid,
  output logic             done,
  input  logic             rd_en,
  input  logic [TAG_W-1:0] rd_tag,
  input  logic [9:0]       rd_index,
  output logic             rd_valid,
  output logic [TAG_W-1:0] rd_tag_out,
  output logic [31:0]      rd_data
);

  logic             request;
  logic [9:0]       request_index;
  logic [TAG_W-1:0] request_tag;
  logic [10:0]      count;
  logic [31:0]      even_sample;
  logic [31:0]      odd_sample;
  logic             write;
  logic [8:0]       write_word;
  logic [1:0]       bank_ce;
  logic [7:0]       bank_addr;
  logic             valid_1;
  logic             valid_2;
  logic             bank_1;
  logic             bank_2;
  logic             half_1;
  logic             half_2;
  logic [TAG_W-1:0] tag_1;
  logic [TAG_W-1:0] tag_2;
  logic [63:0]      word_2;

  // Sample counter
  always_ff @(posedge clk) begin
    if (!rst_n || !arm) begin
      count <= '0;
    end else if (sample_valid && !count[10]) begin
      count <= count + 11'd1;
    end
  end

  assign done = count[10] && !write;

  always_ff @(posedge clk) begin
    if (sample_valid && !count[0]) begin
      even_sample <= sample;
    end
    if (sample_valid && count[0]) begin
      odd_sample <= sample;
      write_word <= count[9:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= arm && sample_valid && count[0] && !count[10];
    end
  end

  // Read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= rd_index;
    request_tag   <= rd_tag;
  end

  // Macro access, writes first
  assign bank_addr = write ? write_word[7:0] : request_index[8:1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [63:0] rdata;
    logic [63:0] word;
    logic        gated_clk;

    assign bank_ce[b] = write ? (write_word[8] == 1'(b)) : (request && request_index[9] == 1'(b));

    bsp_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (write),
      .addr  (bank_addr),
      .wdata ({even_sample, odd_sample}),
      .rdata (rdata)
    );

    bsp_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (valid_1 && bank_1 == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= rdata;
    end
  end

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1  <= 1'b0;
      valid_2  <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      valid_1  <= request && !write;
      valid_2  <= valid_1;
      rd_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    bank_1     <= request_index[9];
    bank_2     <= bank_1;
    half_1     <= request_index[0];
    half_2     <= half_1;
    tag_1      <= request_tag;
    tag_2      <= tag_1;
    rd_tag_out <= tag_2;
  end

  // Sample select
  assign word_2 = bank_2 ? g_bank[1].word : g_bank[0].word;

  always_ff @(posedge clk) begin
    rd_data <= half_2 ? word_2[31:0] : word_2[63:32];
  end

endmodule
