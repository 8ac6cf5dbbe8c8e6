// Tap shadow and active registers. The tap bus fills the shadow words, and a commit copies them into the active
// set together with the trim start value and the comparison delay, the index of the largest tap. The taps that
// the FIR uses are registered once more, so that bypass and a commit reach them in step with the samples.
module bsp_lane_taps
  import bsp_lane_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              write_valid,
  input  logic [2:0]                        write_address,
  input  logic [31:0]                       write_data,
  input  logic                              commit,
  input  logic                              bypass,

  output logic [TAPS-1:0][31:0]             taps,
  output logic [TAP_INDEX_WIDTH-1:0]        delay,
  output logic [31:0]                       trim_start
);

  localparam logic [31:0] UNITY_WORD = {UNITY, 16'sd0};

  function automatic logic [31:0] pass_through_tap(int index);
    return (index == 1) ? UNITY_WORD : '0;
  endfunction

  function automatic logic [16:0] magnitude(logic [31:0] word);
    logic signed [15:0] word_re;
    logic signed [15:0] word_im;
    logic        [16:0] abs_re;
    logic        [16:0] abs_im;
    word_re = word[31:16];
    word_im = word[15:0];
    abs_re  = word_re[15] ? 17'(-32'(word_re)) : 17'(word_re);
    abs_im  = word_im[15] ? 17'(-32'(word_im)) : 17'(word_im);
    return abs_re + abs_im;
  endfunction

  logic [TAPS-1:0][31:0] shadow;
  logic [TAPS-1:0][16:0] shadow_magnitude;
  logic [31:0]           shadow_trim;
  logic [TAPS-1:0][31:0] active;

  // Shadow words
  for (genvar t = 0; t < TAPS; t++) begin : g_shadow
    logic        shadow_enable;
    logic        shadow_clk;
    logic [31:0] word;
    logic [16:0] word_magnitude;

    assign shadow_enable = (write_valid && write_address == 3'(t)) || !rst_n;

    bsp_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_enable),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        word           <= pass_through_tap(t);
        word_magnitude <= magnitude(pass_through_tap(t));
      end else begin
        word           <= write_data;
        word_magnitude <= magnitude(write_data);
      end
    end

    assign shadow[t]           = word;
    assign shadow_magnitude[t] = word_magnitude;
  end

  logic trim_enable;
  logic trim_clk;

  assign trim_enable = (write_valid && write_address == TRIM_ADDRESS) || !rst_n;

  bsp_clock_gate u_trim_gate (
    .clk         (clk),
    .enable      (trim_enable),
    .test_enable (scan_en),
    .gated_clk   (trim_clk)
  );

  always_ff @(posedge trim_clk) begin
    if (!rst_n) begin
      shadow_trim <= UNITY_WORD;
    end else begin
      shadow_trim <= write_data;
    end
  end

  // Largest tap, lowest index on ties
  logic [TAP_INDEX_WIDTH-1:0] largest;

  always_comb begin
    largest = '0;
    for (int t = 0; t < TAPS; t++) begin
      logic wins;
      wins = 1'b1;
      for (int u = 0; u < TAPS; u++) begin
        if (u < t && shadow_magnitude[t] <= shadow_magnitude[u]) begin
          wins = 1'b0;
        end
        if (u > t && shadow_magnitude[t] < shadow_magnitude[u]) begin
          wins = 1'b0;
        end
      end
      if (wins) begin
        largest = TAP_INDEX_WIDTH'(t);
      end
    end
  end

  // Active set
  logic active_enable;
  logic active_clk;

  assign active_enable = commit || !rst_n;

  bsp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TAPS; t++) begin
        active[t] <= pass_through_tap(t);
      end
      trim_start <= UNITY_WORD;
      delay      <= TAP_INDEX_WIDTH'(1);
    end else begin
      active     <= shadow;
      trim_start <= shadow_trim;
      delay      <= largest;
    end
  end

  // Taps in use
  always_ff @(posedge clk) begin
    if (!rst_n || bypass) begin
      for (int t = 0; t < TAPS; t++) begin
        taps[t] <= pass_through_tap(t);
      end
    end else if (commit) begin
      taps <= shadow;
    end else begin
      taps <= active;
    end
  end

endmodule
