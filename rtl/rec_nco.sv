// ----------------------------------------------------------------------------
// rec_nco.sv    Mixer NCO with loop correction
// ----------------------------------------------------------------------------

module rec_nco (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic               scan_en,
  input  logic        [31:0] cfg_nco_freq,
  input  logic        [31:0] cfg_nco_offset,
  input  logic        [31:0] hb_corr,
  input  logic               hb_commit,
  output logic signed [15:0] nco_sin,
  output logic signed [15:0] nco_cos
);

  logic gated_clk;

  rec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Accumulator and phase
  // ==========================================================================

  // acc holds acc[t] while output t is on hb_*
  logic [31:0] acc;
  logic [31:0] freq;
  logic [31:0] offset;
  logic [31:0] freq_next;
  logic [31:0] phase;
  logic [9:0]  phase_top;

  // The marked output is the last one with the old F and B
  assign freq_next = hb_commit ? cfg_nco_freq : freq;
  assign phase     = acc - offset - hb_corr;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      acc       <= '0;
      freq      <= '0;
      offset    <= '0;
      phase_top <= '0;
    end else begin
      acc       <= acc + freq_next;
      freq      <= freq_next;
      phase_top <= phase[31:22];
      if (hb_commit)
        offset <= cfg_nco_offset;
    end
  end

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  logic [1:0]  quadrant;
  logic [7:0]  sin_address;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;

  assign quadrant     = phase_top[9:8];
  assign sin_address  = quadrant[0] ? ~phase_top[7:0] : phase_top[7:0];
  assign sin_negative = quadrant[1];
  assign cos_negative = quadrant[1] ^ quadrant[0];

  rec_sine_table u_sin_table (
    .address (sin_address),
    .value   (sin_magnitude)
  );

  rec_sine_table u_cos_table (
    .address (~sin_address),
    .value   (cos_magnitude)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      nco_sin <= '0;
      nco_cos <= '0;
    end else begin
      nco_sin <= sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
      nco_cos <= cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
    end
  end

endmodule
