// ----------------------------------------------------------------------------
// rec_halfband.sv    Halfband interpolator by two
// ----------------------------------------------------------------------------

module rec_halfband (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic               scan_en,
  input  logic signed [15:0] lane_word,
  input  logic               lane_commit,
  input  logic        [31:0] lookup_corr,
  output logic signed [15:0] hb_i,
  output logic signed [15:0] hb_q,
  output logic        [31:0] hb_corr,
  output logic               hb_commit
);

  localparam int PAIRS         = 8;
  localparam int TAP_WORDS     = 30;
  localparam int SAMPLE_STAGES = 10;

  // g[1], g[3] .. g[15], Q1.15
  localparam logic signed [15:0] ODD_TAPS [PAIRS] = '{
    16'sd20692,
    -16'sd6424,
    16'sd3332,
    -16'sd1895,
    16'sd1065,
    -16'sd556,
    16'sd250,
    -16'sd80
  };

  localparam logic signed [36:0] ROUND_HALF = 37'sd16384;

  logic gated_clk;

  rec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Word delay line
  // ==========================================================================

  // High while lane_word carries a Q word
  logic parity;

  logic signed [15:0] taps  [TAP_WORDS];
  logic signed [15:0] words [TAP_WORDS + 1];

  always_comb begin
    words[0] = lane_word;
    for (int index = 0; index < TAP_WORDS; index++)
      words[index + 1] = taps[index];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      parity <= 1'b0;
      for (int index = 0; index < TAP_WORDS; index++)
        taps[index] <= '0;
    end else begin
      parity <= ~parity;
      for (int index = 0; index < TAP_WORDS; index++)
        taps[index] <= words[index];
    end
  end

  // ==========================================================================
  // Odd output filter
  // ==========================================================================

  // I and Q take turns, two words apart, so one filter serves both
  logic signed [16:0] pairs    [PAIRS];
  logic signed [32:0] products [PAIRS];
  logic signed [36:0] total;
  logic signed [36:0] total_next;

  always_comb begin
    total_next = ROUND_HALF;
    for (int index = 0; index < PAIRS; index++)
      total_next = total_next + 37'(products[index]);
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int index = 0; index < PAIRS; index++) begin
        pairs[index]    <= '0;
        products[index] <= '0;
      end
      total <= '0;
    end else begin
      for (int index = 0; index < PAIRS; index++) begin
        pairs[index]    <= words[14 - 2 * index] + words[16 + 2 * index];
        products[index] <= pairs[index] * ODD_TAPS[index];
      end
      total <= total_next;
    end
  end

  // Saturation
  logic signed [21:0] scaled;
  logic signed [15:0] odd_value;

  assign scaled = total[36:15];

  always_comb begin
    if (scaled > 22'sd32767)
      odd_value = 16'sh7FFF;
    else if (scaled < -22'sd32768)
      odd_value = 16'sh8000;
    else
      odd_value = scaled[15:0];
  end

  // ==========================================================================
  // Correction and marker
  // ==========================================================================

  // Sample-rate lines: corrections load with I words, markers with Q words
  logic [31:0] corr_line   [SAMPLE_STAGES];
  logic        commit_line [SAMPLE_STAGES];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int index = 0; index < SAMPLE_STAGES; index++) begin
        corr_line[index]   <= '0;
        commit_line[index] <= 1'b0;
      end
    end else if (parity) begin
      commit_line[0] <= lane_commit;
      for (int index = 1; index < SAMPLE_STAGES; index++)
        commit_line[index] <= commit_line[index - 1];
    end else begin
      corr_line[0] <= lookup_corr;
      for (int index = 1; index < SAMPLE_STAGES; index++)
        corr_line[index] <= corr_line[index - 1];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Even output of sample n loads while the Q word of n + 9 is on lane_word
  logic signed [15:0] hold_i;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hold_i    <= '0;
      hb_i      <= '0;
      hb_q      <= '0;
      hb_corr   <= '0;
      hb_commit <= 1'b0;
    end else if (parity) begin
      hold_i    <= odd_value;
      hb_i      <= taps[18];
      hb_q      <= taps[17];
      hb_corr   <= corr_line[SAMPLE_STAGES - 1];
      hb_commit <= 1'b0;
    end else begin
      hb_i      <= hold_i;
      hb_q      <= odd_value;
      hb_commit <= commit_line[SAMPLE_STAGES - 1];
    end
  end

endmodule
